Greenfield-WFST plan
====================

Greenfield-WFST is one decoder cluster of the transcription accelerator. It
runs the token-passing search of a weighted finite-state transducer for 1,024
utterance streams at once, in ASAP7 at 1.1 GHz. For every stream-frame an
acoustic engine sends a block of 2,048 scores, and the cluster expands that
stream's survivors of the previous frame through the graph, keeps the best new
tokens and writes them back to memory. Eight identical lanes do the decoding,
each for its own 128 streams. A strip of top logic along the south edge feeds
them scores, merges their memory traffic onto one AXI4 read port and one AXI4
write port, and holds the register port and the test access port. Everything
seen at the ports and registers is defined in the interface specification
(Interface of wfst_cluster).

How a stream-frame flows
------------------------

Take stream 300 in frame 17. Its top three bits (300 >> 7 = 2) name lane 2,
where it is local stream 44. The acoustic engine sends the block as 128 beats
of sixteen scores. When the first beat reaches the head of the score port and
lane 2 can take a command, the scheduler dispatches stream 44 to lane 2, and
the beats follow into the lane's four score replicas, one beat every second
cycle. While they load, the lane reads the stream's survivors of frame 16 over
AXI.

Once the scores are in, the lane expands the survivors. For each survivor the
arc fetch issues the lines of its state, one a cycle, and the arc cache
returns four arcs a line. Each arc unit adds the arc weight and the arc's
acoustic score to the survivor's cost, drops the token if it lies beyond the
running minimum plus the beam, and otherwise inserts it into the token table,
where tokens of one state recombine by minimum cost. When the last arc has
been evaluated the table side closes, and lane 2 starts its next stream-frame
in the other side. Meanwhile the spill unit applies the exact prune, writes
frame 17's survivors and a traceback record, and stores the stream's count and
next beam. The lane then reports the stream-frame done, and the top adds its
figures to the counters.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off name
     - planned cells
     - macros
   * - lane partition, hardened once and placed eight times
     - ``wfst_lane``
     - ``wfst_lane``
     - 34,000
     - 18
   * - cluster top
     - ``wfst_cluster``
     - ``wfst_cluster``
     - 30,000 of its own
     - none

At ``ARC_LANES`` = 4 the cluster has 8 x 34,000 + 30,000 = 302,000 cells and
144 macros. The cell counts are estimates until the first synthesis, after
which ``ARC_LANES`` is set to come nearest 300,000 placed cells. ``ARC_LANES``
is a parameter of ``wfst_lane`` whose default sits in ``wfst_pkg``, and no
instance overrides it.

Lane units are named ``lane_*``, top units ``cluster_*`` and memory wrappers
``sram_*``. The wrappers for clock gates and synchronizers (``clock_gate``,
``sync_bit``, ``sync_reset``) are shared by both levels. Lane ports carry the
prefixes ``cmd_``, ``done_``, ``score_``, ``rd_``, ``wr_``, ``cfg_``,
``scan_``, ``bist_`` and ``test_``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - serves
   * - core clock
     - ``core_clk``
     - 0.909 ns (1.1 GHz) in func, capture and bist, 10 ns in shift
     - lanes, scheduler, AXI ports, score port, registers, BIST
   * - register clock
     - ``reg_clk``
     - 5 ns, 10 ns in shift
     - the register port's handshake
   * - test clock
     - ``tck``
     - 20 ns in every mode
     - the TAP and the test-control register

The three clocks are asynchronous to each other. Three crossings join them: a
four-phase handshake with held data between ``reg_clk`` and ``core_clk``, the
BIST start toggle from ``tck`` to ``core_clk``, and the BIST status from
``core_clk`` back to ``tck``. The test-control bits are static in every mode.
Setup uncertainty is 27 ps and hold uncertainty 8 ps throughout.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - BIST mode
     - reset bypass
     - ``core_clk``
   * - func
     - 0
     - 0
     - 0
     - 0.909 ns
   * - shift
     - 1
     - 0
     - 1
     - 10 ns
   * - capture
     - 0
     - 0
     - 1
     - 0.909 ns
   * - bist
     - 0
     - 1
     - 0
     - 0.909 ns

