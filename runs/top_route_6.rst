Runs T6 to T8: the top's tree balanced to the routed lane
========================================================

Both runs start from run T5's placement (``4_place.odb``, synthesis of run T2) and read run L5's routed lane views,
whose slow view gives 292.7 ps of internal latency (T5 used the tree stage's 308.8 ps). Neither run was routed:
global routing overflowed in the middle of the strip in both, as it did in run T5. Every figure here rests on
placement parasitics and on the typical-only memory views, so all are estimates.

Configuration clock and hold at FF
----------------------------------

Run T5's hold repair stopped at -109.2 ps (``RSZ-0064``) on shift paths from core registers into configuration
registers::

     408.2 ^ u_clock_reset.u_cfg_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)     (capture, FF)
     526.8 ^ link_offset_y[53]$_SDFFE_PP0P_/CLK
     306.6 ^ copy_link_offset_y[54]$_DFF_P_/CLK                           (launch, FF)
    -109.2   slack (VIOLATED)

The capture clock reached the configuration gate through a chain of 13 ``BUFx4`` at 26 ps a stage, the slow corner's
delay, while the rest of the path was at FF. A generated clock takes the slow corner's latency up to its gate at
every corner of a session that loads both, so the repair chased a miss that one corner alone does not have. In run
T6 the configuration gate hangs directly on the root buffer and the domain's delay sits in the chains below the
gate, like every other branch, where the timer propagates each corner separately.

Scan inputs of the lanes
------------------------

T5's worst setup endpoint after repair was ``u_lane3/scan_in[3]`` at -148.5 ps, a path from the ``scan_in[15]`` port
through 280 ps of wire. In functional mode ``scan_en`` is 0 and the lane's first chain flop ignores SI, but the lane's
timing view keeps the SI setup check. The functional SDC now declares these paths false for setup only (the hold
checks stay). The lane's rtl and equiv checks hold ``scan_en`` at 0 and prove that no register reads a scan input,
and the testbench drives the scan inputs at random in every run except the two power runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
     - T7
   * - Chains
     - stacked at the clock pin, cfg chain ahead of its gate
     - stacked, cfg delay below its gate
     - spread toward the feeds, up to 5 sizing passes
   * - Tree target (lane pins + lane latency)
     - 555.3 ps
     - 539.1 ps
     - 539.1 ps
   * - Group means at SS (tree log)
     - 549.1 to 566.8 ps
     - 527.5 to 551.0 ps
     - 504.4 to 561.7 ps
   * - Flat insertion on ``clk`` at SS (limit 595)
     - 620.9 ps
     - 593.2 ps
     - 598.6 ps
   * - Flat skew on ``clk`` at SS (limit 100)
     - 120.5 ps
     - 94.8 ps
     - 98.2 ps
   * - Flat insertion on ``cfg_clk`` at SS (limit 715)
     - 579.0 ps
     - 549.9 ps
     - 534.7 ps
   * - Setup after repair
     - -148.5 ps
     - -0.8 ps (TNS -4.9 ps)
     - -11.5 ps (TNS -60.8 ps)
   * - Hold after repair
     - -109.2 ps, stopped
     - +13.9 ps (margin 15)
     - +14.8 ps (margin 15)
   * - Hold repair
     - 155 buffers
     - 6,254 endpoints from -112.6 ps, 869 insertions
     - 1,822 insertions
   * - Slew after repair
     - not read
     - 5 pins, up to 805 ps
     - 3 pins, up to 376 ps
   * - Global route
     - overflow, stopped at extra iteration 40
     - overflow, stopped at extra iteration 24
     - overflow, stopped at extra iteration 26

The flat insertion is from ``scripts/clock_insertion.tcl`` on the tree stage's netlist with placement parasitics and
run L5's routed lane. At FF, T6 gave 379.9 ps with 83.0 ps of skew. In both runs the latest top sink is
``u_sample_scheduler.edge_tag[2]``. The lanes' registers land from 500.4 to 559.0 ps, so the skew comes from the spread
of the top's own groups.

T7's spread chains did not converge on two branches: the ungated gates in the west third stayed at 504.4 ps and the
east memory at 561.7 ps. A stage there is a ``BUFx4`` driving a long wire (86.5 ps at SS), so one more or one less
overshoots, and the pass rounds it to no change.

Hold buffers
------------

T6's repair left 6,760 hold-cell instances. Following each to the first pin that is not another hold cell gives:

.. list-table::
   :header-rows: 1

   * - Load
     - Hold cells
   * - flop SI (shift paths)
     - 3,480
   * - logic gates
     - 2,442
   * - flop D
     - 591
   * - memory pins
     - 247

