# CELLS BY UNIT
# Maps the RTL with its hierarchy kept, without the flow's buffers or ties, and prints the
# cells of each unit, all copies together. The flow's own count is flat and comes from the
# floorplan stage.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

yosys read_liberty -lib $liberty
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
yosys read_slang {*}[lsort [glob rtl/*.sv]] --top xeng --keep-hierarchy
yosys synth -top xeng
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty
yosys opt_clean

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/cells_by_unit.txt"}]
file mkdir [file dirname $report]
yosys tee -q -o $report.stat stat

# Each copy of a unit is a module of its own, named after the unit and the instance.
set units [dict create]
set module ""
set channel [open $report.stat]
while {[gets $channel line] >= 0} {
    if {[string match "=== design hierarchy ===*" $line]} {
        set module ""
    } elseif {[regexp {^=== (\S+) ===} $line -> name]} {
        set module [lindex [split $name {$}] 0]
    } elseif {$module ne "" && [regexp {^\s+([0-9]+)\s+(?:\S+\s+)?cells$} $line -> count]} {
        dict incr units $module $count
    }
}
close $channel
if {[dict size $units] == 0} {
    error "no cell counts in $report.stat"
}

set output [open $report w]
set total 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $output [format "%-18s %7d" $unit $count]
    incr total $count
}
puts $output [format "%-18s %7d" "all units" $total]
close $output
puts [read [open $report]]
