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
