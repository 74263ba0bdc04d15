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

# Each chain runs from scan_in through its lane, as in the RTL, and then
# through the top's segment to scan_out, so only the scan outputs change.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, between the lanes and the top's segments, between clocks, where placement split a long stitch and where a chain steps between clock leaves more than 24 um apart"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_awburst", "axi_awsize", "axi_wstrb"]
reason = "every burst is INCR of whole 32-byte beats with every byte written, as the interface specification fixes them"

# clock-domain crossings, as the top's description gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.request", "u_test.g_column[*].done_q", "u_test.g_column[*].fail_q", "u_test.start_toggle"]
reason = "the register port's four-phase request and acknowledge, the lanes' BIST done and fail flags, and the BIST start toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_we", "u_regs.hold_wdata"]
to = ["u_regs.core_addr", "u_regs.core_we", "u_regs.core_wdata"]
reason = "a register access is held in reg_clk until its acknowledge and taken into core_clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.reg_rdata"]
reason = "read data are held in core_clk until the request falls and taken into reg_clk when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_test.u_core_reset.meta_q", "u_test.u_core_reset.sync_q"]
modes = ["func", "bist"]
reason = "the core reset's synchronizer: asynchronous assertion, two-stage release"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_test.u_reg_reset.meta_q", "u_test.u_reg_reset.sync_q"]
modes = ["func", "bist"]
reason = "the register reset's synchronizer: asynchronous assertion, two-stage release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_test.u_core_reset.out_q"]
modes = ["func", "bist"]
reason = "the reset bypass selects the pin at the synchronizer's output register only in shift and capture; in func and bist the constraints hold the select low, so the register takes the synchronized reset"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_test.u_reg_reset.out_q"]
modes = ["func", "bist"]
reason = "the reset bypass selects the pin at the synchronizer's output register only in shift and capture; in func and bist the constraints hold the select low, so the register takes the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["regs_reset_n"]
reason = "the register block's core reset enters reg_clk only through the two-stage synchronizer that tells the register port that the core is up"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP controller, instruction register and test-control register asynchronously, as 1149.1 requires with TCK stopped; the integration notes release it with TMS high or TCK stopped"
