RTL repairs of the counters, error lines and score port, and release-6
======================================================================

Four faults of the RTL were found against the interface specification and
the top-level description. Each got a test in the project's bench, written
from the documents by someone other than the RTL's author, that failed on the
RTL before its mend and passes after it. The mends change the lane's ports,
so both levels were laid out anew (repair-1, then the release run release-6
from a clean checkout), and the top's slew misses and the flat hold figures
changed with them.

Counters past 65,535
--------------------

The lane saturated a stream-frame's arc count, frame-cycle count and
decode-cycle count at 65,535 and reported them in 16 bits, which the top
added to counters that wrap at 2\ :sup:`32`. A frame evaluates up to 512 x 64
x 4 = 131,072 arcs, and nothing bounds its duration on a slow fabric. The
misses had the same pattern at ``ARC_LANES`` 2 and 3, where a frame can miss
once for each of 65,536 sub-line requests.

The lane now reports arcs in 18 bits, misses in 17 bits, and decode and frame
cycles in 32 bits that wrap as the counters do (a974a83). The top's column,
half and root registers pass each count's low 16 bits as before, with the
high bits in a narrow sum beside them, so no adder behind a strip wire grows,
and one register after the root joins the two. The counters' high 12 bits add
the upper bits of the sum in the same cycle. The record's word 7 still
saturates at 65,535.

The run ``long_frames`` (a6972ac) gives the two inputs of the report. It runs
at ``ARC_LANES`` 4 and 2 in the four-state simulator under ``make arc-lanes``
(about 350,000 and 435,000 core cycles, 15 to 18 s), outside sign-off's runs.

.. list-table::
   :header-rows: 1

   * - check
     - before the mend
     - after
   * - CNT_ARCS after 256 + 65,536 arcs
     - 65,791
     - 65,792 (word 7 reads 65,535)
   * - CNT_FRAME_CYCLES against the span of the decodes' misses
     - 66,885 against 279,594
     - 280,152
   * - CNT_FRAME_CYCLES after a read held 70,000 cycles
     - 65,535
     - 70,008 (70,010 at ``ARC_LANES`` 2)

Error lines at two sub-lines and in long states
-----------------------------------------------

At ``ARC_LANES`` 2 and 3 a line is looked up as two sub-lines. When sub-line
0 missed and its fill came back with an error, the fill ended after
forwarding sub-line 0 alone, sub-line 1 replayed, missed again and read the
line anew, and an OKAY answer was then cached and half the line evaluated.
The cache now answers sub-line 1 of that lookup as failed, with no read
(7fea57c). In the fetch, a failed line carried no last flag, so a long state
went on through the lines of the next state; a failed line now ends a long
state (a22ccb8), as the interface now says.

The run ``error_lines`` (734fd48) takes sign-off's twelfth run and also runs
at ``ARC_LANES`` 2 and 3 under ``make arc-lanes``. The model now ends a long
state at a failed line (8305f95); the ``errors=1`` run gives the same records
with either model, since it never fails a line inside a long state.

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after
   * - one-line state 0x40, first read SLVERR, ``ARC_LANES`` 2
     - line read twice, 2 survivors
     - one read, no arc, no survivor
   * - 64-line state, its last line's first read SLVERR, ``ARC_LANES`` 2
     - line 0x103F read twice
     - one read of each line, 252 arcs
   * - state 0x2000, every read of its last line 0x2004 SLVERR
     - lines 0x2005 to 0x2009 read, 36 arcs, 0x300 kept
     - no line after 0x2004 read, 16 arcs, 0x300 not kept
   * - state 0x2000, every read of its middle line 0x2002 SLVERR
     - 14 arcs evaluated
     - 8 arcs, 0x2003 and 0x2004 not read

At ``ARC_LANES`` 4 the first two cases already passed.

The score port with two lanes
-----------------------------

