Half a line after a flush, the repairs' layout, and release-7
=============================================================

Release 1.4 left one fault of the RTL and three misses of its layout. At
``ARC_LANES`` 2 and 3 a flush in the two cycles after a sub-line 0 fill
began could still split a line. The lane lost its sign-off by 2.0 ps of
setup on one read-data input, the top's slew misses rose from release-5's
59 pins to 162, and the flat analysis missed hold by 8.9 ps at the AXI
outputs. The RTL mend changes the lane, so both levels were laid out anew in
five trials (exp25b, main25c to main25f) and then once more from a clean
checkout (release-7). No ECO or metal change was needed, so none stands in
the tree.

A flush in the fill of sub-line 0
---------------------------------

When sub-line 0 of a line misses and its fill is good, the fill's forward
answers sub-line 0 and sets the line's presence bit a cycle later. The
replayed sub-line 1 reads the presence bit when it enters the request
register, and a flush in between clears it. The other-sub-line flag, which
lets the other sub-line of a hit hit too, was set only by a hit of sub-line
0 in cycle 2, not by the forward, so sub-line 1 missed, read the line again,
and a failed second read was pushed as a failed sub-line after sub-line 0
had been evaluated from the first fill. The flag is now set by the forward
of a good fill of sub-line 0 as well (728fd51). The fill writes both
sub-lines before the replay, so sub-line 1 then hits in the banks.

The run ``flush_fill`` (fde29c2), written from the documents by someone
other than the RTL's author, decodes the one-line state 0x40 of stream 389
in 121 rounds. The first read of the line answers OKAY and every later one
SLVERR. A first round measures when the line's data arrives, and the others
hold the data from 10 core cycles before the CONTROL.flush write begins to
109 after it, one cycle later in each round. Each record must hold all four
survivors after one read of the line or none after two. It runs at
``ARC_LANES`` 2, 3 and 4 under ``make arc-lanes``.

.. list-table::
   :header-rows: 1

   * - ``ARC_LANES``
     - before the mend
     - after
   * - 2
     - line read twice with the flush begun 6 and 7 cycles before the data;
       2 survivors (0x41, 0x42) and the error flag
     - one read at every offset, 4 survivors
   * - 3
     - the same offsets; 3 survivors (sub-line 0 at three units)
     - one read at every offset, 4 survivors
   * - 4
     - one read at every offset
     - one read at every offset

In Verilator the window fell at offsets 10 and 11 instead, since the two
simulators cross the register clock differently. On the mended RTL the run
cannot see where the flush landed, because no second read happens, so it
does not require one; only the sweep's density covers the window. The
``error_lines`` runs at 2 and 3 and ``traffic`` at 2 pass with the mend.

Why the top's slew misses rose
------------------------------

The flow's own extraction and the sign-off's read the same wire on these
nets (``rebuffer2461/A`` behind lane 7's ``wr_w_data[153]``: 3,168 and 3,176
ohms, 53.6 and 56.9 fF), but the sign-off's extraction builds the 200 µm
M7 segment across the lower lane as one resistor of 2,460 ohms with nearly
all of the net's coupling (45 fF) on its far node, where the flow splits it
into 69 pieces. The timer then reads 451 ps at the far pin from the sign-off
parasitics and 314 ps from the flow's, and over the die 162 pins over the
limit against 3. The flow's repair therefore never saw these misses, and it could not have
mended the upper lanes' outputs, whose drivers sit in the lane.

Two kinds of net made up release-6's 162 pins. Behind an upper lane's output
the lane's BUFx3 or BUFx4 port buffer, sized for 288 ps into the 45 fF
budget, added about 200 ps of its own. And 100 of the 5,176 nets to the upper
lanes ran over 50 µm of M5 or M3 in the channels or at the die's edges,
where the track gaps left one track in three open, and 39 of them broke the
limit against 114 of the other 5,076. M5 has half as much resistance again
as M7 (``cfg_beam_min[7]`` of lane 4: 191 µm of M5 at x = 1.7 µm, 4,163
ohms).

The layout's mends
------------------

* The lane's outputs keep their slew under 90 ps into the 45 fF budget in
  the lane's flow (1c86a98), which takes BUFx12f and CKINVDCx20 cells at the
  pins (47.7 ps into 46 fF in the timing view, 169.7 ps before).
* Timing-driven placement had put buffers on eight read-data inputs next to
  their registers, up to 70 µm from the pins, so those inputs carried up to
  17 fF of lane wire. Such buffers are taken out before ``buffer_ports``,
  and every data input's buffer is then fixed at its pin; the largest data
  input capacitance is 1.7 fF (1c86a98).
