# Clock insertion delay and skew at the slow corner over every clock sink: register clock
# pins and SRAM clock pins of core_clk and axil_clk. The limits are the specification's:
# insertion at most 2.7 ns, skew at most 0.6 ns.
#
#   CLOCK_DB     database to check (default build/flow/cts.odb)
#   CLOCK_SPEF   slow-corner SPEF to annotate; without it, placement parasitics are estimated
#   CLOCK_REPORT report file (default build/checks/clock_tree.rpt)
#   CLOCK_DAMAGE a Tcl file sourced after loading, to damage the tree for the failing case
#
# Every sink must be reached by its clock, and each clock must reach its expected sinks;
# a sink without a propagated arrival, a missing SPEF or a missing database fails.

set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/cts.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/checks/clock_tree.rpt"}]
set max_insertion 2.7
set max_skew 0.6

source flow/setup.tcl
source flow/clock_arrival.tcl
if {![file exists $db_file]} {
    error "check_clock_tree: $db_file not found"
}
read_db $db_file
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_DAMAGE)]} {
    source $::env(CLOCK_DAMAGE)
}
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        error "check_clock_tree: $::env(CLOCK_SPEF) not found"
    }
    read_spef -corner slow $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Expected sinks: every clock pin of a register or an SRAM whose net is on a clock's tree.
set block [ord::get_db_block]
set expected {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {([$master isBlock] && [$mterm getName] in {A_CLK B_CLK})
                || (![$master isBlock] && [$mterm getSigType] eq "CLOCK")} {
            lappend expected [$inst getName]/[$mterm getName]
        }
    }
}

set arrivals [clock_sink_arrivals {core_clk axil_clk} slow]
set failures {}
set lines {}
lappend lines "database: $db_file"
lappend lines "parasitics: $parasitics"
lappend lines "corner: slow; limits: insertion $max_insertion ns, skew $max_skew ns"
set per_clock {}
set sram_count {}
foreach pin $expected {
    if {![dict exists $arrivals $pin]} {
        lappend failures "$pin: no propagated clock arrival"
        continue
    }
    lassign [dict get $arrivals $pin] clock time
    dict lappend per_clock $clock [list $time $pin]
}
foreach clock {core_clk axil_clk} {
    if {![dict exists $per_clock $clock]} {
        lappend failures "$clock reaches no sink"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $per_clock $clock]]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set sram {}
    foreach entry $sorted {
        if {[regexp {/[AB]_CLK$} [lindex $entry 1]]} {
            lappend sram $entry
        }
    }
    dict set sram_count $clock [llength $sram]
    set skew [expr {$late - $early}]
    lappend lines [format "%s: %d sinks (%d SRAM clock pins), insertion %.3f to %.3f ns, skew %.3f ns" \
        $clock [llength $sorted] [llength $sram] $early $late $skew]
    lappend lines "  earliest $early_pin"
    lappend lines "  latest   $late_pin"
    foreach entry $sram {
        lappend lines [format "  SRAM %-50s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
    }
    if {$late > $max_insertion} {
        lappend failures [format "%s insertion %.3f ns at %s over %.1f ns" $clock $late $late_pin $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $max_skew]
    }
}
if {![dict exists $sram_count core_clk] || [dict get $sram_count core_clk] != 17} {
    lappend failures "core_clk does not reach all 17 SRAM clock pins"
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
foreach failure $failures {
    puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
close $out
puts [join $lines \n]
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "check_clock_tree: [llength $failures] failures"
}
puts "CLOCK TREE PASS"
