set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set host_channel 5.4
set spine_channel 5.4
set pin_channel 10.8
set stack_gap 1.08

# macros by function, found by instance name
set roles {
  config       {u_policer.u_cfg_sram.*}
  state        {u_policer.u_state_sram.*}
  counter      {u_policer.u_count_sram.*}
  admit_low    {u_admit_queue.u_low.*}
  admit_high   {u_admit_queue.u_high.*}
  reorder_low  {u_reorder.u_low.*}
  reorder_high {u_reorder.u_high.*}
}
set found [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set matched {}
  foreach {role pattern} $roles {
    if {[string match $pattern [$inst getName]]} {
      lappend matched $role
    }
  }
  if {[llength $matched] != 1 || [dict exists $found $matched]} {
    error "floorplan: [$inst getName] matches roles {$matched}"
  }
  dict set found $matched $inst
}
foreach {role pattern} $roles {
  if {![dict exists $found $role]} {
    error "floorplan: no macro for $role"
  }
}

# place one macro with its corner on the rows and fixed
proc place_on_grid {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_llx [expr {[$core xMin] / double($dbu)}]
  set core_lly [expr {[$core yMin] / double($dbu)}]
  set x [expr {$core_llx + round(($x - $core_llx) / 0.054) * 0.054}]
  set y [expr {$core_lly + round(($y - $core_lly) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]

  # global placement fills the strip beside the pins to half density at most, which leaves room for about five
  # hold buffers an input; the strip is released after global placement
  set strip_width [expr {round(4.32 * $dbu)}]
  if {$orient eq "MY"} {
    set strip_llx [$box xMax]
  } else {
    set strip_llx [expr {[$box xMin] - $strip_width}]
  }
  set strip [odb::dbBlockage_create $block $strip_llx [$box yMin] [expr {$strip_llx + $strip_width}] [$box yMax]]
  $strip setMaxDensity 50
}

set macro_width [expr {[[[dict get $found config] getMaster] getWidth] / double($dbu)}]
set tall [expr {[[[dict get $found config] getMaster] getHeight] / double($dbu)}]

# bucket config and state: west edge below the host channel, pins east
set y [expr {$core_ury - $host_channel - $tall}]
place_on_grid [dict get $found config] $core_llx $y MY
set y [expr {$y - $stack_gap - $tall}]
place_on_grid [dict get $found state] $core_llx $y MY

# reorder data: east edge, centred between the response pins and the host outputs, pins west
set x [expr {$core_urx - $macro_width}]
set y [expr {($core_lly + $core_ury) / 2 - $tall - $stack_gap / 2}]
place_on_grid [dict get $found reorder_low] $x $y R0
set y [expr {$y + $tall + $stack_gap}]
place_on_grid [dict get $found reorder_high] $x $y R0

# counter and admit queue: a row above the spine channel, the admit pair facing each other across their own channel
set y [expr {$core_lly + $spine_channel}]
set x [expr {$core_llx + $macro_width + $pin_channel}]
place_on_grid [dict get $found counter] $x $y MY
set x [expr {$x + $macro_width + $pin_channel}]
place_on_grid [dict get $found admit_low] $x $y MY
set x [expr {$x + $macro_width + $pin_channel}]
place_on_grid [dict get $found admit_high] $x $y R0
