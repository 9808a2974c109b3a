# POST-ROUTE REPAIR
# On the routed database, with extracted parasitics: balance pads that make the tree late,
# hold that the tree's skew causes, then
# hold and removal at the fast, typical and slow corners, slew and capacitance, and setup at
# the slow corner; then the changed nets are routed again, the block extracted again and
# reported at both periods.
source flow/routed.tcl
source flow/padding.tcl
source flow/clock_trim.tcl
source flow/repeaters.tcl
set stage_name post_route
set parasitics_dir $stage_dir/parasitics
set ::clock_tree_built 1
load_stage route
source flow/route_setup.tcl
set report_dir $stage_dir/reports/post_route
start_steps
set block [ord::get_db_block]

# MARGINS
# Hold: every new cell is timed on a placement estimate until the last extraction, and the
# reroute moves its neighbours' wires, so the repairs leave 50 ps beyond the 50 ps of hold
# uncertainty. Setup: the same estimates, on paths of sized cells. Slew and capacitance are
# judged on the extraction itself and take no margin.
set hold_margin 0.05
set setup_margin 0.05

# BEFORE REPAIR
extract_spef route $stage_dir/route.odb
read_parasitics route
step_done "extract"
report_figures route
step_done "report before repair"
set states_before [start_edits]
step_done "remove fillers"

# BALANCE PADS
# Pads on the launch clock paths of the paths that the ECO's period would fail, setup slack
# below 0.3 ns at 7.58 ns (7.27 ns takes 0.31 ns, less the 9 ps by which its 3% setup
# uncertainty is smaller), are taken out where setup around their registers gains, and
# axil_clk loses root delay cells while its sinks arrive after 2.6 ns and its mean stays
# within 50 ps below core_clk's (flow/clock_trim.tcl).
# Pads above late core_clk sinks are left: in the run that took 66 of them out, the clock net
# that two of them had fed was routed again around the dense corner beside bank 4, its
# capacitance went from 0.381 to 0.772 pF, and the 64 registers of two gated pairing branches
# came to 3.5 ns (runs/post_route_fourth_pass.rst, run D).
trim_balance_pads [expr {2.7 - 0.1}] $setup_margin 0.15 0
trim_launch_pads 0.3 $::trim_earliest
step_done "clock trim"

# SKEW-CAUSED HOLD
# A hold miss that the clock skew alone explains, with the capture clock later than the
# launch clock by more than the miss, is first mended at the launching leaf: a delay cell
# in front of the leaf buffer delays every register on that leaf. It stays only where the
# paths into those registers keep the hold margin and the paths out of them the setup
# margin. Leaves of port registers are left alone, since sign-off bounds their skew to the
# mean arrival. A delay stays only where the leaf's registers still see the clock within
# the insertion limit of 2.7 ns less 50 ps at the slow corner: the third pass delayed 47
# leaves of gated pairing registers that were already among the latest sinks, and the tree
# grew later and wider (runs/closure_third_pass.rst). A miss that this leaves is a data path's
# to mend, in the hold repair that follows.
set insertion_limit [expr {2.7 - 0.05}]
proc worst_path_slack {args} {
    set worst 1e30
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}

# The latest clock arrival, in ns at the slow corner, at registers that capture a path: the
# capture clock of a hold check, which takes the late derate, as the insertion check does.
proc latest_capture_clock {registers} {
    set latest 0.0
    foreach end [find_timing_paths -to $registers -path_delay min -corner slow \
            -group_path_count 100000 -endpoint_path_count 1] {
        set latest [expr {max($latest, [$end target_clk_delay] * 1e9)}]
    }
    return $latest
}

proc remove_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

