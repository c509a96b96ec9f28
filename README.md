# Edge validator

The edge validator is the block of a robot motion-planning accelerator that checks roadmap edges for collisions. It takes an edge (two 7-joint configurations and up to 32 samples) on a 256-bit AXI4-Stream port, computes the arm's link frames for every sample, places up to 128 collision spheres and looks each one up in a 32x32x32 grid of distances. It returns one result per edge (verdict, first colliding sample, least clearance) on a 64-bit AXI4-Stream port. The grid loads on a 128-bit stream, and the arm's model is written through AXI4-Lite. The block is built in ASAP7 for 1.0 GHz at the slow corner, as a top level and four hardened lane partitions with 87 SRAM macros.

![Routed lane, run L5](runs/images/lane_route_l5.png)

**The design is not signed off.** The first clean `make signoff` (runs L7 and T22, from commit `327a571` on a fresh clone, record `clean_make_1.rst`) signed the lane off whole (SIGNOFF PASS) 57 minutes after it started, and brought the top to its final database in 3 h 54 min with its GDS, views and own checks. The top's first detailed route left no marker, but its ECO round's route stopped on a pin without access point (`DRT-1231`, the third time on the third run) and the whole route that followed left 762 markers, most of them in the channel above the lanes where the round's delay cells stand. Sign-off reads none of those markers as a violation: T22's whole sign-off passes routing, DRC and LVS, and ends `SIGNOFF FAIL` on setup (-24.5 ps at SS on 6 endpoints of the frame broadcast), 14 lane inputs over their slew limit, 2 clock pins 4.3 ps over 60 ps at TT, and the stale figures of `runs/signoff.csv`. See "Status" below.

Since then the global route stage times the clock nets with their own wire capacitance (T22's clock nets extract at about 0.15 fF/um on M6, the broadcast's buses at 0.24) and sizes the worst paths after its repair. On T22's tree (run T24, by hand, record `top_route_23.rst`) the routed top reads -24.6 ps of setup before any ECO, against -44.6 ps on T22, with 120 hold endpoints below zero against 308. T24's ECO round has not been routed, T24 has no sign-off, and the next clean `make signoff` has not been made.

## Targets and results

