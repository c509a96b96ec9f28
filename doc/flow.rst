Constraints and flow to placement
=================================

Constraints
-----------

Each level has one SDC for each mode, in ``constraints/``. Times are in ps and loads in fF, as in the ASAP7 Liberty files. Every clock has 30 ps of setup and 10 ps of hold uncertainty. Cells and nets take a 5% derate early and late, and the memories, which have a typical view only, take 10% on their cell delays.

Functional mode runs ``clk`` at 1.0 ns with ``scan_en`` and ``test_mode`` held at 0 by case analysis. The top finds the ``cfg_clk`` gate by query: it is the clock gate in ``clock_reset`` whose enable register is loaded from ``cfg_phase``. The generated clock sits on the gate's output and follows source edges 1, 2 and 5, a 2 ns period with the one 500 ps high phase that the gate passes. Shift mode runs ``scan_clk`` at 10 ns on the ``clk`` pin with ``scan_en`` and ``test_mode`` held at 1.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` from the sign-off command's ``sdc.tcl``).

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (ps)
   * - ``s_edge_*``
     - ``clk``
     - 400
   * - ``s_grid_*``
     - ``clk``
     - 550
   * - ``m_result_*``
     - ``clk``
     - 450
   * - ``s_axil_*``
     - ``cfg_clk``
     - 1000
   * - ``cfg_phase``
     - ``clk``
     - 400
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``clk``
     - 500
   * - every port (shift mode)
     - ``scan_clk``
     - 4000

``cfg_phase`` comes from the system's clock controller next to the block, so it gets the same 400 ps as the edge port. The scan ports carry no data in functional mode, and half a period keeps the last flop of each chain timed. Every minimum delay is 0.

The resets are the only exceptions. ``rst_n`` and ``cfg_rst_n`` assert asynchronously and reach only the first flop of a two-flop synchronizer on ``clk``, so in functional mode the path from each pin is bounded by ``set_max_delay 1000 -ignore_clock_latency`` and its hold check is dropped with ``set_false_path -hold``. In shift mode the tester drives the resets on ``scan_clk`` like any other input, and they keep their 4 ns budget and their hold checks.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port meets a register on the other side of the boundary (the top's hand-off, broadcast and collector registers, and the lane's own port registers). A path across the boundary therefore has one period, 1000 ps, less 30 ps of uncertainty. We give the top 500 ps of it for its part of the path:

- clock to output of a top flop at SS with the 5% derate, about 60 ps,
- up to 370 um of repeated M5 and M6 wire from the strip's middle to the farthest lane pin, about 170 ps at SS with ``BUFx4`` repeaters every 60 to 80 um,
- setup at a top capture flop, about 30 ps, and
- about 240 ps of margin for congestion on the broadcast and the grid-load bus, which fans out to four lanes from the strip's west end.

The lane SDC then sets 500 ps of input and output delay on every port against ``clk``. That leaves 470 ps inside the lane from a pin to its first register, or from its last register to a pin, which is one port register and a few hundred micrometres of wire. In shift mode the lane takes the top's 4 ns on each side, since a shift path across the boundary has 10 ns. The lane's limits lock no port budget, so its sign-off configuration lists these figures under ``[[timing.port]]``, with the same driver and load as the top.

Flow
----

The flow is Yosys and OpenROAD Tcl, one script per stage, each writing a checkpoint in ``build/LEVEL/``. Make drives it, with four threads unless ``NUM_THREADS`` says otherwise.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - script
     - checkpoint
   * - ``lane-synth``, ``top-synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
   * - ``lane-floorplan``, ``top-floorplan``
     - ``flow/floorplan.tcl``, ``flow/LEVEL/macros.tcl``, ``flow/LEVEL/pins.tcl``
     - ``2_floorplan.odb``
   * - ``lane-pdn``, ``top-pdn``
     - ``flow/pdn.tcl``, ``flow/LEVEL/pdn.tcl``
     - ``3_pdn.odb``
   * - ``lane-place``, ``top-place``
     - ``flow/place.tcl``, then ``scripts/place_checks.tcl``
     - ``4_place.odb``, ``4_place_checks.log``
   * - ``lane-abstract``
     - ``flow/abstract.tcl``
     - ``lane.lef``, ``lane_slow.lib``, ``lane_typical.lib``, ``lane_fast.lib``
   * - ``lane-check``, ``top-check``
     - ``scripts/floorplan_check.tcl``
     - none
   * - ``lane-images``, ``top-images``
     - ``flow/images.tcl``
     - ``4_place.png``, ``4_place_grid.png``

