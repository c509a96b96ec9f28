Run T28: repeaters on the top's long clock wires
================================================

Run T26 left ``clk`` insertion at 630.1 ps at SS, five clock pins of the kinematics engine at 66.7 ps at TT
against sign-off's 60 ps, and hold 10.5 ps short at FF into the sine table's address. T28 lays the top out again
with the flow of commit ``32ff941``, which adds two mends and one change to the ECO's route:

- On the first global routes, before the branches are balanced, every load of the trees below the branches that
  lies more than 30 um from its driver and sees more than 60 ps on the merged estimate gets a repeater
  (``flow/edge_validator/clock_wires.tcl``): a buffer load a ``BUFx12f`` halfway along its wire, a leaf's far
  registers a copy of the leaf on the leaf's input.
- The ECO puts a hold delay cell on the first input back along the hold path with setup slack to spare, where one
  at the endpoint breaks setup or slew.
- The ECO's incremental route gives the changed nets their guides by resistance, as the global route stage does.
  This change was taken out again (commit ``d8972db``), since it stopped the ECO (below).

The machine had been replaced, so both levels were built again. ``make -j3 NUM_THREADS=12 top-place lane-signoff``
on commit ``32ff941`` in a fresh clone built the lane (run L9) and the top through placement. L9 is L8's flow again:
its ECO used no hold cell on the path, and its sign-off by make reads exactly L8's figures (``SIGNOFF PASS lane: 29
passed``, setup +3.1 ps, hold +5.4 ps, 103.86 mW), with the current RTL. The top's tree, its repair and its global
route then ran by make at 12 threads. A later make call for the routing redid the top's floorplan for a reason that
was not found, and was stopped, so the detailed route, the ECO and the final stage ran by hand with make's commands at
14 threads. The top's synthesis and placement repeat T25's (lane pins 260.0 ps and target 579.0 ps in the tree stage,
as on T26). All timing, power and drop figures rest on the typical-only memory views and are estimates.

The repeaters
-------------

