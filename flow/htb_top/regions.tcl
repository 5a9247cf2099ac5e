set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_urx [$core xMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The port buffers of the engine pins stay in a strip along the east edge, outside every region.
set port_strip [expr {round(3.0 * $dbu)}]
set halo [expr {round(1.08 * $dbu)}]
set partition_east [[[$block findInst u_port3] getBBox] xMax]

# Detailed routing left most of its violations in the corners where the spine meets the east strip, when
# the allocation began one halo from the partitions' east edges. A channel free of cells now separates
# them, so that the nets that turn from the spine into the strip have M2 to M5 there.
set east_channel [expr {round(2.16 * $dbu)}]
set east_end [expr {$partition_east + $halo + $east_channel}]
set east_edge [expr {$core_urx - $port_strip}]
set spine_low [expr {[[[$block findInst u_port7] getBBox] yMax] + $halo}]
set spine_high [expr {[[[$block findInst u_port3] getBBox] yMin] - $halo}]

# instances whose escaped name starts with one of the prefixes and matches none of the patterns
proc named_members {prefixes {excluded {}}} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set keep 1
        foreach pattern $excluded {
          if {[regexp $pattern $name]} {
            set keep 0
            break
          }
        }
        if {$keep} {
          dict set members $name $inst
        }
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

# response allocation
# The bookkeeping of the four response buffers and the allocation between them close a loop in one
# cycle, so they are fenced together in the east strip, where the pin groups of the four engines meet.
# The entry data and its clock gates stay with the engines. The registers loaded from the order FIFOs
# stay free too, or the fence would take in the FIFOs' read multiplexers. Both sides of the fence lie
# on the site grid, or the placement check counts the cells along them as outside the region (DPL-0008).
set members [named_members {u_spine.u_rsp_xbar.} {
  {\.g_entry\\\[\d+\\\]\.data\\\[} {\.g_entry\\\[\d+\\\]\.u_entry_gate\.} {\.chain_slot\\\[} {\.stray_}
  {\.data_port\\\[} {\.fresh_head} {\.same_port\\\[} {\.had_request}
}]
set named [dict size $members]
if {$named == 0} {
  error "regions: no allocation register found"
}
set members [add_input_cones $members]

# The fence takes the width of the strip and as many rows about the spine as a cell density of 70%
# needs, which the loop needs to close in one cycle. Placed 50 um into the spine instead, its nets
# took the M2 and M4 tracks where the buses of all eight ports leave the strip, and global routing
# overflowed there.
set density 0.7
set area 0.0
foreach inst [dict values $members] {
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set allocation_west [expr {$core_llx + (($east_end - $core_llx + $site_width - 1) / $site_width) * $site_width}]
set allocation_east [expr {$core_llx + (($east_edge - $core_llx) / $site_width) * $site_width}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set height [expr {$area / $density * $dbu * $dbu / ($allocation_east - $allocation_west)}]
set extra_rows [expr {int(ceil(($height - ($spine_high - $spine_low)) / (2.0 * $row_height)))}]
set allocation_low [expr {$spine_low - $extra_rows * $row_height}]
set allocation_high [expr {$spine_high + $extra_rows * $row_height}]

set region [odb::dbRegion_create $block allocation]
odb::dbBox_create $region $allocation_west $allocation_low $allocation_east $allocation_high
set group [odb::dbGroup_create $region allocation]
foreach inst [dict values $members] {
  $group addInst $inst
}
set region_area [expr {($allocation_east - $allocation_west) * double($allocation_high - $allocation_low) / ($dbu * $dbu)}]
puts [format "regions: allocation, %d named and %d more cells, %.0f of %.0f um2 (%.0f%%)" $named \
  [expr {[dict size $members] - $named}] $area $region_area [expr {100 * $area / $region_area}]]
puts [format "regions: allocation x %.3f to %.3f, y %.3f to %.3f" [expr {$allocation_west / double($dbu)}] \
  [expr {$allocation_east / double($dbu)}] [expr {$allocation_low / double($dbu)}] [expr {$allocation_high / double($dbu)}]]

# east channel
# The channel's rows are cut before global placement. A blockage set after it made detailed placement
# push the cells placed in the channel into the rows just west of it and fill them.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $allocation_low || [$box yMax] > $allocation_high || [$box xMin] >= $partition_east
      || [$box xMax] <= $allocation_west} {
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
  set west_sites [expr {($partition_east - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_spine $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x + (($allocation_west - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_end - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_strip $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
  }
  incr cut
}
puts [format "regions: east channel x %.3f to %.3f, %d rows cut" [expr {$partition_east / double($dbu)}] \
  [expr {$allocation_west / double($dbu)}] $cut]
