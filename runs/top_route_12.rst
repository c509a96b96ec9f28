Run T12 and its ECO: lane input slew, port gates and the first whole ECO of the top
===================================================================================

T12 is the run whose tree and global routes are in the record of runs T11 and T12: T11's placement, a
trunk buffer above each lane's clock pin and a 30 ps setup margin on the global routes. This record covers its
detailed route, the top's first whole ECO stage, three causes found on T11 while T12 routed, and run T13, which
starts from placement with one of the fixes. Every figure rests on the typical-only memory views, so all are
estimates.

Causes found on T11
-------------------

Lane input slew. Flat timing on T11 missed setup by 307.5 ps on the sphere write data into lane 0, while the top's
own view of the same path met it by 56.8 ps. The top drove the lane's pin with 1,422 ps of slew, through 475.9 ps of
wire from a ``BUFx6f`` that fed three lanes:

::

    792.4 ^ place14452/Y (BUFx6f_ASAP7_75t_R)      126.5 fF, slew 256.6
   1268.2 ^ u_lane0/sphere_write_data[13] (lane)  slew 1422.5
   1325.0   data required time (setup -97.1 in the lane's view)
     56.8   slack (MET)                          top's own view
   -307.5   slack (VIOLATED)                     flat, the same path

The lane's view gives its setup and hold times as single values, written at an ideal input edge, and its pins
carried no slew limit, so neither the top's repair nor sign-off saw the slew. At SS, 1,221 of the 2,064 lane data
pins on T11 were over 100 ps. The views now carry a ``max_transition`` of 100 ps on every data input, setup is
written at that slew and hold at an ideal edge (``flow/abstract.tcl``). Written from L6 this way, the lane's setup
times grew by 28.5 to 36.7 ps and its hold times stayed as they were. The top's placement now depends on the lane's
slow view in the Makefile, since its repair reads the limit.

Port skew. Sign-off read 71.6 ps of port skew on T11 against 50 ps. Grouped by the unit gate above them, the port
registers on ``clk`` came out of routing as follows (SS, extracted):

.. list-table::
   :header-rows: 1

   * - gate
     - port registers
     - mean arrival
   * - ``_93510_``, ``_93511_`` (edge port data)
     - 246 each
     - 473.9, 477.0 ps
   * - grid loader's beat gate
     - 129
     - 497.0 ps
   * - five other gates
     - 1 to 32 each
     - 532.7 to 548.8 ps

The tree balanced each branch's mean on placement estimates, and the two large gates of the edge port came out about
70 ps early. The ECO stage now measures each unit gate's port registers after routing and puts one buffer a pass
ahead of every gate whose mean is more than half a stage before the latest gate's mean, which stays the target. A
first version moved the target with each pass and chased the gates that it had padded (the latest mean went from
548.8 to 583.1 ps in five passes). On T11's database the fixed target took every gate to within 12.7 ps with nine
buffers.

Gate-level runs from random starts. Sign-off's gatesim on T11's synthesized top stopped at 2.5 ns of its first
random start on the lane's cancel assertion. The lane's reset comes from the top through two synchronizer flops and
the lane reset register, none of which is set at power-up, so in the first cycles of a random start the lane saw no
reset and the check read random state. The design never issues a lookup of a cancelled edge once reset has acted.
From 100 random starts of ``conflicts``, 5 failed on the synthesized top, 5 on the final netlist and 17 on the RTL
(7 on the lane's check, 10 on the scheduler's), and 2 of 50 on the lane alone, so the earlier passes rested on the
seeds drawn. Each assertion now starts after its module's first reset. A planted fault (no cancel hit in
``pose_control``) still fires the lane's check. The lane's whole sign-off of L6's layout on this RTL (run L6c) gives
SIGNOFF PASS with 30 checks (gatesim 22 of 22), and the top's bench, coverage and mutants pass as before (27 of 30,
18 of 20). The lane's netlist synthesized from the new RTL is mapped slightly differently (25,928 cells against
25,863), so a rebuilt lane is not L6's layout; L6 was kept and proved equivalent to the new RTL by L6c's equiv and
rtl checks.

