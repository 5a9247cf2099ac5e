# The port net, the trunk and the H-tree are routed alone, before any other net, and held as special
# wires, so that the routers neither detour nor reroute them. In the fourth pass the global router took
# the root net over the north partitions (530 um for 232) because M6 along the spine was full.
set held {}
set port_net [[$block findBTerm clk] getNet]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$net eq $port_net || ($driver ne "NULL" && [string match htree_* [[$driver getInst] getName]])} {
    lappend held $net
  }
}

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
foreach net $held {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set point [$shape cget -point]
        odb::dbSBox_create $swire [$item getTechVia] [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax] NONE
      }
    }
  }
  odb::dbIntProperty_create $net held_wire [$wire getId]
  $wire detach
  $net setSpecial
}
foreach net $others {
  $net clearSpecial
}
puts "htree_hold: [llength $held] nets routed alone and held"
