Test floor description of wfst_cluster
======================================

The cluster is tested in two ways. Every functional flip-flop of the top and
of the eight lanes is a scan flop on one of 64 chains, and every lane runs a
March C- test on its 18 macros, started and read through the cluster's TAP.
The ports and registers themselves are specified in the interface
specification (Interface of wfst_cluster).

Scan chains
-----------

Chain *k* of the cluster runs through lane *m* = *k* / 8 and that lane's
segment *i* = *k* mod 8. In order from ``scan_in[k]`` it passes:

1. a segment of top flops, the ``reg_clk`` flops first where the chain has
   any, with a lockup latch where it passes from ``reg_clk`` to ``core_clk``
   flops;
2. a lockup latch under the lane's ``scan_in`` pin;
3. segment *i* of lane *m*, about 2,218 flops;
4. a lockup latch under the lane's ``scan_out`` pin;
5. one more top flop, which drives ``scan_out[k]``.

Further lockup latches sit wherever two flops in a row lie far apart, in the
top segment as well as inside the lanes. Every latch is open while its clock
is low and is clocked like the flop before it, so it adds no shift cycle. No
chain holds a TCK flop, and in shift ``core_clk`` and ``reg_clk`` are one
source, so a chain is one shift register of as many stages as it has flops.

ASAP7's scan flop has only an inverted output, so every flop inverts the data
it shifts. A bit that enters ``scan_in[k]`` before the first rising edge
leaves ``scan_out[k]`` after the *L*-th rising edge, where *L* is the
chain's length, true if the chain has an even number of inverting stages and
inverted if odd. The table gives both.

Every flop clocked by TCK (the TAP controller, its registers, the
test-control register and the BIST start and status logic), the two
asynchronous stages of each reset synchronizer and the first stage of every
other synchronizer stay plain flops on no chain, 98 in the top's netlist. The
macros are not scanned either.

Chain lengths
-------------

``make test-floor`` traces every chain through the netlists of both levels
with ``scripts/test_floor.py`` and writes, into ``build/handoff/``, one chain
list per level (every chain with its flops in shift order and the place of
each lockup latch) and the tables below. The figures here come from the final
netlists of the routed levels (run route-lane-1 for the lane and route-top-4
for the top, netlists with sha256 prefixes aa4e4af7d710 and 4c823972cec6).
They equal those first traced from the placed netlists: repair added buffers
but moved no flop between chains.

.. list-table:: Summary, final netlists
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
     - 163,087
     - 2,547
     - 2,549
     - 0.08%
     - 196
   * - lane alone
     - 8
     - 17,747
     - 2,218
     - 2,219
     - 0.05%
     - 8

The cluster's 163,087 scan flops are 21,111 of the top and 17,747 in each
lane. Of the 196 latches, 132 are the top's: 64 lead into the lanes, 64 lead
out, one crosses from ``reg_clk`` to ``core_clk`` and three break long
stitches. The other 64 (eight in each lane) break long stitches inside the
lanes.

In the table, *top head* counts the top flops ahead of the lane segment,
*lane* the lane's flops and *top tail* the flop after it.

