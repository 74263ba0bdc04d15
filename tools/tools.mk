# Team tools: gatesyn synthesizes, laypnr places and routes

SYNTHESIZE = gatesyn tools/synth.tcl

# laypnr stops at whatever it would drop or guess, such as a constraint that
# names nothing. Two of its notes on the lane's timing model are expected:
# outputs that are constant until the scan chains are stitched have no arcs
# (STA-9716), and each lane's index pins are tied at the top (STA-3793).
# The kit's fast XOR and XNOR cells lack one arc group of their slow twins
# (STA-1122); that arc goes untimed at the fast corner in the flow, and
# sign-off times each corner on its own. The router cannot read the
# technology LEF's density rules for M5 (DRT-9890); density is left to
# sign-off's DRC deck. The kit's technology LEF has no antenna rules, which
# the repair after routing reports (ANT-9700). Writing the top's netlist
# renames the nets of the scan outputs (STA-3592). The top's timing view
# leaves out the setup exception through the lanes' scan inputs, which only
# makes the view stricter (LPN-0006). A route with shorts left is extracted
# all the same (RCX-0572), and the routing check judges its markers.
LAYOUT = laypnr --no-guess --allow STA-9716,STA-3793,STA-1122,DRT-9890,ANT-9700,STA-3592,LPN-0006,RCX-0572 -exit -no_splash -threads $(THREADS)

# the simulator, for the gate-level runs
SIMULATE = poppy
# $(1) file list, $(2) top, $(3) defines (+define+NAME) and plusargs
simulate = $(SIMULATE) sim -f $(1) --top $(2) --threads 4 $(3)
# netlists run with the kit's cell models and without their specify blocks
simulate_netlist = $(call simulate,$(1),$(2),-nospecify $(3))

# equivalence of the last netlist of the flow with the RTL
include tools/eqcheck.mk
