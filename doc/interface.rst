Edge validator interface
========================

The edge validator takes edge descriptors on one AXI4-Stream port, checks every sample of each edge against a distance grid, and returns one result per edge on another. The grid arrives on a third stream port, and the arm's model is written through AXI4-Lite. This note gives what is seen at the ports and registers, with every format and rule that a testbench needs. The pipeline and floorplan are in the implementation plan.

Clocks and ports
----------------

Every port except the AXI4-Lite interface is synchronous to the rising edge of ``clk`` (1.0 GHz). The AXI4-Lite interface is synchronous to ``cfg_clk``, which the block derives from ``clk`` by passing every second edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle before each rising edge of the system's 500 MHz clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``s_edge_tvalid``, ``s_edge_tready``, ``s_edge_tdata``
     - in, out, in
     - 1, 1, 256
     - ``clk``
     - edge descriptors
   * - ``s_grid_tvalid``, ``s_grid_tready``, ``s_grid_tdata``, ``s_grid_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - ``clk``
     - grid load
   * - ``m_result_tvalid``, ``m_result_tready``, ``m_result_tdata``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - results
   * - ``s_axil_*``
     - 
     - 12-bit address, 32-bit data
     - ``cfg_clk``
     - AXI4-Lite slave: AW, W, B, AR and R channels with ``wstrb``, ``bresp`` and ``rresp``, no ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``clk``
     - scan chains, 4 in each lane and 4 at the top

All three streams follow AXI4-Stream: a transfer happens in a cycle in which both ``tvalid`` and ``tready`` are high at the rising edge. The block never waits for ``tready`` before raising its own ``tvalid``, and holds ``m_result_tvalid`` and ``m_result_tdata`` until accepted.

The divided clock
~~~~~~~~~~~~~~~~~

The system's AXI4-Lite master runs on a 500 MHz clock whose rising edges fall on every second rising edge of ``clk``. ``cfg_phase`` is high during the core cycle that ends at such an edge and low in the other. The block registers the inverse of ``cfg_phase`` and uses it as the enable of the ``cfg_clk`` clock gate. The gate latches its enable while ``clk`` is low, so ``cfg_clk`` rises exactly on the core edges at which the system's clock rises. Note that this relies on ``cfg_phase`` alternating every core cycle, which it must do at all times, including during either reset.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - joint angle
     - 16-bit two's complement, one turn is 65536 (range -0.5 to +0.5 turn)
   * - length
     - 16-bit two's complement in length units (LU), 256 LU to one voxel edge
   * - rotation term
     - 16-bit two's complement, 16384 is 1.0 (Q2.14)
   * - sine and cosine table entry
     - 16-bit two's complement, Q2.14
   * - grid distance
     - 8-bit unsigned, 16 LU (1/16 voxel) a step
   * - sphere radius
     - 15-bit unsigned LU
   * - clearance
     - 16-bit two's complement LU

Arithmetic wraps in 16 bits wherever a 16-bit result is stored. The configuration must keep every frame origin and every sphere centre within +-32767 LU (+-128 voxels); outside that range the result is defined by the wrap but has no physical meaning. ``rnd14(v)`` below is ``(v + 8192) >>> 14``, an arithmetic shift of the full-width sum, and ``>>>`` is always an arithmetic shift (floor division by a power of two).

Edge descriptor
---------------

.. list-table::
   :header-rows: 1

   * - Bits of ``s_edge_tdata``
     - Field
   * - ``16*j+15 : 16*j``, j = 0..6
     - start angle A of joint j
   * - ``112+16*j+15 : 112+16*j``, j = 0..6
     - end angle B of joint j
   * - 239:224
     - edge ID, returned with the result
   * - 245:240
     - sample count N
   * - 255:246
     - reserved, ignored

Samples
~~~~~~~

Sample i (0 <= i < N) lies at interpolation parameter ``t_i``, an unsigned value where 65536 is the end of the edge:

- N = 1: ``t_0 = 0``.
- N >= 2: with ``S = floor(65536 / (N - 1))``, ``t_i = i * S`` for i < N - 1 and ``t_(N-1) = 65536``.

The angle of joint j at sample i is ``q = A + ((B - A) * t_i) >>> 16``, where ``B - A`` is a 17-bit signed difference. The result always lies between A and B, so the joint travels the straight way in angle and never wraps through half a turn.

Samples are checked in bisection order. With P the smallest power of two that is at least N, the k-th candidate (k = 0..P-1) is the sample whose index is k with its log2(P) bits reversed, and candidates of index N or more are skipped. For N = 5 (P = 8) the order is 0, 4, 2, 1, 3. Skipping costs no cycle.

