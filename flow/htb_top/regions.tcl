set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

# The port buffers of the engine pins stay in a strip along the east edge, outside every region.
set port_strip [expr {round(3.0 * $dbu)}]
set halo [expr {round(1.08 * $dbu)}]
set east_end [expr {[[[$block findInst u_port3] getBBox] xMax] + $halo}]

# instances whose escaped name starts with one of the prefixes
proc named_members {prefixes} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  return $members
}

# Combinational cells keep no unit name after flat synthesis, so a group also takes every gate whose
# loads all lie inside it, which brings in the read multiplexers and write enables of its registers.
# Nets of more than 64 pins (clock, scan enable, resets) are passed over.
proc add_input_cones {members} {
  set work [dict values $members]
  for {set next 0} {$next < [llength $work]} {incr next} {
    set inst [lindex $work $next]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [$net getITermCount] > 64} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set name [$driver getName]
        if {[dict exists $members $name] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
          continue
        }
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
            continue
          }
          if {[llength [$load_net getBTerms]]} {
            set inside 0
          }
          foreach load [$load_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
              break
            }
          }
        }
        if {$inside} {
          dict set members $name $driver
          lappend work $driver
        }
      }
    }
  }
  return $members
}

# The engines' response buffers, order FIFOs and east output registers fill the east end and the
# spine east of the channel between u_port2 and u_port3, which keeps each order FIFO read and buffer
# write within a few tens of microns. The crossbar multiplexers stay free to sit between them and the
# partitions.
set channel_middle [expr {([[[$block findInst u_port2] getBBox] xMax] + [[[$block findInst u_port3] getBBox] xMin]) / 2}]
set spine_low [expr {[[[$block findInst u_port7] getBBox] yMax] + $halo}]
set spine_high [expr {[[[$block findInst u_port3] getBBox] yMin] - $halo}]

set region [odb::dbRegion_create $block engine_side]
odb::dbBox_create $region $east_end $core_lly [expr {$core_urx - $port_strip}] $core_ury
odb::dbBox_create $region $channel_middle $spine_low $east_end $spine_high
set group [odb::dbGroup_create $region engine_side]

set prefixes {}
foreach engine {0 1 2 3} {
  lappend prefixes "u_spine.u_rsp_xbar.g_buffer\\\[$engine\\\]." "u_spine.g_order\\\[$engine\\\]." \
    "u_spine.u_req_xbar.g_engine\\\[$engine\\\]."
}
set members [named_members $prefixes]
set named [dict size $members]
if {$named == 0} {
  error "regions: no engine-side register found"
}
set members [add_input_cones $members]
set area 0.0
foreach inst [dict values $members] {
  $group addInst $inst
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set region_area [expr {(($core_urx - $port_strip - $east_end) * double($core_ury - $core_lly) \
  + ($east_end - $channel_middle) * double($spine_high - $spine_low)) / ($dbu * $dbu)}]
puts [format "regions: engine side, %d named and %d more cells, %.0f of %.0f um2 (%.0f%%)" $named \
  [expr {[dict size $members] - $named}] $area $region_area [expr {100 * $area / $region_area}]]
