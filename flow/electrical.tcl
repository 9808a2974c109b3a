# SLEW AND CAPACITANCE FROM THE FULL LISTING
# Sourced by flow/final_pass.tcl and flow/eco_round.tcl, after flow/routed.tcl.
#
# The post-route repair picks the nets to mend from `report_check_types -violators`
# (buffer_extracted_violators, flow/routed.tcl). On the final database of post-route run E
# that list was empty for capacitance at the slow corner, while the same command without
# -violators printed g_bank[0].u_bank.u_sram.u_macro/B_DOUT[28] as VIOLATED, 64.77 fF against
# 64 fF (OpenROAD 26Q2, the flow's own extraction, which gives the same net capacitance as
# sign-off's). Two slew pins of one net (an sg13g2_o21ai_1 driving 290 um of wire) came after
# the post-route reroute, which no later check read (runs/post_route_fourth_pass.rst).
# These procedures read every pin's slack from the full listing instead, and mend each signal
# net whose slew or capacitance slack at any corner is below a share of the limit: a strong
# buffer at its driver, or a repeater half way to its loads where a strong buffer drives it
# already (as flow/repeaters.tcl places them).

# The pins nearest their limits, worst first, as {pin limit slack}, at one corner, for slew or
# capacitance. The listing holds the worst 1,000 pins (a listing of every pin took over 10
# minutes a corner); if its last pin is still within the margin, the stage stops, since pins
# beyond it could be too. A line that names a pin but does not parse stops the stage too, as
# does an empty listing.
proc electrical_listed_pins {kind corner file margin} {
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

# Signal nets with a pin whose slack at any corner is below MARGIN times its limit, as a dict
# of net names. PREFIX names the listings and NAME_near_limits.rpt in the report folder, which
# lists each such pin. Pins over their limit are counted into ::electrical_over.
proc electrical_near_nets {prefix margin} {
    set block [ord::get_db_block]
    set nets {}
    set near {}
    set ::electrical_over 0
    foreach corner {slow typ fast} {
        foreach kind {slew capacitance} {
            foreach entry [electrical_listed_pins $kind $corner \
                    $::report_dir/${prefix}listed_${kind}_$corner.rpt $margin] {
                lassign $entry pin limit slack
                if {$slack < 0} {
                    incr ::electrical_over
                }
                if {$slack >= $margin * $limit} {
                    continue
                }
                set slash [string last / $pin]
                set inst_name [string range $pin 0 [expr {$slash - 1}]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    # The listing prints the database's escaped brackets bare.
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
    set channel [open $::report_dir/${prefix}near_limits.rpt w]
    puts $channel [join $near "\n"]
    close $channel
    puts "$::stage_name: [llength $near] pins within [expr {$margin * 100}]% of a slew or capacitance limit or over it, on [dict size $nets] nets; $::electrical_over pin checks over a limit"
    return $nets
}

# A strong buffer at the driver of each named net, or a repeater half way from the driver to
# its loads' centre where a strong buffer drives it already. PREFIX names the new cells and
# nets. Returns {buffers repeaters}.
proc mend_electrical_nets {nets prefix} {
    set block [ord::get_db_block]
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
            set cx 0
            set cy 0
            foreach load $loads {
                set lbox [$load getBBox]
                set cx [expr {$cx + ([$lbox xMin] + [$lbox xMax]) / 2.0 / [llength $loads]}]
                set cy [expr {$cy + ([$lbox yMin] + [$lbox yMax]) / 2.0 / [llength $loads]}]
            }
            buffer_loads sg13g2_buf_8 ${prefix}repeat_$repeated ${prefix}repeat_${repeated}_net $net $loads \
                [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}]
            incr repeated
        } else {
            buffer_loads sg13g2_buf_16 ${prefix}buf_$buffered ${prefix}buf_${buffered}_net $net $loads $x $y
            incr buffered
        }
    }
    puts "$::stage_name: $buffered strong buffers at drivers, $repeated repeaters"
    return [list $buffered $repeated]
}
