# Global route hook of the 1.2 GHz grade's partitions, ahead of the
# stage's own setup and hold repair: the released hold margin, and one
# more round of setup repair on the routed parasitics where setup misses,
# as the placement stage repeats its repair (flow/1200/lib/detail_place.tcl)
set hold_margin 10
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -skip_last_gasp -max_passes 10
}
