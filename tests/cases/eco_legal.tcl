# A legal ECO for scripts/eco_count.tcl: four logic cells and one clock buffer resized,
# three buffers inserted on data nets and two cells moved, ten instances in all.
read_db $::env(ECO_FROZEN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# RESIZE
set resized 0
foreach inst [$block getInsts] {
    if {$resized < 4 && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
        incr resized
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        puts "clock buffer [[$driver getInst] getName] resized to sg13g2_buf_8"
        break
    }
}

# INSERT BUFFERS
set inserted 0
foreach net [$block getNets] {
    if {$inserted == 3} {
        break
    }
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [llength [$net getBTerms]]
            || [llength [$net getITerms]] < 2 || [[[$driver getInst] getMaster] getName] ne "sg13g2_nor2_1"} {
        continue
    }
    foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
            break
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_buffer_$inserted]
    set buffered [odb::dbNet_create $block eco_buffer_net_$inserted]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $load disconnect
    $load connect $buffered
    $buffer setLocation {*}[[$load getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco_buffer_$inserted on [$net getName] in front of [[$load getInst] getName]"
    incr inserted
}

# MOVE
set moved 0
foreach inst [$block getInsts] {
    if {$moved < 2 && [[$inst getMaster] getName] eq "sg13g2_o21ai_1"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round(0.96 * $micron)}] $y
        incr moved
    }
}

write_db $::env(CASE_DB)
