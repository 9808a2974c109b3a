set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/stitch.odb"}]

set target_utilization 0.50
set utilization_tolerance 0.01     ;# absolute, on the starting figure
set target_aspect 1.4
set aspect_tolerance 0.01
set min_halo 9.5                   ;# um on the backs and inner ends of every macro

set failures 0
proc judge {ok message} {
    puts [expr {$ok ? "pass  $message" : "FAIL  $message"}]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::micron)}
}

# STARTING UTILIZATION
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.4f (%.2f +- %.2f)" $utilization $target_utilization $utilization_tolerance]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core aspect %.3f east-west over north-south (%.1f +- %.2f)" $aspect $target_aspect $aspect_tolerance]

# PLACED DESIGN
read_db $placed_odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
# Banks 0 to 3 in the west column and 4 to 7 in the east, bottom to top, MX and R0 in
# turn so that each pair faces its channel. The list SRAM faces south.
set banks {}
set list_sram NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
        dict set banks $bank $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        set list_sram $inst
    }
}
judge [expr {[dict size $banks] == 8 && $list_sram ne "NULL"}] "eight banks and the list SRAM found"

set macros [dict values $banks]
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    set expected [expr {$bank % 2 ? "R0" : "MX"}]
    judge [expr {[$inst getOrient] eq $expected}] "bank $bank orientation [$inst getOrient] ($expected)"
    if {$bank < 4} {
        judge [expr {[$box xMin] == [$core xMin]}] "bank $bank flush with the west core edge"
    } else {
        judge [expr {[$box xMax] == [$core xMax]}] "bank $bank flush with the east core edge"
    }
    if {$bank % 4} {
        set below [[dict get $banks [expr {$bank - 1}]] getBBox]
        judge [expr {[$box yMin] > [$below yMax]}] "bank $bank north of bank [expr {$bank - 1}]"
    }
    judge [expr {[$box yMin] > [$core yMin] + 0.4 * [$core dy]}] "bank $bank in the north part of the core"
}
if {$list_sram ne "NULL"} {
    lappend macros $list_sram
    set box [$list_sram getBBox]
    judge [expr {[$list_sram getOrient] eq "R0"}] "list SRAM orientation [$list_sram getOrient] (R0, pins south)"
    judge [expr {[$box xMin] - [$core xMin] < [$core dx] / 4 && [$box yMin] - [$core yMin] < [$core dy] / 4}] \
        "list SRAM near the southwest corner"
}
set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
judge [expr {[llength [lsearch -all -inline -not -regexp $orients {^(R0|MX)$}]] == 0}] "macro orientations $orients (R0 and MX only)"

# KEEP-OUTS
# A blockage must cover the band next to the back and to the inner end of each macro.
# The pin edge stays open to the channel.
proc covered {x1 y1 x2 y2} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            return 1
        }
    }
    return 0
}
set halo [expr {round($min_halo * $micron)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set back_y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set back_y2 [$box yMin]
    } else {
        set back_y1 [$box yMax]
        set back_y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    }
    set back [expr {$back_y2 == $back_y1 || [covered [$box xMin] $back_y1 [$box xMax] $back_y2]}]
    if {[$box xMin] == [$core xMin]} {
        set end [covered [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    } else {
        set end [covered [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    }
    judge [expr {$back && $end}] "[$inst getName] keep-outs on its back and inner end"
}

# PINS
# Ingest west and visibility output east, both south of the bank columns. AXI4-Lite on the
# south edge from the southwest corner, then the clocks and resets, then the scan pins.
set band_top [$core yMax]
foreach inst [dict values $banks] {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
}
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$layer getName] ni {Metal2 Metal3}} {
            judge 0 "$name pin on [$layer getName] (Metal2 or Metal3)"
        }
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } else {
            set side north
        }
        switch -glob -- $name {
            s_axis_* {set group ingest}
            m_axis_* {set group visibility}
            s_axil_* {set group axil}
            scan_* {set group scan}
            default {set group clocks}
        }
        dict lappend sides $group [list $side [$box xMin] [$box yMin]]
    }
}
proc side_of {group} {
    lsort -unique [lmap pin [dict get $::sides $group] {lindex $pin 0}]
}
proc extent {group index function} {
    tcl::mathfunc::$function {*}[lmap pin [dict get $::sides $group] {lindex $pin $index}]
}
judge [expr {[side_of ingest] eq "west" && [extent ingest 2 max] < $band_top}] "s_axis pins on the west edge, south band"
judge [expr {[side_of visibility] eq "east" && [extent visibility 2 max] < $band_top}] "m_axis pins on the east edge, south band"
judge [expr {[side_of axil] eq "south" && [extent axil 1 min] - [$core xMin] < [$core dx] / 8}] \
    "s_axil pins on the south edge from the southwest corner"
judge [expr {[side_of clocks] eq "south" && [extent clocks 1 min] > [extent axil 1 max]}] \
    "clock and reset pins on the south edge, east of s_axil"
judge [expr {[side_of scan] eq "south" && [extent scan 1 min] > [extent clocks 1 max]}] \
    "scan pins on the south edge, east of the clocks and resets"

# LAYERS
set max_layer [[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]]
judge [expr {[$max_layer getName] eq "Metal5"}] "signal routing up to [$max_layer getName] (Metal5)"
set misplaced 0
set supply_pin_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr misplaced
            }
        }
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
                    incr misplaced
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
judge [expr {$misplaced == 0}] "no supply shape on TopMetal2 and no signal wire above Metal5"
judge [expr {[lsort -unique $supply_pin_layers] eq "TopMetal1"}] "supply pins on TopMetal1 only"

# SCAN CHAINS
# Each chain is followed back from its scan_out pin through SCD to its scan_in pin. Chains 0
# to 6 hold only core flops and chain 7 only axil flops, every scan flop is on one chain,
# and no chain ends on a synchronizer's first stage.
proc flop_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set gate [flop_driving $net]
        if {$gate eq "" || ![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
            return ""
        }
        set net [[$gate findITerm CLK] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "core_clk" : "axil_clk"}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flop [flop_driving $net]
    set last_name [expr {$flop eq "" ? "" : [$flop getName]}]
    set length 0
    set wrong_clock 0
    while {$flop ne "" && [string match sg13g2_sdfrbp* [[$flop getMaster] getName]] && ![dict exists $on_chain [$flop getName]]} {
        dict set on_chain [$flop getName] $chain
        incr length
        if {[clock_of $flop] ne $domain} {
            incr wrong_clock
        }
        set net [[$flop findITerm SCD] getNet]
        set flop [flop_driving $net]
    }
    set start_ok [expr {$net ne "NULL" && [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"}]
    judge [expr {$length > 0 && $start_ok && $wrong_clock == 0}] \
        "scan chain $chain: $length flops from scan_in to scan_out, all on $domain"
    judge [expr {![regexp {_reset\.(reset|clear)_stage\\?\[0\\?\]} $last_name]}] \
        "scan chain $chain does not end on a synchronizer's first stage"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
judge [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on the chains"

if {$failures} {
    error "$failures floorplan checks failed"
}
puts "all floorplan checks passed"
