Hold buffers at their cause, and the top's drop in sign-off
===========================================================

This record covers the session after release 1.0: where the hold buffers of
both levels came from, the two changes that removed most of them (final-3),
and the cause of the top's IR-drop failure in sign-off. Layouts ran at eight
threads in a worktree of their own.

Where the lane's hold buffers were
----------------------------------

Release-1's lane had 10,579 hold buffers (7.55% of the cell area). Each chain
of hold buffers was followed from the cell that drives it to the pins that
it feeds:

.. list-table:: Hold buffers of release-1's lane by what they feed
   :header-rows: 1

   * - driven by
     - feeding
     - buffers
   * - a scan flop's output
     - the next flop's scan input
     - 6,724
   * - an input port's buffer (BUFx2, BUFx4)
     - a port register's data input
     - 1,893
   * - an inverter
     - the second input of a gate
     - 964
   * - the BIST multiplexers (OAI22)
     - SRAM inputs
     - about 600
   * - others
     -
     - about 400

Run record *Final-2 and the release run* put most of them on the SRAM
inputs; that was wrong. Almost two thirds sat on scan stitches, 6,724
buffers on 6,559 of the lane's 17,747 stitches. A typical one, at the fast
corner with the clocks propagated::

   124.4 ^ u_frontier.g_entry[0].entry_q[79]$_DFF_P_/CLK   (behind u_frontier.g_entry[0].u_gate)
   166.5 v u_frontier.g_entry[0].entry_q[79]$_DFF_P_/QN
   187.9 v hold12658/Y (BUFx4_ASAP7_75t_R)
   155.2 ^ u_cache.s2_request_q[26]$_DFF_P_/CLK            (no clock gate, six levels)
     8.0   clock uncertainty
    -4.3   clock reconvergence pessimism
     9.4   library hold time
    19.7   slack (MET)

The two flops are neighbours in the serpentine of placement, but one hangs
behind a frontier entry's clock gate and the other on an ungated leaf. Their
paths share only the tree's first two levels, so the capture clock reads
about 31 ps after the launch clock, the derate on the unshared latency
included, against a clock-to-output of 42 ps and a requirement of 17 ps plus
the margin of 12 ps. Without its buffer the stitch missed by about 2 ps.

The fix stitches each chain again once the tree stands (``flow/scan_order.tcl``,
bb93932): between its fixed points a chain keeps its flops, but takes the
groups of flops on one clock leaf one after the other, in a serpentine of
the groups' centres, and keeps the order of placement inside a group. Hold
repair then sees a stitch between leaves only where one group ends.

Where the top's hold buffers were
---------------------------------

The same count on release-1's top (16,233 hold buffers, 9.30%) found 5,259 on
scan stitches, 3,408 on data from the lanes into the top's port registers,
2,835 behind input port buffers and 1,755 behind the slices' AO32
multiplexers. With the chains stitched by leaf (trial stitch-1 below) the top
still had 15,600: the stitches needed 1,756, but the slices' multiplexers
took 3,265 and other ends more as well.
The top repaired hold at the global route, where it found 2,108 ends
failing by up to 68 ps, 32.8 ns in total, and put 15,447 buffers on them.
Two of those ends read after routing, both paths from a slice's spare
register to its main register behind their own clock gates::

   spare_data[29] -> out_data[29]     53.4 ps hold slack, 16.9 ps of it from hold26986
   spare_data[242] -> out_data[242]   33.0 ps hold slack, 14.3 ps of it from hold40374

The global route's estimate of the top was far more pessimistic on hold
than the extracted layout, as the tree's stage had been in final-1. The top
now repairs hold only on extracted wires after detailed routing
(``grt_hold_repair 0``, 8ee51f3), to 8 ps, since release-1's sign-off read
the worst hold path 3.5 ps below the flow.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - stitch-1a (lane)
     - chains by leaf; the last flop of a run took over the old last flop's
       pin on the way to ``scan_out``
     - 4,863 hold buffers (3.88%), but setup -408.9 ps: at a port register
       the pin taken over belonged to an inverter that also drives
       ``rd_ar_addr[7]``, so a new latch drove that output. The run now
       stops short of any cell that the function shares.
   * - stitch-1 (top)
     - chains by leaf, on stitch-1a's lane; the top still repairs hold at
       the global route
     - 15,600 hold buffers (1,314.4 of 14,395.1 µm², 9.13%); its timing
       reports read stitch-1a's latch through the lane's view and were not
       used
   * - final-3a (top)
     - as stitch-1, with the top's hold repaired only after routing, to
       4 ps
     - 3,670 hold buffers (300.3 of 13,377.3 µm², 2.24%); flow setup
       +5.5 ps, hold +4.1 ps; a second build of the same inputs gave the
       same routed DEF (MD5 ``624a1cc25df260ea...``)
   * - final-3 (both)
     - as final-3a, repaired to 8 ps
     - see below

