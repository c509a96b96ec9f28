Constraints and flow
====================

Constraints
-----------

Each level has one SDC for each mode, in ``constraints/``. Times are in ps and loads in fF, as in the ASAP7 Liberty files. Every clock has 30 ps of setup and 10 ps of hold uncertainty. Cells and nets take a 5% derate early and late, and the memories, which have a typical view only, take 10% on their cell delays.

Functional mode runs ``clk`` at 1.0 ns with ``scan_en`` and ``test_mode`` held at 0 by case analysis. The top finds the ``cfg_clk`` gate by query: it is the clock gate in ``clock_reset`` whose enable register is loaded from ``cfg_phase``. The generated clock sits on the gate's output and follows source edges 1, 2 and 5, a 2 ns period with the one 500 ps high phase that the gate passes. Shift mode runs ``scan_clk`` at 10 ns on the ``clk`` pin with ``scan_en`` and ``test_mode`` held at 1.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Both functional SDCs leave the drivers out when ``::timing_view`` is set, which only the writer of the timing views does, and the top's then also leaves out ``cfg_clk`` (see Views).

Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` from the sign-off command's ``sdc.tcl``). Before the clock tree the clocks are ideal and the delays count from the clock edge. From the tree stage on, each script sets ``::clock_tree_built`` before it reads the SDC. The clocks then propagate, and each port delay takes as its reference the register whose arrival is nearest the mean, so a budget follows the tree's latency, to which the neighbours balance theirs. The flow's sessions leave the memories and the hardened lane out of the mean, and the flat timing takes the registers of both levels.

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

The flow is Yosys and OpenROAD Tcl, one script per stage, each writing a checkpoint in ``build/LEVEL/``. Make drives it, with four threads unless ``NUM_THREADS`` says otherwise. A stage without a target of its own is made by the path of its checkpoint (``make build/lane/5_cts.odb``).

.. list-table:: Stages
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
     - ``flow/place.tcl`` with ``flow/scan_replace.tcl`` and ``flow/scan_stitch.tcl``, then ``scripts/place_checks.tcl``
     - ``4_place.odb``, ``scan_chains.txt``, ``4_place_checks.log``
   * - none
     - ``flow/cts.tcl``, ``flow/LEVEL/clock_tree.tcl``
     - ``5_1_tree.odb``
   * - none
     - ``flow/cts_repair.tcl``
     - ``5_cts.odb``
   * - none
     - ``flow/global_route.tcl``
     - ``6_1_global_route.odb``, ``6_1_route.guide``
   * - none
     - ``flow/detail_route.tcl``
     - ``6_2_route.odb``, ``6_2_route_drc.rpt``
   * - none
     - ``flow/final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - ``lane-route``, ``top-route``
     - KLayout ``def2stream.py``
     - ``6_final.gds``
   * - ``lane-abstract``, and ``top-views`` for the top
     - ``flow/abstract.tcl``
     - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - none (top)
     - ``scripts/bumps.tcl``
     - ``bumps.txt``, ``bumps.toml``
   * - ``lane-images``, ``top-images``
     - ``flow/images.tcl`` (``STAGE`` picks the database)
     - ``4_place.png``, ``4_place_grid.png``
   * - ``views`` (``lane-views``, ``top-views``)
     - the stages above and ``scripts/gds_check.py``
     - the hand-off views in ``build/views/``, and ``gds_check.log``
   * - ``signoff``
     - ``signoff run`` on the lane and then the top, and the own checks
     - ``build/signoff/lane/``, ``build/signoff/edge_validator/``

The lane is built to its final database first. Its abstract and timing views are written from that database, and the top's floorplan waits for them, so ``make top-place`` routes the lane. Settings of each level are in ``flow/LEVEL/settings.tcl``, grouped by stage, and the floorplan check reads the same file.

A stage is redone when the content of a source file changes, not its date. Each source file has an MD5 stamp in ``build/stamps/``, which make rewrites only when the hash differs, and the stages depend on the stamps. A new stamp takes the date of its file, so the first run in a checkout rebuilds only what is older than its sources. Checkpoints still chain by date. No file is intermediate (``.NOTINTERMEDIATE``), so make judges each stamp by its own date and makes a missing checkpoint again. With ``.SECONDARY`` in its place, make looked through a stamp to the ``FORCE`` behind it when it reached an existing checkpoint from a target that had to be made, so ``make top-views`` wrote the lane's views again on an unchanged build. The lane's synthesis reads only the files listed for its sign-off (``designs/lane.json``), so an edit to a top-only module leaves the lane alone.

Synthesis
~~~~~~~~~

Synthesis reads all of ``rtl/`` with Yosys's built-in ``read_slang`` and maps at the slow corner. The lane is flattened into one netlist. The top keeps each lane as a black box of its RTL ports, which placement then reads as a hardened block. Enables of four or more flops become ``ICGx2_ASAP7_75t_L`` gates (``clockgate`` before ``dfflibmap``), which the lane's tree stage resizes to ``ICGx4_ASAP7_75t_L`` (see Clock tree). ``clockgate`` ties their test enables low, and the script joins them to ``scan_en``. The clock gate wrapper of the RTL instantiates ``ICGx4_ASAP7_75t_L`` with its test enable on ``scan_en``, so every gate in the block is LVT and opens in shift mode. Flops map only to cells with a scan twin (``DFFHQx4``, ``DFFLQx4`` and the asynchronous flop are not used), in practice ``DFFHQN``, which placement swaps for ``SDFH``. We leave out the platform's full-adder map and let ABC map with its delay script at 1.0 ns over LVT, RVT and SLVT. The first flavour, LVT, gives the flops. ABC's buffers are kept off SLVT, which otherwise made a tenth of the cells and put the SLVT share over its limit. Before ``dfflibmap`` the nets are split to bits and every flop is renamed after the register bit it drives (``rename -wire``), so timing reports and equivalence points name RTL registers (``u_pose_control.next_start_q[41]$_SDFF_PN0_`` rather than a number).

State machines keep the encoding of the RTL (``synth -nofsm``). Yosys had recoded three state registers of the top to one-hot (``u_sample_scheduler.edge_bits``, ``u_sample_scheduler.start_tag`` and ``u_config_registers.write_state``) and kept their RTL names on the new bits, so ``start_tag[2]`` of the netlist was one of sixteen state bits and no longer bit 2 of the tag. The RTL check paired each such bit with its namesake and then failed on every register downstream (1,879 on run T4). The lane has no state machine, and its netlist is the same with the option as without it.

Floorplan
~~~~~~~~~

The lane runs one sphere a cycle, and synthesis gives about 3,190 um2 of cells (25,600 instances). With 12,406 um2 of memories, about 130 um2 of taps and about 90 um2 of port and repair buffers and ties, 52% needs a core of about 30,400 um2, which at 1:1.2 is 159 by 191 um. The placed lane measures 52.0% (run L3). The lane die is 161.244 by 193.32 um with a core inset of 1.08 um. Its width plus the top's 11.988 um channel is 401 times 0.432 um, so every lane sits on the same track grid at the top.

The grid memories stand in four columns of four from the south edge of the core. Columns A and D sit at the west and east edges of the core, and B and C stand back to back in the middle, 4 um apart. A faces east and B west, into the west channel, and C faces east and D west, into the east channel. Each channel is about 44 um wide. The low bit of a grid memory's index (Z[0] of the class word) picks the channel: first-choice memories go west, second-choice ones east. Each channel holds the byte selection of its eight memories. With one sphere a cycle there is one lookup pipe, which takes bytes from both channels, so the far channel's bytes cross the middle columns on M5 and M6.

The columns are 168 um tall and leave 21 um of rows above them, too little for a 28 um register file. The register files therefore stand in two stacks at the north ends of the channels, 14.8 um in from the outer columns, with their pins facing the middle of the lane, where the transform logic is. The two sphere memories are in the west channel, just west of the sphere write pins, and face east. The three frame memories are in the east channel, just east of the frame broadcast pins, and face west. Memories in a stack are 4 um apart. The strip between a stack and its column holds the byte selection of that column's upper memories. Inside the halos it is two M5 strap pitches (10.8 um) wide, since a 5 um strip left its rows without a VSS strap. Memory edges sit on the site grid in x and on the M4 track grid in y, so every memory pin is on a track. Rows are cut 2 um around every macro, and each row end gets a tap.

All lane pins are on the north edge on M5, in seven groups from west to east. Each group's span is set from the register file stacks and the lane's middle (x = 80.6 um). No pin stands over a stack or within 1 um of it, because the stacks' M5 carries their own power grid (see Power grid and bumps). The sphere stack spans x = 32.6 to 41.0 um and the frame stack 120.3 to 128.6 um.

.. list-table:: Lane pin groups
   :header-rows: 1

   * - group
     - ports
     - span (um)
     - pins
   * - grid write
     - ``grid_write_*``
     - 2.0 to 31.6
     - 140
   * - sphere write and configuration
     - ``sphere_write_*``, ``grid_origin``, ``link_sphere_count``
     - 42.0 to 78.6
     - 149
   * - clock
     - ``clk``, ``reset``, ``wake``
     - 79.6 to 81.6
     - 3
   * - frame broadcast
     - ``frame_*``
     - 82.6 to 119.3
     - 207
   * - cancel and release
     - ``cancel_*``, ``release_*``
     - 129.6 to 134.6
     - 10
   * - records
     - ``record_*``, ``busy``
     - 134.6 to 148.6
     - 28
   * - test
     - ``scan_*``, ``test_mode``
     - 148.6 to 157.6
     - 10

``flow/lane/pins.tcl`` spreads each group evenly over its span in name order, so the bits of a bus run west to east, and puts each pin on the nearest M5 track as a 0.024 by 0.084 um shape at the die edge. The frame broadcast is the densest group, with a pin every 0.18 um (about four tracks). The script fails when a group has less than two track pitches a pin or a port is in no group. We don't use ``place_pins`` for the lane, since it packed each group at its least pin distance against one end of its span. In run L4 the frame pins took 20 um of their 47 um span, and the port and hold buffers under them were too dense to route.

The top die is 693.036 by 263.52 um. The lanes stand in a row at y = 4.32 um with origins 173.232 um apart (11.988 um channels), so the lanes' pins fall on the top's M5 tracks. The strip above them starts 12 um higher and is 52.8 um tall. The edge queue stands 36 um in from the west edge with its pins facing west, toward the edge port's registers. The result buffer stands 36 um in from the east edge with its pins facing east, toward the result port, and the sine table stands just west of it with its pins facing west, toward the kinematics engine. A memory's obstruction covers M1 to M4 over 42 um of the strip's 52.8 um, so with the table at the middle (runs T5 to T8) only M6 was left there for the strip's east-west wires, and that column overflowed in global routing. At the east end the same placement routed with no overflow (run T9). The two 256x32 memories are told apart by name: the result buffer is the one inside the result path. Edge and grid ports are on the west edge and the result port on the east edge, both within the strip's height. AXI4-Lite, the clock, the resets, ``cfg_phase`` and test are on the north edge, with the clock at the middle, where the two root clock gates stand at the head of the lanes' trunk. The AXI4-Lite pins are placed one by one, evenly over the 144 um east of the clock pin on M5 tracks. ``place_pins`` had packed them into 10 um beside the clock, in the same crowded column. The scan ports of each lane's chains stand straight above that lane's own scan pins, and ``scan_en``, ``test_mode`` and the top's own four chains are just west of the clock.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The lane has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch), which are also its supply pins. Both strap layers cross the grid memories, whose obstructions stop at M4, and the M5 straps land on their M4 supply bars, three of each net on every memory. The register files have a grid of their own, with M5 straps at a 1.08 um pitch over each file, joined to its M4 bars and to the M6 straps. At the core's pitch an 8.36 um file got one strap a net, and its 4.9 mW at full load came up through one via on each of its 18 bars, which gave the lane's worst drop in run L4.

Rows stop at every macro's halo, and the memories' clock buffers stand at those row ends, fed along up to 5 um of 18 nm rail from the nearest strap. ``flow/lane/pdn.tcl`` therefore adds a pair of M5 straps just outside the halo on each side of every macro. The pairs run the core's full height, so they also feed the rows above and below the memories. A pair is left out where it would lie over a macro or outside the core, or where a core pair already stands on the rows within 1 um.

The top adds the same rails and M5 and M6 straps in the strip and the channels, and M7 straps of 0.544 um over the whole die, which land on the lanes' M6 pins. Their pitch is a sixteenth of the lane pitch (10.827 um), and one VSS and VDD pair straddles the middle of every lane, because the IR analysis draws a hardened block's current at the middle of each of its supply pins. ``flow/edge_validator/pdn.tcl`` finds the lanes by query and fails when a lane is off that phase. M8 and M9 carry VDD and VSS straps side by side at the layers' widest (2.0 um) on a pair pitch of 6.25 um, an eighth of the bump pitch, so every bump column falls midway between a VSS and a VDD strap. The M9 straps are the block's supply pins. The M6 to M7 and M8 to M9 vias use a cut pitch of 0.078 and 0.114 um, since the default arrays break the cut spacing rules.

Each of M8 and M9 is one stripe set, because pdngen cuts a strap wherever it comes within twice the wide-metal spacing (2 x 1.0 um) of a strap from another set, even one of its own net, and the cut takes the strap's whole length. Three M9 sets 3.2 um apart kept only the outer two straps.

``scripts/bumps.tcl`` puts a bump every 50 um from x = y = 25 um, VSS in the south-west corner and the nets alternating in both directions, and gives each bump a source on the centre line of every M9 strap of its net under its 16 um pad (three straps). It writes ``bumps.txt`` for the IR maps and ``bumps.toml``, the list of supply sources for the sign-off command, and fails when a bump covers no strap of its net. The top's sign-off configuration includes the committed copy, ``signoff/edge_validator_bumps.toml``, and its ``[[rebuilt]]`` entry fails the run when that copy differs from the one just built. After a change to the top's grid we make ``build/edge_validator/bumps.toml`` and commit it in place of the old copy.

Placement
~~~~~~~~~

Placement swaps the flops for scan flops, buffers the ports, runs timing-driven global placement at a target density of 0.6, stitches the scan chains, ties off constants, repairs slew, capacitance and fanout, legalizes, repairs setup and legalizes again. It reports the worst slack and total negative slack at SS with the functional SDC (derates and uncertainty included) and ideal clocks.

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and repair leaves constant nets alone. Unrepaired, ``scan_en`` reached 373 ps of slew at the lane's clock gates against 320 ps, and about 4 ns at the top. Placement therefore lifts the case for its slew, capacitance and fanout repair and sets it again afterwards. The buffers and ties that placement adds are on no supply net until ``global_connect`` applies the power grid's rules to them, which is done before the database is written.

Scan
~~~~

``flow/scan_replace.tcl`` runs before global placement and swaps every ``DFFHQN`` for the ``SDFH`` of the same drive and flavour, so placement works with the scan flops' size and the SE pins are on ``scan_en`` from the start. The two masters have different pins, which ``swapMaster`` refuses, so each flop is made again under its own name and joined to its nets. SI stays open.

``flow/scan_stitch.tcl`` runs after global placement and orders the chains by location. Each level stitches four chains of its own. In the lane they use its four scan ports. At the top they use ``scan_in[19:16]`` and ``scan_out[19:16]``, and the other 16 port pairs are wired in the RTL to the lanes, four to each. The script tells them apart by their loads: a port pair of the level's own has a ``scan_in`` without a load and a ``scan_out`` tied off through at most one buffer. It fails unless its own chains and the ports that feed its blocks add up to ``scan_chains`` in the settings (4 in the lane, 20 at the top). The order is built as follows:

- The flops are sorted by angle around the scan ports' mean position on the north edge and cut into wedges of equal count, one for each chain.
- In its wedge a chain makes one trip for each clock domain, the largest first. It goes out through half of the domain's flops and back through the other half, in bands 10 um deep that it crosses in alternate directions.
- A chain changes domain at most once for each extra domain (``clk`` to ``cfg_clk`` at the top). Shift mode allows this, because ``scan_en`` opens every clock gate and all flops shift on the same edge of ``clk``.
- A flop loaded from an input port through buffers and inverters alone may be the first stage of a reset synchronizer. The crossing check wants such a stage to take one outside signal and to feed only its second stage, which a scan port at a chain end would break, so the nearest other flop takes the end in its place. Both ends of each chain are treated this way.

Each chain starts at a ``BUFx2_ASAP7_75t_R`` placed at its ``scan_in`` pin and runs through SI and QN of each flop to the buffer that synthesis put at its ``scan_out`` pin, which takes the last QN in place of the tie. ``buffer_ports`` ran while these ports were unused, so the stitch buffers them itself. Ties left without a load are removed. The script fails on a flop that is not a scan flop and on a scan flop left with SI open.

The chain file, ``build/LEVEL/scan_chains.txt``, has one line for each flop: the chain's port bit, the flop's position from ``scan_in``, its instance and whether its QN carries the chain's data inverted. Since the chain runs through QN, the flops at positions 0, 2, 4 and so on carry it inverted.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the tree on the placed database and writes ``5_1_tree.odb``. Each level has a tree of its own design in ``flow/LEVEL/clock_tree.tcl``, which ``flow/cts.tcl`` sources in place of a single call of the tree builder. The script finds the gates, registers and memories by query from the clock pin's net and places the roots, trunk and delay stages itself. The builder (``clock_tree_synthesis``) then makes only the local trees below them, with ``-no_insertion_delay`` and with the script's cells held in place while it runs. ``flow/cts_repair.tcl`` repairs timing on the tree and writes ``5_cts.odb``.

.. list-table:: Clock tree settings
   :header-rows: 1

   * - setting
     - lane
     - top
   * - tree builder's root buffer
     - ``BUFx16f_ASAP7_75t_L``
     - ``BUFx16f_ASAP7_75t_L``
   * - tree builder's buffers
     - ``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L``
     - the same
   * - sink clusters
     - 20 sinks within 30 um
     - 20 sinks within 30 um
   * - clock layers
     - M4 to M6
     - M4 to M7
   * - wire estimate
     - M5
     - M5
   * - branch and trunk buffers
     - ``BUFx16f_ASAP7_75t_L``
     - ``BUFx16f_ASAP7_75t_L``
   * - delay stages
     - ``BUFx4_ASAP7_75t_L``, one a round while a group is more than 10 ps early, at most 16 rounds
     - ``BUFx4_ASAP7_75t_L``, chains sized in up to 5 passes before gate padding and 5 after, spread from the pin toward their feeds at 3 um or more
   * - memory clock pins
     - ``BUFx4_ASAP7_75t_L`` at each pin
     - a branch for each memory
   * - unit gates
     - ``ICGx4_ASAP7_75t_L``, moved beside the lane gate when more than 20 um from it, enable buffered with ``BUFx4_ASAP7_75t_R``
     - as synthesis left them
   * - lane trunk
     - none
     - 6 um above the lane clock pins
   * - repair after the tree
     - setup, then hold with 15 ps margin
     - none

The clock buffers are LVT, which gives the trees the low-threshold delay that the insertion budget assumes without SLVT leakage. The clock gates are LVT as well (see Synthesis). The trees' wires are estimated with M5's resistance (``set_wire_rc -clock -layer M5``), since they are routed from M4 up with their long wires on M5 and M6, and the platform's clock figure assumes M2 and M3. After the tree is built the SDC is read again with ``::clock_tree_built``, so the clocks propagate and the port budgets count from the tree's mean arrival (see Constraints).

Neither level leaves the structure to the builder, because it moves the driver of every clock net to the middle of its sinks and balances whole branches against each other. In run L4 it moved the lane's unit gates away from the lane gate and hung them at the leaves of its macro branch. At the top its balancing against the lanes' late pins delayed every top register (see the lane clock tree trials, second round, and the top clock tree trials).

Lane
^^^^

``flow/lane/clock_tree.tcl`` builds the lane's tree in these steps:

- The lane gate is the clock gate on the clock pin's net with the largest fanout, and the unit gates are the clock gates that it drives. The pin's net stays unbuffered and drives the lane gate, the other gates on it and the registers of the ungated root.
- A unit gate more than 20 um from the lane gate is moved next to it, so all unit gates hang on one short branch and their trees start at one point. A ``BUFx4_ASAP7_75t_R`` is left on the moved gate's enable where the gate stood, because the enable's new wire of up to 110 um gave it 359 ps of slew against 320 ps.
- Every unit gate is resized from the ``ICGx2`` of synthesis to ``ICGx4``. The ``ICGx2`` output slew of 70 ps into a tree root of 50 fF made their trees the slowest.
- The lane gate drives three ``BUFx16f`` placed 3 um south of it. One drives the unit gates, one is the root of the memories' tree and one the root of the registers' tree. Driving all the unit gates itself gave the lane gate 180 ps of output slew.
- Each memory clock pin gets a ``BUFx4`` at the pin, so the memories' tree sees light sinks. Hung directly on the tree, the pins (25 fF each) loaded its leaves to over 100 ps of slew.
- The builder runs with ``-clk_nets`` on the two roots' nets and every gate's output net. The gates and the new buffers are locked and marked as netlist cells while it runs, since otherwise it moves them or skips the net of a driver that it takes for one of its own buffers.
- Registers that share a net with the tree's buffers get a ``BUFx4`` of their own at their middle, and a buffer that drives only registers moves to their middle when it stands more than a cluster's diameter (30 um) from it. The builder clusters registers only in trees of more than 200 sinks, so the smaller gate trees end in H-tree buffers that drive their registers directly, and it left one of them 54 um from its registers beside a memory column in run L5. A register that it clustered alone stayed on a branch, which the global router then routed as a leaf on M2 and M3. The builder sized both with M5's resistance, and in run L5 they gave up to 67.2 ps of clock pin slew at TT against 60 ps. On placement parasitics the worst register clock pin of the lane's tree then reads 33.7 ps at TT, against 77.2 ps for run L5's tree.
- The trees are balanced at SS on placement parasitics. Each tree root, unit gate, gate on the ungated root and ungated register is one group. The latest group's mean arrival sets the target, and in each round every group whose sinks arrive more than 10 ps early on average gets one more ``BUFx4`` ahead of its input. The rounds stop when one inserts nothing. Each group gets a chain of its own, because a buffer shared by several gates overshot as its load grew.

Top
^^^

``flow/edge_validator/clock_tree.tcl`` builds the top's tree on the lane's register arrival. The lane's internal latency is the ``max_clock_tree_path`` (rising) of ``clk`` in ``build/lane/lane_slow.lib``, and the script fails without it. This figure lies near the latest of the lane's sinks, so the top's registers land somewhat after the lanes' mean.

- The block gate and the ``cfg_clk`` gate of ``u_clock_reset`` are placed 2 um either side of the clock pin. Placement had put the block gate at the west end next to its wake logic, and the lanes were then reached through a detour of up to 400 um.
- The register that drives each gate's enable, with the buffers and inverters between them, is placed beside the gates. It is clocked with the other registers, at the target. Left at the west end, it missed the block gate's clock gating check by 522 ps.
- The block gate drives an H-tree of ``BUFx16f`` in the channel between the lanes and the strip, 6 um above the lane clock pins. One stands at the centre of the four lane pins, one halfway along each 173 um half, one above the midpoint of each pair and one above each lane pin, so every lane pin is the same distance from the gate. Without the repeaters halfway, the halves reached the pair buffers with 202 to 220 ps of slew at SS once routed, and the west half came 7 ps later than the east (run T25). The block gate also drives one ``BUFx16f`` that feeds the top's own core branches, so the lanes see a light gate. The script fails unless the block gate drives exactly four lane clock pins.
- The top's sinks are grouped by domain (the block gate, the ``cfg_clk`` gate or the ungated root), by kind (registers or unit gates) and by third of the die's width. Each group gets a branch: a chain of ``BUFx4`` from the clock pin toward a ``BUFx16f`` feed buffer at the group's centre, and a tree that the builder makes from that buffer. The chain's buffers are spread along the line from the pin to the feed, at least 3 um apart, so that they also repeat that wire. Stacked beside the pin in run T5, the chains put about 150 buffers into the middle of the strip, where global routing overflowed. Gates and registers are on separate branches, since a gate and its own tree come later than a register on the same branch. Each memory has a branch of its own, named after its third, so the three memories must stay in different thirds.
- The ``cfg_clk`` gate hangs directly on one ``BUFx16f`` on the clock pin's net, with the ungated branches and the enable registers, and its domain's delay is in the chains of its own branches. A generated clock takes the slow corner's latency up to its gate at every corner of a session that loads several, so with a chain ahead of the gate (run T5) the repair after the tree saw the configuration registers 200 ps late at FF and chased hold misses that no single corner has.
- Before the groups are formed, each unit gate below the block gate or the ``cfg_clk`` gate, nested gates included, moves to the middle of the bounding box of the sinks that it clocks, because its own tree is larger than the wire from its feed. Placement had put the kinematics engine's largest gate at the west end of its registers, which spread over 340 um once the sine table stood at the east end, and the far ones arrived at 609 ps (run T9). The builder starts its tree at that middle, and from the sinks' centroid the ``ICGx2`` gates drove up to 58 um of wire to it, with 60 to 103 ps of slew (run T14). The gates on the ungated root stay beside their enable logic.
- The builder clusters sinks only on nets of more than 200 sinks. On smaller nets it hangs the registers on the branch points of an H-tree over their bounding box, and where they lie in clumps, one branch point fed clumps up to 118 um away through its repair's wire buffers (run T14: 94 to 200 ps of slew and 60 to 90 ps late). A unit gate with 2 to 200 sinks spread over more than 30 um therefore gets a tree of our own: ``BUFx12f`` leaves at the centres of clusters of at most 20 sinks within 30 um (a cluster is split at its widest gap when that is wider than half a cluster), and above them ``BUFx16f`` drivers that halve the set of leaves until each driver's loads lie within 60 um, with the same number of drivers above every leaf.
- After the builder, each unit gate (up to ``ICGx5``) and each buffer of the trees below the branches is sized up, in up to three passes, until the slew at the pins that it drives is at most 40 ps at SS on placement estimates. The builder's ``BUFx8`` leaves with 25 to 32 fF had given 60 to 82 ps at their registers. Chain and pad buffers keep their size.
- The builder runs on every feed buffer's net and every unit gate's net, without its latency balancing. That balancing took the top's registers to the lanes through the builder's own trunk, and it found no arrival at the registers behind the ``cfg_clk`` gate (``CTS-0179``) and delayed them by 400 ps. The unit gates are held in place while it runs, since its copies of a gate were left with an open clock input.

The chains are then sized. For each pass the SDC is read again, the derates are lifted as in the flat insertion check and the clocks propagate. The target is the mean arrival at the lane clock pins plus the lane's internal latency. Each pass lengthens or shortens every chain by the number of stages, rounded, between its group's mean arrival at SS and the target. Every branch has the target as its goal, the ``cfg_clk`` branches and the enable registers' branch included.

A stage's delay is measured on the chain itself, or taken from the last change of the chain when that moved it by more than 5 ps a stage. The passes stop when none changes a chain, after five at most. A gate branch's chain is sized on its latest gate, which must land at or below the target. Each unit gate whose registers arrive earlier than the target then gets ``BUFx4`` stages ahead of its clock pin, in two passes, and the chains are sized again. Padded to the latest gate instead, the gates followed any gate that came late, and the chain was then cut back in stages of 57 to 67 ps (run T14). Once the gates are padded, a gate branch's chain is cut only where its latest gate lies more than half a chain stage above the target, and a round that cuts a chain is followed by another round of padding and sizing, three rounds at most. On run T25 the root's west gates, which clock the grid and edge port registers, had their chain cut by a 46.9 ps stage for a latest gate 13.7 ps above the target, with no padding after it, so their registers stood 39 ps early and 86 to 115 ps early once routed. The stage ends with a listing of every group's arrivals at SS in 50 ps bins.

At the top the scan chains are then ordered again along the built tree (``flow/scan_reorder.tcl``). They were stitched by location before the tree existed, so neighbouring flops often hang on different gates, and half of the hold cells of run T6 fed an SI pin. Each chain keeps its ends, its one change of domain, the first stages of the synchronizers and the flops whose QN starts a failing setup path. The flops between are cut, in their stitched order, into runs no wider than the builder's cluster diameter, and within a run they follow the tree depth first, the latest branch first, so a shift path stays on one leaf net or goes to an earlier branch. The script rewrites ``scan_chains.txt``. Run T9's repair left 5,279 hold cells, against 6,760 on run T6.

Note that neither level's script fails when its balance or its chains have not converged within the set number of rounds or passes. The final listing (``balance round`` lines in the lane, ``arrivals`` lines at the top) in ``5_1_tree.log`` must be read.

Repair after the tree
^^^^^^^^^^^^^^^^^^^^^

From the tree stage on, every stage loads the slow and fast libraries together (``LIB_CORNERS`` of SS and FF in ``flow/libraries.tcl``), so one repair meets setup at SS and hold at FF. At the top this reads the lane's slow and fast views.

The repair frees ``scan_en`` from its case analysis and sets it again afterwards. Functional mode holds SI off, so the shift paths between neighbouring flops, the shortest in the block, would otherwise get no hold check. A hold check does not depend on the period, and shift mode runs on the same tree, so hold repaired against ``clk`` also holds for ``scan_clk``. Freed, ``scan_en`` would be held at every SE pin to one functional cycle from the lane's 500 ps input budget, although it is constant in functional mode and has 4 ns in shift mode. ``set_false_path`` from ``scan_en`` to the SE pins of the flops and clock gates leaves those paths out, so the repair spends no buffers on them.

``test_mode`` stays at 0 during the repair. It only switches each reset synchronizer to pass its pin straight through for scan capture. Freed, it would put every register that a reset clears behind the reset pins' 1 ns bound (``set_max_delay -ignore_clock_latency``), on a path that functional mode never uses and that the repair cannot meet. The lane does not read ``test_mode``.

At the top, slew, capacitance and fanout are repaired first (``repair_design``), since the tree's legalization left five pins up to 805 ps of slew in run T6. Setup is repaired next (all of the TNS, no gate cloning), then hold with the 15 ps margin, which covers extraction and the top's reading of the lane, and at most 40% more buffers. Hold repair alone may use the RVT delay cells ``HB1xp67``, ``HB2xp67`` and ``HB3xp67`` (``hold_cells`` in ``flow/libraries.tcl``). The weak-cell pattern of the cell choices bars them from every other step, and one of them stands in for a chain of ``BUFx2``. ``HB4xp67`` is left out, because three of them on one input path missed setup at SS.

The setting ``repair_after_tree`` names the repairs that run. At the top it is empty for now. Repair on run T4's tree made no progress in fifteen minutes, and on the trials of the top's present tree it did not get past its first iteration (see the top clock tree trials).

Routing
~~~~~~~

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - clocks
     - signal pins
     - supply pins
   * - lane
     - M2 to M6
     - M4 to M6
     - M5
     - M6
   * - top
     - M2 to M7
     - M4 to M7
     - M5 on the north edge, M4 and M6 on the west and east edges
     - M9

M1 carries the cells' pins and rails, and M8 and M9 carry power only. ``flow/global_route.tcl`` keeps part of each layer's tracks back for pin access, which the dense M2 and M3 of this library need. The reductions are ``layer_adjustments`` in the settings.

.. list-table:: Global routing capacity held back
   :header-rows: 1

   * - level
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - lane
     - 0.45
     - 0.3
     - 0.2
     - 0.1
     - 0.1
     - none
   * - top
     - 0.45
     - 0.3
     - 0.2
     - 0.1
     - 0.1
     - 0.1

Global routing runs ``pin_access`` and then ``global_route`` with 50 congestion iterations and a congestion report (``6_1_congestion.rpt``), and reports timing on the global routes' parasitics. The lane repairs nothing there: a second global route after repair, incremental or whole, had not finished after half an hour, so the tree stage's repair is its last before routing. The top names ``repair_after_global_route`` in its settings. It repairs setup and hold again on the global routes' parasitics, with ``scan_en`` freed as after the tree, and routes the changed nets incrementally. Its wires to the lanes and its wide selects came out up to 117 ps longer on global routes than placement had estimated (run T9). The top times its global routes with its own wire capacitance per layer (``layer_capacitance``), measured on run T17's extraction by ``scripts/layer_capacitance.py``, and keeps the platform's resistance. The broadcast buses run side by side on M6 at about 0.24 to 0.29 fF/um, against the platform's 0.176, and with the platform's figure the repair had left weak buffers on them that cost 172 ps once routed (record of run T19). The clock nets have fewer neighbours and extract lower: on run T22 the median clock net mostly on M6 read 0.147 fF/um, and the chain of the core gates' west branch 0.113 fF/um, so with the signal figure the top's branches came out up to 70 ps later on the global routes than routed, the trunk got a pad it did not need, and routed, lane 0's inputs missed hold by 21.0 ps at FF (+30.7 ps on the global routes). The top therefore also names ``clock_layer_capacitance``: every estimate on the global routes is made with both sets of figures, each written as SPEF, and ``scripts/spef_merge.py`` takes the clock nets' sections from the clock estimate into the signal one, which is read back at every corner. The lane trunk's nets (``clock_signal_like``) run beside the lanes' data buses, extract like them (0.25 fF/um) and keep the signal figure. A SPEF of the clock nets alone can't be read over the estimate, since reading one removes every other net's parasitics. After the repair, the worst paths are sized by steps as in the ECO (``global_route_sizing``, ``flow/sizing.tcl``), since on T22 the repair stopped 37.5 ps short of its 30 ps margin (record of runs T23 and T24). The top also sets ``route_by_resistance``, so its global routes choose layers by wire resistance on critical nets (``-resistance_aware``). On run T14's repaired placement the frame broadcast to lane 0 had been routed on thin lower metal, and the same design routed this way went from -106.8 to -21.7 ps, with no overflow, in about six minutes a route instead of one. The trunk's long nets then take the upper layers too, and on run T16's first global route the lanes' mean register arrival (the lane pin plus the lanes' internal latency from their slow view) was 538.5 ps against 581.0 ps for the top's own registers, which the tree stage had balanced. A level that sets ``balance_lane_trunk`` therefore adds ``BUFx4`` delay buffers ahead of the trunk's middle buffer on the first global routes, before the repair, until the two means are within half a stage (run T18: two buffers, 590.7 against 576.3 ps). It reads the arrivals with the derates lifted, as the tree stage does; with the derates, the top's registers read 14 ps later against the lanes' view latency (run T25).

The top balances its branches before that step. The tree stage balances them on placement estimates, which differ from the routes branch by branch: on run T25 the root's west gates, which clock the grid and edge port registers, came out at 501 ps on the merged estimate against 590 ps for the lanes' register arrival, and the east third's memories at 490 ps, and routed, each branch lay within 25 ps of its estimate. A level that sets ``balance_branches`` balances each unit of a branch (a unit gate, or a register or memory branch at its chain's head) on the lanes' register arrival, with the derates lifted, in stages of 25 ps. The unit gets ``BUFx4`` pads ahead of its clock pin until its latest leaf lies within half a stage of that arrival, and each earlier leaf below it (a buffer that drives only registers and memories) is then padded ahead of its input up to the arrival, with at most four pads. A gate whose latest leaf is more than half a stage late loses that many of the pads stacked above its clock pin, while a chain, whose buffers also repeat its wire, is never cut here. Balanced on the mean, a gate's late leaves stayed up to 55 ps above the arrival (run T29). The repair that follows sees the later launches. ``insert_buffer`` needs the detailed placer to have run in the session, so ``detailed_placement`` runs first. Buffers made in the database instead left the repair with ``EST-0104`` (inconsistent parasitics state). The tree stage also sizes its buffers on placement estimates, on which the long wires of a gate's own tree look short: on run T25 a ``BUFx12f`` above ten leaves of the kinematics engine's largest gate drove 58.6 fF, its far leaf saw 132 ps of slew at SS once routed, and its eleven registers came last on the die, at up to 631 ps. A level that names ``clock_tree_slew_limit`` (top: 60 ps) sizes up, in up to three passes on the merged estimate, every buffer of the builder's trees, every leaf and driver of the tree stage's own small trees and every unit gate whose driven pins see more slew at SS than that; a cell at its largest size is listed with its slew. Sizing can't mend a long wire: on run T26 the kinematics engine's leaf 15 still saw 123.3 ps of slew over 37.6 ps of wire from its ``BUFx24`` parent once routed, and five registers at the far end of another of its leaves reached 66.7 ps at TT. Before the branches are balanced, the top therefore gives every load of the trees below the branches that lies more than 30 um (the builder's cluster diameter) from its driver, and sees more than 60 ps on the merged estimate, a repeater (``flow/edge_validator/clock_wires.tcl``). A buffer load gets a ``BUFx12f`` halfway along its wire. The far registers of a leaf get a copy of the leaf at their centre, driven from the leaf's input, so that they keep the leaf's depth; below a unit gate they get a ``BUFx12f`` under the gate instead, since a copy beside the gate would lose the gating. Once a cell's master has changed in the session, ``insert_buffer`` and the repair stop with ``EST-0104``, so this sizing comes last, after the repair and its incremental route. Each step edits the design between ``global_route -start_incremental`` and ``-end_incremental``. After the repair, the changed nets are routed incrementally, and the whole design is routed again only when overflow is left. A whole route also moves the nets that the repair left alone and, with layers chosen by resistance, put the nets that the repair had mended back on lower metal (run T15: +9.6 ps after the repair, -137.5 ps after the whole route). ``repair_antennas`` and ``check_antennas`` run last. The ASAP7 technology file has no antenna rules, so both find nothing as the kit stands.

``flow/detail_route.tcl`` runs ``detailed_route`` on the guides for ``route_iterations`` passes (6 in the lane, 16 at the top) and writes the violations that remain to ``6_2_route_drc.rpt``. The lane's later passes removed few markers each, so the count left is for the sign-off routing check to report. The top's router used to stop after five passes with a few markers left (12 on run T17, 5 on run T19, among them a short to VDD that failed LVS), while its fifth pass took about a minute. Routing the finished database again to clear them costs a walk over the whole die (on T19, pin access for 30 minutes and then a tenth of the first pass in 10 more, at four threads beside sign-off), so the top now runs its later passes in the first route.

ECO
~~~

A level with ``flow/LEVEL/eco.tcl`` repairs its routed database in an ECO stage, ``flow/eco.tcl``, which writes ``6_3_eco.odb``. The level's file holds the stage's margins and switches. The stage finds its work by query on the routed and extracted database, so it serves a rebuilt database as well, and on a clean one it finds nothing and writes the database unchanged.

The lane runs two rounds and the top one. Each round's detailed route walks the whole die (about an hour at 12 threads on the top, run T26), and on the top it routes every signal net again, which moves setup and hold by 10 to 20 ps each time: on run T26 the round's sizing took setup to -13.9 ps on the extracted database and the route left -26.3 ps, and a second round on that database (run T27) took setup to -22.5 ps but hold at FF from -10.5 to -16.7 ps on 13 endpoints. A level with more than one round writes each round's database but the last (``6_3_eco_round1.odb``), and the stage started with ``ECO_START_ROUND=2`` reads it and that round's router report and goes on from the second round. Each round extracts the database, reports setup and hold, slew and clock pin slew at every corner, and repairs:

- Memory stacks. The router's report names a net and an instance in each spacing marker. Where the net is on a memory that stands on the named one, the marker is that memory's lowest pin, 48 nm above the lower memory's obstruction, which the ASAP7 technology holds to the 72 nm wide-metal spacing (``USEMINSPACING OBS OFF``). No route to the pin can clear it, so the upper memory and every memory stacked on it rise by one track of the pin's layer, and their supply vias rise with them. In the lane, each column's second, third and fourth memories rise by 48, 96 and 144 nm.
- Router markers (top, ``eco_reroute_markers``). Every signal net that a marker of the last detailed route names loses its wires and is routed again.
- Port gates (top, ``eco_port_gate_clock``). Sign-off holds every port register within 50 ps of the mean arrival over all registers of the clock, each taken midway between its early and late arrival. The stage measures them the same way, with the port budget helper that the SDC sources, and puts a ``BUFx4`` ahead of each unit gate whose earliest port register lies more than 38 ps below the mean at any corner, one a pass, while its latest stays inside that window. A gate whose registers launch paths that end inside the block is not padded, since the pad delays those launches as much as it moves the port registers, and the routed database can then only be sized; the stage lists such a gate with the number of those endpoints and their worst setup slack, and its port registers are left to the clock tree and the global route stage to balance. The grid loader's beat registers are both: they capture the grid port and drive the grid beat to the four lanes. On run T25 the stage gave the beat gate four buffers and the beat into lane 3 went from -36 to -122 ps.
- Clock pins over 55 ps at the slowest corner. Registers on a branch of the tree get a ``BUFx4`` of their own, a leaf buffer more than 30 um from its sinks moves to their middle, and any other driver is sized up until its sinks are under the limit.
  The top only sizes drivers (``eco_clock_sizing_only``). A new or moved clock cell has no extraction until its round is routed, so the round's own repairs cannot see what it does to skew. On run T12 a leaf buffer moved 138 um, and its registers' clock came 206 ps later once routed, which made the round's worst hold miss. A level that sets ``eco_clock_split`` gives the sinks that a driver of the largest size still leaves over the limit a ``BUFx4`` of their own at their middle. The top does not: on run T27 such a buffer for ten registers of the kinematics engine, at the far end of a ``BUFx24`` leaf, drove them at 115.7 ps at SS once routed, against 72.9 ps before.
- Slew, capacitance and fanout (top, ``eco_repair_design``), by the resizer's ``repair_design`` on placement estimates, since on extracted wires alone it buffers almost nothing.
- Slew over 90% of the library's limit, by sizing up the driver.
- Setup under 20 ps (top, ``eco_repair_setup``). The cells of each such path are sized up a step at a time from the endpoint back while the endpoint gains. The sizing is shared with the global route stage (``flow/sizing.tcl``).
- Hold under 10 ps at any corner, by the smallest delay cell (``hold_cells``) at the endpoint's pin that meets the margin while setup stays above 20 ps. At the top (``eco_hold_upstream_first``), where an input back along the worst hold path has more setup slack than the endpoint by the setup margin, the cell goes first to the input with the most, since it carries the fewest of the paths that the cell must not slow. On run T29 a cell at the sine table's address pins broke the read address's setup (95 to 110 ps there), while the configuration write's own gate input on the same hold path had 625 ps. Every endpoint's path is listed before the first cell, since walking a path after a cell was taken back stopped OpenSTA on a stale pin. After the electrical repair the stage times every net that a delay cell splits on the placement estimate, so a cell's gain on the hold path is counted from the slack read just ahead of it. The top holds the lanes' data inputs (``eco_block_cells``) to 20 ps and allows two cells in line there, since the lanes' views read hold at their inputs about 10 ps better than flat timing (run T19 at FF: lane 0's frame data at -22.7 ps in sign-off and in the stage, -33.2 ps flat). The memories, which the database also counts as blocks, keep the 10 ps margin. A delay cell that takes a lane input over the lanes' 100 ps slew limit is taken back as one that breaks setup is (``eco_block_slew_limit``), since on run T22 sign-off found 14 lane inputs over that limit behind the round's delay cells, worst 140.2 ps.

The changed cells are then placed with every other cell locked, every net on a changed cell, on a cell within 0.5 um of one or on a risen memory loses its wires, and the incremental global route gives them guides. The neighbours' nets are routed again because on run T20's first attempt the router stopped in its third pass (``DRT-1231``, a pin without access point) on two unchanged cells whose nets had kept their wires, after 1 h 10 min. Those two cells lie away from every changed cell, and the second attempt stopped on the same pins, so the neighbours did not help there. Should the router stop so, the stage routes every signal net again from its guides. On T20 that route ended with 631 markers, against 5 for T19's first route, so the fallback keeps a database but not a clean one (record of run T20). The nets whose pins stayed put get the global router's guides back before the route, since the route stage saves narrowed ones; with them the incremental route on T20's round still stopped in its third pass (record of run T21), so the top routes every signal net from its guides at once (``eco_route_whole``), which saves the hour before the stop. On run T22, from the clean make run, the incremental route stopped so on a third pin, and the whole route that followed in the same session left 762 markers, where the first route of the same die had left none. 608 of them lie between y = 200 and 240 um, where 722 of the round's 938 delay cells stand in the channel above the lanes, so the next step is to take the lanes' input hold out of the ECO into the tree stage's repair, where placement and the first route see it (record of the clean make run). The router keeps every net that has its wires in its first three passes and routes the others, but it visits the whole lane in each pass, so a round takes about as long as a routing run. The second round works on the first one's routed and extracted result. Extraction runs on a copy of the database in a session of its own (``flow/parasitics.tcl``), since ``extract_parasitics`` rewrites the wires in a form that the router then reads as broken (62,132 markers on the unchanged routed lane against 148).

Final database and GDS
~~~~~~~~~~~~~~~~~~~~~~

``flow/final.tcl`` reads ``6_3_eco.odb`` where the level has an ECO stage and ``6_2_route.odb`` elsewhere. It fills the rows with ``FILLERxp5_ASAP7_75t_L`` and ``FILLER_ASAP7_75t_L`` after routing. The fillers carry only the M1 rails, so they touch no wire. It joins their supplies, checks the placement and both supply nets, and writes ``6_final.odb``, ``6_final.def`` and ``6_final.v``. Before writing, it renames every net that shares its name with an instance, since ``insert_buffer`` names a buffer and its output net alike and a SPEF reader then takes the net's nodes for the buffer's pins. The netlist leaves out fill and taps, which have no logic. Parasitics are extracted with the platform's one rule set (``rcx_patterns.rules``), which therefore stands for every corner, and written to ``6_final.spef``.

KLayout streams ``6_final.gds`` from the DEF with the platform's cell layouts, and at the top with the lane's GDS for its four instances. The technology file for KLayout is made from the platform's template with the technology, cell and memory LEFs, and at the top the lane's LEF. The platform has no layout for the memories, so their cells stay empty in the stream (``GDS_ALLOW_EMPTY``).

Views
~~~~~

``flow/abstract.tcl`` writes each level's views from its final database and parasitics with propagated clocks. Each corner is written in a session of its own (``LIB_CORNER`` of SS, TT or FF), since with several corners loaded every view gets the slow clock-to-output. The slow session also writes the LEF abstract (``write_abstract_lef -bloat_occupied_layers``). The top's sessions read the lane's view of the same corner.

The script sets ``::timing_view`` before it reads the level's functional SDC. Both SDCs then skip ``set_driving_cell``, because ``write_timing_model`` would count the clock port's driver into every arc. The top's SDC also leaves out ``cfg_clk``, since ``write_timing_model`` makes no arcs against a clock that is defined on a pin inside the block. A slow view of run T4 written with ``cfg_clk`` had no arc on any AXI4-Lite port, nor on the three scan outputs whose chains end in the configuration domain. Without it, ``clk`` reaches the configuration registers through their gate, and those ports are timed against ``clk``. The Integration notes give the multicycle that the chip then needs on them.

The views state the clock latency on the ``clk`` pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, rising and falling, which are the earliest and latest arrival from the pin at a flop or memory clock pin, without derates. At the top a lane counts as a sink at its ``clk`` pin, so these figures leave out the lane's own latency, which the lane's view states in the same way. The setup, hold and clock-to-output arcs count from the ``clk`` pin and include the latency. ``write_timing_model`` sets the port delays, loads and derates aside, so the arcs carry no derate. Ports held by case analysis (``scan_en``, ``test_mode``), the unread reserved bits of ``s_edge_tdata`` and the low address bits of AXI4-Lite, and the constant response bits have no arcs.

The memories' typical-only views stand for every corner, so each Liberty view is an estimate, and the top's rests on the lane's views as well. The views cover functional mode only.

``make views`` gathers the hand-off under ``build/views/``, named after the level: the LEF, the Liberty at each corner, the final netlist, the parasitics at each corner, the GDS and the SDC of each mode. Built files are hard links into the level's folder. The SDCs are the committed ones read on the final database at SS and written out whole by ``flow/sdc_view.tcl``, and ``scripts/sdc_view_check.tcl`` reads each back in a fresh session before it takes its name (``make lane-sdc-bad`` must fail on a view without its clock). The platform has one set of extraction rules, so ``LEVEL_slow.spef``, ``LEVEL_typical.spef`` and ``LEVEL_fast.spef`` are the same extraction under three names, and only the cell libraries change from corner to corner.

Checks
------

The project's checks cover what the sign-off command doesn't measure, and a check that can't run fails. The failing cases are in ``tests/cases/``, and their targets pass only when the check fails.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - target
     - fails on
     - failing case
   * - placement checks
     - ``lane-place-check``, ``top-place-check`` (and the last step of ``LEVEL-place``)
     - an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an open supply
     - ``place_checks_bad.tcl`` (``lane-place-check-bad``)
   * - floorplan check
     - ``lane-check``, ``top-check``
     - utilization, keep-outs, pin sides, macro pins facing no logic, routing layers, chain count
     - ``floorplan_bad_lane.tcl`` (``lane-check-bad``)
   * - scan shift
     - ``lane-scan``, ``top-scan``
     - a chain whose ``scan_out`` does not repeat its ``scan_in``
     - ``scan_cut_chain.tcl`` (``lane-scan-bad``)
   * - flat timing
     - ``flat-timing``
     - negative setup or hold slack in either mode at SS, TT or FF
     - ``flat_timing_uncertainty.tcl`` (``flat-checks-bad``)
   * - clock insertion and skew
     - ``clock-insertion``
     - insertion over 595 ps (``clk``) or 715 ps (``cfg_clk``), or skew over 100 ps, at SS, TT or FF
     - ``clock_insertion_late_lane.tcl`` (``flat-checks-bad``)
   * - SLVT share
     - ``slvt-share``
     - more than 28% SLVT cells at the top, in a lane copy or over the block
     - ``slvt_share_swapped.tcl`` (``flat-checks-bad``)
   * - GDS check
     - ``views`` (``build/LEVEL/gds_check.log``)
     - a lane cell without cells or wiring, or with shapes above M6, a memory cell with layout, any other empty cell, more than one top cell
     - ``gds_lane_outline.py`` (``gds-check-bad``)

Placement checks
~~~~~~~~~~~~~~~~

``scripts/place_checks.tcl`` runs on every placed level as the last step of ``LEVEL-place``, so the flow stops at placement when it fails. It fails on:

- an unconstrained timing endpoint,
- a constraint that matches nothing, seen as an STA ``not found`` warning when the check reads the SDC or in the placement log,
- a macro that is unplaced, outside the core or overlapping another macro, and
- a supply pin on no net, or a power grid that ``check_power_grid`` finds open.

Its log, ``4_place_checks.log``, is written only when the checks pass, so the clock tree stage waits for it. ``tests/cases/place_checks_bad.tcl`` moves one memory onto another and cuts one supply pin, and ``lane-place-check-bad`` passes only if the check reports both.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/floorplan_check.tcl`` reads the placed database and the level's settings and fails on utilization off its target by more than 5 points (52% in the lane, while the top has no target and only reports its figure), a macro without its 2 um keep-out (rows or cells inside it), a pin off its side, a macro whose pins face no logic (the 3 um band beyond the halo on its pin side must be in the core, hold rows and touch no other macro), a routing setting or a pin above M6 in the lane or M7 at the top, and a chain count that differs from ``scan_chains``. A chain counts when its ``scan_in`` reaches a scan flop's SI, or a lane's ``scan_in``, through buffers only. A rule that can't be evaluated fails.

``tests/cases/floorplan_bad_lane.tcl`` breaks one rule of each kind in memory on the placed lane: it turns a column B memory to face the back of column C, moves ``clk`` to the south edge, drops a buffer against a memory and raises the routing limit to M7. ``make lane-check-bad`` runs the check on it and passes only if the check fails.

Scan shift
~~~~~~~~~~

``scripts/scan_shift`` simulates a level's final netlist with Verilator against its chain file. Cell models come from the Liberty functions through Yosys. The memories and the lane block are empty modules, since shift mode passes no data through them, and the clock gates get a latch model written by the script, because Liberty gives none for their state table. With ``scan_en`` and ``test_mode`` at 1, each chain gets a random bit every cycle for the longest chain's length plus 100 cycles. From a chain's length on, ``scan_out`` must repeat the bit sent that many cycles earlier, inverted where the chain file says so. A failing chain is reported with the length and polarity that it does shift as, if any. A chain file line that doesn't parse, a flop missing from the netlist, a failed build or a chain without a verdict fails the run.

At the top the lanes are empty, so ``top-scan`` covers the top's four chains and ``lane-scan`` the lane's four. ``lane-scan-bad`` ties SI of the middle flop of the first chain low in a copy of the lane's netlist (``tests/cases/scan_cut_chain.tcl``) and passes only if the simulation fails.

Flat checks
~~~~~~~~~~~

The flat checks time the block whole in OpenSTA from both levels' final netlists and parasitics (``scripts/flat_design.tcl``). The lane's netlist is linked under its four instances and its SPEF is read under each. Taps, fill and decap link as empty boxes, and any other missing module fails. A driver with a load and no parasitics fails, since its wire would time as zero. One session runs for each mode and corner, and its log in ``build/flat/`` takes its name only when the check passes. ``flat-checks-bad`` applies each case in memory after the SDC or the link and expects the verdict line to fail, not an error.

- Flat timing reads the top's SDC for the mode and adds the derates of the lane's memories, which the top's SDC does not name. A query that matches nothing fails, and so does a slack beyond a microsecond, which means that nothing was timed. Development runs on placed netlists can keep ideal clocks (``IDEAL_CLOCKS=1``). The case raises every clock's uncertainty to 300 ps.
- Clock insertion is the latest arrival from the ``clk`` pin at the clock pin of any flop or memory of both levels, and skew is the latest less the earliest over a clock's sinks. Clock gates pass the clock on and are not sinks. The SDC's derates are lifted before measuring, because the limit is the tree's own delay, to which the neighbours balance theirs. A sink that no clock reaches fails. The case doubles the late cell delays of the last lane, as if that copy came from a slower view.
- SLVT share counts the standard cells of the flat netlist at the top, in each lane copy and over the block. Taps, fill, decap, memories and the lane blocks are not counted. The case swaps every cell of the last lane that has an SLVT twin to that twin.

GDS check
~~~~~~~~~

``scripts/gds_check.py`` reads a level's stream in KLayout's Python module and fails unless:

- the level's cell is the only top cell,
- each hardened block is placed and its cell holds standard cells and wires on M2 to M6, and nothing from V6 up, so that the stream took the block's own layout rather than an outline,
- each memory cell is empty, since the platform has no layout for the memories, and
- every other cell (standard cells and vias) has shapes.

It prints the placements of each block and memory. On run T4's top it counted four lanes and 87 memories (64 ``fakeram_256x64``, 20 ``fakeregfile_64x64``, one ``fakeram7_64x256`` and two ``fakeram7_256x32``), all empty. ``gds-check-bad`` applies ``tests/cases/gds_lane_outline.py`` in memory, which cuts the lane cell to its outline and one M7 wire and puts a shape in one memory, and passes only if the check names all three faults.

Power, IR drop and own simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These checks are described with their scripts. In short:

- ``scripts/power_activity.sh`` runs the testbench on both levels' final netlists and dumps the full-load, idle and one-lane windows. ``scripts/power_figures.tcl`` gives the standard-cell power of each window at the typical corner and the memories' power from their enable duty, and fails on either power budget, on a memory enabled while idle and on memories of two lanes enabled at once with one lane busy.
- ``scripts/ir_maps.tcl`` solves the static drop of each level at full load, scales it to 1.25 times full load and holds each level to its share of the limit. The top is fed from ``bumps.txt``, and a bump that lands on no wire of its net fails. ``tests/cases/bumps_one_corner.txt`` feeds the top from one bump of each net in the south-west corner.
- ``scripts/bench_two_spheres.sh`` builds the testbench with Verilator on a copy of the RTL whose lanes take two spheres a cycle, runs every run that ``design.json`` lists and fails on a failed run or assertion. The long process of the testbench takes many minutes to compile with optimization, so the model is compiled without it. ``tests/cases/credits_taken_when_idle.patch`` takes a credit in every cycle without an issue, and ``bench-two-spheres-bad`` passes only if ``conflicts`` then fails on its rate.
- ``scripts/four_state.sh`` runs Icarus on the RTL, or on the final netlists (``four-state-final``), and fails when a control output is unknown after reset. Its copies of the cell and memory models change flop and memory outputs 10 ps after the clock, because with zero delay a flop behind a longer clock tree took the value that its launching flop had just written. ``tests/cases/four_state_unreset_valid.patch`` takes the reset off the result port's held flag.
