source flow/routed.tcl
set stage_name antenna
set report_dir $stage_dir/reports/antenna
set parasitics_dir $stage_dir/parasitics
load_stage route_drt
start_steps

# FENCES
# The channel fences end here: the repair legalizes its diodes beside the pins that they
# guard, inside the channels too, and with the fences in place that failed (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ANTENNAS
# The route of a round runs to DRT_ANTENNA_END_ITER passes, which the Makefile sets.
repair_antenna_rounds $::env(DRT_ANTENNA_END_ITER)
fill_rows
save_stage route
close $runtimes
