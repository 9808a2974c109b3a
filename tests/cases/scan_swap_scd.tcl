read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# WALK BACK ALONG CHAIN 5
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driving cell"
}

set net [[$block findBTerm {scan_out[5]}] getNet]
set flops {}
while {[llength $flops] < 420} {
    set inst [driver_of $net]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
        set net [[$inst findITerm SCD] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}

# SWAP
# Two flops 19 places apart exchange their SCD nets. The chain stays whole but skips 19
# flops, which now shift round a closed loop.
set first [[lindex $flops 400] findITerm SCD]
set second [[lindex $flops 419] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "chain 5: SCD swapped between [[lindex $flops 400] getName] and [[lindex $flops 419] getName]"

write_db $::env(BAD_DB)
