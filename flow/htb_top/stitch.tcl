set block [ord::get_db_block]
set longest 1000

# the partitions' chains pass through the RTL; the top's own chains start after them
set first_chain 32
set clk_chains 9
set hclk_chain 41

# clock domain of a flop, traced back through clock gates to a clock port
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# scan flops of each domain where global placement left them
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk hclk}} {
    error "stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend flops $source $inst
}

# A chain must not end on a synchronizer's first stage, whose input is asynchronous in capture.
proc first_stage {inst} {
  string match {*sync.stage1*} [$inst getName]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# spine columns at the partition clock pins, as the clock stage finds them
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]
set columns {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend columns [expr {[pin_x $iterm] / $dbu}]
  }
}
set columns [lsort -real -unique $columns]

proc nearest_column {x columns} {
  set best 0
  for {set k 1} {$k < [llength $columns]} {incr k} {
    if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $best])} {
      set best $k
    }
  }
  return $best
}

# The clock stage hangs a free register on the column nearest its clock pin, and a clock gate, with all
# its registers, on the column nearest the middle of those registers. The registers are grouped the same
# way here, each group with the x that picks its column.
set groups [dict create]
foreach inst [dict get $flops clk] {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $clock_net} {
    dict set groups [$inst getName] [list $inst]
    continue
  }
  set gate [[$net getFirstOutput] getInst]
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    error "stitch: [$inst getName] is clocked through [$gate getName], which clk does not reach directly"
  }
  if {![dict exists $groups [$gate getName]]} {
    set members {}
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend members [$load getInst]
      }
    }
    dict set groups [$gate getName] [concat [list $gate] $members]
  }
}

# A gate whose registers spread more than the gate span is cloned by the clock stage, one clone for each
# cluster, with the same rule; each cluster is a group of its own here.
source [file join [file dirname [info script]] clusters.tcl]
set split [dict create]
dict for {name members} $groups {
  if {[llength $members] < 2} {
    dict set split $name $members
    continue
  }
  set items [lmap inst [lrange $members 1 end] {
    set box [[$inst findITerm CLK] getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }]
  set k 0
  foreach cluster [gate_clusters $items] {
    dict set split $name/$k [concat [list [lindex $members 0]] [lmap item $cluster {lindex $item 0}]]
    incr k
  }
}
puts "stitch: [dict size $groups] register groups in [dict size $split] clusters"
set groups $split

proc group_x {members} {
  set dbu [[ord::get_db_block] getDefUnits]
  set first [lindex $members 0]
  if {[llength $members] == 1} {
    return [expr {[pin_x [$first findITerm CLK]] / $dbu}]
  }
  set xs [lmap inst [lrange $members 1 end] {pin_x [$inst findITerm CLK]}]
  set offset [expr {[pin_x [$first findITerm CLK]] - [lindex [$first getLocation] 0]}]
  expr {(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 + $offset) / $dbu}
}

# Detailed placement moves a register up to about 3 um, which can carry it into the next column after the
# chains are stitched. A group within 5 um of the middle between two columns is moved 5 um away from it,
# and detailed placement pushes a channel register that lands on a partition back to the channel's edge.
set margin 5.0
set moved 0
set column_of [dict create]
set cluster_of [dict create]
dict for {name members} $groups {
  set x [group_x $members]
  for {set k 1} {$k < [llength $columns]} {incr k} {
    set middle [expr {([lindex $columns [expr {$k - 1}]] + [lindex $columns $k]) / 2}]
    if {abs($x - $middle) < $margin} {
      set step [expr {round(($x < $middle ? -$margin : $margin) * $dbu)}]
      foreach inst [lrange $members [expr {[llength $members] > 1}] end] {
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x + $step}] $inst_y
      }
      incr moved
      set x [group_x $members]
    }
  }
  foreach inst [lrange $members [expr {[llength $members] > 1}] end] {
    dict set column_of $inst [nearest_column $x $columns]
    dict set cluster_of $inst [expr {[llength $members] > 1 ? $name : "free"}]
  }
}
puts "stitch: $moved register groups moved away from a column boundary"

