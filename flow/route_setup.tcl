# Sourced by the global-route stages after load_stage: the constraints with the built tree,
# the routing layers and the report folder.
set ::clock_tree_built 1
read_constraints

# LAYERS
# Signals on Metal2 to Metal5. Metal2 carries the cells' pin access and the SRAM pins, so half
# of its tracks are held back from global routing, Metal3 about a third, the upper layers a
# sixth. With 0.65 and 0.5 on Metal2 and Metal3 the horizontal band under bank 4 and the spine
# beside it overflowed, and the router sent about 20 nets across the bank, where the detailed
# router left them as shorts (runs/closure_routed.rst).
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# BANKS
# Over a channel buffer bank the macro takes Metal1 to Metal3 and nearly all of Metal4, but
# its own obstructions there are many small shapes and its supply pins are not counted, so
# the router planned signals across the lower banks and the detailed router left them as
# shorts against the bank's Metal4 supply stripes. Each bank body gets an obstruction on
# Metal2 to Metal4, short of its pin edge, so that a net that cannot get round a bank shows
# as overflow here. A database that has them already keeps its own.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_margin [expr {3 * [$block getDbUnitsPerMicron]}]
set closed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set closed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    # Pins lie on the macro's bottom edge, which MX turns to the top.
    if {[$inst getOrient] eq "MX"} {
        set y2 [expr {$y2 - $pin_margin}]
    } else {
        set y1 [expr {$y1 + $pin_margin}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        if {![dict exists $closed [list $layer [$box xMin] $y1 [$box xMax] $y2]]} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
        }
    }
}

set report_dir $stage_dir/reports/route
file mkdir $report_dir

# The whole block is routed with up to 30 rounds against congestion, and what is left is
# written to the report rather than stopping the stage.
# The router writes the report only when overflow is left, so a route without overflow gets
# an empty one.
proc global_route_all {report} {
    file delete $report
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose
    if {![file exists $report]} {
        close [open $report w]
    }
}
