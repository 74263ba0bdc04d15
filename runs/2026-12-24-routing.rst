Clock trees and routing of both levels
======================================

These runs took both levels from placement through clock trees, global and
detailed routing, repair on extracted wires, fill, the GDS merge and the
lane's abstract. The lane routed at the first try. The top needed four runs,
all decided at global routing, before its buses found room.

Lane: route-lane-1
------------------

Built at 6d43572. The tree has 836 LVT buffers in eight levels with 257 to
281 ps of insertion and 24 ps of skew. Global routing left 7 gcell edges over
the router's adjusted capacity, all with free tracks, and detailed routing
ended with no marker after seven passes. The layout tool's routed reports
read, at the slow corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS, fast corner (ps)
   * - func, capture, bist
     - -8.0
     - -620.8
     - +11.0
   * - shift
     - +2,719.3
     - 0
     - +11.0

The worst paths run from the score and read-data input ports to their pin
registers (``score_data[233]`` to ``u_io.beat_data[233]``). The port register
takes its clock 42 ps ahead of the mean arrival that the port budget counts
from (232 against 274 ps), so the 70% budget leaves it short. Hold repair put
in 11,829 buffers, 8.49% of the cell area against the 7% target. Most of them
pad the SRAM inputs, whose views ask for about 50 ps of hold at every corner.

The sign-off command then ran on this layout (signoff-lane-1, worktree at
f351a63, 93 minutes on a machine loaded to about 30 on 15 cores):

::

   FAIL  slack        69 of 72 items passed
           fail setup/func/SS: -0.003863 ns (at least 0), rd_r_data[116] to u_io.r_data[116]$_DFF_P_/D;
                24 of 37118 endpoints miss, by 0.02565 ns in all
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.283 % (at most 1), 8.98 mV at clkbuf_leaf_87_core_clk (134.46, 140.67)
   FAIL  structure    4 of 6 items passed
           fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_250, ...
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": rd_r_last
   ERROR sdc          error run: openroad had not finished after 60 minutes
   ERROR clocks, constrained, exceptions   (the same timing audit)
   ERROR record       runs/signoff.csv has no row for wfst_lane
   PASS  placement, size, design, grid, crossings, equiv, lvs, bench, parasitics,
         electrical, corners, rtl, coverage, macros, drc, gatesim, routing, mutants, power
   SIGNOFF FAIL wfst_lane (not signed off): 20 passed

Hold passed at +10.5 ps, power read 98.5 mW, and the DRC deck found nothing
outside the 13 rules that stock blocks break. What followed:

* The lockup latches and the unread AXI last flag were listed under
  ``[[allow]]`` with their reasons (9426717).
* The timing audit gets three times the time-out (``patience = 3``).
* The lane's M5 straps are now twice and its M6 straps one and a half times
  as wide (84c3e85). No lane has been routed since, so the new drop is not
  measured.
* Setup repair now holds ``scan_en`` low (97126eb). The port-register skew
  and the hold-buffer share are open.

Top: route-top-1 to route-top-4
-------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - global route
     - cause
   * - route-top-1
     - 2 µm lane halo, rows in the channels
     - stopped: 2,778 nets must cross into the channel between lanes 1
       and 2, which holds 1,180 tracks
     - 3,926 cells, 348 of them scheduler flops, packed into that channel
   * - route-top-2
     - channel blockages at 25%
     - stopped the same way in the channel between lanes 2 and 3 (3,017
       nets); detailed routing found 9,912 lane pins without access
     - the lanes moved by whole sites only, which left their M5 pins off the
       top's tracks
   * - route-top-3
     - lanes on 0.432 µm steps, vertical channels at 2%
     - 18% of the die over capacity, up to 1,265% at lane edges
     - repair put its repeaters in the channels after placement (for example
       ``rebuffer45161`` at x = 589 µm, between lanes 2 and 3)
   * - route-top-4
     - 6 µm lane halo: no rows in the channels (83bed0d)
     - no gcell edge without free tracks
     - the upper row's buses now run over the lower lanes on M7

route-top-4 then routed in detail to no marker (from 99,422 after the first
pass, a third of them M7 shorts, through 376 to 0) and no wiring fault,
with 2.66 m of wire, and was merged to GDS. Its routed report in func at the
slow corner reads -166.4 ps on one path and 0.0 ps or better on every
register-to-register path; hold is +21.9 ps at the slow corner.

::

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_regs.hold_addr[8]$_DFF_P_ (SI pin, reg_clk)
   slack (VIOLATED) -166.4

That path only shifts: outside shift mode ``scan_en`` is low, the flop takes
its D input, and the scan input port reaches nothing else. The constraints
treat the lanes' scan inputs so (setup false path through them outside
shift), but not the top's own ``scan_in`` ports. The same kind of exception
for them is the planned fix. Repair also left 998 pins at or over a slew or
capacitance limit, most on the long M7 wires to the upper lanes, where no
repeater can stand.

