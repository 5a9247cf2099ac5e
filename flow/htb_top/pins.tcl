set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

set pin_width 0.024
set pin_depth 0.24
set side_layer M4
set side_offset 0.012
set side_pitch 0.048
set group_gap 1.0

# the ports that match each pattern, in pattern order, each bus from bit 0 up
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} {
        continue
      }
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# place groups of pins on the west or east edge, first group from the top down, every few M4 tracks
proc place_side {groups x top bottom} {
  upvar side_layer layer side_offset offset side_pitch track_pitch pin_width pin_width pin_depth pin_depth group_gap group_gap
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set span [expr {$top - $bottom - $group_gap * ([llength $groups] - 1)}]
  set tracks [expr {int($span / $count / $track_pitch)}]
  if {$tracks < 2} {
    error "pins: $count pins do not fit between y $bottom and $top"
  }
  set pitch [expr {$tracks * $track_pitch}]
  set length [expr {$pitch * ($count - 1) + $group_gap * ([llength $groups] - 1)}]
  set y [expr {($top + $bottom + $length) / 2}]
  foreach group $groups {
    foreach name $group {
      set y_track [expr {$offset + round(($y - $offset) / $track_pitch) * $track_pitch}]
      place_pin -pin_name $name -layer $layer -location [list $x $y_track] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
      set y [expr {$y - $pitch}]
    }
    set y [expr {$y + $pitch - $group_gap}]
  }
  return $pitch
}

# host pins, each straight above or below the partition pin that it feeds, on the same M5 track
set host_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htb_port"} {
    continue
  }
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    if {![string match host_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "pins: [$inst getName]/[[$iterm getMTerm] getName] does not reach exactly one port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set bbox [$iterm getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    if {$orient eq "R0"} {
      set y $die_ury
    } elseif {$orient eq "MX"} {
      set y $die_lly
    } else {
      error "pins: [$inst getName] is $orient"
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr host_pins
  }
}
if {$host_pins != 8 * 262} {
  error "pins: placed $host_pins host pins, expected [expr {8 * 262}]"
}
puts "pins: $host_pins host pins over their partitions"

# engine pins on the east edge, engines 0 and 1 above the spine, the engine reset at it, 2 and 3 below
set engines {}
foreach engine {0 1 2 3} {
  lappend engines [ports_in_order [list eng${engine}_req_valid eng${engine}_req_data* eng${engine}_req_credit \
    eng${engine}_rsp_valid eng${engine}_rsp_data* eng${engine}_rsp_credit]]
}
set east_groups [list [lindex $engines 0] [lindex $engines 1] [ports_in_order eng_rst_n] [lindex $engines 2] [lindex $engines 3]]
set pitch [place_side $east_groups $die_urx [expr {$die_ury - 1.0}] [expr {$die_lly + 1.0}]]
puts "pins: east edge, engine pins at $pitch um"

# west edge: north partitions' chains, then AHB-Lite, resets and test at the spine, then south partitions' chains
set scan_north {}
set scan_south {}
set scan_top {}
foreach bterm_name [ports_in_order {scan_in* scan_out*}] {
  regexp {\[(\d+)\]$} $bterm_name -> bit
  if {$bit < 16} {
    lappend scan_north $bterm_name
  } elseif {$bit < 32} {
    lappend scan_south $bterm_name
  } else {
    lappend scan_top $bterm_name
  }
}
set ahb [ports_in_order {hclk hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready \
  ahb_hreadyout ahb_hresp ahb_hrdata*}]
set control [ports_in_order {rst_n test_mode scan_en}]
set west_groups [list $scan_north $ahb $control $scan_top $scan_south]
set pitch [place_side $west_groups $die_llx [expr {$die_ury - 1.0}] [expr {$die_lly + 3.0}]]
puts "pins: west edge at $pitch um"

# clock at the southwest corner, next to the package's clock ball
set clock_y [expr {$side_offset + round(($die_lly + 1.5 - $side_offset) / $side_pitch) * $side_pitch}]
place_pin -pin_name clk -layer $side_layer -location [list $die_llx $clock_y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
puts "pins: clk at ($die_llx, $clock_y)"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced]"
}
