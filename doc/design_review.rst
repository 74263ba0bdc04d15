Design review
=============

The plan was reviewed twice before design work, each time by working concrete
cases through it, and every fault found is fixed in the plan. The changed
top floorplan (a 75 µm strip, the chain order through the lanes first) was
reviewed the same way from the requirements and the plan alone, and its
findings are items 17 to 22. The token-bank hash that later replaced the
bank's bits 8:7 with a fold of the row's bit pairs was reviewed from the
plan, the lane and interface documents and the change, and its findings are
items 23 to 25. The track gaps across the lower lanes were reviewed from the
requirements, the plan, the floorplan document and the change, and its
findings are items 26 to 31. The repairs of the done-report counters, the
failed arc lines and the score port's ready were reviewed from the
requirements, the plan, the interface, lane and top documents and the
change, with probe simulations, and its findings are items 32 to 35. Bench
runs are
named by the testbench's ``+test`` argument, and runs that do not exist yet are
marked planned.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Insert A (state S, cost 50) reads its slot and is written two cycles
       later, because the wrapper registers the macro inputs. Insert C (state
       S, cost 80) reads the same slot in between, misses the single
       forwarding stage and overwrites 50 with 80, so the table depends on
       insert order.
     - serious
     - Forward from every stage between the read and the macro write, the
       youngest match winning. The older row compares are made a cycle early,
       so only the distance-one compare and select stay in the one-cycle loop.
     - bench run ``hazards`` (one slot at distances 1, 2 and 3, both cost
       orders, every bank), model comparison in every run, the lane's routed
       sign-off timing (run signoff-lane-1: the loop meets setup, and the only
       misses are input-port paths of up to 3.9 ps)
   * - 2
     - With beam 10.0 and every continuation at 11.5 or more, a prune against
       the beam alone drops every token and the stream ends, although the
       final threshold would be 21.5.
     - serious
     - Prune during decode against the running minimum of the frame plus the
       beam, and apply the exact prune at the spill. An early-pruned token
       costs more than the final threshold, so the result does not depend on
       when the minimum arrives.
     - bench run ``hazards`` (every continuation above the beam), model
       comparison in every run
   * - 3
     - The fetch sees the last-arc flag two cycles after the request, four
       hashed inserts a cycle meet one drain per bank, and two-arc states fill
       half a line, so four arcs a cycle are not reached.
     - serious
     - States are placed in regions by line count, so the fetch knows each
       survivor's lines at issue. Inserts stall by credit. The rate is
       measured in the decode phase on hits with full lines, and the plan
       gives the whole-frame and mixed rates.
     - bench run ``workload`` (``FIGURE arcs_per_cycle`` and the mixed
       figure), bench run ``hazards`` (all arcs passing, no token lost)
   * - 4
     - A lane takes a beat every second cycle, so with one block at a time
       each lane gets a block only every 2,048 cycles and idles most of the
       time.
     - serious
     - ``score_stream`` travels with every beat, and blocks for different
       lanes interleave beat by beat, so the port runs at one beat a cycle.
       The reload overlaps the score load, and the plan states the cluster's
       bounds.
     - bench run ``scores`` (interleaved blocks, a block for a busy lane),
       bench run ``workload``
   * - 5
     - At the cut beside the centre the converging buses need about 1,300
       wires against 1,093 M4 and M6 tracks in a 30 µm strip.
     - serious
     - Reads are arbitrated per column and per half, the half merges sit
       away from the centre, and the strip is sized from a count of the
       widest cut at 65% of the M4 and M6 tracks (Greenfield-WFST plan, Strip
       height from the widest cut).
     - the top's global route, congestion map and overflow (runs route-top-1
       to route-top-4 in the routing record: the strip routes, and the
       channels overflowed until they lost their rows; signoff-2 and
       signoff-3 in the sign-off record: 4,508 of 4,575 over-capacity edges
       lay in the 58 µm strip near its middle, where the cuts carried 1,800
       to 2,300 wires). Closed by the 75 µm strip: in run final-1 no gcell
       edge lacks free tracks, the detailed route closes in six iterations
       with no marker, and a second route of the same global route gave the
       same DEF (strip record, runs strip-5 and strip-6)
   * - 6
     - At power-up ``trst_n`` is low and TCK is parked, so a synchronized TAP
       reset never happens. A random test-mode bit then switches the macro
       multiplexers to BIST and decoding fails.
     - serious
     - The TAP controller, the instruction register and the test-control
       register use asynchronous set/reset flops cleared by ``trst_n``. The
       test-control register also clears in Test-Logic-Reset.
     - bench run ``resets`` (``trst_n`` with TCK stopped, then traffic), the
       four-state reset simulation ``make reset-sim`` (RTL and the placed
       netlist)
   * - 7
     - A registered ``scan_en`` loads 1 at the first shift edge and its chain
       neighbour's bit at the next, so the lane leaves shift in mid-load. Case
       analysis at the lane's pins also cannot pass through a flop.
     - serious
     - ``scan_en`` and the static test inputs enter the lane unregistered,
       buffered (``scan_en`` by its own tree), outside the chains, and held by
       case analysis at the pins.
     - scan shift simulation ``make scan-sim`` (72 chains on the placed
       netlists), sign-off of the shift and capture constraints (the lane's
       timing audit did not finish in signoff-lane-1)
   * - 8
     - ``core_rst_n`` asserts after a spill's AW and six of its 16 W beats.
       The fabric is still owed ten beats, which another lane's spill then
       supplies at the wrong address.
     - serious
     - ``core_rst_n`` is the reset of both AXI interfaces and the fabric
       resets its side with it. Every ready and valid comes from a flop that
       the reset clears.
     - bench run ``reset_transfers`` (core reset in mid-burst with the memory
       model reset, an access in the first cycle after)
   * - 9
     - TDO launches on the falling edge. With half of TCK outside and a
       sample on the next rising edge, TDO would have to leave the block at
       the falling edge itself.
     - serious
     - The budget stays at half the period. The chip's TAP network samples
       TDO on the next falling edge, which the specification and the
       integration notes state and the constraints model.
     - bench run ``tap`` (TDO changes on the falling edge and holds to the
       next one), sign-off timing of ``tdo`` in every mode (planned)
   * - 10
     - The chains cross from ``core_clk`` flops to ``reg_clk`` flops at a
       lockup latch, but with the clocks asynchronous in every mode the
       stitch keeps no hold check.
     - minor
     - In shift both clocks come from one tester source with the same
       10 ns waveform and are timed together.
     - sign-off hold timing in shift (planned), scan shift simulation
       (planned)
   * - 11
     - The macros stack to 836 µm against 330 µm of lane edge, so some
       columns stand behind others with their M4 pins facing a macro's back.
     - minor
     - Macros stand in columns along both sides, and every column behind
       another keeps a 3.5 µm escape channel routed out over the front column
       on M5 and M6.
     - floorplan check (``make check-floorplan``), the lane's global route
       (route-lane-1: no gcell edge without free tracks, no router marker)
   * - 12
     - At ``ARC_LANES`` of 3, 5 or 6 the low hash bits cannot select a bank,
       and a four-arc line no longer maps one arc to a bank.
     - minor
     - Banks are selected modulo ``ARC_LANES``, a line stays four arcs, and
       the plan gives the mapping at every value.
     - ``make arc-lanes`` in CI (lint and elaboration at ``ARC_LANES`` 2, 3,
       5 and 6, ``traffic`` at 2 and 6, ``hazards`` at 3, 5 and 6)
   * - 13
     - If the scheduler dispatches streams in its own order, a lane can wait
       for a block that sits behind another lane's beats, which deadlocks the
       score port, or decode one stream with another's scores.
     - serious
     - A stream is dispatched only when its block's first beat is at the head
       of the score port, and the lane checks the stream number of every
       beat.
     - bench run ``scores`` (two streams of one lane in both orders, a
       malformed block)
   * - 14
     - The reload interlock opened between spill bursts, so the next frame's
       reload could read survivors that were not yet written.
     - serious
     - A stream's reload is blocked from the moment its table side closes
       until the spill's last write response has returned and the count and
       next beam are stored. The record is written after the last spill
       response.
     - bench run ``spill`` (a spill under write contention followed at once
       by the stream's next block)
   * - 15
     - The arc cache had no invalidation, so stale or random tags could hit
       after a graph change, a reset or a memory test.
     - serious
     - 256 valid bits in flops, cleared by the core reset and by
       CONTROL.flush, which the host writes after a graph change and after
       the memory test.
     - bench runs ``registers`` (graph change and flush), ``tap`` (memory
       test, core reset, changed graph) and ``spill`` (changed graph after a
       core reset)
   * - 16
     - Credit for short bank queues counted at issue cannot sustain four arcs
       a cycle, since 32 tokens in flight would need 32 free entries in every
       bank.
     - serious
     - The destination's bank is computed as soon as the line is known
       (cycle 2), and entries are reserved only in the addressed banks. Lines
       already fetched wait in a five-line buffer, and the bank queues hold
       twelve tokens, all counted in the area.
     - bench run ``workload`` (``FIGURE arcs_per_cycle``: 3.85 against the
       goal of 3.8, after the token bank was folded with the row's low bits
       in run tput-1), bench run ``hazards`` (all arcs passing, no token lost)
   * - 17
     - A rule of twice the M7 spacing for the upper lanes' 1,248 port nets
       needs 2,496 of the 2,911 M7 tracks over a lower lane, more than the
       2,100 to 2,300 that the supply straps and the router's reserve leave.
     - serious
     - The rule is not used. Its trial global route detoured the nets and
       left setup at -127.8 ps after repair. At single spacing the nets take
       about half of the free tracks.
     - runs strip-2 and strip-5 in the strip record (global and detailed
       route of the top); the coupling that the rule was to cut is now cut
       by leaving every third track empty (items 26 to 31), and the top's
       slew check stays open on the misses that remain (listed)
   * - 18
     - The halos leave no rows in the channels, so the clock reaches an
       upper lane's pin over at least 198 µm of M7 from the strip, about
       70 ps of slew from the wire alone against the 60 ps limit.
     - serious
     - None needed: the tree's drivers in the strip meet the limit over that
       wire.
     - the top's sign-off clock checks of run final-1 (``clocks``, 44 of 44
       items, clock slew included)
   * - 19
     - With the lane segment first, ``scan_in`` drives the lane's first flop
       over 75 to 273 µm with no lockup latch, and the documents still gave
       the old order in two places.
     - minor
     - The entry is a port of the cluster, timed against the tester's half
       period of shift, not a stitch between two flops, so it needs no latch.
       The exit from the lane keeps its latch. The documents now give one
       order.
     - ``make check-floorplan`` (stitch rule), ``make scan-sim`` (all 64
       chains on the final netlists), sign-off timing in shift
   * - 20
     - Across its busiest cut the 75 µm strip holds about 2,630 tracks
       against a measured demand of up to 2,300 (87%). By the plan's 65%
       rule the strip would need 97 µm, over the die-area goal.
     - moderate
     - The strip stays at 75 µm, within the goal. Less demand would need a
       narrower configuration fan-out, an RTL change outside the freeze.
     - runs strip-1 and strip-5 in the strip record (global-route overflow
       and detailed-route markers)
   * - 21
     - An upper lane's output drives up to 366 µm of M7 into the strip,
       about 54 fF, against the lane's output load of 10 fF.
     - moderate
     - The lane's outputs are constrained at 45 fF, the measured routed
       wires of up to 237 µm with their vias.
     - the top's sign-off ``electrical`` check (listed while it fails)
   * - 22
     - The plan gave the IR budgets as 7 mV and 14 mV at 0.7 V, but the
       analysis runs at 0.63 V, where the 3% that the two levels share is
       18.9 mV.
     - minor
     - The plan now gives 6.3 mV and 12.6 mV at 0.63 V and the currents at
       that supply. ``make ir-drop`` already took its budget at the supply it
       runs at.
     - ``make ir-drop``
   * - 23
     - The run that fills each bank's queue in turn searches states 0 to 255,
       whose fold never exceeds 3, so at ``ARC_LANES`` 5 and 6 banks 4 and 5
       are never filled, and sizes 3 and 5 are never simulated.
     - minor
     - The search reaches state 4,095, with the start state and the region
       bounds moved to 4,096, and a group short of twelve states fails the
       run. ``make arc-lanes`` runs ``hazards`` at 3, 5 and 6. At 2 and 3 the
       all-pass case of that run now sends one state to each of the 128 x
       ``ARC_LANES`` slots, where it sent 512 states to a smaller table and
       failed its own count.
     - bench run ``hazards`` at ``ARC_LANES`` 3, 4, 5 and 6 (``make
       arc-lanes`` and the default run), which fails at 6 with the search
       capped at state 255
   * - 24
     - States 129 *m* (stride 0x81, and 0x84, 0x90, 0x102, 0x108, 0x120) all
       fall in bank 0, which the old bank spread over four, so such a graph
       drops to about two arcs a cycle at half passing.
     - minor
     - None in the RTL, since any two-bit fold leaves such strides. The lane
       document names them.
     - bench run ``workload`` (``FIGURE arcs_per_cycle`` 3.85 on its graph)
   * - 25
     - The plan computed the destination's bank in cycle 3, the RTL and the
       lane document in cycle 2.
     - minor
     - The plan's pipeline table now gives cycle 2.
     - review of the documents
   * - 26
     - The global route weighs each 10 nm blockage as a fraction of a track,
       so its 10% reserve of M7 over a lane is not real. About 1,670 of a
       lane's 2,911 tracks are free and 1,199 nets cross it (72%); at full
       use the global route asks for about 135% of the free tracks, which
       explains why its own estimate reads a third of the die over what
       detailed routing can fill.
     - moderate
     - The reserve stays at 10%. With 40% (trial gaps-4, four threads) the
       detailed route stuck at 741 M7 shorts from its fifth iteration to
       its twelfth and was stopped, while at 10% it closes in the fifth
       after its first start. The estimate's warning stays and is listed.
     - runs gaps-3, gaps-4 and release-5 in the track-gap record (detailed
       route markers by iteration)
   * - 27
     - The window for the clock joins two pairs into five open tracks in a
       row, so a net can still lie between two others there, and the clock
       wire itself can, if the router puts it beside the window.
     - moderate
     - None in the flow yet. Release-5's sign-off reads the clocks and the
       project's skew check on this layout, and the nets between two others
       are counted in the record.
     - release-5's ``clocks`` and ``make skew``; the count of nets between
       two others (5 in gaps-2)
   * - 28
     - The gaps stop at the lower lanes' edges, so 14 to 64 µm of each upper
       lane's net (in the channel between the rows and in the strip) has
       none, and the strip's M7 reserve fell from 40% to 10% with the rest.
     - minor
     - Left as it is: the strip's route closes, and the remaining misses
       each have one neighbour at most over the lanes.
     - release-5's routing check and slew misses
   * - 29
     - The route stage removes every blockage of the block, not only the
       gaps, and an ECO on the routed database would route without them.
     - minor
     - None needed today, since the top has no other blockage; an ECO must
       source the gaps again (listed).
     - the blockage count of the routed database (0)
   * - 30
     - The floorplan document, the plan and item 17 still gave the old M7
       reserve and track shares.
     - minor
     - The documents now give the gaps, the 10% reserve and the shares of
       the free tracks.
     - review of the documents
   * - 31
     - The gaps' script is an input of both levels' global route, so an edit
       to it reruns the lane's, which does not use it.
     - minor
     - Left as it is: the lane's stage then writes the same database.
     - release-5's lane, whose global route and routed DEF equal
       release-4's byte for byte
   * - 32
     - The frame, empty-frame and collision counts reached the counters a
       cycle before the arcs, misses and cycle counts, which pass the new
       join register, so a CONTROL.clear in the cycle between kept part of
       a frame's report (CNT_FRAMES 0 with CNT_ARCS 4).
     - minor
     - They wait in the join register too, and the counters show a frame 14
       cycles after its record's write response.
     - ``registers`` (a clear swept across twelve reports)
   * - 33
     - At ``ARC_LANES`` 2 and 3 a flush between the lookups of a line's two
       sub-lines, after sub-line 0 hit, made sub-line 1 miss, and a failed
       read then left half the line evaluated (958 arcs against 960).
     - minor
     - Sub-line 1 hits when sub-line 0 did and its tag still matches.
     - ``error_lines`` at ``ARC_LANES`` 2 and 3 (a flush after a line's
       hits, with its later reads failing)
   * - 34
     - The top description gave the score credit's four-cycle return in any
       phase, which does not hold for two beats issued to one lane in
       consecutive cycles.
     - minor
     - The sentence now speaks of two interleaved lanes, whose beats for one
       lane are issued two cycles apart.
     - ``scores`` (two-lane pairs, 259 to 261 cycles)
   * - 35
     - The interface said that a flush can only cost misses, but a miss that
       a flush causes can fail and drop a line that would have hit.
     - minor
     - The interface now says that such a line is not evaluated.
     - ``error_lines`` (flush rounds)
   * - 36
     - At ``ARC_LANES`` 2 and 3 a flush in the two cycles after the fill of
       sub-line 0 began cleared the line's presence bit before the replayed
       sub-line 1 looked it up, so sub-line 1 read the line again, and a
       failed second read left sub-line 0's arcs evaluated (2 survivors of
       4).
     - minor
     - A good fill that answers sub-line 0 lets sub-line 1 hit, as a hit of
       sub-line 0 does.
     - ``flush_fill`` at ``ARC_LANES`` 2, 3 and 4 (a flush swept over 120
       core cycles against the fill)
