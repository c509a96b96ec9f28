# Edge validator

The edge validator is the block of a robot motion-planning accelerator that checks roadmap edges for collisions. It takes an edge (two 7-joint configurations and up to 32 samples) on a 256-bit AXI4-Stream port, computes the arm's link frames for every sample, places up to 128 collision spheres and looks each one up in a 32x32x32 grid of distances. It returns one result per edge (verdict, first colliding sample, least clearance) on a 64-bit AXI4-Stream port. The grid loads on a 128-bit stream, and the arm's model is written through AXI4-Lite. The block is built in ASAP7 for 1.0 GHz at the slow corner, as a top level and four hardened lane partitions with 87 SRAM macros.

![Placed lane](runs/images/lane_place.png)

**The design is not signed off.** It has reached placement at both levels of the trial netlist. See "Status" below.

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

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
| `doc/` | specification: plan, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the project's sign-off: only SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Python 3 and KLayout. The ASAP7 platform files are read where the flow installation keeps them (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench and mutants, the lane's flow through placement with its checks, the early sign-off of both levels and the floorplan check |
| `make lane-place`, `make top-place` | the flow of one level through placement |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench's runs on the RTL through `signoff run --only design,bench` |

Build results go to `build/`, which may be a link to a cache folder.