The global route stage placed 32 repeaters, all ahead of buffers: 29 builder leaves under three large unit gates
(the kinematics engine's among them), the builder's first buffer of the edge port's data clock, and two of the tree
stage's own drivers, one of them above the grid loader's beat gate. No leaf's far registers saw more than 60 ps on the estimate, so no leaf was copied.

A reading of the tree on the first global routes with the derates lifted (a scratch session, before and after the
repeaters, before the branches were balanced and before the sizing) shows what they did:

.. list-table::
   :header-rows: 1

   * - Figure
     - before the repeaters
     - after
   * - latest register on ``clk``
     - 600.8 ps (result collector)
     - 612.1 ps (``u_kinematics_engine.q3_link[2]``)
   * - leaf 15 of the kinematics engine
     - its parent ``clkbuf_1_1_0__47443_`` at (455, 223) um, the leaf at (344, 211) um
     - a ``BUFx12f`` at (400, 217) um; the leaf's input 44.2 ps of slew, the repeater's 66.2 ps

The estimate did not show leaf 15 late before the repeater, and the repeater made it 12 ps later there. The sizing
after the repair then took the parent to ``BUFx24`` in two passes (69.4 and 63.1 ps).

The leaf that T26 left over the clock pin limit, ``clkbuf_leaf_20__47445_``, is a builder leaf of 20 registers
that span 124 um, the farthest 84 um from the leaf. The estimate gave its registers 52.8 ps, so the mend did not
touch it; routed they read 69.6 ps at SS. The builder's clusters are meant to be 30 um across
(``clock_cluster_diameter``), and this one is four times that. The estimate reads the slew of such long leaf nets
about a quarter low, so the mend's slew test should be replaced by the distance alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - T28
     - T26
   * - global route, branches
     - 37 pad buffers in the first pass, none in the second; trunk 0 buffers (lanes' registers 585.0 ps, top's
       586.1 ps)
     - 43 pad buffers, none in the second
   * - global route, slew sizing
     - 3 cells sized, none left over 60 ps
     - 5 cells sized, 8 left at the largest size over 60 ps
   * - global route with repair and sizing (merged estimate)
     - setup -29.4 ps (TNS -42.2 ps), hold +9.6 ps, 261 hold buffers, no overflow
     - -26.7 ps (TNS -40.1 ps), +13.8 ps, 227 hold buffers
   * - detailed route
     - 0 markers, 61 min at 14 threads
     - 0 markers, 57 min at 12 threads
   * - routed, before the ECO
     - setup -38.1 ps, hold -36.1 ps at FF on 205 endpoints; clock pins up to 69.6 ps at SS, 63.8 ps at TT
     - -48.9 ps, -37.7 ps at FF on 210 endpoints; clock pins up to 63.4 ps at SS
   * - ECO port gates
     - beat gate -37.6 to -9.4 ps from the mean at SS; the edge port's two data gates at -42.2 to -35.0 ps listed as
       not padded
     - beat gate -34.3 to -5.6 ps; edge data gates -46.6 to -40.0 ps
   * - ECO hold
     - 328 endpoints given delay cells; six address inputs of the sine table left as they were, none on the path
     - three endpoints left
   * - after the ECO round (second attempt, stage's own report)
     - setup -62.0 ps at SS, hold -10.9 ps at FF on 4 endpoints, clock pins up to 65.3 ps at SS and 59.3 ps at TT
   * - flat ``clk`` insertion (``scripts/clock_insertion.tcl`` on the final database with L9)
     - 620.7 ps at SS with 86.7 ps of skew, 73.9 ps at TT, 76.0 ps at FF
     - 630.1 ps, skew 103.2, 83.2 and 72.0 ps
     - setup -26.3 ps, hold -10.5 ps at FF on 3 endpoints, clock pins up to 72.9 ps at SS and 66.7 ps at TT

The ECO's first attempt made its repairs (733 cells changed, 3,644 nets to route again) and then stopped in the
incremental route by resistance::

    [INFO GRT-0009] rerouting 920 nets.
    [ERROR STA-2300] vertex eco_hold31165/A level 541 != bfs level 882
    Error: eco.tcl, 862 STA-2300

The resistance-aware route times the design, and the timer's levels were stale after the round's delay cells. The
change was taken out and the ECO started again on the same routed database at 04:09 and finished at about 05:10 with 0 router markers. Its setup is worse than T26's (-62.0 against -26.3 ps), which was not traced. The final database, its GDS and the flat insertion check were made; the top's sign-off, flat timing, power and IR maps were started and had not finished when this record was written.

T28 has no sign-off, and its setup is worse than T26's, so T26 stays the top's layout of record.

.. image:: images/top_route_t28.png
   :width: 100%

The picture is T28's routed database before the ECO.

The sine table's hold
---------------------

The hold miss into the sine table's address was read on the ECO's extraction of the routed database, at FF. Its
worst path starts at ``memory_write_index[7]``, a register of the configuration clock that writes the model's
tables, and ends at ``addr_in[7]`` on ``clk``:

.. code-block:: none

   305.7 ^ memory_write_index[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   417.8 ^ u_kinematics_engine.u_sine_table.u_macro/addr_in[7] (fakeram7_256x32)
   371.2 ^ u_kinematics_engine.u_sine_table.u_macro/clk (fakeram7_256x32)
    50.0   library hold time
   -13.3   slack (VIOLATED)

The memory's clock passes four branch pads (``clock_branch_pad``, 60 ps) that the global route stage added to the
east memories' branch, since those memories were the earliest sinks of the die, and the memory asks for 50 ps of
hold. The data path is four cells, two of them the read address's buffers, and the read address from
``u_kinematics_engine.phase[1]`` has 102.0 ps of setup at SS at the same pin. The ECO left the six address inputs
as they were. The pin's setup leaves room for a delay cell, so what stopped it was, most likely, the slew limit
of 100 ps that the ECO holds a hardened block's inputs to (``eco_block_slew_limit``): the memories are blocks to
the database too, and a weak delay cell on an address pin is slow. The new step back along the path found no input
that took a cell either. Which test stopped each attempt was not logged, so this reading is not confirmed.

What this run does not settle
-----------------------------

- The repeaters follow the estimate's slew, which misses the wide leaves that matter; the next run should give a
  repeater or a copy by distance alone, and hold the builder's leaves to their cluster diameter.
- The ECO's block slew limit should cover the lanes' inputs only, with the memories held to their own Liberty limit,
  and each failed hold attempt should say which test stopped it.
