Runs L10 and T29: the far registers' leaf copies, and why the sine table keeps its hold miss
============================================================================================

Run T26 is the top's layout of record, with ``clk`` insertion 630.1 ps at SS, five clock pins of the kinematics
engine at 66.7 ps at TT against sign-off's 60 ps, and hold 10.5 ps short at FF into the sine table's address. T29
lays the top out again with the flow of commit ``8727d56``, which changes two things against run T28:

- On the first global routes, a leaf's far registers (over 30 um from the leaf) get a copy of the leaf where the
  merged estimate reads over 45 ps at SS, against 60 ps before, since T28's estimate read the far registers of
  ``clkbuf_leaf_20__47445_`` at 52.8 ps and the routed database at 69.6 ps.
- The ECO holds only the lanes' inputs to the lanes' 100 ps slew limit (``eco_block_slew_cells``), and logs the test
  that takes a hold delay cell back.

Both levels ran by make at 12 threads from one build: ``make -j3 NUM_THREADS=12 top-place lane-views`` rebuilt the
lane and placed the top, then ``make lane-signoff`` signed off the lane (run L10) and ``make -j2 NUM_THREADS=12
top-route`` ran the top's tree, repair, global route, detailed route and ECO. The top's synthesis and placement repeat
T25's (lane pins 260.0 ps and target 579.0 ps in the tree stage, as on T26 and T28). All timing, power and drop
figures rest on the typical-only memory views and are estimates.

Run L10
-------

L10 is the lane's flow of ``8727d56``, whose ECO changes only log lines for the lane. Its sign-off by make reads L9's
figures::

    SIGNOFF PASS lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +3.1 ps, hold +5.4 ps and 103.86 mW, on the current RTL. The run took 20 minutes.

Run T29
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - T29
     - T28
   * - global route, long clock wires
     - 28 repeaters ahead of buffers, two leaves' far registers copied: 5 of ``clkbuf_leaf_20__47445_`` (the
       ``q1_tag`` registers) and 4 of ``clkbuf_leaf_1__47445_``
     - 32 repeaters, no copy
   * - global route, branches and trunk
     - 42 pad buffers in the first pass, none in the second; lanes' registers 585.6 ps, top's 588.3 ps, no trunk
       buffer
     - 37 pad buffers; 585.0 and 586.1 ps
   * - global route, slew sizing
     - 2 cells sized, one left at 63.3 ps
     - 3 cells sized, none left over 60 ps
   * - global route with repair and sizing (merged estimate)
     - setup -18.7 ps (TNS -36.5 ps), hold +12.9 ps, 47 hold buffers, no overflow
     - -29.4 ps (TNS -42.2 ps), +9.6 ps, 261 hold buffers
   * - detailed route
     - 0 markers, 2 h 3 min at 12 threads
     - 0 markers, 61 min at 14 threads
   * - routed, before the ECO (the ECO's extraction)
     - setup -46.8 ps, hold -35.6 ps at FF on 210 endpoints; clock pins up to 51.5 ps at SS, 46.3 ps at TT
     - -38.1 ps, -36.1 ps at FF on 205 endpoints; clock pins up to 69.6 ps at SS, 63.8 ps at TT
   * - ECO port gates
     - 7 gates on ``clk``, none early by more than 38 ps; the beat gate and the edge port's two data gates listed
       as not padded (their registers launch into 656 and 492 endpoints inside the block)
     - as T29
   * - ECO hold
     - 320 endpoints; four address inputs of the sine table left under hold (``addr_in[3]`` -11.9 ps,
       ``addr_in[2]`` -8.6 ps, ``addr_in[1]`` -3.2 ps, ``addr_in[6]`` +0.2 ps against the 20 ps margin)
     - six address inputs left

The copies mended the clock pin slew. Routed, the worst clock pin reads 51.5 ps at SS and 46.3 ps at TT, against
T28's 69.6 and 63.8 ps and sign-off's 60 ps at TT. The five ``q1_tag`` registers see 15.4 ps of slew from their
copy.

The latest sinks
----------------

The routed database before the ECO was read with the ECO's extraction at SS, derates lifted, as the tree stage and
the flat insertion check read it. The top's registers span 526.9 ps (``u_grid_loader.beat_last``) to 640.2 ps, and
the lane pins lie at 270.6 to 278.9 ps, so the lanes' registers stand near 594 ps with the lane view's 319.0 ps of
internal latency. The late tail is the kinematics engine's alone:

.. code-block:: none

   640.2  u_kinematics_engine.q3_link[2]   <- clkbuf_leaf_15__47443_   slew 51.5
   633.5  u_kinematics_engine.q3_tag[0:4]  <- clkbuf_leaf_15__47443_   slew 37.5
   633.3  u_kinematics_engine.q1_tag[0:4]  <- the copy of clkbuf_leaf_20__47445_
   626.6  u_kinematics_engine.q1_column2   <- clkbuf_leaf_20__47445_

The path to ``q3_link[2]`` shows how the gate's branch is built:

.. code-block:: none

   362.7 ^ clkbuf_3_7_0_clock_core_gates_middle_feed_output/Y (BUFx24)
   393.4 ^ clock_pad__91860__1/Y (BUFx4)        tree stage's gate pad
   417.7 ^ clock_pad__91860__2/Y (BUFx4)        tree stage's gate pad
   444.4 ^ clock_branch_pad29763/Y (BUFx4)      global route stage's branch pad
   466.6 ^ _91860_/GCLK (ICGx2)
   490.6 ^ clkbuf_0__47443_/Y (BUFx16f)
   527.7 ^ clkbuf_1_1_0__47443_/Y (BUFx24)      10 loads, 47.0 fF
   576.6 ^ clock_repeater29744/Y (BUFx12f)      the long wire's repeater
   626.9 ^ clkbuf_leaf_15__47443_/Y (BUFx24)
   640.2 ^ u_kinematics_engine.q3_link[2]/CLK

Both the tree stage and the global route stage pad a unit gate until the mean of its registers reaches the target.
The gate ``_91860_`` carries 82 ps of pads above it, while below it the leaf behind the long wire's repeater runs
about 50 ps later than the gate's other leaves. Balancing on the mean leaves that tail above the target, and the
repeater, which T28 added for the leaf's slew, adds its own stage to it. The copy of ``clkbuf_leaf_20__47445_`` has
the same effect on a smaller scale: it sits at the centre of its five registers, 84 um from its driver, and its stage
reads 65.8 ps with the wire, so its registers come 7 ps after the leaf's own.

What would mend it is a balance of the leaves under a gate before the gate is padded: the gate padded to its
latest leaf rather than its mean, and its early leaves padded below it. This was not tried.

The sine table's hold
---------------------

With the ECO now naming the failed test, the reading of T28's record is wrong: the slew limit did not stop the
delay cells. Each was taken back for setup::

    a delay cell at u_kinematics_engine.u_sine_table.u_macro/addr_in[3] taken back: setup -18.0 ps
    a delay cell at u_kinematics_engine.u_sine_table.u_macro/addr_in[2] taken back: setup -0.6 ps
    a delay cell at u_kinematics_engine.u_sine_table.u_macro/addr_in[1] taken back: setup -33.2 ps
    a delay cell at u_kinematics_engine.u_sine_table.u_macro/addr_in[6] taken back: setup -2.2 ps

A scratch session on the routed database and the ECO's extraction (both corners) read the path. The hold path starts
at ``memory_write_index[3]`` of the configuration clock and reaches ``addr_in[3]`` through ``_56421_``, a placement
buffer and a ``BUFx24`` repeater on the long address wire. The pin has 109.9 ps of setup at SS, from the functional
read address (``u_kinematics_engine.phase``). In the scratch session an ``HB1xp67``, the smallest delay cell, put at
the pin took its setup from 109.9 to 53.4 ps and its hold from -11.9 to +0.8 ps (``addr_in[1]``: 94.1 to 38.5 ps and
-3.2 to +8.7 ps), so the cell costs SS setup about four times what it gives FF hold. The ECO read the setup after
its cell at -18.0 ps, on the placement estimate (below). The input ``_56421_/A1`` on the same hold path carries only the
configuration write path and has 625.1 ps of setup, so a delay cell there would delay nothing that is tight.

The ECO's step back along the hold path should have found that input, but it did not run for these four pins: the
log has no line from it. Two scratch sessions on the routed database and the ECO's extraction traced why. The first
ran the ECO's hold step alone, and a first cell at each address pin held setup (hold 8.3 to 28.3 ps, setup 22.0 to
39.7 ps). The second ran the round's steps in order (port gates, clock pins, electrical repair, slew, setup, hold),
read 109.9 ps of setup at ``addr_in[3]`` after each of them, and then repeated the ECO's log exactly (the four cells
taken back at -18.0, -0.6, -33.2 and -2.2 ps). The electrical repair estimates parasitics on placement before
``repair_design``, so every net that a delay cell splits afterwards is timed on the placement estimate with the
platform's wire values, and the long address wire then reads slower for setup and later for hold. After the
take-back the pins read hold +23.8 to +31.8 ps against -11.9 to +0.2 ps before, over the 20 ps margin, so the step
back was skipped. Called after a take-back, the step stopped OpenSTA twice, once on a stale edge and once on a stale
pin, the second time with every path listed before the first cell.