Figures come from the runs in `runs/` (SS with 5% derates, 10% on the memories, and 30 ps of uncertainty) and from sign-off's function checks on the RTL. Memory timing rests on the typical-only SRAM views, so every slack, power and drop figure here is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, WNS >= 0 | lane met at sign-off in both modes (+33.0 ps at SS); lane +27.6 ps at SS in sign-off on L7 (clean make); top -17.0 ps (TNS -24.7 ps) on 2 endpoints of the frame broadcast to lane 0 in sign-off on run T20, whose routing is not clean (T19 without the ECO -52.5 ps), and -24.5 ps on 6 endpoints on T22 (clean make, routing not clean) | runs L6, L7, T20, T19, T22 |
| Hold | WNS >= 0 at FF | lane +8.0 ps at FF at sign-off; top on run T20 in sign-off +11.7 ps at FF (functional) and +7.9 ps (shift), every corner passing (T19 without the ECO -30.5 ps at FF) | runs L6, T20, T19 |
| Throughput | 16 cycles a pose at one sphere a cycle (lock: at most 16) | 16.000 cycles a pose at one sphere a cycle | bench `workload` |
| Lane cells | 25,000 planned, lock 50,000 | 26,005 at synthesis, 30,219 in the final netlist with scan, tree and hold buffers | runs L3, L5 |
| Top cells | 18,000 planned, lock 36,000 (limit 54,000) | 52,508 at synthesis, of which 47,580 logic | run T2 |
| Partition utilization | about 52%, 1:1.2 | 53% placed, 54% after the tree, 161.2 x 193.3 um | run L5 |
| Top channels | at most 12 um | 11.988 um | floorplan of runs L3 to T10 |
| SLVT share | at most 28% | top 13.7%, each lane 10.0%, block 11.3% (run T20 with run L6's lane); top 14.0%, each lane 9.0%, block 10.7% (T22 with L7) | `slvt-share` on runs T20 and L6, T22 and L7 |
| Clock insertion, skew | 595 ps (`clk`), 715 ps (`cfg_clk`), 100 ps | flat on the routed runs T20 and L6: at SS 595.0 ps on `clk` with 114.3 ps of skew, at TT 458.5 and 95.6 ps, at FF 381.8 and 95.1 ps; `cfg_clk` 546.6 ps with 60.6 ps at SS (estimates; T19 615.8 and 142.5 ps at SS; T22 with L7 609.3 and 134.9 ps at SS, TT 469.8 and 109.9 ps, FF 395.4 and 105.5 ps, `cfg_clk` 565.0 and 23.6 ps). Sign-off's clocks check passes on T20 (port skew 33.8 ps against 50) | `clock-insertion` and sign-off `clocks` on T20, T22 |
| I/O budgets | 400, 550, 450 ps, 1.0 ns | in the SDC with `at_mean_arrival` | run T3 |
| Idle and one-lane power | 15% and 40% of full load | 4.3% and 23.6% of 61.87 mW (standard cells at TT on run T12's final netlists and parasitics without its ECO, with run L6's lane, estimate; T11 4.2% and 23.5% of 61.62 mW), no memory enabled when idle, and only lane 0's and the top's (24) with one lane busy; on T22 and L7 (clean make) 4.4% and 24.0% of 62.24 mW of cells, with 40.88 mW of memories at full load (estimate) | `power-figures` on runs T12 and L6, T22 and L7 |
| Static IR drop | 3% at 1.25 x full load (2.25% top, 0.75% lane) | own maps at 1.25 x full load, lane 0.426% (VDD) and 0.408% (VSS) on run L6, top 0.900% and 0.874% on run T12 without its ECO (0.899% and 0.873% on T11). Sign-off at full load (limits 1.8% and 0.6%), lane 0.34% and 0.32% at 103.4 mW on run L6, top 0.860% and 0.827% at 150.9 mW on run T19 (T11 0.860% and 0.826% at 150.6 mW) with each lane at the specification's full load. Own maps on the clean make run: lane 0.426% and 0.408% (L7), top 0.898% and 0.859% (T22). All estimates | `ir-lane`, `ir-top` on runs L6 and T12, L7 and T22, sign-off `ir` on L6 and T19 |
| Layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | set in the flow and held by the floorplan check, lane routed on M2 to M6, top on M2 to M7, nothing on M8 or M9 | runs L6, T10 |
| Scan | full scan, 20 chains | every flop a scan flop, 4 chains in each lane and 4 at the top, all shifting on the final netlists | `scan_shift` on runs L6 and T11 |
| Testbench | self-checking, 12 runs at most, 40 s | 11 runs, all pass, 14 to 16 s in sign-off | sign-off `bench` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels, one exclusion | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 18 of 20 | sign-off `mutants` |

## Status

**The design is not signed off.** The lane signs off whole from a clean checkout by make (run L7, SIGNOFF PASS), as it did by hand in runs L6, L6b and L6c. No whole sign-off run of the top has passed. T22 was signed off whole from make's clean run (see the integration notes, section Sign-off status, for the earlier runs in parts).

The RTL is frozen at commit `6cbf0df`. A later RTL change names its reason (a report, a review or a failing test) in its commit. The changes since are the grid loader's gate enable and the start of every assertion after its module's first reset, which gate-level runs from random starts needed (run record of T12).

Outlines at the 52% utilization target, for the limits:

| Level | Die (um) | Core (um) | Placement at the top |
|---|---|---|---|
| `lane` | 161.244 x 193.32 | 1.08 to 160.164 x 1.08 to 192.24 | `u_lane0` to `u_lane3` at x = 6.048 + 173.232 k, y = 4.32, R0 |
| `edge_validator` | 693.036 x 263.52 | 1.08 to 691.956 x 1.08 to 262.44 | strip for the top's logic from y = 209.64 to the core's top |

Closed so far:

- the lane's whole sign-off (run L6, SIGNOFF PASS), and from a clean checkout by `make signoff` (run L7, SIGNOFF PASS),
- the specification and review table, the reference model, the full-size RTL of both levels, the testbench with full line and branch coverage, and constraints for both modes at both levels,
- scan insertion and stitching, each level's own clock tree, routing to GDS at both levels, and the top's bump mesh,
- the project's own checks, each with a failing case (floorplan and placement checks, scan shift simulation, flat timing, clock insertion and skew, SLVT share, the three power figures with the memory enable checks, IR maps, and the four-state simulation). The SLVT share, the scan shift of every chain and the four-state simulation pass on runs T11 and L6, and again on T19 with L6, the power figures and both IR maps on runs T11 and L6.

CI runs sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation, the lane's flow through placement with its checks, the early sign-off of both levels, and the failing cases of the floorplan and placement checks.

Open, each with its row in the sign-off pending list:

- Top routing, which has no pending row since T22's sign-off passes it. T19's router stopped after five passes with three M3 markers, one of them a short to VDD. T20's ECO round changed 993 cells, and its detailed route stopped twice in the third pass on two pins of unchanged cells without access points (`DRT-1231`). The stage then routed every signal net from its guides, which left 631 markers, 327 of them on clock nets. The cause is not found (record of run T20). T22's first route left no marker; its ECO round (1,070 cells) stopped the same way on a third pin, and the whole route left 762 markers, 608 of them between y = 200 and 240 um, where 722 of the round's 938 delay cells stand in the channel above the lanes. Sign-off's routing check finds no open, short or rule violation among them, and its LVS and DRC (378 windows) pass (record of the clean make run), so the routing row is gone from the pending list.
- Top setup. T19 misses by 52.5 ps on 22 endpoints of the frame broadcast to lane 0. T20's setup sizing takes it to -17.0 ps in the final stage's report (TNS -24.7 ps). Earlier runs lost setup between the global routes and the routed database because the platform's wire capacitance was too light on the broadcast's M6 buses. The global routes now use the capacitance measured on the top's own extraction (record of run T19). T22 reads -12.2 ps at global route, -44.6 ps routed and -24.5 ps after the ECO, the sign-off figure too (6 endpoints, frame_data[104] into lane 0). T24, with the clock nets' own capacitance on the global routes, reads -23.0 ps there (merged estimate) and -24.6 ps routed before its ECO (record of runs T23 and T24).
- Top hold. T19 misses by 30.5 ps at FF on 307 endpoints, the broadcast registers and scan inputs into lanes 0 and 1, whose clock pins the routed trunk reaches late at FF (229.5 ps of slew at the trunk's west buffer). T20's delay cells at the lanes' inputs leave no endpoint below zero in the ECO stage's report (+8.2 ps at FF), and T22's too (+9.5 ps at FF; hold passes in its sign-off).
- Top clocks. Sign-off's clocks check passes on T20 (port skew 33.8 ps at SS against 50; T19 57.4 ps), since the ECO stage now pads the edge port's gates against sign-off's own measure. The flat insertion skew on `clk` still misses at SS (see the table). On T22 the check fails on 2 of 6,252 clock pins at 64.3 ps of slew at TT against 60 (the ECO mends the top's clock pins by sizing only); port skew passes. The leaves of the kinematics engine's largest gate keep most registers near their `BUFx24` and a few about 90 um away; moving the leaf buffers to the middle of their registers (run T23) or to their sinks' mean position (T24's ECO) did not mend them, so the far registers need a leaf of their own.
- Electrical. T20 has 17 lane inputs over the lanes' 100 ps slew limit at SS behind the ECO's delay cells, worst 137.1 ps (T19: 14 pins, worst 338.5 ps against 320 ps). T22 has 14 pins over at SS in sign-off, worst `u_lane0/grid_write_data[105]` at 140.2 ps.
- Flat timing. On T20 with L6, setup misses by 17.0 ps at SS on the broadcast, and hold passes at every corner in both modes (T19: -33.2 ps at FF). On T22 with L7, setup misses by 24.5 ps at SS (TNS -302.8 ps) and hold passes at every corner in both modes. Flat insertion on `clk` is 609.3 ps with 134.9 ps of skew at SS, and the skew also misses at TT (109.9 ps) and FF (105.5 ps).
- Sign-off's record: the top's figures in `runs/signoff.csv` are an early run's, and only a whole sign-off with `--record` rewrites them; T22's was make's, without it.
- Mutant survivors that no port shows are listed in the plan's Verification section.

The run records of runs T9 and T10, of runs T11 and T12, of T12's ECO and run T13, of T12's one-round ECO and run T14, of runs T15 to T18, of runs T19, T20 and T21, of the clean make run (L7, T22) and of runs T23 and T24 give the causes and what was not done.

Release 1.0 has not been made. The first clean `make signoff` from a fresh checkout has been run (record `clean_make_1.rst`): on this machine the lane took 57 minutes to SIGNOFF PASS and the top 3 h 54 min to its final database, 1 h 24 min of it in the ECO stage, whose incremental route stops on `DRT-1231` and is then routed whole. A make race stopped the top's GDS in that run (fixed since), so the GDS, its check and the top's sign-off were run by hand with make's own commands. The top does not sign off, so the run is no release.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tests/cases/` | test inputs written by the project (generated, with their generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with per-level settings |
| `scripts/` | the project's own checks beyond sign-off |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification: plan, interface, integration notes, design review, constraints and flow |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the project's sign-off: only SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3, Tcl and KLayout. The ASAP7 platform files are read where the flow installation keeps them (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the four-state simulation, the lane's flow through placement with its checks and failing cases, and the early sign-off of both levels |
| `make lane-place`, `make top-place` | the flow of one level through placement |
| `make lane-route`, `make top-route` | the flow of one level to GDS |
| `make views` (`lane-views`, `top-views`) | the hand-off views of both levels in `build/views/`: LEF, Liberty and SPEF at three corners, netlist, GDS and the SDC of each mode, with the GDS check |
| `make signoff` | every level from the committed files, `signoff run` on the lane and then the top, and the own checks (hours; use `-k`) |
| `make cases` | regenerates `tests/cases/` from the reference model (`python3 model/make_cases.py tests/cases`) |

Build results go to `build/`, which may be a link to a cache folder.
