include = ["signoff/cma_top.limits.toml", "signoff/cma_top.bumps.toml"]
design = "designs/cma_top.json"
# Time-outs three times a partition's, for the top's longer runs
patience = 3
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
gds = "build/cma_lane/6_final.gds"
lib = { slow = "build/cma_lane/cma_lane_ss.lib", typical = "build/cma_lane/cma_lane_tt.lib", fast = "build/cma_lane/cma_lane_ff.lib" }
report = "build/signoff/cma_lane/report.json"

[[macro]]
name = "cma_update"
lef = "build/cma_update/cma_update.lef"
gds = "build/cma_update/6_final.gds"
lib = { slow = "build/cma_update/cma_update_ss.lib", typical = "build/cma_update/cma_update_tt.lib", fast = "build/cma_update/cma_update_ff.lib" }
# Named, since the update partition's run on the patched sources lies
# beside this one under build/signoff and is the newer.
report = "build/signoff/cma_update/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# A second bench of the same top: the spare words of the tap banks (15, 31,
# 47 and 63 of each branch) filled over TAP_DATA, then two acquisitions of
# one case with no reset between them; singularlag also restarts and checks
# again within each acquisition
[[extra_bench]]
top = "cma_spare_tb"
files = ["tb/cma_spare_tb.sv"]
plusargs = ["+case=warmstart", "+case=singularlag"]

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

# Each chain passes from the top's clk segment to its axi_clk segment
# through a lockup latch that holds the last clk stage through the high phase.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the clk and axi_clk segments of each chain"

[[allow]]
what = "constant_output"
names = ["eq_addr[6]", "eq_addr[7]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "tap addresses are 16 * branch + k, at most 63; the AXI responses are OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb"]
reason = "no writable register field lies above bit 27, and every write is a whole word, so the strobes are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the axi_clk synchronizer"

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

[[coverage.exclude]]
module = "cma_update_correlation"
text = ["default: begin"]
reason = "Defensive default of the state decode. The 4-bit state is only ever loaded with the nine named states, so the seven other codes never occur."

[[coverage.exclude]]
module = "cma_top_regs"
text = ["if (start_answered) begin"]
reason = "Wait arm of T_WAIT_START. The sequencer answers a START toggle at the next clk edge, half an axi_clk cycle later. After a reset the slave performs its first write at least two axi_clk edges after it leaves reset, when the partitions already run, so the answer is always there in the first cycle of the state. A reset in that cycle clears the slave before the arm is taken."