Final-3
-------

.. list-table:: Hold buffers and flow timing, release-1 against final-3
   :header-rows: 1

   * - level
     - figure
     - release-1
     - final-3
   * - lane
     - hold buffers
     - 10,579 (7.55%)
     - 4,580 (3.71%)
   * - lane
     - scan stitches padded
     - 6,559
     - about 480
   * - lane
     - flow setup / hold (ps)
     - +4.5 / +8.0
     - +13.1 / +11.9
   * - lane
     - cell area (µm²)
     - 11,237
     - 10,785
   * - top
     - hold buffers
     - 16,233 (9.30%)
     - 4,530 (2.68%)
   * - top
     - flow setup / hold (ps)
     - +14.3 / +4.1
     - +5.5 / +8.1
   * - top
     - sign-off setup / hold (ps)
     - 0.0 / +0.6
     - +2.4 / +3.6
   * - top
     - cell area (µm²)
     - 14,356
     - 13,437

The lane's final netlist is equivalent to its RTL (both proof steps), its
eight chains trace through all 17,747 flops at 2,218 and 2,219 flops, and no
stitch away from a latch exceeds 40 µm. The restitch removed the lane's five
placement latches and added 55 between leaves. The top's final netlist of
final-3 is equivalent to its RTL too (both proof steps).

The top's drop in sign-off
--------------------------

Release-1's top failed ``ir`` at VDD 3.51% and VSS 3.52% against 2.0%, at
the points that the command reports for the lanes' middles (24.6 mV at
``g_lane[7]``), while the top's own cells read at most 1.25%. The command's
current file for VDD shows where the lanes' current goes. Along each M6
supply strap of ``g_lane[7]`` the current grows from 0.02 mA at the lane's
edges to 1.8 and 2.0 mA on the two segments that meet at x = 690.174 µm, the
lane's middle::

   M6,684.3440,361.4750,M6,690.1740,361.4750,1.821e-03
   M6,690.1740,361.4750,M6,695.1440,361.4750,1.968e-03

The command's solver joins each supply-pin shape of an instance to the
instance at the shape's centre. A lane's pins are 34 straps of each rail
across its whole width, so each lane draws its 141 mA at one line down its
middle, 5 to 6 µm from the nearest M7 straps of the top's grid and up to 25
µm from the nearest bumps of each rail. The last 5 µm of 0.416 µm M6 alone
cost about 9 mV. Our own analysis, which spreads each lane's current over
its supply pins, read 1.85% (decode at 1.25 times peak) and 0.88% (shift) on
the same layout.

To see how far the figure follows that line, the command's script for VDD
from release-1 was run again by hand, on the same database, with one more
M7 strap (0.544 µm) over each lane's middle and vias to the lane's straps
and to M8 (ir-centre-1). It read 2.56% instead of 3.51%. The rest is the
spread through M8 from the bumps into that line. The figure follows where
the command puts the lanes' current rather than the grid under their real
load, so the row in signoff/pending is now a ``tool:`` row, and our own
analysis stands in. ir-centre-1's grid was not built into the layout.

The top's sign-off ``slack`` on final-3 (``--only``, an output folder of its
own) read::

   PASS  slack        90 of 90 items passed, 1851 s
   figures: period_ns=0.909 setup_slack_ns=0.002387 hold_slack_ns=0.003633

The flow read the top's hold 4.5 ps more optimistic than the sign-off, so the
routed repair's 8 ps leaves 3.6 ps.

The release run (release-2)
---------------------------

