# USEFUL SKEW AT CAPTURE CLOCK PINS
# Sourced by flow/final_pass.tcl after flow/clock_trim.tcl and flow/clock_skew.tcl, whose
# procedures it uses.
#
# On the base's final database of post-route run E, the worst setup endpoints were the GATE
# pins of the slots' step clock gates (g_slot[7] -0.105 ns, g_slot[3] -0.075 ns at the slow
# corner, sign-off's extraction). Their paths start at slot-generator registers behind the
# gated offer clock, 2.49 ns into the tree, and end at the gates' own clock pins, 1.61 ns
# into it: the gates sit near the top of their branch, so the capture clock is 0.88 ns early.
# The registers below the gates had room on every other side: setup out of them at least
# 2.7 ns, setup into them at least 0.69 ns, hold into them at least 0.12 ns at the fast corner,
# and hold into the gates' enable at least 0.70 ns (the same database, sign-off's extraction).
# Sizing had been spent on these paths (runs/post_route_fourth_pass.rst).
#
# The capture clock of such an endpoint is delayed by small buffers between its cell's clock
# pin and the clock net, one at a time. A buffer stays where the endpoint's setup gains at
# least 5 ps, the paths out of the cell (out of the registers below it, for a clock gate) keep
# SETUP_MARGIN, hold into the cell and those registers keeps HOLD_MARGIN (or what it had, where
# that is lower) at every corner, no sink below it arrives after INSERTION_LIMIT at the slow
# corner, and the slew that the buffer drives stays within MAX_CLOCK_SLEW at every corner. The
# next buffer is tried while the endpoint's setup slack is below SETUP_MARGIN, up to
# MAX_BUFFERS a cell. Buffers that fail are taken out again once all are tried (pads are not
# deleted and created again while the extraction is loaded, flow/clock_trim.tcl). The new
# buffers are timed without wire, which on one short net to one pin is within the margin.
# This is a base stage's edit: the ECO rounds keep the tree's topology and do not use it.
# Returns the number of buffers kept.

proc capture_skew_cell {end} {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return $inst
}

proc delay_capture_clocks {setup_margin hold_margin insertion_limit max_clock_slew max_buffers} {
    set block [ord::get_db_block]
    set cells {}
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        set inst [capture_skew_cell $end]
        if {$inst ne ""} {
            dict set cells [$inst getName] 1
        }
    }
    set kept 0
    set rejected {}
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        set clock_pin $name/CLK
        set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
        set sinks [expr {$gate ? [trim_sinks [[$inst findITerm GCLK] getNet]] : [list $clock_pin]}]
        set into [trim_worst_setup [list $clock_pin]]
        if {$into >= $setup_margin} {
            continue
        }
        set hold_before [skew_hold_into [concat [list $clock_pin] $sinks]]
        set from_before [trim_worst_setup_from $sinks]
        for {set count 1} {$count <= $max_buffers} {incr count} {
            set iterm [$inst findITerm CLK]
            set box [$iterm getBBox]
            set buffer_name capture_skew_[incr ::capture_skew_buffers]
            buffer_loads sg13g2_buf_1 $buffer_name ${buffer_name}_net [$iterm getNet] [list $iterm] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "" 1
            set buffer [$block findInst $buffer_name]
            set after [trim_worst_setup [list $clock_pin]]
            set from [trim_worst_setup_from $sinks]
            set hold [skew_hold_into [concat [list $clock_pin] $sinks]]
            lassign [trim_pin_range $sinks] early late
            set slew [skew_clock_slew $buffer]
            set line [format "capture skew: %s buffer %d, setup %.3f to %.3f ns, out of it %.3f to %.3f, hold %.3f to %.3f, latest sink %.3f ns, slew %.3f ns" \
                $name $count $into $after $from_before $from $hold_before $hold $late $slew]
            if {$after < $into + 0.005 || $from < $setup_margin || $hold < min($hold_before, $hold_margin)
                    || $late > $insertion_limit || $slew > $max_clock_slew} {
                trim_bypass $buffer
                lappend rejected $buffer
                puts "$line: taken out"
                break
            }
            puts "$line: kept"
            incr kept
            set into $after
            if {$into >= $setup_margin} {
                break
            }
        }
    }
    foreach buffer $rejected {
        trim_delete $buffer
    }
    puts "capture skew: [dict size $cells] cells end paths with less than $setup_margin ns of setup slack, $kept buffers kept, [llength $rejected] taken out"
    return $kept
}
