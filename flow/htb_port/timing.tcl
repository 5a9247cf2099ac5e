source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner slow
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1

# endpoints within 100 ps of failing, grouped by the registers at both ends with the bit index dropped
proc stage_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+[0-9]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  set key "[stage_of [get_property $path startpoint]] -> [stage_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack 0]
  }
  dict set worst $key [list [lindex [dict get $worst $key] 0] [expr {[lindex [dict get $worst $key] 1] + 1}]]
}
puts "\nstages within 100 ps (worst slack, endpoints, start -> end)"
foreach entry [lsort -real -index 1 [lmap {key value} $worst {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key slack count
  puts [format "%8.1f %5d  %s" $slack $count $key]
}
