Lane placement, runs L1 and L2
==============================

Both runs took the lane at two spheres a cycle from synthesis through placement on the first floorplan (172.0 by 205.7 um, grid memories in four columns of four facing two channels, register files along the north edge). The placed lane of L2:

.. image:: images/lane_place_r2.png

L1 ended with::

   Design area 19768 um^2 57% utilization.
   worst slack max -138.3
   tns max -22914.8

Its worst path ran 31 cells deep through adder and compare logic, ``DFFHQNx1`` to ``DFFHQNx1``, with MAJ and XNOR cells from 850 ps on. The netlist had lost its register names, so the path was traced by its cells. It was an RTL matter: the interpolation did a whole level of the trilinear blend in one stage, which measured about 1.05 ns on its own. We split each level into a compressor tree and an add, computed the clamp bounds of the grid address beside the offsets, and made the younger lookup's grant the last select of the queue.

L2, with those changes, ended with::

   Design area 18850 um^2 55% utilization.
   worst slack max -108.3
   tns max -1385.2

TNS fell by a factor of 16, and the miss moved to the transform's final add into the grid address. Utilization was 54.5% against the 52% target, within the floorplan check's 5 points.

After L2 the lane went to one sphere a cycle (see the plan, Sizes and margins), which halves its logic. The floorplan was sized for the larger lane, so it is redone for the new cell area before the next run. Not run: clock tree, routing, hold.
