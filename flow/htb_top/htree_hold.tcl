# The port net, the trunk and the H-tree are routed alone, before any other net, and held as special
# wires, so that the routers neither detour nor reroute them. In the fourth pass the global router took
# the root net over the north partitions (530 um for 232) because M6 along the spine was full.
source [file join [file dirname [info script]] held_wires.tcl]
set held [held_clock_nets $block]

# every other net is set aside while the held nets are routed
set others {}
foreach net [$block getNets] {
  if {$net in $held || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $net setSpecial
  lappend others $net
}
global_route
detailed_route -droute_end_iter 10

# Each held net's wire is detached and kept, and its shapes become special wires. routed.tcl attaches
# the wire again after detailed routing, since extraction reads no special wire of a signal net.
hold_wires $held
foreach net $others {
  $net clearSpecial
}
puts "htree_hold: [llength $held] nets routed alone and held"
