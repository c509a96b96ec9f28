Clean make signoff, second attempt: runs L8 and T25
===================================================

The result collector now cancels every colliding edge in the cycle after its record is captured (commit
``00d9018``). The lane's cancel port became a mask of 16 bits, so both levels had to be laid out again. The
machine had been replaced, so no build result was left, and every stage ran from the committed files of commit
``00d9018`` on a fresh clone with an empty build folder and an empty HOME::

    make -k -j3 NUM_THREADS=12 signoff

The lane's run is called L8 and the top's T25. Every timing, power and drop figure rests on the typical-only
memory views, so all are estimates. The clone lies outside the project's workspace, so sign-off found no locked
limits to compare (``lock`` not applicable). The lock check was run separately in the workspace.

The bench's new step for the case (the last step of ``collisions``, commit ``719d026``) landed after make had
started, so this run's sign-off used the bench of ``00d9018``. The function checks of the later bench were run
separately, as CI runs them (see below).

Stage times
-----------

Times come from the logs' dates. Make's own output was piped through a filter that buffered it, so it carries no
time stamps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane (L8)
     - Top (T25)
   * - synthesis
     - 15:10:46 to 15:11:41 (1 min)
     - 15:10:46 to 15:12:44 (2 min), beside the lane
   * - floorplan and power grid
     - 1 min
     - 16:16:06 to 16:20:01 (4 min), after the lane's views
   * - placement and its checks
     - 2.5 min
     - 16 min
   * - clock tree and its repair
     - 3 min
     - 16 min
   * - global route with repair
     - 1.5 min
     - 34 min
   * - detailed route
     - 22 min at 12 threads, 12 markers
     - 58 min at 12 threads, 0 markers
   * - ECO stage
     - 32 min, two rounds
     - 1 h 12 min, one round (18:24 to 19:36)
   * - final stage, GDS, views
     - 3 min, views by 16:16:06
     - 10 min, final database 19:41, views by 19:45
   * - sign-off
     - 7 min, SIGNOFF FAIL on ``record`` alone
     - 19:57 to 21:04 (1 h 7 min) by hand with make's command and ``--record``, SIGNOFF FAIL

The lane: run L8
----------------

L8 synthesized to 26,232 cells (L7 25,907). Its 21 new port pins (``cancel_mask``) sit in the cancel and release
group east of the frame memories, at 0.238 um apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - global route (own report)
     - +8.3
     - -17.8 (worst over corners)
     - no overflow
   * - before the ECO, extracted
     - +4.3
     - +2.8
     - 10 pins over a slew limit, 21 clock pins over 55 ps at SS
   * - after the ECO (two rounds, 46 and 190 cells)
     - +2.6
     - +5.4
     - no hold endpoint below 0, one clock pin at 55.3 ps at SS
   * - sign-off
     - +3.1 (``busy`` output), +31.3 inside
     - +5.4
     - 103.86 mW at TT over the steady span (L7 103.48 mW)

The lane's sign-off passed every check but ``record``, whose figures were L7's (setup 33.0 ps, 3,897.3 um2 of
cells). The lane's worst setup path is now its ``busy`` output, which ORs the 16 bits of the registered cancel
mask. A whole ``signoff run signoff/lane.toml --record`` on the same build then ended ``SIGNOFF PASS lane: 28
passed``, and its figures are in ``runs/signoff.csv``. Its mutant draw caught 28 of 30 and 17 of 20, with the
bench of ``719d026`` as well.

.. image:: images/lane_route_l8.png
   :width: 45%

The top: run T25
----------------

