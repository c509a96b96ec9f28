Runs T9 and T10: the sine table moved out of the middle
=======================================================

Both runs start from the synthesis with ``-nofsm`` (the netlist that passes the rtl check), read run L6's lane views
(internal latency 291.4 ps in the slow view) and use the committed grid of ``runs/top_power_grid.rst``. T9 changes
the floorplan and the scan ports and orders the chains on the tree. T10 repeats T9's placement and moves the unit
clock gates to their sinks before the tree. Every figure before detailed routing rests on placement or global-route
parasitics and on the typical-only memory views, so all are estimates.

Probe: the sine table in the middle of the strip
------------------------------------------------

The overflow of runs T5 to T8 sat in one column, x = 325 to 375 um, over M2, M4 and M6, the strip's horizontal
layers. The sine table stood there, at x = 346.5 um. Its view covers M1 to M4 over 42 um of the strip's 52.8 um, so
across its 8.4 um only M6 and about 10 um of M2 and M4 are left for every east-west wire of the strip, and the middle
is where those wires are most numerous (frame broadcast, grid beats, configuration copies and results all cross it).
The lanes' power grid and the tree buffers play no part in it.

Two probes read run T8's placement (``4_place.odb``, before the tree) and ran the flow's global route with three
congestion iterations and ``-allow_congestion`` at four threads. The second first moved the sine table to the east
end, beside the result buffer, and legalized the cells that it covered, with the kinematics engine left in the
middle:

.. list-table::
   :header-rows: 1

   * - Layer
     - table in the middle
     - table at the east end
   * - M2 overflow
     - 8
     - 0
   * - M3 overflow
     - 5
     - 0
   * - M4 overflow
     - 42
     - 0
   * - M5 overflow
     - 2
     - 0
   * - M6 overflow
     - 6
     - 0
   * - Total
     - 63
     - 0
   * - Wirelength
     - 796,136 um
     - 809,703 um

Every overflowing edge of the first probe lies at x = 350.6 to 354.5 um, against the table's east side. The table now
stands at the east end of the strip, beside the result buffer, with its pin edge facing west toward the kinematics
engine (``flow/edge_validator/macros.tcl``).

Scan ports above the lanes
--------------------------

Run T8's worst placed path ran from lane 3's scan output through 350 um of wire to the test pins beside the clock
(-46.4 ps at ``scan_out[13]``). Each lane's scan ports now stand on the north edge straight above the lane's own scan
pins, and only ``scan_en``, ``test_mode`` and the top's own four chains stay beside the clock. T9 placed with +0.9 ps
of setup slack and no negative slack.

Chains ordered on the tree
--------------------------

The trial of ``runs/scan_order_trial.rst`` is now part of the top's tree stage (``flow/scan_reorder.tcl``, called at
the end of ``flow/edge_validator/clock_tree.tcl``). On T9 it moved 4,184 SI pins, kept 164 flops in place, and took
the shift paths to a later clock from 240 to 385 per chain down to 54 to 122::

    scan order: chain 16, 1563 flops, 6407 to 6788 um between flops, 332 to 122 shift paths to a later clock
    scan order: 164 flops kept in place, 4184 SI pins moved, 0 buffers removed

The repair after the tree then left 5,279 hold cells in T9 and 5,479 in T10, against 6,760 in run T6.

Clock gates at their sinks
--------------------------

T9's tree put the latest top sinks at 609.1 ps, and the flat skew at 115.7 ps (limits 595 and 100). They were the
kinematics engine's table address registers, which had followed the sine table to the east end. Their gate stood at
x = 323 um, where placement had left it near its feed, and its registers spread from 291 to 635 um, so the builder's
tree under the gate ran 323 to 448 to 393 to 483 um before it reached them::

    up _92609_/GCLK ICGx2_ASAP7_75t_L at 323.082 210.87 arr 379.655334
    up clkbuf_0__47827_/Y BUFx16f_ASAP7_75t_L at 447.984 218.97 arr 460.449829
    up wire14975/Y BUFx10_ASAP7_75t_L at 483.624 220.05 arr 583.722229
    late 609.139099 {u_kinematics_engine.table_word[3]$_DFF_P_/CLK}

In T10 every unit gate below the block gate or the ``cfg_clk`` gate moves to the centre of its sinks before the
branches are formed. A first try that moved the gates on the ungated root as well put the 64 registers of two of
them at 620.2 ps, 82 ps late with no chain left to shorten, so those gates stay beside their enable logic.

