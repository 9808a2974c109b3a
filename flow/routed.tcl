# Sourced first by the stages that work on a routed database: flow/post_route.tcl and the
# ECO rounds (flow/eco_round.tcl). It reads the libraries at three corners, and gives the
# stage extraction, reports and the routing of what the stage changed.
# The stage sets stage_name, report_dir and parasitics_dir before it calls these.

# CORNERS
# Every earlier stage works at the slow and fast corners that flow/setup.tcl defines.
# Sign-off also checks hold at the typical corner, so these stages define three corners in
# their place and read the typical libraries too.
rename define_corners sta_define_corners
proc define_corners {args} {
    sta_define_corners slow typ fast
}
source flow/setup.tcl
rename define_corners {}
rename sta_define_corners define_corners
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
source flow/netedit.tcl

# STEP TIMES
# Each step's time goes to the log and to REPORT_DIR/runtimes.rpt.
proc start_steps {} {
    file mkdir $::report_dir $::parasitics_dir
    set ::runtimes [open $::report_dir/runtimes.rpt w]
    set ::step_start [clock seconds]
}

proc step_done {name} {
    set seconds [expr {[clock seconds] - $::step_start}]
    puts "$::stage_name: $name took $seconds s"
    puts $::runtimes [format "%-28s %6d s" $name $seconds]
    flush $::runtimes
    set ::step_start [clock seconds]
}

# PARASITICS
# The kit's extraction rules are nominal only. The slow and fast corners read the same
# extraction with every capacitance 12% higher and lower, through the SPEF's C_UNIT, as
# the sign-off's parasitics are scaled.
#
# After extract_parasitics in a session, the detailed router misread the routed database
# and found 1.3 million violations in its first pass, against a few hundred without it
# (runs/closure_routed.rst). An extraction ahead of a route therefore runs in a session of
# its own on the saved database (DB_FILE, flow/extract.tcl); one after the last route of a
# stage runs in the stage's own session.
proc extract_spef {name {db_file ""}} {
    set typical $::parasitics_dir/${name}_typ.spef
    file mkdir $::parasitics_dir
    if {$db_file eq ""} {
        extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
        write_spef $typical
    } else {
        set ::env(EXTRACT_DB) $db_file
        set ::env(EXTRACT_SPEF) $typical
        exec openroad -exit -no_init -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
    }
    set channel [open $typical]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "$typical has no C_UNIT line of 1 PF"
        }
        set channel [open $::parasitics_dir/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
}

proc read_parasitics {name} {
    foreach corner {slow typ fast} {
        read_spef -corner $corner $::parasitics_dir/${name}_$corner.spef
    }
}

# REPORTS
proc count_violations {file} {
    set channel [open $file]
    set count [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
    return $count
}

# Setup, hold by kind of check, slew and capacitance at each corner, into NAME_summary.rpt
# and the log, with the worst endpoints of each beside it.
proc report_figures {name {checks {setup hold electrical}}} {
    set summary [open $::report_dir/${name}_summary.rpt w]
    foreach corner {slow typ fast} {
        if {"setup" in $checks} {
            set failing [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]]
            set line [format "%-4s setup  WNS %7.3f ns  TNS %8.3f ns  %5d failing endpoints" $corner \
                [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] $failing]
            puts $summary $line
            puts "$name: $line"
            report_checks -path_delay max -corner $corner -group_path_count 40 -endpoint_path_count 1 \
                -format end -digits 3 > $::report_dir/${name}_setup_$corner.rpt
        }
        if {"hold" in $checks} {
            set roles {}
            foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set role [$end check_role]
                set slack [expr {[$end slack] * 1e9}]
                if {![dict exists $roles $role]} {
                    dict set roles $role [list 0 $slack]
                }
                lassign [dict get $roles $role] count worst
                dict set roles $role [list [incr count] [expr {min($worst, $slack)}]]
            }
            set kinds [lmap {role figures} $roles {format "%s %d (%.3f)" $role {*}$figures}]
            set line [format "%-4s hold   WNS %7.3f ns  failing: %s" $corner [sta::worst_slack -min -corner $corner] \
                [expr {[llength $kinds] ? [join $kinds ", "] : "none"}]]
            puts $summary $line
            puts "$name: $line"
            report_checks -path_delay min -corner $corner -group_path_count 40 -endpoint_path_count 1 \
                -format end -digits 3 > $::report_dir/${name}_hold_$corner.rpt
        }
        if {"electrical" in $checks} {
            report_check_types -max_slew -violators -corner $corner > $::report_dir/${name}_slew_$corner.rpt
            report_check_types -max_capacitance -violators -corner $corner \
                > $::report_dir/${name}_capacitance_$corner.rpt
            set line [format "%-4s slew %d pins, capacitance %d pins over the limit" $corner \
                [count_violations $::report_dir/${name}_slew_$corner.rpt] \
                [count_violations $::report_dir/${name}_capacitance_$corner.rpt]]
            puts $summary $line
            puts "$name: $line"
        }
    }
    close $summary
}

