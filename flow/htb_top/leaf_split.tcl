# Leaf nets of the spine trees that clock registers over a wide area are split between the driver and
# buffers of the same cell beside it, on the driver's own input net, each driving a group of the registers.
#
# Sourced by the clock stage once the trees are built and before the registers are padded. The leaf
# nets are routed as signals on M2 to M7, and the eleventh pass's extraction gave them about 45 ohm/um
# over a routed length up to 1.5 times the half perimeter, against the 32 ohm/um of the estimate. Its 29
# register clock pins over the clock slew limit at TT (60 ps) lay on five such nets: three gated-clock
# clones of the order FIFO rows whose lockup latch and launching register sat 31 um from the buffer while
# the other registers were within 16 um (78.5 to 92.7 ps), a leaf of 31 response-crossbar registers over
# 37 um (66.1 ps), and an upper tree net that clocked two registers 60 um from its driver (70.1 ps)
# (runs/htb_top_closure.rst, Twelfth pass). The worst of them read 3.1 kohm and 22.8 fF on extraction
# for five registers, so a far group on a net of its own, from a buffer beside the driver, should see
# only its own wire's resistance. The buffer stands beside the driver, on the
# driver's input net, which keeps the group at the same depth of the tree and adds only an input pin to
# that net: a first trial put the buffers at their groups' centres, where the long wires moved onto the
# input nets, and a clock gate's clone that drove three of them gave its registers 256.9 ps of slew and
# the latest arrival (skew over both levels 135.7 ps on estimates, against 89.2 ps on the eleventh pass).
#
# Needs place_near.tcl, add_buffer and the globals block and dbu of the clock stage.

# registers of a group span at most this (dx + dy), a group has at most leaf_most registers, and a
# group whose centre lies farther than leaf_reach from the driver gets its own buffer even if alone
set ::leaf_span 30.0
set ::leaf_most 24
set ::leaf_reach 25.0
set ::leaf_least 2

# registers, each item {pin x y}, split at the widest gap (both sides at least leaf_least registers),
# or at the median where the group is only too large, until each group fits
proc leaf_groups {items} {
  global leaf_span leaf_most leaf_least
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count < 2 * $leaf_least || ($dx + $dy <= $leaf_span && $count <= $leaf_most)} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set k [expr {$count / 2}]
  if {$dx + $dy > $leaf_span} {
    set best {}
    for {set j $leaf_least} {$j <= $count - $leaf_least} {incr j} {
      set gap [expr {[lindex $sorted $j $axis] - [lindex $sorted $j-1 $axis]}]
      if {$best eq "" || $gap > [lindex $best 0]} {
        set best [list $gap $j]
      }
    }
    set k [lindex $best 1]
  }
  return [concat [leaf_groups [lrange $sorted 0 $k-1]] [leaf_groups [lrange $sorted $k end]]]
}

proc leaf_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Splits every buffer-driven net of the spine trees that clocks registers; with dry_run set it only
# counts. Returns {nets buffers}.
proc leaf_split {dry_run} {
  global block leaf_reach
  set nets 0
  set buffers 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [regexp {^(htree_|spine_tap_|spine_free_|spine_delay_)} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    if {[[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend candidates $inst
  }
  foreach inst $candidates {
    set net [[$inst findITerm Y] getNet]
    set registers {}
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT" || [[$load getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      lappend registers [list $load {*}[pin_centre $load]]
    }
    if {![llength $registers]} {
      continue
    }
    lassign [pin_centre [$inst findITerm Y]] driver_x driver_y
    set groups [leaf_groups $registers]
    # the group nearest the driver stays on it, unless even that one lies beyond the reach
    set nearest {}
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [leaf_centre [lindex $groups $k]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $k]
      }
    }
    set moved {}
    for {set k 0} {$k < [llength $groups]} {incr k} {
      if {$k == [lindex $nearest 1] && [lindex $nearest 0] <= $leaf_reach} {
        continue
      }
      lappend moved [lindex $groups $k]
    }
    if {![llength $moved]} {
      continue
    }
    incr nets
    foreach group $moved {
      if {!$dry_run} {
        foreach item $group {
          [lindex $item 0] disconnect
        }
        set name spine_leaf_$::leaf_count
        incr ::leaf_count
        set leaf_net [add_buffer $name [[$inst getMaster] getName] $driver_x $driver_y [[$inst findITerm A] getNet]]
        foreach item $group {
          [lindex $item 0] connect $leaf_net
        }
      }
      incr buffers
    }
  }
  return [list $nets $buffers]
}
set ::leaf_count 0
