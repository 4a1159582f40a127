# cma_lane_1200: the lane partition of the 1.2 GHz grade, placed four times
kind = "block"
kit = "asap7"
# twice the lane's planned 22,000 cells: a ceiling that allows for synthesis settings
cells = 44000

[limits]
# the partition's share of the 3% static drop; the top holds 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 2.0 mW for each active 256x64 at 1.06 GHz, scaled with the clock to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 2.27

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the released outline, 125.55 x 83.70 um, kept so that the top floorplan stands
[[goal]]
figure = "die_area_um2"
min = 10498
max = 10519