.. list-table:: Flat insertion at SS on the tree stage, placement parasitics, run L6's routed lane
   :header-rows: 1

   * - Figure
     - T6
     - T9
     - T10
   * - ``clk`` insertion (limit 595)
     - 593.2 ps
     - 609.1 ps
     - 591.9 ps
   * - ``clk`` skew (limit 100)
     - 94.8 ps
     - 115.7 ps
     - 98.5 ps
   * - ``cfg_clk`` insertion (limit 715)
     - 549.9 ps
     - 556.1 ps
     - 564.2 ps
   * - Latest sink
     - ``u_sample_scheduler.edge_tag[2]``
     - ``u_kinematics_engine.table_word[3]``
     - ``u_kinematics_engine.table_word[3]``

The earliest sink is a lane's grid memory (493.5 ps), so the top's registers have about 100 ps above it, and T10
uses all but 1.6 ps of it.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - Setup after repair
     - -85.2 ps (TNS -100.7 ps)
     - -66.8 ps (TNS -271.9 ps)
   * - Hold after repair (margin 15 ps)
     - +13.6 ps
     - +14.6 ps
   * - Hold insertions (``RSZ-0032``)
     - 4,186
     - 2,521
   * - Hold cells in the database
     - 5,279
     - 5,479
   * - Stage time at eight threads
     - 10 min
     - 11 min

In both runs only one endpoint is left: the clock gating check of the grid loader's gate, whose enable is the
``s_grid_tvalid`` port itself. That gate sits on the ungated root and reaches its 144 registers through 230 ps of
its own tree, so its clock arrives about 300 ps before the registers' mean, which is where the port's 550 ps
budget counts from::

     -30.0    clock uncertainty; gate clock at 253.9 ps, registers' mean near 582 ps (derated)
     550.0 1132.3 ^ input external delay
      23.4 1161.4 ^ input442/Y (BUFx12f_ASAP7_75t_L)
      47.9 1209.2 ^ rebuffer15011/Y (BUFx12f_ASAP7_75t_L)
      24.8 1234.1 ^ u_grid_loader.u_beat_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)
     -66.8    slack (VIOLATED)

The requirement's 550 ps leaves about 35 ps for the pin's buffer and 170 um of wire to the gate, so no placement
of this structure meets it. The edge port's gate has the same structure with 400 ps and meets it. The cause is in
the RTL: a port drives a clock gate's enable, where the plan wants every port to meet a register. The RTL now
enables the gate from ``grid_mode`` (the port is open), which comes from registers, and the beat registers load on
every open cycle. A cycle without a beat leaves junk in them that ``beat_valid`` never passes on, since the lanes
take the data only in the cycle of ``grid_write_valid``. The testbench passes (14 of 14, ``grid_reload`` included),
as do coverage and the mutants (27 of 30 and 18 of 20, the same survivors). T10 was placed from the netlist before
that change, so its layout keeps the miss; the next top run takes the new RTL.

Global routing and the second repair
------------------------------------

T9's global route ended with no overflow after three extra iterations and took 1 min 43 s, against 50 iterations
with overflow left in T5 to T8. On its parasitics setup fell to -116.9 ps with 898 failing endpoints (TNS
-24,164.6 ps). The largest groups were wide selects and broadcasts that placement had estimated as shorter:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
   * - ``u_result_collector.update_edge`` to ``entry_clearance``
     - 182
   * - ``u_kinematics_engine.cs_first`` to ``q1_column0`` and ``q1_column1``
     - 160
   * - ``u_kinematics_engine`` offset rows to ``q3_origin``
     - 68 and more
   * - ``drop_valid`` to the configuration copies ``link_offset_*``, ``link_spheres``
     - 164
   * - ``frame_data`` to ``lane_frame_data`` (the broadcast registers above the lanes)
     - 42

T10 repairs setup and hold again on the global routes' parasitics (``repair_after_global_route`` in the top's
settings). The setup repair took 874 failing endpoints to the one clock gate enable above (-94.2 ps) in 25 min,
and the hold repair inserted 671 buffers. The incremental route that follows left overflow on the changed nets
(``GRT-0116``, and the first try stopped there without a database), so the top is now routed again whole after
the repair. On that route setup reads -99.8 ps with TNS -2,220.8 ps, and hold -19.6 ps:

.. list-table::
   :header-rows: 1

   * - On global routes
     - T9
     - T10
   * - Overflow
     - 0
     - 0
   * - Wirelength
     - 801,516 um
     - 806,720 um
   * - Setup
     - -116.9 ps (TNS -24,164.6 ps)
     - -99.8 ps (TNS -2,220.8 ps)
   * - Hold
     - -29.7 ps
     - -19.6 ps

Detailed routing and the final stage of T10
-------------------------------------------

