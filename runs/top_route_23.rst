Runs T23 and T24: clock nets timed with their own capacitance on the global routes
===================================================================================

Run T22, the clean make run, lost 30 to 70 ps between its global routes and its routed database on the paths that
its ECO then had to mend: setup into the lane copies of the frame broadcast and hold at lane 0's inputs. This record
traces that loss to the clock nets' capacitance on the global routes, and follows two runs of the changed flow from
T22's placement, by hand at 12 threads with the committed stage scripts (``flow/cts.tcl`` to ``flow/eco.tcl``), each
in a build folder of its own. Neither run reached sign-off in this session. All figures rest on the typical-only
memory views and are estimates.

Where T22 lost its timing
-------------------------

T22's global route database and its routed database (extracted again with ``flow/parasitics.tcl``) were timed on the
same two paths with the flow's own settings:

.. list-table::
   :header-rows: 1

   * - Path
     - Global routes (signal figures)
     - Routed and extracted
   * - hold at ``u_lane0/frame_data[155]``, FF
     - +30.7 ps
     - -21.0 ps
   * - setup at ``lane_frame_data[52]``, SS
     - +28.3 ps
     - -38.4 ps

The data paths hardly moved (setup: 841.8 ps on the global routes, 874.4 ps routed). The clocks did. On the setup
path the capture clock came 69.8 ps sooner once routed, most of it in the chain of the core gates' west branch
(three ``BUFx4`` stages: 161.6 ps on the global routes, 123.0 ps routed). The chain's nets read 16.4 fF on the
global routes and 8.07 fF extracted: ``clock_core_gates_west_2_output`` is 71.2 um long, 57 um of it on M6, which the
global routes timed with ``layer_capacitance``'s 0.243 fF/um, while it extracts at 0.113 fF/um. That figure comes from
the long signal nets, most of them the broadcast's buses side by side on M6. On T22's final DEF and SPEF, the 77
clock nets that run mostly on M6 (the lane trunk left out) have a median of 0.147 fF/um, and the lane trunk's nets,
which run in the channel beside the lanes' data buses, 0.25 fF/um. On the hold path the top's launch clock came
37 ps sooner once routed and lane 0's clock pin 13 ps later, most of that on the trunk's west half (83.2 to 92.1 ps
and 36.2 to 45.5 ps at its two buffers, at nearly equal capacitance).

The global route stage also balances the lane trunk on those figures. Seeing the top's branches late, it added one
trunk pad on T22, so the lanes' clock came later still.

Change: clock nets with their own figures
-----------------------------------------

``flow/global_route.tcl`` now estimates each global route twice, with ``clock_layer_capacitance`` (M6 0.147 fF/um,
the other layers as the signal figures) and with ``layer_capacitance``, and takes the clock nets' parasitics from the
first (``scripts/spef_merge.py``; it fails on a listed net that either file lacks, seen on a list with a missing
net). Nets matching ``clock_signal_like`` (the trunk) keep the signal figure. Reading a SPEF of only the clock nets
was tried first: it removed every other net's parasitics (``net16268`` read 0.00 fF of wire), so the whole merged
file is read back. The repair works on the merged parasitics: its first WNS is the merged estimate's.

With the merged estimate, T22's two paths read +1.8 ps (hold, routed -21.0) and +16.1 ps (setup, routed -38.4). The
gap is smaller, not gone. T22's final global route database read -48.5 ps setup (the sine table's address inputs),
TNS -353.9 ps and hold -0.0 ps this way, against -12.2 ps, -23.4 ps and +9.8 ps with the signal figures; routed it
read -44.6 ps setup before the ECO.

The same stage now also sizes the worst paths by steps after the repair (``global_route_sizing``, the ECO's setup
sizing moved to ``flow/sizing.tcl``), since the repair stopped short of its margin on T22 (-7.5 ps against +30).

Run T23: with the builder's wide leaves centred
-----------------------------------------------

T23 also moved the buffer of every builder leaf whose registers spread over more than 45 um to the middle of their
bounding box, after T22's sign-off found two registers at 64.3 ps of clock slew at TT against 60. A first trial
that split such leaves into compact clusters, each with a ``BUFx12f``, was stopped after the tree stage: at SS on
placement estimates the split leaves came up to 47 ps before the other leaves of their gate (gate ``_47776_``: 549.7
against 596.7 ps), and the core gates' registers spread over 72.6 ps instead of 51.1.

