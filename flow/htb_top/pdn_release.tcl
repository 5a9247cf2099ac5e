# the grid's hold on M5 over the partitions ends with the grid
set block [ord::get_db_block]
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} {
    continue
  }
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$outline xMin] && [$box yMin] == [$outline yMin]
        && [$box xMax] == [$outline xMax] && [$box yMax] == [$outline yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr released
      break
    }
  }
}
if {$released != 8} {
  error "pdn: $released partition M5 obstructions released, expected 8"
}

# the grid's M6 over the partitions' clock pins
source [file join [file dirname [info script]] clock_pins.tcl]
