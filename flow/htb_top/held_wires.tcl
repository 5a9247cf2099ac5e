# Held clock nets: the port net, the trunk and the H-tree, routed before every other net and kept out of
# the routers' reach as special wires (held_route.tcl, the route stage and the ECO stage).

# the port net and every net that a trunk or H-tree buffer drives
proc held_clock_nets {block} {
  set held {}
  set port_net [[$block findBTerm clk] getNet]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$net eq $port_net || ($driver ne "NULL" && [string match htree_* [[$driver getInst] getName]])} {
      lappend held $net
    }
  }
  return $held
}

# Each net's wire is detached and kept, and its shapes become special wires; the property held_wire
# names the kept wire. Extraction reads no special wire of a signal net, so release_wires attaches the
# wire again before anything is extracted.
proc hold_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "held wires: [$net getName] has no wire to hold"
    }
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
}

# every held net gets its own wire back; returns how many
proc release_wires {block} {
  set released 0
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net held_wire]
    if {$property eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [odb::dbWire_getWire $block [$property getValue]] attach $net
    odb::dbProperty_destroy $property
    incr released
  }
  return $released
}
