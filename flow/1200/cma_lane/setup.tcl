# cma_lane settings of the 1.2 GHz grade: the released settings, then the
# grade's own (Specification, "The 1.2 GHz grade")

source flow/release/cma_lane/setup.tcl

source flow/grade.tcl

# Floorplan: the released outline, fixed, so that the top floorplan
# stands. Utilization is measured there and reported beside the released
# figure on the released placed database.
set die_size {125.55 83.70}
set released_utilization 51.7