.. list-table::
   :header-rows: 1

   * - Stage (T23)
     - Time
     - Result
   * - tree (6 threads)
     - 7 min
     - 28 leaf buffers moved; core gates' registers 524.8 / 563.8 / 595.1 ps (min / mean / max, T22 520.5 / 542.0 /
       571.6), the core branch's chain one stage longer
   * - repair after the tree
     - 13 min
     - setup -27.1 ps, hold +14.3 ps, 5,582 hold cells (T22 5,266)
   * - global route
     - 35 min
     - no trunk pad (lanes 580.5 ps, top 583.0 ps); repair, then 270 cells sized; merged estimate -34.7 ps setup (the
       kinematics engine's q1 columns), TNS -727.4 ps, hold +14.9 ps, no overflow
   * - detailed route
     - 51 min
     - 21,304, 3,253, 2,493, 92, 4, 4, 0 violations
   * - ECO, before its round
     - 
     - SS setup -51.9 ps, hold -22.7 ps; FF hold -29.4 ps; 153 hold endpoints below 0 (T22 308); clock pins at most
       66.8 ps at SS and 60.9 ps at TT (T22 78.5 and 72.2)

The later core branch moved the top's mean arrival, and the ECO's port gates then padded three gates instead of
T22's one: the grid loader's beat gate twice (its port registers sat 53.5 to 75.4 ps below the mean at SS) and the
edge ports' two gates once each. The grid loader's data then missed setup into lane 3 by up to 92.2 ps, and after
the round's sizing 61 endpoints were still below zero in the stage's estimate (39 of them lane 3's grid inputs,
worst -64.9 ps). The centred leaves of the kinematics engine's largest gate still read 60.3 to 66.8 ps at SS. The
round changed 835 cells (355 hold endpoints, against T22's 842). Its whole route (every signal net from its guides)
was stopped after three passes, 21,090, 3,197 and 2,410 violations in 1 h 6 min, since it held 23 GB beside T24's
detailed route; T23 has no final database. The tree step is taken out again (commit 9cc0eeb); T24 starts from T22's tree.

Run T24: T22's tree with the new global route stage
---------------------------------------------------

T24 took T22's tree and repair databases (the committed tree script is T22's again) and ran the committed global
route stage at four threads (50 min, beside T23's ECO) and the detailed route at 12.

.. list-table::
   :header-rows: 1

   * - Global routes, merged estimate
     - T22's database
     - T24
   * - trunk pads
     - 1 (signal figures)
     - 0 (lanes 580.5 ps, top 570.1 ps)
   * - setup after the repair and sizing
     - -48.5 ps
     - -23.0 ps (139 cells sized)
   * - TNS
     - -353.9 ps
     - -40.5 ps
   * - hold
     - -0.0 ps
     - +13.4 ps (122 hold cells)

The detailed route took 69 min at 12 threads, part of it beside T23's ECO route: 21,310, 3,122, 2,586, 84, 9, 5, 5
and 0 violations. Routed and extracted, the ECO stage's report before its round reads:

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - T22
     - T23
     - T24
   * - setup at SS
     - -44.6 ps
     - -51.9 ps
     - -24.6 ps
   * - hold at SS / FF
     - -9.1 / -21.0 ps
     - -22.7 / -29.4 ps
     - -9.8 / -24.5 ps
   * - hold endpoints below 0
     - 308
     - 153
     - 120
   * - pins over their slew limit
     - 31
     - 18
     - 30
   * - clock pin slew at TT, worst
     - 72.2 ps
     - 60.9 ps
     - 67.9 ps
   * - ECO port gate pads
     - 1
     - 4
     - 1

.. image:: images/top_route_t24.png

T24 is routed with no marker and gains 20 ps of setup over T22 before any ECO, with fewer than half of T22's hold
endpoints below zero. The merged estimate still reads hold 38 ps better than the routed database at FF (+13.4 against
-24.5 ps), so the clock estimate on the global routes is not yet right. Its ECO round was started with the committed
stage of commit ec91559, which also moved a clock driver that the largest size left over the limit to its sinks'
middle. On T24 the four such drivers stood 1.2 to 2.5 um from that middle: the leaves of the kinematics engine's
largest gate keep most registers near their ``BUFx24`` and a few about 90 um away (74.3 ps at SS on
``clknet_leaf_0__47778_``). The move was taken out again (commit 8550d70); those far registers need a leaf of their
own in the tree stage. That first ECO session was stopped to make room for a CI dry run, and the round was started
again with the committed stage (8550d70) at eight threads. Its repairs, in the stage's own estimate:

- port gates: the grid loader's beat gate padded once, as on T22;
- setup: 270 endpoints under the 20 ps margin; after sizing, 8 are still below zero, all of them lane 3's grid inputs
  (worst ``u_lane3/grid_write_data[47]`` at -39.0 ps, from -44.8 ps). The beat gate's pad delays the registers that
  drive those inputs across the die, so the port registers' skew and this path pull against each other;
- hold: 577 endpoints under their margins (248 of the top, 162 of lane 0's inputs, 167 of lane 1's; T22 842), 106 of
  them below zero, the worst at the queue memory's ``wd_in[244]`` at -24.5 ps (a memory with a typical-only view);
  576 got delay cells, and one lane input (``u_lane0/grid_write_data[105]``, +18.7 ps) was left as it was because a
  delay cell would have taken it over the lanes' slew limit;
- the round changed 886 cells, and 5,655 nets were to be routed again.

The session landed before that route, so T24 has no final database and no sign-off. ``build/t26`` keeps its routed
database.

Not done
--------

- No sign-off ran on T23 or T24, and neither has a final database. The lane was not run again.
- The conflict between the beat gate's port skew and lane 3's grid inputs is not resolved.
- The merged estimate's remaining gap (hold at FF 38 ps better than routed on T24) is not traced.
- The flat insertion skew is not addressed: the lane's own tree spreads its registers over 87 ps at SS
  (``min_clock_tree_path`` 216.1 ps, ``max_clock_tree_path`` 303.1 ps in L7's slow view), which leaves 13 ps of the
  100 ps skew limit for the trunk and the top.
