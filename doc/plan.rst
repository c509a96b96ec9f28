Edge validator implementation plan
==================================

The edge validator sits between the accelerator's roadmap builder and its graph search engine. It takes roadmap edges of a seven-joint arm, samples each edge, places the arm's collision spheres for every sample and looks each sphere up in a 32x32x32 grid of distances. One result per edge leaves the block. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), as a top level ``edge_validator`` with four hardened copies ``u_lane0`` to ``u_lane3`` of one partition, ``lane``. The ports, registers and arithmetic are specified in the Edge validator interface note. This note gives the pipeline, the clocking, the floorplan, and the derivation of the main sizes and margins.

Data flow
---------

An edge enters through ``edge_ingress`` and waits in ``edge_queue``, a 64-entry queue in one 64x256 macro. The ingress port registers, its skid buffer and the wake logic run on the ungated clock, so an edge that arrives while the block sleeps is taken and wakes it.

``sample_scheduler`` takes one edge at a time from the queue, gives it a 4-bit edge tag and reserves a place in the result buffer. It walks the samples in bisection order, interpolates the seven joint angles with one multiplier per joint, and hands each pose to a lane with a free pose slot. Each hand-off carries the pose tag (edge tag and sample index), which travels with the pose's frames and lookups.

``kinematics_engine`` turns each pose into seven link frames. One link takes four pipeline cycles, so the engine interleaves up to four poses, one per lane, and puts out about one frame a cycle. It reads sine and cosine of one angle per cycle from the quarter-wave table (256x32 macro). ``frame_broadcast`` drives each frame onto a shared bus of 192 data bits with link, slot and tag, and a valid bit per lane, registered once more above each lane.

Each lane writes the frames into its three frame memories and runs its poses in turn:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - issue
     - ``pose_control``
     - picks the next sphere pair of the current link, reads both sphere words (two 64x64 memories, sphere i in memory i mod 2 at word i/2) and the link's frame (three 64x64 memories, word {slot, link})
   * - transform
     - ``sphere_transform``
     - world centre R c + t in three stages: partial products to carry-save form, the three products and t together, the final add
   * - grid address
     - ``grid_address``
     - clamp and split each coordinate, and form each parity class's macro, word address and byte index
   * - grant
     - ``bank_grant``
     - the older lookup always proceeds, the younger one when it needs none of the older one's eight macros and belongs to the same pose; the grant drives the 16 macro addresses in the same cycle
   * - read
     - ``grid_bank`` (16)
     - one 256x64 macro each, with the granted lookup's byte selected at the macro
   * - interpolate
     - ``trilinear_interpolator``
     - 4, 2 and 1 linear interpolations, each level in two stages (compressor tree, then the add)
   * - check
     - ``clearance_check``
     - clearance, least clearance and the first negative clearance of the pose

A conflict stalls nothing ahead of the grant. A queue in front of ``bank_grant`` absorbs the lost cycle, and ``pose_control`` issues against credits that count every lookup between issue and grant, so the queue is at least as deep as that loop. The loop from an issue decision to the use of its returned credit is 7 cycles, so at two spheres a cycle there are 14 credits and 14 queue entries. At one sphere a cycle there is never a second lookup to conflict, and the queue has one entry.

One level of the interpolation in a single stage measured about 1.05 ns at SS, so each level is split into a compressor tree and an add. From the last issue of a pose to its record is 16 cycles, and from a link 0 frame at the lane pins to the record of a 64-sphere pose 49 cycles at two spheres a cycle. Poses of a cancelled edge and poses with no spheres send a token down the pipe, so records stay in pose order.

``result_collector`` keeps one entry per edge tag. It counts the poses handed out and the records returned, keeps the least clearance, and on the first collided record of an edge sets the edge's bit in the cancel mask to every lane, the engine and the scheduler. An edge completes once all its handed-out poses have returned a record. Its result then goes into ``result_buffer`` (256x32 macro, two words a result), its tag is freed, and a release of the tag goes to the lanes. ``result_egress`` sends the buffer's results in completion order.