A clean clone of 4301adb beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` on this machine from 11:55 to
14:34 (159 minutes), with a bench check and the project's checks of final-3 running
beside it for part of the time. It rebuilt both levels byte for byte as
final-3 (routed DEF MD5 ``b1b1399af0ff5f7f...`` for the lane and
``42a054c2394af8fe...`` for the top), and the command wrote the figures of
both levels into ``runs/signoff.csv``, which is committed from that run.

The lane::

   SIGNOFF PASS wfst_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=10785 ... power_mw=98.485 period_ns=0.909 setup_slack_ns=0.01272 hold_slack_ns=0.011174

The top::

   SIGNOFF FAIL wfst_cluster (not signed off): 26 passed; failed: crossings; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  crossings    12 of 14 items passed, 291 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_test.u_reg_reset.out_q (reg_clk)
   OPEN  electrical   13 of 25 items passed, 835 s
           fail slew/func/SS: 687 pins over; worst rebuffer1841/A 0.531 ns (at most 0.32)
   PASS  slack        90 of 90 items passed, 860 s
   OPEN  ir           0 of 2 items passed, 1931 s
           fail drop/VDD: 3.5079 % (at most 2), 24.6 mV at g_lane[7].u_lane (690.174, 364.175)
           fail drop/VSS: 3.5224 % (at most 2), 24.7 mV at g_lane[4].u_lane (95.31, 366.363)
   PASS  drc          3 of 3 items passed, 4124 s
   figures: ... synth_cells=52522 ... cell_area_um2=13437 ... power_mw=809.21 period_ns=0.909 setup_slack_ns=0.002387 hold_slack_ns=0.003633

``crossings`` failed on a path that release-1 did not report, although the
netlist from ``reg_rst_n`` to ``u_test.u_reg_reset.out_q`` is the same in
both layouts, cell for cell: the reset bypass multiplexer in front of the
register reset synchronizer's output register. The core reset's same path
was listed as ``other`` in func and bist; the register reset's now is too
(42b60ed), and ``crossings`` alone then passed on final-3's layout::

   PASS  crossings    15 of 15 items passed, 163 s

The project's checks:

   PASS (targets) hold buffers: 4580 hold buffers, 399.8 of 10785.2 um2 of cells (3.71%), under 7%
   PASS (targets) hold buffers: 4530 hold buffers, 359.9 of 13437.1 um2 of cells (2.68%), under 7%
   PASS ir/wfst_cluster/decode: VDD 11.04 mV, VSS 9.90 mV (1.75% of 0.63 V), at most 2.0% (12.60 mV)
   PASS ir/wfst_cluster/shift: VDD 4.78 mV, VSS 5.50 mV (0.87% of 0.63 V), at most 2.0% (12.60 mV)
   flat/wfst_cluster/setup_func_slow            WNS 5.5 ps, TNS 0.0 ps                   pass
   flat/wfst_cluster/hold_func_fast             WNS 0.3 ps, TNS 0.0 ps                   pass
   FAIL 4340 port checks, 72 outside the tolerance or unmatched
   skew/wfst_cluster/core_skew_slow             125.9 ps over 163220 sinks               FAIL
   chains 64 shortest 2547 longest 2549
   FIGURE bist_cycles_at_lanes 10250
   FIGURE bist_cycles_through_tap 10715
   make signoff: failed: wfst_cluster abstract-timing skew

Check-floorplan, targets, sram-pads, ir-drop, flat-timing, scan-sim, bist-sim,
reset-sim and test-floor passed, each also failing on its bad input as
before. ``abstract-timing`` failed as listed (72 of 4,340 port checks, 104 in
release-1), and ``skew`` failed, which was not listed when the run started.

The core skew at the slow corner rose from 115.7 ps to 125.9 ps. The lanes'
clock pins see the top's tree at 177.1 to 199.0 ps in the upper row and
301.5 to 319.0 ps in the lower row (194.0 to 211.5 and 323.7 to 331.0 ps in
release-1), so the earliest SRAM clock inside ``g_lane[6]`` comes 126 ps
before the latest top register. The top's tree is not balanced to the lanes
by design, and the figure is listed. The flat hold of
+0.3 ps is on the score inputs at the fast corner, whose budget counts from
the reference register 44 ps before the ingress registers' clock.

Not run, and what went wrong on the way
---------------------------------------

Two builds of the top ran at once in the worktree's build folder once,
because a query of the make variables also ran the default goal; the route
log that they shared was garbled, and the route check could not read it. The
top was then built again from an empty folder and gave the same routed DEF
as before, and the pipe that 4301adb put on the stage logs against that
fault was dropped again afterwards. The whole sign-off has not run with the
new ``[[crossing]]`` entry or with the bench of review item 23 (run
bench-23 covers the bench, coverage and mutants of both levels).
