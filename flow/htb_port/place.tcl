# the strips beside the macro pins kept global placement back; detailed placement and repair may fill them
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "place: $released hold-buffer strips released"

source [file join [file dirname [info script]] stitch.tcl]
