Placement of both levels at 1.1 GHz
===================================

Both levels were synthesized at full size and placed on their designed
floorplans, with scan flops swapped in, chains stitched by location, clock
gates, 5% OCV, the 10% derate on the typical-only SRAM views and the 27 ps
setup uncertainty. Clocks are ideal at this stage. The issue's bar was a
worst slack no worse than -45 ps (5% of the 909 ps period) in func, capture
and bist.

.. list-table:: Worst setup slack at placement, slow corner (ps)
   :header-rows: 1

   * - run
     - commit
     - lane func / capture / bist
     - cluster func / capture / bist
     - cluster TNS (func)
   * - place-1
     - working tree before bdb4686
     - -14.6 / -14.6 / -14.6
     - -36.9 / -36.9 / -36.9
     - -42.0
   * - place-2
     - d6c049b with later flow edits
     - +51.5 / +51.5 / +51.5
     - -268.2 / -268.2 / -268.2
     - -4,334
   * - place-3
     - 1fcd917
     - +49.0 / +49.0 / +49.0
     - -216.0 / -238.3 / -238.3
     - -2,808
   * - place-4
     - 953efe3, synthesis script as in 71c429e
     - +29.1 / +29.1 / +3.3
     - -85.3 / -85.3 / -85.3
     - -206.6
   * - place-5
     - 71c429e
     - +29.1 / +29.1 / +3.3
     - -63.5 / -63.5 / -63.5
     - -63.5

place-1. The lane's worst path ran from the ``core_rst_n`` pin, with 70% of
the cycle taken outside, through the reset's fan-out to 17,700 flops:

::

   core_rst_n (in)           639.5   input external delay 636.3
   ... 8 buffers ...
   u_ctrl.decode_clock_q[15]/D  855.1   required 840.5   slack -14.6

The reset now enters the lane through one register at the pin, so its tree
has a whole cycle (d6c049b).

place-2. With the lane's reset registered, the top's single synchronous reset
register drove about 19,000 flops along the 780 um strip:

::

   u_test.u_core_reset.out_q/QN   55.2
   ... 27 buffers ...
   u_sched.half_misses[10]/D    1112.1   required 843.9   slack -268.2

Each unit of the strip now has its own reset register (1c052b3).

place-3 and place-4. The worst paths were then all in the scheduler's sums of
the lanes' done reports, where a column's register fed the half's adder
across the strip (-216 ps), and the upper lane's report crossed its channel
into the column's adder (-85 ps). These sums only feed the statistics
counters, so each hop got one more register (953efe3, e379d64). Capture
differed from func in place-3 only because the reset bypass makes the reset
pins timed inputs there.

place-5. One path is left, a 12-bit ripple of full adders in a half sum of the
collision counts after a 42 fF wire:

::

   u_sched.relay_evictions[35]/QN   80.4
   _077860_/Y (INVx3, 42 fF)       312.5
   8 x FAx1 carry                  698.7
   u_sched.half_evictions[23]/D    884.9   required 821.4   slack -63.5

It misses the -45 ps bar by 18.5 ps. A run of ``.ci/run`` on a clean clone at 44caa40 gave the same figures at both levels. The next step is a faster adder at
synthesis or moving the half registers beside their columns. The lane's worst
path in bist (+3.3 ps) is the memory test's compare.

Not run at this stage: clock trees, global routing and its congestion map of
the strip, hold, and sign-off timing with extracted parasitics.