The top's floorplan waits for the lane's abstract. Each timing view of the lane is written in a session with only its own corner loaded, since with several loaded every view gets the slow clock-to-output. Until the lane is routed, the views come from its placement with ideal clocks, so top figures that rest on them are estimates. Later stages (tree, routing, GDS) append a rule and a target each in the same pattern. Settings of each level are in ``flow/LEVEL/settings.tcl``, grouped by stage, and the check reads the same file.

A stage is redone when the content of a source file changes, not its date. Each source file has an MD5 stamp in ``build/stamps/``, which make rewrites only when the hash differs, and the stages depend on the stamps. A new stamp takes the date of its file, so the first run in a checkout rebuilds only what is older than its sources. Checkpoints still chain by date. Every RTL file is an input of both levels' synthesis, so an edit to a top-only module also resynthesizes the lane.

Synthesis
~~~~~~~~~

Synthesis reads all of ``rtl/`` with Yosys's built-in ``read_slang`` and maps at the slow corner. The lane is flattened into one netlist. The top keeps each lane as a black box of its RTL ports, which placement then reads as a hardened block. Enables of four or more flops become ``ICGx1_ASAP7_75t_R`` gates (``clockgate`` before ``dfflibmap``), and their test enables are joined to ``scan_en``. Flops map only to cells with a scan twin (``DFFHQx4``, ``DFFLQx4`` and the asynchronous flop are not used). We leave out the platform's full-adder map and let ABC map with its delay script at 1.0 ns over LVT, RVT and SLVT. The first flavour, LVT, gives the flops. ABC's buffers are kept off SLVT, which otherwise made a tenth of the cells and put the SLVT share over its limit. Before ``dfflibmap`` the nets are split to bits and every flop is renamed after the register bit it drives (``rename -wire``), so timing reports and equivalence points name RTL registers (``u_pose_control.next_start_q[41]$_SDFF_PN0_`` rather than a number).

Floorplan
~~~~~~~~~

The lane runs one sphere a cycle, and synthesis gives about 3,190 um2 of cells (25,600 instances). With 12,406 um2 of memories, about 130 um2 of taps and about 90 um2 of port and repair buffers and ties, 52% needs a core of about 30,400 um2, which at 1:1.2 is 159 by 191 um. The placed lane measures 52.0%. The lane die is 161.244 by 193.32 um with a core inset of 1.08 um. Its width plus the top's 11.988 um channel is 401 times 0.432 um, so every lane sits on the same track grid at the top.

The grid memories stand in four columns of four from the south edge of the core. Columns A and D sit at the west and east edges of the core, and B and C stand back to back in the middle, 4 um apart. A faces east and B west, into the west channel, and C faces east and D west, into the east channel. Each channel is about 44 um wide. The low bit of a grid memory's index (Z[0] of the class word) picks the channel: first-choice memories go west, second-choice ones east. Each channel holds the byte selection of its eight memories. With one sphere a cycle there is one lookup pipe, which takes bytes from both channels, so the far channel's bytes cross the middle columns on M5 and M6.

The columns are 168 um tall and leave 21 um of rows above them, too little for a 28 um register file. The register files therefore stand in two stacks at the north ends of the channels, 14.8 um in from the outer columns, with their pins facing the middle of the lane, where the transform logic is. The two sphere memories are in the west channel, under the sphere write pins, and face east. The three frame memories are in the east channel, under the frame broadcast pins, and face west. Memories in a stack are 4 um apart. The strip between a stack and its column holds the byte selection of that column's upper memories. Inside the halos it is two M5 strap pitches (10.8 um) wide, since a 5 um strip left its rows without a VSS strap. Memory edges sit on the site grid in x and on the M4 track grid in y, so every memory pin is on a track. Rows are cut 2 um around every macro, and each row end gets a tap.

