include = ["signoff/tfs_top.limits.toml", "bumps/tfs_top_sources.toml"]
design = "designs/tfs_top_eco.json"

# the top after the TAP's MBIST_STAT ECO (make top-tap-eco) on the repaired top of
# signoff/tfs_top.toml, with the lanes of the lane's repair round, against the patched RTL and
# its synthesis
[vars]
final = "build/tfs_top/tap"
lane = "build/tfs_lane/eco"

[files]
synth = "build/tfs_top/tap/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfs_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tfs_top_bist.sdc"]

[[macro]]
name = "tfs_lane"
lef = "build/tfs_lane/views/tfs_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "build/tfs_lane/views/tfs_lane_slow.lib", fast = "build/tfs_lane/views/tfs_lane_fast.lib", typical = "build/tfs_lane/views/tfs_lane_typical.lib" }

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
reason = "scan flip-flops of the top are swapped in and stitched into two chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "outside resets, each synchronised by two flip-flops in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous reset of the TAP flip-flops, which must act while TCK is stopped"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls that change only between tests and are held by case analysis in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_request*", "u_regs.readback_seen*"]
reason = "configuration copy request and read-back acknowledge from the APB side into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_ack*", "u_regs.copy_ask*", "u_regs.cfg_valid*", "u_regs.readback_toggle*", "u_regs.event_level*"]
reason = "copy acknowledge, snapshot request, shadow loaded, read-back toggle and stretched lane events from the core into the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_*"]
reason = "configuration snapshot held while the copy request is high, taken by the core after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "read-back set held until acknowledged, copied on the APB side after the read-back toggle synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_mode*", "u_tap.bist_start*"]
reason = "memory test mode and start from the TAP into the core"

[[crossing]]
scheme = "qualified"
from = ["bist_done_all*"]
to = ["u_tap.done_held*"]
reason = "memory test done taken into the TAP beside the fail flags, only while the done synchroniser reads 0; MBIST_STAT shows done only when both the synchroniser and this copy read 1"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done_all*"]
reason = "memory test done from the core into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_spine.bist_fail*"]
reason = "fail flags taken into the TAP at every TCK edge until done is shown, and held while it is; done is shown only when a copy of the core's done taken at the same edge as the flags is set, and the core clears done a core cycle before the flags on a core reset, while a new run or the end of bist mode clears them eleven core cycles after a TCK edge or trst_n fall, so a held copy shown with done is that run's"

# the memories lie inside the lanes, whose power is their own sign-off run's, taken for each
# copy; they are no macros of the top's layout
[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words and paddr bits 1:0 are ignored, as the port table of the interface document states"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable field lies above bit 15: the writable fields are CTRL[1:0], GAIN[8:0], MINSCORE[7:0] and STATUS[15:0], write one to clear, and STATUS[17:16] are read-only"

# the ECO adds a flip-flop on TCK and four cells beside the done synchroniser, and routes alone
# the nine nets that they touch, the TCK leaf net and the TAP's reset net among them
[frozen]
start = "build/tfs_top/eco/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["u_tap.done_held*"]
reason = "u_tap.done_held is the ECO's new flip-flop, a sink of the TCK tree"

# the ECO's own bounds: its five cells, no cell of the routed top moved, resized or removed, and
# only the nets that the new cells touch routed again
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9
