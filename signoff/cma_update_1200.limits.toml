# cma_update_1200: the update partition of the 1.2 GHz grade, placed once
kind = "block"
kit = "asap7"
# twice the partition's planned 20,000 cells: a ceiling that allows for synthesis settings
cells = 40000

[limits]
# the partition's share of the 3% static drop; the top holds 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 0.6 mW for each 64x28 at 1.06 GHz, scaled with the clock to 1.2 GHz
[power]
macro_mw.fakeram7_64x28 = 0.68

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

# the released outline, 58.59 x 58.59 um, kept so that the top floorplan stands
[[goal]]
figure = "die_area_um2"
min = 3429.4
max = 3436.2