All lane pins are on the north edge on M5, in groups from west to east: grid write and then sphere write and configuration over the west channel, clock, reset and wake at the middle, frame broadcast over the east channel, cancel and release, records and ``busy``, and test.

The top die is 693.036 by 263.52 um. The lanes stand in a row at y = 4.32 um with origins 173.232 um apart (11.988 um channels), so the lanes' pins fall on the top's M5 tracks. The strip above them starts 12 um higher and is 52.8 um tall. The edge queue stands 36 um in from the west edge with its pins facing west, toward the edge port's registers. The sine table is at the middle with its pins facing west, toward the kinematics engine. The result buffer stands 36 um in from the east edge with its pins facing east, toward the result port. The two 256x32 memories are told apart by name: the result buffer is the one inside the result path. Edge and grid ports are on the west edge and the result port on the east edge, both within the strip's height. AXI4-Lite, the clock, the resets, ``cfg_phase`` and test are on the north edge, with the clock at the middle, where the trunk along the strip starts.

Power grid
~~~~~~~~~~

The lane has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch), which are also its supply pins. Both strap layers cross the memories, whose obstructions stop at M4, and land on their M4 supply bars. The top adds the same rails and M5 and M6 straps in the strip and the channels, M7 straps of 0.544 um at a 10.8 um pitch over the whole die, which land on the lanes' M6 pins, and M8 and M9 straps of 1.6 um under the bump rows and columns (50 um apart, VDD and VSS alternating, so a pair every 100 um). The M6 to M7 and M8 to M9 vias use a cut pitch of 0.078 and 0.114 um, since the default arrays break the cut spacing rules.

Placement
~~~~~~~~~

Placement buffers the ports, runs timing-driven global placement at a target density of 0.6, ties off constants, repairs slew, capacitance and fanout, legalizes, repairs setup and legalizes again. It reports the worst slack and total negative slack at SS with the functional SDC (derates and uncertainty included) and ideal clocks.

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and repair leaves constant nets alone. Unrepaired, ``scan_en`` reached 373 ps of slew at the lane's clock gates against 320 ps, and about 4 ns at the top. Placement therefore lifts the case for its slew, capacitance and fanout repair and sets it again afterwards. The buffers and ties that placement adds are on no supply net until ``global_connect`` applies the power grid's rules to them, which is done before the database is written.

Placement checks
~~~~~~~~~~~~~~~~

``scripts/place_checks.tcl`` runs on every placed level as the last step of ``LEVEL-place`` (alone as ``LEVEL-place-check``), so the flow stops at placement when it fails. It fails on:

- an unconstrained timing endpoint,
- a constraint that matches nothing, seen as an STA ``not found`` warning when the check reads the SDC or in the placement log,
- a macro that is unplaced, outside the core or overlapping another macro, and
- a supply pin on no net, or a power grid that ``check_power_grid`` finds open.

Its log, ``4_place_checks.log``, is written only when the checks pass, so the level's abstract and the top wait for it.

Floorplan check
---------------

``scripts/floorplan_check.tcl`` reads the placed database and the level's settings and fails on utilization off its target by more than 5 points (the lane's 52%; the top has none and only reports it), a macro without its 2 um keep-out (rows or cells inside it), a pin off its side, a macro whose pins face no logic (the 3 um band beyond the halo on its pin side must be in the core, hold rows and touch no other macro), a routing setting or a pin above M6 in the lane or M7 at the top, and a scan chain count that differs from the plan once scan flops are in. A rule that can't be evaluated fails.

``tests/cases/floorplan_bad_lane.tcl`` breaks one rule of each kind in memory on the placed lane: it turns a column B memory to face the back of column C, moves ``clk`` to the south edge, drops a buffer against a memory and raises the routing limit to M7. ``make lane-check-bad`` runs the check on it and passes only if the check fails.
