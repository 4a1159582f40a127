# cma_lane floorplan of the 1.2 GHz grade: the released floorplan on the
# released die (die_size in setup.tcl), not on an outline sized from the
# synthesized area. The core keeps the released margin, so macros, regions,
# keep-outs and pins land where they did in release 1.0.1.

proc outline_for_utilization {area utilization aspect margin} {
    return $::die_size
}
source flow/release/cma_lane/floorplan.tcl
