Lane memories
=============

Every lane holds 18 SRAM macros at ``ARC_LANES`` = 4. Each macro sits behind a
wrapper of its own type (``sram_*``), and the module ``lane_mem`` holds all of
them together with the memory test engine ``lane_bist``. The rest of the lane
sees only the wrappers' functional ports, which ``lane_mem`` brings out by
unit.

.. list-table::
   :header-rows: 1

   * - macro
     - words x bits
     - ports
     - wrapper
     - use
     - count
   * - ``fakeram_256x64``
     - 256 x 64
     - one
     - ``sram_256x64``
     - arc cache data bank
     - 4
   * - ``fakeram7_256x32``
     - 256 x 32
     - one
     - ``sram_256x32``
     - arc cache tags
     - 1
   * - ``fakeram_256x128``
     - 256 x 128
     - one
     - ``sram_256x128``
     - score replica
     - 4
   * - ``fakeregfile_128x64``
     - 128 x 64
     - one read, one write
     - ``sram_128x64_1r1w``
     - token bank
     - 8
   * - ``fakeram7_128x64``
     - 128 x 64
     - one
     - ``sram_128x64``
     - stream contexts
     - 1

The cache banks and score replicas number ``ARC_LANES`` up to four, and the
token banks number ``ARC_LANES`` on each of the two frame sides. Both ports of
the register file run on ``core_clk``.

Wrappers
--------

A wrapper registers its functional inputs (request, write enable, address and
write data) on ``core_clk``. Beside them it holds a small test input register,
and a single 2:1 multiplexer in front of the macro picks one of the two. The
select is ``test_bist_mode``, a static test input that the timing constraints
hold by case analysis, so only one side is timed in each mode. The macro's read
data goes straight to the functional output and to the wrapper's test compare.
Nothing else sits between a register and a macro pin.

The four single-port wrappers hold only their macro and its wiring. Their
input registers, clock gate, multiplexer and compare are one module,
``sram_port``, whose address and data widths are parameters. The register file
wrapper keeps its own input registers and multiplexer, because it splits a test
access between the read and the write port, and it uses the same compare
module (``sram_test_compare``) as ``sram_port``.

Only the request register (``ren`` and ``wen`` in the register file wrapper) is
reset. ``core_rst_n`` is synchronous, so the first clock edge of a reset clears
it, and no macro is accessed after that until the reset ends. The data,
address and write enable registers have no reset.

.. list-table:: Ports of a single-port wrapper
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the lane's synchronous reset
   * - ``scan_en``, ``test_bist_mode``
     - in
     - test enable of the clock gate, macro input select
   * - ``req``, ``we``, ``addr``, ``wdata``
     - in
     - functional access
   * - ``rdata``
     - out
     - macro read data, valid as below
   * - ``bist_req``, ``bist_we``, ``bist_addr``, ``bist_pattern[1:0]``
     - in
     - test access from ``lane_bist``
   * - ``bist_error``
     - out
     - registered compare result

The register file wrapper has a read port (``ren``, ``raddr``, ``rdata``) and a
write port (``wen``, ``waddr``, ``wdata``) in place of the functional access.
Its write mask is tied to all ones.

Timing of an access
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - *n*
     - the unit presents a request (and for a write its address and data)
   * - end of *n*
     - the wrapper registers it
   * - end of *n* + 1
     - the macro is clocked, and a write takes effect
   * - *n* + 2
     - read data is valid on ``rdata``

Read data is valid in cycle *n* + 2 only. In the next cycle ``rdata`` holds
the next read or, if there is none, an unknown value (X in the models). A
write presented in cycle *n* is seen by a read presented in cycle *n* + 1 or
later. On a token bank, a read and a write of the same row presented in the
same cycle reach the macro on the same edge, and the read returns the old row.

The macro views are abstract, with one access time of 218 ps at every corner,
so every timing figure through a macro is an estimate.

Memory test
-----------