``config_registers`` is the AXI4-Lite slave on ``cfg_clk``. It holds the configuration, writes the sine table at the top and the sphere model into all four lanes, and keeps a write waiting until the core has no edge in flight. ``grid_loader`` broadcasts each grid beat to all four lanes at once.

Lane ports
~~~~~~~~~~

Every lane input comes from a register above the lane, and every output goes to one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - core clock; synchronous reset, active high, held at least 4 cycles, which clears the poses, lookups and cancelled tags, keeps the memories, and loses the records of poses in flight
   * - ``wake``
     - in
     - 1
     - high in the cycle before the first frame, sphere write or grid write after an idle spell, and in every cycle in which one is presented; cancels and releases are taken without it
   * - ``grid_origin``, ``link_sphere_count``
     - in
     - 48, 56
     - the core's copy of GRID_ORIGIN ({z, y, x}) and LINK_SPHERES (link 0 in bits 7:0), stable while any edge is in flight
   * - ``frame_valid``, ``frame_slot``, ``frame_link``
     - in
     - 1, 2, 3
     - one link frame of the pose in a slot; slots are handed out and run in turn 0, 1, 2, 3, and a pose put in a slot out of turn is not run until its turn
   * - ``frame_tag``
     - in
     - 9
     - pose tag: edge tag in bits 8:5, sample index in bits 4:0
   * - ``frame_data``
     - in
     - 192
     - 16-bit field k (bits 16k+15 to 16k) holds R[r][c] for k = 3r + c (k = 0 to 8), and fields 9, 10 and 11 hold t_x, t_y and t_z
   * - ``cancel_mask``
     - in
     - 16
     - bit t cancels edge tag t; from a cancel at the pins to the record of the cancelled pose takes 16 or 17 cycles at one sphere a cycle, and 17 to 23 at two, the more lookups wait in the grant queue
   * - ``release_valid``, ``release_tag``
     - in
     - 1, 4
     - frees a cancelled edge tag; it must come at least one cycle before the first frame of the tag's next pose, and a release in the same cycle as that frame leaves the pose cancelled
   * - ``sphere_write_*``
     - in
     - 1, 7, 1, 4, 32
     - one half of a sphere word (valid, index, half, byte strobes, data)
   * - ``grid_write_valid``, ``grid_write_beat``, ``grid_write_data``
     - in
     - 1, 11, 128
     - one grid beat ({z, y, x half}) written to both parity classes that it holds
   * - ``record_valid``, ``record_tag``, ``record_collided``, ``record_clearance``
     - out
     - 1, 9, 1, 16
     - one record per pose, in pose order, with its first negative clearance or its least clearance
   * - ``busy``
     - out
     - 1
     - any pose, lookup or cancelled tag held
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan shift enable, test mode and the lane's four chains

A record may leave before the frames of links that its pose no longer needs. A slot takes a new pose once its record has left and all seven frames are written, and the remaining frames of a cancelled edge may be left out.

Cancel path
~~~~~~~~~~~

A collision in any lane must stop every lane's remaining poses of that edge within seven cycles, crossing the hierarchy twice. We register once on each side of each crossing:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - ``clearance_check`` sees the negative clearance
   * - 1
     - lane output port
   * - 2
     - top capture above the lane
   * - 3
     - ``result_collector`` checks the tags and forms the cancel mask
   * - 4
     - lane input port
   * - 5
     - ``pose_control`` issues no more lookups of that edge

The mask has a bit per edge tag, so the collisions of four edges in one cycle, and of more edges in the cycles after, all take this path without waiting. Cycles 6 and 7 are spare for a repeater register if the strip needs one. Assertions in the lane and in the top hold each half of the path.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The number of spheres a lane places each cycle, ``SPHERES_PER_CYCLE``, sets both the throughput and the lane's size. At two spheres a cycle a 64-sphere arm with even counts per link takes 32 issue cycles a pose, and four lanes finish a pose every 8 cycles. At one sphere a cycle a pose takes 64 cycles and the block 16. The first synthesis of the lane gave these counts (Yosys generic synthesis, ``synth -top lane``, before mapping):

.. list-table::
   :header-rows: 1

   * - ``SPHERES_PER_CYCLE``
     - Lane cells
     - Cycles a pose, block
   * - 1
     - 24,009
     - 16
   * - 2
     - 49,968
     - 8

