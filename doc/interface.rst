Interface of wfst_cluster
=========================

The cluster decodes up to 1,024 utterance streams. For every stream-frame the
acoustic engine sends one block of 2,048 scores on the score stream. The
cluster reads the stream's survivors of the previous frame over AXI, expands
them through the graph, writes the new survivors and one traceback record over
AXI, and counts the work in registers. This page gives everything that is
visible at the ports and registers, and the outcome wherever two requests can
meet on one resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock (1.1 GHz) and its reset, asserted low, asynchronous at the pin
   * - ``axi_ar*``, ``axi_r*``
     - 
     - 
     - core_clk
     - AXI4 read: ``araddr[39:0]``, ``arid[3:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid``, ``arready``, ``rdata[255:0]``, ``rid[3:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - core_clk
     - AXI4 write: ``awaddr[39:0]``, ``awid[3:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready``, ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``score_valid``, ``score_ready``
     - in, out
     - 1
     - core_clk
     - score beat handshake
   * - ``score_data``
     - in
     - 256
     - core_clk
     - sixteen 16-bit scores
   * - ``score_stream``
     - in
     - 10
     - core_clk
     - stream of the beat; bits 9:7 name the lane
   * - ``score_last``
     - in
     - 1
     - core_clk
     - last (128th) beat of a block
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     -
     - register clock (200 MHz) and its reset, asserted low, asynchronous at the pin
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - reg_clk
     - four-phase request and acknowledge
   * - ``reg_we``, ``reg_addr[11:2]``, ``reg_wdata[31:0]``
     - in
     - 
     - reg_clk
     - write enable, word address, write data, held while ``reg_req`` is high
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``scan_in[63:0]``, ``scan_out[63:0]``
     - in, in, out
     - 
     - core_clk
     - scan enable and the 64 chains

All outputs come from flip-flops, except ``scan_out``, which is the last scan
flop of each chain, and ``tdo``, which is a flip-flop on the falling edge of
TCK.

Data formats
------------

Everything in memory is little-endian. An AXI beat is 32 bytes, and item *i*
of a beat (a token, an arc or a score) occupies the bits just above item
*i* - 1.

.. list-table:: Token (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - state
   * - 47:24
     - cost, unsigned, saturating at 0xFFFFFF
   * - 63:48
     - backpointer: index of the predecessor in the previous frame's survivor list

.. list-table:: Arc (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - destination state
   * - 39:24
     - weight
   * - 50:40
     - input label, which is the score index
   * - 62:51
     - output label (carried for the host, not used by the cluster)
   * - 63
     - last arc of its state

A score block is 128 beats. Beat *b* carries the scores of input labels
16 *b* to 16 *b* + 15, each an unsigned 16-bit number, label 16 *b* in bits
15:0.

Graph
~~~~~

A line is four arcs, one beat. The arcs of a state start on a line boundary
and fill consecutive lines, and the state number is the line number of its
first line, so state *s* starts at byte address
``{GRAPH_BASE[39:29], s, 5'b0}``. Lines past the state's last arc are padding
and are never evaluated. The graph compiler sorts states into five regions by
their number of lines, bounded by the registers REGION1 to REGION4, which
must not decrease:

.. list-table::
   :header-rows: 1

   * - state number
     - lines
   * - below REGION1
     - 1
   * - REGION1 to below REGION2
     - 2
   * - REGION2 to below REGION3
     - 3
   * - REGION3 to below REGION4
     - 4
   * - REGION4 and above
     - 5 to 64 (long states)

Every state has at least one arc, and the graph has no arcs without an input
label. For a state below REGION4 the cluster issues exactly the region's
number of lines and checks the last-arc flags: within a survivor's lines, arcs
are evaluated in order up to and including the first one whose last flag is
set. If that arc lies before the final line, or the final line holds no last
flag, ERROR.arc_format is set and the evaluated arcs stand. For a long state
the cluster issues one line at a time and waits for it before issuing the
next, until a line holds a last flag, and it stops after 64 lines with
ERROR.arc_format set. A line whose read failed has no arcs and no flags,
raises no ERROR.arc_format itself, and ends a long state. The graph must not
change while STATUS.busy is 1.
After a change the host writes CONTROL.flush, since the lanes cache lines.

Survivors
~~~~~~~~~

Stream *s* owns 8 KB at ``{SURV_BASE[39:23], s[9:0], 13'b0}``, two halves of
4 KB. Frame *t* writes its survivors to half *t* mod 2, and frame *t* + 1
reads them back. Survivors are packed four to a beat, in list order, with
costs relative to the frame's best cost, so the best survivor has cost 0.
The padding tokens of the last beat are zero. A frame keeps at most 512
survivors. The reload reads and the spill writes each beat that holds
survivors exactly once, and an empty list is neither read nor written. The
cluster decodes the survivors as memory holds them at the reload.

Traceback records
~~~~~~~~~~~~~~~~~

Each stream-frame writes one record of one beat to
``{TRACE_BASE[39:21], s[9:0], t[5:0], 5'b0}``, so the last 64 frames of
each stream are kept.

.. list-table:: Traceback record (eight 32-bit words)
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15:0
     - frame number *t*
   * - 0
     - 25:16
     - stream
   * - 0
     - 26
     - empty: no survivor was kept
   * - 0
     - 27
     - fresh: the frame started from START_STATE
   * - 0
     - 28
     - the score block was malformed
   * - 0
     - 29
     - an AXI read or spill write of this stream-frame had an error response
   * - 0
     - 30
     - a last-arc flag disagreed with the region
   * - 1
     - 9:0
     - survivors written
   * - 1
     - 25:16
     - collisions (saturating at 1,023; see below)
   * - 2
     - 23:0
     - best cost of the frame before it was made relative (0xFFFFFF when empty)
   * - 3
     - 9:0
     - list index of the best survivor (the first with relative cost 0; 0 when empty)
   * - 4
     - 23:0
     - state of the best survivor (0 when empty)
   * - 5
     - 15:0
     - backpointer of the best survivor (0 when empty)
   * - 6
     - 15:0
     - beam used in this frame
   * - 6
     - 31:16
     - beam for the next frame
   * - 7
     - 15:0
     - arcs evaluated (saturating at 65,535)

Bits not listed are zero. The collision count is the number of inserts that
met a valid slot holding another state. It depends on when the running
minimum reaches the arc units, so it is a statistic and is not predicted by
the reference model.

Decoding a stream-frame
-----------------------

A stream-frame is started by its score block. When the first beat of a block
for stream *s* reaches the head of the score port, and CONTROL.enable is 1,
and lane *s*\ [9:7] can start a stream-frame, the scheduler dispatches *s* to
that lane and the beat is taken. The order of streams is therefore the order
of their blocks, which the acoustic engine chooses freely.

The lane then works as follows. The reference model follows the same steps at
transaction level.

1. If the stream is fresh (never dispatched since the core reset, or written to
   STREAM_RESET since its last dispatch), frame *t* is 0, the survivor list is
   one token (START_STATE, 0, 0), and the beam is BEAM_INIT. Otherwise *t* is
   the stream's last frame plus one (modulo 65,536), and the lane reads the
   previous frame's survivors (its count and beam are kept in the lane).
2. All 128 beats of the block are written into the score replicas.
3. Each survivor *i* (cost *c*) is expanded through its lines. Every evaluated
   arc gives a token (destination, *c* + weight + score[input label], *i*),
   its cost saturating at 0xFFFFFF.
4. A token passes the decode prune if its cost is at most the running minimum
   of the frame's token costs so far plus the beam (saturating). The running
   minimum may be a few cycles late, which only lets more tokens pass.
5. A passing token is inserted at its slot. The slot keeps the smaller of the
   old and the new entry, compared as (cost, state, backpointer) in that
   order. Slots are given by the hash below.
6. When the last arc has been evaluated, the best cost *b* is the minimum over
   all tokens of the frame. The table is read in slot order (bank 0 rows 0 to
   127, then bank 1, and so on), and each entry with cost at most *b* + beam
   (saturating) is written as the next survivor with cost reduced by *b*.
7. The kept entries set the next beam (below). After the last write response
   of the survivors, the record is written. After its response the stream's
   frame, count and next beam are stored and the stream-frame is done.

Because each slot keeps a minimum over a total order, and a token pruned in
step 4 costs more than *b* + beam, the survivors and the record do not depend
on timing. The decode of the next stream-frame of the lane overlaps steps 6
and 7. The survivors of stream *s* are never read while its previous
stream-frame is still between step 5 and the end of step 7.

Slot hash. With ``h = (state ^ (state >> 9) ^ (state >> 17))[15:0]`` and
``g = (h >> 7) ^ (h[1:0] ^ h[3:2] ^ h[5:4])``, the bank is ``g mod ARC_LANES``
and the row is ``h[6:0]``. For example, state 6 gives ``h`` = 6 and ``g`` =
0 ^ (2 ^ 1 ^ 0) = 3, so at ``ARC_LANES`` = 4 its slot is row 6 of bank 3.

Next beam. With shift *k* = TARGET.bin_shift, each kept survivor of relative
cost *r* counts in bin ``min(15, r >> k)``. If more than TARGET.tokens
survivors were kept, the next beam is ``(j + 1) << k`` for the smallest bin
*j* whose running total reaches TARGET.tokens. Otherwise it is the beam plus
``1 << k``. The result is clamped to BEAM_LIMITS (minimum, then maximum).

AXI traffic
-----------

.. list-table::
   :header-rows: 1

   * - transfer
     - ID
     - burst
     - address
   * - arc line miss
     - {lane, 0}
     - read, 1 beat
     - the line
   * - survivor reload
     - {lane, 1}
     - read, 1 to 16 beats, within one 4 KB half
     - the stream's half (*t* - 1) mod 2
   * - survivor spill
     - {lane, 0}
     - write, 1 to 16 beats
     - the stream's half *t* mod 2
   * - traceback record
     - {lane, 1}
     - write, 1 beat
     - the record address

Every burst is INCR with ``arsize`` and ``awsize`` 5 (32 bytes), and
``wstrb`` is all ones. ``axi_rready`` and ``axi_bready`` are high whenever
the core domain is out of reset, because a lane reads only with room
reserved for all beats. Writes are never interleaved: the W beats follow the
AW order, and the cluster presents each AW no later than the first W beat of
its burst (the fabric may still accept that W beat first). Read
data of different IDs may interleave in any order that AXI4 allows.

All eight lanes share both ports. When several lanes have a read or a write
burst waiting, the order in which the cluster presents them is free, and
every waiting request is presented in the end. Two lanes may miss on the
same line at the same time, and each then reads it with its own ID.

Error responses. A miss beat with ``rresp`` other than OKAY is not cached,
and its arcs are not evaluated. A reload beat with an error response gives no
tokens, and the indices of its four tokens are not reused. A write with an
error response is not retried. Each sets ERROR and the record's error flag.

Score stream
------------

A beat transfers when ``score_valid`` and ``score_ready`` are both high. The
engine holds ``score_valid`` and the beat until the beat is taken. Beats
of one block arrive in order, with ``score_stream`` on every beat and
``score_last`` on the 128th. Blocks for different lanes may interleave beat
by beat. A lane must receive its blocks one after another, and a beat for a
lane that cannot take it holds the port (head-of-line blocking). The port has
a two-beat ingress buffer, so up to two beats are accepted before the
dispatch decision and wait there. The order of blocks therefore decides
how busy the lanes are. A lane takes a beat at most every
second cycle and starts a block only when it has finished decoding its last
one, so the port reaches one beat per cycle only when blocks for at least two
lanes interleave.

A block is malformed when ``score_last`` comes before its 128th beat, when 128
beats arrive without it, or when a beat's stream differs from the block's
first. The lane then ends the block at ``score_last`` or at the 128th beat,
whichever is first, keeps every beat it was given, decodes with the scores it
has (missing rows hold older contents), and sets ERROR.score_format and the
record's flag.

Registers
---------

Registers are 32 bits wide at ``reg_addr`` (word address). The host raises
``reg_req`` with the address, ``reg_we`` and write data, holds them until
``reg_ack`` rises, and then lowers ``reg_req``. The cluster lowers
``reg_ack`` after that, and the host raises no new request before it does.
Reads of unlisted addresses return 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x57460100
     -
   * - 0x004
     - CONTROL
     - RW
     - 0
     - 0 enable, 1 flush (write 1, reads 0), 2 clear counters (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - 7:0 lane busy, 8 any lane busy, 9 BIST mode
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - 0 score_format, 1 axi_read, 2 axi_write, 3 arc_format
   * - 0x010
     - GRAPH_BASE
     - RW
     - 0
     - 10:0 address bits 39:29
   * - 0x014
     - SURV_BASE
     - RW
     - 0
     - 16:0 address bits 39:23
   * - 0x018
     - TRACE_BASE
     - RW
     - 0
     - 18:0 address bits 39:21
   * - 0x01C
     - START_STATE
     - RW
     - 0
     - 23:0
   * - 0x020 to 0x02C
     - REGION1 to REGION4
     - RW
     - 0
     - 23:0 first state of the 2, 3, 4-line and long regions
   * - 0x030
     - BEAM_INIT
     - RW
     - 0
     - 15:0
   * - 0x034
     - BEAM_LIMITS
     - RW
     - 0xFFFF0000
     - 15:0 minimum, 31:16 maximum
   * - 0x038
     - TARGET
     - RW
     - 0x00000200
     - 9:0 tokens, 19:16 bin shift
   * - 0x03C
     - STREAM_RESET
     - WO
     -
     - 9:0 stream to start afresh at its next dispatch (reads 0)
   * - 0x080
     - CNT_FRAMES
     - RO
     - 0
     - stream-frames done
   * - 0x084
     - CNT_ARCS
     - RO
     - 0
     - arcs evaluated
   * - 0x088
     - CNT_HIT_ARCS
     - RO
     - 0
     - arcs evaluated in stream-frames without a miss
   * - 0x08C
     - CNT_HIT_CYCLES
     - RO
     - 0
     - in those stream-frames, cycles from the first line issued to the last arc evaluated
   * - 0x090
     - CNT_FRAME_CYCLES
     - RO
     - 0
     - cycles from each dispatch to the end of that decode
   * - 0x094
     - CNT_MISSES
     - RO
     - 0
     - arc cache misses
   * - 0x098
     - CNT_COLLISIONS
     - RO
     - 0
     - collisions, as in the record
   * - 0x09C
     - CNT_EMPTY
     - RO
     - 0
     - stream-frames that kept no survivor

Counters wrap at 2\ :sup:`32`. The counters, ERROR and STATUS show a
stream-frame at most 16 core_clk cycles after its record's write response.
The configuration registers (0x010 to 0x038) are read by the lanes while they
work, so they are written only while STATUS.busy is 0. A write at another time
takes effect at once, and the stream-frames in flight may then see old and
new values (their survivors are undefined, but the cluster never hangs and its
AXI traffic stays legal). STREAM_RESET and CONTROL may be written at any
time. A flush while a lane decodes clears the cache at once, which can only
cost misses, and a line whose miss read then fails is not evaluated. A line
whose miss is still in flight is evaluated when it returns and may be cached
after the flush. It holds current arcs, because the graph
does not change while STATUS.busy is 1.

Clearing CONTROL.enable stops new dispatches. A first beat at the head of the
score port then holds the port, so beats of blocks already started that are
queued behind it wait as well, and they are finished once enable is set again.

Requests that meet in one cycle have these outcomes. A STREAM_RESET written in
the cycle in which its stream is dispatched counts as later, so the next
dispatch of that stream is fresh. An error reported in the cycle in which the
host clears its ERROR bit leaves the bit set. Counts reported in the cycle of
CONTROL.clear counters are kept. A first beat that arrives in the cycle in
which CONTROL.enable is cleared may still be dispatched.

Test access port
----------------

The TAP follows the IEEE 1149.1 controller. TMS and TDI are sampled on the
rising edge of TCK, and TDO changes on the falling edge. The chip's TAP
network samples TDO on the next falling edge of TCK, one full period after it
changes, and the timing constraints assume exactly that edge. TDO is 0
outside Shift-IR and Shift-DR. Data shift in at TDI and out at TDO least
significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, captures 0x1057F001 (selected after reset)
   * - SCAN_SETUP
     - 0010
     - 2 bits, the test-control register
   * - BIST
     - 0011
     - 17 bits, below
   * - BYPASS
     - 1111
     - 1 bit, captures 0; every unlisted code selects it too

The instruction register is 4 bits and captures 0101.

The test-control register holds bit 0, BIST mode (the macros are connected to
the BIST engines), and bit 1, reset bypass (the reset synchronizers pass the
reset pins straight through, for scan). It captures its own value and loads
in Update-DR. It is cleared by ``trst_n`` and in Test-Logic-Reset, so a TAP
reset always returns the cluster to functional operation.

The BIST register captures bit 0, BIST busy, bits 8:1, each lane's done flag,
and bits 16:9, each lane's fail flag. It reads 0 before the first start.
Update-DR with bit 0 set starts the memory test in all lanes at once, but only
while BIST mode is 1. The test of every macro takes under 50,000 core clock
cycles, after which each lane's done flag is set, with its fail flag set if
any read returned the wrong data. The flags stay until the next start, a core
reset or the clearing of BIST mode.

While BIST mode is 1, no score beat and no new dispatch is accepted, and the
macros hold no functional data afterwards. After BIST the host clears BIST
mode, asserts ``core_rst_n`` and writes CONTROL.flush. BIST mode is set only
while STATUS.busy is 0. Set while a lane decodes, it takes the macros from
the lane at once, and the stream-frames in flight are undefined until that
core reset.

A core reset during or after the memory test stops it in every lane and
clears the lanes' flags. The BIST register then reads busy with no done flag
until the next start or until BIST mode is cleared. ``trst_n`` stops the test
as well, because it clears BIST mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 16 core_clk cycles
     - the lanes, scheduler, arbiters, score port, registers 0x004 to 0x09C, the cache and every stream's history (all streams become fresh)
     - the TAP, the test-control register, the register port's own handshake
   * - ``reg_rst_n``
     - 8 reg_clk cycles
     - the register port's handshake and ``reg_ack``
     - every register and all decoding
   * - ``trst_n``
     - one TCK period (20 ns); TCK may be stopped
     - the TAP controller, instruction and test-control registers; a BIST in progress stops
     - everything in the core domain

``core_rst_n`` is also the reset of the AXI interfaces and of the score
stream, and the fabric and the acoustic engine reset their side with it.
No port accepts a transfer while the logic behind it is in reset. The core
domain resets synchronously behind its reset synchronizer, so
``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready``,
``axi_bready`` and ``score_ready`` fall at most 3 core_clk cycles after
``core_rst_n`` asserts (with core_clk running), stay low until it ends, and
rise at the earliest 3 core_clk cycles after that. The fabric and the
acoustic engine hold their side in reset for the whole pulse, so the first
cycles of a reset carry no transfer. A register access that meets a core
reset either completed before it (a write is then cleared by the reset) or
waits and completes after the core domain is out of reset. A register write whose request was raised
before ``reg_rst_n`` may take effect once or not at all, and a read is lost.
``reg_ack`` falls at most 2 reg_clk cycles after ``reg_rst_n`` asserts,
because the register port resets behind its own synchronizer. After
``reg_rst_n`` ends, the first request is acknowledged normally.

Throughput
----------

A lane evaluates up to four arcs a cycle while it decodes from a full cache
with full lines. The measured rate is CNT_HIT_ARCS / CNT_HIT_CYCLES. The plan
gives the whole-frame and cluster rates with their bounds.
