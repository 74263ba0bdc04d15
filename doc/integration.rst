Integration notes
=================

The cluster is a hard block that decodes 1,024 utterance streams, planned at
about 708 x 406 µm. It talks to the fabric through one AXI4 read port and one
AXI4 write port, takes acoustic scores on a 256-bit stream, and is set up
through a 32-bit register port and a TAP. Its ports and registers are
specified in the interface specification (Interface of wfst_cluster). These
notes cover what the chip around it must provide. The outline and every power
figure here are estimates from the plan (Greenfield-WFST plan, Sizes and
margins) until the layout is built, and the outline grows with the synthesized
lane (Floorplan, The cluster).

Placement and ports
-------------------

The AXI ports, the score stream, the scan ports, ``core_clk`` and
``core_rst_n`` are on the south edge, with the AXI and score pins at its
centre in the router's pin order. The register port and the TAP are on the
west edge, in its lowest 58 µm. Nothing is on the north or east edge. The
block routes signals up to M7 and carries its own power grid on M8 and M9,
which expects supply bumps on a 50 µm pitch over the whole block.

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

Resets
------

Each clock has its own reset, asserted low and asynchronous at the pin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what the chip must connect to it
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the fabric's side of both AXI ports (ARESETn) and the acoustic
       engine's side of the score stream
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the host's side of the register port
   * - ``trst_n``
     - one TCK period (20 ns), with TCK running or stopped
     - the chip's TAP network

The lengths and what each reset clears are specified in the interface
specification (Interface of wfst_cluster, Resets). ``core_rst_n`` is also the
reset of both AXI interfaces and of the score stream. The fabric and the
acoustic engine must reset their side with it and never on their own, so that
a core reset never leaves half a burst behind. They must hold their side in
reset for the whole pulse, because the cluster's AXI and score handshake
outputs fall up to three ``core_clk`` cycles after ``core_rst_n`` asserts and
rise at the earliest three cycles after it ends.

The core and register domains reset synchronously behind their reset
synchronizers, so ``core_clk`` must run throughout a core reset and
``reg_clk`` throughout a register reset. At power-up all three resets are
asserted. ``trst_n`` must clear the TAP even
with TCK parked, and it does, since the TAP and the test-control register
reset asynchronously. Release ``trst_n`` with TMS high or with TCK stopped, so
the controller stays in Test-Logic-Reset whatever the first edge does.

At power-up ``trst_n`` must be asserted before ``core_rst_n`` and
``reg_rst_n`` are released. Until ``trst_n`` clears the test-control register,
its reset-bypass bit is unknown, and so is the reset that the core and
register synchronizers pass on. The final-netlist reset run shows
``axi_rready``, ``axi_bready`` and ``score_ready`` unknown for up to 38 cycles
when the core reset ends first, while the RTL hides this.

Test access port
----------------

The cluster's TAP follows IEEE 1149.1, with a 4-bit instruction register that
captures 0101, IDCODE 0x1057F001 selected after reset, and a one-bit BYPASS.
It is one link of the chip's TAP daisy chain. Its ``tdi`` comes from the
previous link and its ``tdo`` goes to the next, and no other TAP is chained
through the cluster. The four clusters of the accelerator are four such links
and report the same IDCODE, so the test program tells them apart by their
position in the chain, which the chip chooses.

TDO changes on the falling edge of TCK. The chip's TAP network must sample it
on the next falling edge of TCK, a full period after it changes, and the
block's timing constraints assume exactly that edge. A network that samples on
the rising edge half a period after the change is not supported, because half
the period is already taken outside. TMS and TDI are sampled on the rising
edge, and the network must launch them from the previous rising edge with at
most 10 ns of delay to the pins.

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
  0. Clear CONTROL.enable, wait for STATUS.busy to fall, write them, then set
  CONTROL.enable again.
- Write CONTROL.flush after every graph change, since the lanes cache graph
  lines.
- After a memory test, clear BIST mode through the TAP, assert ``core_rst_n``
  and write CONTROL.flush before decoding again, because the macros then hold
  test patterns.
- Write a stream's number to STREAM_RESET before its first frame of a new
  utterance.
- Read the counters and clear ERROR (write 1 to clear) as needed.

Scan and memory test
--------------------

The block has 64 scan chains between ``scan_in[63:0]`` and ``scan_out[63:0]``
on the south edge, each about 2,280 flops long. That length is an estimate
until synthesis, and the scan description for the test floor will give the
exact lengths. Shift runs at 100 MHz with ``scan_en`` high, and capture at 1.1
GHz. Before scan, load the test-control register through the SCAN_SETUP
instruction (0010) with reset bypass set and BIST mode clear, so that the
reset pins skip the synchronizing stages.

The memory test runs through the TAP. Set BIST mode with SCAN_SETUP, select
the BIST instruction (0011), and update its data register with bit 0 set to
start all lanes at once. Capture it again to read BIST busy (bit 0), each
lane's done flag (bits 8:1) and each lane's fail flag (bits 16:9). The test
takes about 10,250 core clock cycles.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. For
the cluster it gives the layout (GDS), the abstract (LEF), timing models
(Liberty) for each corner, the final netlist, the extracted parasitics (SPEF)
and the timing constraints (SDC) for each of the four modes (func, shift,
capture and bist), together with the router's pin order. The flow is still
being written, so the README lists the targets as they land. It also states
whether the block is signed off.
