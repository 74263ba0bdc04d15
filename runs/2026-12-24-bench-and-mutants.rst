Testbench and mutants on the RTL
================================

These are the sign-off command's function checks on ``wfst_cluster``
(``--only lock,design,bench`` and ``--only mutants``), run on the full-size
RTL.

First bench run
---------------

The first run on the complete RTL passed lock and failed design and bench:

::

   fail macros: 5 macros of the RTL are missing from "macros": fakeram_256x64, ...
   fail run/test=workload: ... CNT_MISSES 2552, 2560 miss reads seen
   fail run/test=traffic,seed=2: ... spill ... AW accepted after 1 of its W beats
   fail run/test=tap: ... after reset: IDCODE reads 0x20afe002
   note: the runs took 41 s in all

Each failure was taken back to the interface specification:

* The five SRAM macros were missing from the design description's macro
  list. They were added.
* CNT_MISSES lost every miss past 255 in a stream-frame, because the lane's
  per-frame miss count was 8 bits and saturated. The count is now 16 bits
  through the lane and the top's sums (a stream-frame can miss at most
  32,768 lines). This was a design fault.
* The AXI memory model judged the order in which it accepted AW and W, which
  it randomizes itself. AXI4 allows a W beat to be taken before its AW. The
  specification now says that the cluster presents each AW no later than its
  first W beat, and the bench checks that.
* IDCODE shifted by one bit in Verilator only (the same run passed in the
  four-state simulator). The bench's TAP driver wrote TMS from a task called
  through a class, and Verilator did not wake the design's logic on that
  write. The driver now drives TMS and TDI from a process on the free-running
  TCK, 2 ns after each falling edge, and samples TDO 0.5 ns before the next.
* Three checks followed the first text of the specification, which was then
  made exact: the core-domain ports fall within 3 cycles of ``core_rst_n``,
  the score port has a two-beat ingress buffer, and ``reg_ack`` falls within
  2 reg_clk cycles of ``reg_rst_n``.

After these changes all ten runs pass on both levels (the lane is tested
where it stands, as ``g_lane[0].u_lane``):

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench runs passing
     - 0 of 10
     - 10 of 10
   * - time of the ten runs
     - 41 s
     - 31 to 43 s (the limit is 40 s; see below)
   * - FIGURE arcs_per_cycle
     - not reached
     - 2.99 (goal at least 3.8)

Mutants
-------

The first mutant run failed before drawing any mutant: with no mutant on,
every run failed on the RTL as Yosys reads it, because survivors 3, 7, 11 and
so on of each spill arrived as zero. The spill unit placed the fourth token of
a beat with a variable-offset part-select, which Yosys wrote out as a select
with a negative start, and that reading lost the upper 64 bits. The select is
now written over the four fixed offsets, and a Yosys equivalence proof of the
old and new spill unit closed all 4,233 points. The second run passed:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 18 of 20 (90%)
     - 70%

Six mutants survived and still need better tests: the BIST write-enable
register of one score replica's test port (``sram_port``), the BIST run flag
after a restart (``lane_bist``), the round-robin turn of a write merge
(``arbiter_rr2``), the even-bit compare of one tag macro's test
(``sram_test_compare``), the side selection in ``lane_ctrl`` and one beam
histogram bit in ``lane_beam``. That run used the scheduler before its done
sums gained their extra registers. A run of ``.ci/run`` on a clean clone at
44caa40 gave the same counts and the same six survivors.

The lane's own mutant check (its bench is the cluster's, with the lane tested
where it stands) passed at e379d64, with four survivors: the fill-done flag of
the arc cache (``lane_arc_cache``), a far-match register of token bank 1's
forwarding (``lane_token_table``), the decode-end condition of the drain flags
(``lane_ctrl``) and a constant in the BIST engine's idle condition
(``lane_bist``).

Open
----

* The decode-phase rate is 2.99 arcs a cycle against the goal of 3.8. It rises
  to 3.19 with a narrower beam and falls to 1.97 with a wider one, so the
  token banks' one insert a cycle limits it as more tokens pass. The lane's
  own test reached 3.76 on one-line frames with half the tokens passing.
* The ten runs take 31 to 43 s together on this machine, around the 40 s that
  sign-off asks for.
* Coverage and gate-level simulation were not run.
