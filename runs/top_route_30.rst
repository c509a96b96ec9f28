Runs L11 and T30: the top's units balanced on their latest leaf
================================================================

Run T26 stays the top's layout of record. On run T29's routed database the top's registers reached 640.2 ps at SS
against the 609.3 ps that stood before the cancel mask, and the late tail was the kinematics engine's. The tree stage
and the global route stage padded each unit gate until the mean of its registers met the lanes' register arrival, so
a gate's late leaves stayed 40 to 55 ps above it. Gate ``_91860_`` carried 82 ps of pads while its leaf 15, behind a
long wire's repeater, ran about 50 ps after its other leaves.

The global route stage now balances each unit of a branch (a unit gate, or a register or memory branch at its
chain's head) on its latest leaf, commit ``d72a3bd``:

- a leaf is a buffer that drives only registers and memories, and the unit's sinks are grouped by the cell that
  drives them;
- the unit gets ``BUFx4`` pads ahead of its clock pin until its latest leaf lies within half a 25 ps stage of the
  lanes' register arrival;
- a gate whose latest leaf is more than half a stage late loses that many of the pads stacked above its clock pin
  (``remove_buffers``), while a chain, whose buffers also repeat its wire, is never cut;
- each earlier leaf is then padded ahead of its input up to the target, with at most four pads.

The machine had been replaced, so the build cache was empty. Both levels were rebuilt by make at the flow of
``f110a40`` with this change: ``make -j3 NUM_THREADS=12 top-place lane-views`` (06:31 to 08:56), ``make
lane-signoff`` (run L11), then ``make NUM_THREADS=14 top-route`` from 08:57. All timing, power and drop figures rest
on the typical-only memory views and are estimates.

Run L11
-------

L11 is the lane rebuilt by make on the new machine. Its global route ran before the change to
``flow/global_route.tcl``, whose new procedures the lane does not call (it sets neither ``balance_branches`` nor a
repair on global routes). A second make then took the changed file for a reason to route the lane again; it was
stopped, and the file's content stamp was given back its earlier date by hand. Sign-off by make::

    SIGNOFF PASS lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +3.1 ps, hold +5.4 ps and 103.86 mW, L10's figures, on the current RTL.

Run T30
-------

The synthesis and the placement repeat T25's. The tree stage put the lane pins at 260.0 ps and the target at 579.0 ps,
as on T26 and T29. On the global routes, where the target reads 584.7 ps:

.. code-block:: none

   long clock wires: 5 registers of clkbuf_leaf_20__47445_ on a leaf of their own at (330.5, 208.1)
   branches, pass 1: core_gates_middle _91860_   latest leaf 601.9 ps of 17, target 584.7 ps, -1 buffers, 22 below
   branches, pass 1: core_gates_middle _91859_   latest leaf 605.5 ps of 14, target 584.7 ps, -1 buffers, 15 below
   branches, pass 1: 143 buffers added, 5 removed
   branches, pass 2: core_gates_middle _91860_   latest leaf 597.4 ps of 17, target 584.7 ps, -1 buffers, 13 below
   branches, pass 2: 54 buffers added, 7 removed
   lane trunk, pass 1: lanes' registers 584.7 ps, top's registers 584.8 ps, 0 buffers

On the first pass the latest leaf of any unit read 605.5 ps, and on the second 600.1 ps before that pass's own
change. No pass checked the result of the second, so the estimate after it was not read.

.. list-table::
   :header-rows: 1

   * - Global route stage (merged estimate)
     - T30
     - T29
   * - long clock wires
     - 31 repeaters, one leaf copy (the five ``q1_tag`` registers)
     - 28 repeaters, two leaf copies
   * - branch pads
     - 197 added in two passes, 12 taken off gates
     - 42 added in the first pass, none in the second
   * - setup after repair and sizing
     - -17.3 ps (TNS -38.7 ps), the grid beat into lane 3 (``grid_write_data[42]``)
     - -18.7 ps (TNS -36.5 ps)
   * - hold
     - +5.0 ps, 8 hold buffers
     - +12.9 ps, 47 hold buffers
   * - clock tree slew sizing
     - 3 cells sized; ``clkbuf_2_1__f_clock_core_registers_middle_feed_output`` left at ``BUFx24`` with 62.7 ps
     - 2 cells sized, one left at 63.3 ps
   * - stage time
     - 1 h 30 min at 14 threads, most of it in the setup repair (from -127.3 ps on 1,387 endpoints with the
       30 ps margin)
     - not recorded

The detailed route started at 11:01 at 14 threads. Its first pass ended at 11:31 with 21,495 violations, and its
second was 60% through at 11:47. No routed figure, ECO, clock insertion or sign-off of T30 exists yet, and no
picture was made of it: the picture of the global route database shows the outlines alone, and T29's routed picture
remains the latest.

What was not done
-----------------

- T30's routed clock arrivals, its ECO, the flat checks and its whole sign-off.
- The tree stage still pads gates on the mean of their registers, on placement estimates, and the global route
  stage takes the excess back. The tree stage was not changed.
