include = ["signoff/tfs_top.limits.toml", "bumps/tfs_top_sources.toml"]
design = "design.json"

# the top after the metal-only round on its routed database (make top-eco), with the lanes of the
# lane's repair round (make lane-eco); -D final=build/tfs_top judges the routed top before it
[vars]
final = "build/tfs_top/eco"
lane = "build/tfs_lane/eco"

[files]
synth = "build/tfs_top/1_2_yosys.v"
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
scheme = "synchroniser"
from = ["bist_done_all*"]
reason = "memory test done from the core into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_spine.bist_fail*"]
reason = "fail flags taken into the TAP only while its done synchroniser reads 0, and held while it reads 1; a core reset between the synchroniser's two stages clears them before the edge that holds them, so one capture can read done with the cleared flags, which the ECO of signoff/tfs_top_eco.toml closes"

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
