# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set stage_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/xeng_func.sdc"}]

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# The kit's own exclusions. The clock gates stay, since the RTL instantiates them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# STAGE HELPERS
# Every STA warning while the constraints are read is fatal, so that a name which
# matches nothing stops the flow.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set log [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
        error "constraints $::sdc_file: $warning"
    }

    # The flow leaves scan_en free, so that repair buffers its ten thousand loads and hold
    # repair sees the shift paths. Sign-off holds it at 0 in the func mode.
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock core_clk -max [expr {0.5 * $::core_period}] [get_ports scan_en]
    set_input_delay -clock core_clk -min 0 [get_ports scan_en]
}

proc load_stage {name} {
    read_db $::stage_dir/$name.odb
    read_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb.partial
    file rename -force $::stage_dir/$name.odb.partial $::stage_dir/$name.odb
}

# A setup check that finds anything stops the flow.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        error "check_setup found problems"
    }
}