# EDITS
# Fillers go before any edit. Unchanged cells then stay LOCKED through every repair and
# legalization, so that only new and resized cells move, and the incremental global route
# starts. The state of every instance is returned, to find the nets to route again.
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "" : [$net getName]}
        }]
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

proc start_edits {} {
    set block [ord::get_db_block]
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            incr fillers
        }
    }
    remove_fillers
    puts "$::stage_name: $fillers filler cells removed"
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    return [instance_states]
}

# Resized cells are freed for legalization beside the new ones, and every cell is PLACED again
# after it.
proc legalize_edits {states_before} {
    set block [ord::get_db_block]
    dict for {name state} [instance_states] {
        if {[dict exists $states_before $name] && [lindex $state 0] ne [lindex [dict get $states_before $name] 0]} {
            [$block findInst $name] setPlacementStatus PLACED
        }
    }
    detailed_placement
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# ROUTING THE EDITS
# Every net on an instance that was added, removed, resized, moved or reconnected loses its
# wires before the incremental global route, which routes those nets again. Returns the
# number of changed instances.
proc unroute_edits {states_before} {
    set block [ord::get_db_block]
    set states_after [instance_states]
    set changed_nets {}
    set changed_instances 0
    foreach states [list $states_before $states_after] other [list $states_after $states_before] {
        dict for {name state} $states {
            if {[dict exists $other $name] && [dict get $other $name] eq $state} {
                continue
            }
            incr changed_instances
            foreach net_name [lindex $state 3] {
                if {$net_name ne ""} {
                    dict set changed_nets $net_name 1
                }
            }
        }
    }
    set unrouted 0
    foreach net_name [dict keys $changed_nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "$::stage_name: $changed_instances instances changed, $unrouted nets lose their wires"
    return $changed_instances
}

# The detailed router misreads some of its own wires when it reads them back from the
# database: where two Metal2 or Metal3 segments of one net meet at a right angle at an
# SRAM pin or a port, it took them for one diagonal wire and stopped (DRT-1010, 36 nets
# on the second pass's database, all on SRAM pins or ports; the wires in the database
# are orthogonal). Before the first detailed route of a session, every net on an SRAM pin or
# a port loses its wires and is routed again along its guides. An ECO does this after its
# incremental global route, so that the nets keep their guides: before it, the global router
# rerouted them all through the congested spine and had not ended after 20 minutes.
proc unroute_pin_nets {} {
    set block [ord::get_db_block]
    set pin_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set at_pin [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set at_pin 1
                break
            }
        }
        if {$at_pin} {
            odb::dbWire_destroy [$net getWire]
            incr pin_nets
        }
    }
    puts "$::stage_name: $pin_nets nets on SRAM pins and ports lose their wires"
}