The plan estimated 25,000 cells a lane, and one sphere a cycle comes nearest to it, so the lane is built with ``SPHERES_PER_CYCLE`` = 1 (see also Bank choice and conflicts below). The transform is most of the difference: at two spheres a cycle it forms 18 products a cycle, and the grant queue and the second lookup pipe add about 9,000 cells. The locked throughput goal is 16 cycles a pose, the figure for one sphere a cycle. The RTL keeps both settings, and the top is sized for two.

The engine needs 7 frames a pose, and at one frame a cycle gives 7 cycles a pose, so it keeps ahead of either setting. The table is read once per link step, one read a cycle.

Pose slots
~~~~~~~~~~

With two slots a lane, the credit of a freed slot reaches the scheduler 2 cycles later and the engine puts out link 6 of the next-but-one pose about 32 cycles after that, so a lane would wait 4 to 7 cycles every pose (9 to 9.75 cycles a pose for the block). Four slots a lane, with a valid bit per link so that a pose starts once its link 0 frame is written, hide the engine's latency.

Edge tags and the result buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 16 poses are held in the lanes (four slots in each of four lanes). With one-sample edges each of them can belong to a different edge, so 16 tags (4 bits) keep the lanes full. The result buffer holds 128 results, and an edge starts only once a place is reserved for its result, so the buffer never overflows however long ``m_result_tready`` stays low.

Sphere storage
~~~~~~~~~~~~~~

Spheres are stored densely, sphere i in memory i mod 2 at word i/2, with a read address per memory. A pair of two consecutive spheres of one link then always reads one word of each memory. A 128-sphere model with odd counts (19, 19, 18, 18, 18, 18, 18) fits in 64 words of each memory, where storing a pair per word would need 65.

Bank choice and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~

A trilinear lookup needs one voxel of each of the eight parity classes. Within a class, one bit of the word index chooses between the class's two macros, and we take Z[0] (bit 1 of the voxel's z). The four classes of one z parity then share one bank bit, so two lookups miss each other only when both of their bank bits differ. Spheres that are close together in z share a bank, so the conflict rate depends on the arm's shape. On a representative serial arm of 64 spheres (2,000 poses at random joint angles within the joint limits, 64,000 pairs, ``python3 model/make_cases.py --bank-conflicts``) every pair conflicts, and the 128-sphere arm does the same. Consecutive spheres of a link lie less than a voxel apart, so their two 2x2x2 lookups share a voxel and so a macro, whatever single bank bit is chosen. Such an arm runs at 16 cycles a pose even with two spheres a cycle, and the testbench's ``conflicts`` run fails above that rate. Only an arm whose pairs are staggered by two voxels in z reaches 8. Pairing sphere k with sphere k + n/2 of the same link would bring the rate to about 74%, but needs another sphere order.

This rate is the second reason for one sphere a cycle: on a representative arm the second lookup pipe gains nothing, and at one lookup a cycle there is no conflict at all.

Resets
~~~~~~

Each reset must be held low for at least 16 core cycles. The synchronizer takes 2 cycles to assert, the top registers the core reset once more before each lane, every register clears on the first clock edge that sees its reset, or one cycle later behind a lane gate, which a registered copy of the reset holds open, and the ``cfg_clk`` domain needs a ``cfg_clk`` edge, which comes every second core cycle. That is 7 cycles, and we specify 16 to leave room for a repeater on the reset to the lanes and for the sender's own reset timing.

Arithmetic and error bounds
---------------------------

All formats and operations are specified bit-exactly in the interface note, and the reference model follows them. Against exact real arithmetic:

