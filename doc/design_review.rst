Design review
=============

The plan was reviewed before design work by engineers who had no part in it and got only the requirements and the plan. Each worked concrete cases through it and reported only faults that they could show. A second review of the plan later added the cases R-1 to R-5, and a case found after the first layout added R-6. Its fix changed the lane's ports, so it was reviewed in the same way, with cases of several edges colliding together, a collision on an edge's last record followed by the tag's release and reuse, and resets around a cancel; no fault was shown. Every fault below was accepted and the fix is in the interface note, the implementation plan and the RTL. The last column names the test or run that shows the fix. Every bench run named there passes on the RTL in sign-off's bench check. The timing and clock rows name the runs that have measured them so far, as the README's status says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With two frame slots a lane, a freed slot's next pose has its last frame 36 cycles later while the running pose ends at 32, so a pose takes 36 to 39 cycles and the block 9 to 9.75 cycles a pose.
     - high
     - Four pose slots a lane, frame word {slot, link}, a valid bit per link so a pose starts once link 0 is written.
     - bench run ``workload``: 16 cycles a pose at one sphere a cycle, which is each lane's own rate (64 cycles a pose in each of four lanes), so no lane waits for frames
   * - DR-2
     - Poses carry no identity: a reused slot mislabels a late record, and a cancel misses a pose still inside the engine, which then runs all its issue cycles.
     - high
     - Pose tag (edge tag, sample index) on every hand-off, frame and lookup; lanes and engine cancel by tag; an edge completes when its records equal its hand-offs, and only then is its tag freed.
     - bench run ``collisions``; assertions in the lane and the top on the seven-cycle stop
   * - DR-3
     - Under back-to-back edges some pose is always in flight, so a grid load that waits for an empty pipeline never starts.
     - high
     - A waiting grid beat stops new edges from starting; the lanes drain and the load runs to ``tlast``; started edges use the old grid.
     - bench run ``grid_reload``
   * - DR-4
     - Four conflict cycles fill a four-entry grant queue that stalls nothing, and the next lookups have no room; counting in-flight lookups at issue instead gives 4 lookups in 6 cycles.
     - medium
     - Credits count every lookup between issue and grant, and the queue is at least as deep as that loop.
     - bench run ``conflicts``, every pair conflicting, with the lanes at two spheres a cycle (``make bench-two-spheres``); it fails above 16 cycles a pose, and the grant queue asserts that the lookups in flight never exceed its depth. At one sphere a cycle there is no second lookup and the queue has one entry
   * - DR-5
     - A 128-sphere model with counts 19, 19, 18, 18, 18, 18, 18 needs 65 pair words of 64.
     - medium
     - Dense storage, sphere i in memory i mod 2 at word i/2, each memory with its own read address.
     - bench run ``model128``
   * - DR-6
     - Nothing writes the sine table, so after power-up every frame is wrong.
     - high
     - The table's 256 words are in the register map, and no edge starts before ENABLE.
     - every bench run loads the table; bench run ``enable``
   * - DR-7
     - With a divider restarted by a synchronized reset, ``cfg_clk`` may rise 1 ns after the master's clock and read data misses by 0.8 ns.
     - high
     - The system gives the phase on ``cfg_phase``; no divider inside.
     - all bench runs, whose AXI4-Lite master runs on its own 500 MHz clock; sign-off timing of the ``s_axil_`` budgets
   * - DR-8
     - With the block gate closed, an edge or grid beat lands in an unclocked register or is never seen, and the block never wakes.
     - high
     - Port registers, skid buffers and wake logic on the ungated root; a lane's gate opens a cycle before its first hand-off.
     - bench run ``idle_wake``
   * - DR-9
     - ``cfg_rst_n`` alone mid-traffic zeroes the sphere count and the next edges pass; ``rst_n`` alone drops a sphere write and answers OKAY.
     - high
     - The core keeps its own configuration copy, taken only while drained; an ENABLE bit cleared by either reset; memory writes wait for a core out of reset and drained.
     - bench run ``resets``
   * - DR-10
     - Port registers balanced to 550 ps insertion put ``s_grid_tready`` at the pin near 693 ps, against 420 ps.
     - high
     - Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), as the neighbours balance to the same insertion.
     - sign-off timing on the routed top: the sdc check passes on run T11, and the clocks check reads 71.6 ps of port skew at SS against 50 ps there (not met)
   * - DR-11
     - One R c + t stage has 7 to 8 full-adder levels, about 1,180 ps with setup, uncertainty and derate.
     - high
     - Three stages: partial products to carry-save, products and t together, the final add.
     - sign-off timing at SS on the routed lane (+33.0 ps in run L6) and the SLVT share (11.9% over the block on the routed runs T10 and L6)
   * - DR-12
     - The queue macro is 46.8 um and the table and buffer 42 um tall with pins on a tall edge, too tall for a shorter strip.
     - medium
     - Strip about 52 um (52.8 um as built), die about 736 by 276 um for the two-sphere lane and 693.0 by 263.5 um for the one-sphere lane.
     - floorplan stage with legal macros in every run to T12, held by the floorplan and placement checks in CI
   * - DR-13
     - 587 um from the clock pin to the farthest grid macro through three gates gives about 760 ps with the platform's clock wire RC.
     - medium
     - Low-threshold clock cells, 260 ps top and 320 ps lane. The builder's trees of runs L4 and T4 missed, so each level now builds its own: the lane's gates beside its pin with balanced trees below them, the top's gates at the clock pin with an H-tree to the lane pins and delay chains for its own sinks (no wide trunk or spine is drawn).
     - not met: with the own trees, 634.5 ps on ``clk`` with 198.7 ps of skew and 538.6 ps on ``cfg_clk`` at SS on the routed runs T11 and L6 (1,125.9 ps, 313.8 ps and 1,504.8 ps on the builder's trees of runs T4 and L4)
   * - R-1
     - Registering ``cfg_phase`` itself as the ``cfg_clk`` gate enable passes the edge one core cycle after the system's clock edge, so AXI4-Lite inputs launched at the system edge are sampled a core cycle late with no setup left, while the SDC assumes aligned edges.
     - high
     - The gate enable is the registered inverse of ``cfg_phase``, which is correct because the phase alternates every core cycle.
     - all bench runs, with the master on an independently generated 500 MHz clock
   * - R-2
     - A lane whose gate closes after returning its last record misses the later release of a cancelled tag, and when the tag is reused it returns the new edge's poses as empty records, so a colliding edge can be reported free.
     - high
     - The lane's gate stays open while it holds any cancelled tag.
     - bench run ``collisions`` (tag reuse after a lane has gone idle)
   * - R-3
     - ``rst_n`` alone in the middle of a grid load restarts the loader's count while the sender continues, so the rest of the load lands shifted and the grid is trusted.
     - high
     - The loader counts beats; a load is valid only when ``tlast`` falls on beat 2,048, otherwise GRID_ERROR is set, and no edge starts while the grid is invalid.
     - bench run ``grid_reload`` (broken loads)
   * - R-4
     - A sphere centre beyond the grid reads voxels from the far side, since the 4-bit class coordinate wraps.
     - high
     - Each grid coordinate is clamped to 0 to 7935 LU before it is split into index and fraction.
     - bench run ``special``
   * - R-5
     - A configuration write waits for an empty pipeline that sustained edge traffic never gives, so the AXI4-Lite master hangs.
     - high
     - A waiting write stops new edges from starting, like a waiting grid beat, and is answered once the edges in flight finish.
     - bench run ``special``
   * - R-6
     - Collided records of four edges at the four lanes' ports in one cycle and of a fifth edge one cycle later: a collector that sends one cancel tag a cycle, fresh collisions first, sends the cancels in cycles 3 to 7 of the cancel path, so two of the edges stop in cycles 8 and 9.
     - medium
     - The cancel is a mask with a bit per edge tag, so every first collision's cancel leaves in cycle 3. The top asserts that the mask equals the edges whose first collided record left a lane two cycles before, and the lane asserts that an edge cancelled at its pins is held as cancelled two cycles later.
     - bench run ``collisions`` (its last step lands the case, and failed on the earlier collector), with the assertions