BIST mode and reset bypass are the two bits of the test-control register,
loaded through the SCAN_SETUP instruction. They leave the test control through
two named buffers (``u_test/u_hold_bist_mode`` and
``u_test/u_hold_reset_bypass``), and each mode's constraints hold them there
by case analysis. In shift, ``core_clk`` and ``reg_clk`` come from one tester
source with the same 10 ns waveform, so the shift constraints time them
together and the lockup latch between their flops is checked for hold.

Each of ``core_rst_n`` and ``reg_rst_n`` passes through one reset synchronizer
(``sync_reset``, with asynchronous assertion, two-stage deassertion and a
registered output), whose output is fanned out as a synchronous reset. This is
needed because the kit's scan flops have no asynchronous reset. The top
registers the core reset once more for each column, and the lane receives it
as its ``core_rst_n``. In shift and capture the reset bypass skips the two
synchronizing stages, which are not scanned, so the tester controls the reset
directly. The TAP is different, because TCK may be stopped while ``trst_n`` is
low. Its controller, its instruction register and the test-control register
use the kit's asynchronous set/reset flops, cleared directly by ``trst_n``,
and are not scanned. The test-control register also clears in
Test-Logic-Reset, so a TAP reset always returns the cluster to functional
mode. What each reset clears, and its minimum length, are given in the
interface specification (Interface of wfst_cluster, Resets).

TDO is launched on the falling edge of TCK, as IEEE 1149.1 requires. The
chip's TAP network samples it on the next falling edge, a full period later,
and the constraints assume exactly that edge. With half the period taken
outside, TDO must leave the block within 10 ns of its launching edge. TMS and
TDI are sampled on the rising edge and are timed as launched by the previous
rising edge, with 10 ns outside.

Lane
----

A lane takes commands from the scheduler, loads the block's scores into every
replica, reads the survivors, expands them through the arc cache and the arc
units into the token table, and spills the closed side. Its own document
describes the micro-architecture (Lane micro-architecture). The units are
these.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - port registers
     - ``lane_io``
     - registers every functional lane port next to its pin
   * - sequencer
     - ``lane_ctrl``
     - takes commands, runs the steps of a stream-frame, reports done
   * - score loader
     - ``lane_score_load``
     - writes each beat as two 128-bit rows into every replica
   * - frontier reader
     - ``lane_frontier``
     - reads the survivors in AXI bursts into a FIFO
   * - arc fetch
     - ``lane_arc_fetch``
     - issues one line a cycle across survivors, with credit for the token banks
   * - arc cache
     - ``lane_arc_cache``
     - direct-mapped, 256 lines of four arcs, with valid bits in flops
   * - arc units
     - ``lane_arc_unit``
     - cost plus weight plus score, prune against the running minimum plus beam
   * - token table
     - ``lane_token_table``
     - hashed insert with forwarding and recombination, two frame sides
   * - spill and beam
     - ``lane_spill``, ``lane_beam``
     - exact prune, survivor write-out, histogram, next beam, traceback record
   * - memories and memory test
     - ``lane_mem``, ``lane_bist``
     - the 18 macros behind their wrappers, and March C- on all of them

The arc path is pipelined for the 0.909 ns clock as below. The arcs reach the
arc units three cycles after the request register, one cycle inside the
specification's limit of four. A small line buffer after the tag compare holds
fetched lines whose banks lack queue room, and the lane's own document gives
the exact stages (Lane micro-architecture).

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - request register (line address)
   * - 1
     - tag and data banks read
   * - 2
     - tag compare, destination banks computed, line registered
   * - 3
     - score address registered per arc unit, bank queue entries reserved
   * - 4
     - replicas read
   * - 5
     - cost + weight + score, saturating
   * - 6
     - compare with the running minimum plus the beam
   * - 7
     - token into its bank queue, then the bank's read, select and write

