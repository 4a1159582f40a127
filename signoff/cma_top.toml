include = "signoff/cma_top.limits.toml"
design = "designs/cma_top.json"
# axi_clk is the chip's synchronous divide-by-2 of clk, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/cma_top/1_synth.v"
odb = "build/cma_top/6_final.odb"
gds = "build/cma_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cma_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cma_top/shift.sdc"]

[[macro]]
name = "cma_lane"
lef = "build/cma_lane/cma_lane.lef"
lib = { slow = "build/cma_lane/cma_lane_ss.lib", typical = "build/cma_lane/cma_lane_tt.lib", fast = "build/cma_lane/cma_lane_ff.lib" }

[[macro]]
name = "cma_update"
lef = "build/cma_update/cma_update.lef"
lib = { slow = "build/cma_update/cma_update_ss.lib", typical = "build/cma_update/cma_update_tt.lib", fast = "build/cma_update/cma_update_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Functional registers drive scan_out once the chains are stitched, so the
# scan ports get a budget in func too: 40% of clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the axi_clk synchronizer"
