source flow/setup.tcl

set frozen_file [expr {[info exists ::env(ECO_FROZEN)] ? $::env(ECO_FROZEN) : "build/flow/final.odb"}]
set eco_file [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/flow/eco.odb"}]
set max_changed_pct 3.0
set clock_ports {core_clk axil_clk}
foreach file [list $frozen_file $eco_file] {
    if {![file exists $file]} {
        puts "ECO COUNT FAIL: $file not found"
        exit 1
    }
}

# COUNTED INSTANCES
# An instance counts if it is a macro (LEF class BLOCK) or a standard cell of class CORE,
# tie and antenna cells included. Fill and decap cells (CORE SPACER) and taps (CORE WELLTAP,
# which the kit does not have) are left out, because the fill step removes them and places
# them again after every routed change, so their names and number follow the fill and not
# the ECO's edits.
proc counted {master} {
    set type [$master getType]
    expr {[$master isBlock] || ([string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP})}
}

# LIBERTY VIEWS
# A sequential cell is one with a setup check: flip-flops, latches, clock gates and SRAMs.
proc liberty_cell {name} {
    if {![info exists ::liberty($name)]} {
        set cell [sta::find_liberty_cell $name]
        if {$cell eq "NULL"} {
            error "eco_count: no Liberty cell for master $name"
        }
        set ::liberty($name) $cell
    }
    return $::liberty($name)
}

proc sequential {name} {
    if {![info exists ::sequential($name)]} {
        set ::sequential($name) 0
        foreach arcs [[liberty_cell $name] timing_arc_sets] {
            if {[$arcs role] eq "setup"} {
                set ::sequential($name) 1
                break
            }
        }
    }
    return $::sequential($name)
}

# Outputs that an input pin reaches through the cell without a register: buffers,
# inverters and the clock gates' CLK to GCLK.
proc passes {name pin} {
    if {![info exists ::passes($name,$pin)]} {
        set outputs {}
        foreach arcs [[liberty_cell $name] timing_arc_sets] {
            if {[$arcs role] eq "combinational" && [[$arcs from] name] eq $pin} {
                lappend outputs [[$arcs to] name]
            }
        }
        set ::passes($name,$pin) [lsort -unique $outputs]
    }
    return $::passes($name,$pin)
}

# DATABASES
proc load_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "eco_count: $file holds no design"
    }
    return [$chip getBlock]
}

proc instances {block side} {
    set table {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} {
            dict incr ::left_out($side) [$master getType]
            continue
        }
        set place [lmap value [$inst getLocation] {format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]}]
        dict set table [$inst getName] [list [$master getName] $place [$inst getOrient] [$master isBlock]]
    }
    return $table
}

# Every net that a clock port reaches through buffers, inverters and clock gates, with
# its driver and its loads as instance/pin names.
proc clock_nets {block} {
    set nets {}
    set queue {}
    foreach port $::clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco_count: clock port $port is missing or unconnected"
        }
        lappend queue [$bterm getNet]
    }
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set net [lindex $queue $i]
        set name [$net getName]
        if {[dict exists $nets $name]} {
            continue
        }
        set drivers {}
        set loads {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers port/[$bterm getName]
            } else {
                lappend loads port/[$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend drivers [$inst getName]/$pin
                continue
            }
            lappend loads [$inst getName]/$pin
            foreach output [passes [[$inst getMaster] getName] $pin] {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
        dict set nets $name [list [lsort $drivers] [lsort $loads]]
    }
    return $nets
}

set frozen_block [load_block $frozen_file]
set frozen [instances $frozen_block frozen]
set eco_block [load_block $eco_file]
set eco [instances $eco_block eco]
if {[dict size $frozen] == 0 || [dict size $eco] == 0} {
    puts "ECO COUNT FAIL: nothing to compare, [dict size $frozen] frozen and [dict size $eco] ECO instances"
    exit 1
}
set frozen_clocks [clock_nets $frozen_block]
set eco_clocks [clock_nets $eco_block]