A lane's ``score_ready`` rose for single cycles on a fixed phase, and the
top gives each lane two credits over a loop of exactly four cycles. When a
beat reached a lane's slice on the lane's low phase, it was taken a cycle
late, its credit came back a cycle late, and the other lane's beats slipped
onto their low phase in turn, so two interleaved blocks ran at four beats in
five cycles. The ready now stays high until a beat is taken and then drops
for one cycle (89a7b13), so a beat is taken when it arrives, in any phase.

The ``scores`` run now sends two 128-beat blocks interleaved beat by beat
for the lane pairs (0,4), (1,2), (6,7) and (3,5), each in two phases, and
allows 264 cycles for the 256 beats (4317937).

.. list-table::
   :header-rows: 1

   * - figure
     - before the mend
     - after
   * - cycles for 256 beats of two lanes, worst pair
     - 310
     - 261
   * - ``arcs_per_cycle`` of ``workload``
     - 3.85
     - 3.89

A review of the repairs
-----------------------

A reading of the four mends by a reviewer who had no part in them, in the
manner of the design review, worked the widths, the counter reads, the
16-cycle bound, the replay cases of the failed sub-line and the score ready
through the RTL and probe simulations, and found two faults:

* A CONTROL.clear could split one frame's report. The frame, empty-frame and
  collision counts reached the counters one cycle before the arcs, misses
  and cycle counts, which pass the new join register, so a clear in the cycle
  between kept CNT_ARCS 4, CNT_FRAME_CYCLES 798 and CNT_MISSES 1 of a lone
  frame with CNT_FRAMES 0. They now wait in the same register (3f99f13), and
  the counters show a frame 14 cycles after its record's write response.
* At ``ARC_LANES`` 2 and 3, a flush between the lookups of a line's two
  sub-lines, after sub-line 0 hit, made sub-line 1 miss, and a failed read
  then left half the line evaluated (958 arcs against 960). This was there
  before the mends. Sub-line 1 now hits when sub-line 0 did and its tag
  still matches (eb52632), since a flush clears only presence bits and no
  fill comes between the two lookups.

It also found two sentences that were not exact (the score credit's return
in any phase, and a flush that "can only cost misses" when the read of the
missed line fails), which now say what holds (1a1b5d9).

Each fault got a test (bf81b9a). ``registers`` sweeps a CONTROL.clear across
the reports of twelve frames and wants each frame's counts kept or dropped
whole, and ``error_lines`` ends with eight rounds of a flush after a cached
line's hits, with the line's later reads failing, and wants whole lines
evaluated. With 3f99f13 reverted, ``registers`` read ``counter 0x084 reads 1
with CNT_FRAMES 0``; with eb52632 reverted, ``error_lines`` at
``ARC_LANES`` 2 read ``6 arcs of state 0x3000 evaluated, not whole lines``
in rounds 3 to 7, and at 3 the same with 7 arcs. Both pass with the mends.
Whether a sweep meets the one cycle at which a report splits depends on the
``reg_clk`` phase when the run gets there, so the points were chosen by
trial in both simulators, and a later change of the runs before them may
need them moved.

The mutant check on the mended RTL left one survivor on the cluster,
``lane_beam.sv:74`` (``scan_q[2]`` inverted in lane 4), which the runs met
only through the random settings of other runs. ``hazards`` now ends with a
frame in every lane whose next beam depends on the order in which the
histogram's bins are summed (2623635, f45b184), and the cluster's mutant
check then read 30 of 30 and 20 of 20.

Layout
------

