# the fanout limit was for the tree builder alone
set_max_fanout 100000 [current_design]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the response registers are the earliest of the gated groups, and the response crossbar delivers rsp_data up to
# 1,067 ps after the mean clock; their gate's tree is delayed by one buffer (about 25 ps at SS), which brings them
# to the middle of the registers' arrivals
set gate_net [[[$block findInst u_reorder.u_response_gate.u_icg] findITerm GCLK] getNet]
foreach iterm [$gate_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
set delay [odb::dbInst_create $block [$root getMaster] response_clock_delay]
lassign [$root getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
set delayed_net [odb::dbNet_create $block response_clock_delayed]
$delayed_net setSigType CLOCK
[$root findITerm A] disconnect
[$root findITerm A] connect $delayed_net
[$delay findITerm A] connect $gate_net
[$delay findITerm Y] connect $delayed_net
puts "cts: [$root getName] delayed by one buffer"

# the tree builder leaves some last-level buffers at the points of its h-tree, outside the registers that
# they drive (over 30 um away on the scattered policer history registers), and the long leaf wires then break
# the clock slew limit; such a buffer moves to the centre of its registers
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set points {}
  set drives_buffers 0
  foreach load [$output_net getITerms] {
    set load_master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [$load_master getName]]} {
      lappend points [lrange [$load getAvgXY] 1 2]
    } elseif {[$load isInputSignal] && [string match BUF* [$load_master getName]]} {
      set drives_buffers 1
    }
  }
  if {![llength $points] || $drives_buffers} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] x y
  if {$x >= [tcl::mathfunc::min {*}$xs] && $x <= [tcl::mathfunc::max {*}$xs]
      && $y >= [tcl::mathfunc::min {*}$ys] && $y <= [tcl::mathfunc::max {*}$ys]} {
    continue
  }
  set master [$inst getMaster]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $centre_x $centre_y
  incr moved
}
puts "cts: $moved last-level clock buffers moved to the centre of their registers"

# buffers of the tree above the clock gates, and the leaves among them that drive registers
set free_nets [list [[$block findBTerm clk] getNet]]
set leaves {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # the tree builder's dummy loads drive nothing
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    lappend free_nets $output_net
    foreach load [$output_net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
puts "cts: [llength $free_nets] nets above the clock gates, [llength $leaves] of their buffers drive registers"

# each sram gets a buffer of its own beside its clock pins, a level above the registers' leaf buffers: its
# inputs need 50 ps of hold at every corner and have over 200 ps of setup to spare, and its read paths gain
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm wclk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]

  set name [string map {. _} [$macro getName]]_clock
  set master [$parent getMaster]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set offset [expr {round(1.1 * $dbu)}]
  set box [$macro getBBox]
  if {2 * $pin_x > [$box xMin] + [$box xMax]} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED

  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$parent findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  foreach pin {wclk rclk} {
    [$macro findITerm $pin] connect $clock_net
  }
  puts [format "cts: %s clocked from the input of %s, %.1f um from the leaf %s" [$macro getName] \
    [$parent getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}

# registers of the free tree
set free_registers [dict create]
foreach leaf $leaves {
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict set free_registers [[$load getInst] getName] 1
    }
  }
}

# buffers that feed a clock gate
set gate_feeders [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    dict set gate_feeders [[$driver getInst] getName] 1
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}

# the chain of single buffers between the clock pin and the branches of the free tree
set chain {}
set net [[$block findBTerm clk] getNet]
while 1 {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![dict exists $gate_feeders [$inst getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  set output_net [[$next findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  lappend chain $next
  set net $output_net
}

# mean arrival of the free registers less that of the gated ones, at each corner, in ps
proc free_lead {free_registers} {
  estimate_parasitics -placement
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set group [expr {[dict exists $free_registers [[sta::sta_to_db_inst [$pin instance]] getName]] ? "free" : "gated"}]
    dict for {corner time} $corners {
      dict lappend times "$corner $group" $time
    }
  }
  set lead {}
  foreach corner [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]] {
    foreach group {free gated} {
      set values [dict get $times "$corner $group"]
      set mean($group) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    lappend lead [expr {($mean(free) - $mean(gated)) * 1e12}]
  }
  return $lead
}

# the tree builder balances the free tree against the gated ones with that chain, and overshoots; its buffers
# are taken out from the clock pin down while that brings both groups closer at every corner
source /opt/signoff/sdc.tcl
set lead [free_lead $free_registers]
puts "cts: free registers lead the gated ones by [join [lmap value $lead {format %.1f $value}] {, }] ps"
foreach buffer $chain {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set name [$buffer getName]
  set master [$buffer getMaster]
  lassign [$buffer getLocation] x y
  set output_name [$output_net getName]

  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $load connect $input_net
  set trimmed [free_lead $free_registers]
  set worst_trimmed [tcl::mathfunc::max {*}[lmap value $trimmed {expr {abs($value)}}]]
  set worst_lead [tcl::mathfunc::max {*}[lmap value $lead {expr {abs($value)}}]]
  if {$worst_trimmed < $worst_lead} {
    puts "cts: $name taken out, free registers lead by [join [lmap value $trimmed {format %.1f $value}] {, }] ps"
    set lead $trimmed
    continue
  }

  # put back
  $load disconnect
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $load connect $output_net
  break
}
global_connect

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
read_sdc $::env(PORT_FUNC_SDC)
# The flow leaves scan_en free so that the shift paths get hold repair, but both sign-off modes hold it by case
# analysis (0 in func, 1 in shift), so no mode times a transition of it. Setup repair on its paths to the
# clock gates' test enables (-73 ps at global route) put a BUFx2 ahead of a BUFx10 on the scan-enable tree and
# left 83 SE pins over the slew limit, so the flow does not repair their setup.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# an sram input needs 50 ps of hold, which one delay cell gives in place of several buffers; the platform
# bars the delay cells along with the other small cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# the nets of the ports are kept from repair here and at global route, so that hold delay goes behind the port
# buffers; at the top such a net ends a long wire from a small buffer, and a delay cell there took up to 976 ps
# the scan ports stay free: the chains meet their first and last flops with no buffer, and held scan_en left
# setup repair working on its test-enable paths, which no mode times, until 30 SE pins broke the slew limit
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match scan_* [$bterm getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "cts: $held_ports port nets kept from repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and repair
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $corners {
    dict lappend register_latency $corner [expr {$time * 1e12}]
  }
}
dict for {corner values} $register_latency {
  puts [format "cts: %s register clock latency %.1f to %.1f ps, mean %.1f" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set worst_slew 0
foreach pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "cts: worst register clock slew %.1f ps over the corners" $worst_slew]

set hold_buffers 0
set hold_area 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "cts: %d hold buffers, %.1f um2" $hold_buffers $hold_area]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
