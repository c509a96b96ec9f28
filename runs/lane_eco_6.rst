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

What was not done
-----------------

- The final stage, the views and the lane's whole sign-off were not run on run L6 in this pass, so the lane's
  pending rows stay, and the top still reads run L5's views.
- The tree stage's new handling of branch registers and far leaf buffers ran in an earlier form on run L5's
  placement only (8 nets changed, balance converged in 11 rounds). The committed form has not been run.
- The 2,702 hold cells of run L5 were not cut: ordering the chains after the tree removes about a fifth of them
  (runs/scan_order_trial.rst).
