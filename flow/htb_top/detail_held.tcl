# The held trunk and H-tree keep the global router's guides of their own route, and loading them back
# stopped the detailed route stage with a segmentation fault in mergeSegments; the detailed router
# leaves special nets alone, so their guides are dropped.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[odb::dbIntProperty_find $net held_wire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "detail_held: guides of $cleared held nets dropped"

# Each held net's M4 landing pad gets a ring of routing blockage two M4 pitches wide. In the seventh pass
# the router passed signal wires beside these pads, whose line ends it does not check against special
# wires, and the routing check read 9 misses (corner spacing, end-of-line keep-out and spacing) and drc
# 2 of M4.S.2 at three such pads (runs/htb_top_closure.rst, Seventh pass). The ring leaves the pad itself
# uncovered; the final stage deletes it with the other routing blockages.
set m4 [[ord::get_db_tech] findLayer M4]
set ring [expr {2 * [$m4 getPitch]}]
set rings 0
foreach net [$block getNets] {
  if {[odb::dbIntProperty_find $net held_wire] eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m4} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      odb::dbObstruction_create $block $m4 [expr {$x0 - $ring}] [expr {$y1}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]
      odb::dbObstruction_create $block $m4 [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y0}]
      odb::dbObstruction_create $block $m4 [expr {$x0 - $ring}] [expr {$y0}] [expr {$x0}] [expr {$y1}]
      odb::dbObstruction_create $block $m4 [expr {$x1}] [expr {$y0}] [expr {$x1 + $ring}] [expr {$y1}]
      incr rings
    }
  }
}
if {!$rings} {
  error "detail_held: no M4 shape on a held net"
}
puts "detail_held: blockage rings of [expr {$ring / double([$block getDefUnits])}] um around $rings held M4 pads"
