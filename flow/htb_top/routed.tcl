# The blockages over the partitions served the router only; the final database leaves them out.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

# the held trunk and H-tree get their own wires back
source [file join [file dirname [info script]] held_wires.tcl]
puts "routed: [release_wires [ord::get_db_block]] held nets get their wires back"