Half are on shift paths. The chains are stitched by location before the tree exists, and neighbouring flops often sit
under different unit gates whose registers arrive up to 90 ps apart, so the shift path from an early flop to a late
one needs padding. Reordering each chain after the tree, so that shift paths run from later to earlier clock arrivals
within a short run of neighbours, is the next step.

Global routing
--------------

A probe of T5's tree (three congestion iterations, ``-allow_congestion``) left 1,907 overflowing edges, 908 congested
gcells, every one between x = 325 and 375 um, from y = 180 um (the channel above the lanes) to the north edge::

    M4   Horizontal  overflow 659
    M6   Horizontal  overflow 869
    Total                     1907

Most of the nets there are placement and repair buffers (``net*``, 4,634 mentions) and synthesized logic (``_*_``,
3,285), then ``frame_data`` (662), ``copy_grid_origin``, the sine table's read data, the configuration copies and
the AXI4-Lite read data. The chain buffers were about 6% of the mentions, and spreading them in T7 did not remove the
overflow. The same probe on T6's tree before any repair left 1,633 overflowing edges (M6 732, M4 535, M2 247), all
between x = 325 and 375 um again, so the repair's buffers add about 15% and are not the cause. The demand is there
from placement: the nets of its buffers (``net*``, 3,890 mentions) and logic lead the list as before, with
``frame_data``, ``copy_grid_origin``, ``s_axil_wdata`` and the sine table's read data next. The hot column is where the sine table, the clock pin, the AXI4-Lite pins, the configuration registers and the
kinematics engine meet the channel between lanes 1 and 2. Run L5 also spread the lane's pins: the configuration
copies' pins (``grid_origin``, ``link_sphere_count``) now lie 42 to 67 um from the lane's west edge, against 64 to
78 um in run L4, and the grid-write pins 2 to 31 um, against 26 to 39 um. Run T4, placed and routed with run L4's
lane and no repair after its tree, needed four extra iterations and no more.

Trial T8: the AXI4-Lite pins spread east of the clock
-----------------------------------------------------

``place_pins`` had packed the AXI4-Lite pins (about 100) into 10 um just west of the clock pin (x = 330.8 to
340.9 um), between the sine table at the middle and the configuration registers east of it (x = 380 to 392 um). Run
T8 places them one by one, evenly over the 144 um east of the clock pin on M5 tracks, and moves the test pins west
of the clock. It was placed and given its tree from the committed flow of run T7 with that change, and the same
probe (three congestion iterations) was run on its tree before repair:

.. list-table::
   :header-rows: 1

   * - Probe on the tree, before repair
     - T6
     - T8
   * - Overflowing edges (M2, M4, M6)
     - 1,633 (247, 535, 732)
     - 119 (15, 40, 53)
   * - Congested gcells
     - 833
     - 88
   * - Placement WNS at SS
     - -24.7 ps (run T5's placement)
     - -46.4 ps at ``scan_out[13]``
   * - Top sinks at SS in the tree log, all groups but one sink
     - 478.9 to 588.7 ps
     - 495.7 to 574.6 ps

What overflow is left lies at x = 325 to 375 um again, mostly from y = 180 to 240 um. T8's worst placed path now
runs from lane 3's scan output to the test pins west of the clock. The repair after the tree left setup at -73.5 ps
(TNS -858.5 ps), against T6's -0.8 ps, with hold at +14.9 ps after 2,434 insertions. The setup paths were not read.
Its full global route ran all 50 extra iterations with overflow left, then took the non-default rule off a clock net and began another 50; it was stopped at the eighth of those. The probe's 119 edges on the tree were therefore not the whole story: the repair's 2,434 hold insertions and its setup buffers add demand in the same column, and T8 is not routable as it stands.

Detailed routing of run T4
--------------------------

T4's detailed route took 2 h 3 min at nine threads. The first pass took 28 min and left 19,454 violations, most on
M2 (6,276 end-of-line keep-out, 3,043 to check again, 1,261 shorts, 1,075 end-of-line). The second pass took 49 min
(3,321 left), the third 29 min (2,540), the fourth 15 min (101) and the fifth 2.4 min (2). The time goes into pin
access on M2 in the dense strip, where 366,126 vias go up from M2.

What was not done
-----------------

- Neither run was routed, so no top figure here comes from extracted parasitics, and the top's whole sign-off still
  rests on run T4.
- Trial T8 took only the AXI4-Lite pins out of the middle column. The sine table and the lanes' pin positions were
  not tried.
- T7's two unconverged branches were not fixed.
