Verification
============

The cluster is verified by one self-checking testbench, ``wfst_tb``, written
from *Interface of wfst_cluster* alone. It drives every port of
``wfst_cluster`` the way the fabric, the acoustic engine, the host and the
chip's TAP network would, and a transaction-level reference model predicts
what the cluster must write to memory and what its registers must read.

Bench and model
---------------

The reference model (``tb/wfst_model.sv``) follows the steps of *Decoding a
stream-frame* for each block in dispatch order. Because a table slot keeps the
minimum over (cost, state, backpointer) and a token pruned during decode
always costs more than the final threshold, the model prunes once against the
exact threshold and inserts in any order. From the register settings, the
graph lines, the survivors it keeps per stream and the score blocks, it
predicts each stream-frame's survivor list, every field of the traceback
record except the collision count, and CNT_FRAMES, CNT_ARCS, CNT_EMPTY and
ERROR. It also keeps each lane's score replicas, so a short block decodes
with the rows of the lane's previous block.

The bench around it has these parts:

.. list-table::
   :header-rows: 1

   * - file
     - contains
   * - ``tb/wfst_axi_memory.sv``
     - AXI4 slave memory with random ready back-pressure, random latency,
       read data interleaved across IDs, and error responses by address
   * - ``tb/wfst_score_source.sv``
     - score source that interleaves blocks of different lanes beat by beat,
       and can send malformed blocks
   * - ``tb/wfst_reg_driver.sv``
     - four-phase register port driver and handshake monitor
   * - ``tb/wfst_tap_driver.sv``
     - 1149.1 driver that samples TDO just before the next falling edge, and a
       monitor that TDO changes only on falling edges
   * - ``tb/wfst_stim.sv``
     - random graphs laid out by region from a seed, and score blocks
   * - ``tb/wfst_bench.sv``
     - the runs and the stream-frame checker
   * - ``tb/wfst_tb.sv``, ``tb/wfst_clocks.sv``
     - the top, clocks and resets, and the port rules around the core reset

The memory model writes a burst's data when it returns the write response, so
a reload that overtakes an unanswered spill reads old data and fails the
comparison as well as the explicit interlock check. Graphs and score blocks
are made inside the bench from the run's seed by its own generator, so a run
repeats exactly from its plusargs. No input file is read and ``tests/cases/``
holds none.

Every run checks the following on every stream-frame and every transfer:

* the survivors written to the stream's half, beat by beat, and the record,
  against the model;
* the reload reads exactly the previous frame's survivor beats from the
  right half, once each, and never while a write to that stream is
  unanswered;
* bursts are INCR of 32-byte beats within 4 KB, with the length, ID lane,
  address area and strobes that *AXI traffic* gives, W beats follow the AW
  order, each AW is presented no later than its first W beat, and no valid
  payload changes before it is accepted;
* ``axi_rready`` and ``axi_bready`` are high out of reset, and the core
  domain's valids and readies follow *Resets*;
* once the cluster is idle, CNT_FRAMES, CNT_ARCS, CNT_EMPTY, ERROR and STATUS
  equal the model, CNT_MISSES equals the miss reads seen on the port,
  CNT_COLLISIONS equals the sum of the records' collision counts,
  CNT_HIT_ARCS is at most CNT_ARCS and four times CNT_HIT_CYCLES, and
  CNT_FRAME_CYCLES covers every block's score load.

A watchdog ends a run that exceeds its time limit or waits 200 us for a
record. A run prints ``BENCH PASS`` only when no check failed.

Runs
----

