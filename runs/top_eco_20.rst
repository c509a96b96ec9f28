Run T20: the ECO on T19's routed top
===================================

Run T19 left the top at -52.5 ps of setup at SS on the frame broadcast to lane 0, -30.5 ps of hold at FF on 307
endpoints into the lanes, a port skew of 57.4 ps against 50 and one router short to VDD. T20 is T19's routed database
through the ECO stage, one round. Every figure rests on the typical-only memory views, so all are estimates.

What T19 left, by cause
-----------------------

Before the round we grouped T19's misses by the unit gate above the start or end register (a probe on T19's final
database with both corners loaded, func SDC):

.. list-table::
   :header-rows: 1

   * - Registers under
     - Hold endpoints under +5 ps at FF
     - Worst hold at FF
     - Setup from them, SS
     - Setup into them, SS
     - Hold into them, FF
   * - frame broadcast to lane 0 (``_93454_``)
     - 107
     - -22.7 ps
     - +527.3 ps
     - -52.5 ps
     - +14.7 ps
   * - frame broadcast to lane 1 (``_93453_``)
     - 139
     - -21.4 ps
     - +603.9 ps
     - +124.5 ps
     - +16.1 ps
   * - grid loader beat registers
     - 38
     - -12.9 ps
     - +26.5 ps
     - +16.3 ps
     - -5.5 ps
   * - scan inputs of lanes 0, 1 and 3 (ports)
     - 6
     - -33.5 ps
     - not applicable
     - not applicable
     - not applicable

The hold misses are the top's last registers into the lanes' first ones. The lanes' clock pins come late at FF
because the trunk's middle buffer drives both halves of the trunk, 97 fF, and the west half reaches
``clock_trunk_west`` with 229.5 ps of slew and 76 ps of wire delay at FF. Delaying the broadcast registers' clock
would have mended setup and hold together, but their inputs have only +14.7 ps of hold at FF, so the stage's delay
cells at the lanes' pins are the fix, where the same paths have over 500 ps of setup slack. Sign-off reads these
endpoints as the stage does (-22.7 ps at ``u_lane0/frame_data[58]``), and flat timing reads them 10 ps worse
(-33.2 ps), so the stage now holds the lanes' data inputs to 20 ps and allows two delay cells in line there.

The port skew comes from the edge port's two gates. Sign-off takes each register's arrival midway between early and
late and compares the port registers with the mean over all of the clock's registers (521.1 ps at SS). The stage
used to pad every port gate to the latest gate's mean, which on run T17 slowed the grid loader's gate. It now
measures as sign-off does, with the port budget helper that the SDC sources, and pads a gate only while its earliest
port register is more than 38 ps below the mean.

The round
---------

The stage ran at 14 threads. Its report before the round, on its own extraction::

    before round 1:
      SS: setup -52.5 ps, hold 17.8 ps
      TT: setup 159.0 ps, hold -1.2 ps
      FF: setup 237.3 ps, hold -30.5 ps
      hold endpoints below 0: 307
      pins over their slew limit: 14
      SS: clock pin slew up to 62.2 ps, 9 pins over 55 ps

In the round's own estimate, on the extraction from before it:

.. list-table::
   :header-rows: 1

   * - Repair
     - Changes
     - Result in the estimate
   * - router markers
     - 4 nets to route again, among them the short's ``net15727``
     - not estimated
   * - port gates
     - one ``BUFx4`` ahead of each edge port gate and of the grid loader's gate
     - earliest port registers at SS from -57.4 and -56.8 to -34.3 and -33.8 ps from the mean (grid loader from
       -41.5 to -20.4 ps)
   * - clock pins
     - 2 leaf drivers checked, already at the largest size
     - 62.2 ps at SS
   * - electrical, slew
     - 3 cells, 28 drivers sized up
     - not estimated
   * - setup
     - 101 endpoints under +20 ps, cells sized up on 76 of them
     - broadcast to lane 0 from -52.5 ps to +20.9 ps or more, grid data to lane 3 to +5.7 ps
   * - hold
     - 854 delay cells at 629 endpoints, two in line at 225
     - every endpoint at +10.9 ps or more, the lanes' inputs at +24.9 ps or more

The round changed 993 cells.

The router's stop, and the second attempt
------------------------------------------