T10's detailed route took 1 h 50 min at 15 threads and left one M2 short (``net13833`` to ``_41726_`` at x = 482.2,
y = 240.7 um). Its passes went as T4's did, with the first two taking most of the time:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 29 min 35 s
     - 19,125 (6,360 M2 end-of-line keep-out, 2,907 M2 to check again, 1,221 M2 shorts)
   * - 1
     - 40 min 5 s
     - 3,077
   * - 2
     - 23 min 57 s
     - 2,351
   * - 3
     - 12 min 50 s
     - 101
   * - 4
     - 3 min 29 s
     - 1

Fifteen threads did not make the first pass faster than T4's nine (29.6 against 28.1 min), so the router's time
here is not bought with threads.

The final stage's report, on the extracted parasitics at SS, reads -171.3 ps of setup (TNS -4,461.9 ps) and -59.9 ps
of hold. The worst setup paths run from the kinematics engine's ``frame_data`` registers to the broadcast registers
above lane 0, through five ``BUFx2_ASAP7_75t_R`` that placement's repair left on some 500 um of wire, each with
170 to 260 ps of slew. The worst hold path is a shift path from a register under a west unit gate (clock at
428.7 ps) to one on the middle register branch (558.1 ps).

The flat insertion on the final netlists and parasitics of T10 and run L6 misses on ``clk``::

    clk      edge_validator     5647    427.4 ps    562.1 ps
    clk      u_lane0            2756    519.3 ps    581.4 ps
    clk      u_lane1            2756    512.4 ps    574.6 ps
    clk      u_lane2            2756    538.9 ps    601.0 ps
    clk      u_lane3            2756    546.4 ps    608.5 ps
    clk latest at u_lane3/u_sphere_transform.g_sphere[0].centre[20]$_DFF_P_/CLK, earliest at u_kinematics_engine.u_sine_table.u_macro/clk
    clock insertion SS: clk insertion 608.5 ps (limit 595.0) skew 181.1 ps, cfg_clk insertion 550.1 ps (limit 715.0) skew 30.2 ps (skew limit 100.0 ps): FAIL

Two things moved from the tree stage to the routed top. The lanes' clock pins, which the tree stage put within
2 ps of each other, now differ by about 34 ps (lanes 2 and 3 later), so the trunk routed unevenly. The sine table's
clock pin arrives at 427.4 ps, where the tree stage had the east memory branch at 544.6 ps. Neither has been traced
yet. Flat timing in functional mode gives setup -171.3 ps at SS and hold -59.9, -38.8 and -57.4 ps at SS, TT and FF
(TNS -16,340.5 ps at FF), so hold at the fast corner has many endpoints to fix as well.

The scan shift simulation passes on the top's four chains of T10's final netlist (1,563 flops each, 1,663 cycles),
so the order that the tree stage writes is the one in the netlist.

Sign-off of T10 in parts
------------------------

With no time left in the session for a whole run, sign-off ran on T10 in two parts beside each other:
``--only`` all the layout and timing checks but ``drc`` (``-j 6``), and ``drc`` alone (``-j 3``). The ``drc`` part
and the ``clocks``, ``ir``, ``lvs``, ``routing``, ``sdc``, ``constrained``, ``exceptions`` and ``levels`` checks had
not ended when this record was written. Results so far:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, structure, placement, grid, power, parasitics, corners
     - pass
   * - size, equiv, rtl
     - pass (the rtl check's pending row is gone: the ``-nofsm`` netlist matches)
   * - slack
     - setup -171.3 ps at SS (201 endpoints); hold -53.2 ps at FF (468 endpoints), -59.9 ps at SS
   * - electrical
     - 367 pins over the slew limit at SS, worst 715.2 ps on the frame broadcast's ``BUFx2`` chain
   * - crossings
     - 16 crossings from the ``scan_in`` ports to the lanes' ``scan_in`` pins without a ``[[crossing]]`` entry

Most of the hold misses at FF run from a ``scan_in`` port to the lane scan pin straight below it, which T9's pin
placement put a few micrometres apart, so they need hold cells at the top. The crossings come from the functional
SDC's setup false path on those same paths, which leaves them without a clock in sign-off's view; they need a
written ``[[crossing]]`` entry or another form of the exception.

The project's own IR map of run L6's lane reads 0.426% on VDD and 0.408% on VSS at 1.25 times full load, against
0.75%, and passes. The top's map on T10 had not ended.

What was not done
-----------------

- No ECO on T10. Its setup and slew misses sit on the frame broadcast's repair buffers, its hold misses on the new
  scan port paths, and its clock misses on the trunk and the east memory branch after routing.
- Run T11 (the same flow with the grid loader fix) was started from synthesis beside T10's routing at low priority
  and had reached the repair after the tree when the session ended; it was not finished.
- The own power figures and the top's IR map on T10 did not finish.
