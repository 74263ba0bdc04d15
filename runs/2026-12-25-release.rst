Final-2 and the release run
===========================

This record covers the session after final-1 (run record *The final layouts
of 25 December*): three trials against the top's slew and the hold buffers of
both levels, the layout final-2 that came of them, the lane's whole sign-off
and the gate-level fault that it found, and the release run, one ``make
signoff`` from a clean checkout. Every layout ran at eight threads unless
marked, in worktrees of their own, with other jobs on the machine.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change against final-1
     - what it gave
     - verdict
   * - ndr-1 (top)
     - twice the M7 spacing on the 1,872 nets that the upper lanes drive,
       and no hold repair at the tree's stage
     - global route 332 s instead of 26 s; it dropped the rule on 229 nets
       to relieve congestion, and 19% of the die asked for more than
       detailed routing can fill, up to 156% near (722.8, 75.2) µm, where
       the lower lanes' south edge meets the strip; setup -115.3 ps after
       the global route's repair, on ``g_lane[4].u_lane/score_data[84]``,
       whose net was detoured (a 1,097 ps edge)
     - stopped before detailed routing; the rule does not fit on the
       outputs alone either (the third attempt on the top's slew, after
       strip-2 and final-1's 45 fF budget)
   * - lane-trial-1 (lane, 4 threads)
     - no hold repair at the tree's stage
     - 9,627 hold buffers, 757.9 of 11,147.8 µm² (6.80%); flow setup
       +9.3 ps, hold +8.5 ps
     - promising, repeated at eight threads in lane-trial-2
   * - lane-trial-2 (lane)
     - as lane-trial-1, with the outputs' load budget at 65 fF (the
       largest load that sign-off extracted on final-1's top) and a slew
       aim of 100 ps at the output pins, for stronger drivers than the
       BUFx3 cells that drove 350 of the 468 outputs
     - 13,005 hold buffers (8.92%); the floorplan check failed its chain
       trace (``scan_in[0] forks or stops after 2218 flops``) already on
       the placement
     - dropped; the lane stays as in final-1
   * - final-2a (top)
     - no hold repair at the tree's stage, port buffers kept, the inputs'
       at their pins
     - detailed route stuck at 740 markers from the fifth iteration to the
       tenth: two long shorts on M7 over the lower lanes, each between two
       nets of one upper lane (``scan_from_lane_37`` and ``net2727`` into
       ``g_lane[4]`` at x = 109.12 µm, ``_022735_`` and ``net4548`` of
       ``g_lane[5]`` at x = 301.18 µm), 370 markers each along the track
     - stopped after ten iterations
   * - final-2 (both)
     - as final-2a, with 40% of the top's M7 kept in reserve by the global
       route (15% before)
     - see below
     - the layout of the release run

The share of hold buffers in the lane moved by more than two points between
lane-trial-1 and lane-trial-2, against the 0.55 points that final-1 misses
by, so neither trial shows a fix at the cause, and the lane's own tree-stage
repair stays. The hold requirement in the lane comes from the SRAM inputs
(about 50 ps in their typical views with a 10% derate), which only a later
clock at the SRAMs would take away, at the cost of the SRAM read paths.

Final-2
-------

Final-2 (733b52a, the same flow as the release commit 536fca3) rebuilt the
lane byte for byte as final-1's: its routed DEF and its three timing views
had the same MD5 sums (``cf3420273ae3155c...`` for the DEF,
``f6b8660906de53ad...`` for the slow view). The top's global route left no
edge without free tracks (31 over the adjusted capacity), its setup after
the global route's repair was +22.9 ps, and its detailed route went 36,258,
144, 90 and then 0 violations, three iterations. The routing check::

   PASS route/wfst_cluster/overflow: 0 gcell edges without free tracks after global routing (31 over the adjusted capacity)
   PASS route/wfst_cluster/wiring_faults: 0 wiring faults after detailed routing
   PASS route/wfst_cluster/router_markers: 0 router markers after detailed routing
   PASS route/wfst_cluster/setup_func: 14.3 ps worst setup slack at the slow corner
   PASS route/wfst_cluster/hold_func: 4.1 ps worst hold slack at the fast corner

Hold buffers of the top fell from 27,617 (2,319.2 of 15,412.5 µm², 15.05%)
to 16,233 (1,335.3 of 14,356.4 µm², 9.30%). SLVT takes 4.6% of the top's
cells (4.8% in final-1).

The sign-off command's ``slack`` and ``electrical`` on final-2 (``--only``,
output folder of its own) read::

   OPEN  electrical   13 of 25 items passed, 940 s
           fail slew/func/SS: 684 pins over; worst load_slew48571/A 0.5549 ns (at most 0.32), rebuffer2216/A 0.5378 ns (at most 0.32)
   PASS  slack        90 of 90 items passed, 946 s
   figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.000629

The worst hold path runs from ``u_wr.g_column[0].u_merge.out_data[118]`` to
``u_wr.g_half[0].u_merge.out_data[118]`` at the fast corner, +0.6 ps, where
the flow's own report read +4.1 ps. The flow was 3.5 ps optimistic on hold
here, against 0.1 ps on final-1, and its hold margin of 8 ps at the global
route and 4 ps after routing leaves too little at the top; this is listed.

The top's slew is as before: 684 pins at SS against 688 on final-1. The
upper lanes' output nets (BUFx3 drivers in the lane) and the inputs that the
top drives into the upper lanes across a lower lane carry about 46 fF of
coupling on a 54 fF net, most of it to one neighbour on the next M7 track
for about 200 µm, where sign-off's extraction sees them side by side.

