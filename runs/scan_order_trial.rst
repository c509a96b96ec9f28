Trial: scan chains ordered again after the tree
================================================

The chains are stitched by location after global placement, before the tree exists, so neighbouring flops of a chain
often hang on different clock gates. Half of the hold cells of run T6's top (3,480 of 6,760) feed a flop's SI pin.
This trial ordered each level's own chains again at the end of the tree stage and ran the whole repair after the
tree on the result, on run T6's tree (top) and run L5's tree (lane). The script was not put into the flow.

Hold on a shift path depends mostly on how much clock tree its two flops share. The 5% derate applies below their
common point, which at FF costs about 20 ps when the paths part at a feed buffer of the top and almost nothing on
one leaf net. At FF on T6's tree, shift paths within one leaf net had 10 to 20 ps of hold slack, and most of those
between leaf nets were below zero, whatever the step between their arrivals. Sorting runs of neighbours by falling
arrival alone took the SI deficit against the 15 ps margin only from -56.8 to -45.5 ns. The trial therefore cut each
chain into runs no wider than the builder's cluster diameter (30 um) and ordered each run depth first along the
tree, later branch first, keeping each chain's ends, its single domain change, the synchronizers' first stages and
the flops that start failing setup paths in place.

.. list-table:: Hold at FF with scan_en freed, and the repair after the tree
   :header-rows: 1

   * - Figure
     - top, stitched
     - top, ordered
     - lane, stitched
     - lane, ordered
   * - SI endpoints below 0 ps (total)
     - 1,576 (-20.6 ns)
     - 400 (-6.0 ns)
     - 588 (-5.6 ns)
     - 107 (-0.8 ns)
   * - SI endpoints below the 15 ps margin
     - 4,063
     - 2,668
     - 1,547
     - 869
   * - Hold cells after the repair
     - 6,759
     - 5,643
     - 2,702
     - 2,122
   * - of which feeding SI only
     - 3,479
     - 2,393
     - 1,119
     - 579
   * - Worst setup after the repair
     - -0.8 ps
     - -0.8 ps
     - +45.2 ps
     - +46.8 ps
   * - Chain wire, flop to flop
     - 24.6 mm
     - 25.8 mm
     - 10.7 mm
     - 11.1 mm

The repair's own ``RSZ-0032`` line counts insertions (869 at the top), while the database holds 6,759 hold cells, so
the cells were counted in the database. ``scripts/scan_shift`` passed on all four chains of both levels' ordered
netlists. It checks each chain's length and polarity, which the order does not change, so it does not confirm the
order inside a chain.

Most of the shift-path cells left sit on paths within one leaf net whose hold slack lies between 0 and 15 ps (1,774
at the top): each gets one ``HB3xp67`` for the repair's margin alone.

Not done: global routing, the routed flow and sign-off's crossing check on an ordered database. The gain (16% at the
top, 21% in the lane) was judged too small to change both levels' flow in the middle of closure.
