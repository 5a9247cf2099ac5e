# The grid's M6 pairs are centred on the partitions' supply pins, whose middle lies 0.14 um from each
# partition's clock pin, so a VDD strap covered every clock pin and shorted the held H-tree's via stack
# there. Each M6 strap is cut 1.2 um either side of the clock pin, with its vias in that window, which
# stays clear of the partition's supply pins 2.5 um away.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round(1.2 * $dbu)}]
set height [expr {round(0.6 * $dbu)}]
set cut 0
set dropped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set left [expr {$x - $reach}]
  set right [expr {$x + $reach}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $y - $height || [$box yMin] > $y + $height} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] in {M5 M6} || [[$via getTopLayer] getName] in {M6 M7}} {
            odb::dbSBox_destroy $box
            incr dropped
          }
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M6"} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x0 y0 x1 y1 shape
        odb::dbSBox_destroy $box
        if {$x0 < $left} {
          odb::dbSBox_create $swire $layer $x0 $y0 $left $y1 $shape
        }
        if {$x1 > $right} {
          odb::dbSBox_create $swire $layer $right $y0 $x1 $y1 $shape
        }
        incr cut
      }
    }
  }
}
puts "clock_pins: $cut M6 straps cut and $dropped vias taken out around [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]] partition clock pins"