DRC on T11's 21 windows. The stopped drc run left markers in seven rules that stock blocks do not break
(GCUT.AUX.1, M4.W.5, V1.M2.EN.2, M2.A.1, M2.W.1, M3.A.1 and M3.W.1, 78 markers). Each lies in the 0.6 um margin
that sign-off cuts around its 10 um windows, within 40 nm of the cut, where a shape that crosses the cut is kept
and its neighbour is not. Sign-off counts only markers that touch the window, and re-cut with a 1.2 um margin the
same places were clean while new ones appeared at the new cut. L6b's passed lane run has the same margin markers.
So T11's partial drc showed no fault of the layout, but 357 of its 378 windows were never run. One window takes
about 141 s of one core.

Detailed route of T12
---------------------

The detailed route took 2 h 37 min at 13 threads and ended with no marker, against one on T11 (2 h 39 min at 10
threads). Iteration 0 left 14,870 violations, iteration 1 2,873, iteration 2 2,352, iteration 3 101 and iteration 4
none. Extracted, with the lane views that now carry the input slew limit, the routed top reads:

.. list-table::
   :header-rows: 1

   * - T12 routed, extracted, before the ECO
     - SS
     - TT
     - FF
   * - worst setup
     - -167.9 ps
     - +127.4 ps
     - +211.7 ps
   * - worst hold
     - -47.7 ps
     - -29.7 ps
     - -28.6 ps
   * - clock pins over 55 ps of slew (the ECO's own margin under sign-off's 60 ps at TT)
     - 406, up to 245.3 ps
     - 203, up to 236.9 ps
     - 172, up to 233.8 ps

The 386 endpoints under 0 ps of hold and the 1,454 pins over a slew limit include the lanes' data pins, whose limit
is new.

The top's first whole ECO
-------------------------

The first attempt sized up 5,225 drivers in its slew step and sent 7,174 changed cells and 10,429 nets to the
router. The timer's design-wide slew limit (``sta::max_slew_check_limit``) is the tightest pin's, which is now a lane
pin's 100 ps, so the step treated every pin as if it had that limit. It was stopped ten minutes into its detailed
route. The slew step now takes the cells' own 320 ps at a level with hardened blocks and leaves the blocks' pins to
the electrical repair. The second attempt's first round:

.. list-table::
   :header-rows: 1

   * - ECO step, round 1
     - changes
   * - port gates
     - 12 buffers ahead of six gates in three passes; every gate's port registers within 12.7 ps of the target
       (576.5 ps at SS), from 493.0 ps for the edge port's two gates
   * - clock pins
     - 38 clock nets: drivers sized up or moved to their sinks, or a leaf buffer for registers on a branch
   * - electrical repair on placement estimates
     - 1,787 buffers in 817 nets
   * - slew sizing
     - 341 drivers
   * - setup sizing
     - 644 endpoints under the 20 ps margin, 276 of them improved
   * - hold
     - 553 delay cells, 383 of them at the lanes' pins and 50 at ``m_result_tdata``
   * - in all
     - 3,171 cells changed, 4,961 nets routed again

The round's detailed route reached 80% of its first iteration in 33 min with 25,468 violations and 23.7 GB, about
what the whole design's first route had (14,870 violations at the end of its first iteration). The changes lie all
over the strip and the lane pins, so the incremental route works on most of the die. The run was stopped there to
give the machine to the drc check of T12's routed database, since neither would have finished beside the other
within the session. The top's ECO therefore has no routed result yet. Its repairs need to become fewer (most of the
electrical repair and the lane pins' hold cells belong in placement and the tree, as T13 does for the slew), or
the stage one round.

Run T13
-------

