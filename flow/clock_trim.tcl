# BALANCE PADS TRIMMED ON THE EXTRACTION
# Sourced by flow/post_route.tcl, before any repair of the routed database.
#
# The tree's balance (flow/clock_balance.tcl) puts delay cells (clock_pad_*) in front of the
# branches that the placement estimate has early, and delays axil_clk at its root
# (axil_clk_delay_*) until its mean arrival meets core_clk's. On the third pass's repaired
# base, read with the sign-off's slow extraction, 482 core_clk sinks arrived after 2.7 ns
# (the latest at 2.999 ns, behind a pad in front of a gated pairing branch that the estimate
# had early) and every axil_clk sink after 2.75 ns, 0.3 ns past core_clk's mean
# (runs/post_route_fourth_pass.rst). Here the
# extraction decides: a pad above a sink that arrives after the trim limit is taken out,
# deepest first, where the paths into the registers below it keep their setup slack, and the
# axil_clk root loses delay cells while its sinks are late and its mean stays within 50 ps
# below core_clk's. Hold that this costs is repaired by the stage's hold repair after it.
source flow/clock_arrival.tcl

proc trim_is_pad {inst} {
    set name [$inst getName]
    expr {[string match clock_pad_* $name] || [string match axil_clk_delay_* $name]}
}

# The clock cell that drives a pin's net, or "" at a port.
proc trim_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# The clock input of a buffer or a clock gate.
proc trim_clock_input {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK]
    }
    return $pin
}

# The deepest pad on the clock path of a sink pin, or "".
proc trim_pad_above {block pin_name} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [trim_driver $iterm]
        if {$driver eq ""} {
            return ""
        }
        if {[trim_is_pad $driver]} {
            return $driver
        }
        set iterm [trim_clock_input $driver]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Register and SRAM clock pins below a clock net, by name.