Special counts:

- N = 0: no sample is checked, and the result is collision-free with clearance 32767 (0x7FFF).
- N from 33 to 63: no sample is checked, and the result has verdict 2 (invalid count), sample 0 and clearance 0.

A sample with no spheres (every LINK_SPHERES zero) is collision-free with clearance 32767.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits of ``m_result_tdata``
     - Field
   * - 15:0
     - edge ID
   * - 17:16
     - verdict: 0 collision-free, 1 collision, 2 invalid sample count
   * - 23:18
     - zero
   * - 28:24
     - sample index of the colliding sample reported (zero unless the verdict is 1)
   * - 31:29
     - zero
   * - 47:32
     - clearance: for verdict 0 the least clearance over every sphere of every sample, for verdict 1 the clearance of the first sphere in sphere order that has a negative clearance in the reported sample
   * - 63:48
     - zero

Results leave in the order in which edges complete, at most one every three cycles, which is not always the order in which they arrived. Where several samples of one edge collide, the block reports one of them, and which one depends on the lanes' timing. Any colliding sample of the edge, with its own first negative clearance, is a correct result. The block holds at most 16 edges in flight and 128 results in its buffer, and starts an edge only when a buffer place is free for its result, so a result is never lost while ``m_result_tready`` is low. A result leaves the buffer when it moves to the output register, so 129 edges start while ``m_result_tready`` stays low.

Kinematics
----------

Each sample is turned into seven link frames. A frame is a rotation R (3x3, Q2.14) and an origin t (3 lengths). The base frame has R = identity (16384 on the diagonal) and t = (BASE_X, BASE_Y, BASE_Z). Link j (j = 0..6) is formed from frame j-1 (the base frame for j = 0) in three steps, with c and s the cosine and sine of the joint angle q_j from the table:

1. Rotation about z. For each row r: ``a_r = rnd14(R[r][0]*c + R[r][1]*s)``, ``b_r = rnd14(R[r][1]*c - R[r][0]*s)``. The new columns are 0: a, 1: b, 2: the old column 2.
2. Link offset p_j = (px, py, pz). For each row r: ``t_r = t_r + rnd14(R[r][0]*px + R[r][1]*py + R[r][2]*pz)``, using the rotation of step 1.
3. Twist of k_j quarter turns about the new x axis. Columns 1 and 2 become (col1, col2) for k = 0, (col2, -col1) for k = 1, (-col1, -col2) for k = 2 and (-col2, col1) for k = 3.

The result is frame j, which places the spheres of link j.

Sine and cosine
~~~~~~~~~~~~~~~

The table holds 256 words. Word k holds the sine in bits 31:16 and the cosine in bits 15:0 of the angle k/1024 turn, as software writes them (the testbench writes ``round(16384*sin)`` and ``round(16384*cos)``). For a joint angle q, taken as an unsigned 16-bit value, ``n = ((q + 32) >> 6) mod 1024``, the quadrant is ``n[9:8]`` and the entry is word ``n[7:0]`` with sine S and cosine C. Then (sin, cos) is (S, C) in quadrant 0, (C, -S) in 1, (-S, -C) in 2 and (-C, S) in 3.

Spheres
-------

