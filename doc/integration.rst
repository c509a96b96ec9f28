Integration notes
=================

The edge validator is delivered as one hard block, ``edge_validator``, of 693.036 by 263.52 um in ASAP7. It holds four copies of the lane partition (``u_lane0`` to ``u_lane3``) and 87 SRAM macros, and it runs from one clock pin at 1.0 GHz at SS. These notes are for the engineers who place it in the accelerator. The ports, registers and formats are specified in the Edge validator interface note, and the floorplan and clocking are derived in the implementation plan.

The block is not signed off. The figures below name the run that made them, and every timing figure that involves a memory is an estimate (see Estimates).

Clocks
------

``clk`` is the only clock pin. Inside, it drives the block's clock gate, the lane and unit gates, and a gate that passes every second edge as ``cfg_clk`` for the AXI4-Lite interface. The insertion is measured from the ``clk`` pin to the clock pin of every flop and memory of both levels, without derates, as the project's clock insertion check does. The neighbours balance their own trees to it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion budget
     - Skew budget
     - Delivered at SS
   * - ``clk``
     - 1.0 GHz
     - 595 ps
     - 100 ps
     - RUN T5 ROUTED: insertion and skew to be measured. Estimated on run T5's placement with run L5's routed lane: 620.9 ps, with 120.5 ps of skew.
   * - ``cfg_clk`` (inside)
     - 500 MHz
     - 715 ps
     - 100 ps
     - RUN T5 ROUTED: insertion and skew to be measured. Estimated as above: 579.0 ps, with 16.3 ps of skew.
   * - ``scan_clk`` on ``clk``, shift mode
     - 100 MHz
     -
     -
     -

The routed runs T4 and L4 gave 1,125.9 ps on ``clk`` with 313.8 ps of skew and 1,504.8 ps on ``cfg_clk``, on the tree builder's unrepaired tree. That tree has since been replaced.

The Liberty views state the insertion on the ``clk`` pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, rising and falling, at their own corner and without derates. At the top a lane counts as a sink at its ``clk`` pin, so the top's figures leave out the lane's own insertion, which the lane's views state in the same way. The setup, hold and clock-to-output arcs count from the ``clk`` pin and already contain the insertion, so the chip must time the block with propagated clocks and must not add the insertion again as a latency.

Divided clock and ``cfg_phase``
-------------------------------

``cfg_phase`` comes from the system's clock controller. It must be high in the core cycle that ends at each rising edge of the system's 500 MHz clock and low in the other cycle, and it must keep alternating at all times, through both resets too. The block registers its inverse as the enable of the ``cfg_clk`` gate, so ``cfg_clk`` rises exactly on the core edges at which the 500 MHz clock rises. Its budget is 400 ps of external delay against ``clk``, as for the edge port.

The block's SDC times the AXI4-Lite ports against ``cfg_clk`` with 1.0 ns of their 2.0 ns. The Liberty views cannot carry a clock that is made inside the block, so they time these ports against ``clk`` at every core edge. The registers behind the ports take only every second edge. Paths between the system's AXI4-Lite master and the ``s_axil_*`` ports must therefore get a multicycle of 2 core cycles for setup and keep their hold check on the launch edge (a multicycle of 1 for hold).

Port timing
-----------

The block registers every port inside, so each port sees at most one cell and a wire before or after its flop. The budgets count from the mean clock arrival at the block's registers, not from the clock pin (``at_mean_arrival`` in the SDC). The neighbours must balance their own trees to the block's insertion, and the external delays below count from that common arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, input and output
     - Side
     - Pin layer
   * - ``s_edge_*``
     - ``clk``
     - 400 ps
     - west, y = 210 to 260 um
     - M4 and M6
   * - ``s_grid_*``
     - ``clk``
     - 550 ps
     - west, y = 210 to 260 um
     - M4 and M6
   * - ``m_result_*``
     - ``clk``
     - 450 ps
     - east, y = 210 to 260 um
     - M4 and M6
   * - ``s_axil_*``
     - ``cfg_clk``
     - 1.0 ns of 2.0 ns
     - north, x = 267 to 341 um
     - M5
   * - ``cfg_phase``
     - ``clk``
     - 400 ps
     - north, x = 343 to 351 um
     - M5
   * - ``clk``, ``rst_n``, ``cfg_rst_n``
     -
     -
     - north, x = 343 to 351 um
     - M5
   * - ``scan_*``, ``test_mode``
     - ``clk`` (functional), ``scan_clk`` (shift)
     - 500 ps (functional), 4 ns (shift)
     - north, x = 353 to 387 um
     - M5

