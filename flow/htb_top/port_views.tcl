set corner $::env(PORT_VIEW_CORNER)
set views $::env(PORT_VIEW_DIR)

foreach lib $::env(PORT_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_VIEW_DB)

# The drivers stay out of the views, since write_timing_model would fold the driving cell into every arc.
set ::env(HTB_NO_DRIVERS) 1
read_sdc $::env(PORT_VIEW_SDC)

# The top derates the block's arcs as cell delays, so the view is written at nominal delay to avoid
# derating the partition twice.
unset_timing_derate

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name htb_port_$corner -cell_name htb_port $views/htb_port_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/htb_port.lef
}
