# CLOCK BUFFER SIZES FOR SETUP
# Sourced by flow/eco_round.tcl after flow/clock_trim.tcl, whose procedures it uses.
#
# The ECO freezes the tree's topology, but a round may resize clock buffers. The worst setup
# paths of the third pass's base at 7.27 ns started at slot-generator registers behind balance
# pads (sg13g2_buf_4) and ended at registers and clock gates on a leaf with none; on ECO round
# 2's database, clock_pad_138 as an sg13g2_buf_16 took the worst slack from -0.236 to -0.218 ns
# and the total from -2.18 to -1.70 ns, and its leaf's capture buffer clkbuf_leaf_67 as an
# sg13g2_buf_4 took the total to -1.80 ns (runs/post_route_fourth_pass.rst).
#
# For each endpoint that misses setup, a pad on its launch clock path is tried stronger and the
# last buffer on its capture clock path weaker. A size stays where the worse of setup into and
# out of the registers below the buffer improves by 5 ps, hold into them keeps HOLD_MARGIN (or
# what it had, where that is lower), no sink below it arrives after INSERTION_LIMIT at the
# slow corner or before EARLIEST, and the slew at the pins that it drives stays within
# MAX_CLOCK_SLEW at every corner (or what it was, where that is higher). A buffer whose input or
# output net spans more than MAX_SPAN um (half the perimeter of its pins' box) is left alone:
# a resized cell's nets are routed again, and in the post-route run that took balance pads
# out, a clock net of 960 um routed again around the dense corner beside bank 4 doubled its
# capacitance and put two gated branches 0.5 ns later (runs/post_route_fourth_pass.rst, run
# D). Returns the number of buffers resized.

# The largest slew at the pins that a clock buffer drives, in ns, over the corners.
proc skew_clock_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [trim_timing_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Half the perimeter of the box around a net's pins, in um.
proc skew_net_span {net} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}
}

proc skew_hold_into {pins} {
    set worst 1e30
    set insts [lsort -unique [lmap name $pins {[trim_timing_pin $name] instance}]]
    if {![llength $insts]} {
        return $worst
    }
    foreach corner {slow typ fast} {
        foreach end [find_timing_paths -to $insts -path_delay min -corner $corner \
                -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [$end slack] * 1e9)}]
        }
    }
    return $worst
}

# The clock buffers on a path's clock paths: {launch pads} and the last buffer before the
# capture pin, by instance name.
proc skew_path_buffers {end} {
    set pads {}
    foreach pin [[$end path] pins] {
        if {[regexp {^(clock_pad_[0-9]+)/X$} [get_full_name $pin] -> name]} {
            lappend pads $name
        }
    }
    set capture ""
    if {[[$end pin] is_top_level_port]} {
        return [list $pads $capture]
    }
    set endpoint [sta::sta_to_db_inst [[$end pin] instance]]
    set clock_pin [$endpoint findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set driver [trim_driver $clock_pin]
        if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set capture [$driver getName]
        }
    }
    list $pads $capture
}

proc size_clock_buffers_for_setup {hold_margin insertion_limit earliest max_clock_slew max_span} {
    set block [ord::get_db_block]
    set long_nets 0
    set launch {}
    set capture {}
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
            -group_path_count 1000 -endpoint_path_count 1] {
        lassign [skew_path_buffers $end] pads leaf
        foreach pad $pads {
            dict set launch $pad 1
        }
        if {$leaf ne ""} {
            dict set capture $leaf 1
        }
    }
    set resized 0
    foreach {names sizes} [list [dict keys $launch] {sg13g2_buf_8 sg13g2_buf_16} \
            [dict keys $capture] {sg13g2_buf_8 sg13g2_buf_4}] {
        foreach name $names {
            set inst [$block findInst $name]
            set original [[$inst getMaster] getName]
            set span [expr {max([skew_net_span [[$inst findITerm A] getNet]], [skew_net_span [[$inst findITerm X] getNet]])}]
            if {$span > $max_span} {
                incr long_nets
                continue
            }
            set sinks [trim_sinks [[$inst findITerm X] getNet]]
            set before [expr {min([trim_worst_setup $sinks], [trim_worst_setup_from $sinks])}]
            set hold_before [skew_hold_into $sinks]
            set slew_before [skew_clock_slew $inst]
            set best $original
            set best_setup $before
            foreach size $sizes {
                if {$size eq $original} {
                    continue
                }
                replace_cell $name $size
                set setup [expr {min([trim_worst_setup $sinks], [trim_worst_setup_from $sinks])}]
                set hold [skew_hold_into $sinks]
                lassign [trim_pin_range $sinks] early late
                set slew [skew_clock_slew $inst]
                if {$setup > $best_setup + 0.005 && $hold >= min($hold_before, $hold_margin)
                        && $late <= $insertion_limit && $early >= $earliest
                        && $slew <= max($slew_before, $max_clock_slew)} {
                    set best $size
                    set best_setup $setup
                }
            }
            replace_cell $name $best
            if {$best ne $original} {
                incr resized
                puts [format "clock sizing: %s %s to %s, setup around its %d sinks %.3f to %.3f ns" \
                    $name $original $best [llength $sinks] $before $best_setup]
            }
        }
    }
    puts "clock sizing: [dict size $launch] launch pads and [dict size $capture] capture buffers on failing paths, $long_nets left on nets longer than $max_span um, $resized resized"
    return $resized
}
