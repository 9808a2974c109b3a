# ELECTRICAL PASS ON THE FINAL DATABASE (trial stage, make electrical-pass)
# The base's post-route repair picks the nets to mend from `report_check_types -violators`.
# On the final database of post-route run E that list is empty for capacitance at the slow
# corner, while the same command without -violators prints
# g_bank[0].u_bank.u_sram.u_macro/B_DOUT[28] as VIOLATED, 64.77 fF against 64 fF (OpenROAD
# 26Q2, the flow's own extraction, which gives the same net capacitance as sign-off's). Two
# slew pins of one net (_233328_/Y, an sg13g2_o21ai_1 driving 290 um of wire to place42008/A)
# came after the second pass's reroute, which no later check looked at.
# This stage reads every pin's slack from the full listing instead, and mends every signal net
# whose slew or capacitance slack at any corner is below ELECTRICAL_MARGIN (a share of the
# limit, 0.02 by default: the reroute of the mended nets moves their neighbours' wires by a
# few fF), with a strong buffer at its driver, or a repeater half way along where a strong
# buffer drives it already (flow/repeaters.tcl). It then routes the changes, extracts and
# reports. It is not yet one of the base's stages; its run is recorded in
# runs/post_route_fourth_pass.rst.
source flow/routed.tcl
source flow/padding.tcl
source flow/repeaters.tcl
set stage_name electrical
set parasitics_dir $stage_dir/parasitics
set ::clock_tree_built 1
load_stage final
source flow/route_setup.tcl
set report_dir $stage_dir/reports/electrical
start_steps
set block [ord::get_db_block]
set margin [expr {[info exists ::env(ELECTRICAL_MARGIN)] ? $::env(ELECTRICAL_MARGIN) : 0.02}]

if {![file exists $parasitics_dir/final_slow.spef]} {
    extract_spef final $stage_dir/final.odb
}
read_parasitics final
step_done "parasitics"
report_figures electrical_before
step_done "report before"

# The pins nearest their limits, worst first, with limit and slack, at each corner, for slew
# and capacitance. The listing holds the worst 1,000 pins (a listing of every pin took over 10
# minutes a corner); if its last pin is still within the margin, the stage stops, since pins
# beyond it could be too. A line that names a pin but does not parse stops the stage too.
proc listed_pins {kind corner file margin} {
    report_check_types -max_$kind -max_count 1000 -corner $corner -digits 5 > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*$|^max |^Pin |^-+$} $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line \
                -> pin limit value slack]} {
            error "$file: unparsed line '$line'"
        }
        lappend pins [list $pin $limit $slack]
    }
    if {![llength $pins]} {
        error "$file lists no pin"
    }
    lassign [lindex $pins end] pin limit slack
    if {[llength $pins] >= 1000 && $slack < $margin * $limit} {
        error "$file: the last of [llength $pins] listed pins, $pin, is still within the margin"
    }
    return $pins
}

set nets {}
set near {}
foreach corner {slow typ fast} {
    foreach kind {slew capacitance} {
        foreach entry [listed_pins $kind $corner $report_dir/listed_${kind}_$corner.rpt $margin] {
            lassign $entry pin limit slack
            if {$slack >= $margin * $limit} {
                continue
            }
            set slash [string last / $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
            }
            if {$slash < 0 || $inst eq "NULL"} {
                error "$pin names no instance"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                continue
            }
            dict set nets [$net getName] 1
            lappend near [format "%-5s %-12s %-55s limit %.4f slack %.5f" $corner $kind $pin $limit $slack]
        }
    }
}
set channel [open $report_dir/near_limits.rpt w]
puts $channel [join $near "\n"]
close $channel
puts "electrical: [llength $near] pins within [expr {$margin * 100}]% of a limit or over it, on [dict size $nets] nets"
step_done "listing"

set states_before [start_edits]
step_done "remove fillers"
set buffered 0
set repeated 0
foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} {
        # Half way to the loads' centre, as flow/repeaters.tcl places its repeaters.
        set cx 0
        set cy 0
        foreach load $loads {
            set lbox [$load getBBox]
            set cx [expr {$cx + ([$lbox xMin] + [$lbox xMax]) / 2.0 / [llength $loads]}]
            set cy [expr {$cy + ([$lbox yMin] + [$lbox yMax]) / 2.0 / [llength $loads]}]
        }
        buffer_loads sg13g2_buf_8 electrical_repeat_$repeated electrical_repeat_${repeated}_net $net $loads \
            [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}]
        incr repeated
    } else {
        buffer_loads sg13g2_buf_16 electrical_buf_$buffered electrical_buf_${buffered}_net $net $loads $x $y
        incr buffered
    }
}
puts "electrical: $buffered strong buffers at drivers, $repeated repeaters"
step_done "buffers"

set padded [pad_edits $states_before]
legalize_edits $states_before
unpad_edits $padded
step_done "legalization"
unroute_edits $states_before
route_edits
save_stage electrical
extract_spef electrical
read_parasitics electrical
step_done "extract"
report_figures electrical
step_done "report after"
close $runtimes
