# Bad input for scripts/check_clock_tree.tcl: four delay cells in front of bank 7's read
# clock pin, the farthest SRAM from the clock pin. The check must fail on its insertion
# delay or its skew.
set block [ord::get_db_block]
set macro [$block findInst {g_bank\[7\].u_bank.u_sram.u_macro}]
if {$macro eq "NULL"} {
    error "clock_tree_late_sram: bank 7 macro not found"
}
set pin [$macro findITerm B_CLK]
for {set i 0} {$i < 4} {incr i} {
    set net [[$pin getNet] getName]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [list [get_pins {g_bank\[7\].u_bank.u_sram.u_macro/B_CLK}]] \
        -buffer_name clock_damage_$i -net_name clock_damage_net_$i
}
