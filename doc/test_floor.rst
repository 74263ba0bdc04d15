Test floor description of wfst_cluster
======================================

The cluster is tested in two ways. Every functional flip-flop of the top and
of the eight lanes is a scan flop on one of 64 chains, and every lane runs a
March C- test on its 18 macros, started and read through the cluster's TAP.
The ports and registers themselves are specified in the interface
specification (Interface of wfst_cluster).

``make test-floor`` traces both from the final netlists with
``scripts/test_floor.py`` and writes them into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``wfst_cluster.chains``
     - every chain with its ports, length, polarity and segments, then every
       flop, lockup latch and inverter on it in shift order
   * - ``wfst_cluster.rst``
     - one line a chain, as a table
   * - ``wfst_lane.chains``, ``wfst_lane.rst``
     - the same for the lane alone, whose eight chains are the lane segments
       of the cluster's chains
   * - ``wfst_cluster.bist``
     - the macros of each lane, the TAP registers and the memory test
       sequence from Test-Logic-Reset, cycle by cycle, with the expected TDO

The tracer reads the chains from the netlist and assumes no order of
segments, so the files stay right if the layout restitches the chains. It
refuses a netlist in which a chain is tied or cut.

Scan chains
-----------

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]`` through lane *k* / 8
and that lane's segment *k* mod 8. In the final netlists every chain has two
segments: the lane segment of 2,237 or 2,238 flops, entered straight from
``scan_in[k]``, and then 351 or 352 flops of the top, the last of which drives
``scan_out[k]``. A lockup latch sits where the chain leaves the lane, and
further latches break stitches that run far, in the top as well as inside the
lanes. Inside each segment the flops follow the leaves of the clock tree,
one leaf's flops after another, so most stitches join two flops on the same
clock buffer.

.. list-table:: Summary, final netlists of release-7
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - shortest
     - longest
     - spread
     - lockup latches
   * - cluster
     - 64
     - 165,744
     - 2,588
     - 2,590
     - 0.08%
     - 754
   * - lane alone
     - 8
     - 17,903
     - 2,237
     - 2,238
     - 0.04%
     - 83

The cluster's 165,744 scan flops are 22,520 of the top and 17,903 in each
lane. Of the 754 latches, 90 are the top's: 64 after the lanes, one where
chain 0 passes from ``reg_clk`` to ``core_clk`` flops, and 25 that break long
stitches between clock leaves. The other 664, 83 in each lane, do the same
inside the lanes. Every latch is open while its clock is low and
follows a flop on the same clock, so it adds no shift cycle.

The flops of the TAP, the test-control register, the BIST start and status
logic, the two asynchronous stages of each reset synchronizer and the first
stage of every other synchronizer stay plain flops on no chain. The macros
are not scanned either.

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - test-control register (bit 1 reset bypass, bit 0 BIST mode)
     - ``core_clk`` and ``reg_clk``
   * - shift
     - 1
     - 10
     - one tester source, 10 ns (100 MHz), both clocks in phase
   * - capture
     - 0
     - 10
     - pulses on ``core_clk`` at a period down to 909 ps, ``reg_clk`` at
       5 ns or slower
   * - memory test
     - 0
     - 01
     - ``core_clk`` at 909 ps

To enter shift, the tester resets the TAP (``trst_n`` low for at least 20 ns,
or five TCK cycles with TMS high), loads instruction SCAN_SETUP and shifts
the value 10 (reset bypass) into its data register, bit 0 first. It then holds ``scan_en`` high and
clocks ``core_clk`` and ``reg_clk`` together. ``scan_in`` is applied and
``scan_out`` strobed at the falling edge, since the shift constraints give
each side half the period. TCK can stop during the patterns, because the
test-control register keeps its value, but TMS must not take the controller
to Test-Logic-Reset, which clears the register.

For capture ``scan_en`` falls. The reset bypass makes ``core_rst_n`` and
``reg_rst_n`` plain inputs sampled by their own clocks, so the pattern sets
the synchronous resets directly. The AXI, score and register inputs are
ordinary pattern inputs.

ASAP7's scan flop has only an inverted output, so every flop inverts the bit
it shifts, and so do the inverters that the layout put on some stitches. A
bit that enters ``scan_in[k]`` before the first rising edge leaves
``scan_out[k]`` after *L* rising edges, where *L* is the chain's length. It
comes out true if the chain holds an even number of inverting stages and
inverted if odd. The chain list gives both, and names every inverter.

Example: chain 5
~~~~~~~~~~~~~~~~

The chain list has this line for chain 5::

   chain 5 length 2590 inversions 2590 latches 9 output true
     ports scan_in[5] scan_out[5] segments g_lane[0].u_lane:2238 top:352

