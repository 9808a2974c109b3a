# Netlist edits on the database that the flow's stages share.

# A new buffer of the named cell that takes the given load pins off their net and drives
# them on a new net, fed from in_net, placed at (x, y) and joined to group if one is given.
proc buffer_loads {master_name name net_name in_net loads x y {group ""} {clock 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name not found"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    if {$clock} {
        $net setSigType CLOCK
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    if {$group ne ""} {
        $group addInst $buffer
    }
    return $net
}
