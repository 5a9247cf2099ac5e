# Extracted parasitics of the routed database for the ECO's repairs (eco.tcl). Extraction rewrites the
# wires in the database that it reads: a detailed route of the seventh pass's routed database after
# extract_parasitics reported 844,327 violations at 20% of its first iteration (runs/htb_top_closure.rst,
# Eighth pass), so this session writes the parasitics and no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] .. lib net_names.tcl]
set renamed [unique_net_names [ord::get_db_block]]
if {$renamed} {
  error "eco_extract: $renamed nets share an instance's name, which the SPEF reader takes for its pin"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
