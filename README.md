# Edge validator

The edge validator is the block of a robot motion-planning accelerator that checks roadmap edges for collisions. It takes an edge (two 7-joint configurations and up to 32 samples) on a 256-bit AXI4-Stream port, computes the arm's link frames for every sample, places up to 128 collision spheres and looks each one up in a 32x32x32 grid of distances. It returns one result per edge (verdict, first colliding sample, least clearance) on a 64-bit AXI4-Stream port. The grid loads on a 128-bit stream, and the arm's model is written through AXI4-Lite. The block is built in ASAP7 for 1.0 GHz at the slow corner, as a top level and four hardened lane partitions with 87 SRAM macros.

![Routed lane, run L8](runs/images/lane_route_l8.png)

**The design is not signed off.** The current layout is runs L8 (lane) and T26 (top). L8 was built by a clean `make signoff` of commit `00d9018` on a fresh clone (record `clean_make_2.rst`). That commit makes the result collector cancel every colliding edge in the cycle after its record reaches the top, through a 16-bit cancel mask to the lanes, the engine and the scheduler, so that collisions of several edges close together stop every lane within the seven cycles that the requirements fix. The lane signs off whole (SIGNOFF PASS, figures recorded). T26 is the top laid out again from the same synthesis and placement with the mended clock tree, global route and ECO of commit `7bbda4c`, by hand with make's stage commands (record `top_route_26.rst`). Its whole sign-off, by hand with make's command and `--record`, ends `SIGNOFF FAIL` with 25 checks passing, routing, DRC, LVS and IR among them: open on setup (-26.3 ps at SS), hold (-10.5 ps at FF) and slew, failing on clock pin slew (66.7 ps at TT against 60) and on the lane's report, which is older than the top's RTL change of `f8812ac`. The flow on main differs from T26's in the top's global route and ECO stages (repeaters on long clock wires, `flow/edge_validator/clock_wires.tcl`, each unit of a clock branch padded to its latest leaf with its earlier leaves padded up to the target, and hold delay cells put first on the input of the hold path with the most setup, where that is wider than at the pin). Its runs T28, T29 and T30 (records `top_route_28.rst`, `top_route_29.rst` and `top_route_30.rst`, flows of `32ff941`, `8727d56` and `d72a3bd`) have no sign-off, so T26 stays the layout of record and needs the flow of commit `2bca9a2`. The lane's sign-off by make on the current RTL passes with L8's figures (runs L9 to L11).

The bench's step for the case (`719d026`) and the top's cancel check written lane by lane for Icarus (`f8812ac`), with which the top's synthesis gives exactly T25's netlist, change no layout. The figures of earlier layouts (runs L7, T22, T25 and before) are in their run records.

## Targets and results