Top
---

The top holds the batch scheduler (``cluster_sched``), the read arbiter
(``cluster_axi_rd``), the write merge (``cluster_axi_wr``), the score
distribution (``cluster_score``), the register block (``cluster_regs``), the
TAP (``cluster_tap``) and the test control (``cluster_test``). Every
lane-facing signal is registered in the top next to the lane's column, and the
merge trees are pipelined per column, per half and at the root, so no path
crosses more than half the strip in a cycle. The read requests of the 16
requesters (eight lanes, each with a miss and a reload class) are merged
round-robin at each level, and the read data are broadcast to the columns with
their ID. The write merge passes whole bursts, so W beats never interleave.
The configuration registers have one copy per column, and the lanes' done
reports are summed per column and per half on their way to the counters. The
stages are listed in the top's own document (Top micro-architecture, Pipeline
stages).

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count per lane
     - size (µm)
     - area per lane (µm²)
   * - ``fakeram_256x64``
     - arc cache data bank
     - 4
     - 16.72 x 42.0
     - 2,809.0
   * - ``fakeram7_256x32``
     - arc cache tags
     - 1
     - 8.36 x 42.0
     - 351.1
   * - ``fakeram_256x128``
     - score replica
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - ``fakeregfile_128x64``
     - token bank, 1R1W
     - 8
     - 8.36 x 33.6
     - 2,247.2
   * - ``fakeram7_128x64``
     - stream contexts
     - 1
     - 16.72 x 21.6
     - 361.2

Each macro sits behind a wrapper that registers its functional inputs and
holds a BIST input register, with one 2:1 multiplexer in front of the macro. A
request in cycle *n* gives read data in cycle *n* + 2. The wrappers, the macro
models and the memory test are described in the memory document (Lane
memories). Pins of every macro lie on its west edge on M4, and the macros
block M1 to M4.

The macro views are typical only, with one access time of 218 ps and a setup
time of 50 ps, and sign-off derates them by 10%. Into a macro, the path from
the wrapper register through the multiplexer takes about 85 ps of clock to
output, 25 ps of multiplexer and 55 ps of derated setup, so about 170 ps of
the 909 ps. Out of a macro, 240 ps of derated access time leave about 630 ps
for the tag compare or the adder behind it. Both figures are estimates, since
they rest on the typical-only views.

Floorplan
---------

::

   +---------+--+---------+--+---------+--+---------+
   | lane 4  |  | lane 5  |  | lane 6  |  | lane 7  |
   +---------+--+---------+--+---------+--+---------+   12 µm channel
   | lane 0  |  | lane 1  |  | lane 2  |  | lane 3  |
   +---------+--+---------+--+---------+--+---------+
   | col 0  half  col 1  centre  col 2  half  col 3 |   top strip
   +-------------------------------------------------+
     west: register port, TAP      south: AXI, scores, scan, core_clk

The lanes stand in two rows of four, all in orientation R0, above a strip of
top logic along the south edge. Column *k* holds lane *k* below and lane *k* +
4 above. Every lane has its pins on its south edge, so the lower lanes face
the strip and the upper lanes face the 12 µm channel between the rows. The AXI
ports, the root of the merge trees, the score ingress, the scheduler and the
core side of the registers sit at the centre of the strip, under their pins.
The half merges sit between their two columns, and the column stages sit under
their columns. Wires to the upper lanes run over the lower lanes on M7, which
the lanes leave free, and down the 12 µm channels between the columns, where
repeaters and pipeline flops can sit.

Inside a lane the macros stand in columns along the west and east edges, MY on
the west side and R0 on the east side, so that their pins face the logic in
the middle. A column that stands behind another keeps an escape channel of 3.5
µm in front of its pins, and its wires leave over the column in front on M5
and M6. The score replicas and cache banks flank the arc units, the token
banks sit between the arc units and the spill unit, and the port registers sit
along the south edge. The floorplan document (Floorplan) describes how the
scripts build this.

