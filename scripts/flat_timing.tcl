set_cmd_units -time ps
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design htb_top

# partition copies, found by their module
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "htb_port"} {
    lappend copies [get_full_name $cell]
  }
}
puts "flat: copies [llength $copies] [lsort $copies]"

# The parasitics are read before the constraints, so that the port budgets count from the extracted
# tree, and again after them, because a set_load is timed wrongly until the SPEF is read again. The
# partitions' files follow the top's each time, or the nets that cross into them are left partly annotated.
proc read_parasitics {copies} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PORT_SPEF)
  }
}
read_parasitics $copies
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics $copies
set_propagated_clock [all_clocks]

# inputs that drive nothing have no parasitics to annotate
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "flat: idle input [get_full_name $port]"
  }
}
report_parasitic_annotation -report_unannotated

# Outputs that drive nothing have no wire to annotate either, such as the dummy loads that the tree
# builder leaves on its nets. The annotation report above lists them among the rest.
set listing [sta::redirect_string_begin]
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
foreach line [split $listing \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "flat: idle driver $name"
  }
}

# slack
set corner $::env(FLAT_CORNER)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -format full_clock_expanded -digits 1

# boundary times of the partition copies, for their budgets
source [file join [file dirname [info script]] partition_budgets.tcl]

# clock arrival at the registers of clk on both levels, without the OCV derates, as the tree was built
unset_timing_derate
set arrivals {}
set missing 0
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    incr missing
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_port\d+)/} $name -> copy] ? $copy : "top"}]
  dict lappend arrivals $level $arrival
}
set all {}
dict for {level values} $arrivals {
  set values [lsort -real $values]
  lappend all {*}$values
  puts [format "flat: %s level %s registers %d insertion %.1f to %.1f mean %.1f" $corner $level [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set all [lsort -real $all]
puts "flat: $corner registers without a clock arrival $missing"
puts [format "flat: %s clock registers %d insertion %.1f skew %.1f" $corner [llength $all] [lindex $all end] \
  [expr {[lindex $all end] - [lindex $all 0]}]]
puts "flat: done"