Figures come from runs L8 and T26 unless named (SS with 5% derates, 10% on the memories, and 30 ps of uncertainty) and from sign-off's function checks on the RTL. Memory timing rests on the typical-only SRAM views, so every slack, power and drop figure here is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, WNS >= 0 | lane +3.1 ps at sign-off (its `busy` output), +31.3 ps inside; top -26.3 ps at sign-off on 19 endpoints (TNS -164.6 ps), the grid beat into lane 3, flat -22.9 ps (TNS -86.7 ps) (T25: -90.1 ps; T22: -24.5 ps) | sign-off on L8 and T26, `flat-timing` |
| Hold | WNS >= 0 at FF | lane +5.4 ps at sign-off; top -10.5 ps at FF at sign-off on 3 endpoints into the sine table's address (both modes), SS and TT passing; flat -10.5 ps at FF, SS, TT and shift mode passing (T25: +9.6 ps) | sign-off on L8 and T26, `flat-timing` |
| Throughput | 16 cycles a pose at one sphere a cycle (lock: at most 16) | 16.000 cycles a pose at one sphere a cycle | bench `workload` |
| Lane cells | 25,000 planned, lock 50,000 | 26,232 at synthesis | run L8 |
| Top cells | 18,000 planned, lock 36,000 (limit 54,000) | 50,683 at synthesis | runs T25 and T26 |
| Partition utilization | about 52%, 1:1.2 | 161.2 x 193.3 um, 53% placed in run L5, the same outline since | run L5 |
| Top channels | at most 12 um | 11.988 um | floorplan of runs L3 to T26 |
| SLVT share | at most 28% | top 13.3%, each lane 9.6%, block 10.9% (run T26) | `slvt-share` |
| Clock insertion, skew | 595 ps (`clk`), 715 ps (`cfg_clk`), 100 ps | flat on `clk`: 630.1 ps with 103.2 ps of skew at SS, 475.2 and 83.2 ps at TT, 386.6 and 72.0 ps at FF; `cfg_clk` 581.4 ps with 13.8 ps at SS (T25: 631.3 and 150.0 ps at SS; T22: 609.3 and 134.9 ps). Sign-off's clocks check: fails on clock pin slew, 66.7 ps at TT against 60 on five registers (T25: 59.2 ps); port skew 46.7 ps at SS against 50 (T25: 44.9 ps) | `clock-insertion`, sign-off `clocks` |
| I/O budgets | 400, 550, 450 ps, 1.0 ns | in the SDC with `at_mean_arrival` | run T3 |
| Idle and one-lane power | 15% and 40% of full load | 4.3% and 26.2% of 63.93 mW of cells at TT (estimate, run T26; T25: 4.1% and 25.9% of 63.67 mW), 24 memories enabled with one lane busy; 40.88 mW of memories at full load | `power-figures` |
| Static IR drop | 3% at 1.25 x full load (2.25% top, 0.75% lane) | own maps at 1.25 x full load: lane 0.426% (VDD) and 0.458% (VSS), top 0.902% and 0.878% (run T26); sign-off at full load (limits 1.8% and 0.6%): lane 0.338% and 0.366% at 103.9 mW, top 0.861% and 0.828% at 151.1 mW (run T26) with each lane at the specification's full load. All estimates | `ir-lane`, `ir-top`, sign-off `ir` |
| Layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | set in the flow and held by the floorplan check | floorplan check |
| Scan | full scan, 20 chains | every flop a scan flop, 4 chains in each lane (787 cycles) and 4 at the top (1,662 cycles), all shifting on the final netlists | `scan_shift` |
| Testbench | self-checking, 12 runs at most, 40 s | 11 runs, all pass | sign-off `bench` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels, one exclusion | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, lane 28 of 30 and 17 of 20 | sign-off `mutants` |

## Status

