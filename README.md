# Edge validator

The edge validator is the block of a robot motion-planning accelerator that checks roadmap edges for collisions. It takes an edge (two 7-joint configurations and up to 32 samples) on a 256-bit AXI4-Stream port, computes the arm's link frames for every sample, places up to 128 collision spheres and looks each one up in a 32x32x32 grid of distances. It returns one result per edge (verdict, first colliding sample, least clearance) on a 64-bit AXI4-Stream port. The grid loads on a 128-bit stream, and the arm's model is written through AXI4-Lite. The block is built in ASAP7 for 1.0 GHz at the slow corner, as a top level and four hardened lane partitions with 87 SRAM macros.

![Routed lane, run L5](runs/images/lane_route_l5.png)

**The design is not signed off.** The lane signs off whole (run L6, SIGNOFF PASS). The top is routed to GDS on its own clock tree (run T10), after the sine table moved out of the middle of the strip, which removed the global-route overflow of runs T5 to T8. Its timing and clock insertion still miss after routing. See "Status" below.

## Targets and results

Figures come from the runs in `runs/` (SS with 5% derates, 10% on the memories, and 30 ps of uncertainty) and from sign-off's function checks on the RTL. Memory timing rests on the typical-only SRAM views, so every slack, power and drop figure here is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, WNS >= 0 | lane met at sign-off in both modes (+33.0 ps at SS); top -171.3 ps routed (run T10's final report and flat timing) | runs L6, T10 |
| Hold | WNS >= 0 at FF | lane +8.0 ps at FF at sign-off; top -59.9 ps at SS and -57.4 ps at FF in flat timing of the routed runs T10 and L6 | runs L6, T10 |
| Throughput | 16 cycles a pose at one sphere a cycle (lock: at most 16) | 16.000 cycles a pose at one sphere a cycle | bench `workload` |
| Lane cells | 25,000 planned, lock 50,000 | 26,005 at synthesis; 30,219 in the final netlist with scan, tree and hold buffers | runs L3, L5 |
| Top cells | 18,000 planned, lock 36,000 (limit 54,000) | 52,508 at synthesis, of which 47,580 logic | run T2 |
| Partition utilization | about 52%, 1:1.2 | 53% placed, 54% after the tree, 161.2 x 193.3 um | run L5 |
| Top channels | at most 12 um | 11.988 um | floorplan of runs L3 to T4 |
| SLVT share | at most 28% | top 13.7%, each lane 8.8%, block 10.2% | `slvt-share` on runs T4 and L4 |
| Clock insertion, skew | 595 ps (`clk`), 715 ps (`cfg_clk`), 100 ps | flat at SS on the routed runs T10 and L6: 608.5 ps on `clk` with 181.1 ps of skew, 550.1 ps on `cfg_clk`; T10's tree stage gave 591.9 ps and 98.5 ps (estimate) | `clock-insertion` |
| I/O budgets | 400, 550, 450 ps, 1.0 ns | in the SDC with `at_mean_arrival` | run T3 |
| Idle and one-lane power | 15% and 40% of full load | 4.9% and 26.9% of 67.2 mW (standard cells at TT, final netlists and parasitics); no memory enabled when idle, only lane 0's and the top's with one lane busy | `power-figures` on runs T4 and L4 |
| Static IR drop | 3% at 1.25 x full load (2.25% top, 0.75% lane) | own maps: top 5.29% (VDD) and 3.00% (VSS), lane 1.24% and 1.65% on run L4's grid; sign-off on run T4's top 19.08% on VDD at the workload's steady 438.8 mW, of which the new M8 and M9 meshes leave 2.31% and 2.42% in a solve with sign-off's model on T4's routed top (estimate, not yet a sign-off run); sign-off on run L5's lane 0.34% and 0.32% at 103.4 mW | `ir-top`, `ir-lane` on runs T4 and L4; sign-off `ir`; `runs/top_power_grid.rst` |
| Layers | lane M1-M6, top M1-M7, M8-M9 power | set in the flow and held by the floorplan check; lane routed on M2-M6, top on M2-M7 | runs L5, T4 |
| Scan | full scan, 20 chains | every flop a scan flop; 4 chains in each lane and 4 at the top, all shifting on the final netlists | `scan_shift` on runs L5 and T10 |
| Testbench | self-checking, 12 runs at most, 40 s | 11 runs, all pass, 12 to 14 s in sign-off | sign-off `bench` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels, one exclusion | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20; lane 29 of 30 and 18 of 20 | sign-off `mutants` |

## Status

RTL freeze: the RTL is frozen at commit `6cbf0df`. A later RTL change names its reason (a report, a review or a failing test) in its commit. The one change since is the grid loader's gate enable (run T10's report).

Outlines at the 52% utilization target, for the limits:

| Level | Die (um) | Core (um) | Placement at the top |
|---|---|---|---|
| `lane` | 161.244 x 193.32 | 1.08 to 160.164 x 1.08 to 192.24 | `u_lane0` to `u_lane3` at x = 6.048 + 173.232 k, y = 4.32, R0 |
| `edge_validator` | 693.036 x 263.52 | 1.08 to 691.956 x 1.08 to 262.44 | strip for the top's logic from y = 209.64 to the core's top |

Closed so far: the lane's whole sign-off (run L6, SIGNOFF PASS with the committed configuration), the specification and review table, the reference model, the full-size RTL of both levels, the testbench with full line and branch coverage, constraints for both modes at both levels, scan insertion and stitching, each level's own clock tree, routing to GDS at both levels with whole sign-off runs, the top's bump mesh, and the project's own checks: floorplan and placement checks, scan shift simulation, flat timing, clock insertion and skew, SLVT share, the three power figures with the memory enable checks, IR maps, and the four-state simulation, each with a failing case. CI runs sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation, the lane's flow through placement with its checks, the early sign-off of both levels, and the failing cases of the floorplan and placement checks.

Open:

- The top (run T10) is routed to GDS on its own tree with L6's lane, with one router marker (an M2 short). Its final report and the flat timing miss setup by 171.3 ps on the frame broadcast to lane 0 and hold by up to 59.9 ps. The flat insertion on the routed levels is 608.5 ps with 181.1 ps of skew, against 591.9 ps and 98.5 ps at the tree stage, because the lanes' clock pins came out 34 ps apart and the sine table's clock pin 117 ps early after routing (`runs/top_route_9.rst`). Sign-off on T10 ran in parts (see that record); it is not a whole run.
- The grid loader's gate took its enable from the `s_grid_tvalid` port, which no layout can time against the 550 ps budget. The RTL now enables it from the open port's registers; the next top run (T11) is the first to carry it.
- The top's power and IR figures on the new grid, and the own power figures and IR maps on final netlists, are still to be taken on a routed top that meets timing.
- Mutant survivors that no port shows are listed in the plan's Verification section.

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
