foreach lib $::env(TOP_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_TIMING_DB)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# unit of a pin: the partition, or the top unit down to the spine's own units
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_port\d)/} $name -> unit]} {
    return $unit
  }
  set path [lindex [split $name /] 0]
  if {[regexp {^(u_spine\.(?:g_order|u_\w+))} $path -> unit] || [regexp {^(u_\w+)} $path -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return top
}

puts "placed timing, slow corner, func"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts [format "%-9s %-22s %-22s %s" slack from to endpoint]
set shown 0
set by_pair [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set from [unit_of [get_property $path startpoint]]
  set to [unit_of [get_property $path endpoint]]
  dict incr by_pair "$from -> $to"
  if {$shown < 30} {
    puts [format "%-9.1f %-22s %-22s %s" $slack $from $to [get_full_name [get_property $path endpoint]]]
    incr shown
  }
}
puts "failing endpoints by unit pair (of the worst 1000 paths)"
dict for {pair count} $by_pair {
  puts [format "  %5d  %s" $count $pair]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
