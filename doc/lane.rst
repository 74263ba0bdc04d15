Lane micro-architecture
=======================

A lane decodes one stream-frame at a time for its 128 streams. The sequencer
takes a block from the scheduler, loads its 2,048 scores into every replica and
reloads the stream's survivors at the same time. The fetch then walks the
survivors, the arc cache supplies their lines, the arc units price each arc
and prune it, and the token table recombines the tokens that pass. When the
last arc has been evaluated and the table has drained, the side closes and the
spill unit writes it out, while the next stream-frame decodes into the other
side. This page describes how the lane does this. What is visible at the
cluster's ports is fixed by the interface specification (Interface of
wfst_cluster), and nothing here changes it.

The sizes below are for ``ARC_LANES`` = 4. The section on ``ARC_LANES`` gives
the other values.

Decode pipeline
---------------

Every line request passes the same stages, one cycle each. Cycle 0 is the
request register of the arc cache.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - cache
     - request register (line address), which presents the tag, data-bank and presence-bit reads
   * - 1
     - cache
     - tag macro and the four data banks are read
   * - 2
     - cache
     - tag compare, and on a hit the line and each arc's token bank go into the line buffer
   * - 3
     - fetch, arc units
     - the line-buffer head is masked by the last-arc flags and checked for queue credit, and each unit presents its replica row (``label[10:3]``)
   * - 4
     - arc units
     - replicas are read while cost + weight is added, saturating
   * - 5
     - arc units
     - score word (``label[2:0]``) is selected and added, saturating at 0xFFFFFF
   * - 6
     - arc units
     - compare with the threshold (running minimum + beam, saturating)
   * - 7
     - token table
     - passing tokens enter their bank queues, pruned tokens return their credit
   * - 8 and on
     - token table
     - each bank pops one token a cycle, reads its slot, selects and writes back

A hit therefore reaches the arc units three cycles after its request register
whenever the line buffer was empty. A line waits longer only when the token
queues hold it back, which is flow control behind the cache and not cache
latency. The decode-cycle count of a stream-frame runs from the cycle its first
line is in the request register to the cycle its last arc is compared, both
included, so a stream-frame of *N* back-to-back lines counts *N* + 6 cycles.

We compute the bank of each arc (the slot hash below, modulo ``ARC_LANES``) in
cycle 2, as the line enters the line buffer, because the credit check in
cycle 3 is the longest path of the lane and has no room for the hash.

Survivors and lines
-------------------

The fetch holds one survivor at a time. It reads the survivor's line count
from the region bounds when it takes the survivor, issues one line a cycle and
takes the next survivor in the cycle after the last line, so one-line
survivors go out back to back. The last-arc flags are only checked, in cycle 3.
A long state is issued one line at a time: the next line goes out after the
previous one has passed cycle 3 without a last flag, which costs six cycles a
line, and the fetch stops after 64 lines.

In cycle 3 the arcs of a survivor are enabled up to and including its first
last flag, and lines after that flag are dropped without evaluation. A line
whose miss read had an error response carries no arcs and no flags, raises no
format error itself, and ends a long state. The format error is raised when
the first flag lies before the region's final line, or when the final line
was read without error and holds no flag.

Each line holds a line-buffer slot from issue until it leaves cycle 3. The
buffer has five entries, since a line is counted for four cycles between issue
and dispatch and the count is seen a cycle late.

Arc cache
---------

The cache is direct-mapped over the line number: 256 lines of four arcs, the
index is ``line[7:0]`` and the tag ``line[23:8]`` (16 bits of the 32-bit tag
word). Presence bits sit in 256 flops, so a core reset or a flush pulse
(``cfg_flush``, from CONTROL.flush) clears the cache in one cycle. A flush that
meets a request in flight can still let it hit on the old tag, which is
harmless because the graph does not change while the lanes are busy.

A miss found in cycle 2 blocks the fetch. In the following cycle the three
younger requests in cycles 0 to 2 are taken back into a replay queue. The
lane reads the line as one beat of class 0 and then writes the banks and the
tag in the cycle after the beat arrives, forwards the line into the line
buffer in that same cycle and sets the presence bit one cycle later. The
replayed requests then go back into the request register, after the macro
write, so they see the new line, and the fetch resumes behind them. A line with an error response is not written and is forwarded with no
arcs. Only one miss is outstanding at a time.

Credit and queue depth
----------------------

Each token bank has one queue of 12 entries. The credit of a bank counts its
free entries less those reserved for tokens in flight. In cycle 3 the head
line counts its enabled arcs for every bank and leaves only when every bank it
addresses has that much credit, and only those banks are charged. Arcs for
banks without enough room keep the line in the buffer, and the buffer holds
every line already fetched, so nothing is ever dropped. A token that fails the
prune returns its credit in cycle 7, and a queued token returns it when its
bank pops it.

