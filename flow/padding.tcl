# ROOM AROUND EDITED CELLS
# Sourced by the stages that repair a routed database (flow/post_route.tcl and
# flow/eco_round.tcl), around their call of legalize_edits (flow/routed.tcl).
# Every new or resized cell keeps two free sites on each side from the locked cells around
# it while it is legalized. Without them the third pass's post-route reroute stalled at 45
# Metal2 and Metal3 shorts in one tile beside bank 4, where strong buffers had been
# legalized flush against the gather's select cluster and the router found no clean access
# to their pins (runs/closure_third_pass.rst).

# Pads the cells that are new or have another master than in STATES_BEFORE (instance_states)
# and returns them.
proc pad_edits {states_before} {
    set block [ord::get_db_block]
    set padded {}
    dict for {name state} [instance_states] {
        if {![dict exists $states_before $name]
                || [lindex $state 0] ne [lindex [dict get $states_before $name] 0]} {
            set inst [$block findInst $name]
            dpl::set_padding_inst $inst 2 2
            lappend padded $inst
        }
    }
    puts "$::stage_name: [llength $padded] new or resized cells are legalized with two free sites on each side"
    return $padded
}

# The padding goes after legalization, so that a later legalization in the session treats
# these cells as any other.
proc unpad_edits {padded} {
    foreach inst $padded {
        dpl::set_padding_inst $inst 0 0
    }
}
