# HANDSHAKE AND LIST CLEARS
# The flops that pass AXI4-Lite accesses between the domains, and every flop of the list unit,
# must be cleared at clock edges. An asynchronous clear on any of them brings back the race
# between the two sides of the handshake and the cut list SRAM write.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rtl [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
yosys read_slang {*}[lsort [glob $rtl/*.sv]] --top xeng
yosys proc
yosys opt_clean
yosys write_json [expr {[info exists ::env(CLEARS_JSON)] ? $::env(CLEARS_JSON) : "build/checks/clears.json"}]

set asynchronous {xeng/t:$adff xeng/t:$adffe %u xeng/t:$dffsr %u xeng/t:$dffsre %u xeng/t:$aldff %u xeng/t:$aldffe %u}
set synchronous {xeng/t:$dff xeng/t:$dffe %u xeng/t:$sdff %u xeng/t:$sdffe %u xeng/t:$sdffce %u}

# LIST UNIT
yosys select -assert-none xeng/c:*u_list.* {*}$asynchronous %i
yosys select -assert-any xeng/c:*u_list.* {*}$synchronous %i

# HANDSHAKE FLOPS
foreach flop {u_axil.request_toggle u_axil.ack_copy u_regs.request_copy u_regs.ack_toggle u_regs.list_request} {
    yosys select -assert-none xeng/c:*$flop {*}$asynchronous %i
    yosys select -assert-any xeng/c:*$flop {*}$synchronous %i
}
puts "CHECK PASS clears"
