Top micro-architecture
======================

The top of the cluster sits in the strip along the south edge. It takes score
beats from the acoustic engine and hands them to the lanes, starts a lane on a
stream when the stream's block arrives, merges the lanes' AXI traffic onto the
two fabric ports, keeps the registers and counters, and holds the TAP and the
test control. Every signal that faces a lane passes a register in the strip
under that lane's column, and the lane registers its own side at its pins, so
the long hop up a channel to an upper lane is a plain register-to-register
path. The merge trees have a register at each column, at each half and at the
root, so no path crosses more than half of the strip in one cycle.

.. list-table::
   :header-rows: 1

   * - module
     - contains
   * - ``cluster_score``
     - ingress slice, broadcast register, one two-entry slice per lane, score credits
   * - ``cluster_sched``
     - head-of-port decision, block tracking, started table, command registers, done collection
   * - ``cluster_axi_rd``
     - read request tree, read data broadcast
   * - ``cluster_axi_wr``
     - write burst tree, AW register and W slice at the port, write response routing
   * - ``cluster_regs``
     - register port handshake, crossing to ``core_clk``, registers, counters, configuration copies
   * - ``cluster_tap``
     - 1149.1 controller, instruction register, shared data shift register
   * - ``cluster_test``
     - test-control register, BIST start and status crossings, reset synchronizers

Lanes are numbered so that column *k* holds lane *k* in the lower row and lane
*k* + 4 in the upper row. Columns 0 and 1 form half 0 and columns 2 and 3 form
half 1. A lane's number is therefore {row, half, column in the half}, and each
level of a merge tree adds one of those bits to the AXI ID.

Score distribution and dispatch
-------------------------------

Beats enter a two-entry slice at the port, so ``score_ready`` comes from a
flop. The scheduler looks only at the beat at the head of that slice. The beat
belongs to lane ``score_stream[9:7]``, and it opens a block if that lane has no
block open. A beat that continues a block is issued as soon as its lane has a
credit. A beat that opens a block is issued only if, in addition,
CONTROL.enable is 1, BIST mode is 0 and the lane can take a command, and its
issue also dispatches the stream to the lane. Otherwise the beat stays at the
head and holds the port.

An issued beat moves into a broadcast register, which carries the data to all
four columns with one valid for each lane, and from there into its lane's
two-entry slice under the column. Each lane has two credits. The scheduler
spends one for every beat it issues to the lane, and the column returns it
when the lane takes a beat. The loop from issue to returned credit is four
cycles, which matches a lane that takes a beat every second cycle. A lane's
ready is low only in the cycle after it takes a beat. With two lanes
interleaved beat by beat, each lane's beats are issued two cycles apart, so
each beat is taken in the cycle it reaches the lane's slice and its credit is
back four cycles after its issue, whatever the lane's phase. The port then
runs at one beat per cycle, apart from three to five cycles at the start of
the two blocks while the first beats wait for the lanes to take their
commands.

A block stays open until ``score_last`` or its 128th beat, whichever comes
first, which is also where the lane ends it. For example, a block whose
``score_last`` comes on beat 10 closes there, and the next beat for that lane
opens a new block and needs a new dispatch.

The command (``cmd_valid``, ``cmd_stream``, ``cmd_fresh``) travels with the
first beat through a broadcast register into a command register per lane, so
the lane sees both in the same cycle. The lane's ``cmd_ready`` reaches the
decision two cycles late, through a column register and a register at the
centre. To keep a stale ready from starting the lane twice, we hold the lane
for three cycles after a dispatch, after which the reported ready already
shows the command waiting in the column register.

``cmd_fresh`` comes from the started table, one bit per stream, cleared by the
core reset. A dispatch sets its stream's bit one cycle later, and a
STREAM_RESET write clears it. A write that lands in the same cycle as a
dispatch of its stream counts as later, so the next dispatch of that stream is
fresh. A write that is still on its way to the table when the head beat is
decided is seen by the decision.

A lane counts as busy (STATUS bits 7:0) from its dispatch until its done
report reaches the centre.

Read and write merge trees
--------------------------

Each lane's read requests enter a two-entry slice under its column, so
``rd_ar_ready`` comes from a flop. A round-robin merge per column picks between
the lower and the upper lane, one per half between two columns, and one at the
root between the halves. The column and half merges each have one output
register and pass the ready of the level above through, so a level takes a new
request in the cycle its register empties. The root has a two-entry slice at
the AR port, so ``axi_arready`` reaches only the root. A request from lane 6
leaves with ARID ``{6, class}`` four cycles after it was taken.

