Integration notes
=================

The cluster is a hard block of 787.86 x 463.32 µm that decodes 1,024 utterance
streams. It talks to the fabric through one AXI4 read port and one AXI4 write
port, takes acoustic scores on a 256-bit stream, and is set up through a
32-bit register port and a TAP. Its ports and registers are specified in the
interface specification (Interface of wfst_cluster). These notes cover what
the chip around it must provide and the views it gets. The block is not
signed off yet, and the README lists what is still open.

Placement and ports
-------------------

The AXI ports, the score stream, ``core_clk``, ``core_rst_n`` and ``scan_en``
sit together at the middle of the south edge, between x = 346.8 µm and
438.9 µm, in the router's pin order. The router abuts that edge, and its own
pins must follow the same order, west to east. The pin file that the layout
reads is that order, and it is handed off with the views (``wfst_cluster.pins``).
The 128 scan pins sit under the four columns of lanes, on the rest of the
south edge (x = 33.4 to 752.3 µm). The register port and the TAP are on the
west edge, between y = 4.8 µm and 55.3 µm, beside the top strip. Nothing is on
the north or east edge. Signal pins are on M5 (south) and M4 (west).

The block routes signals up to M7 and carries its own grid on M8 and M9, so
the chip routes nothing over it.

.. list-table:: Input and output budgets outside the block
   :header-rows: 1

   * - interface
     - clock
     - outside share of the period
   * - AXI read and write (the router abuts the south edge)
     - ``core_clk``
     - 40%
   * - score stream
     - ``core_clk``
     - 50%
   * - register port
     - ``reg_clk``
     - 50%
   * - TAP
     - ``tck``
     - 50%, on the edges given below
   * - scan
     - ``core_clk``
     - 50% in shift

Every budget counts from the mean clock arrival at the block's registers, so
the chip's launching and capturing registers should see their clock at the
block's mean insertion delay (below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source in functional operation
   * - ``core_clk``
     - 1.1 GHz
     - the core clock of the fabric router and the acoustic engine, since
       both AXI ports and the score stream are synchronous to it
   * - ``reg_clk``
     - 200 MHz
     - the host's register bus clock
   * - ``tck``
     - 50 MHz
     - the chip's TAP network

The three clocks are asynchronous to each other, and the block holds its own
synchronizers. In scan shift, ``core_clk`` and ``reg_clk`` must both come from
one tester source with the same 10 ns waveform, because the chains pass from
one clock's flops to the other's through a lockup latch. Capture and the
memory test run ``core_clk`` at 1.1 GHz.

Each clock pin drives the block's own tree. The flat analysis of the routed
levels (the lane's netlist in all eight places, with every level's
parasitics) gives the arrivals below, measured from the clock pin with the 5%
derates of the constraints applied. The reference register is given with its
early and late arrival, and the range over every register and the skew take
each register midway between the two. The port budgets count from one register
of each clock near the mean arrival, the reference register, and the chip
should balance its own registers at the ports to that arrival. The figures
come from the flat analysis of release-4's layout: the range over every
register and the skew of ``core_clk`` from its skew check, which counts the
SRAMs' clock pins too, and the rest from a session of the same analysis that
asks the constraints' reference register of each clock and times every
register of ``reg_clk`` and ``tck`` on its active rising edge.

.. list-table:: Clock arrival inside the block, from the pin
   :header-rows: 1

   * - clock
     - corner
     - reference register
     - every register
     - skew
   * - ``core_clk``
     - slow
     - 500.5 to 583.2 ps
     - 506.2 to 578.6 ps
     - 72.3 ps
   * - ``core_clk``
     - fast
     - 310.9 to 357.8 ps
     - 303.9 to 365.9 ps
     - 62.0 ps
   * - ``reg_clk``
     - slow
     - 195.8 to 229.9 ps
     - 202.3 to 216.3 ps
     - 14.0 ps
   * - ``reg_clk``
     - fast
     - 114.8 to 133.0 ps
     - 117.5 to 126.7 ps
     - 9.2 ps
   * - ``tck``
     - slow
     - 112.3 to 130.0 ps
     - 118.8 to 123.5 ps
     - 4.7 ps
   * - ``tck``
     - fast
     - 65.7 to 75.6 ps
     - 69.5 to 72.1 ps
     - 2.6 ps

