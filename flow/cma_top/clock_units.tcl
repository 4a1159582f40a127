# Unit roots of the top's register tree, ahead of the tree builder. The
# equalizer port unit sits in the north-east corner, the far end of the
# register tree from the clk port, and its eq_valid register came 92 ps
# after the registers' mean arrival at SS (sign-off allows 47 ps at port
# registers). Each unit named in clock_units gets a root buffer at the
# centre of its clock pins, which takes them off the register net, so that
# the tree builder gives the unit a tree of its own. The clock spine then
# feeds that root by a repeated run from the clk port and delays it until
# the unit's registers meet the others' mean.
#
# The capture unit, on the west edge where the smp_* ports arrive, is the
# register tree's other far end: hung on that tree, two of its port
# registers came 68 ps after the mean at SS, behind a long branch and six
# repair buffers. It gets a tree of its own as well.
lappend clock_units u_capture

set clock_unit_roots {}
set clk_net [[$block findBTerm clk] getNet]
foreach unit $clock_units {
    set sinks {}
    foreach iterm [$clk_net getITerms] {
        if {[string match $unit.* [[$iterm getInst] getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        utl::error FLW 31 "no clock pin of $unit on the clk net"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_root_$unit]
    $root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_$unit]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm A] connect $clk_net
    set group [[[lindex $sinks 0] getInst] getGroup]
    if {$group ne "NULL"} {
        $group addInst $root
    }
    lappend clock_unit_roots $root
    puts "clk_root_$unit: [llength $sinks] clock pins"
}
