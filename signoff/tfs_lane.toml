include = "signoff/tfs_lane.limits.toml"
design = "designs/tfs_lane.json"

# the lane after the repair round on its routed database (make lane-eco); -D final=build/tfs_lane
# judges the routed lane before it
[vars]
final = "build/tfs_lane/eco"

[files]
synth = "build/tfs_lane/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfs_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tfs_lane_bist.sdc"]

# port budgets of the partition, derived from the top's by the spine's wire delay or by half a
# period (Kaitaia-TFS design plan, Timing budgets)
[[timing.port]]
name = ["pix*"]
input_ns = [0.0, 0.437]
output_ns = [0.0, 0.437]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["stk*"]
input_ns = [0.0, 0.532]
output_ns = [0.0, 0.532]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "rpt*", "prm*", "cfg*", "sts*", "bist*"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into four chains after global placement"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls that change only between tests and are held by case analysis in every mode"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.0

[[allow]]
what = "unread_input"
names = ["prm_plane[2]"]
reason = "the lane keeps four parameter sets, chosen by the plane number modulo four, so the top bit of prm_plane selects nothing inside the lane"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchroniser to bypass, since its reset comes registered from the spine, so test_mode is a port of the common test interface that the lane does not read"

[[retimed]]
registers = ["u_decimator.decimated*", "u_decimator.pair_line*", "u_correlator.u_coarse.mark_column*", "u_correlator.u_coarse.mark_row*", "u_correlator.u_fine.mark_column*", "u_correlator.u_fine.mark_row*"]
reason = "synthesis maps these shift arrays as memories and then back to flip-flops merged four or five words to a row, so their flip-flops carry names of the RTL that belong to other bits"
