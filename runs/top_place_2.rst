Top placement, run T2
=====================

The top after the size reduction and the port fix (52,508 cells, 47,580 of them logic), on the die that follows the one-sphere lane (693.0 by 263.5 um, lane pitch 173.2 um, strip 52.8 um), with the four lanes read from the abstract and slow Liberty of run L3.

.. image:: images/top_place_t2.png

Timing repair started at -240.3 ps over 70 endpoints, all in the edge queue's pointers and count, and ended at::

   final |      13 |     132 |       11 |      0 |     3 |    +0.0% |  -25.487 |   -10000.0 |      -25.5 |      1 | u_edge_queue.count\[6\]$_SDFF_PP0_/D
   Design area 134212 um^2 74% utilization.
   worst slack max -22.6
   tns max -22.6

The ports no longer appear among the failing paths: the AXI4-Lite outputs, which missed by 180 ps in T1, and the edge port, which missed by 315 ps, now come from or go to a flop through one gate. The one endpoint left runs from the queue macro's read data into the queue's occupancy count (``u_edge_queue.count[6]``), 22.6 ps short, inside the 50 ps that this stage allows. Splitting the count's update from the macro's output is the next RTL change there.

The placement check fails this run::

   FAIL check_setup: Warning: There are 16 unconstrained endpoints.

The sixteen are ``scan_out[0]`` to ``scan_out[15]``. The lane ties its scan outputs low until scan is inserted, so its Liberty has no arc to them. Scan insertion clears it, and no exception was added meanwhile. Not run: clock tree, routing, hold, flat timing with the lanes' own paths.
