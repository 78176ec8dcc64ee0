# Picture of a level

read_db $::env(PICTURE_ODB)

# The rails on M1 and M2 would cover every cell, so the session drops the
# grid's wires before drawing. The supply pins stay.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
