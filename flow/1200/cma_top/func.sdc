# cma_top, functional mode of the 1.2 GHz grade (ps, fF)

source /opt/signoff/sdc.tcl

# clk, the core clock
create_clock -name clk -period 833 [get_ports clk]

# axi_clk is the chip's synchronous divide-by-2 of clk, with rising edges
# aligned at the ports. It comes in on its own port, so it is a clock of
# its own and not a generated clock, and it is timed with clk: paths
# between the two are single-cycle paths of 833 ps.
create_clock -name axi_clk -period 1666 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path transition limit
set_max_transition -clock_path 80 [all_clocks]

# test_mode and scan_en are low in functional operation. The shift mode
# times the scan paths, and the enable's tree would otherwise be held to a
# data budget.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Wide control fanouts (operand selects, enables) are split into buffer
# trees, where a chain of slew repairs would cost hundreds of ps.
set_max_fanout 16 [current_design]

# neighbouring blocks on the die drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_ref [at_mean_arrival clk]
set axi_ref [at_mean_arrival axi_clk]

# Budgets of the 1.2 GHz grade, each rounded so that none is kinder than
# its share of the period (Specification, "The 1.2 GHz grade")

# sample capture, west: 45% of clk, 374.85 ps
set_input_delay {*}$clk_ref -max 375 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_ref -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$clk_ref -max 375 [get_ports smp_ready]
set_output_delay {*}$clk_ref -min 0 [get_ports smp_ready]

# equalizer tap port, east: 65% of clk, 541.45 ps
set_input_delay {*}$clk_ref -max 542 [get_ports {eq_rdata[*]}]
set_input_delay {*}$clk_ref -min 0 [get_ports {eq_rdata[*]}]
set_output_delay {*}$clk_ref -max 542 [get_ports {eq_valid eq_addr[*] eq_tap[*]}]
set_output_delay {*}$clk_ref -min 0 [get_ports {eq_valid eq_addr[*] eq_tap[*]}]

# AXI4-Lite and status, south: 40% of axi_clk, 666.4 ps
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid done irq}]
set_input_delay {*}$axi_ref -max 667 $axi_inputs
set_input_delay {*}$axi_ref -min 0 $axi_inputs
set_output_delay {*}$axi_ref -max 667 $axi_outputs
set_output_delay {*}$axi_ref -min 0 $axi_outputs

# Scan ports carry functional paths too once the chains are stitched: the
# scan outputs come from functional registers. They get the shift mode's
# 40%, taken of clk: 333.2 ps.
set_input_delay {*}$clk_ref -max 334 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_ref -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_ref -max 334 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous: it feeds the axi_clk synchronizer and the gates
# that force the ready and valid outputs low at once. It gets one clk
# period as a bound, from the pin and without clock latency, and no hold
# check, since no clock launches it.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
