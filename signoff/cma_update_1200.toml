# cma_update_1200: the update partition of the 1.2 GHz grade. It runs in the grade's tree
# (make grade-1200), where rtl, tb, model and tests are the released
# sources with the late change's patches, flow/cma_update holds the grade's
# flow files and build is the grade's own build folder.
include = "signoff/cma_update_1200.limits.toml"
design = "designs/cma_update_1200.json"

[files]
synth = "build/cma_update/1_synth.v"
odb = "build/cma_update/6_final.odb"
gds = "build/cma_update/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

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

# Partition budgets (Specification, "The 1.2 GHz grade"): the partition
# keeps 242 ps of an input path and 186 ps of an output path, each its
# cells, the 30 ps port-skew limit and the OCV over its own insertion
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.561]
output_ns = [0.0, 0.617]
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
