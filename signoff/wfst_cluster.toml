# Cluster top: the implementation's part of its sign-off
include = ["signoff/wfst_cluster.limits.toml", "signoff/wfst_cluster.power.toml"]
design = "design.json"
# The timing audit of a full-size level ran past its hour on a loaded machine.
patience = 3

[files]
synth = "build/wfst_cluster/1_synth.v"
def = "build/wfst_cluster/final.def"
gds = "build/wfst_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfst_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfst_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wfst_cluster/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wfst_cluster/bist.sdc"]

# The lane is hardened once and placed eight times. Its views come from its
# own layout; the memories inside it need their entries at this level too.
[[macro]]
name = "wfst_lane"
lef = "build/wfst_lane/wfst_lane.lef"
gds = "build/wfst_lane/final.gds"
lib = { slow = "build/wfst_lane/wfst_lane_slow.lib", typical = "build/wfst_lane/wfst_lane_typical.lib", fast = "build/wfst_lane/wfst_lane_fast.lib" }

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
reason = "lockup latches of the scan chains, between the top's segments and the lanes, between clocks, and where placement split a long stitch"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_awburst", "axi_awsize", "axi_wstrb"]
reason = "every burst is INCR of whole 32-byte beats with every byte written, as the interface specification fixes them"