Every minimum delay is 0. The block's constraints drive each input with a ``BUFx4_ASAP7_75t_R`` and load each output with 10 fF. The Liberty views are written without those drivers, since the chip's own drivers take their place. The exact pin positions are in the LEF abstract. No pin is on the south edge.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low, asserted asynchronously at the pins and synchronized inside, where they act after two ``clk`` cycles. Each must be held low for at least 16 ``clk`` cycles, which covers the synchronizer, the registered copies to the lanes and two ``cfg_clk`` edges. At power-up both are asserted together. Either may also be asserted alone, in mid-traffic. What each one clears and keeps is tabled in the interface note.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports held off
     - From
     - To
   * - ``rst_n``
     - ``s_edge_tready``, ``s_grid_tready``, ``m_result_tvalid``
     - the third ``clk`` cycle after the pin falls
     - the first cycle after it rises
   * - ``cfg_rst_n``
     - AXI4-Lite ready and valid outputs
     - the fourth ``clk`` cycle after the pin falls
     - the first cycle after it rises

The cycle in which the pin changes is cycle 0. A transfer offered in the first cycle after a reset ends waits a few cycles and is not lost. In functional mode each reset pin reaches only the first flop of its synchronizer, bounded at 1.0 ns. In shift mode ``test_mode`` passes both pins straight to the registers, and the tester drives them on ``scan_clk`` like any other input.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 4k to 4k+3 belong to ``u_laneK``, and bits 16 to 19 are the top's own. Shift mode holds ``scan_en`` and ``test_mode`` high. ``scan_en`` opens every clock gate, so every flop shifts on the same rising edge of ``clk``, which carries the 100 MHz ``scan_clk``. Both are held low in functional use.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Run
   * - ``scan_in[15:0]``, four in each lane
     - 683, 684, 684, 684
     - L5
   * - ``scan_in[19:16]``, the top's own
     - 1,568, 1,568, 1,568, 1,567 (RUN T5 ROUTED: to be read from its chain file)
     - T4

The scan flops (``SDFH``) shift through their inverted output, so a chain carries its data inverted at every other flop. ``build/LEVEL/scan_chains.txt`` lists each chain's flops in order with their polarity, and the project's shift simulation checks every chain on the final netlists.

Power
-----

The block has one supply, VDD and VSS. Its pins are the M9 straps, 2.0 um wide, VSS and VDD side by side on a pair pitch of 6.25 um over the whole block. The bumps are on a 50 um pitch, VDD and VSS alternating in both directions:

- columns at x = 25 + 50k um, k = 0 to 13, and rows at y = 25 + 50j um, j = 0 to 4,
- VSS where k + j is even and VDD where it is odd,
- each pad taken as 16 um wide, over three M9 straps of its net,
- 35 bumps of each net, listed in ``signoff/edge_validator_bumps.toml``.

The static IR-drop budget of 3% at 1.25 times full-load power is shared out as 2.25% to the top and 0.75% to each lane, because their drops add.

When the grid is loaded and no edge is queued, the block gates its own clock and enables no macro. It wakes on an edge, a grid beat or an AXI4-Lite write without any action from software.

Layers and keep-outs
--------------------

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only, in the top's M8 mesh and in the M9 straps that are its supply pins. The abstract obstructs every layer from M1 to M9 over the block, so no chip wire crosses the block, and the bumps land on its M9 straps. The outline is the block's die, and its core is inset 1.08 um on every side.

Hand-off views
--------------

