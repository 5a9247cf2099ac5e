set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# constraints of each mode with the drivers, the port budgets and the case analysis resolved
if {[info exists ::env(HANDOFF_MODES)]} {
  set ::clock_tree_built 1
  foreach mode $::env(HANDOFF_MODES) {
    read_sdc $::env(HANDOFF_SDC_[string toupper $mode])
    write_sdc -no_timestamp $folder/${level}_$mode.sdc
  }
  exit
}

# write_timing_model would fold a driving cell into every arc, so the constraints are read without one
set ::env(HTB_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_FUNC)

# the integrator derates the model's arcs as cell delays, so it is written at nominal delay
unset_timing_derate

# loads set after the parasitics are timed wrongly until these are read again
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  write_verilog $folder/${level}_final.v
}