A queue takes up to four tokens a cycle. Its entries are split into four lanes
of three, each written at most once a cycle, and the tokens of a cycle go to
consecutive lanes from the tail, so the queue keeps arrival order without a
write port per entry.

We chose the depth by lane-level simulation on hits with full lines, with the
survivors of each stream-frame all in the cache and a read latency of 30
cycles. The rate is arc evaluations over decode cycles, as counted above.

.. list-table:: Decode-phase rate on hits, arcs per cycle (estimate from RTL simulation)
   :header-rows: 1

   * - queue depth
     - one-line states, half pass
     - two-line states, half pass
     - two-line states, all pass
   * - 8
     - 3.17
     - 3.21
     - 2.85
   * - 12
     - 3.76
     - 3.86
     - 3.24
   * - 16
     - 3.77
     - 3.89
     - 3.35

One-line states give frames of about 100 lines, where the six cycles of
pipeline fill already limit the rate to 3.77, so depth 12 and 16 differ only
in the two-line case. Depth 12 meets 3.8 on frames of 150 lines or more at
about half passing, and costs 2,736 flops for the four queues. With every
token passing, each bank is loaded at its full drain rate and the lane reaches
3.24.

Token table
-----------

A side has one 128 x 64 bank per arc lane. A token's slot is given by
``h = (state ^ (state >> 9) ^ (state >> 17))[15:0]`` and
``g = (h >> 7) ^ (h[1:0] ^ h[3:2] ^ h[5:4])``, with bank ``g mod ARC_LANES``
and row ``h[6:0]``. A slot holds the token in memory format, and an insert
keeps the smaller of the old and new entry compared as (cost, state,
backpointer).

The bank folds in the three low bit pairs of the row because a frame's
destinations are often close together in state number. Without the fold the
bank came from state bits 8:7 alone (for states below 65,536), so a graph of
256 states used only banks 0 and 1, and each of them had to drain a token a
cycle at half passing. With the fold, consecutive states and states two or four
lines apart still spread over all four banks. For a fixed row the fold is a
constant, so at ``ARC_LANES`` = 4 two states share a slot exactly when they
did before. Any two-bit fold leaves some strides on one bank: states 129 *m*
(stride 0x81, and likewise 0x84, 0x90, 0x102, 0x108 and 0x120) all land in
bank 0 on rows of their own, where the old bank spread them over four. The
result stays exact, but such a graph drains at one token a cycle.

A bank pops a token in cycle *n* and presents the read, the macro reads at the
end of *n* + 1, and the select in cycle *n* + 2 presents the write, which the
macro takes at the end of *n* + 3. An insert one cycle younger would read the
slot before that write and one two cycles younger on the same edge, so both
distances are forwarded. The two results still on their way to the macro sit
in registers W1 (distance one) and W2 (distance two), and the younger match
wins. At distance three the macro already holds the result.

The row compares against both registers are made in the read cycle and
registered. In the select cycle the new entry is compared with W1, W2 and the
macro word at once, and the registered matches only pick the answer. The loop
that must close in one cycle is therefore W1, one 64-bit compare and two
selects back into W1.

.. list-table:: Forwarding for two inserts on one slot
   :header-rows: 1

   * - distance
     - older result when the younger selects
     - source
   * - 1
     - computed in the previous cycle
     - W1
   * - 2
     - written on the edge of the younger read
     - W2
   * - 3 or more
     - in the macro
     - read data

Valid bits sit in 2 x 4 x 128 flops. A side's bits are cleared in the cycle
after its decode starts, long before its first insert, and a core reset clears
both sides. An insert that meets a valid slot holding another state counts as
a collision, saturating at 1,023. The table also keeps the running minimum of
all token costs of the frame in three stages. The arc units prune against that
minimum plus the beam, and the minimum after the table has drained is the
exact best cost of the frame.

Frontier and reload interlock
-----------------------------

A fresh stream yields its seed token (START_STATE, cost 0, index 0), frame 0
and BEAM_INIT. Otherwise the reader fetches the stream context (frame, count
and next beam, from the 128 x 64 context macro) and reads the survivors from
half (*t* - 1) mod 2. Reads are bursts of up to 16 beats within the half,
issued only when the 16-beat token queue has room for all their beats, and a
burst waits for at least four free beats unless fewer remain. A beat with an
error response is dropped, and the indices of its four tokens are skipped. The
reload runs while the scores load.

The survivors of stream *s* must not be read while an earlier frame of *s*
lies between its decode and its stored context. The reader therefore holds
its context read while the closed side waiting for the spill unit or the side
being spilled belongs to *s*. The spill stores the context after the record's
write response and releases the hold one cycle after the context write, so the
read lands after it.

Spill, beam and record
----------------------