``make views`` writes the views under ``build/views/`` from each level's final database. The lane's set serves the four lane instances when the block is read hierarchically.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner
     - How it is made
   * - layout
     - ``edge_validator.gds``, ``lane.gds``
     - none
     - KLayout streams the final DEF with the platform's cell layouts, and at the top with the lane's stream for its four instances
   * - abstract
     - ``edge_validator.lef``, ``lane.lef``
     - none
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session
   * - timing
     - ``edge_validator_slow.lib``, ``_typical.lib``, ``_fast.lib``, and the same for ``lane``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``write_timing_model`` in one session a corner, with propagated clocks and the extracted parasitics and without input drivers. The top's session reads the lane's view of the same corner and leaves out ``cfg_clk``.
   * - netlist
     - ``edge_validator.v``, ``lane.v``
     - none
     - ``write_verilog`` of the final database without fill and taps, and without supply pins
   * - parasitics
     - ``edge_validator_slow.spef``, ``_typical.spef``, ``_fast.spef``, and the same for ``lane``
     - all three
     - one extraction with the platform's only rule set (``rcx_patterns.rules``), so the three files of a level are the same
   * - constraints
     - ``edge_validator_func.sdc``, ``_shift.sdc``, and the same for ``lane``
     - SS for the reference registers, any for reading
     - the committed SDC of the mode, read on the final database and parasitics at SS with propagated clocks and written out by ``write_sdc`` in ps and fF (see below)

The committed SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, and the top's finds the ``cfg_clk`` gate by query, so they do not stand alone. The SDC views are therefore resolved on each level's final database (``flow/sdc_view.tcl``). Every constraint is written out by name, ``cfg_clk`` is defined on the gate's ``GCLK`` pin, and each port delay keeps its committed value with ``-reference_pin`` on the register whose clock arrival was nearest the mean. No view sources a file. A second session must read each view with every query matched and get the same ``check_setup`` report and the same worst setup and hold slack as the committed SDC, overall, from the inputs and to the outputs. Otherwise the view is not written.

We choose the reference registers at SS, the sign-off corner for setup. The corner picks only the register, because the delays count from that register's propagated arrival, which the chip's tool computes at its own corner. At FF the sign-off command picks its own register nearest the FF mean. In functional mode the SS choice arrives earlier than that mean at FF by 7.1 ps in the lane (run L6) and by 5.3 ps on ``clk`` and 0.5 ps on ``cfg_clk`` at the top (run T4). Shift mode was not measured. At FF the views therefore give the input hold checks and the output setup checks that much less slack than sign-off, and the other two checks that much more.

The Liberty views cover functional mode only. Ports held by case analysis (``scan_en``, ``test_mode``), the reserved bits of ``s_edge_tdata`` and the two low address bits of AXI4-Lite, which no logic reads, and the constant response bits ``s_axil_bresp`` and ``s_axil_rresp`` have no arcs. The lane's views also serve the top's own flow, which places the lanes as blocks.

Memories in the layout
----------------------

The 87 memories are the platform's fakeram models: 64 ``fakeram_256x64`` and 20 ``fakeregfile_64x64`` in the lanes, and one ``fakeram7_64x256`` and two ``fakeram7_256x32`` at the top. The platform has no layout for them, so each is an empty cell in the stream, placed by name and orientation only. The project's GDS check fails on a memory cell with shapes and on a lane cell without its own layout. Real memory layouts must be merged into these cells before the block's DRC and LVS mean anything at the chip, and their timing replaces the memories' typical-only views.

Estimates
---------

These figures rest on an abstract or on a typical-only memory view, so they are estimates:

- every slack and timing arc that involves a memory, at every corner, because each memory has one typical view, which the SDC derates by 10%,
- the top's views and any top figure taken from the lane's views rather than its netlist and parasitics,
- the insertion figures above, which rest on the top's placement until the routed run is measured, and
- the power figures, whose memory part comes from enable duty and an assumed power per access.

Sign-off status
---------------

The block is not signed off. Sign-off runs on each level with its own configuration, and what it misses is listed in ``signoff/pending``. The lane (run L5) misses it on small items: hold by 7.5 ps at FF on four input endpoints, ten pins 6 ps over the slew limit, six clock pins over 60 ps of slew at TT, and 12 M4 spacing markers beside grid memories. The top's last routed run (T4) was routed on an unrepaired tree and carries run L4's lane, so its slack, clocks, electrical checks, IR drop, DRC and LVS are open. RUN T5 ROUTED: its sign-off figures replace these when it completes. The project's own checks (flat timing, clock insertion, IR maps) are open on the same runs, and the power budgets were met on runs T4 and L4 (idle 4.9%, one lane 26.9% of 67.2 mW).