Read data are taken without back-pressure, because a lane reads only with room
reserved for all its beats. ``axi_rready`` is a flop that is 1 whenever the
core domain is out of reset. A beat passes a port register and then one
register per column, which drives both lanes of the column with the same data
and a valid for the lane named by ``axi_rid[3:1]``. ``axi_rid[0]`` becomes
``rd_r_class``.

The write tree has the same levels, but it passes whole bursts. Under each
column the lane's AW and W channels enter their own slices and are joined into
one stream, in which the first beat of a burst also carries its address,
length and class. A merge that passes a first beat without its last flag stays
with that input until the last beat, so W beats are never interleaved and
follow the AW order at every level. At the root, a first beat is taken only
while the AW register is empty, and it loads that register in the same cycle
as its data enter the W slice, so AW is never valid later than the first W
beat of its burst. The price is that a new burst waits until the previous AW
has been accepted, which costs nothing on the 16-beat spills.

Write responses come back like read data, through a port register and one
register per column, routed by ``axi_bid[3:1]``. ``axi_bready`` is a flop that
is 1 whenever the core domain is out of reset. ``arsize`` and ``awsize`` are 5,
the bursts are INCR and ``wstrb`` is all ones.

Done reports and counters
-------------------------

We register a lane's done report under its column before any logic touches
it, because the hop from an upper lane leaves no time for an adder. The next
column register holds the sums of the two lanes of the column, masked by their
valids, and the half and root registers sum the columns and the halves. A lane
reports its arcs in 18 bits, its misses in 17 bits and its decode and frame
cycles in 32 bits. Each of these counts passes the sums as its low 16 bits
with their carries, and its high bits pass in a narrow sum beside them, so no
adder behind a wire along the strip is longer than for a 16-bit count. One
more register after the root joins the high sums to the low ones, and the
frame, empty-frame and collision counts wait there too, so that a clear keeps
or drops a report whole. The cycle
sums are taken modulo 2\ :sup:`32`, which keeps them exact in counters that
wrap at 2\ :sup:`32`. The root sums are added to the 32-bit counters, and
the error bits are ORed on the same path into ERROR. A counter adds the low
20 bits of a sum in its low 20 bits and passes the carry to its high 12 bits
a cycle later, while the high 12 bits add the rest of the sum at once. A read
includes a carry that is still on its way. CNT_HIT_ARCS and CNT_HIT_CYCLES
take only the reports with ``done_hit`` set, and CNT_HIT_CYCLES adds their
``done_decode_cycles``. CNT_COLLISIONS adds ``done_evictions``.

Counts that reach a counter in the same cycle as CONTROL.clear are kept, so
the counter holds them after the clear. An error reported in the same cycle as
a write of 1 to its ERROR bit leaves the bit set.

Register port
-------------

The registers live in the core domain. The port side in ``reg_clk`` takes a
request when ``reg_req`` is high, ``reg_ack`` is low and the core side's
acknowledge is low. It holds the address, ``reg_we`` and the write data in
registers and raises a request level. The level crosses to ``core_clk``
through a synchronizer. The core side copies the held request, decodes it in
the next cycle and performs it in the cycle after, where it also registers the
read data and raises an acknowledge level. That level crosses back through a
synchronizer. The port side then registers the read data, raises ``reg_ack``
and lowers its request level, and the core side lowers its acknowledge once it
sees the request low. ``reg_ack`` falls one cycle after ``reg_req`` does.

.. list-table:: Register access
   :header-rows: 1

   * - step
     - clock
     - cycles
   * - request level raised
     - ``reg_clk``
     - 1
   * - request synchronized
     - ``core_clk``
     - 2
   * - copy, decode, perform
     - ``core_clk``
     - 3
   * - acknowledge synchronized
     - ``reg_clk``
     - 2
   * - ``reg_ack`` raised
     - ``reg_clk``
     - 1

An access therefore takes about five ``reg_clk`` cycles. The held request is
stable from before the request level rises until the acknowledge level has
fallen, and the read data are stable while the acknowledge level is high, so
the constraints may treat the paths from these registers to the other clock as
multicycle paths of two cycles of the receiving clock. Only the two levels and
the core reset state pass synchronizers.

