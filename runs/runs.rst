Runs
====

Every run of the flow, newest last. Placement runs use ideal clocks, so they have no hold, overflow or DRC figure. Slack is at SS (0.63 V, 100 C) with 5% derates (10% on the memories), 30 ps setup uncertainty and the functional SDC. Cells are those of the run's synthesis, buffers and ties included, with a hardened lane or a memory counted as one cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Record
   * - L1
     - lane
     - two spheres a cycle
     - placement
     - 55,619
     - 6,743 cells, 57.2% utilization
     - -138.3
     - -22,914.8
     - not run
     - not run
     - not run
     - ``lane_place_1_2.rst``
   * - L2
     - lane
     - two spheres a cycle, first lane fixes
     - placement
     - 51,601
     - 6,250 cells, 54.5% utilization
     - -108.3
     - -1,385.2
     - not run
     - not run
     - not run
     - ``lane_place_1_2.rst``
   * - T1
     - top
     - before the size reduction, lane views from L2
     - placement
     - 52,012
     - 151,257 with the lanes, 16.3% outside them
     - -315.5
     - -4,860.7
     - not run
     - not run
     - not run
     - ``top_place_1.rst``
   * - L3
     - lane
     - one sphere a cycle, configuration registered at the pins
     - placement
     - 26,005
     - 15,850 with the memories, 52.0% utilization
     - +86.1
     - 0.0
     - not run
     - not run
     - not run
     - ``lane_place_3.rst``
   * - T2
     - top
     - after the size reduction and the port fix, lane views from L3
     - placement (its check fails on the lanes' scan outputs)
     - 52,508
     - 134,212 with the lanes, 74% of the die
     - -22.6
     - -22.6
     - not run
     - not run
     - not run
     - ``top_place_2.rst``
   * - L4
     - lane
     - scan, registered lane gate enable, LVT gates
     - detailed route, six passes (``lane_route_4.rst``)
     - 33,303 after the tree
     - 16,745 with the memories, 55% after the tree
     - +68.0 placed; +10.1 after the tree; -207.3 on global routes; -260.9 at sign-off
     - 0.0 placed; -274.4 on global routes
     - +10.0 after the tree (7,166 buffers); +2.0 on global routes; -7.1 at FF at sign-off
     - 0
     - 604 router markers, 600 at sign-off
     - ``lane_cts_trials.rst``, ``lane_route_4.rst``
   * - T3
     - top
     - scan, own reset copy at the result port, denser bump mesh
     - placement (its check fails on the lanes' scan outputs)
     - 52,508 at synthesis
     - 134,708 with the lanes, 75% of the die
     - -3.1
     - -3.1
     - not run
     - not run
     - not run
     - ``top_place_3.rst``
   * - T4
     - top
     - as T3, lane views from L4's tree stage, routed against L4's lane
     - GDS and a whole sign-off run
     - 52,508 at synthesis, 307 delay buffers in the tree
     - 135,003 with the lanes, 75%
     - -735.4 on global routes; -746.0 after routing; tree unrepaired
     - -256,940.7 on global routes; -140,166.4 after routing
     - -954.1 on global routes; -615.9 at SS after routing
     - 0
     - 2 router markers after five passes; sign-off's DRC only in L4's lane
     - ``top_route_4.rst``
   * - L5
     - lane
     - as L4; own clock tree, spread pins, register-file grid, delay cells for hold
     - GDS and a whole sign-off run
     - 30,219 in the final netlist (L4: 34,643), 2,702 hold buffers
     - 16,429 with the memories, 54%
     - +68.4 placed; +45.2 after the tree; +32.3 on global routes; +30.9 after routing
     - 0.0
     - +14.5 after the tree; -3.6 on global routes; +7.9 at SS after routing
     - 0
     - 12 router markers after six passes
     - ``lane_cts_trials_2.rst``, ``lane_route_5.rst``
   * - T5
     - top
     - as T4; own clock tree, lane views from L5's tree stage
     - clock tree and repair; global route started
     - 52,508 at synthesis, 459 buffers of its own in the tree
     - 134,852 with the lanes at placement, 75%
     - -24.7 placed; -208.7 after the tree; -148.5 after repair
     - -89.6 placed; -42,948.1 after repair
     - -207.2 before hold repair; -109.2 after it (155 buffers)
     - global route unfinished at the end of the pass
     - not run
     - ``top_cts_trials.rst``, ``top_route_4.rst``
   * - T6
     - top
     - as T5; configuration delay below its gate, balanced to L5's routed view
     - clock tree and repair; global route stopped with overflow
     - 52,508 at synthesis, 461 buffers of its own in the tree
     - 135,715 with the lanes after repair, 75%
     - -186.2 after the tree; -0.8 after repair
     - -4.9 after repair
     - -112.6 before hold repair; +13.9 after it (869 insertions)
     - overflow at extra iteration 24, stopped
     - not run
     - ``top_route_6.rst``
   * - T7
     - top
     - as T6; chains spread toward their feeds, slew repair first
     - clock tree and repair; global route with overflow
     - 52,508 at synthesis, 390 buffers of its own in the tree
     - not read
     - -132.0 after the tree; -11.5 after repair
     - -60.8 after repair
     - -112.1 before hold repair; +14.8 after it (1,822 insertions)
     - overflow at extra iteration 26, stopped
     - not run
     - ``top_route_6.rst``
   * - T8
     - top
     - as T7; AXI4-Lite pins spread over 144 um east of the clock pin
     - clock tree and repair; global route stopped with overflow
     - 52,508 at synthesis, run T2
     - 135,564 with the lanes after repair, 75%
     - -46.4 placed; -73.5 after repair
     - -121.9 placed; -858.5 after repair
     - +14.9 after hold repair (2,434 insertions)
     - 119 after three congestion iterations on the tree (T6: 1,633); the full route after repair still overflowed after 50 iterations, stopped
     - not run
     - ``top_route_6.rst``
   * - L6
     - lane
     - as L5; ECO stage on L5's routed database
     - ECO, final stage, views, whole sign-off: SIGNOFF PASS, again with the committed power setting (103.4 mW at TT over the workload's steady span, drop 0.34% on VDD and 0.32% on VSS)
     - 46 cells changed from L5
     - as L5
     - +33.0
     - 0.0
     - +8.0 at FF
     - 0
     - 0 router markers
     - ``lane_eco_6.rst``
   * - T9
     - top
     - synthesis with ``-nofsm``; L6's lane; sine table at the east end, lane scan ports above the lanes, chains ordered on the tree
     - clock tree, repair, global route with no overflow; not routed
     - 52,508 at synthesis, run T2 (59,730 core cells after repair)
     - 135,310 with the lanes after repair, 75%
     - +0.9 placed; -85.2 after repair (one clock gate enable); -116.9 on global routes
     - 0.0 placed; -100.7 after repair; -24,164.6 on global routes
     - +13.6 after hold repair (5,279 hold cells); -29.7 on global routes
     - 0 after three extra iterations (T6 to T8 overflowed)
     - not run
     - ``top_route_9.rst``
   * - T10
     - top
     - as T9; unit gates moved to their sinks before the tree; setup and hold repaired again on global routes
     - detailed route (1 h 50 min at 15 threads), final stage, GDS; sign-off in parts
     - as T9 (5,479 hold cells after the tree's repair)
     - 135,316 with the lanes after repair, 75%
     - -66.8 after repair; -99.8 on global routes after the second repair; -171.3 final
     - -271.9 after repair; -2,220.8 on global routes after the second repair; -4,461.9 final
     - +14.6 after hold repair; -19.6 on global routes; -59.9 at SS and -57.4 at FF in flat timing
     - 0
     - 1 router marker (M2 short)
     - ``top_route_9.rst``
   * - T11
     - top
     - grid loader gate on ``grid_mode``; synthesis with ``-nofsm``; T10's flow with slew repair on global routes
     - detailed route (2 h 39 min at 10 threads), final stage, GDS; sign-off in parallel parts
     - 51,488 at synthesis
     - 135,522 with the lanes, 75%
     - -51.2 after the tree's repair; -74.4 on global routes after the second repair; -166.0 final
     - -11,258.1 on global routes; -7,508.6 final
     - +14.6 after the tree's repair (4,979 hold cells); +4.9 on global routes (851 more); -35.6 at SS final, -24.6 at FF in sign-off
     - 0
     - 1 router marker (M4 spacing, a clock net and a VDD strap)
     - ``top_route_11.rst``
   * - T12
     - top
     - as T11; a trunk buffer above each lane's clock pin; 30 ps setup margin on global routes
     - detailed route (2 h 37 min at 13 threads), final stage and GDS without the ECO; the ECO stage's first round
       (3,171 cells changed) stopped in its detailed route
     - as T11
     - as T11
     - -54.3 after the tree's repair; -124.3 on the first global route; -77.5 after the second repair and route;
       -167.9 routed and extracted, with the lane views' input slew limit
     - -9,008.7 on global routes
     - +14.6 after the tree's repair (5,686 hold cells); +2.8 on global routes; -47.7 at SS and -28.6 at FF routed
     - 0
     - no router marker
     - ``top_route_11.rst``, ``top_route_12.rst``
   * - L6b
     - lane
     - as L6, with the grid loader change in the block bench that the lane's sign-off runs
     - whole sign-off of L6's layout again: SIGNOFF PASS, record within 2% of L6
     - as L6
     - as L6
     - as L6
     - as L6
     - as L6
     - 0
     - 0 in sign-off
     - ``top_route_11.rst``
   * - L6c
     - lane
     - as L6, with every assertion started after its module's first reset
     - whole sign-off of L6's layout again: SIGNOFF PASS (30 checks, gatesim 22 of 22)
     - as L6
     - as L6
     - as L6
     - as L6
     - as L6
     - 0
     - 0 in sign-off
     - ``top_route_12.rst``
   * - T13
     - top
     - as T12, with the lane views' 100 ps input slew limit seen by placement
     - global route at two threads: repaired, then stopped by the stage's time limit in the second whole route,
       which was removing overflow
     - as T11
     - not measured
     - -10.3 after the tree's repair; -118.1 on the first global route; -21.0 after the repair on global routes
     - -115.6 over the endpoints after the repair on global routes
     - -62.1 after the tree's repair (hold repair stopped within its margin); -61.1 on the first global route; +15.0
       after its repair
     - 0 on the first route; not finished on the second
     - not run
     - ``top_route_12.rst``
   * - T12, one-round ECO
     - top
     - as T12; the ECO stage with one round
     - ECO (3,171 cells changed, 4,961 nets, detailed route 2 h 35 min at 11 threads) and final stage; no sign-off
     - as T12, with 3,171 cells changed
     - as T11
     - -309.2 at SS in the ECO's report after the round (-167.9 before), register-to-register +7.9 in a probe
     - not measured
     - -128.2 at SS, -136.7 at FF in the ECO's report (144 endpoints, 386 before)
     - 0
     - 2 router markers (M2 spacing, VSS to a clock net)
     - ``top_eco_12.rst``
   * - T14
     - top
     - as T13, with the tree's repair in both modes (functional and shift)
     - global route at two threads, with its repair and a second whole route (1 h 14 min); not routed in detail
     - as T11
     - not measured
     - -10.3 after the tree's repair; -81.2 on the first global route; -28.8 after the repair; -106.8 after the second
       whole route (frame broadcast to lane 0)
     - -4,188.7 after the second whole route
     - -62.1 after the tree's repair (functional; shift mode +42.7 at SS, +15.4 at FF); +15.0 after the repair on
       global routes; +0.4 after the second whole route
     - 0
     - not run
     - ``top_eco_12.rst``
   * - T15
     - top
     - as T14, with layers chosen by resistance on the global routes
     - global route stage (8 threads, 1 h 0 min); not routed in detail
     - as T11
     - not measured
     - -43.6 on the first global route; +9.6 after the repair; -137.5 after the second whole route
     - -2,761.6 after the second whole route
     - -28.5 on the first global route; +15.0 after the repair; +9.2 after the second whole route
     - 0
     - not run
     - ``top_route_15.rst``
   * - T16
     - top
     - as T15, with the incremental route after the repair and delay buffers ahead of the lane trunk made in the
       database
     - global route stage, stopped in the trunk step in three attempts (no arrival read before timing was updated,
       ``insert_buffer`` in the detailed placer, EST-0104); T17's first attempt stopped with EST-0104 too
     - as T11
     - not measured
     - -43.6 on the first global route
     - not measured
     - -28.5 on the first global route
     - 0
     - not run
     - ``top_route_15.rst``
   * - T17
     - top
     - T14's placement with the new tree (own trees for small gate nets, gates sized, padding to the target); layers
       by resistance and the incremental route after the repair
     - tree and its repair (3 threads), global route stage (8 threads, 53 min), detailed route (1 h 51 min at 13
       threads), final stage and GDS without the ECO; no sign-off
     - as T11
     - not measured
     - -0.3 after the tree's repair; -45.5 on the first global route; +12.8 after the repair and the incremental
       route; -159.6 routed and extracted (final stage's report)
     - 0 on global routes; -4,845.9 routed
     - +8.0 after the tree's repair (73 hold cells); +5.0 on the first global route; +12.8 after the repair (89 hold
       cells); +11.1 at SS routed (final stage's report)
     - 0
     - 12 router markers at two places on M2 (end-of-line spacing, one short)
     - ``top_route_15.rst``
   * - T18
     - top
     - as T17, with two delay buffers ahead of the lane trunk on the first global routes
     - global route stage (8 threads, 55 min); its detailed route was stopped in its first pass, once T17's
       extraction had shown that the estimate on global routes was too light (record of T19)
     - as T11
     - not measured
     - -45.5 on the first global route; +9.8 after the repair and the incremental route
     - 0 on global routes
     - +5.0 on the first global route; +13.7 after the repair (84 hold cells)
     - 0
     - not run
     - ``top_route_15.rst``
   * - T17 ECO
     - top
     - T17's routed database through the committed ECO stage (one round, clock pins sized only)
     - the round's repairs (650 cells changed, 1,267 nets routed again); stopped in the router's second pass
       (first pass 12,001 violations in 58 min at six threads, at low priority)
     - as T11
     - not measured
     - -159.6 before the round; broadcast to lane 0 +20.7 and grid data to lane 3 -54.4 in the round's own estimate
     - not measured
     - -12.6 at FF before the round, 161 hold cells added
     - not run
     - not run
     - ``top_route_19.rst``
   * - T19
     - top
     - T18's tree; global routes timed with the wire capacitance measured on T17 (M6 0.243 fF/um)
     - global route stage (8 threads, 1 h 0 min), detailed route (1 h 40 min at 14 threads), final stage and GDS
       without the ECO; sign-off in parts
     - as T11
     - 135,723 (75% utilization, final stage's report)
     - -107.8 on the first global route; +0.7 after the repair; -52.5 routed and extracted (final stage's report
       and sign-off)
     - 0 on global routes; -437.3 routed
     - -2.2 on the first global route; +13.3 after the repair (3 hold cells); +17.8 at SS routed; sign-off -30.5
       at FF on 307 endpoints
     - 0
     - 5 router markers on M2 and M3, one of them a short to VDD (sign-off's routing and LVS fail on it); sign-off
       DRC passes
     - ``top_route_19.rst``
   * - T20
     - top
     - T19's routed database through the ECO stage (one round: port gates against the mean, setup sizing, hold with
       20 ps at the lanes' inputs)
     - the round's repairs (993 cells changed); the router stopped twice in its third pass on two pins without
       access point (DRT-1231), then routed every signal net from its guides (1 h 38 min at 14 threads); final
       stage and GDS; sign-off in parts without DRC
     - as T11
     - 135,786 (75% utilization, final stage's report)
     - -52.5 before the round; -17.0 after it, routed and extracted (stage's and final stage's report)
     - -24.7
     - -30.5 at FF before the round (307 endpoints), 854 delay cells at 629 endpoints; +8.2 at FF and +34.2 at SS
       after it (stage's report)
     - 0
     - 631 router markers, 327 of them on clock nets (281 against the rails); sign-off DRC not run
     - ``top_eco_20.rst``
   * - T21
     - top
     - T20's changed database (ECO round 1, before routing), two probes of the ECO's route with the global router's
       guides restored, by hand
     - probe 1 (incremental) stopped in its third pass on T20's two pins (DRT-1231); probe 2 (whole route) reached
       its third pass, 3,283 violations after two, when the machine was replaced
     - as T11
     - not reached
     - not reached
     - not reached
     - not reached
     - 0 (T19's global routes)
     - not reached
     - ``top_eco_21.rst``
   * - L7
     - lane
     - as L6c, synthesized again (25,907 cells at synthesis)
     - the whole flow from a clean checkout by ``make signoff`` (first attempt), ECO in two rounds: SIGNOFF PASS, 57 min
       from the start of make
     - 25,907
     - 16,445 (54% utilization, final stage's report)
     - +27.6 (sign-off)
     - 0
     - +7.4 at FF (sign-off)
     - 0
     - 12 router markers before the ECO, 0 after it; sign-off drc passes
     - ``clean_make_1.rst``
   * - T22
     - top
     - as T11, synthesized again
     - the whole flow from a clean checkout by ``make signoff`` (first attempt) on L7's views: detailed route with 0
       markers in 45.5 min at 12 threads; ECO round of 1,070 cells, whose incremental route stopped on DRT-1231 and
       whose whole route left 762 markers; final stage 3 h 54 min after the start; GDS and sign-off by hand with
       make's commands (a make race, see the record)
     - as T11
     - 135,690 (75% utilization, final stage's report)
     - -12.2 at global route, -44.6 routed, -24.5 after the ECO (stage's report)
     - -23.4 at global route
     - -21.0 at FF routed (308 endpoints); +9.5 at FF after the ECO
     - 0
     - 0 router markers after the first route; 762 after the ECO, none of them a violation in sign-off (routing,
       DRC on 378 windows and LVS pass); SIGNOFF FAIL on slack, electrical, clocks and record
     - ``clean_make_1.rst``
   * - T23
     - top
     - as T11 (T22's synthesis and placement)
     - by hand at 12 threads: tree with the builder's wide leaves centred, global route with the clock nets' own
       capacitance and sizing, detailed route, ECO round; its whole route stopped after three passes (2,410
       violations) to free memory
     - as T11
     - not reached
     - -34.7 at global route (merged estimate), -51.9 routed (ECO stage's report)
     - -727.4 at global route
     - -29.4 at FF routed (153 endpoints)
     - 0
     - 0 router markers after the first route (51 min); ECO route not finished
     - ``top_route_23.rst``
   * - T24
     - top
     - as T11 (T22's synthesis, placement, tree and repair)
     - by hand at 12 threads: global route with the clock nets' own capacitance and sizing, detailed route; ECO
       round started, not finished
     - as T11
     - not reached
     - -23.0 at global route (merged estimate), -24.6 routed (ECO stage's report)
     - -40.5 at global route
     - -24.5 at FF routed (120 endpoints)
     - 0
     - 0 router markers after the first route (69 min)
     - ``top_route_23.rst``
   * - L8
     - lane
     - cancel mask (``00d9018``)
     - the whole flow from a clean checkout by ``make signoff`` (second attempt), ECO in two rounds; sign-off
       failed on the record of L7's figures alone, and passed whole with ``--record`` on the same build
     - 26,232
     - 3,978.1 um2 of cells (sign-off)
     - +3.1 (sign-off, ``busy`` output), +31.3 inside
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 12 router markers before the ECO, 0 after it; sign-off drc passes
     - ``clean_make_2.rst``
   * - T25
     - top
     - cancel mask (``00d9018``)
     - the whole flow from a clean checkout by ``make signoff`` to the final database in 4 h 31 min, ECO in one
       round; whole sign-off by hand with make's command and ``--record``: SIGNOFF FAIL (slack, electrical, levels,
       and two pending rows no longer matched)
     - 50,676
     - 8,399.2 um2 of cells (sign-off)
     - +5.3 at global route (merged estimate), -36.2 routed, -90.1 after the ECO and in sign-off (97 endpoints)
     - 0 at global route, -3,908 in sign-off
     - +9.6 at FF in sign-off, none below 0 (-34.4 at FF routed before the ECO, 169 endpoints)
     - 0
     - 0 router markers after the first route (58 min) and after the ECO's whole route; sign-off routing, DRC and
       LVS pass
     - ``clean_make_2.rst``
   * - T26
     - top
     - cancel mask (``00d9018``; RTL of ``f8812ac``)
     - T25's synthesis and placement with the mended clock tree, global route and ECO (``7bbda4c``), by hand at 12
       threads, one ECO round; whole sign-off by hand with make's command and ``--record``: SIGNOFF FAIL (clocks,
       levels; slack and electrical open)
     - 50,676
     - 8,475.9 um2 of cells (sign-off)
     - -26.7 at global route (merged estimate), -48.9 routed, -26.3 after the ECO and in sign-off (19 endpoints)
     - -164.6 in sign-off
     - -10.5 at FF in sign-off, 3 endpoints
     - 0
     - 0 router markers after the first route (57 min) and after the ECO's whole route; sign-off routing, DRC and
       LVS pass
     - ``top_route_26.rst``
   * - T27
     - top
     - cancel mask (``00d9018``; RTL of ``f8812ac``)
     - T26 with a second ECO round (``ECO_START_ROUND=2``) and a leaf buffer for far clock sinks, by hand at 8
       threads; stopped after the ECO stage, no sign-off
     - 50,676
     - not measured
     - -22.5 after the ECO (stage's own report)
     - not measured
     - -16.7 at FF, 13 endpoints (stage's own report)
     - 0
     - 0 router markers after the round's whole route
     - ``top_route_26.rst``
   * - L9
     - lane
     - cancel mask (RTL of ``f8812ac``), flow of ``32ff941``
     - L8's flow again on a replaced machine, by ``make -j3 NUM_THREADS=12 top-place lane-signoff`` in a fresh
       clone; sign-off by make: SIGNOFF PASS, every figure equal to L8's
     - 26,211 (sign-off)
     - 3,978.1 um2 of cells (sign-off)
     - +3.1 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 after the ECO; sign-off drc passes
     - ``top_route_28.rst``
   * - T28
     - top
     - cancel mask (RTL of ``f8812ac``), flow of ``32ff941``
     - T25's synthesis and placement repeated by make; tree, repair and global route by make with the clock wire
       repeaters, detailed route and ECO by hand at 14 threads; the first ECO stopped on STA-2300, the second
       finished; final database, no sign-off
     - 50,676 (T25's synthesis)
     - not measured
     - -29.4 at global route (merged estimate), -38.1 routed before the ECO, -62.0 after it (stage's report)
     - -42.2 at global route
     - +9.6 at global route; -36.1 at FF routed before the ECO, -10.9 at FF after it, 4 endpoints
     - 0
     - 0 router markers after the first route (61 min) and after the ECO
     - ``top_route_28.rst``
   * - L10
     - lane
     - cancel mask (RTL of ``f8812ac``), flow of ``8727d56``
     - rebuilt by ``make -j3 NUM_THREADS=12 top-place lane-views``; sign-off by ``make lane-signoff``: SIGNOFF PASS,
       every figure equal to L9's
     - 26,211 (sign-off)
     - 3,978.1 um2 of cells (sign-off)
     - +3.1 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 after the ECO; sign-off drc passes
     - ``top_route_29.rst``
   * - T29
     - top
     - cancel mask (RTL of ``f8812ac``), flow of ``8727d56``
     - T25's synthesis and placement repeated by make; tree, repair, global route, detailed route and ECO by ``make
       -j2 NUM_THREADS=12 top-route``; the ECO's detailed route was running at landing, no sign-off
     - 50,676 (T25's synthesis)
     - not measured
     - -18.7 at global route (merged estimate), -46.8 routed before the ECO
     - -36.5 at global route
     - +12.9 at global route; -35.6 at FF routed before the ECO, 210 endpoints
     - 0
     - 0 router markers after the first route (2 h 3 min)
     - ``top_route_29.rst``
   * - L11
     - lane
     - cancel mask (RTL of ``f8812ac``), flow of ``f110a40``
     - rebuilt on a new machine by ``make -j3 NUM_THREADS=12 top-place lane-views``; sign-off by ``make
       lane-signoff``: SIGNOFF PASS, every figure equal to L10's
     - 26,211 (sign-off)
     - 3,978.1 um2 of cells (sign-off)
     - +3.1 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 after the ECO; sign-off drc passes
     - ``top_route_30.rst``
   * - T30
     - top
     - cancel mask (RTL of ``f8812ac``), flow of ``d72a3bd``
     - T25's synthesis and placement repeated by make; tree, repair and global route by ``make NUM_THREADS=14
       top-route``; the detailed route was running at landing, no sign-off
     - 50,683 (synthesis)
     - not measured
     - -17.3 at global route (merged estimate)
     - -38.7 at global route
     - +5.0 at global route
     - 0
     - not routed
     - ``top_route_30.rst``
