Runs T11 and T12: the fixed grid loader, slew repair on global routes and a buffer at each lane pin
===================================================================================================

Both runs start from a new synthesis of the RTL with the grid loader's gate enabled by ``grid_mode`` (the fix that
run T10's report asked for), with ``-nofsm``, and read run L6's lane views. T11 keeps T10's flow and adds slew and
capacitance repair on the global routes. T12 starts from T11's placement, adds a trunk buffer above each lane's clock
pin, and repairs setup on the global routes with a margin of 30 ps. Every figure before detailed routing rests on
placement or global-route parasitics, and every figure rests on the typical-only memory views, so all are
estimates.

Why: what run T10 left
----------------------

Sign-off's timing on T10 (in parts) had three causes behind most of its misses:

- The frame broadcast to lane 0 ran through five ``BUFx2`` cells that repair had placed on placement's estimates,
  with 170 to 260 ps of slew, and 367 pins were over the 320 ps slew limit at SS, worst 715.2 ps.
- The trunk buffer above each pair of lanes drove both lane clock pins 87 um away. The routed nets (158 um of M6,
  37 um of M5 and 26 um of M3 and M4 on the west pair) left 151 to 187 ps of slew at the lane pins at FF, and the
  lanes' hold times on their inputs grow with that slew:

  ::

    0.1170    0.1710 ^ clock_trunk_east/Y (BUFx16f_ASAP7_75t_L)
    0.0618    0.2328 ^ u_lane3/clk (lane)          slew 0.1868
    0.1099    0.3527   library hold time
   -0.0532   slack (VIOLATED)                      scan_in[12] to u_lane3

- The functional SDC's setup false path from the scan ports to the lanes' scan inputs made sign-off take those
  ports as asynchronous (16 crossings without an entry).

Fixes
-----

- The global-route stage repairs slew and capacitance on the global routes before setup (``repair_design``). In T11
  it found 119 slew violations and mended them with 15 resized cells and 12 buffers.
- The clock tree script puts a ``BUFx16f`` above each lane's clock pin, fed by the pair buffers. At T12's tree
  stage the four lane pins arrive within 1.2 ps of each other (258.1 to 259.3 ps), and T11's within 2.0 ps (245.4
  to 247.4 ps); the gain is expected after routing, where T10's pins came out 34 ps apart.
- The repair on global routes aims 30 ps above zero in T12, since T10 lost 71.5 ps between the global routes and
  its final database.
- The crossing from ``scan_in`` to the lanes' ``scan_in`` pins is listed in the sign-off configuration as scheme
  ``other`` in functional mode, with its reason. Sign-off's crossings check on T10 then passes (4 of 4 items).
- Sign-off's power now counts each lane at the specification's full load (31.7 mW, implementation plan, section
  Power) instead of a lane run's 103.4 mW, of which 91.3 mW is the memory views' own clock energy and leakage. On
  T10's routed top the ir check then passes:

  .. list-table::
     :header-rows: 1

     * - Sign-off on run T10
       - lane at its own run
       - lane at the specification's full load
     * - power (TT, steady span of ``workload``)
       - 437 mW
       - 150.3 mW
     * - drop on VDD
       - 2.32% (limit 1.8%)
       - 0.858%, 6.01 mV at the sine table
     * - drop on VSS
       - not run
       - 0.825%, 5.77 mV at the result buffer

The tree-stage bug
------------------

The first T12 tree stage named the lane pin's x coordinate ``pin_x``, which is also the clock pin's, so the chains
and both root buffers went to the east end (x = 611.7 um) and every branch came out 150 to 300 ps late (core gates
in the west at 765.7 ps against a target of 564.2 ps). The run was stopped after the tree stage and started again
with the name fixed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - T10
     - T11
     - T12
   * - tree stage, lane pins (SS)
     - 246.4 ps
     - 245.4 to 247.4 ps
     - 258.1 to 259.3 ps
   * - after the tree's repair, setup and hold
     - -66.8 ps, +14.6 ps
     - -51.2 ps, +14.6 ps (4,979 hold cells)
     - -54.3 ps, +14.6 ps (5,686 hold cells)
   * - first global route, setup and hold
     - -118.4 ps, -12.0 ps
     - -136.5 ps, -26.0 ps, 0 overflow
     -
   * - after the repair on global routes and the second whole route
     - -99.8 ps, TNS -2,220.8 ps, hold -19.6 ps
     - -74.4 ps, TNS -11,258.1 ps, hold +4.9 ps, 0 overflow
     - -77.5 ps, TNS -9,008.7 ps, hold +2.8 ps, 0 overflow
   * - detailed route
     - 1 h 50 min at 15 threads, 1 marker
     - 2 h 39 min at 10 threads, 1 marker
     - not run
   * - final database, setup, TNS and hold at SS
     - -171.3 ps, -4,461.9 ps, -59.9 ps
     - -166.0 ps, -7,508.6 ps, -35.6 ps
     -

