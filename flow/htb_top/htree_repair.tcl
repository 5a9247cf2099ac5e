source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_0_htree_built.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [info script]] place_near.tcl]

# clock wires are estimated as signal wires, as at the end of the tree's build
set_wire_rc -clock -resistance 3.23e-02 -capacitance 1.73e-01
set_propagated_clock [all_clocks]

# timing against the tree as built, with the port budgets counted from the registers' mean arrival
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $::env(TOP_SDC)
# The SDC that the stage loaded holds scan_en at 0, reading the file again only adds to it, and
# repair_design passes over a net that case analysis holds constant (the fourth pass routed
# scan_en_tree with its 9,142 pins unbuffered).
unset_case_analysis [get_ports scan_en]
[$block findInst scan_en_buffer] setDoNotTouch 0

# Every output port is driven by a buffer of its own. The chain stitching at placement ends the hclk
# chain on scan_out[41] straight from its last flop, which also feeds logic, so that port had none in
# the seventh pass (the electrical check's port buffers).
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_centre [lindex [$bterm getBPins] 0]] x y
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_$name]
  place_near $inst $x $y
  $inst setSourceType TIMING
  set port_net [odb::dbNet_create $block port_buffer_${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  incr port_buffers
  puts "htree: [$bterm getName] driven by [$inst getName]"
}
puts "htree: $port_buffers output ports given a buffer"
estimate_parasitics -placement

# Repaired without margin on these estimates, the fifth pass's routed top had 1,454 pins over the slew
# limit, so the top keeps the partition's margin of 20%.
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# the tree's buffers and their output nets share names, which Verilog and SPEF readers refuse
source [file join [file dirname [info script]] .. lib net_names.tcl]
puts "htree: [unique_net_names $block] nets renamed that share an instance's name"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