repair-1 is the flow at df04422 (the mends without the new tests) on a clean
clone. The lane closed with setup +17.4 ps and hold +12.2 ps in the flow. The
top's global route left no edge over the adjusted capacity (six in release-5),
and its detailed route closed with no marker. The sign-off command's
``slack`` check passed on the top with setup +35.7 ps and hold +2.9 ps, and
its ``electrical`` check read 173 pins over the slew limit at SS, 60 at TT
and 50 at FF, in every mode, against 59 at SS in release-5::

   fail slew/func/SS: 173 pins over; worst g_lane[6].u_lane/test_bist_mode 0.4582 ns (at most 0.3198), load_slew31703/A 0.4479 ns (at most 0.32)
   fail slew/func/TT: 60 pins over; worst g_lane[6].u_lane/test_bist_mode 0.4296 ns (at most 0.3198), g_lane[7].u_lane/cfg_region1[14] 0.4181 ns (at most 0.3199)
   fail slew/func/FF: 50 pins over; worst g_lane[6].u_lane/test_bist_mode 0.415 ns (at most 0.3198), g_lane[7].u_lane/cfg_region1[14] 0.4077 ns (at most 0.3198)

Of the 173, 118 are top buffers at the far ends of upper-lane output nets
(94 write-data, 16 done-report, 7 address and one ``wr_w_last`` net), 40 are
upper-lane inputs (24 ``cfg`` bits, 14 read-data bits, ``test_bist_mode``
and ``scan_en``), and 15 are other top pins. Release-5 had 38 behind upper
lanes' outputs. Each lane has 35 more done-report outputs, the 1,291 pins now
stand 0.144 µm apart in 869 gaps and 0.096 µm in 395, and the lane's output
port buffers are BUFx3 and BUFx4 cells, which the lane's own repair sizes
for its 45 fF load budget.

drive-1 tried the cause on the driver side: the lane's output ports were
buffered with BUFx6f cells (``buffer_ports -buffer_cell``), which the lane's
repair then sized down to BUFx5 on 391 of its 503 output buffers. The lane
closed (flow setup +20.2 ps, hold +9.0 ps), but the top's detailed route
stuck at 1,493 M7 shorts from its 7th iteration to its 18th and was stopped,
so its slew was not measured. The change was dropped, and the top's slew
stays a listed miss, now keyed by item in ``signoff/pending``.

The top's global route writing no congestion report when no edge is over the
adjusted capacity stopped the route check on the missing file. The check now
counts a missing report as no edge where the log holds the fill estimate and
no summary, takes the estimate's count of edges short of free tracks as its
figure, and must fail on a lane copy without its report (adc2a9e).

Release-6
---------

Release-6 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
e54c88a, from 15:05 to 16:39 (94 minutes). Two earlier starts of the release
run were stopped: the first when the review's faults called for RTL mends,
the second after the sign-off's slack check on its lane, run on the side,
read the lane's miss, so that the miss stood in ``signoff/pending`` before
the run judged it. The top's detailed route stayed at 746 markers from its
8th iteration to its 26th and closed in the 28th of 32, as repair-1's had at
749 markers.

The lane::

   OPEN  slack        69 of 72 items passed
        fail setup/func/SS: -0.001954 ns (at least 0), rd_r_data[47] to u_io.r_data[47]$_DFF_P_/D; 1 of 37482 endpoints miss
   SIGNOFF OPEN wfst_lane (not signed off): 26 passed; open: slack

The input's path holds the input buffer and four hold buffers, 140 ps at SS,
from the hold repair before routing; the flow's routed repair, which sizes
and adds cells only, left it at +0.5 ps in the flow's own extraction (-2.5 ps
in the flow's routed report). At FF the flow reads +33.9 ps of hold on the
same endpoint, so one BUFx2 could go within the lane's hold margin of 12 ps.
The flow has no ECO stage that removes hold buffers yet; the miss is listed.

The top::

   OPEN  electrical   13 of 25 items passed
        fail slew/func/SS: 162 pins over; worst rebuffer2461/A 0.451 ns (at most 0.32), rebuffer2500/A 0.4314 ns (at most 0.32)
   PASS  slack        90 of 90 items passed
   OPEN  ir           0 of 2 items passed
        error drop/VDD: power.sources: ['M9', 16.35, 31.12] lies on no wire of VDD
   SIGNOFF OPEN wfst_cluster (not signed off): 26 passed; open: ir, electrical, levels

