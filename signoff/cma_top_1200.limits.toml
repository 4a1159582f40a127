# cma_top_1200: the top level of the 1.2 GHz grade
kind = "block"
kit = "asap7"
# twice the top's own planned 12,000 cells: a ceiling that allows for synthesis settings
cells = 24000

[limits]
# the top's share of the 3% static drop; each partition holds 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# the chip's synchronous divide-by-2 of clk (600 MHz)
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample capture, west edge: 45% of clk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# equalizer tap port, east edge: 65% of clk
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# AXI4-Lite, south edge: 40% of axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.667]

# scan shift at 100 MHz: 40% for every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one pass within 30,720 / MACS_PER_LANE cycles plus 520 (15,880 at two MACs)
[[goal]]
figure = "pass_cycles_over_mac_cycles"
value = "bench_pass_cycles - 30720 / bench_macs_per_lane"
max = 520

# a block loads in 1,024 cycles when the source never stalls
[[goal]]
figure = "bench_load_cycles"
max = 1024

# the released outline, 537.84 x 268.92 um, 2:1, lanes in a row on the north edge
[[goal]]
figure = "die_area_um2"
min = 144491
max = 144781