The spill unit scans the closed side in slot order. It copies one bank's valid
bits at a time, takes the first set row each cycle and clears it in the copy,
so the scan spends one cycle per valid slot and one per bank. Entries with
cost at most the best cost plus the beam (saturating) are kept, with cost
reduced by the best cost, up to 512 survivors. Kept tokens are packed four to
a beat into a queue of four beats, and a burst address goes out only when its
beats are all queued, as four beats or as the rest at the end of the scan.
The W beats of a burst follow only after its address has left the lane.

The histogram counts every kept token in bin ``min(15, r >> TARGET.bin_shift)``
and sets the next beam as the interface specification (Next beam) gives. After
the last spill response, the record beat goes through the same queue as a
one-beat burst of class 1, and after its response the context is stored and
``done_valid`` pulses. A side is handed to a new decode only after its spill
has finished.

Port registers
--------------

Every functional port passes one flop at the lane boundary. ``scan_en`` goes
straight to the clock-gate test enables and ``test_bist_mode`` straight to the
memories and to the two ready flops, so neither is registered or scanned.
``scan_out`` is tied to zero in the RTL, because the chains are stitched after
synthesis.

.. list-table::
   :header-rows: 1

   * - port
     - behaviour at the lane boundary
   * - ``cmd_ready``
     - high for single cycles while the lane can take a block: the previous decode has finished reading the replicas, reset is over and ``test_bist_mode`` is 0
   * - ``score_ready``
     - high between the command and the end of its block, except in the cycle after each beat that the lane takes, so the lane takes at most one beat every second cycle
   * - ``rd_ar_*``, ``wr_aw_*``, ``wr_w_*``
     - valid and data from a two-entry register slice, whose port ready only steers the slice's flops
   * - ``rd_r_*``, ``wr_b_*``
     - taken in every cycle, because the lane reserves room before it reads and counts its own responses (``rd_r_last`` is not used)
   * - ``done_*``
     - ``done_valid`` is a one-cycle pulse, and the fields hold until the next pulse
   * - ``done_errors``
     - bit 3 arc_format, bit 2 axi_write, bit 1 axi_read, bit 0 score_format, as in ERROR
   * - ``done_evictions``
     - the collision count of the record, saturating at 1,023
   * - ``done_arcs``, ``done_misses``
     - arcs evaluated (18 bits) and arc cache misses (17 bits), which cannot overflow, because a stream-frame evaluates at most 512 x 64 x 4 = 131,072 arcs and misses at most once for each sub-line that it requests (512 x 64 x 2 = 65,536 at ``ARC_LANES`` below 4)
   * - ``done_decode_cycles``, ``done_frame_cycles``
     - decode cycles as above, and cycles from dispatch to the end of the decode, 32 bits each, wrapping at 2\ :sup:`32` as the counters that add them do

A score beat is written as two 128-bit rows into every replica, beat *b* to
rows 2\ *b* and 2\ *b* + 1, in the two cycles after it arrives. Each beat's
stream is checked against the command, and a malformed block ends as the
interface specification (Score stream) gives.

``ARC_LANES``
-------------

A line in memory stays four arcs at every value. The lane has
``UNITS = min(ARC_LANES, 4)`` arc units, score replicas and cache data banks,
and ``ARC_LANES`` token banks per side. With fewer than four units a line
takes two cycles, arc *p* of sub-line *k* going to unit *p* - *k* x ``UNITS``,
and occupies rows {index, *k*} of each bank, so the cache holds 128 lines,
indexed by ``line[6:0]`` with a 17-bit tag.
The fetch issues the two sub-lines of a line one after the other, and the
cache answers both alike. When the fill for sub-line 0 has an error
response, sub-line 1 is answered as a failed line as well, with no second
read and nothing cached, and a later lookup of the line reads it again. When
sub-line 0 hits, or misses and is answered from a good fill, sub-line 1 hits
too, even after a flush between the two lookups, since a flush clears only the
presence bits, a fill writes both sub-lines before the lookups behind it are
replayed, and no other fill can come between them.

.. list-table::
   :header-rows: 1

   * - ``ARC_LANES``
     - units
     - cycles a line
     - cache lines
     - token banks a side
     - table slots
     - hit rate, half pass (arcs per cycle)
   * - 2
     - 2
     - 2
     - 128
     - 2
     - 256
     - 1.94
   * - 3
     - 3
     - 2
     - 128
     - 3
     - 384
     - 1.95
   * - 4
     - 4
     - 1
     - 256
     - 4
     - 512
     - 3.86
   * - 5
     - 4
     - 1
     - 256
     - 5
     - 640
     - 3.88
   * - 6
     - 4
     - 1
     - 256
     - 6
     - 768
     - 3.89

At 5 and 6 the table has more slots than a frame may keep, and the spill keeps
the first 512 in slot order. The queue depth stays 12 at every value, split
into lanes of 12 / ``UNITS`` entries.
