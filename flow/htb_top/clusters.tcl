# Clusters of a clock gate's registers, shared by the chain stitching after global placement and the
# clock stage, so that the chains follow the subtrees that the clock stage builds.

# A gate whose registers spread over the spine and the channels drives a tree far deeper than the
# others (the request gates reach registers 250 um apart), so the clock stage clones it once for each
# cluster of its registers. With clusters of 100 um the builder's leaf buffers of the order FIFO rows
# drove 4 to 7 registers over 84 to 209 um of signal wire, up to 396 ps of clock slew at TT, so a
# cluster spans at most 40 um and the builder's leaf clusters 30.
set ::gate_span 40.0
set ::cluster_span 40.0
set ::cluster_least 4

# Registers of a clock gate, each item {pin x y}, split at their widest gap until each cluster spans
# little enough. A gap wider than a cluster's span is split whatever the count on either side: the
# ninth pass's placement left order-FIFO rows with four registers in one channel and three in the
# next, 110 um away, and such a cluster of seven kept one gate whose tree crossed a partition.
proc split_registers {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $::cluster_span || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set best {}
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted $k-1 $axis]}]
    if {($k < $::cluster_least || [llength $sorted] - $k < $::cluster_least) && $gap <= $::cluster_span} {
      continue
    }
    if {$best eq "" || $gap > [lindex $best 0]} {
      set best [list $gap $k]
    }
  }
  if {$best eq ""} {
    return [list $items]
  }
  set k [lindex $best 1]
  return [concat [split_registers [lrange $sorted 0 $k-1]] [split_registers [lrange $sorted $k end]]]
}

# the clusters of a gate's registers: one, unless they span more than the gate span
proc gate_clusters {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $::gate_span} {
    return [list $items]
  }
  return [split_registers $items]
}