T13 starts from T12's floorplan and grid with the lane views that carry the 100 ps input slew limit, so placement's
repair sees the lanes' pins. It ran at two threads beside T12's routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - T11 (and T12, from the same placement)
     - T13
   * - placement's first electrical repair
     - 2,416 buffers in 720 nets
     - 3,480 buffers in 835 nets
   * - after the tree's repair, setup and hold (SS setup, worst hold over the corners)
     - -51.2 ps, +14.6 ps (T12 -54.3 ps, +14.6 ps)
     - -10.3 ps, -62.1 ps
   * - first global route
     - -136.5 ps, -26.0 ps (T12 -124.3 ps, -21.1 ps)
     - -118.1 ps, -61.1 ps, 0 overflow
   * - repair on global routes
     - T11 -16.0 ps at its end
     - -21.0 ps (366 endpoints left in the repair's count), hold +15.0 ps with 150 cells
   * - second whole route
     - T11 -74.4 ps, T12 -77.5 ps, 0 overflow
     - stopped by the stage's two-hour limit while it removed overflow (at two threads)

The tree's hold repair stopped within its margin (RSZ-0064). The worst path is a scan shift path from a register on
the middle branch of the core registers to one under a unit gate of the west gate branch, which the tree put 86 ps
later at FF (304.2 ps against 390.2 ps):

::

    304.2 ^ u_sample_scheduler.joint[1]$_SDFFE_PP0P_/CLK      middle register branch
    343.0 v u_sample_scheduler.operand_joint[0]$_DFF_P_/SI
    390.2 ^ u_sample_scheduler.operand_joint[0]$_DFF_P_/CLK   under _93491_, west gate branch
    -62.1   slack (VIOLATED)                                 FF

Sign-off of T12 without its ECO
-------------------------------

T12's routed database went through the final stage and the GDS without the ECO, and sign-off ran in parts on it,
drc with twelve jobs alone on most of the machine.

.. image:: images/top_route_t12.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T12 without the ECO
   * - drc
     - pass on all 378 windows that sign-off draws (a fifth of 1,890) in 65 min: 334,370 markers, all in 17 rules
       that stock blocks break too, most of them V7.M8.AUX.2 (194,308) in the grid's via arrays. The first
       finished drc of the top
   * - lvs, size, structure, placement, grid, macros, equiv, crossings, rtl, corners, parasitics
     - pass
   * - gatesim
     - pass, 22 of 22 runs on the synthesized and the final netlist, with the assertions that start after reset
   * - slack
     - setup -167.9 ps at SS on 262 of 14,943 endpoints (``frame_data[115]`` to ``lane_frame_data[115]``, the
       frame broadcast again); hold -47.7 ps at SS, -29.7 ps at TT and -28.6 ps at FF on 382 endpoints; shift
       mode -51.4 ps at SS from ``rst_n``
   * - electrical
     - the lanes' data pins over their new 100 ps limit (1,454 pins at SS, worst 1,069 ps at ``u_lane3/test_mode``)
   * - clocks
     - port skew 66.9 ps at SS (500 of 702 port registers over 50 ps, earliest ``u_edge_ingress.data[64]`` at
       457.7 ps against a mean of 524.6 ps) and 50.3 ps at TT; 157 clock pins over 60 ps of slew at TT, up to
       236.9 ps
   * - routing, levels (against L6c), constrained, sdc
     - pass

The project's own clock check on T12 with L6's lane (``clock_insertion.tcl``) reads 617.1 ps of insertion on ``clk``
at SS with 178.9 ps of skew, and ``cfg_clk`` 548.6 ps with 52.6 ps, against 634.5 and 198.7 ps on T11, whose lane
pins had no trunk buffer above them. Both still miss 595 and 100 ps. The scan shift passes on all four top chains of
T12's final netlist.

Flat timing of T12 with L6's lane (``flat_timing.tcl``) reads setup -167.9 ps at SS, on the same frame broadcast
path as the top's own view, with a TNS of -13,718.2 ps against -6,566 ps in the top's view. The sphere write data
into lane 0 is now at -135.3 ps (-307.5 ps on T11, whose routing of that net differed). Hold reads -47.7 ps at SS,
-29.7 ps at TT and -33.4 ps at FF. Setup at TT (+74.5 ps) and FF (+159.5 ps) passes. In shift mode hold misses by
53.8 ps at SS, 46.9 ps at TT and 41.8 ps at FF, from the resets into their synchronizers. The SLVT share is 17.2% at
the top, 10.0% in a lane and 12.5% over the block, against 28%.

What was not done
-----------------

- The ECO was stopped in its first round's detailed route, so T12 has no database after the ECO and no sign-off
  figure after it.
- The top's ECO costs about one full detailed route a round, since its changes touch most of the die. Two rounds
  take longer than a session allows beside the other work, so the stage needs fewer changes or one round.
- Shift-mode hold from ``rst_n`` and ``cfg_rst_n`` (-63.8 ps on T11) is not repaired: the ECO stage works in
  functional mode only.
- T13's second whole global route met overflow that T12's did not, and was stopped by the stage's time limit. Its
  congestion map was not read, and T13 has not been routed in detail.
- No whole ``make signoff`` from a clean checkout was run.