proc trim_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] && [[$iterm getMTerm] getName] eq "A"} {
            lappend pins {*}[trim_sinks [[$inst findITerm X] getNet]]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins {*}[trim_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {![string match sg13g2_antenna* $master]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc trim_timing_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock trim: no timing pin for $name"
    }
    return $pin
}

# Earliest and latest rising clock arrival over the named sink pins, slow corner, in ns, as
# clock_sink_arrivals reads them.
proc trim_pin_range {pins} {
    set early 1e30
    set late -1e30
    foreach name $pins {
        set vertex [lindex [[trim_timing_pin $name] vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
                    || $path_corner ne "slow"} {
                continue
            }
            set time [expr {[$path arrival] * 1e9}]
            set early [expr {min($early, $time)}]
            set late [expr {max($late, $time)}]
        }
        $paths finish
    }
    list $early $late
}

proc trim_worst_setup {pins} {
    set worst 1e30
    set insts [lsort -unique [lmap name $pins {[trim_timing_pin $name] instance}]]
    if {![llength $insts]} {
        return $worst
    }
    foreach end [find_timing_paths -to $insts -path_delay max -corner slow \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}

# A pad is judged bypassed: its loads join its input net, and it keeps its input and drives
# nothing. A kept pad gets its loads back; a removed one is deleted with its empty net. Pads
# are not deleted and created again while the extraction is loaded: in a run that did, a later
# netlist edit in the session failed with a garbled command name.
proc trim_bypass {pad} {
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            lappend loads $iterm
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    return $loads
}

proc trim_unbypass {pad loads} {
    set output_net [[$pad findITerm X] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
    }
}

proc trim_delete {pad} {
    set output_net [[$pad findITerm X] getNet]
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output_net
}

proc trim_arrival_range {arrivals clock} {
    set times [lmap {pin value} $arrivals {
        if {[lindex $value 0] ne $clock} {
            continue
        }
        lindex $value 1
    }]
    set times [lsort -real $times]
    list [lindex $times 0] [lindex $times end]
}

# LIMIT is the latest arrival wanted at the slow corner. The paths into the registers below a
# removed pad keep SETUP_MARGIN of setup slack, or their slack before where that is lower;
# paths that met setup before may lose up to SETUP_DEBT below zero, which the stage's setup
# sizing owes them (in the trial on the third pass's routed database, the four pads above the
# latest sinks, 2.79 to 2.83 ns, each cost their 27 to 33 registers 0.12 to 0.16 ns of
# setup, from +0.02 to +0.09 ns). No sink below a removed pad may come earlier than the
# tree's earliest sink before the trim, so that the skew does not grow.
# With CORE_PADS 0 only the earliest arrival is read and axil_clk trimmed.
proc trim_balance_pads {limit setup_margin setup_debt {core_pads 1}} {
    set block [ord::get_db_block]
    set removed 0
    set refused 0
    set refused_pads {}
    for {set round 1} {$round <= 4} {incr round} {
        set arrivals [clock_sink_arrivals {core_clk axil_clk} slow]
        lassign [trim_arrival_range $arrivals core_clk] core_early core_late
        if {$round == 1} {
            set earliest $core_early
        }
        if {!$core_pads} {
            break
        }
        lassign [trim_arrival_range $arrivals axil_clk] axil_early axil_late
        puts [format "clock trim round %d: core_clk %.3f to %.3f ns, axil_clk %.3f to %.3f ns" \
            $round $core_early $core_late $axil_early $axil_late]
        # The deepest pad above each late sink, with the latest arrival below it.
        set candidates {}
        dict for {pin value} $arrivals {
            lassign $value clock time
            if {$clock ne "core_clk" || $time <= $limit} {
                continue
            }
            set pad [trim_pad_above $block $pin]
            if {$pad eq "" || [dict exists $refused_pads [$pad getName]]} {
                continue
            }
            set name [$pad getName]
            if {![dict exists $candidates $name] || [dict get $candidates $name] < $time} {
                dict set candidates $name $time
            }
        }
        set changed 0
        foreach {pad_name latest} [lsort -real -decreasing -stride 2 -index 1 $candidates] {
            set pad [$block findInst $pad_name]
            if {$pad eq "NULL"} {
                continue
            }
            set sinks [trim_sinks [[$pad findITerm X] getNet]]
            set before [trim_worst_setup $sinks]
            set loads [trim_bypass $pad]
            set after [trim_worst_setup $sinks]
            lassign [trim_pin_range $sinks] early late
            set setup_kept [expr {$after >= min($before, $setup_margin)
                || ($before >= 0 && $after >= -$setup_debt)}]
            if {!$setup_kept || $early < $earliest} {
                trim_unbypass $pad $loads
                dict set refused_pads $pad_name 1
                incr refused
                puts [format "clock trim: %s kept, setup into its %d sinks %.3f to %.3f ns, earliest %.3f ns" \
                    $pad_name [llength $sinks] $before $after $early]
                continue
            }
            trim_delete $pad
            incr removed
            incr changed
        }
        if {!$changed} {
            break
        }
    }

    # axil_clk: one root delay cell at a time while its sinks are late, as long as its mean
    # arrival stays within 50 ps below core_clk's.
    set axil_removed 0
    while 1 {
        set arrivals [clock_sink_arrivals {core_clk axil_clk} slow]
        lassign [trim_arrival_range $arrivals axil_clk] axil_early axil_late
        if {$axil_late <= $limit} {
            break
        }
        set delays [lsort -dictionary [lmap inst [$block getInsts] {
            if {![string match axil_clk_delay_* [$inst getName]]} {
                continue
            }
            $inst getName
        }]]
        if {![llength $delays]} {
            break
        }
        set delay [$block findInst [lindex $delays end]]
        set loads [trim_bypass $delay]
        set arrivals [clock_sink_arrivals {core_clk axil_clk} slow]
        if {[mean_sink_arrival $arrivals axil_clk] < [mean_sink_arrival $arrivals core_clk] - 0.05} {
            trim_unbypass $delay $loads
            break
        }
        trim_delete $delay
        incr axil_removed
    }
    set ::trim_earliest $earliest
    set arrivals [clock_sink_arrivals {core_clk axil_clk} slow]
    lassign [trim_arrival_range $arrivals core_clk] core_early core_late
    lassign [trim_arrival_range $arrivals axil_clk] axil_early axil_late
    puts [format "clock trim: %d pads removed, %d kept for setup, %d axil_clk root delays removed;\
core_clk %.3f to %.3f ns (mean %.3f), axil_clk %.3f to %.3f ns (mean %.3f), slow, estimated" \
        $removed $refused $axil_removed $core_early $core_late [mean_sink_arrival $arrivals core_clk] \
        $axil_early $axil_late [mean_sink_arrival $arrivals axil_clk]]
    return [expr {$removed + $axil_removed}]
}

# PADS ON LAUNCH PATHS
# The worst setup paths of the third pass's base at the ECO's period all start at registers
# of the slot generator whose clock passes balance pads: clock_pad_138 (0.16 ns), or the
# chain clock_pad_0, clock_pad_47 and clock_pad_336, while their endpoints (the slots' step
# clock gates, entry_free, the resolver's queue counts) are clocked without one (read on the
# database of ECO round 2, runs/post_route_fourth_pass.rst). A pad on the launch clock path
# of an endpoint whose setup slack is below HEADROOM is taken out where the worse of setup
# into and out of the registers below it improves and no sink comes earlier than EARLIEST.
# HEADROOM is what the ECO's period takes from the base's; the hold that this costs is
# repaired by the stage's hold repair after it.
proc trim_worst_setup_from {pins} {
    set worst 1e30
    set insts [lsort -unique [lmap name $pins {[trim_timing_pin $name] instance}]]
    if {![llength $insts]} {
        return $worst
    }
    foreach end [find_timing_paths -from $insts -path_delay max -corner slow \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}

proc trim_launch_pads {headroom earliest} {
    set block [ord::get_db_block]
    set removed 0
    set kept 0
    set candidates {}
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max $headroom \
            -group_path_count 2000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            if {![regexp {^(clock_pad_[0-9]+)/X$} $name -> pad_name]} {
                continue
            }
            if {![dict exists $candidates $pad_name] || [dict get $candidates $pad_name] > $slack} {
                dict set candidates $pad_name $slack
            }
        }
    }
    foreach {pad_name slack} [lsort -real -increasing -stride 2 -index 1 $candidates] {
        set pad [$block findInst $pad_name]
        if {$pad eq "NULL"} {
            continue
        }
        set sinks [trim_sinks [[$pad findITerm X] getNet]]
        set before [expr {min([trim_worst_setup $sinks], [trim_worst_setup_from $sinks])}]
        set loads [trim_bypass $pad]
        set into [trim_worst_setup $sinks]
        set from [trim_worst_setup_from $sinks]
        lassign [trim_pin_range $sinks] early late
        if {min($into, $from) <= $before + 0.005 || $early < $earliest} {
            trim_unbypass $pad $loads
            incr kept
            puts [format "launch pad %s kept: %d sinks, setup %.3f ns before, %.3f into and %.3f out after, earliest %.3f ns" \
                $pad_name [llength $sinks] $before $into $from $early]
            continue
        }
        trim_delete $pad
        puts [format "launch pad %s removed: %d sinks, setup %.3f ns before, %.3f into and %.3f out after" \
            $pad_name [llength $sinks] $before $into $from]
        incr removed
    }
    puts "clock trim: [dict size $candidates] pads on launch paths with less than $headroom ns of setup slack, $removed removed, $kept kept"
    return $removed
}
