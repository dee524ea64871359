# ----------------------------------------------------------------------
# damage_outline.tcl    Copy of the floorplan with a wider outline
# ----------------------------------------------------------------------

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# One micron more to the east
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 1000}] [$die yMax]
$block setDieArea $wider
write_db $::env(DAMAGED_FLOORPLAN_DB)