The first attempt routed the nets of the changed cells again (1,772 nets). The router's first pass left 5,605
violations (30 min), its second 518 (29 min), and the third stopped at once::

    [ERROR DRT-1231] Pin u_kinematics_engine.context_angle\[206\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_result_collector.update_clearance\[7\]$_DFF_P_/D does not have access point

Neither cell had changed. The stage now also routes again the nets of every cell within 0.5 um of a changed one,
and should the router stop so again, it routes every signal net from its guides. The second attempt found 2,160
such cells and routed 5,021 nets again. Its first pass left 12,775 violations (30 min) and its second 884, and the
third stopped on the same two pins. The changed database of the round, written by a probe that stops before the
router, shows why the neighbours did not help: no delay cell or other changed cell stands within 1.5 um of either
flop. The SI pin's net comes from an older hold cell and the D pin's from an ``AO22x2``, and both nets had kept their
wires from T19's route. The router's own pin access reports no pin without access points before its first pass, and we
have not found why the third pass loses them. The stage then routed every signal net again from
its guides, as a whole detailed route.

That whole route took 1 h 38 min at 14 threads: 22,293 violations after the first pass, 4,169, 3,215, 722 and 633
after the next four, and 631 after the sixth. The last eleven passes took no time and changed nothing. T19's own
first route from the same global routes had ended with 5 markers after five passes. Of the 631 markers, 327 involve
a clock net, 281 of them against a VDD or VSS rail on M1 or M2 (the clock nets carry the tree's double-spacing rule),
and 248 lie between signal nets. Whether the router's state after the stopped run spoiled the second call, or the
ECO's cells crowd the rows too much for a fresh route, was not found. The stage then extracted the result and
reported::

    after the ECO:
      SS: setup -17.0 ps, hold 22.2 ps
      TT: setup 174.9 ps, hold 18.2 ps
      FF: setup 244.2 ps, hold 8.2 ps
      hold endpoints below 0: 0
      pins over their slew limit: 17
      SS: clock pin slew up to 65.0 ps, 9 pins over 55 ps

The final stage and the GDS followed (final stage's report at SS: setup -17.0 ps, TNS -24.7 ps, hold +34.2 ps, cell
area 135,786 um2).

.. image:: images/top_eco_t20.png
   :width: 90%

Sign-off in parts on T20
------------------------

T20's final database was signed off in four parallel parts (timing at six jobs, logic and physical at two, power at
one), with the lane's whole sign-off (SIGNOFF PASS) in the same working copy. DRC was not run, since the router's
markers are known. Results at the time of writing:

.. list-table::
   :header-rows: 1

   * - Check
     - T19, no ECO
     - T20
   * - setup, SS
     - -52.5 ps on 22 endpoints (TNS -437.3 ps)
     - -17.0 ps on 2 of 14,943 endpoints (TNS -24.7 ps), ``frame_data[13]`` to ``lane_frame_data[13]``
   * - hold, functional, SS / TT / FF
     - +17.8 / -1.2 / -30.5 ps
     - +37.4 / +22.9 / +11.7 ps
   * - hold, shift, SS / TT / FF
     - not read / not read / -30.3 ps
     - +34.2 / +20.7 / +7.9 ps
   * - electrical
     - 14 pins, worst 338.5 ps against 320
     - 17 pins, all lane 0 ``grid_write_data`` inputs behind the new delay cells, worst 137.1 ps against the lane
       views' 100
   * - clocks
     - port skew 57.4 ps at SS against 50
     - pass: port skew 33.8 ps at SS (earliest ``u_edge_queue.count[0]``), 27.6 ps at TT, 24.4 ps at FF; clock pin
       slew up to 58.5 ps at TT against 60
   * - sdc, constrained, exceptions
     - pass
     - pass
   * - lvs
     - fail on the short to VDD
     - pass
   * - equiv, rtl, crossings, gatesim, size, structure, placement, macros, grid, parasitics, corners, power
     - pass
     - pass
   * - ir
     - pass, 0.860% on VDD and 0.827% on VSS at 150.9 mW
     - pass, 0.860% on VDD and 0.827% on VSS at 150.9 mW

Flat checks on T20 with L6 (``clock_insertion.tcl``, ``flat_timing.tcl`` in all six cases, ``slvt_share.tcl``):

.. list-table::
   :header-rows: 1

   * - Case
     - T19
     - T20
   * - ``clk`` insertion and skew, SS
     - 615.8 ps, 142.5 ps
     - 595.0 ps (limit 595), 114.3 ps (limit 100)
   * - ``clk`` insertion and skew, TT and FF
     - not run
     - 458.5 ps and 95.6 ps; 381.8 ps and 95.1 ps
   * - functional setup, SS
     - -52.5 ps
     - -17.0 ps (TNS -24.7 ps)
   * - functional hold, SS / TT / FF
     - +17.8 ps / not run / -33.2 ps
     - +26.0 / +15.8 / +7.3 ps
   * - shift hold, SS / TT / FF
     - not run / not run / pass
     - +42.0 / +24.6 / +13.3 ps
   * - SLVT share, top / lane / block
     - 13.9% / 10.0% / 11.4%
     - 13.7% / 10.0% / 11.3%

The insertion and skew shrank at SS, but the skew still misses there. Which sinks moved was not read.

What is left, and what was not done
-----------------------------------

- T20 is not a clean layout. Its timing shows what the ECO does, and its routing does not. The router's stop on
  ``DRT-1231`` is not understood, and neither is why the whole route from the guides stalled at 631 markers after
  its sixth pass when T19's first route from the same global routes ended at 5.
- The setup left (-17.0 ps) is on two broadcast endpoints, which the round had sized to +20.9 ps or more on T19's
  wires before the whole route.
- The delay cells at the lanes' inputs are chosen for hold alone. Behind them 17 lane pins are over the lanes'
  100 ps slew limit. The choice needs a slew check, or a buffer after the delay cell.
- The lanes' late clock at FF comes from the trunk: its middle buffer drives both halves, and the west half reaches
  its buffer with 229.5 ps of slew at FF. A repeater on each half would cut both the slew and the corner spread, but
  it changes the tree stage and needs a new run from there.
- Not run on T20: DRC, the own power figures and IR maps, scan shift and the four-state simulation on its
  netlists. The routing and levels checks had not ended when this record was written.
