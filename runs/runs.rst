Runs
====

Slack figures are the worst at the slow corner over func, capture and bist.
Hold, overflow and DRC are not measured before clock trees and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - bdb4686
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 19,411
     - Cell counts and the choice of ARC_LANES
   * - place-1
     - before bdb4686
     - lane / cluster
     - placement
     - -14.6 / -36.9
     - -293 / -42
     - not run
     - not run
     - not run
     -
     - Placement of both levels at 1.1 GHz
   * - place-2
     - d6c049b
     - lane / cluster
     - placement
     - +51.5 / -268.2
     - 0 / -4,334
     - not run
     - not run
     - not run
     -
     - Placement of both levels at 1.1 GHz
   * - place-3
     - 1fcd917
     - lane / cluster
     - placement
     - +49.0 / -238.3
     - 0 / -24,007
     - not run
     - not run
     - not run
     - lane 9,959
     - Placement of both levels at 1.1 GHz
   * - place-4
     - 953efe3
     - lane / cluster
     - placement
     - +3.3 / -85.3
     - 0 / -207
     - not run
     - not run
     - not run
     -
     - Placement of both levels at 1.1 GHz
   * - place-5
     - 71c429e
     - lane / cluster
     - placement
     - +3.3 / -63.5
     - 0 / -64
     - not run
     - not run
     - not run
     - lane 9,584 (cells with scan flops)
     - Placement of both levels at 1.1 GHz
   * - bench-1
     - 90a6ae2
     - cluster
     - bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench and mutants on the RTL
   * - bench-2
     - e379d64
     - both
     - bench on RTL, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench and mutants on the RTL
   * - route-lane-1
     - 6d43572
     - lane
     - routed, GDS, abstract
     - -8.0
     - -620.8
     - +11.0 (fast)
     - none (7 edges over adjusted capacity, free tracks left)
     - 0
     - 11,228 (8.49% hold buffers)
     - Clock trees and routing of both levels
   * - signoff-lane-1
     - f351a63 (layout of route-lane-1)
     - lane
     - sign-off, all checks
     - -3.9
     - -25.7
     - +10.5
     -
     - 0 router markers
     - 11,501
     - Clock trees and routing of both levels
   * - route-top-1 to route-top-3
     - 6d43572 to a866f20
     - cluster
     - global route, stopped
     -
     -
     -
     - channels (see record)
     -
     -
     - Clock trees and routing of both levels
   * - route-top-4
     - 83bed0d, lane of route-lane-1
     - cluster
     - routed, GDS
     - -166.4 (one scan path; registers 0.0)
     - -166.4
     - +21.9 (slow)
     - none
     - 0
     -
     - Clock trees and routing of both levels
   * - signoff-top-1
     - 37904b4 (layout of route-top-4)
     - cluster
     - sign-off, all checks
     - -171.2 (one shift-only path)
     - -171.2
     - -337.2 (shift only)
     -
     - 0 router markers
     - 15,321
     - Clock trees and routing of both levels
   * - signoff-2
     - 6b39412, make signoff from a clean clone
     - both
     - flow to GDS, sign-off of both levels, project checks
     - lane +20.8, top +15.1 (sign-off)
     - 0
     - lane +2.6, top -0.4 (removal, shift and capture)
     - top 4,575 edges over capacity, detailed route clean
     - 0 router markers; deck: top M4.W.3 on the lane's SRAM via pads
     - lane 11,226 (8.26% hold buffers), top 14,689
     - Sign-off of both levels from a clean checkout
   * - signoff-3
     - ec97ec3, make signoff from a clean clone
     - both
     - flow to GDS, sign-off of both levels, project checks
     - lane +24.8, top -10.7 (route not repaired)
     - lane 0, top -16.6
     - lane +8.2, top -11.4 (shift, fast)
     - top strip, 4,098 edges over capacity
     - top: 10 router markers, 2 wiring faults, 5 shorts in LVS
     - lane 11,226
     - Sign-off of both levels from a clean checkout
   * - handoff-1
     - the layouts of signoff-2, as the head rebuilds them
     - both
     - hand-off views, port timing of the cluster's view, test floor, gate-level runs
     - not run again
     -
     -
     -
     -
     -
     - Hand-off views and test floor
   * - bench-3
     - b8c90c7
     - both
     - bench on RTL, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench: the resets hang, stuck cells and requests that meet
   * - tput-0
     - 64147e9
     - lane (bench on both)
     - bench on RTL, placement
     - +28.9
     - 0
     - not run
     - not run
     - not run
     - 19,435 (synthesis)
     - Decode throughput of the lane
   * - tput-1
     - d5dfa1a (bench, mutants and coverage again at 1f0e6f9)
     - lane (bench on both)
     - bench on RTL, placement, mutants, coverage
     - +44.1
     - 0
     - not run
     - not run
     - not run
     - 19,452 (synthesis)
     - Decode throughput of the lane
   * - power-1
     - adb74bc (grid comments aside)
     - both
     - flow to GDS, sign-off drc and ir of the lane, drc of the top
     - lane +13.2, top -2.2 (flow's routed reports)
     - lane 0, top -2.2
     - lane +1.1, top -19.3 (reset inputs, shift and capture)
     - top strip, 9,279 edges over capacity
     - 0 router markers at both levels; deck: lane clean, top not finished
     -
     - Power grids of both levels
   * - strip-1
     - working tree between d51e40c and a28f4e3
     - top
     - global route, detailed route stopped
     - -20.1 after global-route repair
     -
     -
     - 14 edges over the adjusted capacity, all with free tracks
     - 740 (two M7 shorts a lower lane long), stopped
     -
     - The top's strip and route
   * - strip-2
     - 751c34e
     - top
     - global route with twice the M7 spacing
     - -127.8 after global-route repair
     -
     -
     - 3 edges over the adjusted capacity
     - not run
     -
     - The top's strip and route
   * - strip-3
     - 5bea3a9's flow without -no_timing
     - top
     - detailed route stopped
     - -44.8 after global-route repair
     -
     -
     - 53 edges over the adjusted capacity, all with free tracks
     - 1,851 (five M7 shorts a lower lane long), stopped
     -
     - The top's strip and route
   * - strip-5
     - 5bea3a9
     - both
     - flow to GDS, routed reports
     - lane +5.5, top 0.0 (flow)
     - 0
     - lane +10.7, top +2.6 (flow)
     - 0 edges without free tracks
     - 0 router markers, 0 wiring faults
     -
     - The top's strip and route
   * - strip-6
     - 5bea3a9
     - top
     - detailed route of strip-5's global route again
     -
     -
     -
     -
     - the same routed DEF
     -
     - The top's strip and route
   * - rtl-1
     - b043c70
     - both
     - flow to detailed route, stopped
     -
     -
     -
     -
     - 384 (one M7 short a lower lane long), stopped
     -
     - The top's strip and route
   * - rtl-3
     - 166d862
     - both
     - flow to GDS, routed reports, routing and floorplan checks
     - lane +9.8, top +3.0 (flow)
     - 0
     - lane +8.6, top +10.6 (flow)
     - 0 edges without free tracks
     - 0 router markers, 0 wiring faults
     -
     - The top's strip and route
   * - final-1
     - 423e97b
     - both
     - flow to GDS, project checks, sign-off checks one by one
     - lane +4.5, top 0.0 (flow); sign-off in the record
     - 0
     - lane +8.0, top +10.5 (flow)
     - 0 edges without free tracks
     - 0 router markers, 0 wiring faults; lane deck and LVS in the record
     - lane 11,237, top 15,413
     - The final layouts of 25 December
   * - ndr-1
     - uncommitted, on c575e39
     - top
     - global route, stopped
     - -115.3 (global route)
     - 
     - 
     - 19% of the die over what detailed routing can fill
     - 
     - 
     - Final-2 and the release run
   * - lane-trial-1
     - uncommitted, on c575e39
     - lane
     - flow to GDS (4 threads)
     - +9.3 (flow)
     - 0
     - +8.5 (flow)
     - 0 edges without free tracks
     - 0 router markers
     - 11,148
     - Final-2 and the release run
   * - lane-trial-2
     - uncommitted, on c575e39
     - lane
     - flow to GDS, floorplan check
     - +9.5 (flow)
     - 0
     - +12.5 (flow)
     - 0 edges without free tracks
     - 0 router markers; chain trace failed
     - 11,524
     - Final-2 and the release run
   * - final-2a
     - uncommitted, on c575e39
     - top
     - detailed route, stopped after ten iterations
     - 
     - 
     - 
     - 0 edges without free tracks
     - 740 (two M7 shorts a lower lane long)
     - 
     - Final-2 and the release run
   * - final-2
     - 733b52a
     - both
     - flow to GDS, routed reports, routing and floorplan checks, sign-off slack and electrical
     - lane +4.5, top +14.3 (flow); top sign-off 0.0
     - 0
     - lane +8.0, top +4.1 (flow); top sign-off +0.6
     - 0 edges without free tracks
     - 0 router markers, 0 wiring faults
     - lane 11,237, top 14,356
     - Final-2 and the release run
   * - release-1
     - 536fca3
     - both
     - whole ``make signoff`` from a clean checkout
     - lane +9.3, top 0.0 (sign-off); flat +13.0
     - 0
     - lane +8.1, top +0.6 (sign-off); flat +4.1
     - 0 edges without free tracks
     - 0 router markers; DRC and LVS pass at both levels
     - lane 11,237, top 14,356
     - Final-2 and the release run
   * - stitch-1a
     - bb93932 (before its last fix)
     - lane
     - flow to GDS and routed reports
     - -408.9 (a latch into ``rd_ar_addr[7]``)
     - -1,841
     - +12.2
     - 0 edges without free tracks
     - 0 router markers
     - lane 10,783
     - Hold buffers at their cause, and the top's drop in sign-off
   * - stitch-1
     - bb93932 (before its last fix)
     - cluster, on stitch-1a's lane
     - flow to GDS and routed reports
     - -269.0 (stitch-1a's latch, through the lane's view)
     - 
     - 
     - 
     - 0 router markers
     - top 14,395
     - Hold buffers at their cause, and the top's drop in sign-off
   * - final-3a
     - 8ee51f3
     - cluster
     - flow to GDS, routed reports, routing check
     - +5.5
     - 0
     - +4.1
     - 0 edges without free tracks
     - 0 router markers
     - top 13,377
     - Hold buffers at their cause, and the top's drop in sign-off
   * - ir-centre-1
     - release-1's database
     - cluster
     - the sign-off's VDD drop script run again by hand with an M7 strap over each lane's middle
     - 
     - 
     - 
     - 
     - 
     - 
     - Hold buffers at their cause, and the top's drop in sign-off
   * - final-3
     - 4301adb
     - both
     - flow to GDS, routed reports, floorplan, scan and routing checks
     - lane +13.1, top +5.5 (flow)
     - 0
     - lane +11.9, top +8.1 (flow)
     - 0 edges without free tracks
     - 0 router markers
     - lane 10,785, top 13,437
     - Hold buffers at their cause, and the top's drop in sign-off
   * - bench-23
     - 81719bd
     - both
     - the sign-off command's bench, coverage and mutants (``--only``) with the bench of review item 23
     - 
     - 
     - 
     - 
     - 
     - 
     - Hold buffers at their cause, and the top's drop in sign-off
   * - release-2
     - 4301adb
     - both
     - whole ``make signoff`` from a clean checkout
     - lane +12.7, top +2.4 (sign-off); flat +5.5
     - 0
     - lane +11.2, top +3.6 (sign-off); flat +0.3
     - 0 edges without free tracks
     - 0 router markers; DRC and LVS pass at both levels
     - lane 10,785, top 13,437
     - Hold buffers at their cause, and the top's drop in sign-off
   * - skew-1
     - a5c83aa
     - cluster, on release-2's lane
     - flow to GDS; skew and flat timing
     - +4.9 (flow, routed repair); flat +5.5
     - 0
     - +8.0 (flow); flat -0.024 at the fast corner
     - 13 edges over the adjusted capacity, all with free tracks
     - 0 router markers, in the 25th of 32 iterations
     - 
     - Lane clocks balanced at the global route
   * - skew-2
     - a5c83aa, with 10 ps more hold at the core outputs in the layout's constraints
     - cluster, on release-2's lane
     - flow to GDS; skew and flat timing
     - 0.0 (a lockup latch, flow)
     - 0
     - +8.1 (flow); flat -1.554 at the fast corner
     - 
     - 0 router markers, in the 3rd of 32 iterations
     - 
     - Lane clocks balanced at the global route
   * - skew-3
     - 9127514
     - cluster, on release-2's lane
     - flow to GDS; skew, flat timing at the fast corner in func and capture
     - +25.1 (flow)
     - 0
     - +8.1 (flow); flat +6.281
     - 11 edges over the adjusted capacity, all with free tracks
     - 0 router markers, in the 25th of 32 iterations
     - 
     - Lane clocks balanced at the global route
   * - release-3
     - 44c9432
     - both
     - ``make signoff`` from a clean checkout, stopped in the lane's sign-off
       once skew-2 had shown the flat hold miss; its top flow repeated skew-1
       iteration for iteration
     - 
     - 
     - 
     - 
     - 
     - 
     - Lane clocks balanced at the global route
   * - release-4
     - 9127514
     - both
     - whole ``make signoff`` from a clean checkout, 162 minutes
     - lane +12.7, top 0 at a borrowing lockup latch (sign-off); flow lane
       +13.1, top +25.1; flat +24.7
     - 0
     - lane +11.2, top +5.0 (sign-off); flat +6.3
     - 11 edges over the adjusted capacity, all with free tracks
     - 0 router markers (the top's in the 25th of 32 iterations); DRC and
       LVS pass at both levels
     - lane 10,785, top 13,388
     - Lane clocks balanced at the global route
   * - ports-1
     - a1402e8, on release-4's views
     - cluster
     - the view against the flat port timing (``make abstract-timing``)
     - 
     - 
     - 
     - 
     - 
     - 
     - Track gaps over the lower lanes
   * - route-1
     - uncommitted, on 64b267d
     - cluster, from release-4's global route
     - detailed route with the upper lanes' nets routed first, stopped
     - 
     - 
     - 
     - 
     - 1,481 markers, all M7 shorts, from the 3rd to the 11th iteration
     - 
     - Track gaps over the lower lanes
   * - gaps-1
     - uncommitted, on 64b267d
     - cluster, from release-4's tree
     - flow to the routed level; sign-off slack and electrical
     - 0 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 
     - 0 router markers, in the 5th iteration after the first start
     - 
     - Track gaps over the lower lanes
   * - gaps-2
     - uncommitted, as 98dbe5b
     - cluster, from release-4's tree
     - flow to the routed level; sign-off slack and electrical
     - +17.9 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 6 edges over the adjusted capacity, all with free tracks
     - 0 router markers, in the 5th iteration after the first start
     - 
     - Track gaps over the lower lanes
   * - gaps-3
     - uncommitted, as 8cc2cc4
     - cluster, from gaps-2's global route
     - flow to the routed level; sign-off slack and electrical
     - +17.9 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 6 edges over the adjusted capacity, all with free tracks
     - 0 router markers, in the 5th iteration after the first start
     - top 13,267
     - Track gaps over the lower lanes
   * - gaps-4
     - uncommitted, gaps-3 with 40% of M7 in reserve (4 threads)
     - cluster, from release-4's tree
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - 741 markers, all but one M7 shorts, from the 5th to the 12th iteration
     - 
     - Track gaps over the lower lanes
   * - release-5
     - 5390093
     - both
     - whole ``make signoff`` from a clean checkout, 131 minutes
     - lane +12.7, top +17.9 (sign-off); flow lane +13.1, top +26.4; flat
       +26.4
     - 0
     - lane +11.2, top +4.7 (sign-off); flow top +8.1; flat -4.6 at the AXI
       write-data outputs
     - 6 edges over the adjusted capacity, all with free tracks
     - 0 router markers (the top's in the 5th iteration after the first
       start, the same DEF as gaps-3); DRC and LVS pass at both levels
     - lane 10,785, top 13,267
     - Track gaps over the lower lanes
   * - repair-1
     - df04422
     - both
     - flow to GDS and views from a clean clone, then the sign-off
       command's ``slack`` and ``electrical`` on the top
     - lane +17.4 (flow); top +35.7 (sign-off), +43.1 (flow); flat +35.5
     - 0
     - lane +12.2 (flow); top +2.9 (sign-off), +4.1 (flow); flat -5.1 at
       the AXI write-data outputs
     - 0 edges over the adjusted capacity
     - 0 router markers (the top's after 22 iterations at 749 to 752);
       slew 173 pins over at SS
     -
     - RTL repairs of the counters, error lines and score port
   * - drive-1
     - uncommitted, on 3841b96
     - both
     - top's detailed route, stopped at its 18th iteration
     - lane +20.2 (flow)
     - 0
     - lane +9.0 (flow)
     -
     - 1,493 M7 shorts from the 7th iteration on
     -
     - RTL repairs of the counters, error lines and score port
   * - release-6
     - e54c88a
     - both
     - whole ``make signoff`` from a clean checkout, 94 minutes
     - lane -2.0 at one input, top +15.4 (sign-off); flow lane -2.5, top
       +23.9; flat +8.4
     - lane -2.0 (sign-off)
     - lane +13.1, top +3.3 (sign-off); flow top +8.1; flat -8.9 at the AXI
       read-address outputs, -6.4 in shift
     - 6 edges over the adjusted capacity, all with free tracks
     - 0 router markers (the top's in the 28th iteration, after 19 at 746);
       DRC and LVS pass at both levels
     - lane 10,956, top 14,166
     - RTL repairs of the counters, error lines and score port
   * - exp25b
     - uncommitted, on 3669ea4
     - both
     - routed, sign-off's electrical check of the top
     - lane +24.1, top +36.0 (flow)
     - 0
     - lane +7.8, top +0.3 (flow)
     - 2 gcell edges short of free tracks
     - 0 router markers; slew 72 pins over at SS
     -
     - Half a line after a flush, the repairs' layout, and release-7
   * - main25c
     - uncommitted, on 3669ea4
     - both
     - routed, sign-off's slack and electrical checks (lane), electrical
       (top)
     - lane +13.7 (sign-off); flow lane +14.1, top +6.4
     - 0
     - lane +11.8 (sign-off); flow top +6.7
     -
     - 0 router markers; slew 64 pins over at SS; no buffer on ``trst_n``
     -
     - Half a line after a flush, the repairs' layout, and release-7
   * - main25d
     - uncommitted, the settings of bc1aae9
     - top
     - routed, sign-off's slack and electrical checks
     - +10.6 (sign-off), +9.6 (flow)
     - 0
     - -0.011 at one register (sign-off), +5.2 (flow)
     - 1 gcell edge short of free tracks
     - 0 router markers; slew 21 pins over at SS
     -
     - Half a line after a flush, the repairs' layout, and release-7
   * - main25e
     - uncommitted, the settings of 46145f7 without bd92f9f
     - top
     - routed, sign-off's slack and electrical checks and IR check alone
     - +14.1 (sign-off), +19.2 (flow)
     - 0
     - +1.4 (sign-off), +8.1 (flow)
     - 0 gcell edges short of free tracks
     - 0 router markers; slew 1 pin over at SS; no buffer on ``trst_n``
     -
     - Half a line after a flush, the repairs' layout, and release-7
   * - main25f
     - uncommitted, the settings of 95f5b62
     - top
     - routed, sign-off's slack and electrical checks, flat analysis
     - +44.8 (sign-off), +37.1 (flow)
     - 0
     - +4.5 (sign-off), +8.0 (flow); flat +7.0
     - 0 gcell edges short of free tracks
     - 0 router markers (after 19 iterations at 888); slew 2 pins over
     - top 14,032
     - Half a line after a flush, the repairs' layout, and release-7
   * - release-7
     - 95f5b62
     - both
     - whole ``make signoff`` from a clean checkout, 86 minutes
     - lane +13.7, top +44.8 (sign-off); flow lane +14.1, top +37.1; flat
       +36.1
     - 0
     - lane +11.8, top +4.5 (sign-off); flow lane +11.2, top +8.0; flat +4.3
     - 0 gcell edges short of free tracks
     - 0 router markers (the top's in the 25th iteration, after 19 at 888);
       DRC and LVS pass at both levels; slew 2 pins over at SS, TT and FF
     - lane 11,118, top 14,032
     - Half a line after a flush, the repairs' layout, and release-7
