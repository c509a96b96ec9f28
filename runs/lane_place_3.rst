Lane placement, run L3
======================

The first placement of the lane at one sphere a cycle, on its new floorplan (161.2 by 193.3 um, register files at the north ends of the two channels), with the configuration copy registered at the lane's pins.

.. image:: images/lane_place_r3.png

Synthesis gave 26,005 cells. Placement ended with::

   Design area 15850 um2 52% utilization.
   worst slack max 86.1
   tns max 0.0
   macros 21, unconstrained endpoints 0, unmatched constraints 0, open supply pins 0
   placement checks: pass

The run before it, on the same floorplan, missed by 15.1 ps (TNS -40.4 ps). Its ten worst endpoints were all bits of ``u_pose_control.next_start_q``, the link table, which added the seven link counts straight from the ``link_sphere_count`` pins in the 470 ps that the lane's port budget leaves. The grid bounds were likewise derived from the ``grid_origin`` pins before any flop, and the top saw a 335 ps setup on those pins in the lane's Liberty. Both copies now pass through a register at the pins first. They change only while no pose is in flight, so the added cycle changes no result. All bench runs pass with the change.

The worst path is now inside the interpolator, from the lookup register to the corner gather (+86.1 ps). Placement checks, the floorplan check (52.0% against 52%) and the failing floorplan case all behave as intended. Not run: clock tree, routing, hold.
