Top power grid and the full-load power of the IR check
======================================================

Sign-off's power and IR checks on run T4's routed top and run L5's routed lane, with the power taken over the
workload's steady span, and a new top grid above M6. The new grid was built on the top's floorplan (``flow/floorplan.tcl``
and ``flow/pdn.tcl`` against run L5's lane views) and put in place of the grid of run T4's routed database, where it
was solved with sign-off's resistances, sources and instance powers. Neither database was placed or routed again.

Power
-----

Sign-off took its power over the whole workload run, 28.9 us, most of it spent loading the configuration, the sine
table and the grid. The ``[power]`` tables of both levels now take the steady span that the testbench measures its
throughput on, from ``cycles_per_pose_start_ns`` to ``cycles_per_pose_end_ns``, at the typical corner::

   PASS  power        3 of 3 items passed, 453 s
           note: activity is counted from 12953.8 to 26777.8 ns of the run's 28875.8
   figures: power_mw=103.37

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off, whole run
     - Sign-off, steady span
     - Own figures, 3 us of the span
   * - cells, one lane
     - 8.9 mW
     - 12.1 mW
     - 13.0 mW
   * - memories, one lane
     - 76.7 mW
     - 91.3 mW
     - 10.2 mW
   * - top
     - 21.5 mW
     - 25.4 mW
     - 15.5 mW
   * - block
     - 367.8 mW
     - 438.8 mW
     - 108.1 mW

The whole-run block figure counted each lane at run L4's 86.58 mW. The cells agree within 8%. The memories do not:
sign-off adds the locked figure for one access a cycle to each memory and counts the memory view's own clock-pin
energy as well (1.345 pJ an edge, enabled or not, 2.7 mW at a running clock), with 0.13 mW of leakage. That is
72.8 mW of each lane's 103.4 mW, and no ``[power]`` key removes it. Cell leakage is 0.32 mW of the block at TT, so
even several times that at SS would move the figure by under 1%.

The top's first run after a lane run of ``--only power,ir`` counted the lanes at nothing (25.36 mW, 2.88% of drop),
and said so only in a note, because the top takes a lane's power from a lane run that read the lane's GDS. With the
lane run again with ``lvs`` the top counted them::

   note: each lane counts with the 103.4 mW of its own run
   fail drop/VDD: 19.075 % (at most 1.8), 134 mV at u_lane2 (433.134, 100.797)
   fail drop/VSS: 11.167 % (at most 1.8), 78.2 mV at u_lane0 (86.67, 100.413)

Causes
------

Solving run T4's grid again with one layer at a time made ideal, at 436 mW, put 19.0% of VDD drop down to 12.6% with
M9 ideal, 12.3% with M8 and 14.1% with M7, and to 1.6% with all three. Each layer carried the whole block's current
through a few straps: one M8 strap of a net every 50 um, two M9 straps under each bump column, 100 um apart for a net.
pdngen had built only two of the three M9 straps a bundle: it cuts a strap that comes within twice the wide-metal
spacing (2 x 1.0 um) of a strap from another stripe set, even of its own net, and the three straps 3.2 um apart were
three sets.

The analysis draws a hardened block's current at the middle of each of its supply pins, so every lane pin carried its
current from the nearest M7 strap to its middle. The largest single drops at 1.25 times full load on sign-off's
segment currents were 56.8 mV on a lane pin (8.3 um of 0.288 um M6), 37.1 mV on an M7 strap, 35.1 mV on M8 and
24.1 mV on M9.

Fix
---

- M8 and M9 are meshes of 2.0 um VSS and VDD straps side by side on a pair pitch of 6.25 um, an eighth of the bump
  pitch, each layer one stripe set. Every bump column falls midway between a VSS and a VDD strap.
- The bumps alternate in both directions, VSS at the south-west bump, and each 16 um pad takes three M9 straps of its
  net. ``scripts/bumps.tcl`` writes 210 sources and fails on a bump that covers no strap of its net.
- The M7 pitch is a sixteenth of the lane pitch (10.827 um), and one M7 pair straddles the middle of every lane. M7
  keeps its width and share of the tracks.
- ``tests/cases/bumps_one_corner.txt`` now lands on straps. On run T4's grid its two bumps landed on no wire, so the
  IR maps' bad case failed for that reason rather than for its drop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Solve, VDD and VSS at 1.0 times
     - Run T4's grid
     - New grid
   * - sign-off, steady span, 438.8 mW, on run T4's routed top
     - 19.08%, 11.17%
     - 2.31%, 2.42% (own solve, sign-off's model)
   * - own solve on the floorplan, lanes at 103.4 mW, strip spread over its taps
     - 18.95%, 11.21%
     - 2.31%, 2.44%
   * - specification's full load, 31.7 mW a lane, 152 mW in all
     - 5.90%, 3.45% (floorplan)
     - 0.89%, 0.89%
   * - lane supply pins cut into 15 pieces, 438.8 mW
     -
     - 1.03%, 1.09%

The own solve reads run T4's routed grid exactly as sign-off does (19.07% and 11.17%). The new grid passes the
specification's share at its full load (1.11% at 1.25 times against 2.25%), and misses sign-off's 1.8% at sign-off's
figure, worst at the middles of lanes 2 and 0. With the lanes' pins drawn in pieces the same grid reads 1.03% and
1.09%, so most of what is left is the lanes' current drawn at the middle of each pin.

Not checked
-----------

- Sign-off has not run on the new grid, which needs the top placed and routed again. The M7 straps shift west by
  0.6 to 2.4 um, and M8 and M9 now hold about 4,620 and 2,710 via arrays a net between M8 and M9 and between M7 and M8.
- DRC of the denser M8, M9 and via arrays, the IR maps (``make ir-top``) and the IR maps' bad case were not run.
- The lane's grid and abstract are unchanged. Writing each lane supply pin as shorter pieces in the abstract is the
  measured remedy for the middle-of-pin draw.