The memories also take the ECO's hold margin for hardened blocks (``eco_block_hold_margin``, 20 ps), which was meant
for the lanes' views, since the database counts a memory as a block.

The mend (``flow/eco.tcl``, ``flow/edge_validator/eco.tcl``):

- At the top (``eco_hold_upstream_first``), where an input on an endpoint's worst hold path has more setup than the
  endpoint by the 20 ps setup margin, the delay cell goes first to the input with the most setup. Every endpoint's
  path is listed before the first cell. The cell's gain is counted from the slack read just ahead of it.
- The hold margin and slew limit of hardened blocks apply only to the lanes (``eco_block_cells``), so the memories
  keep the 10 ps margin.

The second scratch session, run again with the mended procedures, put one cell (two at ``addr_in[0]``) ahead of each
address pin's configuration gate input (``_56421_/A1`` for ``addr_in[3]``) and ended with the sine table's address at
hold +1.7 to +21.5 ps and setup 94.1 to 177.4 ps (94.1 and 109.9 ps at ``addr_in[1]`` and ``addr_in[3]``, as
before), on the session's estimate. It put 331 cells back along their paths in all and left no endpoint without a
cell. The lane does not set ``eco_hold_upstream_first`` and never took
a cell back (L10's ECO log), so its ECO is unchanged. The mended step has not yet run in an ECO with its route.

What is open
------------

- The ECO's detailed route was running when this record was written, so T29 has no figures after its ECO, no flat
  checks and no sign-off. T26 stays the top's layout of record.
- The top's insertion: the gate-level balancing on the mean leaves the kinematics engine's late leaves 40 to 55 ps
  over the top's mean. Its fix (balance the leaves under a gate first) has not been written.
- The mended hold step runs next in an ECO of T29's routed database (the ECO stage alone).
- The detailed route took twice T26's time on a design of the same size. The cause was not looked at.

.. image:: images/top_route_t29.png
   :width: 100%

The picture is T29's routed database before the ECO.
