# The ECO's threshold voltage swaps (eco.tcl) made on the routed database in a fresh session, where no
# router runs: each cell keeps its place and its wires, and the stage checks that no net loses a wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
set unwired [unwired_nets $block]

set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set applied 0
foreach line [split [read $swaps] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no cell $name or master $master_name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "eco_apply: $name would change from $old to $master_name, not only in threshold voltage"
  }
  $inst swapMaster $master
  incr applied
}
close $swaps
if {[unwired_nets $block] != $unwired} {
  error "eco_apply: [expr {[unwired_nets $block] - $unwired}] nets lost their wires"
}
puts "eco_apply: $applied cells swapped in threshold voltage, every wire kept"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# timing on the result, after the database is written, since extraction rewrites its wires
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
puts "eco_apply: after the ECO, worst over both corners:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "eco_apply: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
