# Team tools: gatesyn synthesizes, laypnr places and routes

SYNTHESIZE = gatesyn tools/synth.tcl

# laypnr stops at whatever it would drop or guess, such as a constraint that
# names nothing. Two of its notes on the lane's timing model are expected:
# outputs that are constant until the scan chains are stitched have no arcs
# (STA-9716), and each lane's index pins are tied at the top (STA-3793).
LAYOUT = laypnr --no-guess --allow STA-9716,STA-3793 -exit -no_splash -threads $(THREADS)

# the simulator, for the gate-level runs
SIMULATE = poppy
