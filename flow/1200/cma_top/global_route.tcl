# Global route hook of the 1.2 GHz grade's top: the released hold margin
# (flow/release/cma_top/global_route.tcl), but the eq_rdata and smp_data
# capture registers, clocked after the mean, are repaired to the 15 ps
# hold target of the timing ECO and no further, since each hold buffer on
# those inputs is taken from their setup path (Specification, "The 1.2
# GHz grade"). Their clock pins carry 10 ps less hold uncertainty here
# than the constraints' 8 ps, so that a 25 ps margin repairs them to 15.
source flow/release/cma_top/global_route.tcl
set capture_clock_pins [get_pins -quiet {u_eq_port.eq_rdata_q*_reg/CLK u_capture.beat_data*_reg/CLK}]
if {[llength $capture_clock_pins] != 92} {
    utl::error FLW 41 "[llength $capture_clock_pins] capture register clock pins found, 92 expected"
}
set_clock_uncertainty -hold -2 $capture_clock_pins
