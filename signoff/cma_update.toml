include = "signoff/cma_update.limits.toml"
design = "designs/cma_update.json"

[files]
synth = "build/cma_update/1_synth.v"
odb = "build/cma_update/6_final.odb"
gds = "build/cma_update/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# A second bench of the same design, run at the top: the spare words of the
# tap banks (15, 31, 47 and 63 of each branch) filled over TAP_DATA, then
# two acquisitions of one case with no reset between them;
# singularlag also restarts and checks again within each acquisition
[[extra_bench]]
top = "cma_spare_tb"
files = ["sim/fakeram_256x64.v", "tb/cma_spare_tb.sv"]
plusargs = ["+case=warmstart", "+case=singularlag"]

[[mode]]
name = "func"
sdc = ["flow/cma_update/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cma_update/shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Every level has the same test pins. The partitions have no reset
# synchronizer to bypass, so nothing inside reads test_mode.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a pin of every level's test interface; only the top's reset synchronizer bypass uses it"

# The lanes run in lockstep, so lane 0's valid stands for all four. The
# lockstep assertion reads the other three, in simulation only.
[[allow]]
what = "unread_input"
names = ["grd1_valid", "grd2_valid", "grd3_valid"]
reason = "the four lanes' gradient words arrive in the same cycle; grd0_valid frames them all"

# Partition budgets: every data pin is registered on both sides, so the
# partition keeps 300 ps of the cycle and the top's wires take 613 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Coverage exclusions: branches that no legal input reaches

[[coverage.exclude]]
module = "cma_update_correlation"
text = ["default: begin"]
reason = "Defensive default of the state decode. The 4-bit state is only ever loaded with the nine named states, so the seven other codes never occur."
