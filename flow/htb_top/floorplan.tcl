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

# the outline must be the one that the partition's side gives
set height [expr {$die_ury - $die_lly}]
set width [expr {$die_urx - $die_llx}]
if {$height < 2 * ($edge_gap + $side) + $spine_min || $height > 2 * ($edge_gap + $side) + $spine_min + $row_height} {
  error "floorplan: die height $height does not follow from the partition side $side"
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

set spine_low [expr {$south_y + $side}]
set east_start [expr {$first_x + 3 * $column_pitch + $side}]
puts [format "floorplan: die %.3f x %.3f, partition side %.3f, channels %.3f" $width $height $side [expr {$column_pitch - $side}]]
puts [format "floorplan: spine y %.3f to %.3f, west end to x %.3f, east end from x %.3f" $spine_low $north_y $first_x $east_start]

source [file join [file dirname [info script]] pins.tcl]
