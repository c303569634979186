read_db $::env(PWS_ODB)
set block [ord::get_db_block]

# the die grows 20 um to the east, past the aspect and area of the outline
set die [$block getDieArea]
set wide [odb::Rect]
$wide init [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 20.0]}] [$die yMax]
$block setDieArea $wide

write_db $::env(PWS_ODB_OUT)
