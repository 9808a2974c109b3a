source flow/setup.tcl
load_stage pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name. The kit's scan flops have
# extra pins, so swapMaster can't do it, and scan_replace crashes once a grid exists.
# SCD takes the flop's own output until the chains are stitched, which leaves no
# shared tie net of thousands of pins for the repair to buffer.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$twin findITerm SCD] connect [dict get $nets Q]
    } else {
        [$twin findITerm SCD] connect [dict get $nets Q_N]
    }
    incr swapped
}
puts "scan flops swapped: $swapped"

foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

save_stage scan
