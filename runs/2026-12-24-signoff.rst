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
