# Timing ECO settings of the 1.2 GHz grade's lane, as the update
# partition's: the tree builder's dummy loads drive no net, while the ECO
# moves each clock repeater by its output net, so they are removed first.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkload* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] &&
        [[$inst findITerm Y] getNet] eq "NULL"} {
        puts "eco: dummy load [$inst getName] removed"
        odb::dbInst_destroy $inst
    }
}