Lanes route up to M6 and bring their supply out on M6 straps. The top routes
signals up to M7, and M8 and M9 carry its grid from bumps at a 50 µm pitch
down to the lanes' M6 straps. ``core_clk`` enters at the south centre, and the
top builds its tree along the strip to each lower lane's clock pin and, over
the lower lane on M7, to each upper lane's. The top's own flops are delayed to
match the lanes' insertion delay, and the lanes' clocks are balanced to one
another once the wires over the lanes are known (Floorplan, *Clock tree and
routing*), so that the skew across the hierarchy stays within the
specification's 120 ps.

Sizes and margins
-----------------

Macro area of a lane
~~~~~~~~~~~~~~~~~~~~

From the macro table, the 18 macros of a lane cover 2,809.0 + 351.1 +
5,617.9 + 2,247.2 + 361.2 = 11,386.3 µm². The sizes come from the kit's macro LEF
files.

Lane area and outline
~~~~~~~~~~~~~~~~~~~~~

A lane's 34,000 cells take about 5,400 µm², an estimate at 0.16 µm² a cell. At
62% utilization the core then needs (11,386 + 5,400) / 0.62 = 27,074 µm², or
164.54 µm a side. Rounded up to a multiple of two rows (0.54 µm) that gives a
core of 164.70 x 164.70 µm, and with a margin of 1.08 µm a side a lane outline
of 166.86 x 166.86 µm. The floorplan recomputes the side from the synthesized
cell area, scan flops included, so this figure moves with the first synthesis.

Macro columns against the lane edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stacked end to end, the macros are 4 x 42.0 + 42.0 + 4 x 84.0 + 8 x 33.6 +
21.6 = 836.4 µm tall, against 2 x 164.7 = 329.4 µm of core edge on the west
and east sides. That is two and a half column heights a side, and since the
macros never fill a column exactly, they stand three deep on the west side and
four on the east. A column may be at most 164.7 - 12.0 - 1.0 = 151.7 µm tall,
because a 12 µm band along the south edge stays free for the port registers
and the pins, and 1.0 µm stays free at the north edge. Two replicas (168 µm)
can't share a column, so each replica stands with one cache bank (126 µm), and
the stream contexts join one of those columns (147.6 µm). Four token banks
fill a narrow column (134.4 µm), and the tags stand alone.

.. list-table::
   :header-rows: 1

   * - side
     - column, from the edge inwards
     - macros, north to south
     - height with gaps (µm)
     - width (µm)
   * - west
     - 1
     - cache bank, replica
     - 128.0
     - 16.72
   * - west
     - 2
     - cache bank, replica, stream contexts
     - 150.6
     - 16.72
   * - west
     - 3
     - four token banks
     - 138.4
     - 8.36
   * - east
     - 1
     - cache bank, replica
     - 128.0
     - 16.72
   * - east
     - 2
     - cache bank, replica
     - 128.0
     - 16.72
   * - east
     - 3
     - four token banks
     - 138.4
     - 8.36
   * - east
     - 4
     - tags
     - 43.0
     - 8.36

With an escape channel of 3.5 µm in front of every column, the west side takes
52.3 µm and the east side 64.2 µm, which leaves 48.2 µm of full-height logic
in the middle. More rows lie in the south band and below the shorter columns.

Strip height from the widest cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip is sized by the horizontal wires that cross it, not by its cells.
The widest cut lies just west of the centre, where the traffic of the west
half (columns 0 and 1, lanes 0, 1, 4 and 5) leaves the centre. We count the
wires there from the port lists of ``wfst_cluster`` and ``wfst_lane`` and from
the merge structure. Constant fields (``wstrb``, ``arsize``, ``awburst`` and
the like) are not carried, ``axi_rready`` and ``axi_bready`` are always high,
and the core side of the register block sits at the centre while its
``reg_clk`` side sits by its pins on the west edge.

