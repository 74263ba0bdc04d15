# Greenfield-WFST lane partition: the specification's limits.
# One hardened layout, instantiated eight times by wfst_cluster.
kind = "block"
kit = "asap7"

# Ceiling: twice the lane's planned size of 34,000 cells.
cells = 68000

[limits]
# Static drop budget of the lane (block pins to cells). The cluster
# holds 2.0%, so that the two levels together stay within 3%.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock: 1.1 GHz functional, at-speed capture and BIST.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