**The design is not signed off.** The lane signs off whole from a clean checkout by make (run L7; run L8 passed every check but the record of L7's figures, and passes whole with its own figures recorded). No whole sign-off run of the top has passed. T26's was run by hand with make's command and `--record` on a build made by hand with make's stage commands.

The RTL is frozen at commit `6cbf0df`. A later RTL change names its reason (a report, a review or a failing test) in its commit. The changes since are the grid loader's gate enable and the start of every assertion after its module's first reset, which gate-level runs from random starts needed (run record of T12), and the cancel mask (`00d9018`, review table R-6), with its check rewritten for Icarus (`f8812ac`).

Outlines at the 52% utilization target, for the limits:

| Level | Die (um) | Core (um) | Placement at the top |
|---|---|---|---|
| `lane` | 161.244 x 193.32 | 1.08 to 160.164 x 1.08 to 192.24 | `u_lane0` to `u_lane3` at x = 6.048 + 173.232 k, y = 4.32, R0 |
| `edge_validator` | 693.036 x 263.52 | 1.08 to 691.956 x 1.08 to 262.44 | strip for the top's logic from y = 209.64 to the core's top |

Closed so far:

- the lane's whole sign-off from a clean checkout by `make signoff` (runs L7 and L8, SIGNOFF PASS),
- the specification and review table, the reference model, the full-size RTL of both levels, the testbench with full line and branch coverage, and constraints for both modes at both levels,
- scan insertion and stitching, each level's own clock tree, routing to GDS at both levels, and the top's bump mesh,
- the project's own checks, each with a failing case (floorplan and placement checks, scan shift simulation, flat timing, clock insertion and skew, SLVT share, the three power figures with the memory enable checks, IR maps, the four-state simulation, and the testbench at two spheres a cycle).

CI runs sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation, the testbench with the lanes at two spheres a cycle, the lane's flow through placement with its checks, the early sign-off of both levels, and the failing cases of the floorplan and placement checks.

Open, each with its row in the sign-off pending list:

- Top setup and hold. T26 reads -26.7 ps on the global routes (merged estimate), -48.9 ps routed before its ECO, -13.9 ps on the ECO's sizing and -26.3 ps after the round's whole route of the signal nets, on 19 endpoints in sign-off, the grid beat into lane 3 (record `top_route_26.rst`). The grid loader's beat gate now stands at the mean clock arrival, as port skew needs, and the ECO no longer pads a gate whose registers launch inside the block; the beat's wire across the strip to lane 3 is what is left. Hold misses by 10.5 ps at FF on 3 endpoints into the sine table's address. That path runs from the configuration clock's `memory_write_index` register to the sine table, whose clock is 60 ps later behind the east memories' branch pads and which asks for 50 ps of hold. A delay cell at the pin is taken back because it breaks the setup of the functional read address into the same pin (run T29's ECO log), while the configuration path's own input `_56421_/A1` has 625 ps of setup. The ECO on main now puts the cell there first; on T29's routed database its hold step alone, in a scratch session, left the sine table's address at +1.7 ps or more with its setup kept, but no ECO with its route has run it. A second ECO round (run T27) gained setup (-22.5 ps) and lost hold (-16.7 ps on 13 endpoints) and clock pin slew, so the top keeps one round.
- Clock pin slew. Five registers of the kinematics engine at the far end of a `BUFx24` leaf reach 66.7 ps at TT against sign-off's 60 ps. That leaf (`clkbuf_leaf_20__47445_`) is a builder cluster of 20 registers spanning 124 um, against the 30 um cluster diameter. On run T29 the far registers' copy of the leaf brought every clock pin to 51.5 ps at SS and 46.3 ps at TT before the ECO.
- Electrical. 5 pins over the slew limit at SS, the worst two lane 0 inputs (`u_lane0/frame_data[186]` at 113.3 ps, `u_lane0/frame_data[175]` at 108.0 ps against the lane views' 100 ps; T25: 10 pins, worst 115.4 ps).
- Flat timing and insertion. Setup -22.9 ps at SS (TNS -86.7 ps), hold -10.5 ps at FF. Flat insertion on `clk` is 630.1 ps at SS against 595 ps (T22: 609.3 ps), set by the kinematics engine's leaf `clkbuf_leaf_15__47443_`, whose parent's wire gives it 123.3 ps of slew. T26's flow padded each unit gate until the mean of its registers met the target, so a gate's late leaves stayed above it (40 to 55 ps over the top's mean on T29's routed database). The global route stage on main pads each unit to its latest leaf and its earlier leaves up to the target, and on T30's global routes no unit's latest leaf read over 600.1 ps before the stage's second pass (estimate), but no routed figure of that flow exists yet. On T26 the skew passes at TT (83.2 ps) and FF (72.0 ps) and misses at SS (103.2 ps against 100).
- Power. Sign-off reads 151.08 mW at TT against T25's 150.83 mW, and the own figures 4.3% idle and 26.2% with one lane against T25's 4.1% and 25.9% (budgets 15% and 40%): the clock tree's added pads and repeaters cost about 0.3 mW.
- The loss between the global routes' estimate and the extraction (22 ps of setup on T26, about 40 ps on T25) is not traced.
- Mutant survivors that no port shows are listed in the plan's Verification section.

The run records of runs T9 and T10, of runs T11 and T12, of T12's ECO and run T13, of T12's one-round ECO and run T14, of runs T15 to T18, of runs T19, T20 and T21, of the first clean make run (L7, T22), of runs T23 and T24, of the second clean make run (L8, T25), of runs T26 and T27, of run T28, of runs L10 and T29, and of runs L11 and T30 give the causes and what was not done.

Release 1.0 has not been made. The second clean `make signoff` took 4 h 31 min from the start to the top's final database on this machine. The top does not sign off, so the run is no release.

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
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the four-state simulation, the testbench at two spheres a cycle, the lane's flow through placement with its checks and failing cases, and the early sign-off of both levels |
| `make lane-place`, `make top-place` | the flow of one level through placement |
| `make lane-route`, `make top-route` | the flow of one level to GDS |
| `make views` (`lane-views`, `top-views`) | the hand-off views of both levels in `build/views/`: LEF, Liberty and SPEF at three corners, netlist, GDS and the SDC of each mode, with the GDS check |
| `make signoff` | every level from the committed files, `signoff run` on the lane and then the top, and the own checks (hours; use `-k`) |
| `make cases` | regenerates `tests/cases/` from the reference model (`python3 model/make_cases.py tests/cases`) |

Build results go to `build/`, which may be a link to a cache folder.
