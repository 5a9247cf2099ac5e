# Mean clock arrival at the partition's registers below its clock pin, at the slow corner and without the
# OCV derates, as the flat check partition_budgets counts a copy's mean (scripts/flat_timing.tcl). The top's
# boundary step (boundary.tcl) adds it to a copy's clock pin arrival. The slow view's insertion, midway
# between its shortest and longest path (233 ps), and this mean with an ideal edge at the clock pin
# (237.5 ps) both read 12 to 19 ps under the flat check's mean on the eleventh pass: the top's tree reaches
# the copies' clock pins with a slew of 36 to 50 ps at SS, which slows the partition's first buffers. The
# edge here has 45 ps (249.1 ps at 40, 251.2 at 50).

foreach lib $::env(PORT_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_VIEW_DB)
read_spef $::env(PORT_VIEW_SPEF)
# the clock pin without a driver, as in the views
set ::env(HTB_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(PORT_VIEW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_input_transition 45 [get_ports clk]
read_spef $::env(PORT_VIEW_SPEF)

# the clock edge reaches the undriven clock port at time zero
set source 0.0
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    error "port_insertion: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $arrival
}
if {[llength $arrivals] < 1000} {
  error "port_insertion: only [llength $arrivals] registers on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $source}]
set file [open $::env(PORT_INSERTION_FILE) w]
puts $file "# written by flow/htb_top/port_insertion.tcl: mean register clock arrival below the clock pin, slow corner, ps"
puts $file [format "set ::port_insertion_slow %.1f" $mean]
close $file
puts [format "port_insertion: %d registers, mean %.1f ps below the clock pin" [llength $arrivals] $mean]