# bands of 5.4 um, alternating direction
proc by_location {insts} {
  set band [expr {round(5.4 * [[ord::get_db_block] getDefUnits])}]
  set ordered {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  lmap entry $ordered {lindex $entry 2}
}

proc stitch_chain {chain insts {column_of {}}} {
  set block [ord::get_db_block]
  if {[first_stage [lindex $insts end]]} {
    set last [lindex $insts end]
    set index [expr {[llength $insts] - 2}]
    while {$index >= 0 && ([first_stage [lindex $insts $index]]
           || ([dict size $column_of] && [dict get $column_of [lindex $insts $index]] != [dict get $column_of $last]))} {
      incr index -1
    }
    if {$index < 0} {
      error "stitch: chain $chain can only end on a synchronizer"
    }
    set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set visited {}
  foreach inst $insts {
    if {[dict size $column_of]} {
      set column [dict get $column_of $inst]
      if {![llength $visited] || [lindex $visited end] != $column} {
        lappend visited $column
      }
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the last inverted output replaces the tie on scan_out
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
  if {[dict size $column_of]} {
    puts "stitch: chain $chain has [llength $insts] flops on columns [join $visited {, }]"
  } else {
    puts "stitch: chain $chain has [llength $insts] flops"
  }
}

# clk: flops by column, then by location
set by_column [dict create]
for {set k 0} {$k < [llength $columns]} {incr k} {
  dict set by_column $k {}
}
foreach inst [dict get $flops clk] {
  dict lappend by_column [dict get $column_of $inst] $inst
}
# In a column, the flops of one cluster, and all free flops, follow each other, since the clock stage
# puts a lockup latch wherever a chain passes from one subtree to another. The clusters go in the
# order of their centres, each in its own order by location.
dict for {column insts} $by_column {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [dict get $cluster_of $inst] $inst
  }
  set band [expr {round(5.4 * $dbu)}]
  set keyed {}
  dict for {key cluster} $members {
    set xs [lmap inst $cluster {lindex [$inst getLocation] 0}]
    set ys [lmap inst $cluster {lindex [$inst getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set row [expr {(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[by_location [dict get $members [lindex $entry 2]]]
  }
  dict set by_column $column $ordered
  puts "stitch: column $column holds [llength $insts] clk flops in [dict size $members] subtrees"
}
set total [llength [dict get $flops clk]]
set length [expr {int(ceil($total / double($clk_chains)))}]
if {$length > $longest} {
  error "stitch: $total clk flops need chains of $length, over $longest"
}

# Equal chains pass every column boundary that a cut does not meet. Of the column orders, the one with
# fewest changes is taken, then the one whose changes join the nearest columns.
proc orders {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [orders [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set best {}
foreach order [orders [dict keys [dict filter $by_column script {column insts} {llength $insts}]]] {
  set changes 0
  set distance 0.0
  set end 0
  foreach column [lrange $order 0 end-1] next [lrange $order 1 end] {
    incr end [llength [dict get $by_column $column]]
    if {$end % $length} {
      incr changes
      set distance [expr {$distance + abs([lindex $columns $column] - [lindex $columns $next])}]
    }
  }
  if {$best eq "" || $changes < [lindex $best 0] || ($changes == [lindex $best 0] && $distance < [lindex $best 1])} {
    set best [list $changes $distance $order]
  }
}
set clk_flops {}
foreach column [lindex $best 2] {
  lappend clk_flops {*}[dict get $by_column $column]
}
puts "stitch: columns in the order [join [lindex $best 2] {, }], [lindex $best 0] column changes"
for {set index 0} {$index < $clk_chains} {incr index} {
  stitch_chain [expr {$first_chain + $index}] [lrange $clk_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] \
    $column_of
}

# hclk: one chain
if {[llength [dict get $flops hclk]] > $longest} {
  error "stitch: [llength [dict get $flops hclk]] hclk flops in one chain"
}
stitch_chain $hclk_chain [by_location [dict get $flops hclk]]

# ties left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "stitch: $removed unused tie cells removed"