The reference register of ``core_clk`` lies inside lane 1 in the table,
since most of the cluster's registers are the lanes'. The hand-off
constraints are written on the routed top, where the lanes are blocks, so
their port budgets count from one of the top's own registers
(``u_score.g_lane[4].u_slice.out_data[106]`` for ``core_clk`` in release-7).
The top's sign-off and its timing view count from the same register, and so
does the flat analysis, which reads the hand-off constraints of each mode:
in release-7 it reads +4.3 ps of hold at the fast corner and +36.1 ps of
setup at the slow one. The top's and the lanes' registers need not be
clocked alike. In release-7 they span 326 to 355 ps and 316 to 346 ps at the
fast corner, and in release-6 the top's output registers came about 70 ps
before the lanes'. The chip should balance its own registers at the ports
to the hand-off reference. The table
above was measured on release-4 and not again since.

Resets
------

Each clock has its own reset, asserted low and asynchronous at the pin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it clears
     - what the chip must connect to it
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the lanes, the scheduler, the arbiters, the score port, registers 0x004
       to 0x09C and every stream's history, but not the TAP or the register
       port's handshake
     - the fabric's side of both AXI ports (ARESETn) and the acoustic
       engine's side of the score stream
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the register port's handshake and ``reg_ack``, but no register and no
       decoding
     - the host's side of the register port
   * - ``trst_n``
     - one TCK period (20 ns), with TCK running or stopped
     - the TAP controller, the instruction register and the test-control
       register, which stops a memory test in progress and returns the block
       to functional mode
     - the chip's TAP network

The interface specification (Interface of wfst_cluster, Resets) gives what
each reset clears and keeps in full. ``core_rst_n`` is also the reset of both
AXI interfaces and of the score stream. The fabric and the acoustic engine
must reset their side with it and never on their own, so that a core reset
never leaves half a burst behind. They must hold their side in reset for the
whole pulse, because the cluster's AXI and score handshake outputs fall up to
three ``core_clk`` cycles after ``core_rst_n`` asserts and rise at the
earliest three cycles after it ends.

The core and register domains reset synchronously behind their reset
synchronizers, so ``core_clk`` must run throughout a core reset and
``reg_clk`` throughout a register reset. At power-up all three resets are
asserted. ``trst_n`` clears the TAP even with TCK parked, since the TAP and
the test-control register reset asynchronously. Release ``trst_n`` with TMS
high or with TCK stopped, so that the controller stays in Test-Logic-Reset
whatever the first edge does.

At power-up ``trst_n`` must be asserted before ``core_rst_n`` and
``reg_rst_n`` are released. Until ``trst_n`` clears the test-control register,
its reset-bypass bit is unknown, and so is the reset that the core and
register synchronizers pass on. The final-netlist reset run shows
``axi_rready``, ``axi_bready`` and ``score_ready`` unknown for up to 38 cycles
when the core reset ends first.

Test access port
----------------

The cluster's TAP follows IEEE 1149.1, with a 4-bit instruction register that
captures 0101, IDCODE 0x1057F001 selected after reset, and a one-bit BYPASS.
It is one link of the chip's TAP daisy chain, and no other TAP is chained
through the cluster. The four clusters of the accelerator are four links of
that chain and report the same IDCODE, so the test program tells them apart
by their position in the chain, which the chip chooses.

TDO changes on the falling edge of TCK. The chip's TAP network must sample it
on the next falling edge of TCK, a full period after it changes, and the
block's constraints assume exactly that edge. A network that samples on the
rising edge half a period after the change is not supported, because half the
period is already taken outside. TMS and TDI are sampled on the rising edge,
and the network must launch them from the previous rising edge with at most
10 ns of delay to the pins. Since the network samples each cluster's ``tdo``
on a falling edge and launches its ``tdi`` from a rising edge, no cluster's
``tdo`` drives another cluster's ``tdi`` directly.

Power
-----

The M9 lines are the cluster's supply pins. M8 and M9 are both meshes of
2.0 µm lines, 1.0 µm apart, VDD and VSS taking turns, laid from the die's
centre. The chip's bumps must form a 50 µm array centred on the die, the two
rails in a checkerboard, each bump's 16 µm pad on the M9 lines of its rail
beneath it. That gives 72 VDD and 72 VSS bumps over the block. Their exact
places are the power sources of the cluster's sign-off configuration
(``signoff/wfst_cluster.power.toml``), which ``scripts/bump_sources.py``
writes from the grid (``make power-sources``).

