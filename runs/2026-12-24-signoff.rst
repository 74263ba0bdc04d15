Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` rebuilds both levels from a
fresh clone, with an empty ``build/``, through synthesis, layout, the GDS
merge, the lane's views and the hand-off folder, runs the sign-off command on
the lane and then on the top, and then the project's own checks: floorplan
and scan, the targets on the routed levels, static IR drop, flat timing and
skew, the scan shift, BIST and reset simulations of the final netlists, and
the test-floor descriptions.

signoff-2: make signoff at 6b39412
----------------------------------

The clone lay under ``/tmp``, where the lock of the limits is not found, so
``lock`` printed N/A at both levels; the next run was made from a clone beside
the project. The whole target took 151 minutes on 15 cores with nothing else
running; the layout of both levels took about an hour of it, the lane's
sign-off 41 minutes and the top's 77.

The lane (``SIGNOFF FAIL wfst_lane``, 19 passed):

::

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 10 pins over; worst rebuffer3256/A 0.3401 ns (at most 0.32), rebuffer3251/A 0.3401 ns (at most 0.32)
   FAIL  slack        72 of 73 items passed
           fail pending/setup/*/SS: nothing fails under the pending row wfst_lane:slack:setup/*/SS: remove the row
   FAIL  exceptions, clocks, constrained, sdc, record
           fail pending/*: nothing fails under the pending row ...: remove the row
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 1.1454 % (at most 1), 8.02 mV at clkbuf_leaf_227_core_clk (134.352, 140.67)
   figures: synth_cells=48025 die_area_um2=34708 cell_area_um2=11226 power_mw=98.196 setup_slack_ns=0.020837
            hold_slack_ns=0.002615 bench_arcs_per_cycle=2.99

Setup and the timing audit, which had run past their time in signoff-lane-1,
passed, so five pending rows only needed removing. The ten slew misses are
the inputs of nine inverters and one more cell on a net that an INVx1 of the
repair on extracted wires drives; the layout's own extraction had read no
pin over a limit, so the layout now keeps a tenth of the slew limit in hand.

The top (``SIGNOFF FAIL wfst_cluster``, 19 passed):

::

   ERROR equiv        error run: [[inserted]] ports: wfst_lane/scan_in* matches no port of the final netlist
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 9286 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                at (380.14, 238.40) in wfst_cluster, ... ; stock blocks have none
   FAIL  slack        88 of 92 items passed
           fail removal/shift/FF: -0.000435 ns (at least 0), core_rst_n to u_test.u_core_reset.meta_q$_DFF_PN0_/RESETN
           fail removal/capture/FF: the same
   FAIL  constrained  30 of 33 items passed
           fail crossings/func: core_clk to reg_clk: no bound on the paths to u_regs.hold_addr[4]$_DFF_P_/SI
   OPEN  electrical   fail slew/func/SS: 1780 pins over; worst scan_lockup_out_47/D 0.5749 ns (at most 0.32)
   OPEN  ir           fail drop/VDD: 4.8114 % (at most 2); fail drop/VSS: 6.9266 % (at most 2), at g_lane[4].u_lane
   OPEN  rtl, levels, goals
   PASS  size, structure, placement, design, bench, coverage, crossings, grid, gatesim, macros,
         parasitics, power, corners, lvs, mutants, routing, exceptions, clocks, sdc
   figures: synth_cells=51730 power_mw=807.63 setup_slack_ns=0.015067 hold_slack_ns=-0.000435

What each miss was and what was done:

- ``equiv``: the ``[[inserted]]`` list takes only the level's own ports, and
  the pattern for the lanes' scan inputs stopped the check. Without it the
  check ran (``--only equiv``, 191 s, on the same layout) and failed only on
  the 64 lane scan inputs that the layout moves from the ports to the ends of
  the top segments. That cannot be listed, so the row is a tool row; the
  project's equivalence proof of the routed top, with ``scan_en`` held low,
  stands in.
- ``drc``: every marker is an edge of an M4 pad, 0.216 by 0.096 um, of the
  lane's two-cut vias from its SRAMs' M4 supply rails to its M5 straps
  (cell ``VIA_via4_5_216_96_2_1_250_58``). In the lane's own run the SRAMs
  are taken as their LEF pins, the pad merges with its rail, and the deck
  passes; at the top the deck reads the SRAMs inside the lane's GDS as empty
  cells. A tool row, with the project's check ``make sram-pads`` standing in:
  all 5,546 such pads of the lane lie inside an M4 rail of their net.
- ``slack``: the removal check of the core reset's first synchronizer stage,
  timed as a plain input in shift and capture, missed by 0.435 ps at the
  fast corner. The layout's own constraints timed the resets only as
  asynchronous inputs, so repair never saw that check; they now time them as
  shift and capture do.
- ``constrained``: the top's scan inputs had been released from setup outside
  shift at 6b39412, which also released ``scan_in[0]``'s path into the
  register-port flop that begins its segment, a crossing into ``reg_clk``. In
  func, capture and bist the scan inputs now keep that crossing's bound, which
  the clean-checkout layout meets by 368.5 ps.
- ``ir``: the upper lanes take their current through M7 from the M8 and M9
  groups at the bump pitch. M8 is now a mesh of both rails (one 1.6 um line of
  each every 9.6 um); the project's own analysis of the placed top read VSS
  6.34% before and 2.87% after.
- ``electrical``: the long M7 wires over the lanes, where no repeater can
  stand; open.

The project's checks after the two sign-off runs:

::

   PASS  check-floorplan (placed): lane 21 passed, cluster 19 passed
   FAIL  targets: hold buffers, lane: 11627 hold buffers, 927.3 of 11225.9 um2 of cells (8.26%), under 7%;
                  the routed top's targets did not run after the lane's miss
   FAIL  ir-drop: lane decode 1.54% (listed), cluster decode 6.35% (listed), cluster shift 2.60% (listed);
                  lane shift 0.79% passes but was still listed
   FAIL  flat-timing: every mode and corner met (worst setup +26.0 ps slow, hold +4.5 ps fast);
                  five rows still listed
   FAIL  skew: core skew 117.9 ps (slow) and 56.6 ps (fast) over 163,220 sinks, within 120 ps;
                  the slow row still listed
   PASS  scan-sim: 8 lane chains of 2,218 to 2,219 flops, 64 top chains of 2,547 to 2,549
   PASS  bist-sim: 10,250 cycles at the lanes, 10,715 through the TAP
   PASS  reset-sim, test-floor

The pending rows were then brought to these figures (ec97ec3), and the lane's
hold-buffer share, which the routed level is the first to show, was listed.

signoff-3: make signoff at ec97ec3
----------------------------------

The same target from a clone beside the project, so that the lock was
compared (it passed at both levels), after the changes that signoff-2 called
for: the layout tool's own commands moved into tool steps, the scan-input and
reset constraints, the top's M8 mesh, the lane's 288 ps slew aim and the
tool rows. The machine also ran the experiments below, so the stages that
end at a time limit saw a loaded machine.

The lane routed with no marker and its sign-off (``SIGNOFF FAIL wfst_lane``,
25 passed) failed on two items alone:

::

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 76 pins over; worst rebuffer3564/A 0.3731 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed
           drop/VDD pass 0.78129 % (at most 1), 5.47 mV at clkbuf_leaf_201_core_clk (51.57, 148.23)
           drop/VSS pass 0.74086 % (at most 1), 5.19 mV at clkbuf_leaf_340_core_clk (40.014, 45.36)
           fail pending/drop/VDD: nothing fails under the pending row wfst_lane:ir:drop/VDD: remove the row
   PASS  lock, placement, size, grid, structure, design, bench, coverage, crossings, equiv, lvs,
         parasitics, corners, slack, macros, routing, drc, gatesim, mutants, power, exceptions,
         constrained, clocks, sdc
   figures: synth_cells=48161 cell_area_um2=11226 power_mw=98.476 setup_slack_ns=0.024771
            hold_slack_ns=0.008197

The 76 pins are the scan_en tree: an INVx1 drives eight inverters, four of
them INVx4. The routed repair holds scan_en low, so it never saw them; with
the layout's own constraints, which leave scan_en free, the routed lane read
121 pins over 288 ps (worst 381 ps). A last routed round with scan_en free,
no hold repair and a setup aim far below zero took them to none on that
database (setup +20.0 ps, no router marker), and the flow now ends the lane
with that round (12c1567). On the head's lane, built from a clean clone,
``signoff run --only electrical,slack,ir`` then passed electrical (25 of 25)
and slack (72 of 72). The lane's whole sign-off has not run on it.

The top did not route. Detailed routing stopped at its 40-minute limit with
1,856 violations, 1,853 of them M7 shorts, that had not changed for 14
iterations; the last mending left 10 markers (five shorts the height of a
lower lane, on M7) and 2 wiring faults, and the repair on extracted wires
declined a route that far from closing, so the top's timing was not
repaired after routing. Its sign-off (figures in the run table) shows what
that costs: setup -10.7 ps on a score-ingress clock-gate enable, hold
-11.4 ps in shift at the fast corner, and the test-control nets to the lanes
at up to 2.85 ns of slew.

To see whether the M8 mesh had taken M7's room, the same top was run again
without it (experiment, stopped after 15 minutes of detailed routing): its
route went the same way, about 1,500 M7 shorts after seven iterations. The
mesh's vias lie inside the M7 straps (7 by 21 cuts in 0.544 by 1.6 um), so
they take no M7 track. The top's route is marginal: of six routes of this
floorplan, route-top-4 and signoff-2 closed, the CI build at 36262c6 left 17
markers, and signoff-3, the experiment and the head's build (below) did not
close. Global routing puts the congestion in the top strip, up to 169% near
(434.3, 58.1) um, where the strip meets the lower lanes' pins, and on M7
over the lower lanes.

The head's lane, with the changes above (12c1567), passed ``signoff run
--only electrical,slack,ir``: electrical 25 of 25, slack 72 of 72, and IR
drop VDD 0.78% and VSS 0.74% (its ``ir`` check failed only on the pending
row of the drop, which that lane no longer needed). Of the lane's sign-off,
all else had passed in signoff-3 on the lane before the last routed round.

The top's sign-off in signoff-3, on its unrepaired route:

::

   FAIL  slack        79 of 90 items passed
           fail setup/func/SS: -0.010664 ns, score_valid to u_score.u_ingress.u_main_gate.u_icg/ENA
           fail hold/shift/FF: -0.011414 ns, scan_in[5] to u_sched.relay_frame_cycles[4]$_DFF_P_/SI
   OPEN  electrical   fail slew/func/SS: 2603 pins over; worst g_lane[7].u_lane/test_bist_mode 2.85 ns
   OPEN  ir           fail drop/VDD: 4.6656 % at g_lane[7].u_lane (690.174, 347.165)
                      fail drop/VSS: 4.2869 % at g_lane[0].u_lane (95.31, 151.173)
   OPEN  equiv, rtl   fail macros: 64 of 6304 macro inputs differ: g_lane[7].u_lane/scan_in[0], ...
   FAIL  lvs          fail shorts: 5 shorts: _024519_ to net30040, _023582_ to net12188, ...
   FAIL  routing      4 of 10 items passed
   PASS  lock, constrained, sdc, clocks, exceptions, power, corners, mutants, ...

The rest of signoff-3's top (``SIGNOFF FAIL wfst_cluster``, 18 passed):
``drc`` failed M4.W.3 (9,390 markers, the lane's SRAM via pads as in
signoff-2) and one M3 corner spacing in the strip at (438.58, 34.16), beside
an unmended router marker; ``crossings`` found one crossing that signoff-2's
layout did not show, ``reg_rst_n`` to ``u_test.u_reg_reset.out_q`` in func
and bist, the register reset's twin of the listed ``core_rst_n`` bypass
entry, which the configuration will need when the reset change returns.
The project's checks that followed read, on that layout: the top's own IR
analysis 2.41% at 1.25 times peak decode and 1.34% in shift (6.35% and 2.60%
with M8 groups), the lane's 1.41% and 0.79%; flat hold -6.4 ps (func) and
-9.6 ps (shift) at the fast corner and core skew 132.5 ps at the slow
corner, both from the unrepaired route; hold buffers 7.88% of the lane and
8.51% of the top; scan, BIST (10,715 cycles through the TAP), reset and
test-floor runs passed as in signoff-2.

With the M8 mesh the ground drop fell from 6.93% to 4.29% and the worst of
both rails moved into the lanes; the removal check and the scan inputs'
crossing bound passed, and the equivalence and RTL checks now run and fail
only on the 64 rewired lane scan inputs.

The head: back to the layouts of signoff-2
------------------------------------------

The build of 12c1567 from a clean clone, whose lane passed as above, had
about 16,000 violations in the top's detailed route after 26 minutes of it,
on every layer of the strip (global routing: 10,115 edges over capacity),
and was stopped. Since the top's route did not close with any of these
changes, the head
(67acc47) holds back the M8 mesh, the lane's slew aim and last routed round,
and the layout's timing of the resets. Its flow then differs from that of
signoff-2 only by the tool steps, which run the same commands, and by the
scan inputs' constraints in func, capture and bist, which the layout does
not read. Built from a clean clone, the lane's routed DEF and slow timing
view, and the top's placement, clock trees and global route, came out equal
to signoff-2's byte for byte, and the top routed with no marker again; so
the figures of signoff-2 stand for the head's layouts, except where the
changed constraints change a check (the crossing bound of the scan inputs).

The pictures ``runs/wfst_lane_routed.png`` and ``runs/wfst_cluster_routed.png``
are of the head's rebuild, that is of signoff-2's routed layouts. On that
rebuild the checks of ``make ci`` that follow the flow ran as CI runs them:
the routed reports, the floorplan and routing checks, ``sram-pads``, the
sign-off command's early checks of both placed levels (constraints,
exceptions and taps pass, the scan inputs' crossing included) and the
equivalence of each level's synthesized and final netlists with its RTL.