Each macro runs March C- with four data backgrounds. All 18 macros run at
once, one operation per cycle each, from one sequencer in ``lane_bist``. The
sequencer walks the 256 addresses of the large macros, and the 128-word macros
(token banks and stream contexts) take part only while the address is below
128 and stay idle otherwise. A token bank is written through its write port
and read through its read port, so both ports are tested.

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - address order
     - operations at each address
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

A background defines the word written as 0 at address *a*, and 1 is its
complement. The backgrounds run in the order below.

.. list-table:: Data backgrounds
   :header-rows: 1

   * - background
     - even data bits
     - odd data bits
   * - solid
     - 0
     - 0
   * - checkerboard
     - *a*\ [0]
     - not *a*\ [0]
   * - row stripe
     - *a*\ [0]
     - *a*\ [0]
   * - column stripe
     - 0
     - 1

Every background therefore repeats with a period of two bits, and the engine
sends it as the 2-bit ``bist_pattern`` (bit 0 for the even data bits, bit 1
for the odd ones). A wrapper registers those two bits and only wires them out
across the word, so the write data of a test access costs no logic in front of
the multiplexer. For a read the same two bits are the expected data. The
wrapper delays them by one cycle next to the access and compares the read data
in the cycle it is valid (*n* + 2). It reduces the even and the odd bits of
the read data to "all ones" and "any one" first and lets the expected bits
select among those, because the expected bits would otherwise drive every
data bit. The registered error bits of all wrappers are ORed into the fail
flag in the next cycle.

The test registers and the compare in each wrapper run on a gated clock. The
gate is open in test mode and during ``core_rst_n``, so that the test request
is already cleared when test mode first selects it, and ``scan_en`` opens it
for shift.

.. list-table:: Test ports of ``lane_mem``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``test_bist_mode``
     - in
     - static; 1 connects every macro to the test registers
   * - ``bist_start``
     - in
     - one-cycle pulse that clears both flags and starts the test
   * - ``bist_done``
     - out
     - every macro has finished; stays until the next start
   * - ``bist_fail``
     - out
     - a read returned the wrong data; final once ``bist_done`` is 1

The engine is held idle with both flags cleared while ``test_bist_mode`` is 0
or ``core_rst_n`` is low, and ignores a start then. A start during a run
begins the test again. Clearing BIST mode through the TAP therefore also stops
a test in progress, as the interface specification says in its section on the
test access port.

Length of the test
~~~~~~~~~~~~~~~~~~

March C- makes 10 operations per address, so the four backgrounds take
4 x 10 x 256 = 10,240 operations, one a cycle. If ``bist_start`` is high in
cycle *s*, the first operation is presented in *s* + 1 and the last in
*s* + 10,240. Its data is compared in *s* + 10,242 and reaches the fail flag
at the end of *s* + 10,243, so ``bist_done`` is 1 from cycle *s* + 10,244 on,
with ``bist_fail`` final. The lane's port registers add one cycle on the way
in and one on the way out, which gives 10,246 cycles at the lane's pins, well
within the specification's limit of 50,000.

After the test the macros hold test data. The host clears BIST mode and resets
the core domain before decoding again.

Simulation models
-----------------

``models/`` holds one simulation model for each macro, with the pin names and
directions of the kit's LEF and Liberty views. Gate-level simulation uses them
for the macros too. The kit ships no working model of ``fakeram7_128x64``, its
``fakeregfile_128x64`` model has the ports of a single-port RAM, and its RAM
models OR the write data into the old word, so we wrote all five. In each
model:

- a write replaces the word (the register file applies ``wmask_in`` per bit);
- a read on the edge of a write to the same word returns the old word;
- with the enable low (``ce_in`` or ``ren_in``) the read data becomes unknown;
- an unknown ``ce_in``, write enable or write address makes the whole array
  unknown.

The models start with unknown contents, and in two-state simulation the
unknown values become whatever the simulator assigns to them.