.. table:: Chains of wfst_cluster, from build/handoff/wfst_cluster.rst

   =====  =====  ========  ====  ========  =======  ========
   chain  flops  top head  lane  top tail  latches  scan_out
   =====  =====  ========  ====  ========  =======  ========
   0      2547   328       2218  1         21       inverted
   1      2548   329       2218  1         19       true
   2      2549   329       2219  1         6        inverted
   3      2547   328       2218  1         6        inverted
   4      2548   329       2218  1         6        true
   5      2549   329       2219  1         4        inverted
   6      2547   328       2218  1         4        inverted
   7      2549   329       2219  1         7        inverted
   8      2548   329       2218  1         11       true
   9      2548   329       2218  1         6        true
   10     2548   328       2219  1         10       true
   11     2548   329       2218  1         9        true
   12     2548   329       2218  1         8        true
   13     2548   328       2219  1         4        true
   14     2548   329       2218  1         4        true
   15     2549   329       2219  1         9        inverted
   16     2548   329       2218  1         9        true
   17     2547   328       2218  1         4        inverted
   18     2549   329       2219  1         2        inverted
   19     2548   329       2218  1         4        true
   20     2547   328       2218  1         4        inverted
   21     2549   329       2219  1         4        inverted
   22     2548   329       2218  1         4        true
   23     2548   328       2219  1         7        true
   24     2547   328       2218  1         9        inverted
   25     2548   329       2218  1         4        true
   26     2549   329       2219  1         4        inverted
   27     2547   328       2218  1         4        inverted
   28     2548   329       2218  1         4        true
   29     2549   329       2219  1         4        inverted
   30     2547   328       2218  1         4        inverted
   31     2549   329       2219  1         8        inverted
   32     2548   329       2218  1         12       true
   33     2547   328       2218  1         4        inverted
   34     2549   329       2219  1         2        inverted
   35     2548   329       2218  1         2        true
   36     2547   328       2218  1         4        inverted
   37     2549   329       2219  1         7        inverted
   38     2548   329       2218  1         8        true
   39     2548   328       2219  1         9        true
   40     2547   328       2218  1         11       inverted
   41     2548   329       2218  1         6        true
   42     2549   329       2219  1         5        inverted
   43     2547   328       2218  1         4        inverted
   44     2548   329       2218  1         4        true
   45     2549   329       2219  1         4        inverted
   46     2547   328       2218  1         4        inverted
   47     2549   329       2219  1         7        inverted
   48     2548   329       2218  1         9        true
   49     2548   329       2218  1         6        true
   50     2548   328       2219  1         6        true
   51     2548   329       2218  1         8        true
   52     2548   329       2218  1         6        true
   53     2548   328       2219  1         9        true
   54     2548   329       2218  1         9        true
   55     2549   329       2219  1         9        inverted
   56     2548   329       2218  1         12       true
   57     2547   328       2218  1         6        inverted
   58     2549   329       2219  1         10       inverted
   59     2548   329       2218  1         3        true
   60     2547   328       2218  1         3        inverted
   61     2549   329       2219  1         2        inverted
   62     2548   329       2218  1         2        true
   63     2549   329       2219  1         5        inverted
   =====  =====  ========  ====  ========  =======  ========

A full load of the longest chain takes 2,549 shift cycles, or 25.5 µs at
100 MHz, and the unload of one pattern overlaps the load of the next.

The lane alone has these eight chains, which the cluster's chains contain as
their lane segments.

.. table:: Chains of wfst_lane alone, from build/handoff/wfst_lane.rst

   =====  =====  =======  ========
   chain  flops  latches  scan_out
   =====  =====  =======  ========
   0      2218   5        true
   1      2218   0        true
   2      2219   0        inverted
   3      2218   0        true
   4      2218   0        true
   5      2219   0        inverted
   6      2218   0        true
   7      2219   3        inverted
   =====  =====  =======  ========

Shift and capture
-----------------

The test-control register selects the test mode, and ``scan_en`` chooses
between shift and capture.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - test-control register (bit 1 reset bypass, bit 0 BIST mode)
     - ``core_clk`` and ``reg_clk``
   * - shift
     - 1
     - 10
     - one tester source, 10 ns, both clocks in phase
   * - capture
     - 0
     - 10
     - pulses at a period down to 909 ps
   * - memory test
     - 0
     - 01
     - ``core_clk`` at 909 ps

To enter shift, the tester resets the TAP (``trst_n`` low for at least 20 ns,
or five TCK cycles with TMS high), loads instruction SCAN_SETUP and shifts 2
bits into its data register, bit 0 first: 0 then 1. The register takes the
value in Update-DR, and a second pass through Capture-DR reads it back. It
then holds ``scan_en`` high and clocks ``core_clk`` and ``reg_clk`` together
at 100 MHz. ``scan_in`` is applied, and ``scan_out`` strobed, at the falling
edge, since the shift constraints give each side half the period. TCK can stop
during the patterns, because the test-control register keeps its value. TMS
must not take the controller to Test-Logic-Reset, which clears the register
and returns the cluster to functional operation.