.. list-table::
   :header-rows: 1

   * - traffic across the cut
     - wires
   * - score beats to the west half (data 256, stream 7, last, a valid and a credit return for each of four lanes)
     - 272
   * - read data broadcast (data 256, ID 4, response 2, last, valid)
     - 264
   * - read requests from the west half merge (address 40, length 8, ID 4, valid, ready)
     - 54
   * - write bursts from the west half merge (AW 54, W data 256 with last, valid and ready, B with ID 4, response 2 and valid)
     - 320
   * - configuration to the column copies (``cfg_*`` less the lane number)
     - 230
   * - done sums of the west half on their way to the counters (valids 4, frames 3, empty 3, arcs and hit arcs 23 each, hit and frame cycles 36 each, misses 22, collisions 13, errors 4)
     - 167
   * - commands (stream 7 and fresh, broadcast, with a valid and a ready for each lane)
     - 16
   * - BIST start and reset for each column, BIST done and fail for each lane, BIST mode, ``scan_en``
     - 14
   * - register crossing (request, acknowledge, write enable, address 10, write data 32, read data 32)
     - 77
   * - total
     - 1,414

The technology LEF gives M4 a pitch of 48 nm and M6 a pitch of 64 nm, so the
two horizontal layers offer 20.83 + 15.63 = 36.46 tracks a micron. At 65% use
they carry 23.70 wires a micron, and 1,414 wires need 59.7 µm. The other cuts
carry less. Just west of the west half merge, for example, only column 0's
traffic, the shared buses and the register crossing remain, about 1,330 wires.
The global routes of the first layouts, with a strip of 58 µm, found between
1,800 and 2,300 wires across the cuts from x = 200 to 500 µm, on M2 as well,
because the count above leaves out the scan stitches, the repeaters and the
hold buffers at the lane boundary, and the local wiring of the port registers.
Those routes overflowed in the middle of the strip, so the strip is 75 µm,
which holds about 2,600 wires across a cut at the router's adjustments
(Floorplan, The cluster).

Outline and aspect ratio
~~~~~~~~~~~~~~~~~~~~~~~~

Four columns of 166.86 µm with three 12 µm channels make 4 x 166.86 + 3 x 12 =
703.4 µm, and a margin of 2.16 µm on the west and east edges brings the width
to 707.8 µm. The strip, two rows of lanes, the channel between them and a
margin of 2.16 µm on the north edge make 75.0 + 166.86 + 12 + 166.86 + 2.16 =
422.9 µm. Rounded up to two rows, the outline is 707.9 x 423.4 µm, an aspect
ratio of 1.67:1, and the upper lanes' south edge lies 253.9 µm above the die's
south edge. Since the lane's side follows its synthesized area, the outline
does too: the built lane is 186.84 µm square, which gives 787.86 x 463.32 µm
(365,031 µm², 1.70:1) with the upper lanes' south edge 273.51 µm above the
die's (Floorplan, The cluster).

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - contents
   * - cluster
     - south
     - 1,082
     - AXI read 324, AXI write 358, score stream 269, scan 129, ``core_clk`` and ``core_rst_n``
   * - cluster
     - west
     - 84
     - register port 79, TAP 5
   * - cluster
     - north, east
     - 0
     - no signal pins
   * - lane
     - south
     - 1,291
     - every signal port
   * - lane
     - north, west, east
     - 0
     - supply on M6 straps only

The cluster's 951 AXI and score pins sit at the centre of the south edge, in
the router's order. At three M5 tracks a pin (144 nm) they need 137 µm of
edge, which spreads the port registers along the strip.
The scan pins sit under their lanes' columns, so no chain end crosses the
strip. The 84 west pins stay within the lowest 58 µm of the west edge (0.69
µm a pin), inside the strip, since the lanes above it leave no way in.