# COMPARE INSTANCES
set added {}
set removed {}
set resized {}
set moved {}
set changed 0
set new_sequential {}
set macros {}
dict for {name entry} $eco {
    lassign $entry master place orient
    if {![dict exists $frozen $name]} {
        lappend added $name
        incr changed
        if {[sequential $master]} {
            lappend new_sequential "$name ($master, added)"
        }
        continue
    }
    lassign [dict get $frozen $name] old_master old_place old_orient is_macro
    if {$master ne $old_master} {
        lappend resized "$name ($old_master to $master)"
        if {[sequential $master] && ![sequential $old_master]} {
            lappend new_sequential "$name ($old_master to $master)"
        }
    }
    if {$place ne $old_place || $orient ne $old_orient} {
        lappend moved "$name ($old_place $old_orient to $place $orient, um)"
    }
    if {$master ne $old_master || $place ne $old_place || $orient ne $old_orient} {
        incr changed
        if {$is_macro} {
            lappend macros $name
        }
    }
}
dict for {name entry} $frozen {
    if {![dict exists $eco $name]} {
        lappend removed "$name ([lindex $entry 0])"
        incr changed
        if {[lindex $entry 3]} {
            lappend macros $name
        }
    }
}
set frozen_count [dict size $frozen]
set changed_pct [expr {100.0 * $changed / $frozen_count}]

# COMPARE CLOCK NETS
# The tree's topology is frozen, but its buffers may be resized or moved, so only the net
# names and the instance/pin names at both ends are compared.
set clock_changes {}
dict for {name ends} $frozen_clocks {
    if {![dict exists $eco_clocks $name]} {
        lappend clock_changes "$name: not on a clock in the ECO"
    } elseif {[lindex $ends 0] ne [lindex [dict get $eco_clocks $name] 0]} {
        lappend clock_changes "$name: driver [lindex $ends 0] is now [lindex [dict get $eco_clocks $name] 0]"
    } elseif {[lindex $ends 1] ne [lindex [dict get $eco_clocks $name] 1]} {
        set old [lindex $ends 1]
        set new [lindex [dict get $eco_clocks $name] 1]
        set lost {}
        foreach pin $old {
            if {$pin ni $new} {
                lappend lost $pin
            }
        }
        set gained {}
        foreach pin $new {
            if {$pin ni $old} {
                lappend gained $pin
            }
        }
        lappend clock_changes "$name: loads lost {$lost}, gained {$gained}"
    }
}
dict for {name ends} $eco_clocks {
    if {![dict exists $frozen_clocks $name]} {
        lappend clock_changes "$name: new clock net, driver [lindex $ends 0]"
    }
}

# REPORT
proc row {item count {limit ""}} {
    puts [format "%-40s %10s %10s" $item $count $limit]
}
proc left_out_text {side} {
    set parts {}
    if {[info exists ::left_out($side)]} {
        dict for {type count} $::left_out($side) {
            lappend parts "$type $count"
        }
    }
    expr {[llength $parts] ? [join $parts ", "] : "none"}
}

puts "frozen database: $frozen_file (left out: [left_out_text frozen])"
puts "ECO database:    $eco_file (left out: [left_out_text eco])"
row item count limit
row "instances in the frozen database" $frozen_count
row "instances in the ECO database" [dict size $eco]
row "added" [llength $added]
row "removed" [llength $removed]
row "resized (same name, other master)" [llength $resized]
row "moved (same name, other place or orient)" [llength $moved]
row "changed in all, each instance once" $changed [expr {int(floor($frozen_count * $max_changed_pct / 100.0))}]
row "changed, percent of frozen" [format "%.3f%%" $changed_pct] [format "%.3f%%" $max_changed_pct]
row "sequential instances added" [llength $new_sequential] 0
row "macros moved, resized or removed" [llength $macros] 0
row "clock nets (frozen, ECO)" "[dict size $frozen_clocks], [dict size $eco_clocks]"
row "clock nets with another driver or loads" [llength $clock_changes] 0

foreach {title items} [list added $added removed $removed resized $resized moved $moved \
        "sequential added" $new_sequential "macro changed" $macros "clock net changed" $clock_changes] {
    foreach item [lrange $items 0 9] {
        puts "  $title: $item"
    }
    if {[llength $items] > 10} {
        puts "  $title: [expr {[llength $items] - 10}] more"
    }
}

set failures {}
if {$changed_pct > $max_changed_pct} {
    lappend failures [format "%d instances changed, %.3f%% of %d, over %.1f%%" $changed $changed_pct $frozen_count $max_changed_pct]
}
if {[llength $new_sequential]} {
    lappend failures "sequential instances added: [llength $new_sequential]"
}
if {[llength $macros]} {
    lappend failures "macros moved, resized or removed: [llength $macros]"
}
if {[llength $clock_changes]} {
    lappend failures "clock nets with another driver or loads: [llength $clock_changes]"
}
if {[llength $failures]} {
    puts "ECO COUNT FAIL: [join $failures {; }]"
    exit 1
}
puts "ECO COUNT PASS"
