# Clock path of every clock sink at the slow corner, for comparing one tree under different
# parasitics. Not a check: it writes one line per register or SRAM clock pin of core_clk and
# axil_clk, with the sink's arrival and location and, from the clock port down, each clock
# cell on its path (name:master:arrival at its output:x:y:pins on the net it drives).
#
#   PATHS_DB     database to read
#   PATHS_SPEF   slow-corner SPEF; without it, PATHS_PARASITICS decides:
#   PATHS_PARASITICS  placement (default) or global_routing, which routes the block first
#   PATHS_OUT    output file
#
# Compare two outputs with scripts/clock_compare.py.
source flow/setup.tcl
source flow/clock_arrival.tcl
foreach key {PATHS_DB PATHS_OUT} {
    if {![info exists ::env($key)]} {
        error "clock_paths: $key is not set"
    }
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set source [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) : "placement"}]
if {[info exists ::env(PATHS_SPEF)]} {
    if {![file exists $::env(PATHS_SPEF)]} {
        error "clock_paths: $::env(PATHS_SPEF) not found"
    }
    read_spef -corner slow $::env(PATHS_SPEF)
} elseif {$source eq "global_routing"} {
    source flow/route_setup.tcl
    global_route_all $report_dir/clock_paths_congestion.rpt
    estimate_parasitics -global_routing
} elseif {$source eq "placement"} {
    estimate_parasitics -placement
} else {
    error "clock_paths: PATHS_PARASITICS is $source, expected placement or global_routing"
}

proc output_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_paths: no timing pin $name"
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest -1
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && $corner eq "slow"} {
            set latest [expr {max($latest, [$path arrival] * 1e9)}]
        }
    }
    $paths finish
    return $latest
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells {}
set out [open $::env(PATHS_OUT) w]
dict for {pin value} [clock_sink_arrivals {core_clk axil_clk} slow] {
    lassign $value clock time
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set chain {}
    for {set depth 0} {$depth < 40 && ![llength [$net getBTerms]]} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock_paths: [$net getName] has no driver"
        }
        set cell [$driver getInst]
        set name [$cell getName]
        if {![dict exists $cells $name]} {
            lassign [$cell getLocation] x y
            dict set cells $name [format "%s:%s:%.3f:%.0f:%.0f:%d" $name [[$cell getMaster] getName] \
                [output_arrival $name/[[$driver getMTerm] getName]] [expr {$x / $micron}] [expr {$y / $micron}] \
                [llength [$net getITerms]]]
        }
        lappend chain [dict get $cells $name]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            error "clock_paths: $name has neither A nor CLK"
        }
        set net [$input getNet]
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.0f %.0f %s" $pin $clock $time [expr {$x / $micron}] [expr {$y / $micron}] \
        [join [lreverse $chain] " "]]
}
close $out
puts "clock_paths: [dict size $cells] clock cells, written to $::env(PATHS_OUT)"