A bit on ``scan_in[5]`` passes the 2,238 flops of segment 5 in lane 0, the
latch ``scan_lockup_out_5`` and 352 top flops, the last of which drives
``scan_out[5]``; eight more latches sit where the chain steps from one clock
leaf to another, five in the lane and three in the top. The chain has 2,590
flops and no inverter between them, so a 1 applied before the first of 2,590
edges is seen as 1 on ``scan_out[5]`` at the falling edge after the
2,590th. Other chains do hold inverters that repair put between flops (chain
6 has two), and the chain list names each.
A full load of the longest chains takes 2,590 shift cycles, 25.9 µs at
100 MHz, and the unload of one pattern overlaps the load of the next.

Memory test
-----------

Each lane tests its 18 macros at once with March C- and four data
backgrounds, so the 256-word macros set the length: 10 operations for each
word, 4 x 10 x 256 = 10,240 core cycles. The TAP's BIST register has 17 bits:
bit 0 is busy (written, it starts the test), bits 8:1 are the done flags of
lanes 7 to 0, and bits 16:9 their fail flags. The procedure is:

1. Run ``core_clk`` at 909 ps, hold ``core_rst_n`` low for at least 16 core
   cycles and release it, and reset the TAP.
2. Load SCAN_SETUP (instruction 0010) with 01, BIST mode. From here on the
   score port takes no beat.
3. Load instruction BIST (0011) and shift 17 bits with only bit 0 set. The
   test starts in every lane on the TCK edge that leaves Update-DR.
4. Wait at least 10,300 core cycles, 469 TCK cycles at 20 ns, in
   Run-Test/Idle with TCK running, then shift the BIST register again with
   bit 0 clear. A shift with bit 0 set would start the test again.
5. Load SCAN_SETUP with 00, assert ``core_rst_n`` and write CONTROL.flush
   before functional use, since the macros hold test data.

.. list-table:: Expected BIST register
   :header-rows: 1

   * - outcome
     - busy
     - done (8:1)
     - fail (16:9)
     - register
   * - every lane passes
     - 0
     - 11111111
     - 00000000
     - 0x001FE
   * - lane *k* finds a fault
     - 0
     - 11111111
     - bit *k* set
     - 0x001FE with bit 9 + *k* set
   * - still running
     - 1
     - 0 for the lanes not yet done
     - as found so far
     -

A lane's fail flag collects the compares of all its 18 macros. The compares
hold no error of their own after the test, so the register names the failing
lane but not the failing macro, and the TAP gives no way to read it.

The flags stay until the next start, a core reset or the clearing of BIST
mode, and after a core reset the register reads busy with no done flag. A
lane's flags count only once its done flag has been seen low after the start,
so a read never shows the result of the previous run. If TCK stops at the
start and resumes only after the lanes are done, the register stays busy if
the previous test's done flags were still set at the start, and the test must
then be started again with TCK running (read from the RTL, not simulated).

Example: a fault in lane 5
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequence in ``wfst_cluster.bist`` gives TMS, TDI and TDO one character a
TCK cycle. For the read of step 4 it has::

   step                                                        TMS                TDI                TDO
   to Shift-DR                                                 100                ---                ---
   shift BIST, read with start bit 0, 17 bits                  00000000000000001  00000000000000000  01111111100000000

The register leaves least significant bit first, so a passing run shows busy
0, eight 1s of the done flags and eight 0s of the fail flags. If lane 5 finds
a fault, bit 14 is set and the register reads 0x041FE, whose TDO string is
``01111111100000100``. That is the case that ``make bist-sim`` forces, by
holding one read data bit of a cache bank in lane 5 at 1.

Gate-level runs
---------------

``mk/gate.mk`` holds the gate-level runs, which ``make signoff`` runs too.
Each takes the netlists from ``GATE_LANE_NETLIST`` and
``GATE_CLUSTER_NETLIST`` (by default the final netlists
``build/wfst_lane/final.v`` and ``build/wfst_cluster/final.v``), writes its
logs into ``build/gate/`` and fails on any miss. The netlists run in four
states from unknown flops, with the kit's cell models and no timing, and with
the macros' simulation models. Each target also runs a broken input that must
fail, and fails itself if that input passes.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - broken input, which must fail
   * - ``scan-sim``
     - a walking one, a walking zero and 256 random bits through every chain
       of the lane alone and of the flat cluster, with each chain's length
       and polarity held to the chain list
     - a lane netlist and a cluster netlist, each with one scan input of a
       flop tied low, which cuts a chain
   * - ``bist-sim``
     - the memory test of all eight lanes on the flat cluster, started and
       polled through the TAP, under 50,000 core cycles
     - the same run with one read data bit of a cache bank in lane 5 stuck
       at 1, which must read 0x041FE
   * - ``reset-sim``
     - from unknown flops, all three resets together at their minimum
       lengths, then each alone; every valid, ready and acknowledge output
       and TDO must be known from the end of its reset on and low within the
       delays of the interface specification; on the RTL and the cluster
       netlist
     - the cluster netlist without the core reset
   * - ``test-floor``
     - the chain lists and the memory test description
     - a lane netlist with one scan input tied low, which the tracer must
       refuse

Their results on the final netlists are in the run records. Not covered:
capture at speed and any ATPG pattern, the netlists with the layout's delays,
and a memory fault in a macro other than the one cache bank.
