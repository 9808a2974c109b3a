# SETTINGS
foreach key {VIEWS_DB VIEWS_DIR VIEWS_PERIOD VIEWS_PART} {
    if {![info exists ::env($key)] || $::env($key) eq ""} {
        error "views: $key is not set"
    }
}
set db_file $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)
if {$part ni {netlist timing}} {
    error "views: VIEWS_PART is $part, expected netlist or timing"
}
if {![file exists $db_file]} {
    error "views: $db_file not found"
}
file mkdir $views_dir

# The SDC takes its clocks from core_period, and axil_clk runs at twice it.
set ::core_period $::env(VIEWS_PERIOD)
set ::clock_tree_built 1

# Every STA warning while the constraints are read is fatal, as in the flow. The
# constraints are read as signed off, so scan_en stays held at 0.
proc read_views_constraints {sdc_file} {
    utl::teeStringBegin
    read_sdc $sdc_file
    set log [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
        error "views: $sdc_file: $warning"
    }
    set period [get_property [get_clocks core_clk] period]
    if {abs($period - $::core_period) > 1e-6} {
        error "views: core_clk has a period of $period ns, expected $::core_period ns"
    }
}

# NETLIST, ABSTRACT, SDC AND SPEF
# The SDC is read after the SPEF of all three corners, so that the register that each port
# delay refers to is chosen on extracted clock arrivals.
if {$part eq "netlist"} {
    source flow/routed.tcl
    read_db $db_file

    set parasitics_dir $views_dir
    extract_spef xeng
    read_parasitics xeng
    read_views_constraints $sdc_file
    write_sdc -no_timestamp $views_dir/xeng.sdc

    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views_dir/xeng.v
    write_abstract_lef -bloat_occupied_layers $views_dir/xeng.lef
    puts "views: netlist, abstract, SDC and SPEF of $db_file at $::core_period ns in $views_dir"
    exit
}

# LIBERTY MODEL OF ONE CORNER
# Each corner gets a session of its own, with only that corner's libraries and SPEF. With
# all three corners loaded, the fast model's clock-to-output arcs came out later than in a
# session of the fast corner alone (1.6 ns on m_axis_tlast), which hides hold misses at the top.
if {![info exists ::env(VIEWS_CORNER)] || $::env(VIEWS_CORNER) ni {slow typ fast}} {
    error "views: VIEWS_CORNER must be slow, typ or fast"
}
set corner $::env(VIEWS_CORNER)
set spef_file $views_dir/xeng_$corner.spef
if {![file exists $spef_file]} {
    error "views: $spef_file not found, the netlist part writes it"
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $db_file
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/xeng_func.sdc"}]

utl::teeStringBegin
read_spef -corner $corner $spef_file
set log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log message]} {
    error "views: $spef_file: $message"
}

# The SDC drives every input, clocks included, through sg13g2_buf_4. The chip's own clock
# tree drives the clock pins, so the model leaves that buffer off them, to avoid counting
# its delay twice in the clock-to-output and setup arcs.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] ni $data_inputs} {
            continue
        }
        set port
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_views_constraints $sdc_file

set lib_file $views_dir/xeng_$corner.lib
write_timing_model -scene $corner -library_name xeng_$corner -cell_name xeng $lib_file

# SUPPLY PINS AND AREA
# The model writes the supply ports as plain inputs and gives the cell an area short of the
# outline. The supplies become pg_pin groups at the library's own nominal voltage, and the
# area becomes the die's, which is what the chip's floorplan gives the block.
set channel [open $lib_file]
set text [read $channel]
close $channel
if {![regexp {\n *nom_voltage *: *([0-9.]+);} $text -> voltage]} {
    error "views: $lib_file has no nom_voltage"
}
set block [ord::get_db_block]
set voltage_maps ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
        POWER {set pg_type primary_power; set level $voltage}
        GROUND {set pg_type primary_ground; set level 0.0}
        default {continue}
    }
    set pin_group "pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    set pg_group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[string first $pin_group $text] < 0} {
        error "views: $lib_file has no plain pin group for the supply $name"
    }
    set text [string map [list $pin_group $pg_group] $text]
    append voltage_maps "  voltage_map ($name, $level);\n"
}
if {$voltage_maps eq ""} {
    error "views: $db_file has no supply ports"
}
regsub {(\n *nom_voltage *: *[0-9.]+;\n)} $text "\\1$voltage_maps" text

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) / $units * [$die dy] / $units}]
if {[regsub {\n( *)area : [0-9.]+ *;?\n} $text [format "\n\\1area : %.4f;\n" $area] text] != 1} {
    error "views: $lib_file has no single cell area"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "views: Liberty model of $db_file at $::core_period ns, $corner corner, in $lib_file"