- The table is indexed at 1/1024 turn, so a joint angle is taken to within 1/2048 turn (0.18 degrees). Sine and cosine are then within 0.0031 of the exact value, and the table's own rounding adds 0.00003.
- Each ``rnd14`` rounds to within half a unit. Seven links add at most about 2 LU of rounding to an origin, and a rotation term drifts by at most 7 units of 2^-14.
- The angle error dominates: at a lever arm of L voxels, each joint moves a sphere by up to 0.0031 L voxels. For a reach of 16 voxels that is 0.05 voxel a joint and 0.35 voxel for seven joints in the worst alignment. Sphere radii should carry that margin.
- The grid holds distances in steps of 1/16 voxel. The interpolation truncates at each of its two lower levels and when converting to LU, which loses less than 1 LU in all.
- Coordinates are clamped to the grid (0 to 7935 LU), so a sphere beyond the grid reads the distance at the nearest face. Obstacles outside the grid are not seen.

Clocks
------

The block has one clock pin, ``clk``. Its tree runs from the pin through the block-level gate (closed when the block is idle), the lane gate inside each lane and the unit gates that synthesis infers from register enables. The port registers and the wake logic stay on the ungated root.

``cfg_clk`` is the output of a clock gate on the ungated root, enabled by the registered inverse of ``cfg_phase``. Since ``cfg_phase`` is high in the core cycle before each edge of the system's 500 MHz clock, the registered inverse is high in exactly the cycle that ends at that edge, and the gate passes it. Every ``cfg_clk`` edge is a ``clk`` edge, so paths between the two domains are timed as synchronous paths in one core period and need no synchronizer. The SDC defines ``cfg_clk`` as a generated clock divided by 2 on the gate's output. In shift mode ``scan_en`` opens every gate and every register shifts on ``scan_clk`` (10 ns on the same pin).

Insertion budget, from the clock pin to every flop and macro: at most 595 ps for ``clk`` and 715 ps for ``cfg_clk``, with skew within 100 ps. We plan about 260 ps from the pin to the lane clock pins and about 320 ps from a lane pin to its sinks, with low-threshold clock cells. Each level builds its own structure and leaves only the local trees to the tree builder:

- At the top, the block gate and the ``cfg_clk`` gate stand at the clock pin. The block gate drives an H-tree of three buffers in the channel between the lanes and the strip, so every lane pin is the same distance from it.
- The top's own registers, unit gates and memories hang on chains of delay buffers at the clock pin, in groups by domain, kind and third of the strip. Each chain is sized so that its group arrives with the lanes' registers, whose latency the top reads from the lane's slow timing view. The ``cfg_clk`` gate has a chain of its own ahead of it.
- In the lane, the clock pin drives the lane gate, the ungated gates and the port registers without a buffer. The unit gates stand beside the lane gate, which drives three buffers: one for the unit gates and the roots of the memories' tree and the registers' tree. Every tree root, gate and ungated register then gets delay buffers until it arrives with the slowest tree.

The trials of these structures are estimates, since they rest on placement parasitics and the typical-only memory views. On run L4's placement the lane's tree reached its sinks 275 to 329 ps after its pin at SS (lane clock tree trials, second round). On run T3's placement the top's tree brought the lane pins to 246 to 248 ps at SS (top clock tree trials). The flat check on that top, in an earlier trial of the same structure, with run L4's routed lane and its older tree gave 753.9 ps on ``clk`` with 158.7 ps of skew and 688.9 ps on ``cfg_clk``. Neither tree has been routed yet.

Port budgets count from the mean clock arrival at the block's registers, since the neighbours balance their trees to the same insertion. The SDC writes them with ``at_mean_arrival``, and the integration notes state the assumption.

Floorplan
---------

Lane
~~~~

The lane's macros take 12,406 um2: sixteen 256x64 grid macros of 16.72 x 42.0 um and five 64x64 register files of 8.36 x 28.0 um. The plan sized the lane for about 6,000 um2 of cells, 172 by 206 um. At one sphere a cycle the lane synthesizes to 3,189 um2 of cells, and taps and placement repair add about 220 um2, so 52% utilization needs a core of about 30,400 um2. At 1:1.2 that is a die of 161.2 by 193.3 um, with a 1.08 um core inset.