* The top closes M3 and M5 in the channels and margins over the lower
  row's height, and the M7 track gaps and the closure span the die (bc1aae9,
  46145f7), so the upper lanes' nets take M7 beside the lanes too.
* The last round of repair after routing frees the test-control bits,
  which are held constant before it, so that their trees get drivers for the
  slew limit (dc857af, bc1aae9).
* The reset and TAP inputs' buffers are fixed at their pins (bd92f9f). In
  main25c and later trials the placement's repair had taken the one on
  ``trst_n`` out, and the sign-off's electrical check counted a port
  without a buffer, which release-6 had passed.

The lane's setup miss went with the new lane: the read-data input's path
now starts at a fixed buffer at its pin, and the sign-off reads +13.7 ps of
setup and +11.8 ps of hold in main25c. No ECO stage that removes hold
buffers was written.

.. list-table:: Trials, each on the layout of the one before with one more change
   :header-rows: 1

   * - trial
     - change
     - top's slew at SS (sign-off)
     - top's slack (sign-off)
     - other
   * - release-6
     - 
     - 162 pins, worst 0.451 ns
     - setup +15.4 ps, hold +3.3 ps
     - lane setup -2.0 ps
   * - exp25b
     - strong lane outputs
     - 72 pins, worst 0.442 ns (TT 67, FF 67)
     - not run; flow setup +36.0 ps, hold +0.3 ps
     - 24 of the 72 at read-data inputs of 11 to 17 fF
   * - main25c
     - input buffers fixed at the lane's pins
     - 64 pins, worst 0.428 ns (TT 58, FF 54)
     - not run; flow +6.4 ps, +6.7 ps
     - 56 of the 64 on nets with over 50 µm of M5 or M3; no buffer on
       ``trst_n``; lane sign-off slack passes
   * - main25d
     - M3 and M5 closed beside the lower lanes within the core, test-control
       trees in the last repair round
     - 21 pins, worst 0.397 ns (TT 18, FF 17)
     - setup +10.6 ps, hold -0.011 ps at one register of the score slice
     - 14 of the 21 at the die's edges, outside the core; 1 gcell edge
       short of free tracks
   * - main25e
     - gaps and closure to the die's edges
     - 1 pin, 0.400 ns at lane 6's ``test_bist_mode``
     - setup +14.1 ps, hold +1.4 ps
     - IR drop in sign-off 0.59% and 0.50%; no buffer on ``trst_n``
   * - main25f
     - reset and TAP input buffers fixed
     - 2 pins, worst 0.384 ns (TT and FF 2)
     - setup +44.8 ps, hold +4.5 ps
     - flat hold +7.0 ps at the fast corner
   * - release-7
     - the same from a clean checkout
     - 2 pins, worst 0.384 ns (TT and FF 2)
     - setup +44.8 ps, hold +4.5 ps
     - routed DEFs equal main25c's lane and main25f's top; lane SIGNOFF PASS

Main25d's hold miss of 0.011 ps came on a path that the flow's repair had
left at +8.1 ps on its working parasitics and the flow's final report read
at +5.2 ps. The trials after it passed, but that spread of about 8 ps
between the repair's own figure and the sign-off's stays.

The two pins still over the limit are lane 6's ``test_bist_mode``, whose
branch of the test-control tree runs from a buffer in the strip under the
channel between lanes 4 and 5, 211 µm up that channel on M7 and 208 µm
along the channel between the rows on M6, and ``load_slew23012/A`` behind
lane 5's ``done_frame_cycles[30]``, whose wire runs 198 µm on M7 and 99 µm
across on M6 and M4. Neither can get a buffer on the way, since the channels
have no rows.

The flat analysis's reference
-----------------------------

The flat analysis read the mode's constraints on the flat netlist, where the
register nearest the mean clock arrival is a lane's, about 70 ps after the
top's output registers at the fast corner. The top's sign-off, its timing
view and its hand-off constraints count the port budgets from a register of
the top's own, so the flat analysis checked budgets that the cluster does not
hand off. It now reads the hand-off constraints of each mode (3669ea4). On
release-6's layout that gives +6.2 ps of hold at the fast corner in func and
shift (-8.9 and -6.4 ps before) and +31.8 ps of setup at the slow corner;
on release-7's, +4.3 ps of hold at the fast corner in every mode and +36.1
ps of setup at the slow corner, against
``u_score.g_lane[4].u_slice.out_data[106]`` as the reference of ``core_clk``.
In release-7 the top's and the lanes' registers are clocked alike (326 to
355 ps and 316 to 346 ps at the fast corner), so the two references would
now read close. The skew and port sessions still read the
mode's own constraints.

