# STRAP BLOCKAGES
# Taken off again, or they would also hide the tiles' pins from the router.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
    odb::dbObstruction_destroy $obstruction
  }
}