The lane's whole sign-off
-------------------------

The lane's whole sign-off ran on final-1's lane (the same GDS and netlists as
final-2's) from the project's build folder, without ``--record``::

   SIGNOFF FAIL wfst_lane (not signed off): 26 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` failed on the decode rate (3.85 against the recorded 2.99) and the
wire length, since ``runs/signoff.csv`` held signoff-3's figures. ``gatesim``
failed ``bist_faults`` on both the synthesized and the final netlist (fail
flags 00000000, expected 01101101): the netlist that the command simulates
names the instances below a lane ``u_u_mem.u_tag.u_macro``, and the macro
models looked for ``g_lane[0].u_lane.u_mem.u_tag`` as one piece. The models
now find the lane's part and then the macro's path anywhere after it
(334ef6e). The gate-level bench built from that run's final netlist with
the changed models passed ``bist_faults`` at seed 1, and the RTL bench
passed it too.

The release run (release-1)
---------------------------

A clean clone of 536fca3 beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` on this machine from 04:34 to
07:32 (178 minutes), with other jobs running for its first hour. It built
both levels anew: the lane's routed DEF and the top's came out byte for byte
equal to final-2's (MD5 ``cf3420273ae3155c...`` and ``618b90827203a03b...``).
The command wrote the figures of both levels into ``runs/signoff.csv``,
which is committed from that run.

The lane::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS wfst_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.009327 hold_slack_ns=0.00808 ... power_mw=98.514 ... ir_drop_pct=0.418 ...

The top::

   OPEN  electrical   13 of 25 items passed, 1158 s
           fail slew/func/SS: 684 pins over; worst load_slew48571/A 0.5549 ns (at most 0.32), rebuffer2216/A 0.5378 ns (at most 0.32)
   PASS  slack        90 of 90 items passed, 1195 s
   FAIL  ir           0 of 2 items passed, 2377 s
           fail drop/VDD: 3.5089 % (at most 2), 24.6 mV at g_lane[7].u_lane (690.174, 364.175)
           fail drop/VSS: 3.5236 % (at most 2), 24.7 mV at g_lane[4].u_lane (95.31, 366.363)
   PASS  clocks       44 of 44 items passed, 2913 s
   PASS  drc          3 of 3 items passed, 5079 s
           note: the deck ran on 743 of the die's 3713 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL wfst_cluster (not signed off): 27 passed; failed: ir; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=14356 ... power_mw=809.7 period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.000629 ...

The top's ``drc`` passes on the windows that it drew, so the M4.W.3 markers
at the lane's SRAM via pads of signoff-2 are gone with the single-cut vias,
and its ``tool:`` row, dropped before the run, stays dropped. ``make
sram-pads`` still runs. The top's ``ir`` had no row in ``signoff/pending``,
so it failed the run: both supplies drop 3.5% against 2.0%, at the points
that the command reports near the upper lanes' centres, while the top's own
cells read at most 8.75 mV (1.25% of 0.7 V) on VDD and 7.54 mV on VSS in the
same files. The project's own analysis reads 1.85% on the same layout
(below). How the command spreads a hardened block's power over the top's
grid was not read, so the cause is not found; the row now stands in
``signoff/pending``, and with it the top's verdict would read OPEN, which no
run has shown.

The project's checks that followed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``, ``targets``
     - every rule passes at both levels but hold buffers (lane 7.55%, top
       9.30%, both listed); outline 785.70 x 462.24 µm, 1.700:1, channels at
       most 11.988 µm, lane placed at 67.0%
   * - ``sram-pads``
     - 7,609 of 7,609 pads inside a rail of their net
   * - ``ir-drop`` at 0.63 V
     - lane 0.84% (decode, 117.5 mW) and 0.40% (shift); top 1.85% (decode,
       1,015.0 mW) and 0.88% (shift); all pass
   * - ``flat-timing``
     - setup +13.0 ps (slow), hold +4.1 ps (fast), every mode, no
       unconstrained path
   * - ``abstract-timing``
     - **fails**: 104 of 4,340 port checks outside 10 ps (81 on the register
       port and the TAP inputs, worst ``reg_wdata[18]`` -22.0 ps setup and
       +17.3 ps hold at SS; 23 hold checks of ``scan_in`` ports, up to
       +16.1 ps); the AXI, score and ``scan_out`` ports agree within 2.7 ps
   * - ``skew``
     - core skew 115.7 ps (slow) and 52.8 ps (fast) over 163,220 sinks,
       within 120 ps; lane-to-top boundary within 95.6 ps
   * - ``scan-sim``
     - 8 lane chains of 2,218 or 2,219 flops and 64 top chains of 2,547 to
       2,549 shift on the final netlists; the cut chains fail as they must
   * - ``bist-sim``
     - 10,250 cycles at the lanes, 10,715 through the TAP; the planted
       fault fails as it must
   * - ``reset-sim``
     - passes on the RTL and the final netlist; the run without a core
       reset shows unknown controls as it must
   * - ``test-floor``
     - 8 lane chains with 5 lockup latches, 64 cluster chains with 115;
       the broken netlist fails the trace

``make signoff`` ended with ``make signoff: failed: wfst_cluster
abstract-timing``: the top's sign-off verdict (FAIL on ``ir``) and the
cluster view's port timing.