For capture ``scan_en`` falls and ``core_clk`` (and ``reg_clk`` for the
register port's flops) gives the capture pulses at speed. The reset bypass
makes ``core_rst_n`` and ``reg_rst_n`` plain inputs sampled by their own
clocks, so the pattern controls the synchronous resets directly. The reset
pins do not disturb shifting, since no scan flop has an asynchronous reset.
The AXI, score and register inputs are ordinary pattern inputs.

Test access port
----------------

The TAP follows IEEE 1149.1. TMS and TDI are sampled on the rising edge of
TCK (20 ns), and TDO changes on the falling edge and is 0 outside Shift-IR
and Shift-DR. Data shift least significant bit first. The instruction
register is 4 bits and captures 0101, and IDCODE is selected after a reset.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - captures
     - Update-DR
   * - IDCODE
     - 0001
     - 32 bits
     - 0x1057F001
     - nothing
   * - SCAN_SETUP
     - 0010
     - 2 bits, the test-control register
     - its own value
     - loads the register
   * - BIST
     - 0011
     - 17 bits
     - bit 0 busy, bits 8:1 each lane's done flag, bits 16:9 each lane's fail flag
     - with bit 0 set, and BIST mode 1, starts the memory test in all lanes
   * - BYPASS
     - 1111 and every unlisted code
     - 1 bit
     - 0
     - nothing

Memory test
-----------

Each lane tests its 18 macros at once with March C- and four data
backgrounds, so the 256-word macros set the length. The procedure is:

1. Run ``core_clk`` at 909 ps, hold ``core_rst_n`` low for at least 16 core
   cycles and release it, and reset the TAP.
2. Load SCAN_SETUP with 01 (BIST mode). From here on the score port takes no
   beat.
3. Load instruction BIST and shift 17 bits with only bit 0 set. The test
   starts in every lane on the TCK edge that leaves Update-DR.
4. Wait at least 10,300 core cycles, which is 470 TCK cycles at 1.1 GHz and
   50 MHz, in Run-Test/Idle with TCK running, and read the BIST register with
   bit 0 clear. A read with bit 0 set would start the test again.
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
     - 0x001FE with bit 9 + *k* set, for lane 5 0x041FE
   * - still running
     - 1
     - 0 for the lanes not yet done
     - as found so far
     -

The flags stay until the next start or until BIST mode is cleared. A lane's
flags count only once its done flag has been seen low after the start, so a
read never shows the result of the previous run. That sighting needs TCK
edges while the test runs. If TCK stops at the start and resumes only after
the lanes are done, the register stays busy and the test must be started
again with TCK running (read from the RTL, not simulated).

Gate-level runs
---------------

``mk/gate.mk`` holds the gate-level runs. Each takes the netlists from
``GATE_LANE_NETLIST`` and ``GATE_CLUSTER_NETLIST`` (by default the final
netlists ``build/wfst_lane/final.v`` and ``build/wfst_cluster/final.v``),
writes its logs into ``build/gate/`` and fails on any miss. The netlists run
in four states from unknown flops, with the kit's cell models and no timing,
and the macros' simulation models. Each target also runs one case that must
fail, to show that its check can.

.. list-table:: Results on the final netlists of route-lane-1 and route-top-4
   :header-rows: 1

   * - target
     - checks
     - result
     - run time
   * - ``scan-sim``
     - a walking one, a walking zero and 256 random bits through every chain
       of the lane alone and of the flat cluster, with the length and
       polarity of each chain held to the chain list; then a lane netlist
       with one scan input tied low, which must fail
     - all 72 chains pass at the lengths above; the tied chain fails
     - 23 s
   * - ``bist-sim``
     - the memory test of all eight lanes on the flat cluster, started and
       polled through the TAP; then the same run with read bit 17 of one
       cache bank in lane 5 stuck at 1, which must fail
     - 0x001FE, 10,250 core cycles from the start to the last lane's done
       flag at its pin, 10,715 to the first read that showed all done; the
       faulty run reads 0x041FE
     - 31 s
   * - ``reset-sim``
     - from unknown flops, all three resets together at their minimum
       lengths, then each alone; every valid, ready and acknowledge output
       and TDO must be known from the end of its reset on and low within
       the delays of the interface specification; run on the RTL and the
       cluster netlist, then once without the core reset, which must fail
     - both pass; the run without the core reset fails
     - 26 s
   * - ``test-floor``
     - the chain lists above; then the tied lane netlist, which the tracer
       must refuse
     - written; the tied netlist is refused
     - 19 s

The run times are wall times with four threads. A trial clock tree built on
the placed lane (depth 5 to 9 buffers) shifted correctly without timing, so
the final netlists are expected to run the same way. The same trial lane also
shifted correctly with its typical-corner delays annotated and the timing
checks on, with no violation, but that run took 8 minutes for the lane alone
and is not part of the targets.

Not covered here: capture at speed and any ATPG pattern, the cluster with the
layout's delays, the final netlists themselves, and a memory fault in a macro
other than the one cache bank.