All lane pins are on the north edge. The grid macros stand in four columns of four from the south edge of the core, 168 um tall, each column's pin edge facing one of two logic channels of about 44 um. A core 191 um tall leaves no room for a row of register files above the columns, so they stand in two stacks at the north ends of the channels, against the outer columns, with their pins facing the middle of the lane. The two sphere memories are in the west channel, beside the sphere-write pins, and the three frame memories in the east channel, beside the frame-broadcast pins. No pin stands over a stack, whose M5 carries a finer power grid of its own, and each pin group is spread evenly over its span. With one lookup pipe, each channel holds the byte selection of its two columns, and the far channel's bytes cross the middle columns on M5 and M6. The lane routes on M1 to M6 and its supply pins are on M6.

Top
~~~

The four lanes stand in one row with 12 um channels between them (lane pitch 173.2 um, so the lanes' pins fall on the top's M5 tracks), under a strip 52.8 um tall along the north edge for the top's logic and its three macros. The strip must hold the 46.8 um queue macro and the 42 um table and buffer macros with their pin edges vertical. The die is 693.0 by 263.5 um. The edge and grid ports sit at the west end of the strip's edge, the result port at its east end, and AXI4-Lite, clock and test on the north edge. The queue and grid loader are at the west end, the scheduler and kinematics engine in the middle, so the broadcast reaches each lane within about 350 um, and the result path and buffer at the east end. The sine table stands at the east end too, beside the result buffer, and not beside the engine. A memory covers M1 to M4 over 42 um of the strip's height, so in the middle, where the strip's east-west wires are most numerous, it left them only M6, and global routing overflowed there (runs T5 to T8). Moved to the east end on the same placement, it left no overflow, at the cost of the table's own address and data wires running east from the engine. The top routes on M1 to M7, with M7 crossing the lanes.

Power
~~~~~

The lanes' grid ends on M6. The top adds M7 straps over everything, and M8 and M9 meshes of VDD and VSS straps side by side, on which the bumps land (50 um pitch over the whole block, VDD and VSS alternating in both directions). The bumps feed the IR analysis as source points. The 3% static drop at 1.25 times full load is split 2.25% to the top and 0.75% to a lane, since the two drops add. Sign-off analyses at the workload's own power, so its limits are 1.8% and 0.6% at 1.0 times.

Full load is the workload run's steady span, from its first to its last measured result (13.8 us), at the typical corner. Sign-off and the project's own power figures count the same cells but differ in the memories:

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off (lane of run L5, top of run T4)
     - Own figures (runs T4 and L4)
   * - cells, one lane
     - 12.1 mW
     - 13.0 mW
   * - memories, one lane
     - 91.3 mW
     - 10.2 mW
   * - cells, top
     - 15.4 mW
     - 15.3 mW
   * - memories, top
     - 10.0 mW
     - 0.2 mW
   * - block
     - 438.8 mW
     - 108.1 mW

The own figures cost each memory at the specification's figure times its enable duty. Sign-off adds the locked figure for one access a cycle to every memory, and on top of it the memory view's own energy (1.345 pJ on each clock edge, enabled or not, about 2.7 mW at 1 GHz) and its 0.13 mW of leakage. At the specification's full load, with two lookups a cycle, every grid memory is read each cycle, which is the locked figure. The own duty is 0.5, because the lane takes one lookup a cycle. The specification's full load is therefore about 142 mW (the measured cells and 18.7 mW of memories a lane), an estimate, since the lane's second lookup pipe is not built. The grid is sized at sign-off's figure, the largest.

At 1.25 times sign-off's full load the block draws 784 mA on each rail, 185 mA of it in each lane. The IR analysis draws a lane's current at the middle of each of its 36 M6 supply pins of a net, so one M7 pair straddles the middle of every lane, and that pair takes nearly all of the lane's current. Currents at 1.25 times full load, from the solve of the grid on run T4's routed top:

.. list-table::
   :header-rows: 1

   * - Element
     - Per rail
     - Resistance
     - Current, mean and largest
   * - bump (three M9 straps under a 16 um pad)
     - 35
     -
     - 22.4 mA, 60.3 mA beside a lane's middle
   * - M9 strap, 2.0 um on a 6.25 um pair pitch
     - 110
     - 0.20 ohm/um
     - up to 22 mA near a bump
   * - M8 strap, 2.0 um on a 6.25 um pair pitch
     - 42
     - 0.20 ohm/um
     - up to 12.8 mA
   * - M7 strap, 0.544 um on a 10.827 um pair pitch
     - 64, 15 over a lane
     - 0.74 ohm/um
     - up to 6.9 mA, on the lane's middle pair
   * - M8 to M9 via array, 306 cuts
     - 4,620
     - 0.021 ohm
     - up to 25.6 mA
   * - M7 to M8 via array, 182 cuts
     - 2,710
     - 0.045 ohm
     - up to 12.4 mA
   * - M7 to lane M6 via array, 28 cuts
     - 540 a lane
     - 0.29 ohm
     - 5.1 mA a pin on average, up to 14.9 mA on the middle pair

The largest single drops at 1.25 times are then 16.5 mV along a lane pin from the next M7 strap to its middle, 9.3 mV in an M8 segment, 7.7 mV in an M7 segment of the middle pair, 6.6 mV in an M9 segment and 4.4 mV in a via array onto a lane pin. Solved with sign-off's resistances, sources and instance powers, this grid reads 2.31% on VDD and 2.42% on VSS at full load against 1.8%, worst at the middles of lanes 2 and 0. The same solve reproduces sign-off's 19.07% and 11.17% on run T4's own grid. At the specification's full load (31.7 mW a lane, the top at sign-off's 25.4 mW) it gives 0.89% on each rail, 1.11% at 1.25 times against 2.25%.

With the grid loaded and the queue empty, the block-level and lane gates are closed and no macro is enabled. Only the port registers, the wake logic and the configuration registers are clocked, which keeps idle power within 15% of full load. With one lane busy, only that lane's gate is open besides the top's.

Verification
------------

We verify the block with one self-checking testbench, ``tb/edge_validator_tb.sv``, written from the interface note and not from the RTL. The reference model in ``model/edge_validator_model.py`` is bit-exact with the interface note, and ``model/make_cases.py`` generates every case file in ``tests/cases``: three distance grids, the sine table, five arm configurations, and the edge sets with their expected results. For a colliding edge the expected result holds the mask of colliding samples and each sample's first negative clearance, so the testbench accepts any colliding sample with its own clearance.

For directed tests the testbench also makes two grids of its own, one of random distances and one of distance 255 with a single pocket of distance 0. For spheres that it writes itself it forms the link frames, the sphere centres and the clearances from the interface note, so it can choose poses and centres that meet a given case.

The testbench drives the AXI4-Lite master on its own 500 MHz clock and gives the block the phase on ``cfg_phase``. Inputs change a quarter of a cycle after each core edge and outputs are read three quarters into the cycle, so nothing races the gated clocks. Results are checked in completion order, each edge exactly once. Where the grid or the configuration changes under traffic, an edge may use either side only in the window that the interface note leaves open.

The runs, selected with ``+test`` and ``+seed``:

- ``workload``: a sustained batch of collision-free edges with a 64-sphere planar arm whose pairs never share a grid macro. It prints ``FIGURE cycles_per_pose`` and is the power workload, with idle and one-lane windows in ``idle_wake``.
- ``conflicts``: every pair conflicts; prints ``FIGURE conflict_cycles_per_pose`` and fails above 16 cycles a pose, since each conflict may hold the later lookup for one cycle only.
- ``collisions``: collisions on first and last samples, all tags in flight, tag reuse, the cancel latency (an edge that collides only at its first sample must finish within 40 cycles of the same sample sent alone), and every lane colliding at once. On the pocket grid, with quarter-turn poses that put a chosen sphere into the pocket, it also sweeps a cancel across the first frame of the next edge, meets that frame with the cancel in every pose slot of every lane, runs two edges in two lanes until they collide in the same cycle, and brings the first collisions of four edges to the four lanes in one cycle and of a fifth edge one cycle later.
- ``model128``: 128 spheres with odd link counts.
- ``enable``: held edges before ENABLE, every register and strobe, STATUS and the MODEL_ERROR boundary.
- ``idle_wake``: an edge, a grid beat and a register write after a long idle.
- ``grid_reload``: a new grid under traffic, and three kinds of broken load.
- ``backpressure``: random stalls on every port and a full result buffer.
- ``resets`` (two seeds): each reset alone and both together at the 16-cycle minimum, in mid-traffic, in each cycle of a register write crossing into the core, with an access on every port in the first cycle after.
- ``special``: sample counts 0 and 33 to 63, a sphere on every clamp limit of every axis, turned poses whose sphere lands on a rounding boundary of ``rnd14`` in each row, and a register write answered under full edge traffic.

The lanes are built at one sphere a cycle, and sign-off runs the testbench on that build alone, so the credits, the grant queue and the second lookup pipe are not elaborated there. ``make bench-two-spheres`` (``scripts/bench_two_spheres.sh``) therefore runs every run of the testbench again on a copy of the RTL whose lanes take two spheres a cycle. Each run must pass, and the grant queue's assertion that the lookups in flight never exceed its depth is checked as well. CI runs it.

The seven-cycle cancel is held inside the design by assertions in the lane and the top, which the testbench's runs exercise. Verilator is a two-state simulator, so the testbench's checks for unknown outputs cannot fire in these runs.

Sign-off's mutant check (one draw of 30 mutants over all modules and 20 in control logic) catches 27 and 19 of them at the top, and 28 and 17 in the lane's own draw. The top's survivors change nothing that the testbench checks, as traced over every run when earlier draws met them:

- An extra read of a grid macro (``bank_grant``) and a frame link register loaded every cycle (``lane``). The extra read returns a byte that no lookup takes, and the register is read only in the cycles in which it was loaded anyway.
- The block clock gate held open, and a wrong term of the wake logic (``clock_reset``, ``edge_validator``). They move results by a cycle or two after an idle spell. The specification fixes no latency, so only the idle power figure shows them.

The lane's survivors, the two gate mutants read from the RTL and the others traced in earlier draws:

- The lane clock gate held open, or opened in every cycle without a cancel (``lane``). In the cycle of a cancel the lane's registered wake is high as well, since the top wakes a lane for every cancel, so the gate opens then too. Only the lane's power shows them.
- A bit of the far-face clamp's bound (``grid_address``), as mutated, clamps from offset 7935 instead of 7936. Clamping gives voxel 30 and fraction 255, which is what the split of 7935 gives as well, so no input tells the two apart.
- A grid bank's byte select loaded on every cycle (``grid_bank``) changes the bank's output only where no lookup takes it. The interpolator takes a bank's byte only in the cycle after that bank's read, and both designs hold the same select then.
- A record tag loaded whatever the clearance's valid bit (``clearance_check``) changes the lane's ``record_tag`` only while ``record_valid`` is low, and the collector takes the tag only with ``record_valid``. Only the lane's own port shows it, and the testbench sees the block's ports.

Earlier draws also left survivors that now have tests. A pose slot's cancel compare with one tag bit stuck at 1 cancelled a pose of another edge whose first frame reached the slot in the cycle of the cancel. Steps of ``collisions`` therefore sweep a cancel across the next edge's first frame in every pose slot of every lane, with lane 3 reached by holding every credit of lanes 0 to 2 with poses of 128 cycles. Two partial-product bits of the transform moved a centre by 1 LU near a rounding boundary of ``rnd14``, and the rounding-boundary poses of ``special`` fail on both.

The seven-cycle cancel rests on the assertions in the lane and the top, since no port shows when a lane stops. The ports show only which results arrive and in what order. The last step of ``collisions`` turns the last sphere so that the collision-free pose collides on that sphere alone. A seven-sample edge of that pose fills two slots of lanes 0 to 2 and one of lane 3, and its collision in lane 0 cancels it in every lane at once, so the next poses of all four lanes, of four edges, start together and collide on their last sphere in one cycle, and lane 0's pose after that one collides on its first sphere a cycle later. The lanes take that order of hand-offs at two of the engine's four ring positions, so four passes 601 cycles apart with the results held move the ring a position each. The step fails unless a pass returns the seven-sample edge first and the five colliding edges next. The sweep steps rest on timing margins that the testbench cannot see. The wait before the twelfth edge of the lane 3 step works from 18 to 40 cycles, and in the last step lane 2's first pose must finish issuing about 5 cycles before the cancel arrives.
