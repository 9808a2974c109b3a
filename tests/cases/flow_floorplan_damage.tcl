# Deliberately wrong floorplan: bank 5 mirrored to MY, one ingest pin moved north, and scan
# chain 2 ending on the core reset synchronizer's first stage.
read_db build/flow/stitch.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {g_bank\\?\[5\\?\]} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation [$box xMin] [$box yMin]
    }
}
set bpin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 1000000 [expr {[$die yMax] - 260}] 1000260 [$die yMax]
set first_stage ""
foreach inst [$block getInsts] {
    if {[regexp {u_core_reset\.clear_stage\\?\[0\\?\]} [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        set first_stage $inst
    }
}
set output [$block findBTerm {scan_out[2]}]
$output disconnect
$output connect [[$first_stage findITerm Q] getNet]
write_db build/cases/flow_floorplan_damage.odb