The IR drop in sign-off
-----------------------

A run of the sign-off command's IR check alone, on main25e's layout in a
folder of its own, read VDD 0.59% and VSS 0.50%, with the worst points at
top clock buffers. Its solver counted 24 mW on VDD in all, the top's own
cells, and none of the lanes' current, which the command takes from the
power check of a whole run. The ``tool:`` row was taken out on that figure
and put back before the release run, which read 3.45% and 3.49% at lane 4's
middle, as in release-6. The row stands.

Release-7
---------

Release-7 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of 95f5b62, from 21:36 to 23:02 (86 minutes). A first start at aa2ee1d was
stopped after a minute, when the IR row had to go back into
``signoff/pending``. Both levels' routed DEFs equal the trials' byte for
byte (main25c's lane, main25f's top).

.. code-block:: text

   SIGNOFF PASS wfst_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN wfst_cluster (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 2 pins over; worst g_lane[6].u_lane/test_bist_mode 0.3839 ns (at most 0.3199), load_slew23012/A 0.3828 ns (at most 0.32)
   fail drop/VDD: 3.4461 % (at most 2), 24.1 mV at g_lane[4].u_lane (95.58, 367.415)
   flat/wfst_cluster/hold_func_fast             WNS 4.267 ps, TNS 0.000 ps               pass
   PASS 4340 port checks, 0 outside the tolerance or unmatched

.. list-table::
   :header-rows: 1

   * - figure
     - release-6
     - release-7
   * - lane sign-off setup, hold
     - -2.0 ps, +13.1 ps
     - +13.7 ps, +11.8 ps
   * - top sign-off setup, hold
     - +15.4 ps, +3.3 ps
     - +44.8 ps, +4.5 ps
   * - top slew at SS, TT, FF
     - 162, 54, 50 pins; worst 0.451 ns
     - 2, 2, 2 pins; worst 0.384 ns
   * - flat hold at the fast corner
     - -8.9 ps (func), -6.4 ps (shift)
     - +4.3 ps in every mode
   * - core skew across the hierarchy, slow and fast
     - 78.1 ps, 69.5 ps
     - 67.3 ps, 59.4 ps
   * - hold buffers, lane and top
     - 4.85%, 2.78%
     - 4.18%, 2.26%
   * - SLVT, lane and top
     - 5.8%, 4.2%
     - 7.0%, 4.3%
   * - cells synthesized, lane and top
     - 48,708, 55,790
     - 48,720, 55,588
   * - cells placed, lane and top
     - 62,601, 83,040
     - 62,954, 81,609
   * - top cell area
     - 14,166 um2
     - 14,032 um2
   * - lockup latches, lane and cluster
     - 60, 564
     - 83, 754
   * - own IR analysis, top decode and shift
     - 1.61%, 0.86%
     - 1.53%, 0.86%
   * - top's detailed route
     - 746 markers from the 8th iteration to the 26th, closes in the 28th
     - 888 markers from the 6th to the 24th, closes in the 25th

The scan chains (64 of 2,588 to 2,590 flops), the memory test through the
TAP (10,715 cycles on the final netlists), the reset simulations, the
cluster's Liberty view against the flat port timing (4,340 checks within 4.0
ps) and the test-floor files passed in the run. Each lane now holds 83
lockup latches against 60 in release-6; the cause of the difference was not
traced.

``make ci`` on a clean clone of 18ad9ba, which adds documents and records
to 95f5b62, passed in 47 minutes, and its routed DEFs of both levels equal
release-7's byte for byte.

Not run, and open
-----------------

* Two pins over the slew limit in every mode and corner, listed.
* The flow's repair reads the upper lanes' wires with its own extraction,
  which splits them, and sees about two thirds of the slew that the
  sign-off reads there; nothing in the flow models the sign-off's view of
  those wires.
* The top's hold after routing is set by the repair's figure on its working
  parasitics, which read up to about 8 ps better than the sign-off's
  (main25d).
* Main25e's route log was overwritten in part by a second route of the same
  stage started by mistake and stopped, so its iteration count is not
  known; its database came from the intended run.
* ``flush_fill`` hits the window at two offsets of 120 in each simulator, and
  on the mended RTL it cannot tell whether the flush landed there.
