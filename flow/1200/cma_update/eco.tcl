# Timing ECO settings of the 1.2 GHz grade's update partition
# The clock tree builder's dummy loads (clkload*) drive no net, and the
# ECO moves every clock repeater buffer by the net that its output drives, so
# they go ahead of the round. Each is a BUFx12 input on a tree net.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkload* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] &&
        [[$inst findITerm Y] getNet] eq "NULL"} {
        puts "eco: dummy load [$inst getName] removed"
        odb::dbInst_destroy $inst
    }
}