T11's repair on global routes ended at -16.0 ps with one endpoint below zero, and the second whole route, which the
flow runs because the incremental route leaves the changed nets' overflow in place, took it to -74.4 ps with a TNS of
-11.3 ns. T12's 30 ps margin gave the same picture (-77.5 ps). Detailed routing then lost another 92 ps on T11, all on
the frame broadcast to lane 0:

::

    559.7 ^ frame_data[55]$_DFF_P_/CLK          (east group of the core gates)
    777.1 ^ _56812_/Y (INVx1_ASAP7_75t_SL)       fanout 8, slew 149.1
   1530.2 ^ place15101/Y (BUFx3_ASAP7_75t_R)     after place15105 to place15102, four BUFx2
   1570.5 ^ lane_frame_data[55]$_DFF_P_/D       clocked at 462.0 (west group)
   -166.0   slack (VIOLATED)

The five buffers come from placement's repair, and neither repair on the tree nor on the global routes sized them,
since the path met timing there. The launch register is clocked 98 ps after the capture register, because the east
and west groups of the core gates came out of routing that far apart.

ECO stage
---------

The top now has an ECO stage as the lane has (``flow/edge_validator/eco.tcl``), with two steps of its own: the nets
in the router's markers are routed again, and the cells on each path under the 20 ps setup margin are sized up from
the endpoint back while the endpoint gains (``repair_setup`` in ``flow/eco.tcl``). The first ECO run on T11's routed
database, before the setup step existed, was stopped by the kernel's out-of-memory killer in its first detailed route
(20 GB, beside five sign-off runs), after its first round had placed 870 hold cells and 1,446 changed cells in all.
The setup step was then run alone on T11's extracted routed database at SS, without routing or legalization. It
found 606 endpoints under the 20 ps margin and sized 544 cells in 31 min at one thread:

.. list-table::
   :header-rows: 1

   * - T11 at SS, extracted
     - before
     - after the setup step
   * - worst setup
     - -166.0 ps
     - -59.6 ps
   * - setup TNS
     - -7,508.6 ps
     - -2,160.8 ps
   * - worst hold
     - -35.6 ps
     - -35.6 ps

The worst path of the broadcast went from -166.0 ps to +31.0 ps by sizing its inverter and five buffers. What is
left sits in the kinematics engine's multiplier columns, which sizing alone moves by a few ps. No whole ECO run of the top has finished, so the
final database and the sign-off below are T11's without an ECO.

Sign-off of T11, in parallel parts
----------------------------------

The run was split into groups, each with its own output folder, because a whole run of the top does not fit in the
session beside the layout runs. Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T11
   * - equiv, rtl, crossings, structure, size, placement, grid, macros, rebuilt, parasitics, corners, power
     - pass (antenna and frozen not applicable)
   * - ir
     - pass: 0.860% on VDD (sine table) and 0.826% on VSS (result buffer) at 150.55 mW, limit 1.8%
   * - lvs
     - pass, apart from its now empty pending row
   * - slack
     - setup -166.0 ps at SS on 350 of 14,943 endpoints (frame broadcast); hold -35.6 ps at SS on 13 endpoints,
       -24.6 ps at FF on 386 (scan ports to the lanes' scan pins first, against -53.2 ps on T10); shift mode -63.8 ps
       at SS from ``rst_n`` to the core reset synchronizer
   * - electrical
     - 273 pins over the slew limit at SS, worst 583.4 ps at a placement buffer (367 and 715.2 ps on T10)
   * - gatesim
     - fail on the synthesized netlist: from the first random start every run stops at 3 ns on the lane's cancel
       assertion (``lane.sv`` line 222), which is evaluated there before reset has acted; the cause was not traced
       further, and the final netlist passes all eleven runs from every start
   * - routing
     - pass (the router's one marker is not among the check's markers)
   * - levels
     - pass against run L6b, a whole sign-off of the lane's L6 layout on the current RTL (SIGNOFF PASS, 30 checks,
       record within 2%), since the grid loader's file is among the lane bench's inputs and L6's report predates it
   * - goals
     - error in this part only, since the bench figure comes from the function group, which was not run here
   * - drc
     - not finished: 21 of 378 windows in 38 min at three cores, stopped for time
