# Bad input for scripts/eco_count.tcl: one register's clock pin moved to another leaf of
# the tree. No instance changes, only the tree's topology.
read_db $::env(ECO_FROZEN)
set block [ord::get_db_block]
set first ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$first eq ""} {
        set first $clock
    } elseif {[$clock getNet] ne [$first getNet]} {
        set leaf [$clock getNet]
        break
    }
}
puts "[[$first getInst] getName]/CLK moved from [[$first getNet] getName] to [$leaf getName]"
$first disconnect
$first connect $leaf
write_db $::env(CASE_DB)
