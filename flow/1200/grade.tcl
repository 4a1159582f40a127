# Settings of the 1.2 GHz grade that every level shares, read by each
# level's setup.tcl after the released settings

set clock_period 833

# The layout stages may resize the scan flops, to SDFHx2 to x4 or to
# SLVT, where a flop's clock-to-output drives a wide operand fanout: on
# the lane's first placement at 833 ps the worst paths began with 80 ps of
# SDFHx1 clock-to-output into a buffer tree. Synthesis keeps them out, so
# that no scan flop is mapped as logic.
if {[info commands read_db] ne ""} {
    set dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
    lappend dont_use SDFL*
}
