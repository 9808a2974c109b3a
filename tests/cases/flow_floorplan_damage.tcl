# Deliberately wrong floorplan: bank 5 mirrored to MY and one ingest pin moved north.
read_db build/flow/global_place.odb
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
write_db build/cases/flow_floorplan_damage.odb
