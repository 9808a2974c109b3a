# ECO SIZING PROBE (a report, not a check)
# Repeats the steps of an ECO round up to its setup sizing pass (flow/eco_round.tcl of
# e045a5c: slew and capacitance, clock buffer sizes, one sizing pass with pin swaps) on the
# database of the round before, and writes the slow-corner timing of the named paths before
# and after the pass, and the cells that the pass resized. Compared with the same paths on the
# round's own extraction, it shows what the pass's estimate read against what the round got.
#   PROBE_ROUND=3 PROBE_OUT=DIR openroad -exit -no_init -threads 4 scripts/eco_size_probe.tcl
# With PROBE_LOOP=1 the pass is the trial's instead (runs/eco_estimate.rst, Trial): sizing
# passes without pin swaps, each timed again on the extraction, then one pass with pin swaps.
# Nothing is saved: the database and the parasitics folder are only read.
source flow/routed.tcl
source flow/padding.tcl
source flow/clock_trim.tcl
source flow/clock_skew.tcl
source flow/electrical.tcl
set round $::env(PROBE_ROUND)
set stage_name probe_round$round
set parasitics_dir $stage_dir/parasitics
set previous [expr {$round == 1 ? "final" : "eco_round[expr {$round - 1}]"}]
set ::clock_tree_built 1
set ::core_period 7.27
load_stage $previous
read_eco_constraints
source flow/route_setup.tcl
set report_dir $::env(PROBE_OUT)
file mkdir $report_dir
start_steps
read_parasitics $previous

# The paths: start clock pin and end pin, by name.
set paths {
    slot3 u_slots.offer_valid[2]$_DFF_PN0_/CLK u_slots.g_slot[3].u_step_gate.u_cell/GATE
    queue3 u_slots.g_generator[3].bank_a_q[6]$_DFF_P_/CLK u_resolver.g_queue[3].write_count[0]$_DFF_PN0_/D
}
# The trial's worst path after its first round's reroute, through two of its cells.
set through {_123125_/Y _123732_/Y}
proc report_paths {tag} {
    foreach {name from to} $::paths {
        set path [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max -corner slow]
        puts [format "probe %s %s slack %.4f ns" $tag $name [get_property $path slack]]
        report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max -corner slow \
            -fields {cap slew net} -digits 4 > $::report_dir/${name}_$tag.rpt
    }
    set from [get_pins [lindex $::paths 1]]
    set to [get_pins [lindex $::paths 2]]
    set through_pins {}
    foreach pin $::through {
        lappend through_pins -through [get_pins $pin]
    }
    set path [find_timing_paths -from $from {*}$through_pins -to $to -path_delay max -corner slow]
    puts [format "probe %s slot3_through slack %.4f ns" $tag [get_property $path slack]]
    report_checks -from $from {*}$through_pins -to $to -path_delay max -corner slow \
        -fields {cap slew net} -digits 4 > $::report_dir/slot3_through_$tag.rpt
    puts [format "probe %s slow WNS %.4f ns" $tag [sta::worst_slack -max -corner slow]]
}
report_paths extracted
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set states_before [start_edits]
mend_electrical_nets [electrical_near_nets before_ 0.02] ${stage_name}_
set arrivals [clock_sink_arrivals core_clk slow]
lassign [trim_arrival_range $arrivals core_clk] core_early core_late
size_clock_buffers_for_setup 0.05 [expr {2.7 - 0.05}] $core_early 0.15 300
if {[info exists ::env(PROBE_LOOP)] && $::env(PROBE_LOOP)} {
    set wns [sta::worst_slack -max -corner slow]
    for {set pass 1} {$pass <= 5 && $wns < 0.03} {incr pass} {
        repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -skip_pin_swap
        read_parasitics $previous
        set last $wns
        set wns [sta::worst_slack -max -corner slow]
        if {$wns < $last + 0.001} {
            break
        }
    }
    report_paths loop_on_extraction
}
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
report_paths sized
set out [open $report_dir/resized.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $out "$name [dict get $masters $name] [[$inst getMaster] getName]"
    }
}
close $out
# The same sizes timed on the extraction of the round before: sizing moved no wire.
read_parasitics $previous
report_paths sized_on_extraction
