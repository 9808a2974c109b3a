# Bad input for scripts/eco_count.tcl: bank 5's SRAM moved 6.9 um north.
read_db $::env(ECO_FROZEN)
set block [ord::get_db_block]
set macro [$block findInst {g_bank\[5\].u_bank.u_sram.u_macro}]
if {$macro eq "NULL"} {
    error "eco_macro_moved: bank 5 macro not found"
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + round(6.9 * [$block getDbUnitsPerMicron])}]
$macro setPlacementStatus FIRM
write_db $::env(CASE_DB)
