# cma_lane_1200: the lane partition of the 1.2 GHz grade. It runs in the grade's tree
# (make grade-1200), where rtl, tb, model and tests are the released
# sources with the late change's patches, flow/cma_lane holds the grade's
# flow files and build is the grade's own build folder.
include = "signoff/cma_lane_1200.limits.toml"
design = "designs/cma_lane_1200.json"

[files]
synth = "build/cma_lane/1_synth.v"
odb = "build/cma_lane/6_final.odb"
gds = "build/cma_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/cma_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cma_lane/shift.sdc"]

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
module = "cma_lane_error"
text = ["modulus_next = (scaled[24] != scaled[23])"]
reason = "Saturation of d = (|y|^2 - R2) >> 8 to 24 bits. |y|^2 is at most 2^31 (both parts at -32768) and R2 is an entry of the normalization table, at least 24,570, so the scaled value lies between -16,387 and 8,388,511 and never leaves the 24-bit range."

[[coverage.exclude]]
module = "cma_lane_stats"
text = ["modulus_next = (scaled[24] != scaled[23])"]
reason = "The statistics unit's copy of d = (|y|^2 - R2) >> 8. |y|^2 is at most 2^31 and R2 is a table entry of at least 24,570, so the value lies between -16,387 and 8,388,511 and the 24-bit clamp never acts."

[[coverage.exclude]]
module = "cma_lane_stats"
text = ["power_sum = power_next[32]"]
reason = "Saturation of an output power sum. Each symbol adds (yI^2 + yQ^2) >> 8, at most 2^23, so the 249 symbols of a lane sum to at most 2,088,763,392, below the 32-bit full scale."
