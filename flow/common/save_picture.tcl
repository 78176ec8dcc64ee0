# Picture of a placed level

read_db $::env(RESULTS_DIR)/3_place.odb

# The rails on M1 and M2 would cover every cell, so the session drops the
# grid's wires before drawing. The supply pins stay.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 240 $::env(PICTURE)
