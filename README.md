# Edge validator

The edge validator is the block of a robot motion-planning accelerator that checks roadmap edges for collisions. It takes an edge (two 7-joint configurations and up to 32 samples) on a 256-bit AXI4-Stream port, computes the arm's link frames for every sample, places up to 128 collision spheres and looks each one up in a 32x32x32 grid of distances. It returns one result per edge (verdict, first colliding sample, least clearance) on a 64-bit AXI4-Stream port. The grid loads on a 128-bit stream, and the arm's model is written through AXI4-Lite. The block is built in ASAP7 for 1.0 GHz at the slow corner, as a top level and four hardened lane partitions with 87 SRAM macros.

![Placed lane, run L3](runs/images/lane_place_r3.png)

**The design is not signed off.** Both levels reach placement at full size; the clock tree, routing, GDS and the whole sign-off runs are still to come. See "Status" below.

## Targets and results

Figures come from the runs in `runs/` (placement, ideal clocks, SS with 5% derates, 10% on the memories, and 30 ps of uncertainty) and from sign-off's function checks on the RTL. Memory timing rests on the typical-only SRAM views, so every slack here is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, WNS >= 0 | lane +86.1 ps placed; top -22.6 ps placed (one endpoint) | runs L3, T2 |
| Throughput | 8 cycles a pose (16 at one sphere a cycle) | 16.000 cycles a pose at one sphere a cycle | bench `workload` |
| Lane cells | 25,000 planned, lock 50,000 | 26,005 (one sphere a cycle); 51,601 at two | runs L3, L2 |
| Top cells | 18,000 planned, lock 36,000 (limit 54,000) | 52,508, of which 47,580 logic | run T2 |
| Partition utilization | about 52%, 1:1.2 | 52%, 161.2 x 193.3 um | run L3 |
| Top channels | at most 12 um | 11.988 um | run L3 floorplan |
| SLVT share | at most 28% | lane 11.1%, top 23.9% | runs L2, T1 |
| Clock insertion, skew | 595 ps (`clk`), 715 ps (`cfg_clk`), 100 ps | not built | |
| I/O budgets | 400, 550, 450 ps, 1.0 ns | in the SDC with `at_mean_arrival`; no port path among the failing ones | run T2 |
| Idle and one-lane power | 15% and 40% of full load | not measured | |
| Static IR drop | 3% at 1.25 x full load (1.8% top, 0.6% lane at 1.0 x) | not measured | |
| Layers | lane M1-M6, top M1-M7, M8-M9 power | set in the flow and held by the floorplan check; not routed | |
| Scan | full scan, 20 chains | not inserted | |
| Testbench | self-checking, 12 runs at most, 40 s | 11 runs, all pass, 10.4 s | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` |

## Status

Closed so far: the specification and review table, the reference model, the full-size RTL of both levels, the testbench, constraints for both modes at both levels, and the flow through placement with its floorplan, power grid and placement checks. CI runs sign-off's lock, design, bench and mutant checks, the lane's flow through placement with its checks, the early sign-off of both levels, and the floorplan check with its failing case.

Open:

- The lane is built at one sphere a cycle, the value whose size comes nearest the plan's 25,000 cells. The locked throughput goal of 8 cycles a pose then stays open at 16, which the requirements give for one sphere a cycle (`signoff/pending`).
- Placed timing at the top misses by 22.6 ps on one endpoint, the edge queue's occupancy count behind the queue macro's read data (run T2). The lane meets with +86.1 ps (run L3). Neither has a clock tree yet.
- The top's placement check fails on the sixteen lane `scan_out` pins, which the lane ties low until scan is inserted, so its timing model has no arc to them.
- Scan insertion, the clock trees, routing, GDS, the hand-off views, the whole `signoff` runs, the project's own scripts (flat timing, insertion and skew, SLVT share, power figures, IR maps, scan shift and four-state simulation) and coverage are not done. `signoff/pending` lists each check with its reason.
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

The project needs these installed tools: `signoff` (the sign-off command, which is the project's sign-off: only SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Python 3 and KLayout. The ASAP7 platform files are read where the flow installation keeps them (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench and mutants, the lane's flow through placement with its checks, the early sign-off of both levels and the floorplan check |
| `make lane-place`, `make top-place` | the flow of one level through placement |
| `make cases` | regenerates `tests/cases/` from the reference model (`python3 model/make_cases.py tests/cases`) |

Build results go to `build/`, which may be a link to a cache folder.
