set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# signals on M2 to M7, and the trunk and H-tree on M6 and M7 only
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# M4 and M6 carry the straight runs of the buses along the spine and over the partitions, with few pins
# to reach, so they keep a smaller reserve for detailed routing than the pin layers.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# The router holds every clock net above the leaves to the clock layers. Below the H-tree taps the spine
# and hclk trees are short and sit among the spine's own logic, so they are routed as signals and
# leave M6 and M7 to the H-tree and the buses that cross the partitions. The router marks every net that
# the timing graph shows in a clock network as a clock again, so with constraints loaded the retyping
# holds only while the arcs through the spine taps are off (spine_taps_off below the global route).
set clock_port_net [[$block findBTerm clk] getNet]
set retyped 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ne $clock_port_net && ![string match htree_* [$net getName]]} {
    $net setSigType SIGNAL
    incr retyped
  }
}
puts "route: $retyped clock nets below the H-tree taps routed as signals"

# Except the long inner nets of the spine trees. In the seventh pass the builder left nets of 160 to
# 220 um between a tree's first and second buffer levels, which the router laid 270 to 344 um long over
# M2 to M7 through the spine; with their second-level buffers' slow input slew they set the trees' 189
# to 420 ps below the taps on extraction against 155 to 248 ps on the clock stage's estimates
# (runs/htb_top_closure.rst, Seventh pass), and the builder's own spacing of buffers leaves them whole.
# A tree net whose pins span more than 60 um is a clock net again, and the router keeps such a net to
# M6 and M7 unless it clocks a register itself (a leaf net stays on the signal layers).
set spine_long 60.0
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^spine_(tap|free)_[0-9]+$} [$inst getName]]} {
    lappend queue [[$inst findITerm Y] getNet]
  }
}
set tree_nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([string match BUF* [$master getName]]
        || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"))} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && $output ne ""} {
        lappend queue [$output getNet]
      }
    }
  }
}
set clock_long 0
dict for {name net} $tree_nets {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set span [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / double($dbu)}]
  if {$span > $spine_long} {
    $net setSigType CLOCK
    incr clock_long
  }
}
puts "route: $clock_long of [dict size $tree_nets] spine tree nets span more than $spine_long um and are clock nets"

# The spine trees in the clock network had all their inner nets on M6 and M7 and left 790 tracks of M7
# overflow along the channels. The hclk tree stays a clock net, since it has no tap.
proc spine_taps_off {off} {
  set taps [get_cells -quiet {spine_tap_* spine_free_*}]
  if {![llength $taps]} {
    return
  }
  if {$off} {
    set_disable_timing $taps
  } else {
    unset_disable_timing $taps
  }
}

# The partitions are crossed on M6 and M7 alone, so M1 to M5 are blocked over each outline. M5 is
# blocked here rather than in the abstract, because the global router halves M6 over a block's own M5
# obstruction and a top blockage does not. M5 stays open only on the signal pins, widened on each side
# by the spacing that the router keeps to a wide shape, since it treats each blockage as wide metal
# (72 nm, against 24 for a wire); with the narrow margin the third pass's route left 1,633 spacing
# violations between pin wires and these blockages. A wire in such a window still fits only on the pin's
# own track.
# The blockages stay in the database, so a stage that loads a database which already has them (the global
# route after the held route's stage) sources this file for its settings and adds none twice.
set m5 [$tech findLayer M5]
set margin [$m5 getSpacing 1000000 1000000]
set blockages 0
set present 0
array unset route_obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set route_obstructions([[$box getTechLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]) 1
}
proc route_blockage {block layer x0 y0 x1 y1} {
  upvar #0 route_obstructions present_set blockages count present found
  if {[info exists present_set([$layer getName],$x0,$y0,$x1,$y1)]} {
    incr found
    return
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  set present_set([$layer getName],$x0,$y0,$x1,$y1) 1
  incr count
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach name {M1 M2 M3 M4} {
    route_blockage $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }

  # pin windows, in the south and north rows and around the clock pin
  set south {}
  set north {}
  set inner {}
  set south_depth 0
  set north_depth 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set window [list [expr {[$pin xMin] - $margin}] [$pin yMin] [expr {[$pin xMax] + $margin}] [$pin yMax]]
    if {[$pin yMin] == $y0} {
      lappend south $window
      set south_depth [expr {max($south_depth, [$pin yMax] - $y0)}]
    } elseif {[$pin yMax] == $y1} {
      lappend north $window
      set north_depth [expr {max($north_depth, $y1 - [$pin yMin])}]
    } else {
      lappend inner [list [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
                          [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]
    }
  }

  # the pin rows, between the windows
  foreach {row low high} [list $south $y0 [expr {$y0 + $south_depth}] $north [expr {$y1 - $north_depth}] $y1] {
    if {$low == $high} {
      continue
    }
    set left $x0
    foreach window [lsort -integer -index 0 $row] {
      if {[lindex $window 0] > $left} {
        route_blockage $block $m5 $left $low [lindex $window 0] $high
      }
      set left [expr {max($left, [lindex $window 2])}]
    }
    if {$left < $x1} {
      route_blockage $block $m5 $left $low $x1 $high
    }
  }

  # the core between the rows, cut around the clock pin
  set low [expr {$y0 + $south_depth}]
  set high [expr {$y1 - $north_depth}]
  set left $x0
  foreach window [lsort -integer -index 0 $inner] {
    lassign $window wx0 wy0 wx1 wy1
    route_blockage $block $m5 $left $low $wx0 $high
    route_blockage $block $m5 $wx0 $low $wx1 $wy0
    route_blockage $block $m5 $wx0 $wy1 $wx1 $high
    set left $wx1
  }
  route_blockage $block $m5 $left $low $x1 $high
}
puts "route: $blockages routing blockages over the partitions added, $present already in the database"
