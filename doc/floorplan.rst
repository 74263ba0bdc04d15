Floorplan
=========

This document describes how the flow builds the floorplan that the plan lays
out (Greenfield-WFST plan, Floorplan), and how it sizes the outlines, the power
grid and the port budgets. The first sizes and their derivations are in the
plan's section Sizes and margins. The scripts recompute every outline from the
synthesized netlist, so the figures here follow the build.

The lane
--------

The lane is square. Its core holds the 18 macros and the cells at 62%
utilization, and the cell area counts the scan flops that replace the plain
flops after the floorplan (an SDFHx1 is 25% wider than a DFFHQNx1). The side
is rounded up to two rows (0.54 µm), and a margin of 1.08 µm on every side
makes the die. With the first synthesis of the lane (49,057 cells, 9,476 µm²
with the scan flops) the core is (11,386 + 9,476) / 0.62 = 33,648 µm², so the
side is 183.6 µm and the die 185.76 µm.

The macros stand in seven columns, each against the north edge of the core and
filled downwards, as the plan's table of macro columns gives them. The script
takes the columns from a list of master names and hands out the instances of
each master in the order of their names, so cache bank *k* and score replica
*k* land in the *k*-th column that asks for them. West columns are placed MY
and east columns R0, so every pin edge (the macro's west edge, M4) faces the
middle. Each column keeps an escape channel of 3.5 µm in front of its pins.
Macros keep a halo of 1.0 µm, and the tap step cuts the rows around them and
drops any row piece under 5 µm, which keeps the escape channels free of cells.
The x positions lie on the site grid and the y positions on the M4 track
pitch (48 nm), so the macro pins sit on their tracks. A column that would
reach into the 12 µm band along the south edge stops the floorplan.

All 1,291 lane pins sit on the south edge on M5, in the order of the lane's
pin file. The west half takes the test ports, the configuration, the
scheduler's commands and reports and the score beats, ``core_clk`` and
``core_rst_n`` sit at the middle, and the east half takes the read and write
traffic. The 16 scan pins sit in pairs in two stretches of 4% of the edge on
either side of the middle, and the others spread over the rest, 869 of the
gaps three M5 tracks (0.144 µm) wide and 395 two tracks wide in release-6.
At two tracks a pin
over a whole stretch, which the first layouts
had with the scan pins over a third of the edge, an upper lane's wires asked
for more M7 tracks over the lower lane than the top's router could give.

The cluster
-----------

The cluster's outline follows from the lane's abstract. Four columns of lanes
with three 12 µm channels and a margin of 2.16 µm on the west and east make the
width, and the 75 µm strip, two rows of lanes, the channel between them and the
north margin make the height. With lanes of 186.84 µm that is 787.86 x 463.32
µm (365,031 µm², under the specification's 370,000 µm²), an aspect ratio of
1.70:1. Lane *k* is placed by the index in its instance name, in column *k*
mod 4 and row *k* / 4, all in R0. The column pitch is a whole number of 0.432
µm steps (eight sites and nine M5 tracks), so that every lane's M5 pins land
on the top's M5 tracks. The first top route found all 9,912 lane pins off
track when the lanes moved by whole sites only.

The upper row's buses run over the lower lanes on M7, which the lanes leave
free, and reach the upper pins from the channel between the rows. Cells in a
vertical channel pull those nets into 12 µm, which hold about 1,200 tracks: the
first top layouts packed up to 3,900 cells, most of them repeaters, into the
channels, and global routing overflowed there even when placement was held to
2% of a channel's area, since repair put its repeaters there afterwards. The
halo around each lane is therefore 6 µm, over half a channel, so that the taps
step leaves no rows in the channels at all, and every top cell stands in the
strip.

The strip's height comes from its horizontal wiring. M2, M4 and M6 are its
horizontal layers, and after the router's adjustments and the supply rails a
0.57 µm row of global-routing cells holds about 20 tracks across them. With the
58 µm strip of the first sign-off runs that is about 2,000 tracks across any
vertical cut, and the global route of those runs asked for 1,800 to 2,300
between x = 200 and 500 µm, where the score, read and write buses of all eight
lanes meet the fabric ports. Global routing left 4,575 edges over capacity,
4,508 of them in that part of the strip, and the detailed route closed in only
half of the runs. The cells were no help either: the strip was about a third
full, but placement at a density of 0.65 packed the port logic at the middle
of the south edge to 80 to 93% once repair and hold buffers were in. The
strip is now 75 µm (about 2,600 tracks across a cut), placement aims at a
density of 0.5, and the fabric and score ports take every third M5 track
(0.144 µm a pin, 137 µm in all) instead of every second, which spreads their
registers along the edge.

The south edge holds the router's pin order from the cluster's pin file. The
AXI and score ports, the clock, ``core_rst_n`` and ``scan_en`` form one run at
the middle of the edge, three M5 tracks (144 nm) a pin. The scan pins of each
column's two lanes sit under that column, and the register port and the TAP
sit on the west edge on M4 within the height of the strip.

Each of the 64 scan chains keeps the RTL's path from its ``scan_in`` port into
its lane. The lane's scan output passes through a lockup latch under its pin
into the chain's share of the top's flops, taken from west to east, and the
chain ends on a ``core_clk`` flop that drives ``scan_out``. Where a share holds
register-port flops, they follow the lane's latch, and a second latch leads
from them into the ``core_clk`` flops.

Clocks and constraints
----------------------

Each level has one constraint file for each mode, which sets the mode and the
periods and reads the level's shared file. The shared file is arranged by
clock and interface. Synthesis and layout read a fifth file, ``flow.sdc``,
which is the functional mode with ``scan_en`` left free, so that they also
time and repair the scan paths at speed. The lane's ``flow.sdc`` leaves
``test_bist_mode`` free too, for the memory test paths, which lie inside the
lanes. The reports of each stage time the four sign-off modes.

.. list-table::
   :header-rows: 1

   * - clock
     - func, capture, bist
     - shift
     - level
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - both
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - cluster
   * - ``tck``
     - 20 ns
     - 20 ns
     - cluster

Uncertainty is 27 ps for setup and 8 ps for hold. Cells and nets carry 5%
early and late derates, and the SRAM macros 10%, because they have only a
typical view. Case analysis holds ``scan_en`` and the test-control bits in each
mode. In the lane it holds the pins ``scan_en`` and ``test_bist_mode``. In the
cluster it holds the port ``scan_en`` and the outputs of the two named buffers
``u_test.u_hold_bist_mode`` and ``u_test.u_hold_reset_bypass``, since synthesis
flattens the design with a dot between levels. The layout keeps both buffers
as they are, because repair would otherwise remove them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - BIST mode
     - reset bypass
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 0
     - 1
   * - capture
     - 0
     - 0
     - 1
   * - bist
     - 0
     - 1
     - 0

In func, capture and bist the three clocks are asynchronous. Every crossing
between them keeps a maximum delay of one core period, measured without clock
latency, and has no hold check. In shift ``core_clk`` and ``reg_clk`` come from
one tester source with the same waveform, so their paths are timed together
and only the crossings with ``tck`` keep the bound. ``trst_n`` is asynchronous
in every mode. ``core_rst_n`` and ``reg_rst_n`` are asynchronous in func and
bist, and in shift and capture the reset bypass makes them inputs sampled by
their own clocks, with half a period outside.

TDO changes on the falling edge of TCK, and the chip's TAP network samples it
on the next falling edge, a full period later. Its output delay is therefore
half the period counted from the falling edge, and TMS and TDI have half the
period from the rising edge.

Lane port budgets
-----------------

Both sides of the lane boundary are registered, so the lane's constraints give
the top 70% of the cycle outside every functional port and keep 30% inside.
The plan derives this split (Greenfield-WFST plan, Timing at the lane
boundary). The lane's sign-off configuration holds the same budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, at 909 ps
     - reason
   * - ``cmd_*``, ``done_*``, ``score_*``, ``rd_*``, ``wr_*``, ``cfg_*``, ``bist_*``, ``core_rst_n``
     - 636 ps (70%)
     - registered next to the pin on both levels
   * - ``scan_in``, ``scan_out``
     - 455 ps (50%), 5 ns in shift
     - chain ends: a port of the cluster at the entry, a lockup latch in the top at the exit
   * - ``scan_en``, ``test_bist_mode``
     - none
     - held by case analysis

Port delays count from the mean clock arrival at the registers, so they follow
the clock tree once it is built. Inputs are driven by a BUFx4 and outputs see
45 fF, an upper lane's routed wire across the lower lane with its far pin.
The sign-off extraction models that wire as one resistor of about 2.5 kOhm
with its coupling at the far end, so the layout holds each output's slew
under 90 ps into the 45 fF, which takes a BUFx12f or a CKINVDCx20 at the pin,
and each data input's buffer stands fixed at its pin, so that the top's wire
charges one gate and not the lane's wire behind the pin.

Power grid
----------

The drop budget is shared as the plan gives it: 1.0% inside a lane and 2.0%
in the top, 6.3 mV and 12.6 mV at the slow corner's 0.63 V. ``make ir-drop``
runs our own static analysis there, at 1.25 times the plan's peak decode power
with 3 mW for each active SRAM, and in scan shift with every flop toggling.
The sign-off runs at the workload's power at the typical corner. The grid is
sized for decode, which draws the most (a lane 118 mW against 65 mW in shift).

The lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of each rail
   * - M1, M2
     - rails along every row
     - 0.018 µm
     - 0.54 µm
   * - M5
     - straps, and the vias onto the SRAMs' M4 rails
     - 0.216 µm
     - 3.6 µm
   * - M6
     - straps and supply pins
     - 0.416 µm
     - 5.4 µm

At 1.25 times peak decode a lane draws 118 mW, 187 mA at 0.63 V, or about
5.4 µA/µm². The straps carry that with little loss. The drop is in the rails,
which are 18 nm wide on M1 and M2 and come to about 28 Ω/µm together, so a
cell's drop grows with its distance to the next via stack from M2 to M5 and
with the current of its neighbours. The clock buffers draw the most. Both
sign-off runs of the lane found their worst drop at a clock leaf buffer at the
end of a row next to a token-bank column, where the rail ran on for up to 4.7
µm past the last strap of its net, and the figure moved from 1.15% to 0.78%
between the two runs at the same power (98.2 mW and 98.5 mW) because the clock
tree placed different buffers there. The grid therefore gives every row end
with more than 1.5 µm of rail past its last strap a strap pair of its own just
inside it, and the M5 pitch came down from 5.4 µm to 3.6 µm, so that no cell is
more than 1.8 µm of rail from a stack. The straps then take about a fifth of
the lane's M5 tracks (16 of the 75 in each 3.6 µm).

.. list-table:: Own analysis of the lane at 1.25 times peak decode
   :header-rows: 1

   * - grid
     - layout
     - worst drop
   * - M5 every 5.4 µm
     - routed lane of signoff-2
     - 1.54%
   * - the same, with strap pairs at the row ends
     - the same placement, grid rebuilt
     - 1.22%
   * - M5 every 3.6 µm, with the pairs
     - the same placement, grid rebuilt
     - 0.79%
   * - M5 every 3.6 µm, with the pairs
     - routed anew
     - 0.75% (shift 0.40%)

The offset of the M5 straps puts one over the pin edge of each token-bank
column, as the 5.4 µm grid happened to do. With that edge free of M5 the
router dropped its vias straight onto the register files' M4 pins, 69 nm from
the macro's M4 obstruction where the rule asks for 72 nm, and left 1,564
markers that it could not clear.

The SRAMs' M4 rails are 0.096 µm tall, four minimum widths, and the deck
forbids an M4 shape whose height is an even multiple of the minimum (M4.W.3).
A rail is only legal where it merges with the macro's own metal, so the via
from a rail to a strap has a single cut in a pad of 0.216 x 0.072 µm that lies
inside the rail, and the lane's GDS stays clean wherever the SRAMs are drawn
empty, as they are at the top. Where a strap crosses a rail within 0.25 µm of
the macro's edge the via is left out, because the SRAM's pins line that edge.

The cluster
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of each rail
   * - M1, M2
     - rails of the strip's rows
     - 0.018 µm
     - 0.54 µm
   * - M5
     - straps in the strip
     - 0.12 µm
     - 5.4 µm
   * - M6
     - straps in the strip
     - 0.288 µm
     - 5.4 µm
   * - M7
     - straps over the whole die, onto the lanes' M6 pins
     - 0.544 µm
     - 10.8 µm
   * - M8
     - mesh, the rails in turn
     - 2.0 µm
     - 6.0 µm
   * - M9
     - mesh, the rails in turn, and the supply pins
     - 2.0 µm
     - 6.0 µm

The bumps form a 50 µm array centred on the die, as many sites as fit with
whole 16 µm pads, and the rails take the sites in a checkerboard. On the
785.7 x 445.0 µm die that is 16 x 9 sites, 72 for each rail. A bump of one rail
serves 5,000 µm², and over a lane that is about 27 mA at 1.25 times peak
decode. The current spreads from the pad to the patch that the bump serves,
about 40 µm in radius, through the rail's share of M8 and M9. Taken as a sheet
of resistance R fed through a disc of the pad's half-width, the drop on the
way is about I R / 2π x ln(40 / 8), or 0.26 I R, so each ohm a square costs
about 7 mV at 27 mA. The old grid gave each rail four 1.6 µm lines in 50 µm,
13% of each layer and 2.6 Ω a square at the platform's 0.336 Ω a square, which
alone is 18 mV. The mesh gives each rail a third of each layer, 1.0 Ω a square
and about 7 mV. No denser mesh is legal, since lines this long need 1.0 µm of
space (M8.S.8 and M9.S.8) and an M8 line may be at most 2.0 µm wide.

M7 only carries a lane's current from the nearest M8 line of its rail, at
most 3 µm away. One strap of 0.544 µm every 10.8 µm then carries about 0.35 mA
a segment and drops under 0.5 mV, so M7 stays narrow. Its straps and their
spacing take about 23 of the 169 M7 tracks in each 10.8 µm, 14%. The track
gaps (below) take a third of the tracks, so the top's signal wires over the
lanes keep about 57%. Each crossing of an M7 strap
with a lane's M6 pin has ten V6 cuts at the wider pitch that the deck's V6
spacing needs, 0.8 Ω for about 0.3 mA. The crossings of M7 with M8 have 182 V7
cuts and those of M8 with M9 306 V8 cuts, which add little.

The strip's cells draw about half a lane's density, but its clock gates draw
much more at a point, and they sit on the same 18 nm rails as the lane's
cells. The lane's M5 straps would take the worst strip cell from 2.62% to
1.89%, but their via stacks block M4 tracks. Global routing of one netlist of
the top found 10,021 edges over capacity in the strip with them and 9,267
without, where the detailed route is already marginal. The strip therefore
keeps its straps of 0.12 µm every 5.4 µm. On the placed top its worst cells
then miss the budget, but on the routed top, where the extracted clock tree
takes a larger share of the fixed decode power, the worst cell reads 1.79%. The lanes' halos keep every strap
below M7 out of the channels.

.. list-table:: Own analysis of the placed top at 1.25 times peak decode
   :header-rows: 1

   * - grid
     - lanes' pins
     - worst cell
   * - M8 and M9 in groups at the bump pitch, the old bumps
     - 29.5 mV (VSS)
     - 6.12% (VSS, in the strip)
   * - meshes of 1.6 µm, strip as before, 50 µm array
     - 10.9 mV
     - 2.72%
   * - meshes of 2.0 µm, strip as before (kept)
     - 8.7 mV
     - 2.62% (shift 0.77%)
   * - meshes of 2.0 µm, lane's M5 in the strip (not kept)
     - 8.7 mV
     - 1.89%
   * - as kept, on the routed top with extracted wires
     - 8.7 mV
     - 1.79% (shift 0.77%)

The mesh and the bump array are laid from the die's centre, and M7 and the
strip's straps from the core's corner, so the grid follows the die as the
floorplan changes. The M9 lines are the cluster's supply pins.
``scripts/bump_sources.py`` writes the bumps from the grid's DEF as the
sign-off command's power sources, with a feed point on every M9 line of the
bump's rail that lies wholly under its pad, and our own analysis reads the
same file. The platform gives M8 and M9 no resistance, so both take the
extraction rules' values, and the sign-off uses about 0.4 Ω a square.

The sign-off's drop analysis of the top feeds each lane's whole current in
at the middle of each of the lane's supply-pin shapes. Those are straps
across the lane's whole width, so the analysis sees each lane draw 141 mA
along one line down its middle, 5 to 6 µm from the nearest M7 straps.
Release-1 failed there at 3.51% (VDD) and 3.52% (VSS), while the top's own
cells read at most 1.25% in the same run and our own analysis, which spreads
each lane's current over its pins, read 1.85%. A trial strap over each
lane's middle took the sign-off's figure only to 2.56%. The grid stays
designed for the lanes' real load, and the sign-off's figure is listed as a
limit of the command (run record *Hold buffers at their cause, and the
top's drop in sign-off*).

Clock tree and routing
----------------------

Both levels build their trees with LVT buffers (BUFx4 to BUFx12f, a BUFx16f or
BUFx24 root), a slew aim of 45 ps at the slow corner to stay under the 60 ps
limit at the typical one, and clock wires estimated on M5. Before the tree the
top's constraints give the top's registers the lanes' insertion delay as an
ideal latency (250 ps, from the lanes' timing views), so that synthesis and
placement see the lane boundary as it will be. The tree stage removes it and
builds the real delay. After the tree the constraints are read again, so that
the port budgets count from the mean clock arrival. Setup repair holds
``scan_en`` low, since shift runs at 100 MHz; hold repair sees the scan paths
free, at the fast corner. The lane repairs hold from the tree's stage on, after
its chains have been stitched again by clock leaf (section *Scan*), and its
hold buffers fell from 10,579 to 4,580 (7.55% to 3.71% of the cell area). The
top repairs hold only on extracted wires after detailed routing, to 8 ps. Its
estimates before routing were far more pessimistic on hold than the routed
layout: final-1's tree stage padded 3,927 ends that the route then left with
hold to spare, and in final-3's first trial the global route's repair put
15,447 buffers on 2,108 ends. The top's hold buffers went from 27,617 in
final-1 and 16,233 in final-2 to 4,530 in final-3 (15.05%, 9.30% and 2.68%
of the cell area; run record *Hold buffers at their cause, and the top's
drop in sign-off*), and to 4,205 (2.58%) in release-4, whose lanes' clocks
are balanced as below.

The top's tree builder balances the lanes against the top's registers by the
insertion delay of the lanes' timing views, read at the slew at each lane's
clock pin. It prices every clock wire by the M5 estimate, but an upper lane's
clock runs 205 µm over the lower lane on M7, where no buffer can stand. The
tree builder read 144 ps and 435 ps of slew on those wires, the router's M7
gives 52 to 68 ps and 160 to 207 ps, and in release-2 the upper lanes'
registers came 45 to 80 ps before the lower lanes' and the top's. The core
skew across the hierarchy then read 125.9 ps at the slow corner. The global
route's estimate reads those wires within 10 ps of the extracted ones, but it
reads the whole tree about 15% slow and the lower lanes up to 25 ps apart, so
the global-route stage corrects only what the tree builder could not see. It
takes each lane's register arrival as the arrival at its clock pin plus the
mean of the minimum and maximum clock-tree path that the view gives at that
pin's slew. The lanes whose pins see a slew within twice the tree's aim (the
lower lanes) keep the tree builder's balance, and each other lane gets one
BUFx4 a round, ahead of the buffer that drives its pin, until it lies within
half a buffer's delay (about 12 ps) of their median. Aiming at the latest
lane instead (run skew-1) delayed three lower lanes that needed nothing, and
the lanes then came so far after the top's registers that the flat analysis,
whose port reference register lies inside a lane, read hold at the AXI
outputs below zero (run record *Lane clocks balanced at the global route*).
In release-4 the step added 14 buffers, and the core skew across the
hierarchy reads 72.3 ps at the slow corner and 62.0 ps at the fast one.

The top keeps a buffer on every port, and each input's stands at its pin.
Before final-2 repair moved the buffers of the register port and the TAP
inputs up to about 100 µm from their pins on the west edge, and the top's
timing view then carried that wire as load on the pin. The buffers of the
reset and TAP inputs, which no timing pays for, are fixed at their pins,
since the placement's repair took out the one on ``trst_n`` in trial
main25c. The test-control bits' trees are held constant until the last
round of repair after routing, which mends their slew with the other limits.

Global routing reserves half of M1 and 40% of M2 for the cell pins and rails,
and 15% above, except the top's M7, where it keeps 10%. Over a lower lane
the upper lanes' nets fill about half of the M7 tracks, and a net with a
wire on the tracks at both sides carries most of its load as coupling: in
release-4, 375 of the 486 such nets broke the slew limit, against 62 of the
other 4,309. The top therefore blocks every third M7 track across the lower
row, from one edge of the die to the other, during global and detailed
routing, so that tracks stand in pairs and no net runs between two others.
Over the same height it closes M3 and M5 in the channels and at the die's
edges, so that the upper lanes' nets take M7 there as well. On M5, whose
resistance is half as high again, 56 of the 143 nets with over 50 µm there
broke the slew limit in trial main25c, against 8 of the other 5,033. Near each upper lane's clock pin the
tracks within one and a half pitches stay open for the clock's double
spacing, which joins two pairs into a run of five open tracks, where a net
can still lie between two others. The blockages are 10 nm
wide, since a blockage as wide as a wire takes its neighbouring tracks too
in the global route's count, and the route stage removes them before it
writes its database. With the gaps taking a third of M7 over the lanes, the
reserve there fell from 40% to 10%. In trial gaps-2 the slew misses fell
from 676 to 72, and the detailed route closed in its fifth iteration after
the first start, where release-4's closed in its twenty-fifth (run record
*Track gaps over the lower lanes*). Detailed routing follows, then repair on extracted wires with
rerouting, decap and filler cells in the flavour of their neighbours, and the
hand-off views: DEF, netlist and one SPEF (ASAP7 has one set of extraction
rules), and the GDS merged by KLayout from the DEF and the cells' layouts. The
SRAM cells stay empty in the GDS, as the kit gives them no layout. Each level's
abstract is written from its routed, extracted layout, one corner a session,
from constraints without a driving cell.

Scan
----

After the floorplan every plain rising-edge flop of a scan clock (``core_clk``
in the lane, ``core_clk`` and ``reg_clk`` in the top) becomes the scan flop of
the same drive and threshold, under its own name. The TAP's ``tck`` flops and
the synchronizers' first stages stay plain. After global placement the chains
are stitched by place, and only then do the ports get their buffers.

A lane cuts its flops, sorted from west to east, into eight shares of equal
count. Chain *k* runs through share *k* in columns of about 4 µm, up one and
down the next, with an even number of columns, so that it starts and ends at
the south edge, where its ``scan_in`` and ``scan_out`` pins sit side by side.
The top orders its flops along one path, ``reg_clk`` flops first, then the
strip from west to east, and cuts that path into 64 shares. The shares go to
the chains in the order of their lanes from west to east, so the western lanes
take the western flops.

A top chain keeps the RTL's connection from ``scan_in`` to its lane's scan
input, so the lane's segment comes first. The lane's ``scan_out`` pin drives
a lockup latch in the strip under the pin's column, then the chain's share,
which runs up and back down its columns from the end nearer the lane's pin,
and its last ``core_clk`` flop drives ``scan_out``. Ending on a flop leaves the
port's budget of half the period to the wire, where a latch at the port would
leave no time. A latch also sits where a share passes from ``reg_clk`` to
``core_clk`` flops, and wherever two flops in a row lie more than 36 µm apart,
so that no stitch away from a latch exceeds the specification's 40 µm. The
chain's entry from ``scan_in`` into the lane is a port, timed against the
tester's budget, and not a stitch between two flops, so it needs no latch.
Every latch is a DLLx1, open while its clock is low and clocked like the
flop before it. ASAP7's scan flop has only an inverted output, so every stage
inverts.

Once the clock tree stands, each chain is stitched again between its fixed
points, which are its ports, the latch out of the lane and the latch between
the two clocks. Stitched by place alone, neighbours in a chain often hang on
different leaves of the tree, behind different clock gates, and share only
the tree's first levels. At the fast corner such a stitch sees the leaves'
skew and the 5% derate on all of the unshared latency, 20 to 30 ps in all,
against about 40 ps from the clock to the flop's output, so in final-2 hold
repair padded 6,559 of the lane's 17,747 stitches with 6,724 buffers. The new
order keeps the flops of each stretch, takes the groups of one leaf in a
serpentine of their centres (columns of about 20 µm, an even count of them),
and keeps the flops of one leaf in their order from placement. Hold repair
then sees only the steps from one leaf to the next, and a latch goes into
any such step longer than 24 µm. The last flop of a stretch takes over the
pin of its old successor, short of any cell that the old last flop shares
with the function, as at a lane's output registers. ``flow/scan_order.tcl``
does this in the tree's stage, before hold repair.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on each placed
level. It holds the DEF and the flow's settings to these rules:

- the lane is sized at 62% utilization and its placed utilization lies within
  60% to 70%
- no cell lies within a macro's halo
- every lane macro faces the middle (MY in the west half, R0 in the east), and
  every lane stands in R0
- every macro's pin edge faces either another macro at least 3 µm away (an
  escape channel) or at least 10 µm of logic
- every pin lies on the edge and in the stretch that its pin file gives, and
  the south edge follows the file's order
- signals route no higher than the specification's top layer, and the supply
  pins lie on its top supply layer
- every plain flop of a scan clock has been swapped, the chains number 8 in a
  lane and 64 in the top, cover every scan flop, differ by at most 3% (or two
  flops), and no stitch away from a lockup latch is longer than 40 µm
- SLVT cells are at most 28% of the cells

The same target also turns the first fakeram_256x64 of the lane's west side
from MY to R0 in a copy of the DEF, and passes only if the check then fails on
the macro's orientation and on its pin edge, which now faces the die edge.
