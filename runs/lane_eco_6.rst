Run L6: the lane's ECO stage on run L5's routed database
========================================================

Run L5's whole sign-off failed the lane on four small items: hold at FF on four ``grid_origin`` input paths (-7.5 ps),
ten pins at 325.8 ps of slew against 320, six clock pins up to 67.2 ps of slew at TT against 60, and twelve M4
spacing markers. Run L6 is ``flow/eco.tcl`` with the lane's targets in ``flow/lane/eco.tcl``, run by make between
detailed routing and the final stage (``6_3_eco.odb``). It finds what it repairs by query on the routed database
with each corner's parasitics, and sign-off's ``[frozen]`` table holds the result to the routed database's logic,
pins, pin order and outline.

Causes and fixes
----------------

- Markers. Each was the wire to a grid memory's lowest pin (``word[0]``) passing 24 nm from the corner of the memory
  stacked below it, whose obstruction ends at the top of the stack gap. The ECO raises each upper memory of a
  stack by whole M4 tracks (0.048 um a step, up to 0.144 um), which opens the gap that the router's spacing needs.
- Hold. Delay cells (``HB1xp67``, ``HB2xp67``) on the failing input paths and on shift and data paths below a 10 ps
  margin, each checked against its setup slack at SS (the least left was 251 ps on a data path).
- Slew. One driver resized (``_25982_``, ``INVx1`` to ``INVx2``).
- Clock pins. The builder had left registers of small gate trees on the H-tree's branch buffers and one leaf buffer
  53.6 um from its registers. The ECO gives such registers a buffer beside them, moves the far buffer to its
  registers' middle, and upsizes the memory clock buffers (``BUFx4`` to ``BUFx5``) whose pins were over 55 ps at SS.
  ``flow/lane/clock_tree.tcl`` now does the first two in the tree stage, so a fresh build should not need them.

Round 1 changed 46 cells, routed 1,577 nets again and left the router with no violation after five passes (1 h 6 min
at four threads, under load).

.. list-table:: The ECO's own measurement on its extracted database
   :header-rows: 1

   * - Figure
     - before (run L5)
     - after (run L6)
   * - Setup at SS, TT, FF
     - 30.9, 187.0, 261.8 ps
     - 33.0, 186.6, 261.5 ps
   * - Hold at SS, TT, FF
     - 7.9, 0.7, -3.8 ps
     - 26.0, 15.8, 10.5 ps
   * - Pins over their slew limit
     - 10
     - 0
   * - Clock pin slew at SS and TT
     - 70.7 ps (31 pins over 55), 67.2 ps
     - 54.5 ps, 44.7 ps
   * - Router markers
     - 12
     - 0

The ECO's hold figures come from its own extraction, which read sign-off's -7.5 ps at FF as -3.8 ps, so its margin
is 10 ps.

Sign-off
--------

A whole ``signoff run signoff/lane.toml -j 4`` on the final stage's database of run L6, in a working copy whose
configuration had the ``[frozen]`` table above but still took sign-off's power over the whole workload run at its
default corner, ended::

    SIGNOFF PASS lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - run L5
     - run L6
   * - Setup at SS
     - +30.9 ps
     - +33.0 ps
   * - Hold at SS, TT, FF
     - +4.3, -1.9, -7.5 ps
     - +26.0, +15.8, +8.0 ps
   * - Slew at SS
     - 10 pins over 320 ps, worst 325.8 ps
     - none over, worst 274.0 ps
   * - Clock pin slew at TT
     - 6 of 2,735 over 60 ps, worst 67.2 ps
     - none over, worst 44.7 ps
   * - Clock latency, skew, port skew at SS
     - 278.4, 49.4, 16.1 ps
     - 278.9, 45.7, 15.6 ps
   * - Router markers, DRC, IR drop
     - 12, 0, 0.28%
     - 0, 0, 0.28%
   * - Netlist cells, area
     - 30,219, 16,429 um2
     - 30,282, 16,433 um2

The frozen check found logic, pins, pin order and outline unchanged, with 63 cells added, 22 resized, 27 moved and
1,805 nets routed again. Its first run failed because run L5's routed database names a net and a cell alike
(``clock_delay5590``), which sign-off's reader refuses, so the ECO stage now also writes its start with the final
stage's net names (``6_3_eco_start.odb``). For this run that start was written by the same code in a session of its
own, not by running the 2 h 48 min ECO again. The ECO took two rounds (router 1 h 27 min and 1 h 6 min at four
threads).

.. image:: images/lane_eco_l6.png

Hold cells of run L5 by the kind of their worst path (FF, scan_en freed): scan shift between flops under different
gates 979, under one gate 426, input ports 690, memory input pins 447, register to register under different gates
160. The memories' Liberty asks for a flat 50 ps of hold at every input, and the port registers clocked after the
mean arrival need the difference, since the minimum input delay counts from the mean.

What was not done
-----------------

- The first whole sign-off ran before the lane's ``[power]`` setting moved to the workload's steady span at TT (run
  ``runs/top_power_grid.rst``). A second whole run, ``signoff run signoff/lane.toml --record -j 4`` on the committed
  configuration and the same database, took 37 min and ended ``SIGNOFF PASS lane: 29 passed``, with 103.4 mW at TT
  (77.5 mW of it internal power, most of that the memory views' clock energy) and 0.34% and 0.32% of drop on VDD and
  VSS against 0.6. Its figures are in ``runs/signoff.csv``.
- Larger memory clock buffers load the memory tree's two root branches more: inner buffer inputs read up to
  152.9 ps at SS (L5: 125.7 ps), which sign-off does not judge. Repeaters there belong in the tree stage.
- The project's own checks other than the scan shift were not run on L6; the top reads L6's views from run T9 on.
- The tree stage's new handling of branch registers and far leaf buffers ran in an earlier form on run L5's
  placement only (8 nets changed, balance converged in 11 rounds). The committed form has not been run.
- The 2,702 hold cells of run L5 were not cut: ordering the chains after the tree removes about a fifth of them
  (runs/scan_order_trial.rst).