A lane's 1,291 pins spread over its whole south edge, 162.9 µm between the
corner margins, which is 0.126 µm or 2.6 M5 tracks a pin. Over a built lower
lane the top has 186.84 / 0.064 = 2,919 M7 tracks, about 2,450 of them clear
of the supply straps, of which the upper lane's 1,291 wires take 53%. Twice
the spacing for them would need 2,582 tracks, more than there are. The
layout leaves every third track empty instead (Floorplan, Clock tree and routing), which
keeps about 1,670 tracks free and no wire between two others; the upper
lane's wires then take about 77% of those.

Timing at the lane boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sides of the boundary are registered. The lane registers every functional
port next to its pin, and the top registers every lane-facing signal in the
strip under the lane's column. The longest such hop runs from a column
register in the middle of the strip (29 µm up) to an upper lane's pins, 208 µm
up and at most 83 µm along, so we plan for 300 µm. An estimate with the kit's
slow-corner RVT cells, the platform's M7 resistance and capacitance (12.5
Ω/µm, 0.147 fF/µm), 5% derate and no coupling gives the budget below.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 909
   * - outside share in the lane's constraints (70%)
     - 636
   * - clock to output of the column register
     - 85
   * - BUFx8 driver and 300 µm of M7 to the lane's input buffer
     - 237
   * - left for skew between the two registers and for detours
     - 314
   * - inside share (30%) less 27 ps uncertainty, for pin to port register
     - 246

The skew left over covers the specification's skew limit of 120 ps twice over.
With the larger lanes of the first synthesis (185.76 µm) the hop grows to
about 320 µm and still leaves about 300 ps. The lane side needs only an input buffer and a short wire, about 50 ps of its
246 ps. Outputs are symmetric, with the lane's output register at its pin.
Inside the strip, a hop across half the strip (352 µm) with one repeater comes
to about 350 ps of clock to input, well inside a cycle. The short hops to the
lower lanes (about 35 µm, 180 ps at the slow corner) will need hold margin at
the fast corner instead, which is why the port registers of both levels are
held close to the mean clock arrival.

IR drop
~~~~~~~

The specification's static drop of 3% per rail is shared between the levels,
because their drops add: 1.0% inside a lane (its M6 pins to its cells) and
2.0% in the top (the bumps to the lanes' pins and to the top's cells). Our own
analysis runs at the slow corner's 0.63 V, where that is 6.3 mV and 12.6 mV,
at 1.25 times the peak decode power and in scan shift. The powers below are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - peak decode
     - at 1.25 times
   * - macros of a lane, 18 at 3 mW
     - 54 mW
     - 68 mW
   * - logic of a lane (taken as 40 mW until the workload run gives it)
     - 40 mW
     - 50 mW
   * - one lane
     - 94 mW
     - 118 mW, 187 mA at 0.63 V
   * - top logic and its broadcast buses (taken as 60 mW)
     - 60 mW
     - 75 mW
   * - cluster
     - 812 mW
     - 1,015 mW, 1.61 A at 0.63 V

Over the built 787.86 x 463.32 µm that is 2.8 W/mm² at 1.25 times peak.
Bumps at 50 µm give about 15 x 9 = 135 sites over the cluster, 67 or 68 for
each rail, so each supply bump carries about 24 mA. A lane lies under about
14 sites, seven for each rail, and its 187 mA come to about 27 mA a bump,
since the macros make the lanes denser than the strip. Scan shift runs at 100 MHz, where the
logic switches at under a tenth of its decode power even with every flop
toggling, and the macros are idle or see random requests at 100 MHz. Shift
therefore draws about a tenth of decode, and decode sets the grid. The power
grid run of each level, with the bumps as sources at the top, gives the real
drop.

Memory test length
~~~~~~~~~~~~~~~~~~

March C- makes ten operations per address. With four data backgrounds on a
256-word macro that is 4 x 10 x 256 = 10,240 operations at one a cycle. All 18
macros of a lane run in parallel, and the 128-word macros idle for the upper
half of the addresses, so the largest macro sets the length. With the pipeline
and the lane's port registers the test takes 10,246 core cycles at the lane's
pins (Lane memories, Length of the test). The start crosses from TCK to the
core clock and the done flags cross back, which adds a few cycles on each
side. All eight lanes run at once, so the whole memory test takes about 10,250
cycles, or 9.3 µs, a fifth of the specification's 50,000 cycles.

