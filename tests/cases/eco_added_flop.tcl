# Bad input for scripts/eco_count.tcl: one scan flop added and placed, with its pins left
# open, so that only the sequential count is broken.
read_db $::env(ECO_FROZEN)
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] eco_added_flop]
set core [$block getCoreArea]
$flop setLocation [$core xMin] [$core yMin]
$flop setPlacementStatus PLACED
write_db $::env(CASE_DB)
