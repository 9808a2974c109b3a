# Bad input for scripts/eco_count.tcl: 2,950 sg13g2_nand2_1 cells resized to
# sg13g2_nand2_2, just over 3% of the frozen instances.
read_db $::env(ECO_FROZEN)
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$resized < 2950 && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
        incr resized
    }
}
puts "$resized cells resized"
write_db $::env(CASE_DB)
