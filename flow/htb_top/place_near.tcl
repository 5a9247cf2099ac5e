# an instance on the row position nearest to x, y
proc place_near {inst x y} {
  global block dbu
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {max([$box xMin], min([$box xMax] - $width, round($x * $dbu)))}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($row_x - $x * $dbu) + abs([$box yMin] + [$box dy] / 2.0 - $y * $dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
}

# centre of an instance pin, in microns
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