The lane grew from 186.30 to 186.84 µm square with its synthesized area, so
the die grew to 787.86 x 463.32 µm and the top's grid moved, while the
committed supply bumps of the IR check were still the old grid's. The
command's IR check stopped on them, and its ``tool:`` row stood over the
stop, and our own ``ir-drop`` stopped on the same file. With the bumps
generated again (ee21acf) the command's IR check alone read VDD 3.43% and
VSS 3.48%, and ``ir-drop`` passed at 1.61% (decode) and 0.86% (shift) on the
top and 0.81% and 0.25% on the lane. ``flat-timing`` failed on the shift
mode's hold, -6.4 ps at ``scan_out[10]``, which no row listed; with the row
(101e9b4) it passes with its four rows open. The route check failed on the
top's congestion map, which the first global route had written and the last
one, with six edges over the adjusted capacity that all had free tracks,
printed no summary for; the stage now says in its log whether edges remain
over capacity, and the check reads the estimate's count of edges short of
free tracks (43ab7b4). The stage's database came out with the same MD5 at
both levels.

.. list-table:: Release-5 against release-6
   :header-rows: 1

   * - figure
     - release-5
     - release-6
   * - lane sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, setup -2.0 ps at one input
   * - top sign-off
     - SIGNOFF OPEN: electrical, ir
     - SIGNOFF OPEN: electrical, ir, levels
   * - setup, lane / top (sign-off)
     - +12.7 / +17.9 ps
     - -2.0 / +15.4 ps
   * - hold, lane / top (sign-off)
     - +11.2 / +4.7 ps
     - +13.1 / +3.3 ps
   * - top slew misses at SS / TT / FF
     - 59 / not split
     - 162 / 54 / 50
   * - flat hold at the fast corner
     - -4.6 ps (AXI write data)
     - -8.9 ps (AXI read address), -6.4 ps in shift
   * - core skew, slow / fast
     - 71.5 / 62.4 ps
     - 78.1 / 69.5 ps
   * - hold buffers, lane / top
     - 3.71% / 2.53%
     - 4.85% / 2.78%
   * - die
     - 785.70 x 462.24 µm
     - 787.86 x 463.32 µm
   * - cells synthesized, lane / top
     - 48,453 / 52,522
     - 48,708 / 55,790
   * - top's detailed route
     - closes in the 6th of 32 iterations
     - closes in the 28th, after 19 at 746 markers
   * - lane's arcs a cycle on hits
     - 3.85
     - 3.89

``make ci`` on a clean clone of 40fefe4, which holds the later global-route
stage and route check, passed in 44 minutes, and its routed DEFs of both
levels equal release-6's byte for byte.

The scan chains (64 of 2,588 to 2,590 flops), the memory test through the
TAP (10,715 cycles on the final netlists), the reset simulations, the
cluster's Liberty view against the flat port timing (4,340 checks within 4.8
ps) and the test-floor files passed in the run.

Not run, and open
-----------------

* The lane's setup miss of 2.0 ps waits for an ECO stage that removes hold
  buffers from failing setup paths where hold allows.
* The slew of the top's wires across the lower lanes, 162 pins at SS, is a
  listed miss, worse than release-5's 59.
* The flat analysis's hold at the fast corner, -8.9 ps at the AXI
  read-address outputs and -6.4 ps in shift, is a listed miss; no fix was
  tried.
* The committed supply bumps follow the top's grid only when ``make
  power-sources`` is run again; nothing checks that they are current before
  the IR checks read them.
* The bench's model stops a two- to four-line state at its last flag, while
  the RTL reads the state's remaining lines, so a failed read of such a
  padding line sets the record's error flag in the RTL and not in the model.
  No run fails such a line.
* ``long_frames`` and the ``ARC_LANES`` 2 and 3 runs of ``error_lines`` run
  in ``make arc-lanes`` (CI), not in sign-off's bench.
