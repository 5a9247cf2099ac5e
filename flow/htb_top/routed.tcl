# The blockages over the partitions served the router only; the final database leaves them out.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

# the held trunk and H-tree get their own wires back
set block [ord::get_db_block]
foreach net [$block getNets] {
  set property [odb::dbIntProperty_find $net held_wire]
  if {$property eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [odb::dbWire_getWire $block [$property getValue]] attach $net
  odb::dbProperty_destroy $property
}