Scan chains
~~~~~~~~~~~

There are 64 chains. Chain 8 *m* + *i* runs from its ``scan_in`` pin through
segment *i* of lane *m*, a lockup latch and a segment of top flops to its
``scan_out`` pin, so the lanes' scan inputs keep their RTL connection. Each lane holds eight segments and the
top holds 64. The flop counts below are estimates until synthesis.

.. list-table::
   :header-rows: 1

   * - part
     - flops (estimate)
     - basis
   * - lane port registers
     - 1,230
     - every functional port but the clock
   * - macro wrappers, functional and BIST inputs
     - 1,900
     - 18 wrappers
   * - survivor FIFO
     - 3,230
     - 16 beats of four states and costs
   * - arc fetch, line buffer, cache pipeline and valid bits
     - 2,150
     - five lines in the buffer, 256 valid bits
   * - arc units, cycles 3 to 6
     - 1,400
     - four units
   * - token table
     - 4,200
     - 1,024 valid bits, queues of eight per bank, forwarding
   * - spill, beam, sequencer
     - 1,900
     - four beats of spill buffer
   * - one lane
     - about 16,000
     - 2,000 for each of its eight segments
   * - top
     - about 18,000
     - slices under the columns for every lane port, merge stages, started table, registers
   * - one chain
     - about 2,280
     - 2,000 in the lane and 280 in the top

TAP flops, the test-control register and the first stages of the synchronizers
are not scanned, and no chain ends on a synchronizer's first stage. A chain
that crosses from ``core_clk`` flops to ``reg_clk`` flops gets a lockup latch
there too. All lane segments have one length and all top segments another,
each balanced to a flop, so the chains differ by at most two flops (0.1%)
against the specification's limit of 3%. A load of 2,280 bits takes 22.8 µs at
100 MHz. Chains are stitched in placement order, and the top segments behind
lane *m* are drawn from flops under its column, which keeps every stitch but
those at the lockup latches under the specification's 40 µm. Once the clock
tree stands, each segment is put in order of the tree's leaves, with the
flops of one leaf in placement order, so that few stitches join flops on
different clock buffers and need hold repair.

Throughput
~~~~~~~~~~

In the decode phase a lane issues one line a cycle. A line issued in cycle 0
is evaluated in cycle 6, so a stream-frame of *N* lines on hits with full
lines evaluates 4 *N* arcs in *N* + 6 cycles. For 300 one-line survivors that
is 1,200 arcs in 306 cycles, or 3.92 arcs a cycle, and the specification's
goal of 3.8 holds from 114 lines up. This assumes the bank queues never stall
the fetch. With about half the tokens passing the prune each bank receives
half a token a cycle against a drain of one. With every token passing, each
bank receives on average exactly its drain, so the queues stall the fetch and
the rate falls below four. The queue depth and the measured rates are in the
lane's own document (Lane micro-architecture).

The score load does not overlap the decode, because the replicas are one set.
The whole-frame rate therefore counts 256 load cycles per stream-frame, and
the 300 one-line survivors above take 256 + 306 = 562 cycles, or 2.14 arcs a
cycle. The reload of the survivors overlaps the load, and the spill of one
stream-frame overlaps the next.

Real graphs mix out-degrees, and part-filled lines cost a full cycle. As an
example, take 300 survivors of which 150 have two arcs (one line), 90 have
four (one line), 45 have seven (two lines) and 15 have fourteen (four lines).
That is 1,185 arcs in 390 lines, so the decode phase takes 396 cycles at 2.99
arcs a cycle, and the whole frame 652 cycles at 1.82 arcs a cycle. Long states
(five lines or more) issue one line at a time and wait for its last-arc flags,
so they take a few cycles a line.

The cluster has three shared bounds.