T25 was placed and routed against L8's views with the global route stage that times the clock nets with their
own capacitance, run by make for the first time (runs T23 and T24 ran it by hand on T22's tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - clock tree repair (own report)
     - -2.1 (TNS -3.3)
     - +14.6
     -
   * - global route with repair and sizing (merged estimate)
     - +5.3 (TNS 0)
     - +14.7
     - no overflow, 194 hold buffers
   * - detailed route, extracted (ECO stage's first report)
     - -36.2
     - -34.4 at FF, 169 endpoints below 0
     - 25 pins over a slew limit, 9 clock pins over 55 ps at SS (up to 67.9 ps)
   * - after the ECO round
     - -90.1
     - +3.3 at FF, none below 0
     - 10 pins over a slew limit, 9 clock pins over 55 ps at SS; 0 router markers

The global route met setup with margin, against -12.2 ps on T22 and -23.0 ps on T24, and the first route left no
marker in 58 minutes. Setup and hold were then lost between the estimate and the extraction, as on T24 (-24.6 ps and
-24.5 ps at FF there).

The ECO round made the result worse. Its port-gate step found three gates whose port registers came more than
38 ps before the mean clock arrival, as sign-off measures port skew: the grid loader's beat gate (129 port
registers, -115.1 to -86.6 ps at SS) and the edge port's two data gates (246 registers each, -93 ps). It gave
the beat gate four buffers and each data gate three, in five passes::

    pass 1, u_grid_loader.u_beat_gate.u_cell at SS: port registers -115.1 to -86.6 ps from the mean
    port gates on clk, pass 5: 7 gates, 0 early by more than 38.0 ps

The beat gate's registers also launch the grid beat to the four lanes, and the beat reaches lane 3, at the far
end of the strip, with little margin. Delayed by the pad, 290 endpoints fell under the setup margin, the worst at
``u_lane3/grid_write_data[101]`` (-122.3 ps). The stage's sizing took it to -88.9 ps, and the round ended at
-90.1 ps. This is the conflict that T24's ECO round showed (-39.0 ps there, with one buffer on the beat gate).
Hold repair gave delay cells to 336 endpoints, 53 of them lane inputs, and the round changed 827 cells. The
whole route of the signal nets from the guides converged to 0 markers (T22: 762).

From make's start to the top's final database took 4 h 31 min (T22 3 h 54 min).

Make did not start the top's sign-off. The top waited on the lane's sign-off, which had failed on its record
check alone, so ``make -k`` skipped it. The Makefile now lets the top sign off after a lane miss (commit
``2d86857``). The top's sign-off was then run by hand with make's command on make's build, with ``--record``,
since its figures in ``runs/signoff.csv`` were an early run's::

    SIGNOFF FAIL edge_validator (not signed off): 25 passed; failed: clocks, levels, record; open: slack,
    electrical; not applicable: lock, frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Check
     - T25
     - T22
   * - slack
     - setup -90.1 ps at SS on 97 of 14,976 endpoints (TNS -3,908 ps), ``grid_write_data[111]`` into
       ``u_lane3``; hold +8.4 ps worst (shift, FF), +9.6 ps functional at FF
     - setup -24.5 ps on 6 endpoints of the frame broadcast; hold passes
   * - electrical
     - 10 pins over the lanes' 100 ps at SS, worst ``u_lane0/frame_data[187]`` 115.4 ps
     - 14 pins, worst 140.2 ps
   * - clocks
     - every item passes: port skew 44.9 ps at SS on ``clk`` (limit 50), clock pin slew 59.2 ps at TT (limit
       60); fails only on its pending row from T22, which is now removed
     - 2 clock pins at 64.3 ps at TT
   * - routing, drc, lvs
     - pass (0 opens, shorts or rule violations)
     - pass
   * - ir
     - 0.861% and 0.828% at 150.8 mW (limit 1.8%)
     - 0.86% and 0.82% at 150.9 mW
   * - levels
     - fails: it reads the lane's report of make's run, which failed on record; the lane's run with
       ``--record`` on the same build passes
     - pass
   * - record
     - 23 figures written, not compared; fails only on its pending row, now removed
     - stale figures

Own checks of the same build, run by make:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass on both levels (4 chains in the lane in 787 cycles, 4 at the top in 1,662)
   * - four-state simulation
     - final netlists: pass, 478 cycles after reset with no unknown control output; RTL: did not build on
       ``00d9018`` (see below), passes on ``f8812ac``
   * - SLVT share
     - pass: top 13.6%, each lane 9.6%, block 11.0%, against 28%
   * - flat timing
     - fail: functional setup -86.0 ps at SS (TNS -3,454.6 ps); functional hold and every shift case pass
   * - flat insertion
     - fail: ``clk`` 631.3 ps with 150.0 ps of skew at SS, skew 116.3 ps at TT and 110.1 ps at FF;
       ``cfg_clk`` 579.6 ps with 14.0 ps
   * - power figures
     - within both budgets (15% and 40%): idle 4.1%, one lane 25.9% of 63.67 mW of cells at TT, 40.88 mW of memories at full load, no memory
       enabled when idle and 24 with one lane busy
   * - IR maps at 1.25 times full load
     - within the limits (0.75% and 2.25%): lane 0.426% and 0.458%, top 0.902% and 0.877%

.. image:: images/top_route_t25.png
   :width: 100%

What this run does not settle:

- The grid loader's beat gate clocks both the port's capture registers and the registers that drive the lanes.
  Port skew wants them later, the path to lane 3 wants them earlier. Splitting the two onto different gates or
  leaves, or adding a register stage for the lanes, is the next step; it is not part of the cancel change.
- The loss between the global route's estimate and the extraction (about 40 ps of setup and 50 ps of hold at
  FF) is still not traced.
- The four-state simulation of make's clean run failed to build on commit ``00d9018``: Icarus Verilog refused a
  part select with a loop index in the top's new cancel check. Commit ``f8812ac`` writes the four lanes out;
  the top's synthesis then gives exactly T25's netlist (compared byte for byte), and the four-state simulation
  passes.
