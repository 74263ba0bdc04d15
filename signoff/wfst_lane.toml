# Lane partition: the implementation's part of its sign-off
include = "signoff/wfst_lane.limits.toml"
design = "designs/wfst_lane.json"
# The timing audit of a full-size level ran past its hour on a loaded machine.
patience = 3

[files]
synth = "build/wfst_lane/1_synth.v"
def = "build/wfst_lane/final.def"
gds = "build/wfst_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfst_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfst_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wfst_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wfst_lane/bist.sdc"]

# Port budgets of the lane, as the constraints derive them. Every functional
# port is registered next to its pin, so the top's wire across the channels
# takes 70% of the cycle; the scan chain ends take half of it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where placement split a long stitch and where a chain steps between clock leaves more than 24 um apart"

[[allow]]
what = "unread_input"
names = ["rd_r_last"]
reason = "the lane counts the beats of every burst that it asked for, so the AXI last flag carries nothing new; the port stays so that the top broadcasts the R channel whole"