The core reset clears the core side, including its acknowledge. A request that
is still high after the reset is performed again from its held copy, so an
access that meets a core reset completes after it. The port side raises
``reg_ack`` only while the synchronized core reset is released, which keeps an
acknowledge caught at the start of a reset from completing the access. An
acknowledge that had already crossed before the reset completes the access,
and its write is then cleared by the reset like any other register contents.

``reg_rst_n`` clears only the port side. The core side may still finish a
request that the reset cut short, and the port side starts nothing new until
it sees the core side's acknowledge low. The held request registers have no
reset, because the core side may still be copying them. The core side of the
handshake and all the registers keep their state.

The configuration registers are copied into one register per column, and the
lanes read these copies. CONTROL.flush is a one-cycle pulse that reaches the
lanes through the same column registers.

TAP and test control
--------------------

The TAP controller follows the 16-state diagram of 1149.1 on the rising edge
of TCK. Its state, the instruction register and the test-control register use
flops with an asynchronous reset from ``trst_n``, so they reset with TCK
stopped, and they are not scanned. The instruction register loads IDCODE in
Test-Logic-Reset. One 32-bit shift register serves all data registers. It
captures the selected register in Capture-DR, takes TDI into that register's
top bit (31 for IDCODE, 16 for BIST, 1 for SCAN_SETUP, 0 for BYPASS), and
shifts towards bit 0. TDO is a falling-edge flop that shows bit 0 of the
instruction or data shift register in Shift-IR and Shift-DR and is 0 in every
other state.

The test-control register loads on the rising edge that leaves Update-DR of
SCAN_SETUP, and clears in Test-Logic-Reset. Its two bits leave ``u_test``
through the buffers ``u_hold_bist_mode`` and ``u_hold_reset_bypass``, where the
constraints hold them by case analysis. BIST mode goes straight to every
lane's ``test_bist_mode``. The core domain reads a synchronized copy, which
closes the score port, stops dispatch and appears in STATUS.

Update-DR of BIST with bit 0 set flips a toggle in the TCK domain, but only
while BIST mode is 1. The toggle crosses to ``core_clk`` through a
synchronizer, and its change becomes one ``bist_start`` pulse, again only while
the synchronized BIST mode is 1, which reaches all lanes through the column
registers. Each lane's done and fail flags come back through a column register
and a synchronizer into the TCK domain. The lanes clear their flags at a start,
but the synchronized flags show the old values for a few TCK cycles. A lane's
flags therefore count only after its done flag has been seen low since the
start. BIST busy is 1 from the start until all lanes report done, and it falls
when BIST mode is cleared or the TAP resets.

Resets
------

``core_rst_n`` and ``reg_rst_n`` each pass one reset synchronizer, which
asserts at once and releases after two stages and an output register. The
core logic of the top uses the synchronizer's output as a synchronous reset,
and each column registers it once more for its two lanes. The score port and
the AXI readies therefore rise no earlier than four cycles after
``core_rst_n`` is released. The reset bypass bit routes the pins past the
synchronizing stages in scan. Every ready, valid and acknowledge output comes
from a flop cleared by its domain's reset.

Pipeline stages
---------------

The table counts the registers that a transfer passes inside the top. A lane
adds its own pin registers.

.. list-table::
   :header-rows: 1

   * - path
     - registers
     - where
   * - score beat, port to lane
     - 3
     - ingress slice, broadcast register, lane slice
   * - command, decision to lane
     - 2
     - broadcast register, column command register
   * - score credit, lane back to decision
     - 1
     - column register
   * - ``cmd_ready``, lane to decision
     - 2
     - column register, centre register
   * - read request, lane to AR port
     - 4
     - lane slice, column, half, root slice
   * - write burst, lane to AW and W ports
     - 4
     - lane slices, column, half, AW register or W slice
   * - read data, R port to lane
     - 2
     - port register, column register
   * - write response, B port to lane
     - 2
     - port register, column register
   * - done report, lane to counters
     - 9, and 8 for ERROR and the done bits
     - column, channel, column sum, two strip registers, half sum (split carry), trunk, root sum, join of the high and low parts
   * - configuration, register to lane
     - 1
     - column copy
   * - BIST start, toggle to lane
     - 4
     - two synchronizer stages, pulse, column register
   * - BIST flags, lane to TAP capture
     - 3
     - column register, two synchronizer stages
