source flow/setup.tcl
load_stage macros

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set list_box [[$block findInst u_list.u_sram.u_macro] getBBox]
set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    }
}

proc um {value} {
    expr {$value / double($::micron)}
}

# STREAMS
# Ingest on the west edge and the visibility output on the east edge, both in the logic
# band south of the bank columns. Ingest stays north of the list SRAM.
set band_top [um [expr {$bank_bottom - 20 * $micron}]]
set ingest_bottom [um [expr {[$list_box yMax] + 20 * $micron}]]
set_io_pin_constraint -region left:$ingest_bottom-$band_top -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:[um [$core yMin]]-$band_top -pin_names [get_ports m_axis_*]

# AXI4-LITE, CLOCKS, RESETS AND SCAN
# South edge from the southwest corner, under the list SRAM, then the clocks and resets,
# then the scan pins.
set axil_right [um [$list_box xMax]]
set clock_right [expr {$axil_right + 40}]
set scan_right [expr {$clock_right + 80}]
set_io_pin_constraint -region bottom:[um [$core xMin]]-$axil_right -pin_names [get_ports s_axil_*]
set_io_pin_constraint -region bottom:$axil_right-$clock_right \
    -pin_names [get_ports {core_clk axil_clk core_rst_n axil_rst_n}]
set_io_pin_constraint -region bottom:$clock_right-$scan_right -pin_names [get_ports scan_*]

place_pins -hor_layers Metal3 -ver_layers Metal2

save_stage pins
