source flow/setup.tcl
load_stage global_place

set block [ord::get_db_block]
set core [$block getCoreArea]

# CLOCK OF EACH SCAN FLOP
# Clocks are ideal until the tree is built, so a flop's CLK net leads to a clock port
# directly or through clock gates.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        core_clk {lappend core_flops $inst}
        axil_clk {lappend axil_flops $inst}
        default {error "[$inst getName] is clocked from '$port', not from a clock port"}
    }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $axil_flops] on axil_clk"

# CHAIN ORDER
# Chains 0 to 6 take the core flops in seven stripes of equal count from west to east,
# chain 7 the axil flops. Each chain runs north through the west half of its stripe and
# back south through the east half, so that both ends lie near the scan pins on the south
# edge.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}

proc by_y {a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}

proc loop_order {flops} {
    set flops [lsort -command by_x $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -command by_y [lrange $flops $half end]]
    concat $west $east
}

set chains {}
set core_flops [lsort -command by_x $core_flops]
set stripes 7
for {set chain 0} {$chain < $stripes} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $stripes}]
    set last [expr {($chain + 1) * [llength $core_flops] / $stripes - 1}]
    lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order $axil_flops]

# A chain that ended on a synchronizer's first stage would put a metastable flop on a scan
# output, so the last flop that is no such stage moves to the end.
proc first_stage {inst} {
    regexp {u_(core|axil)_reset\.(reset|clear)_stage\\?\[0\\?\]} [$inst getName]
}

set ordered {}
foreach flops $chains {
    set last [expr {[llength $flops] - 1}]
    while {[first_stage [lindex $flops $last]]} {
        incr last -1
    }
    lappend ordered [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}
set chains $ordered

# STITCH
# SCD of each flop takes the Q of the flop before it. The first takes scan_in, and the
# last drives scan_out in place of the constant that the RTL ties there.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output_net [[$inst findITerm Q] getNet]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $output_net
        }
        set previous $output_net
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts [format "chain %d: %d flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}

# CHECKS
# Every scan flop is on exactly one chain, and no SCD still takes its own flop's Q.
set stitched 0
foreach flops $chains {
    incr stitched [llength $flops]
}
if {$stitched != [llength $core_flops] + [llength $axil_flops]} {
    error "$stitched flops stitched of [expr {[llength $core_flops] + [llength $axil_flops]}]"
}
foreach inst [concat $core_flops $axil_flops] {
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        error "[$inst getName] still scans its own output"
    }
}

save_stage stitch