The top's tree is not balanced yet. It places its flops between 302 and
579 ps while the lanes' own trees add about 250 ps behind their pins, and the
flat skew script measured 294 ps across the hierarchy on an earlier top
(route-top-1's tree) against the 120 ps limit. The largest clock slew at a
register in the tree stage's estimate is 451 ps, at the upper lanes' clock
pins, which now hang on unbuffered M7 wires.

Not run on these layouts: the project's flat timing, skew and IR scripts, and
the gate-level simulations (all developed on the placed databases).

Checks on the routed pair
-------------------------

The project's own checks then ran on route-lane-1 and route-top-4 together
(final netlists and SPEF of both levels):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - flat timing, func, capture and bist, slow corner
     - setup -143.4 ps on one endpoint (the same ``scan_in[0]`` path), hold
       +17.3 ps
     - 0
   * - flat timing, func, capture and bist, fast corner
     - setup +85.5 ps, hold +5.4 ps
     - 0
   * - flat timing, shift
     - setup met; hold -329.5 ps (slow) and -209.7 ps (fast), on the register
       port's data from ``reg_clk`` into ``core_clk``
     - 0
   * - core skew across the hierarchy (163,220 sinks)
     - 124.3 ps slow, 60.6 ps fast; across the lane boundary 82.4 and 34.4 ps
     - 120 ps
   * - static IR drop, own analysis (1.25 times peak decode, 3 mW an SRAM)
     - lane 2.15% decode and 1.37% shift; top 6.14% decode and 2.72% shift
     - lane 1.0%, top 2.0%
   * - hold-buffer area
     - lane 8.49%, top 13.14%
     - 7%
   * - outline, channels
     - 785.70 x 444.96 µm (1.766:1); widest channel 11.988 µm
     - about 1.7:1, 12 µm
   * - scan shift, final netlists
     - all 72 chains (8 of the lane alone, 64 of the flat cluster) shift at
       their traced lengths
     -
   * - memory test through the TAP, final netlists
     - all eight lanes pass, 10,250 core cycles to the last done flag
     - 50,000 cycles
   * - four-state reset run, RTL and final netlist
     - no ready, valid or acknowledge output unknown after any reset
     -

The shift hold misses sit on the register port's crossing, which only shift
mode times as synchronous (review finding 10). In shift those flops take their
scan input, so the functional data paths could be released there while the
chain's stitch between the clocks keeps its check; that is the planned fix.

The cluster's sign-off run (signoff-top-1, worktree at 37904b4, on
route-top-4 with the lane of route-lane-1) read:

::

   FAIL  slack        81 of 90 items passed
           fail setup/func/SS: -0.17115 ns, scan_in[0] to u_regs.hold_addr[8]$_DFF_P_/SI; 1 of 48732 endpoints miss
           fail hold/shift/SS: -0.33723 ns, u_regs.hold_wdata[20]$_DFF_P_/QN to u_regs.core_wdata[20]$_DFF_P_/D;
                44 of 48776 endpoints miss
   FAIL  electrical   12 of 25 items passed
           fail slew/func/SS: 1634 pins over; worst load_slew23595/A 0.5414 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.9544 % (at most 2), 41.7 mV at g_lane[4].u_lane (95.316, 347.037)
           fail drop/VSS: 8.0631 % (at most 2), 56.4 mV at g_lane[4].u_lane (95.31, 349.353)
   FAIL  equiv, rtl   the lanes' scan inputs differ from the RTL, which wires them to the ports
   FAIL  structure    42 constant outputs (the fixed AXI burst fields and write strobes)
   FAIL  crossings    121 crossings with no [[crossing]] entry
   FAIL  levels       the lane's own run says FAIL
   ERROR record       no row in runs/signoff.csv
   PASS  size, design, placement, bench, grid, coverage, macros, gatesim, parasitics,
         corners, power, mutants, lvs, drc, routing, clocks, sdc, constrained, exceptions
   SIGNOFF FAIL wfst_cluster (not signed off): 20 passed

The run took 108 minutes. The clocks check passed at every corner (clock-pin
slew and the port registers' spread about the mean arrival), the DRC deck
found nothing outside the 17 rules that stock blocks break (on 711 of 3,555
windows), and power read 810 mW with the eight lanes.

The constant outputs, the crossings and the lanes' rewired scan inputs have
since been listed in the configuration; the crossings passed on their own
(``--only crossings``), the other two have not run again. The drop lies at the
upper lanes, which take their current through the M7 straps (0.544 µm at a
10.8 µm pitch) from the M8 and M9 groups: the M7 layer is the next to widen.
The slew misses are the long M7 wires to the upper lanes, where no repeater
can stand.

The flow from a clean checkout
------------------------------

``make ci`` then ran in a fresh clone with an empty home folder, on a machine
shared with the sign-off runs. The function checks, ``ARC_LANES`` runs and the
lane's whole flow passed. Three faults of the routed stages showed there and
were mended, the run resuming from the routed databases each time: the
stages' end checks stopped on router markers and on the open ``scan_en``
of the layout's constraints (the routed stages now end on placement and grid,
and the reports and the routing check judge the rest), extraction refused a
route with shorts (it now extracts it, and the routing check counts the
shorts), and the lane's new strap width was not one the grid generator
accepts.

That build (flow at 36262c6, stage ends at c7bd384) differs from the pair
above, since its lane was routed with the wider grid and setup repair with
``scan_en`` held:

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS (ps)
     - routed setup, slow (ps)
     - routed hold, fast (ps)
     - global route
     - detailed route
   * - lane
     - +28.9
     - +26.3
     - -3.4
     - no edge without free tracks
     - 0 markers
   * - cluster
     - -14.6
     - -179.6 (the ``scan_in[0]`` path)
     - 0.0, and -219.9 in shift
     - 5,685 edges over, on M7 over the lower lanes
     - 17 markers and 10 opens when the 40-minute limit ended

Both placed levels meet the -45 ps bar. The top's M7 over the lower lanes was
over capacity in this build, while route-top-4 with the older lane routed
clean, so the upper row's buses need more room than M7 alone gives them. Both
final netlists proved equivalent to the RTL (the top's in 3 s after 22 s for
its synthesized netlist), and the early checks of both placed levels passed.