The runs are listed in ``tb/runs.txt``. Sign-off appends the core clock's
period (``+period_ns=0.909``) to each. ``+trace`` prints every block start,
burst and TAP cycle, for debugging.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - run
     - checks
     - covers
   * - ``+test=workload``
     - Eight lanes, one stream each, on 256 one-line states with full
       four-arc lines and a fixed beam that keeps about half the tokens. The
       first frame takes a 64-line start state, the second reads every line
       once, and the rest run on hits. Prints ``FIGURE arcs_per_cycle`` from
       CNT_HIT_ARCS and CNT_HIT_CYCLES, ``FIGURE frame_arcs_per_cycle`` from
       CNT_ARCS and CNT_FRAME_CYCLES, and, after a graph change with one to
       four arcs a state and a flush, ``FIGURE mixed_arcs_per_cycle``. It
       gives the activity for power.
     - review findings 3 and 16, the throughput goal (at least 3.8)
   * - ``+test=traffic +seed=2``
     - Random graph with every region and long states, eight streams over
       all lanes in random block order, AXI back-pressure, latency up to 30
       cycles, reordering across IDs, STREAM_RESET between two batches.
     - general operation, STREAM_RESET
   * - ``+test=traffic +seed=3 +errors=1``
     - As above, with error responses on miss lines, reload beats, spill
       beats and records, states whose last flag disagrees with their region,
       a 64-line state with no last flag, and one stream whose every reload
       fails, so that it keeps empty frames. Checks the record flags, ERROR
       and its write-one-to-clear bits.
     - *Error responses*, *Graph*, empty frames
   * - ``+test=scores``
     - Eight lanes interleaved beat by beat (``FIGURE score_beats_per_cycle``,
       at least 0.9); a short block, a block without ``score_last`` and a
       block with a foreign stream on one beat, each followed by a good one;
       two streams of one lane in both orders; a block for a lane that decodes
       a 64-line start state from a fresh stream, after whose first beat the
       port must stall for at least 64 cycles with a block for another lane
       behind it.
     - review findings 4 and 13, *Score stream*
   * - ``+test=registers``
     - Reset values of every register, unlisted words, read-only words,
       field masks, CONTROL, ERROR write-one-to-clear, clearing the counters,
       STREAM_RESET, STATUS while lanes decode, CONTROL.enable (at most the
       two ingress beats taken, and a block already started finished),
       registers kept through ``reg_rst_n``, and a graph change followed by
       CONTROL.flush, which must give the new graph's result.
     - *Registers*, review finding 15
   * - ``+test=tap``
     - IDCODE after reset, IR capture 0101, BYPASS and unlisted codes (all
       beside functional traffic, which they must not disturb), SCAN_SETUP
       capture, Test-Logic-Reset and ``trst_n`` clearing the
       test-control register, a BIST start outside BIST mode, no score beat
       taken in BIST mode, every lane's memory test passing in under 50,000
       core cycles (``FIGURE bist_cycles``), then a core reset and a changed
       graph without a flush.
     - *Test access port*, review findings 6, 9 and 15
   * - ``+test=resets``
     - ``core_rst_n``, ``reg_rst_n`` and ``trst_n`` each alone in mid-traffic
       and all three together, each at its minimum length, with an access in
       the first cycle after each ends; a register read that meets a core
       reset; ``trst_n`` in Shift-DR; ``trst_n`` with TCK stopped clearing
       BIST mode, then functional traffic. The first reset of every run
       starts from whatever state the flops hold.
     - *Resets*, review findings 6 and 8
   * - ``+test=reset_transfers``
     - A core reset starting in each core cycle of a register read and of a
       register write, a register reset in each register cycle of both, and
       core resets in mid-burst of a spill and of a reload, with the memory
       model reset with it.
     - *Resets*, review finding 8
   * - ``+test=hazards``
     - Inserts to one slot at distances 1, 2 and 3 in every bank, with the
       same state, another state of the slot or an unrelated row between, in
       both cost orders, and four inserts to one slot from one line; the
       bench also checks the model's winner of each pattern. Then a frame
       whose every continuation costs more than the beam, and, in four lanes
       at once, 512 tokens to 512 slots with every arc passing, then 2,048
       tokens recombined into them.
     - review findings 1, 2 and 3
   * - ``+test=spill``
     - Each lane's next block right behind its last, with write
       back-pressure and write responses 20 to 60 cycles late; then a
       changed graph after a core reset, without a flush.
     - review findings 14 and 15

Not covered
-----------

The collision count of the record is not predicted, because it depends on
when the running minimum reaches the arc units. CNT_HIT_ARCS, CNT_HIT_CYCLES
and CNT_FRAME_CYCLES are bounded, not predicted. Requests that meet in one
cycle (STREAM_RESET at a dispatch, an ERROR clear against a new error, a
counter clear against a report) are not forced, since the bench cannot place
them in a given core cycle from the register port. ``ARC_LANES`` other than
4, scan shift and the netlist runs are outside this bench. The workload
assumes that lines 0 to 255 fill the cache without conflicts.

*Resets* gives no delay for ``reg_ack`` after ``reg_rst_n`` asserts. The
bench lets it stay high for two rising edges of ``reg_clk``, as the core
ports may after ``core_rst_n``, because the register port also resets
behind a synchronizer.

Run time
--------

The design simulates at about 6,000 core cycles a second in Verilator, so the
runs are sized to keep all ten under the 40 seconds that sign-off allows.
Sign-off's bench check measured 30.9 s for the ten runs together. The
``traffic``, ``scores``, ``registers``, ``tap`` and ``resets`` runs were also
run from random flop and variable states and passed. Open failures are listed
in ``tb/pending``.