.. list-table:: Supply current at 0.63 V, estimates
   :header-rows: 1

   * - case
     - power
     - current
     - per bump of each rail
   * - peak decode (plan)
     - 812 mW
     - 1.29 A
     - 18 mA
   * - 1.25 times peak decode, for the drop
     - 1,015 mW
     - 1.61 A
     - 22 mA

These figures are estimates, because they take 3 mW for each active SRAM and
rest on the SRAMs' typical-only views. A lane draws more than the strip, so
the bumps over the lanes carry more than the mean.

The static drop budget of 3% of the supply is taken whole by the cluster, from
its bumps down: 2.0% in the top (the bumps to the lanes' pins and to the top's
cells) and 1.0% inside each lane. The chip must therefore deliver the nominal
supply at the bumps, with its own drop in the package and bumps outside this
budget. The project's own analysis of release-7's layout reads 1.53% in the
top and 0.69% in a lane at 1.25 times peak decode. The
sign-off's drop of the lane reads 0.28% there. The top's reads 3.45% (VDD)
and 3.49% (VSS), over the top's 2.0% share, because the sign-off command
feeds each lane's whole current in along one line down the lane's middle
(the middles of its supply straps), where the real lane draws it over its
whole area. The cluster is not signed off on it (README).

Score stream
------------

The acoustic engine sends each stream-frame as one block of 128 beats, in
order, with ``score_stream`` on every beat and ``score_last`` on the 128th.
The block for a stream starts that stream's next frame, so the engine decides
the order of work. Blocks for different lanes (``score_stream[9:7]``) may
interleave beat by beat, but the blocks of one lane must come one after
another. A lane takes a beat at most every second cycle and starts a block
only after it has finished decoding from its replicas. A beat for a lane that
cannot take it holds the whole port.

The lanes stay busy when the engine keeps to two rules:

- Interleave the blocks of at least two lanes, since one lane alone runs the
  port at half a beat a cycle.
- Send blocks for the lanes in turn (streams 0, 128, 256 up to 896, then 1,
  129 and so on), so that each lane's next block comes after seven others. A
  first beat for a lane that is still decoding stops every other lane's beats,
  so the turn should be long enough to cover a lane's decode.

The port carries one stream-frame every 128 cycles at most, so with eight
lanes each lane gets a block every 1,024 cycles. The plan gives the resulting
rates (Greenfield-WFST plan, Throughput).

AXI ports
---------

The optional AXI4 signals (cache, prot, qos, lock, region and user) are left
out, and the fabric supplies its defaults for them. Every burst is INCR with a
size of 32 bytes and stays within 4 KB, and ``wstrb`` is all ones. IDs are 4
bits, {lane, class}, so the fabric sees up to 16 read IDs and 16 write IDs and
must return R and B with the ID of the request. Read data of different IDs may
interleave in any order that AXI4 allows.

``axi_rready`` and ``axi_bready`` are high whenever the core domain is out of
reset, because a lane reads only with room reserved for every beat. The fabric
can therefore send read data and write responses at any time. The cluster
never relies on ordering between its reads and writes. It waits for the last
write response of a stream's survivors before it reads them back.

The cluster reads the graph from GRAPH_BASE (up to 512 MB) and reads and
writes survivors at SURV_BASE (8 MB, 8 KB for each stream). It writes
traceback records at TRACE_BASE (2 MB, the last 64 frames of each stream). The
graph must not change while the cluster decodes.

Host duties
-----------

- Write the configuration registers (0x010 to 0x038) only while STATUS.busy is
  0. Stop the acoustic engine once every block that it has started is
  complete, wait for STATUS.busy to fall, write them, and start the engine
  again. Stop it the same way before setting BIST mode.
- Write CONTROL.flush after every graph change, since the lanes cache graph
  lines.
- After a memory test, clear BIST mode through the TAP, assert ``core_rst_n``
  and write CONTROL.flush before decoding again, because the macros then hold
  test patterns.
- Write a stream's number to STREAM_RESET after the record of its
  utterance's last frame has been written and before the first block of the
  new utterance is sent.
