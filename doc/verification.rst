Verification
============

The cluster is verified by one self-checking testbench, ``wfst_tb``, written
from *Interface of wfst_cluster*, with two checks taken from the plan where
the interface leaves a figure or an order open (the memory test length and the
write merge's turns). It drives every port of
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
ERROR. The collision count depends on timing, so the model bounds it instead.
Any token may pass the late running minimum, and every token within the exact
threshold passes. A slot that receives k states within the threshold
therefore counts at least k - 1 collisions, and a slot that can receive n
tokens of two or more states counts at most n - 1, because its first insert
meets an empty slot. A slot that only one state can reach counts none. The
model also keeps each lane's score replicas, so a short block decodes with
the rows of the lane's previous block.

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
  against the model, with the collision count within the model's bounds;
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
record (600 us in ``long_frames``, whose longest stream-frame takes about
330 us). A run prints ``BENCH PASS`` only when no check failed.

Runs
----

The runs are listed in ``tb/runs.txt``, apart from ``flush_fill``, which
runs only in ``make arc-lanes``. Sign-off runs all of them except
``long_frames``, which is too long for its bench and runs in ``make
arc-lanes`` instead, and appends the core clock's period
(``+period_ns=0.909``) to each. ``+trace`` prints every block start, burst
and TAP cycle, for debugging.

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
       cycles, reordering across IDs, two frames a stream, then STREAM_RESET
       of two streams and one more frame each, with CONTROL.flush written
       every 150 core cycles while the lanes decode.
     - general operation, STREAM_RESET, a flush against misses in flight
   * - ``+test=traffic +seed=3 +errors=1``
     - As above with two frames after the reset, and with error responses on
       miss lines, reload beats, spill beats and records, states whose last
       flag disagrees with their region, a 64-line state with no last flag,
       and one stream whose every reload fails, so that it keeps empty
       frames. The start state has two to four lines and its first line
       always answers with an error, so every lane meets a miss error in
       each fresh stream-frame. Checks the record flags, ERROR and its
       write-one-to-clear bits.
     - *Error responses*, *Graph*, empty frames
   * - ``+test=error_lines``
     - Four cases, with every region bound at 0x1000, in which a fresh
       stream-frame meets a line whose miss read answers SLVERR. First the
       first read of the one-line start state 0x40 fails for stream 389
       (miss ID {3, 0}), then the first read of the last line of a 64-line
       start state. The line must be read once and none of its arcs
       evaluated, and a fresh stream-frame after the first case must read
       line 0x40 again and evaluate it. Then every read of line 0x2004,
       which holds the last flag of the five-line state 0x2000, fails, and
       in the last case every read of its middle line 0x2002. The failed
       line ends the state, so neither the lines behind it nor the
       five-line state 0x2005 that follows it in memory may be read, and
       the next frame carries on from the tokens kept. After each case the
       miss reads of every line must equal the count expected, CNT_ARCS
       must equal the model's, and ERROR must show axi_read alone. The
       bench also checks the model's arc and survivor counts of each frame.
       Last, lanes 0, 3, 5 and 6 decode the cached 12-line state 0x3000
       with one-beat blocks, in eight rounds, while CONTROL.flush is
       written 0 to 7 core cycles after the last beat. After the flush
       every read of the state's lines but the first fails. Each frame must
       evaluate whole lines, at least one, and set its error flag exactly
       when it stops short of the twelfth, and at least one frame must stop
       after a later hit. All arcs lead to one state at one cost, so the
       survivors do not depend on the count, which the bench takes from the
       record.
     - *Error responses*, *Graph*, ``ARC_LANES`` 2 and 3, a flush between
       the two lookups of a line
   * - ``+test=flush_fill``
     - Stream 389 of lane 3 decodes the one-line start state 0x40, whose
       four arcs lead to the states 0x41 to 0x44, afresh in 121 rounds, with
       every region bound at 0x1000 and zero scores. In every round the
       first read of line 0x40 answers OKAY and every later read SLVERR. A
       first round without a flush measures when the line's data arrives.
       Each later round begins CONTROL.flush a fixed time after an even edge
       of ``reg_clk``, so that the flush reaches the lanes at the same point
       of every round, and the fabric holds the line's data until a chosen
       cycle, from 10 core cycles before the write begins to 109 after it,
       one cycle later in each round. The record must hold all four
       survivors without its error flag after one read of the line, or none
       with the flag after a second read. ``FIGURE flush_fill_read_twice``
       counts the rounds whose flush cleared the line between its two
       lookups.
     - *Registers* (a flush while a lane decodes), ``ARC_LANES`` 2 and 3,
       a flush in the fill of a line's first sub-line
   * - ``+test=scores``
     - Two idle lanes interleaved beat by beat with ``score_valid`` high
       throughout, for lanes 0 and 4, 1 and 2, 3 and 5, and 6 and 7. Their
       256 beats must pass in at most 264 cycles (``FIGURE
       pair_cycles_worst``), which allows one fill of each lane's four-cycle
       credit loop. Each pair runs as the core reset leaves the lanes, and
       again after a second core reset and two one-beat blocks on its second
       lane whose misses answer 4 and 5 cycles late, which moves that lane's
       command ready by an odd number of cycles. Then eight lanes interleaved
       beat by beat (``FIGURE score_beats_per_cycle``, at least 0.9); a short
       block, a block without ``score_last`` and a block with a foreign stream
       on one beat, each followed by a good one; two streams of one lane in
       both orders; a block for a lane that decodes a 64-line start state from
       a fresh stream, after whose first beat the port must stall for at
       least 64 cycles with a block for another lane behind it.
     - review findings 4 and 13, *Score stream*, the two-lane rate of
       *Score distribution and dispatch* in the top description
   * - ``+test=registers``
     - Reset values of every register, unlisted words, read-only words,
       field masks, CONTROL, ERROR write-one-to-clear, clearing the counters,
       STREAM_RESET, STATUS while lanes decode, CONTROL.enable (at most the
       two ingress beats taken, and a block already started finished),
       registers kept through ``reg_rst_n``, and a graph change followed by
       CONTROL.flush, which must give the new graph's result. For
       CONTROL.clear against a report, twelve fresh stream-frames of the
       start state in lane 4, with equal scores and fixed AXI latencies,
       start 0 to 5 core cycles after an even edge of ``reg_clk``, and
       CONTROL.clear is written 0 or 6 core cycles after each record's write
       response is seen. The eight counters must then read the whole
       stream-frame or nothing, and the twelve must give both outcomes.
     - *Registers*, review finding 15, *Done reports and counters* in the
       top description
   * - ``+test=tap``
     - IDCODE after reset, IR capture 0101, BYPASS and four unlisted codes,
       IDCODE loaded and read through the Exit1, Pause and Exit2 states of
       both scan paths, with a pause in mid-shift (all beside functional
       traffic, which they must not disturb), SCAN_SETUP capture,
       Test-Logic-Reset and ``trst_n`` clearing the test-control register, a
       BIST start outside BIST mode, no score beat taken in BIST mode, a BIST register
       of 0 in BIST mode before the start, every lane's memory test passing
       (``FIGURE bist_cycles``) within 12,000 core cycles, then a core reset
       and a changed graph without a flush. The plan derives about 10,250
       cycles for the test (*Memory test length*), and the bench adds one
       poll of the BIST register and the crossings.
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
       whose every continuation costs more than the beam, and, in lanes 0,
       2, 4 and 6 at once, 512 tokens to 512 slots with every arc passing,
       then 2,048 tokens recombined into them (at ``ARC_LANES`` 2 and 3, 256
       and 384 tokens, one to each slot). Between the two, writes stop
       while each lane decodes a fresh stream with a malformed block beside
       the eight waiting spill bursts of its last stream-frame, and a miss
       of that decode must be seen before the older record. The fresh
       stream's record must keep its flag, although the next block is
       dispatched before that record is made. Writes then resume at a fifth
       of full rate, so that both lanes of columns 0 and 2 always have a
       burst waiting, and the first six bursts of each column must alternate
       between its lanes, as the round-robin merge of the plan's *Top*
       section gives. The lanes of each part decode one graph from one start
       state, and at least one miss must meet another lane's open read of the
       same line. Then a fresh stream in every lane runs three frames
       over groups of twelve states whose arcs stay in their group and whose
       slots share one bank, so the third frame fills each bank's queue in
       turn on cache hits. The groups are taken from states 0 to 4,095, each
       on its own cache index, and a group short of twelve states fails the
       run. Last, with a bin shift of 3 and TARGET at 18 tokens, a fresh
       stream in every lane keeps 54 survivors, four in each of bins 0 to
       11 and six in bins 12 to 15, two of them with relative costs past
       bin 15, and drops one token past its beam. The running total reaches
       18 at the fifth bin summed, so record word 6 gives a next beam of 40
       only when the bins are summed from bin 0 up. The bench checks that
       the model predicts this spread and beam.
     - review findings 1, 2 and 3, the decode overlap of *Decoding a
       stream-frame*, two lanes on one line, *Next beam*
   * - ``+test=spill``
     - Each lane's next block right behind its last, with write
       back-pressure and write responses 20 to 60 cycles late; then a
       changed graph after a core reset, without a flush.
     - review findings 14 and 15
   * - ``+test=bist_faults`` with ``+stuck_macros`` naming five macros
     - The macro models keep bit 0 of word 0 at 1 in the tag macro of lane
       0, cache bank 1 of lane 2, the stream contexts of lane 3, score
       replica 0 of lane 5 and token bank 3 of side 1 in lane 6. A memory
       test cut by a core reset after 2,000 cycles (BIST register busy with
       no done flag, still so past a whole test's length), one cut by
       ``trst_n`` (BIST mode and the register cleared), then a whole test,
       whose fail flags must name exactly those five lanes, and BIST mode
       cleared, which clears the flags. A model finds its name by the
       lane's instance and then the macro's path anywhere after it, so the
       run works on the final netlists too, whose instance names below a
       lane differ (the sign-off's gate-level runs, release-1).
     - *Test access port*, the memory test compares, resets during the
       memory test
   * - ``+test=long_frames``
     - Stream 137 runs two stream-frames from a start state of 64 full lines,
       whose 256 arcs lead to 256 long states of 64 full lines in slots of
       their own, and every arc of those leads to state 0x20. Frame 0 keeps
       all 256 states, and frame 1 evaluates 65,536 arcs within the beam, so
       the record's word 7 must read 65,535 and CNT_ARCS 65,792 (``FIGURE
       long_frames_arcs``), after the bench has checked that the model
       predicts both. CNT_FRAME_CYCLES must cover the span of each decode's
       misses. After CONTROL.clear, a fresh stream-frame of state 0x20 in
       lane 6, whose only read the fabric holds back for more than 70,000
       cycles after the dispatch, must give CNT_FRAME_CYCLES of at least
       70,000 (``FIGURE slow_read_frame_cycles``). Every stream-frame of the
       run misses, so CNT_HIT_ARCS and CNT_HIT_CYCLES must stay 0.
     - *Registers*: counters wrap at 2\ :sup:`32`, and only the record's
       word 7 saturates

Where requests meet
-------------------

*Interface of wfst_cluster* gives an outcome, or says that the order is free,
wherever two requests can meet on one address or resource. The table lists
each case and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - requests
     - outcome
     - run
   * - several lanes with reads or write bursts waiting at one AXI port
     - order free, every request presented, W beats in AW order
     - every run with more than one lane; ``hazards`` checks the write
       merge's turns in columns 0 and 2
   * - two lanes missing one line at once
     - each reads it with its own ID
     - ``hazards``, which needs at least one such miss
   * - a reload of a stream against its unanswered spill
     - the reload waits
     - every run, in the memory model
   * - CONTROL.flush against a miss in flight
     - the line is evaluated and may be cached
     - ``traffic``, both seeds
   * - CONTROL.flush between the two lookups of a cached line
     - the whole line is evaluated or, after a failed read, none of it
     - ``error_lines``, at each of eight core cycles
   * - CONTROL.flush in the fill of a line whose later reads fail
     - the whole line is evaluated or, after a failed second read, none of it
     - ``flush_fill``, at each of 120 core cycles
   * - a configuration write while a lane decodes
     - old and new values mix, no hang, legal AXI traffic
     - not run
   * - STREAM_RESET in the cycle of its stream's dispatch, an ERROR clear
       against a new error, CONTROL.enable cleared against a first beat
     - later, bit stays set, may be dispatched
     - not forced (below); ``registers`` runs each outside that cycle
   * - CONTROL.clear against a report
     - every count of the report kept, or none
     - ``registers``, at six offsets against ``reg_clk`` and two delays
   * - BIST mode set while a lane decodes
     - the stream-frames in flight are undefined until the core reset
     - not run
   * - a core reset against a register read or write
     - completed before it, or waits and completes after it
     - ``reset_transfers``, in each core cycle of both; ``resets``
   * - a register reset against a register read or write
     - a write takes effect once or not at all, a read is lost
     - ``reset_transfers``, in each register cycle of both; ``resets``
   * - a core reset in mid-burst
     - the fabric resets its side with it
     - ``reset_transfers``, in a spill and in a reload
   * - a core reset or ``trst_n`` during the memory test
     - the test stops; busy without done, or everything cleared
     - ``bist_faults``
   * - ``trst_n`` in Shift-DR, and with TCK stopped in BIST mode
     - the TAP clears, decoding goes on
     - ``resets``

Not covered
-----------

The collision count of the record, CNT_HIT_ARCS, CNT_HIT_CYCLES and
CNT_FRAME_CYCLES are bounded, not predicted. Requests that meet in one cycle
(STREAM_RESET at a dispatch, an ERROR clear against a new error) are not
forced, since the bench cannot place them in a given core cycle from the
register port. The clear against a report and the flush between a line's
lookups are swept over core cycles instead. Whether a sweep meets the one
cycle in which a count or a lookup could be split depends on the phase of
``reg_clk`` when the run reaches it, and on the simulator, which sees a
record or the end of a block some cycles earlier or later. The sweeps are
wide enough for both simulators at the runs' present lengths, and a longer
run before them may need them moved. Scan shift and the netlist runs
are outside this bench. The workload assumes that lines 0 to 255 fill the
cache without conflicts, which holds at ``ARC_LANES`` = 4 and 6 but not at 2,
where the cache keeps 128 lines.

Every run also passes in the four-state simulator, where the flops start
unknown. The core ports' valids and readies are judged unknown from the third
cycle after each core reset, ``reg_ack`` from the end of each register reset,
and TDO in every TCK cycle that the TAP driver runs.

The memory test compares are checked on the five stuck cells of
``bist_faults`` and on fault-free macros in ``tap``. A lane's fail flag is the
OR of its eighteen compares, so a compare of another macro that never reports
an error still passes every run. The write merge's turns are checked only in
columns 0 and 2, and the decode overlap only in lanes 0, 2, 4 and 6.

*Resets* gives no delay for ``reg_ack`` after ``reg_rst_n`` asserts. The
bench lets it stay high for two rising edges of ``reg_clk``, as the core
ports may after ``core_rst_n``, because the register port also resets
behind a synchronizer.

Run time
--------

The design simulates at about 6,000 core cycles a second in Verilator, and
sign-off aims at 40 seconds for all runs together, measured as the sum of
their wall-clock times, which grows with the machine's load. The runs were
shortened where they repeated work, from 188,800 to 159,400 simulated core
cycles, so that the added checks fit with margin:

* the second batch of ``traffic +seed=2`` takes one frame a stream, and the
  ``spill`` run three frames behind each other instead of five and two after
  its core reset instead of three;
* the traffic phases of ``registers``, ``tap`` and ``scores`` run one frame
  a stream where they ran two;
* ``resets`` and ``reset_transfers`` restart with one frame a stream after
  each reset and queue one frame less before it, and ``reset_transfers``
  reads CONTROL after every fourth pair of core resets;
* ``hazards`` checks the beam case over three frames instead of four;
* ``tap`` tries four unlisted instruction codes instead of six.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - ten runs before
     - ten runs after
   * - ``--only lock,design,bench`` on ``wfst_cluster``
     - 32.7 s
     - 29.4 s and 33.0 s
   * - ``--only lock,design,bench`` on ``wfst_lane``
     - 31 to 43 s
     - 32.0 s and 37.0 s

The figures before are the first bench run at ca8257b and the range in
*Testbench and mutants on the RTL*. The figures after are two runs of each at
97126eb with uncommitted bench changes, while other jobs kept the machine's
load between 16 and 40 on its 15 cores. The fewer simulated cycles put the
ten runs at about 28 s on a machine as quiet as the first run's. The ten runs
also passed in Verilator from two random starts each, and sign-off's mutant
check ran them from all ones. No run fails in sign-off's simulator, so
``tb/pending`` holds nothing.

``error_lines`` takes the twelfth and last run of sign-off's bench. It
simulates 6,895 core cycles, which took 1.6 to 1.7 s in Verilator run by
hand. Sign-off's bench check passed all twelve runs, with ``scores`` at
11,571 core cycles, while the machine's load average stayed near 4. The
runs' wall-clock times summed to 33.1 s on ``wfst_cluster`` and 32.6 s on
``wfst_lane``, of which ``error_lines`` took 1.3 s and 1.2 s, and the whole
check took 54 s and 48 s with its build.

``bist_faults`` adds about 30,000 simulated core cycles, most of them in its
two memory tests and the wait past a cut one. With it the eleven runs took
47.6 s (cluster) and 49.9 s (lane) in sign-off's bench check, which ran
beside other jobs, and ``bist_faults`` took 10.1 s and 8.7 s of that. The
aim of 40 s is exceeded, and sign-off notes it.

The pairs of lanes at the start of ``scores`` take it from 11,571 to 16,554
core cycles, and from 3.2 s to 4.1 to 4.6 s in Verilator run by hand, which
adds about 1 s to the sign-off runs. Sign-off's bench check was not run
again with them.

The histogram frames at the end of ``hazards`` take it from 30,269 to
32,609 core cycles, and from 7.0 to 7.5 s to 7.5 to 8.1 s in Verilator run
by hand, about 0.5 s more. Run one after the other by hand, with the load
average between 3 and 6, the twelve runs took 48.0 s and 50.4 s together,
of which ``hazards`` took 7.4 s and 8.1 s.

The clear sweep of ``registers`` and the flush rounds of ``error_lines``
take ``registers`` from 16,241 to 20,719 simulated core cycles and
``error_lines`` from 6,895 to 11,472. Run by hand in Verilator, two runs at
a time, ``registers`` took 4.9 s before and 4.8 to 5.1 s after, and
``error_lines`` 1.8 s and 2.8 to 3.1 s. The twelve runs summed to 51.6 s
that way. The sweeps need both delays and all eight rounds, because the
points at which a clear or a flush meets the split cycle differ between the
two simulators. Sign-off's bench check was not run with them.

Coverage
--------

Sign-off's coverage check counts the lines and branches of the RTL that the
runs reach, with every instance of a module counted once.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``wfst_cluster``
     - 99.19% (1,706 of 1,720)
     - 99.36% (1,717 of 1,728)
     - 95.57% (691 of 723)
     - 97.51% (705 of 723)
   * - ``wfst_lane``
     - 99.11% (1,114 of 1,124)
     - 99.11% (1,114 of 1,124)
     - 96.67% (493 of 510)
     - 96.67% (493 of 510)

The figures before come from ``signoff run signoff/wfst_cluster.toml --only
coverage`` and the same for ``signoff/wfst_lane.toml`` at ca8257b, with an
uncommitted change of the scheduler in the tree (hence its 1,720 lines).
The figures after come from the same runs at 97126eb with uncommitted bench
changes. The paused TAP shifts of the ``tap`` run reached the controller's
Pause and Exit2 states, which were the rest of the cluster's misses outside
the lane. With the wider done reports, the mended arc cache and the runs
``error_lines`` and the two-lane pairs of ``scores``, ``make function`` at
3841b96 read 99.40% of lines (1,809 of 1,820) and 97.79% of branches (709
of 725) on the cluster, and 99.12% (1,123 of 1,133) and 97.06% (495 of 510)
on the lane.
What stays unreached is of three kinds:

* default arms of state machines whose every code is named or unused
  (``lane_arc_cache``, ``lane_ctrl``, ``lane_frontier``, ``lane_spill``),
  and the second half-line of the arc cache and fetch, which only
  ``ARC_LANES`` below 4 uses;
* saturations that a short run cannot reach: a record's arc count past
  65,535 (``lane_spill``), which only ``long_frames`` reaches, outside
  sign-off's runs, more than 1,023 collisions in one frame
  (``lane_token_table``), and a token cost past 0xFFFFFF (``lane_arc_unit``),
  which the cluster's own survivors never reach, since their costs are
  relative and at most the 16-bit beam;
* waits and coincidences that the random traffic did not meet: the cache
  and the spill waiting for an AXI address slot, a reload that starts while
  the frontier still runs, and two lanes of a column reporting in the same
  cycle (``cluster_sched``).

The first kind can be excluded with its reason. The others are reachable and
stay listed.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a run fails or hangs. The last
recorded runs (*Testbench and mutants on the RTL*) left six survivors on the
cluster and four on the lane. Each got a test from the specification:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - survivor
     - what it changes
     - test that sees it
   * - ``lane_bist.sv:136``, lane 6
     - the run flag toggles, so the test takes twice as long and runs
       before any start
     - ``tap``: the memory test within 12,000 cycles
   * - ``lane_bist.sv:131``, lane 0
     - the engine runs while BIST mode is 0, so entering BIST mode starts a
       test on functional data
     - ``tap``: the BIST register reads 0 before the start
   * - ``arbiter_rr2.sv:24``, write column 0
     - lane 0 always wins the column's merge
     - ``hazards``: alternating bursts of lanes 0 and 4
   * - ``lane_ctrl.sv:114``, lane 2
     - the next decode waits until the spill of the last one ends
     - ``hazards``: a miss of the next decode before the older record
   * - ``lane_ctrl.sv:225``, lane 0
     - the record's flags follow the next stream-frame once it is dispatched
     - ``hazards``: the fresh stream's malformed flag
   * - ``lane_beam.sv:74``, lane 4
     - the histogram is scanned in another order, so the next beam can
       come from the wrong bin
     - ``hazards``: record word 6 of the frame in every lane that keeps 54
       survivors over all sixteen bins
   * - ``lane_arc_cache.sv:218``, lane 0
     - a miss with an error response never leaves the fill
     - ``traffic +errors=1``: the start state's first line answers with an
       error
   * - ``lane_token_table.sv:290``, bank 1 of lane 0
     - an insert into an empty slot counts as a collision
     - ``hazards`` and ``registers``: the collision bounds
   * - ``sram_port.sv:88``, score replica 0 of lane 5
     - the compare never sees a read
     - ``bist_faults``: lane 5's fail flag, with a stuck cell in that replica
   * - ``sram_test_compare.sv:27``, the tag macro of lane 0
     - ones in the even data bits go unseen while zeros are expected
     - ``bist_faults``: lane 0's fail flag, with an even bit stuck at 1 in
       that macro

Each test was first seen to fail on an RTL copy with the mutant written in
by hand. The first eight were caught by sign-off's mutant runs with the
bench of that time. The two compare mutants change the result only when a
macro reads wrong data, so they waited for the stuck cells of
``bist_faults``. The sign-off runs after the first eight gave:

.. list-table::
   :header-rows: 1

   * - level and draw
     - before
     - after
   * - ``wfst_cluster``, all modules
     - 26 of 30
     - 28 of 30
   * - ``wfst_cluster``, control logic
     - 18 of 20
     - 20 of 20 (one more proved equivalent)
   * - ``wfst_lane``, all modules
     - 28 of 30
     - 30 of 30 (one more proved equivalent)
   * - ``wfst_lane``, control logic
     - 18 of 20
     - 20 of 20

The figures after come from ``signoff run signoff/wfst_cluster.toml --only
mutants`` and the same for ``signoff/wfst_lane.toml`` at 97126eb with
uncommitted bench changes, and they drew the same mutants as before. The
figures before are those of the run record, at 44caa40 for the cluster and
e379d64 for the lane.

With ``bist_faults`` in the bench, the same draws give 30 of 30 and 20 of 20
at both levels. ``bist_faults`` caught both compare mutants, and one control
mutant of the cluster was again proved equivalent (run record *Testbench: the
resets hang, stuck cells and requests that meet*).

The beam mutant later survived the cluster's control draw, which every run
passed, so ``hazards`` now ends with the histogram frames. The inverted bit
also feeds the flop's own hold path, so it toggles while the controller
waits, and the scan starts at bin 4 or at bin 0 (bins 0, 5, 2, 7, 12 and so
on). With the histogram frames, ``signoff run signoff/wfst_cluster.toml
--only mutants`` caught 30 of 30 and 20 of 20 (one more proved equivalent),
and the beam mutant failed ``hazards`` on record word 6 of lane 4 (next
beam 0x0050 against 0x0028). An RTL copy with the bit inverted by hand
failed in the same way in each of the eight lanes, from either start.

Lane counters
-------------

``make bench-counters`` runs ``+test=workload`` in the simulator with
``LANE_COUNTERS`` defined. Each lane then gets a counter block that charges
every decode cycle short of four arcs to one cause (pipeline fill and drain,
short lines, long states, misses and replays, line-buffer slots, survivors not
ready, score beats, or the credit of one token bank), over the same hit
stream-frames and cycles as CNT_HIT_ARCS and CNT_HIT_CYCLES. A table is
printed after each workload phase, and the run fails when the counted arcs or
cycles differ from the cluster's. The block reaches inside the lanes, which
the sign-off's bench may not do, so the sign-off builds the bench without it.

Other values of ARC_LANES
-------------------------

``make arc-lanes`` lints the RTL at ``ARC_LANES`` = 2 to 6 with Verilator's
default warnings, elaborates it with the cells and macros as black boxes, and
runs the bench in the simulator at each value. It changes only a
copy of the package under ``build/arc-lanes/``, and a run passes when its last
verdict is ``BENCH PASS``. The workload run cannot stand in, because its 256
one-line states overflow the 128 lines that the arc cache keeps at
``ARC_LANES`` = 2. ``hazards`` fills every token bank in turn, so it covers an
odd bank count at 3 and 5 and banks 4 and 5, whose group states lie above
511, at 6. At 2 and 3 its all-pass case fits the table's 256 and 384 slots.
``long_frames`` runs at 4 and at 2, whose table holds exactly the 256
survivors that a stream-frame of 65,536 arcs needs. Its long states read
one line at a time, and every line misses, so the run takes about 350,000
core cycles at 4 and 435,000 at 2, which the simulator ran in 18 s and 15 s.

The runs below passed on the tree committed as eec5401.

.. list-table::
   :header-rows: 1

   * - ``ARC_LANES``
     - run
     - stream-frames
     - core cycles
     - wall time
   * - 2
     - ``traffic +seed=2``
     - 24
     - 7,099
     - 3 to 5 s
   * - 3
     - ``hazards``
     - 50
     - 28,319
     - 8 to 13 s
   * - 5
     - ``hazards``
     - 50
     - 32,149
     - 12 to 14 s
   * - 6
     - ``traffic +seed=2``
     - 24
     - 7,077
     - 5 to 6 s
   * - 6
     - ``hazards``
     - 50
     - 33,528
     - 13 to 19 s

From an empty folder the whole target took 183 s, and the earlier pair of
``traffic`` runs alone took 77 s just before it, both while other jobs kept
the load average near 20 on the machine's 15 cores. Most of the added time
is the lint and the elaboration of 3 and 5, 23 to 35 s for each value.

Two checks were seen to fail. The target stopped at ``ARC_LANES`` = 3 while
the all-pass case still expected 512 survivors, with the run's own errors
printed. A copy of the bench whose group search stopped at state 255 failed
``hazards`` at 6 with banks 4 and 5 empty, where the bench before this
search passed the same run in 32,825 core cycles without filling either
bank. At ``ARC_LANES`` = 4 the groups, and the run's 30,715 core cycles, are
unchanged.

``error_lines`` also runs at 2 and 3, where a line takes two cycles and the
arc cache looks it up as two sub-lines. At each value the run took 7,385
core cycles and about 2 s in the simulator. ``flush_fill`` runs at 2 and 3
for the same reason, and at 4, where each line is a single lookup and must
stay whole at every offset.