- The score port carries one beat a cycle, so one stream-frame per 128 cycles
  across the cluster, and each of eight evenly fed lanes gets a block every
  1,024 cycles. A lane whose stream-frames take fewer than 1,024 cycles
  (decode under 768 cycles) waits for scores.
- The AXI read port carries one 256-bit beat a cycle for all eight lanes. A
  lane decoding one-line survivors at four arcs a cycle consumes one 64-bit
  survivor a cycle, so eight such lanes would need 512 bits a cycle of reload,
  twice the port. While lanes decode one-line states together, the cluster is
  therefore reload-bound at four survivors a cycle, or 16 arcs a cycle, half
  the 32 of eight lanes. Two-line states need the whole port, and misses come
  on top. Each lane's FIFO of 16 beats (64 survivors), filled during the score
  load, covers the start of its decode.
- The AXI write port carries the spill, at most 128 beats and one record per
  stream-frame.

These bounds are limits, not goals, and only each lane's rate on hits is
specified.

For the 300 one-line survivors the bounds compare as follows.

.. list-table::
   :header-rows: 1

   * - bound
     - cycles per stream-frame, cluster-wide
     - arcs a cycle, cluster-wide
   * - eight lanes at 562 cycles each
     - 70.3
     - 17.1
   * - score port, 128 beats
     - 128
     - 9.4
   * - read port, 75 reload beats
     - 75
     - 16.0
   * - write port, at most 76 beats
     - 76
     - 15.8

Over whole frames the score port binds first, since a stream-frame needs 128
score beats and at most 128 reload beats (512 survivors). Within the decode
phase of short states the read port binds. Lanes keep busy only when the
acoustic engine interleaves the blocks of different lanes, as the interface
specification describes under Score stream.

ARC_LANES
~~~~~~~~~

A line in memory stays four arcs, one beat, at every value of ``ARC_LANES``.
There are UNITS = min(``ARC_LANES``, 4) arc units, score replicas and cache
data banks, and ``ARC_LANES`` token banks on each frame side. At UNITS = 4
each unit takes one arc of the line. At UNITS < 4 a line takes ceil(4 / UNITS)
cycles and fills that many rows of each bank, so the cache holds 256 / ceil(4
/ UNITS) lines and the tag index shrinks to match. The token hash selects the
bank modulo ``ARC_LANES``, so five or six banks spread the tokens further
while four units keep the line rate.

.. list-table::
   :header-rows: 1

   * - ``ARC_LANES``
     - units
     - cycles a line
     - peak arcs a cycle
     - cache lines
     - token banks per side
     - macros per lane
     - macros in the cluster
   * - 2
     - 2
     - 2
     - 2
     - 128
     - 2
     - 10
     - 80
   * - 3
     - 3
     - 2
     - 2
     - 128
     - 3
     - 14
     - 112
   * - 4
     - 4
     - 1
     - 4
     - 256
     - 4
     - 18
     - 144
   * - 5
     - 4
     - 1
     - 4
     - 256
     - 5
     - 20
     - 160
   * - 6
     - 4
     - 1
     - 4
     - 256
     - 6
     - 22
     - 176

Note that three units give no more arcs a cycle than two, because a line still
takes two cycles, and that a side holds 128 x ``ARC_LANES`` slots, so at 2 and
3 a frame can keep at most 256 or 384 survivors. Only 4 and above meet the
requirement of four arcs a cycle. At 2 the cells fall by about 35%.

What these figures rest on
--------------------------

These figures come from the plan's own arithmetic, not from a layout. The
macro sizes and track pitches are read from the kit's LEF files. The first
synthesis of the lane has since counted 49,057 cells, 44% above the plan, and
the floorplan document gives the sizes that follow from it (Floorplan, The
lane). Cell and flop counts, powers and wire delays are estimates, and every
figure through a macro rests on the typical-only views. The first synthesis
replaces the counts, the workload run gives the throughput and the activity
for power, the top's first global route checks the strip height, and each
level's power grid run gives the IR drop.
