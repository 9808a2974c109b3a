# REPEATERS ON LONG STRONG NETS
# Sourced by the stages that repair a routed database (flow/post_route.tcl and
# flow/eco_round.tcl), after buffer_extracted_violators (flow/routed.tcl).
#
# A net that a strong buffer already drives and that still breaks the slew limit on the
# extraction is slow by its wire: the third pass's post-route repair left 11 such pins at the
# slow corner, the worst (1.98 ns) at the end of a 1 mm net from an sg13g2_buf_16 to a single
# load (runs/post_route_third_pass.rst). A buffer at the driver cannot mend that. Here the
# loads that break the limit get a repeater half way between the driver and their centre,
# which halves the wire that each of the two drivers sees.

# Returns the number of repeaters inserted. PREFIX names the reports, cells and nets; CELL is
# the strong driver that buffer_extracted_violators puts on a net; REPEATER the new cell.
# Loads within MIN_DISTANCE um of their driver are left alone.
proc repeat_strong_violators {prefix {cell sg13g2_buf_16} {repeater sg13g2_buf_8} {min_distance 150}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    # Violating load pins by net, at any corner.
    set pins_by_net {}
    foreach corner {slow typ fast} {
        set file $::report_dir/${prefix}slew_$corner.rpt
        report_check_types -max_slew -violators -corner $corner > $file
        set channel [open $file]
        set lines [split [read $channel] "\n"]
        close $channel
        foreach line $lines {
            if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                continue
            }
            set slash [string last / $pin]
            if {$slash < 0} {
                continue
            }
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "$pin in $file names no instance"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            dict set pins_by_net [[$iterm getNet] getName] [$inst getName]/[[$iterm getMTerm] getName] $iterm
        }
    }
    set inserted 0
    set skipped 0
    dict for {net_name pins} $pins_by_net {
        set net [$block findNet $net_name]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            incr skipped
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $cell} {
            continue
        }
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set loads [dict values $pins]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set load_x [expr {$sum_x / [llength $loads]}]
        set load_y [expr {$sum_y / [llength $loads]}]
        set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $units}]
        if {$distance < $min_distance} {
            incr skipped
            continue
        }
        set name ${prefix}repeater_[incr ::repeaters_inserted]
        buffer_loads $repeater $name ${name}_net $net $loads \
            [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
        puts [format "%s: %s repeats %s for %d loads %.0f um from its driver" \
            $::stage_name $name $net_name [llength $loads] $distance]
        incr inserted
    }
    puts "$::stage_name: $inserted repeaters on nets that $cell drives, $skipped violating nets left to other steps"
    return $inserted
}