- Read the counters and clear ERROR (write 1 to clear) as needed.

Scan and memory test
--------------------

The block has 64 scan chains between ``scan_in[63:0]`` and ``scan_out[63:0]``,
of 2,588 to 2,590 flops. Shift runs at 100 MHz with ``scan_en`` high, and
capture at 1.1 GHz. The memory test of all 144 macros is started and read
through the TAP and takes about 10,250 core clock cycles. The test floor
description (Test floor description of wfst_cluster) explains both, and
``make test-floor`` writes the chain lists and the memory test sequence from
the final netlists.

Hand-off views
--------------

``make handoff`` writes every view from the routed and extracted databases
into ``build/handoff/wfst_cluster/`` and ``build/handoff/wfst_lane/``, and
``make test-floor`` adds the scan and memory test descriptions. Nothing they
write is kept in the repository. The lane's views serve the top's own flow and
are handed off for the same use.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - corner
     - what it leaves out
   * - layout (GDS)
     - ``LEVEL.gds``
     - ``handoff``
     -
     - the SRAM layouts, since the kit's memory macros are empty cells, and
       metal fill
   * - abstract (LEF)
     - ``LEVEL.lef``
     - ``handoff``
     -
     - every routing layer the block uses is blocked over the whole block
       (M1 to M6 for the lane, M1 to M9 for the cluster), so it gives no
       routing detail; supply pins are the M6 straps (lane) and the M9 straps
       (cluster); no antenna data, which the kit's technology LEF lacks too
   * - timing (Liberty)
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``handoff``
     - SS 0.63 V 100 C, TT, FF, one corner a session
     - the maximum-delay bounds of the resets and of the clock crossings;
       SRAM timing, which rests on typical views at every corner (estimates);
       an input's wire inside the block, which becomes a lumped capacitance
       on its pin
   * - netlist
     - ``LEVEL.v``
     - ``handoff``
     -
     - supply connections
   * - parasitics (SPEF)
     - ``LEVEL.spef``
     - ``handoff``
     - one extraction for every corner, since the kit has one set of rules
     -
   * - constraints (SDC)
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``,
       ``sdc/bist.sdc``
     - ``handoff``
     - every corner
     - nothing for the netlist and SPEF; with the Liberty view, the
       reference pins of the port budgets and the case holds on inner pins
       do not exist
   * - pin order
     - ``LEVEL.pins``
     - ``handoff``
     -
     -
   * - scan chains
     - ``wfst_cluster.chains``, ``wfst_cluster.rst``, ``wfst_lane.chains``,
       ``wfst_lane.rst``
     - ``test-floor``
     -
     -
   * - memory test
     - ``wfst_cluster.bist``
     - ``test-floor``
     -
     - the failing macro, which the TAP cannot read

The constraints are written by the timer from each mode's files on the routed
level, so they read without the project's helper procedures. They name the
block's own ports and pins, as the netlist and SPEF need them. Each port
budget counts from one register clock pin of its clock (``-reference_pin``),
which stands for the mean arrival.

The Liberty views hold the block's clock tree delays as arcs of their own, so
a chip that times with them must propagate its clocks into them. They do not
hold the 5% derates of the block's constraints, so the chip's own derates
must reach them as cell delays. ``make abstract-timing`` times the
cluster's view in a shell with the port constraints of the flat analysis,
with each reference pin's arrival moved into the port delays, and compares
every port's slack with the flat analysis in the functional mode at the slow
and fast corners.
On the register port and the TAP inputs, whose pins on the west edge reach
long wires, the view read up to 37 ps less setup slack and up to 28 ps more
hold slack than the flat analysis (handoff-1), and still up to 22 ps in
release-4. That difference came from the comparison itself, which counted
the driving cell of each data input twice, once in the flat path's start
and once in the view's constraints. The view's data inputs now take the
flat slews at their pins instead, and on release-7's layout every one of the
4,340 port checks agrees within 4.0 ps, at both corners.
The flat side of that check writes the port constraints that the view
needs in the functional mode, at each corner, into ``build/flat/ports/``
(``flat_slow.sdc`` and ``flat_fast.sdc``). The run records (Hand-off views
and test floor; Final-2 and the release run) have the tables.