set leaf_drivers {}
foreach corner {fast typ slow} {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end check_role] ne "hold" || [$end slack] - [$end clk_skew] < 0} {
            continue
        }
        set start [get_property $end startpoint]
        if {[$start is_top_level_port]} {
            continue
        }
        set clock_pin [[sta::sta_to_db_inst [$start instance]] findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                dict set leaf_drivers [$iterm getInst] 1
            }
        }
    }
}
# scan_en reaches every register, and sign-off holds it constant in each mode.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
        lappend data_inputs $port
    }
}
set outcomes {}
foreach driver [dict keys $leaf_drivers] {
    set leaf [[$driver findITerm X] getNet]
    # Registers and the tree's dummy loads only, no clock gate or further buffer.
    set registers_only 1
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ([[$inst getMaster] isSequential]
                && ![string match *lgcp* [[$inst getMaster] getName]])} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set registers_only 0
            }
        }
    }
    if {!$registers_only} {
        dict incr outcomes "other loads"
        continue
    }
    set registers [get_cells -of_objects [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"]]
    if {[llength [find_timing_paths -from $data_inputs -to $registers -group_path_count 1]]
            || [llength [find_timing_paths -from $registers -to [all_outputs] -group_path_count 1]]} {
        dict incr outcomes "port registers"
        continue
    }
    set hold_out [worst_path_slack -from $registers -path_delay min]
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    set outcome "no room"
    if {[latest_capture_clock $registers] > $insertion_limit} {
        dict incr outcomes "already late"
        continue
    }
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
        buffer_loads $cell [$driver getName]_delay [$leaf getName]_delay $parent [list [$driver findITerm A]] $x $y "" 1
        set buffer [$block findInst [$driver getName]_delay]
        if {[worst_path_slack -to $registers -path_delay min] >= $hold_margin
                && [worst_path_slack -from $registers -path_delay max] >= $setup_margin
                && [latest_capture_clock $registers] <= $insertion_limit} {
            puts [format "post_route: %s delayed by %s, hold out of its registers %.3f to %.3f ns" \
                [$leaf getName] $cell $hold_out [worst_path_slack -from $registers -path_delay min]]
            set outcome "delayed by $cell"
            break
        }
        remove_buffer $buffer
    }
    dict incr outcomes $outcome
}
puts "post_route: [dict size $leaf_drivers] leaves launch skew-caused hold misses: $outcomes"
step_done "skew-caused hold"

# HOLD AND REMOVAL
# One repair covers the fast, typical and slow corners, and removal checks with hold.
repair_timing -hold -hold_margin $hold_margin -verbose
step_done "hold"

# SLEW AND CAPACITANCE
# Only the nets that break a limit on the extracted parasitics are mended, each with a strong
# buffer at its driver (flow/routed.tcl); the second pass below judges the rerouted nets on
# their own extraction. repair_design is not run here: it judged the nets on placement
# estimates, found 250 slew and 26 fanout misses on them after every extracted miss had
# been buffered, and added 55 buffers and resized 186 cells. With it the reroute of the
# third pass stood at 1,004 shorts and spacing violations after six passes, all in the
# dense corner beside bank 4 (x 1500 to 1700 um, y 700 to 800 um); the ECO round on the
# same routed database, which makes the same extracted buffering and hold repair without
# repair_design, routed to none in eight passes (runs/post_route_third_pass.rst).
buffer_extracted_violators post_route_slew_
repeat_strong_violators post_route_repeat_
step_done "slew and capacitance"

# SETUP
# Sizing and pin swaps only. Rebuffering and cloning build their trees from global routes,
# which a routed database has only as they follow its detailed wires (repair_design stopped
# on one of them with RSZ-0074), and removing a buffer can undo a hold repair.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
step_done "setup"

# ROUTING
set padded [pad_edits $states_before]
legalize_edits $states_before
unpad_edits $padded
step_done "legalization"
unroute_edits $states_before
route_edits

# SECOND PASS
# The rerouted nets are judged on their own extraction, in a session of its own from the
# saved database: the nets that break the slew or capacitance limit get a strong buffer at
# their driver, read before any repair estimates a net again, and a repeater where a strong
# buffer drives them already (flow/repeaters.tcl); setup is sized again and hold repaired at
# every corner. What this changes is routed again.
# The setup sizing is here because the first pass's sizing ran before its reroute, which
# lengthened the nets of the worst paths: the third pass's repaired base ended at -0.522 ns
# at 9 endpoints, while the ECO round's same sizing on the extraction after that reroute
# took the worst path to -0.275 ns at 7.27 ns (runs/post_route_third_pass.rst).
# The database is saved before any extraction in this session, which drops the router's
# patches from the wires (19,000 minimum-area violations in sign-off's routing check when it
# came first).
save_stage post_route
extract_spef post_route_first $stage_dir/post_route.odb
read_parasitics post_route_first
step_done "extract, first pass"
report_figures post_route_first {hold electrical}
set states_before [start_edits]
buffer_extracted_violators post_route_second_
repeat_strong_violators post_route_second_repeat_
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set second_edits 0
dict for {name state} [instance_states] {
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
        incr second_edits
    }
}
if {$second_edits > 0} {
    set padded [pad_edits $states_before]
    legalize_edits $states_before
    unpad_edits $padded
    unroute_edits $states_before
    route_edits
    save_stage post_route
} else {
    puts "post_route: the second pass changed nothing"
}
step_done "second pass"

# AFTER REPAIR
extract_spef post_route
read_parasitics post_route
step_done "extract"
report_figures post_route
step_done "report after repair"

# ECO PERIOD
# The headroom for the ECO: the same database at 7.27 ns. The SPEF is read again after the
# constraints, since a load set after it is timed wrongly.
read_eco_constraints
read_parasitics post_route
report_figures post_route_7.27 setup
step_done "report at 7.27 ns"
close $runtimes
