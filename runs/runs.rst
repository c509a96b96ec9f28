Runs
====

Every run of the flow, newest last. Placement runs use ideal clocks, so hold, overflow and DRC have no figure until the clock tree and routing stages exist. Slack is at SS (0.63 V, 100 C) with 5% derates (10% on the memories), 30 ps setup uncertainty and the functional SDC. Cells are those of the run's synthesis, buffers and ties included, with a hardened lane or a memory counted as one cell.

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