A sphere is one 64-bit word: centre x in bits 15:0, y in 31:16 and z in 47:32 (signed LU, in its link's frame), radius in bits 62:48, and bit 63 reserved (written as zero, ignored). The model holds up to 128 spheres. Link j has ``LINK_SPHERES[j]`` of them, stored densely in link order, so link 0 takes spheres 0 to count0 - 1 and so on. A sphere's place in the world is ``w_r = t_r + rnd14(R[r][0]*cx + R[r][1]*cy + R[r][2]*cz)`` for r = x, y, z, with frame j of its link.

Sphere order is link order, and within a link, storage order. Each lane checks one sphere of a sample a cycle (``SPHERES_PER_CYCLE`` = 1), so a 64-sphere sample takes 64 cycles in a lane and the four lanes finish a sample every 16 cycles. With ``SPHERES_PER_CYCLE`` = 2 a lane takes the spheres two at a time: a pair is two consecutive spheres of one link, and a link with an odd count ends with a single sphere.

Clearance
---------

For each axis, ``g = w - GRID_ORIGIN`` (17-bit signed), clamped to 0..7935 (so a coordinate below the grid reads the first voxel and one beyond the last reads almost the last), is split into voxel index ``i = g >> 8`` (0 to 30) and fraction ``f = g & 255``. Voxel (x, y, z) of the grid holds distance D(x, y, z). The interpolation runs along x, then y, then z:

- ``e(dy, dz) = 256*D(ix, iy+dy, iz+dz) + (D(ix+1, iy+dy, iz+dz) - D(ix, iy+dy, iz+dz)) * fx``
- ``h(dz) = (256*e(0, dz) + (e(1, dz) - e(0, dz)) * fy) >>> 8``
- ``v = (256*h(0) + (h(1) - h(0)) * fz) >>> 8``

The sphere's distance is ``v >> 4`` LU (0 to 4080), and its clearance is that distance less its radius. A sample collides when any of its spheres has a negative clearance. The first negative clearance in sphere order ends the sample, and also ends the edge: the block cancels the edge's remaining samples.

Grid load
---------

The grid is 32x32x32 voxels, loaded as 2,048 beats of 128 bits in a fixed order with no address. Beat b holds the voxels x = 16*(b mod 2) to 16*(b mod 2) + 15 of row y = (b >> 1) mod 32 and plane z = b >> 6, byte k (bits 8k+7 to 8k) holding x = 16*(b mod 2) + k. ``s_grid_tlast`` must be high on beat 2,047, the last.

A load begins with the first beat after reset or after the previous load's ``tlast``. Its first beat marks the grid invalid (STATUS.GRID_VALID low). A load is complete when ``tlast`` arrives on the load's 2,048th beat, which marks the grid valid. When ``tlast`` comes on another beat, or 2,048 beats pass without it, the load is broken. Beats after the 2,048th are accepted and dropped until ``tlast``. A broken load sets STATUS.GRID_ERROR at the beat that breaks it, the 2,048th when ``tlast`` has not come, and leaves the grid invalid. The next complete load clears GRID_ERROR. No edge starts while the grid is invalid.

Order against edges: a grid beat that is waiting (``s_grid_tvalid`` high) stops new edges from starting. Edges already started finish against the old grid. Once they have all finished, ``s_grid_tready`` rises and the load runs to its ``tlast`` with no edge starting. Edges that had not started when the beat arrived start after the load and use the new grid. An edge that arrives in the same cycle as the first beat may fall on either side.

Configuration registers
-----------------------

Addresses are byte addresses, and every register is 32 bits wide. Reads and writes of a whole register take effect as below, and ``wstrb`` selects the bytes written in registers and in the sphere window. A write to the sine table takes effect only with all four strobes set. Unused addresses read as zero and ignore writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CONTROL
     - rw
     - bit 0 ENABLE: edges may start
   * - 0x004
     - STATUS
     - ro
     - bit 0 BUSY (an edge queued or in flight, or a result waiting), bit 1 GRID_VALID, bit 2 GRID_ERROR, bit 3 GRID_LOADING (set by a load's first beat, cleared by its ``tlast`` or by ``rst_n``), bit 4 MODEL_ERROR (LINK_SPHERES add to more than 128)
   * - 0x008
     - EDGE_COUNT
     - ro
     - transfers on ``s_edge`` since the core reset, wrapping; a transfer shows in the count from the next cycle
   * - 0x00C
     - RESULT_COUNT
     - ro
     - results sent since the core reset, wrapping
   * - 0x010, 0x014, 0x018
     - GRID_ORIGIN_X, _Y, _Z
     - rw
     - bits 15:0, signed LU of voxel (0, 0, 0)
   * - 0x020, 0x024, 0x028
     - BASE_X, _Y, _Z
     - rw
     - bits 15:0, signed LU of the base frame's origin
   * - 0x040 + 16j, j = 0..6
     - LINK_OFFSET_XY[j]
     - rw
     - bits 15:0 px, 31:16 py
   * - 0x044 + 16j
     - LINK_OFFSET_Z[j]
     - rw
     - bits 15:0 pz, 17:16 twist k
   * - 0x048 + 16j
     - LINK_SPHERES[j]
     - rw
     - bits 7:0, spheres of link j
   * - 0x400 + 4k, k = 0..255
     - SINE[k]
     - wo
     - bits 31:16 sine, 15:0 cosine; reads return zero
   * - 0x800 + 8i, i = 0..127
     - SPHERE_LO[i]
     - wo
     - bits 31:0 of sphere i (x, y); reads return zero
   * - 0x804 + 8i
     - SPHERE_HI[i]
     - wo
     - bits 63:32 of sphere i (z, radius); reads return zero

All registers reset to zero, and bits outside a register's fields read as zero.

Writes and edges
~~~~~~~~~~~~~~~~

The core works from its own copy of the configuration, which it takes only while no edge is in flight. An edge transferred after a write's address and data were accepted uses the written value, and one transferred earlier may use either the old or the new value. A write therefore waits until the core is out of reset and has no edge in flight, and is answered on B once it has taken effect. A waiting write stops new edges from starting, as a waiting grid beat does, so it is answered after the edges in flight finish, however busy the edge port is. Reads never wait. A read returns each register as it stood in one cycle from the acceptance of its address to its data, and STATUS and RESULT_COUNT show a change from the next cycle, as EDGE_COUNT does. The AXI4-Lite slave takes one write and one read at a time: AWREADY and WREADY fall after a write's address and data until its response is accepted. Address and data may arrive in either order or together.

An edge starts only while ENABLE is set, GRID_VALID is set and MODEL_ERROR is clear. Edges that cannot start wait in the edge queue. With the port's registers it holds 66 or 67 descriptors, counting an edge whose samples are still being handed out, and ``s_edge_tready`` falls when it is full. Every write waits as above, writes of CONTROL and of unused addresses included.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lookups of one lane need the same grid macro
     - only with ``SPHERES_PER_CYCLE`` = 2: the earlier sphere's lookup goes first and the later one waits a cycle; results are not affected
   * - a grid beat against edges in flight
     - started edges finish on the old grid; no edge starts until the load ends
   * - a configuration write (registers, sine table, sphere model) against edges in flight
     - the write waits for the edges in flight to finish, no edge starts meanwhile, and edges started later use the new values
   * - collisions in several lanes in one cycle, or of several edges in consecutive cycles
     - every record is taken; of records of one edge in one cycle the lowest lane's is reported, and every edge is cancelled in the cycle after its first collided record reaches the top, so each edge stops within seven cycles however many collide together
   * - a cancel against an edge's last record
     - the edge completes once every sample handed out has returned a record, cancelled or not; the result is reported once, and the edge's tag is freed only then
   * - the queue's read against a write
     - the read has the macro in that cycle and the write is held in the ingress register for a cycle; no descriptor is lost or reordered
   * - a read and a write on AXI4-Lite in the same cycle
     - the two channels are independent; a read of a register that is written in the same cycle returns the old value

Resets
------

Both resets are asserted asynchronously at the pins and act after two ``clk`` cycles of synchronization. Each must be held low for at least 16 ``clk`` cycles, which covers the synchronizer, the pipeline registers between the top and the lanes, and two ``cfg_clk`` edges. At power-up both are asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n`` alone
     - the edge queue and its contents, the scheduler, the kinematics engine, the lanes, the result path and buffer contents, EDGE_COUNT, RESULT_COUNT, the grid loader's position, and ENABLE
     - every other configuration register, the sine table, the sphere model and the grid contents; GRID_VALID, unless a load was under way, in which case the grid stays invalid
   * - ``cfg_rst_n`` alone
     - every configuration register including ENABLE, GRID_VALID and GRID_ERROR, and the AXI4-Lite state (a write that has not taken effect when the reset acts is dropped, and no unanswered write gets a response)
     - the core's copy of the configuration (edges in flight finish with it, no new edge starts until ENABLE is set again, and edges started later use the registers as they then read), the sine table, the sphere model and the grid contents
   * - both
     - all of the above
     - the sine table, the sphere model and the grid contents

No port accepts a transfer while the logic behind it is in reset: ``s_edge_tready``, ``s_grid_tready`` and ``m_result_tvalid`` are low at least from the third cycle after ``rst_n`` falls to the first cycle after it rises (the cycle in which the pin changes is cycle 0), and the AXI4-Lite ready and valid outputs are low at least from the fourth cycle after ``cfg_rst_n`` falls to the first cycle after it rises. A transfer that completes in the first three cycles after ``rst_n`` falls may be lost, and is then not counted. A transfer offered in the first cycle after a reset ends therefore waits a few cycles, and is not lost. A write that waits for the core when ``rst_n`` falls goes ahead once the core is out of reset. After a core reset the grid loader expects the first beat of a new load, so a load that was cut by the reset and then resumed by the sender is seen as broken (GRID_ERROR), and the grid stays invalid until a complete load.

Power states
------------

With the grid loaded and no edge queued or in flight, the block's clock gate and every lane's clock gate are closed and no macro is enabled. Only the port registers, the wake logic and the configuration registers stay clocked. An edge, a grid beat or an AXI4-Lite write wakes the block. A lane's gate opens one cycle before the first hand-off to it, and stays open while it holds any pose, lookup or cancelled edge tag. With one lane busy, only that lane's macros and the top's macros are enabled.
