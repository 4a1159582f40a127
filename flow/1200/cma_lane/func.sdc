# cma_lane, functional mode of the 1.2 GHz grade (ps, fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock-path transition limit
set_max_transition -clock_path 80 [all_clocks]

# scan_en is low in functional operation. The shift mode times the scan
# paths, and the enable's tree would otherwise be held to a data budget.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Wide control fanouts (operand selects, enables) are split into buffer
# trees, where a chain of slew repairs would cost hundreds of ps.
set_max_fanout 16 [current_design]

# pins are driven and loaded by top-level buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Partition budgets (Specification, "The 1.2 GHz grade", partition pin
# budgets). Every data pin is registered on both sides. The partition's
# run refers the budget to its register nearest the mean, launched late
# and captured early, so its share of a pin path is its cells, the 30 ps
# port-skew limit and the OCV over its own insertion (about 10% of 180 to
# 204 ps at SS):
#
#   input:  pin buffer 40 + hold cells up to 120 + setup 31     = 191
#           + port skew 30 + OCV over the insertion 21         = 242
#   output: clock to output 75 + pin buffer 40 + wire 20       = 135
#           + port skew 30 + OCV over the insertion 21         = 186
#
# So an input delay is at most 833 - 30 - 242 = 561 ps and an output
# delay at most 833 - 30 - 186 = 617 ps, which leaves the top
# 833 - 30 - 242 - 186 = 375 ps of wire between two partition registers.
# Minimum delays are 0, so hold cells at the input registers cover any
# skew between the levels.
set clk_ref [at_mean_arrival clk]
set inputs [get_ports {cap_* seq_* cfg_* tap_* rst test_mode scan_in[*]}]
set_input_delay {*}$clk_ref -max 561 $inputs
set_input_delay {*}$clk_ref -min 0 $inputs
set outputs [get_ports {grd_* scan_out[*]}]
set_output_delay {*}$clk_ref -max 617 $outputs
set_output_delay {*}$clk_ref -min 0 $outputs
