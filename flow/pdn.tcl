source flow/setup.tcl
load_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps, which are the block's supply pins. TopMetal2 is
# left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run east-west over the whole core, macros included. They are a grid of
# their own, because in the core grid pdngen reported the VDD rails unconnected and
# stopped with PDN-0179. Being another grid, they do not see the Metal5 landings of the
# core grid's via stacks from the rails up to TopMetal1, 0.62 um tall around each rail.
# Each strap therefore lies midway between two rails (offset 5.67 um = 1.5 rows, pitch and
# half pitch whole rows), 0.58 um clear of the landings on both sides. With an offset of
# 5.0 um every VSS strap lay on the landings of a VDD rail: a VDD to VSS short on Metal5
# wherever it crossed a VDD stripe of TopMetal1 (the routing check's short at
# (61.48, 15.39) um and the LVS short, runs/closure_routed.rst).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 30.24 -offset 5.67
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supplies are Metal4 stripes across each macro: VDD! within 47 um of the pin
# edge, VDDARRAY! over the array, VSS! throughout. A strap pitch of 30.24 um puts both
# nets over the periphery band of every macro, whatever its row.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# CHECKS
# Cells are not placed yet, so check_power_grid judges only the grid. Every supply stripe
# of every macro must also carry a via from the straps above it.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set vias {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
                        && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                    lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set x1 [expr {[$box xMin] + [$shape xMin]}]
                set x2 [expr {[$box xMin] + [$shape xMax]}]
                if {[$inst getOrient] eq "MX"} {
                    set y1 [expr {[$box yMin] + $height - [$shape yMax]}]
                    set y2 [expr {[$box yMin] + $height - [$shape yMin]}]
                } else {
                    set y1 [expr {[$box yMin] + [$shape yMin]}]
                    set y2 [expr {[$box yMin] + [$shape yMax]}]
                }
                set fed 0
                foreach via $vias {
                    lassign $via via_x1 via_y1 via_x2 via_y2
                    if {$via_x2 > $x1 && $via_x1 < $x2 && $via_y2 > $y1 && $via_y1 < $y2} {
                        set fed 1
                        break
                    }
                }
                if {!$fed} {
                    error "[$inst getName] [[$iterm getMTerm] getName] stripe at x [expr {$x1 / 1000.0}] um has no via"
                }
            }
        }
    }
}

save_stage pdn
