set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

set edge_gap 4.0
set channel 10.0
set west_end 10.0
set spine_min 24.0
set row_height 0.27

# x on the M5 track pitch and the site width at once (0.048 and 0.054), y on the rows
set column_grid 0.432

# partitions, found by their master, in instance order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "htb_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set names {}
foreach inst $partitions {
  lappend names [$inst getName]
}
if {$names ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
  error "floorplan: expected u_port0 to u_port7, found {$names}"
}

set master [[lindex $partitions 0] getMaster]
set side [expr {[$master getWidth] / double($dbu)}]
if {[$master getHeight] != [$master getWidth]} {
  error "floorplan: htb_port is not square"
}

# the declared outline must hold both rows and the spine; what is left over widens the spine
set height [expr {$die_ury - $die_lly}]
set width [expr {$die_urx - $die_llx}]
if {$height < 2 * ($edge_gap + $side) + $spine_min} {
  error "floorplan: die height $height is too small for the partition side $side"
}
if {abs($width - 2 * $height) > 0.001} {
  error "floorplan: die $width x $height is not 2:1"
}

# rows of four, north in R0 with host pins up, south in MX with host pins down
set north_y [expr {floor(($die_ury - $edge_gap - $side) / $row_height + 1e-6) * $row_height}]
set south_y [expr {ceil(($die_lly + $edge_gap) / $row_height - 1e-6) * $row_height}]
set first_x [expr {ceil(($die_llx + $west_end) / $column_grid - 1e-6) * $column_grid}]
set column_pitch [expr {ceil(($side + $channel) / $column_grid - 1e-6) * $column_grid}]

foreach inst $partitions {
  set index [string range [$inst getName] end end]
  set column [expr {$index % 4}]
  set x [expr {$first_x + $column * $column_pitch}]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# edge strips
# Each host pin meets its partition's pin straight across the strip between a row of partitions and the
# die edge, so the rows there are cut back to the west and east ends. Cells placed in the strips drew
# their nets along them, where only M6 and M7 lead out past the partitions, and global routing stopped
# (GRT-0228).
set halo 1.08
set strip_west [expr {round(($first_x - $halo) * $dbu)}]
set strip_east [expr {round(($first_x + 3 * $column_pitch + $side + $halo) * $dbu)}]
set south_strip [expr {round(($south_y - $halo) * $dbu)}]
set north_strip [expr {round(($north_y + $side + $halo) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $south_strip && [$box yMin] < $north_strip} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set row_x [$box xMin]
  set row_end [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($strip_west - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x + (($strip_east - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_end - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
  }
  incr cut
}
puts "floorplan: $cut rows cut back in the strips along the north and south edges"

set spine_low [expr {$south_y + $side}]
set east_start [expr {$first_x + 3 * $column_pitch + $side}]
puts [format "floorplan: die %.3f x %.3f, partition side %.3f, channels %.3f" $width $height $side [expr {$column_pitch - $side}]]
puts [format "floorplan: spine y %.3f to %.3f, west end to x %.3f, east end from x %.3f" $spine_low $north_y $first_x $east_start]

source [file join [file dirname [info script]] pins.tcl]
