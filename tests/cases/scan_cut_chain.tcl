read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# WALK BACK ALONG CHAIN 3
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driving cell"
}

set net [[$block findBTerm {scan_out[3]}] getNet]
set flops 0
while {$flops < 700} {
    set inst [driver_of $net]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
        set net [[$inst findITerm SCD] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}

# CUT
# The SCD of the 700th flop from the end goes to a net that nothing drives.
set scan_data [$inst findITerm SCD]
$scan_data disconnect
$scan_data connect [odb::dbNet_create $block scan_cut]
puts "chain 3 cut at [$inst getName]"

write_db $::env(BAD_DB)
