Integration notes
=================

These notes are for the engineers who place the edge validator in the accelerator. The ports, registers and formats are specified in the Edge validator interface note.

Clocks
------

- ``clk`` is the only clock pin. The block's tree is budgeted to at most 595 ps of insertion from the pin to every flop and macro, and 715 ps for the divided clock, so that it balances with the neighbours. Skew inside the block is within 100 ps.
- ``cfg_phase`` must come from the system's clock controller, high in the core cycle before each rising edge of the 500 MHz clock that runs the AXI4-Lite master, and it must keep alternating through both resets. The block's ``cfg_clk`` then rises on exactly those core edges.
- In shift mode, ``clk`` carries the 100 MHz scan clock (10 ns period), ``scan_en`` opens every clock gate, and ``test_mode`` passes both reset pins straight to the registers.

Port timing
-----------

The block registers every port inside, so each port sees at most one cell and a wire before or after its flop. The budgets of the specification are met against the mean clock arrival at the block's registers, not against the clock pin. The neighbours must balance their own trees to the same insertion, and the external delays below count from that common arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, both directions
     - Side
   * - ``s_edge_*``
     - ``clk``
     - 400 ps
     - west
   * - ``s_grid_*``
     - ``clk``
     - 550 ps
     - west
   * - ``m_result_*``
     - ``clk``
     - 450 ps
     - east
   * - ``s_axil_*``
     - ``cfg_clk``
     - 1.0 ns of 2.0 ns
     - north
   * - ``clk``, ``cfg_phase``, ``rst_n``, ``cfg_rst_n``, test ports
     -
     -
     - north

Each port is driven by the equivalent of a BUFx4 and loaded with 10 fF in the block's constraints.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold each low for at least 16 core cycles. Assert both together at power-up. A core reset alone keeps the configuration, the sine table, the sphere model and the grid, so software needs only to set ENABLE again. A configuration reset alone lets the edges in flight finish and then holds every new edge until the block is configured and enabled again.

Power
-----

The block has one supply, VDD and VSS. Its top grid has M7 straps and an M8 and M9 mesh for bumps on a 50 um pitch, VDD and VSS alternating, over the whole block. The IR-drop budget of 3% at 1.25 times full-load power is shared out as 2.25% to the top and 0.75% to each lane, because their drops add.

When the grid is loaded and no edge is queued, the block gates its own clock and enables no macro. It wakes on an edge, a grid beat or an AXI4-Lite write without any action from software.

Layers
------

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only, so the chip's grid may continue on them.
