# cma_top settings of the 1.2 GHz grade: the released settings, then the
# grade's own (Specification, "The 1.2 GHz grade"). The outline, fences,
# partitions' places and pins are the released ones.

source flow/release/cma_top/setup.tcl

source flow/grade.tcl
