// Lane partition: places the arm's spheres of one pose and looks them up in its copy of the distance grid.
module lane #(
  parameter int SPHERES_PER_CYCLE = 1
) (
  input  logic         clk,
  input  logic         reset,               // synchronous, active high, registered at the top
  input  logic         wake,                // opens the lane clock gate, one cycle ahead of a hand-off

  // CONFIGURATION COPY (stable while any edge is in flight)
  input  logic [47:0]  grid_origin,         // {z, y, x}, signed length units
  input  logic [55:0]  link_sphere_count,   // 8 bits per link, link 0 in [7:0]

  // FRAME BROADCAST
  input  logic         frame_valid,
  input  logic [1:0]   frame_slot,
  input  logic [2:0]   frame_link,
  input  logic [8:0]   frame_tag,           // {edge tag[3:0], sample index[4:0]}
  input  logic [191:0] frame_data,

  // CANCEL AND RELEASE
  input  logic [15:0]  cancel_mask,         // a bit per edge tag
  input  logic         release_valid,
  input  logic [3:0]   release_tag,

  // SPHERE MODEL WRITE
  input  logic         sphere_write_valid,
  input  logic [6:0]   sphere_write_index,
  input  logic         sphere_write_half,   // 0: word bits 31:0, 1: bits 63:32
  input  logic [3:0]   sphere_write_strobe,
  input  logic [31:0]  sphere_write_data,

  // GRID WRITE
  input  logic         grid_write_valid,
  input  logic [10:0]  grid_write_beat,     // {z[4:0], y[4:0], x half}
  input  logic [127:0] grid_write_data,

  // POSE RECORDS
  output logic         record_valid,
  output logic [8:0]   record_tag,
  output logic         record_collided,
  output logic [15:0]  record_clearance,

  output logic         busy,                // any pose, lookup or cancelled tag held

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import lane_pkg::*;

  localparam int WAYS        = SPHERES_PER_CYCLE;
  localparam int GRANT_LOOP  = 7;                    // cycles from an issue decision to the use of its returned credit
  localparam int CREDITS     = WAYS * GRANT_LOOP;
  localparam int QUEUE_DEPTH = (WAYS == 2) ? CREDITS : 1;

  // UNGATED INPUT REGISTERS
  // These run on the ungated clock, so a cancel is taken while the lane sleeps, and the gate
  // opens for the cycle after a wake, in which the hand-off arrives.
  logic       lane_clock;
  logic       gate_enable;
  logic       held;
  logic       wake_q;
  logic [15:0] cancel_mask_q;
  logic        release_valid_q;
  logic [3:0]  release_tag_q;

  // The gate is held open by a registered copy of the reset, so its enable
  // does not wait on the top's reset tree. The gated registers miss only the
  // first cycle of a reset, which lasts 16 cycles at least.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_q <= 1'b0;
      cancel_mask_q <= '0;
      release_valid_q <= 1'b0;
    end else begin
      wake_q <= wake;
      cancel_mask_q <= cancel_mask;
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      release_tag_q <= release_tag;
    end
  end

  // LANE CLOCK GATE
  // The gate stays open while a cancelled tag is held, so no release is missed.
  assign gate_enable = reset_q | wake_q | (|cancel_mask_q) | held;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  // GATED INPUT REGISTERS
  logic         frame_valid_q;
  logic [1:0]   frame_slot_q;
  logic [2:0]   frame_link_q;
  logic [8:0]   frame_tag_q;
  logic [191:0] frame_data_q;
  logic         sphere_write_valid_q;
  logic [6:0]   sphere_write_index_q;
  logic         sphere_write_half_q;
  logic [3:0]   sphere_write_strobe_q;
  logic [31:0]  sphere_write_data_q;
  logic         grid_write_valid_q;
  logic [10:0]  grid_write_beat_q;
  logic [127:0] grid_write_data_q;
  logic [47:0]  grid_origin_q;
  logic [55:0]  link_sphere_count_q;
  logic [38:0]  origin_even_q;
  logic [50:0]  origin_limit_q;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      frame_valid_q <= 1'b0;
      sphere_write_valid_q <= 1'b0;
      grid_write_valid_q <= 1'b0;
    end else begin
      frame_valid_q <= frame_valid;
      sphere_write_valid_q <= sphere_write_valid;
      grid_write_valid_q <= grid_write_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (frame_valid) begin
      frame_slot_q <= frame_slot;
      frame_link_q <= frame_link;
      frame_tag_q <= frame_tag;
      frame_data_q <= frame_data;
    end
    if (sphere_write_valid) begin
      sphere_write_index_q <= sphere_write_index;
      sphere_write_half_q <= sphere_write_half;
      sphere_write_strobe_q <= sphere_write_strobe;
      sphere_write_data_q <= sphere_write_data;
    end
    if (grid_write_valid) begin
      grid_write_beat_q <= grid_write_beat;
      grid_write_data_q <= grid_write_data;
    end
  end

  // CONFIGURATION COPY
  // Taken every cycle; the bounds of the grid split are derived from the registered copy so
  // that neither the pins nor the address stage carry the adders.
  always_ff @(posedge lane_clock) begin
    grid_origin_q <= grid_origin;
    link_sphere_count_q <= link_sphere_count;
    for (int a = 0; a < 3; a++) begin
      origin_even_q[13*a +: 13] <= grid_origin_q[16*a +: 13] - 13'd256;
      origin_limit_q[17*a +: 17] <= {grid_origin_q[16*a+15], grid_origin_q[16*a +: 16]} + 17'd7936;
    end
  end

  // POSE CONTROL
  logic [1:0]               sphere_read_enable;
  logic [1:0][5:0]          sphere_read_address;
  logic                     frame_read_enable;
  logic [5:0]               frame_read_address;
  logic [WAYS-1:0]          issue_valid;
  pose_mark_t [WAYS-1:0]    issue_mark;
  logic                     issue_swap;
  logic [3:0][8:0]          slot_tag;
  logic [3:0]               slot_cancelled;
  logic [15:0]              cancelled_edges;
  logic                     pose_active;
  logic [1:0]               pop_count;
  logic [1:0]               record_slot;

  pose_control #(
    .SPHERES_PER_CYCLE (WAYS),
    .CREDITS           (CREDITS)
  ) u_pose_control (
    .clock               (lane_clock),
    .reset               (reset),
    .link_sphere_count   (link_sphere_count_q),
    .frame_valid         (frame_valid_q),
    .frame_slot          (frame_slot_q),
    .frame_link          (frame_link_q),
    .frame_tag           (frame_tag_q),
    .cancel_mask         (cancel_mask_q),
    .release_valid       (release_valid_q),
    .release_tag         (release_tag_q),
    .collision_valid     (record_valid & record_collided),
    .collision_slot      (record_slot),
    .granted             (pop_count),
    .sphere_read_enable  (sphere_read_enable),
    .sphere_read_address (sphere_read_address),
    .frame_read_enable   (frame_read_enable),
    .frame_read_address  (frame_read_address),
    .issue_valid         (issue_valid),
    .issue_mark          (issue_mark),
    .issue_swap          (issue_swap),
    .slot_tag            (slot_tag),
    .slot_cancelled      (slot_cancelled),
    .cancelled_edges     (cancelled_edges),
    .active              (pose_active)
  );

  // CHECKS
  // The check starts after the lane's first reset, which arrives through the top's synchronizer and lane
  // reset register. Only the check reads the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // No lookup of a cancelled edge is issued later than one cycle after the registered cancel.
  assert property (@(posedge lane_clock) disable iff (reset || !reset_seen)
    !(issue_valid[0] && issue_mark[0].read && cancelled_edges[slot_tag[issue_mark[0].slot][8:5]]));

  // Every edge cancelled at the pins is held as cancelled two cycles later.
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    $past(reset, 1) || $past(reset, 2) || (($past(cancel_mask, 2) & ~cancelled_edges) == 16'd0));

  // FRAME MEMORIES
  logic [2:0][63:0] frame_read_data;

  for (genvar m = 0; m < 3; m++) begin : g_frame_memory
    register_file u_frame_memory (
      .clock         (lane_clock),
      .read_enable   (frame_read_enable),
      .read_address  (frame_read_address),
      .read_data     (frame_read_data[m]),
      .write_enable  (frame_valid_q),
      .write_address ({1'b0, frame_slot_q, frame_link_q}),
      .write_data    (frame_data_q[64*m +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // SPHERE MEMORIES
  // Sphere i sits in memory i mod 2 at word i / 2.
  logic [1:0][63:0] sphere_read_data;
  logic [31:0]      strobe_mask;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{sphere_write_strobe_q[b]}};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_sphere_memory
    register_file u_sphere_memory (
      .clock         (lane_clock),
      .read_enable   (sphere_read_enable[m]),
      .read_address  (sphere_read_address[m]),
      .read_data     (sphere_read_data[m]),
      .write_enable  (sphere_write_valid_q && sphere_write_index_q[0] == 1'(m)),
      .write_address (sphere_write_index_q[6:1]),
      .write_data    ({2{sphere_write_data_q}}),
      .write_mask    (sphere_write_half_q ? {strobe_mask, 32'd0} : {32'd0, strobe_mask})
    );
  end

  // TRANSFORM
  logic [WAYS-1:0]        world_valid;
  logic [WAYS-1:0][47:0]  world;
  logic [WAYS-1:0][14:0]  world_radius;
  pose_mark_t [WAYS-1:0]  world_mark;
  logic                   transform_active;

  sphere_transform #(
    .SPHERES (WAYS)
  ) u_sphere_transform (
    .clock        (lane_clock),
    .reset        (reset),
    .issue_valid  (issue_valid),
    .issue_mark   (issue_mark),
    .issue_swap   (issue_swap),
    .frame_word   (frame_read_data),
    .sphere_word  (sphere_read_data),
    .world_valid  (world_valid),
    .world        (world),
    .world_radius (world_radius),
    .world_mark   (world_mark),
    .active       (transform_active)
  );

  // GRID ADDRESS
  lookup_t [WAYS-1:0] formed;

  for (genvar k = 0; k < WAYS; k++) begin : g_grid_address
    grid_address u_grid_address (
      .world        (world[k]),
      .origin       (grid_origin_q),
      .origin_even  (origin_even_q),
      .origin_limit (origin_limit_q),
      .radius       (world_radius[k]),
      .mark         (world_mark[k]),
      .lookup       (formed[k])
    );
  end

  // GRANT QUEUE AND GRANT
  logic [WAYS-1:0]        head_valid;
  lookup_t [WAYS-1:0]     head;
  logic                   queue_active;
  logic [15:0]            bank_read;
  logic [15:0][7:0]       bank_address;
  logic [15:0][2:0]       bank_byte;
  logic [WAYS-1:0]        pipe_valid;
  granted_t [WAYS-1:0]    pipe_lookup;
  logic                   grant_active;

  grant_queue #(
    .WAYS  (WAYS),
    .DEPTH (QUEUE_DEPTH)
  ) u_grant_queue (
    .clock       (lane_clock),
    .reset       (reset),
    .push_valid  (world_valid),
    .push_lookup (formed),
    .pop_count   (pop_count),
    .head_valid  (head_valid),
    .head        (head),
    .active      (queue_active)
  );

  bank_grant #(
    .WAYS (WAYS)
  ) u_bank_grant (
    .clock        (lane_clock),
    .reset        (reset),
    .head_valid   (head_valid),
    .head         (head),
    .pop_count    (pop_count),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .bank_byte    (bank_byte),
    .pipe_valid   (pipe_valid),
    .pipe_lookup  (pipe_lookup),
    .active       (grant_active)
  );

  // GRID MACROS
  // A beat writes the even-x voxels of one class and the odd-x voxels of the class beside it,
  // both in bank z[1] at word {x half, y[4:1], z[4:2]}.
  logic [4:0]       beat_z;
  logic [4:0]       beat_y;
  logic [63:0]      even_word;
  logic [63:0]      odd_word;
  logic [15:0][7:0] bank_data;

  assign beat_z = grid_write_beat_q[10:6];
  assign beat_y = grid_write_beat_q[5:1];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      even_word[8*j +: 8] = grid_write_data_q[16*j +: 8];
      odd_word[8*j +: 8] = grid_write_data_q[16*j+8 +: 8];
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_grid_bank
    grid_bank u_grid_bank (
      .clock         (lane_clock),
      .read_enable   (bank_read[m]),
      .read_address  (bank_address[m]),
      .read_byte     (bank_byte[m]),
      .write_enable  (grid_write_valid_q && beat_y[0] == m[2] && beat_z[0] == m[1] && beat_z[1] == m[0]),
      .write_address ({grid_write_beat_q[0], beat_y[4:1], beat_z[4:2]}),
      .write_data    (m[3] ? odd_word : even_word),
      .read_data     (bank_data[m])
    );
  end

  // LOOKUP PIPES
  logic [WAYS-1:0]        distance_valid;
  logic [WAYS-1:0][11:0]  distance;
  logic [WAYS-1:0][14:0]  distance_radius;
  pose_mark_t [WAYS-1:0]  distance_mark;
  logic [WAYS-1:0]        pipe_active;

  for (genvar k = 0; k < WAYS; k++) begin : g_pipe
    trilinear_interpolator u_trilinear_interpolator (
      .clock           (lane_clock),
      .reset           (reset),
      .lookup_valid    (pipe_valid[k]),
      .lookup          (pipe_lookup[k]),
      .bank_data       (bank_data),
      .distance_valid  (distance_valid[k]),
      .distance        (distance[k]),
      .distance_radius (distance_radius[k]),
      .distance_mark   (distance_mark[k]),
      .active          (pipe_active[k])
    );
  end

  // CHECK AND RECORDS
  logic check_active;

  clearance_check #(
    .WAYS (WAYS)
  ) u_clearance_check (
    .clock            (lane_clock),
    .reset            (reset),
    .distance_valid   (distance_valid),
    .distance         (distance),
    .distance_radius  (distance_radius),
    .distance_mark    (distance_mark),
    .slot_tag         (slot_tag),
    .slot_cancelled   (slot_cancelled),
    .record_valid     (record_valid),
    .record_tag       (record_tag),
    .record_collided  (record_collided),
    .record_clearance (record_clearance),
    .record_slot      (record_slot),
    .active           (check_active)
  );

  // ACTIVITY
  assign held = pose_active | transform_active | queue_active | grant_active | (|pipe_active) | check_active
              | frame_valid_q | sphere_write_valid_q | grid_write_valid_q;
  assign busy = held | (|cancel_mask_q);

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

endmodule
