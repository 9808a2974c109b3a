source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set halo [expr {round(10.0 * $micron)}]

proc row_below {y} {
    expr {$::core_bottom + (($y - $::core_bottom) / $::row_height) * $::row_height}
}

proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc keep_out {x1 y1 x2 y2} {
    set x1 [expr {max($x1, $::core_left)}]
    set x2 [expr {min($x2, $::core_right)}]
    set y1 [expr {max($y1, $::core_bottom)}]
    set y2 [expr {min($y2, $::core_top)}]
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create $::block $x1 $y1 $x2 $y2
    }
}

# CHANNEL BUFFER BANKS
# Two columns flush with the west and east core edges, north of the logic band. From the
# north edge down: R0 (pins south), channel, MX (pins north), backs, R0, channel, MX.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
        dict set banks $bank $inst
    }
}
if {[dict size $banks] != 8} {
    error "expected 8 channel buffer banks, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
# Each channel is 150 um tall. At 80 um the global router found up to 397 routes crossing
# one channel beside its mouth, against about 243 tracks that it grants on Metal3 and Metal5
# there, and put the rest over the banks, where no vertical track runs (runs/channels.rst).
set channel [expr {round(150.0 * $micron)}]

set y_upper_r0 [row_below [expr {$core_top - $bank_height}]]
set y_upper_mx [row_below [expr {$y_upper_r0 - $channel - $bank_height}]]
set y_lower_r0 [row_below [expr {$y_upper_mx - 2 * $halo - $bank_height}]]
set y_lower_mx [row_below [expr {$y_lower_r0 - $channel - $bank_height}]]
set column_rows [list $y_lower_mx MX $y_lower_r0 R0 $y_upper_mx MX $y_upper_r0 R0]

foreach {first x} [list 0 $core_left 4 [expr {$core_right - $bank_width}]] {
    foreach {y orient} $column_rows offset {0 1 2 3} {
        place [dict get $banks [expr {$first + $offset}]] $x $y $orient
    }

    # Keep-outs on the backs and the inner ends, none on the channels.
    set x_left [expr {$x - $halo}]
    set x_right [expr {$x + $bank_width + $halo}]
    keep_out $x_left [expr {$y_lower_mx - $halo}] $x_right $y_lower_mx
    keep_out $x_left [expr {$y_lower_r0 + $bank_height}] $x_right $y_upper_mx
    keep_out $x_left [expr {$y_upper_r0 + $bank_height}] $x_right [expr {$y_upper_r0 + $bank_height + $halo}]
    foreach {y orient} $column_rows {
        keep_out $x_left $y $x [expr {$y + $bank_height}]
        keep_out [expr {$x + $bank_width}] $y $x_right [expr {$y + $bank_height}]
    }
}

# LIST SRAM
# Southwest corner, pins south toward the AXI4-Lite logic and its pins on the south edge.
set list_sram [$block findInst u_list.u_sram.u_macro]
if {$list_sram eq "NULL"} {
    error "list SRAM u_list.u_sram.u_macro not found"
}
set list_master [$list_sram getMaster]
set list_channel [expr {round(80.0 * $micron)}]
set x $core_left
set y [row_below [expr {$core_bottom + $list_channel}]]
place $list_sram $x $y R0
set x_right [expr {$x + [$list_master getWidth] + $halo}]
set y_top [expr {$y + [$list_master getHeight]}]
keep_out $x $y_top $x_right [expr {$y_top + $halo}]
keep_out [expr {$x_right - $halo}] $y $x_right $y_top

# LEGALITY
# check_placement can't run before the cells are placed, so the macros are checked here:
# inside the core, on the manufacturing grid and clear of each other.
set grid [[$block getTech] getManufacturingGrid]
set macros [lsearch -all -inline -not [concat [dict values $banks] $list_sram] NULL]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ROWS
cut_rows

save_stage macros