# An ECO route can stop with DRT-1231, a pin without an access point, on a net that the
# edits never touched, or with DRT-1010 on a wire that it misreads. The nets that those
# messages name lose their wires too, and the route runs again, at most twice more. Any
# other error, or one that names no net, stops the stage.
proc route_details {report end_iteration} {
    set block [ord::get_db_block]
    if {![info exists ::pin_nets_unrouted]} {
        unroute_pin_nets
        set ::pin_nets_unrouted 1
    }
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $end_iteration \
                -verbose 1 -or_seed 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt == 3} {
            error "detailed route failed three times: $message"
        }
        set nets {}
        foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log] {
            foreach word [split $line " ()"] {
                set slash [string last / $word]
                set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
                if {$slash > 0 && $inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        dict set nets [$iterm getNet] 1
                    }
                }
            }
        }
        foreach {line name} [regexp -all -inline -line {^\[ERROR DRT-1010\].* on net (\S+)$} $log] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set nets $net 1
            }
        }
        set wired {}
        foreach net [dict keys $nets] {
            if {[$net getWire] ne "NULL"} {
                lappend wired $net
            }
        }
        if {![llength $wired]} {
            error $message
        }
        puts "$::stage_name: route attempt $attempt stopped, [llength $wired] more nets lose their wires"
        foreach net $wired {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The incremental global route ends, the detailed router runs to its own end (64 passes, as
# in flow/detail_route.tcl, unless DRT_END_ITER or DRT_ANTENNA_END_ITER bound it and the
# run's record says so), up to three rounds of antenna repair follow, each while the repair
# still inserts diodes, and the fillers go back in.
proc route_edits {} {
    set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
    set antenna_end_iter [expr {[info exists ::env(DRT_ANTENNA_END_ITER)] ? $::env(DRT_ANTENNA_END_ITER) : 64}]
    global_route -end_incremental -congestion_report_file $::report_dir/congestion.rpt
    step_done "global route"


    route_details $::report_dir/drc.rpt $end_iter
    step_done "detailed route"

    repair_antenna_rounds $antenna_end_iter
    fill_rows
}

# Up to three rounds of antenna repair, each while the repair still inserts diodes.
proc repair_antenna_rounds {end_iteration} {
    check_antennas -report_file $::report_dir/antenna_first.rpt
    for {set round 1} {$round <= 3} {incr round} {
        if {![repair_antennas -ratio_margin 30]} {
            break
        }
        route_details $::report_dir/drc_after_antennas_$round.rpt $end_iteration
        check_antennas -report_file $::report_dir/antenna_$round.rpt
    }
    check_antennas -report_file $::report_dir/antenna.rpt
    step_done "antennas"
}

# EXTRACTED SLEW AND CAPACITANCE
# repair_design judges every net from its placement estimate, and a routed net can be far
# longer: the first post-route repair passed a net whose routed slew was 4.97 ns
# (runs/closure_routed.rst). Every signal net that breaks the slew or capacitance limit at
# any corner on the parasitics now read, at its driver or at a load, gets a strong buffer at
# its driver's pin, which takes every load. The report files of each corner stay in the
# report folder. A net that such a buffer already drives is left alone. Returns the number
# of nets buffered.
proc buffer_extracted_violators {prefix {cell sg13g2_buf_16}} {
    set block [ord::get_db_block]
    set nets {}
    foreach corner {slow typ fast} {
        foreach kind {slew capacitance} {
            set file $::report_dir/${prefix}${kind}_$corner.rpt
            report_check_types -max_$kind -violators -corner $corner > $file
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
                # The report prints the database's escaped brackets bare.
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
                }
                if {$inst eq "NULL"} {
                    error "$pin in $file names no instance"
                }
                set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    dict set nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    set buffered 0
    foreach net_name [dict keys $nets] {
        set net [$block findNet $net_name]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] getName] eq $cell} {
            continue
        }
        set box [$driver getBBox]
        set name ${prefix}[incr ::buffered_violators]
        buffer_loads $cell $name ${name}_net $net $loads \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr buffered
    }
    puts "$::stage_name: [dict size $nets] nets break the slew or capacitance limit, $buffered buffered at their drivers"
    return $buffered
}

# Filler cells only: the kit's decap cells break rule M1.b.
proc fill_rows {} {
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    check_placement
    step_done "fill"
}

# THE ECO'S PERIOD
# The constraints again with the ECO's clocks (core_clk 7.27 ns, axil_clk 14.54 ns), through
# the SDC's own period variable; every port delay keeps its fraction of the period.
proc read_eco_constraints {} {
    set ::core_period 7.27
    read_constraints
    if {abs([get_property [get_clocks core_clk] period] - 7.27) > 1e-6} {
        error "core_clk did not take the period of 7.27 ns"
    }
}
