Top placement, run T1
=====================

The top at 52,012 cells (before the size reduction) was placed with the four lanes as hardened blocks, read from the abstract and slow Liberty of L2. The die is 736.2 by 276.0 um.

.. image:: images/top_place_r3.png

Timing repair started at -380.8 ps over 475 endpoints and ended at::

   final |      12 |     589 |       33 |      0 |    36 |    +0.0% | -316.102 |   -10634.2 |    -5234.7 |    141 | _100367_/D
   worst slack max -315.5
   tns max -4860.7

Two faults of the RTL's port structure set the worst figures. ``s_edge_tvalid`` fed the EDGE_COUNT incrementer without a register, through an 18-deep OR chain (-315.5 ps), and the AXI4-Lite ready and valid outputs were gated by a configuration reset that the root clock launches, against a cfg_clk budget of 1.0 ns (-179.5 ps on ``s_axil_wready``). Both break the rule that every port meets a flop through at most one cell. The fix registers the edge transfer before it is counted and drives the AXI4-Lite outputs from cfg_clk registers only.

The lanes' own paths are not in this figure, since the top reads them from Liberty. Not run: clock tree, routing, hold, flat timing.
