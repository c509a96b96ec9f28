// Walks the spheres of each pose in slot order and issues them a pair a cycle against grant-queue credits.
module pose_control
  import lane_pkg::*;
#(
  parameter int SPHERES_PER_CYCLE = 2,
  parameter int CREDITS           = 14
) (
  input  logic                               clock,
  input  logic                               reset,
  input  logic [55:0]                        link_sphere_count,

  // REGISTERED FRAME, WRITTEN TO THE FRAME MEMORIES THIS CYCLE
  input  logic                               frame_valid,
  input  logic [1:0]                         frame_slot,
  input  logic [2:0]                         frame_link,
  input  logic [8:0]                         frame_tag,

  // REGISTERED CANCEL AND RELEASE
  input  logic [15:0]                        cancel_mask,
  input  logic                               release_valid,
  input  logic [3:0]                         release_tag,

  // RETURNS
  input  logic                               collision_valid,    // a collided record is leaving the lane
  input  logic [1:0]                         collision_slot,
  input  logic [1:0]                         granted,            // lookups granted this cycle

  // MEMORY READS
  output logic [1:0]                         sphere_read_enable,
  output logic [1:0][5:0]                    sphere_read_address,
  output logic                               frame_read_enable,
  output logic [5:0]                         frame_read_address,

  // ISSUED LOOKUPS
  output logic [SPHERES_PER_CYCLE-1:0]       issue_valid,
  output pose_mark_t [SPHERES_PER_CYCLE-1:0] issue_mark,
  output logic                               issue_swap,         // the older sphere sits in memory 1

  // SLOT STATE
  output logic [3:0][8:0]                    slot_tag,
  output logic [3:0]                         slot_cancelled,
  output logic [15:0]                        cancelled_edges,
  output logic                               active
);

  localparam logic [2:0] NO_LINK = 3'd7;

  logic [6:0][7:0] count;
  logic [6:0][2:0] next_link;
  logic [6:0][6:0] next_start;
  logic [6:0][7:0] next_count;
  logic [2:0]      first_link;
  logic [6:0]      first_start;
  logic [7:0]      first_count;
  logic [2:0]      last_link;
  logic            pose_empty;

  logic [6:0][2:0] next_link_q;
  logic [6:0][6:0] next_start_q;
  logic [6:0][7:0] next_count_q;
  logic [2:0]      first_link_q;
  logic [6:0]      first_start_q;
  logic [7:0]      first_count_q;
  logic [2:0]      last_link_q;
  logic            pose_empty_q;

  logic [3:0]      slot_occupied;
  logic [3:0][6:0] slot_frames;                                   // link frames written

  logic [1:0]      current_slot;
  logic            walk_started;
  logic [2:0]      walk_link;
  logic [6:0]      walk_sphere;
  logic [7:0]      walk_remaining;

  logic [2:0]      link;
  logic [6:0]      sphere;
  logic [7:0]      remaining;
  logic [3:0][3:0] slot_edge;
  logic [3:0]      current_edge;
  logic [6:0]      current_frames;
  logic            cancel_hit;
  logic            collided;
  logic            token;
  logic            pair;
  logic            link_done;
  logic            final_issue;
  logic            frame_ready;
  logic            credit_ready;
  logic            pending;
  logic            issue;
  logic            finish;
  logic            read_now;

  // LINK TABLE
  // Taken from the configuration copy every cycle, which only changes while no pose is in flight.
  always_comb begin
    logic [7:0] start;

    start = 8'd0;
    first_link = NO_LINK;
    first_start = 7'd0;
    first_count = 8'd0;
    last_link = NO_LINK;
    for (int j = 0; j < 7; j++) begin
      count[j] = link_sphere_count[8*j +: 8];
    end

    for (int j = 6; j >= 0; j--) begin
      if (count[j] != 8'd0) begin
        first_link = 3'(j);
      end
    end

    for (int j = 0; j < 7; j++) begin
      if (count[j] != 8'd0) begin
        last_link = 3'(j);
      end
    end

    for (int j = 0; j < 7; j++) begin
      next_link[j] = NO_LINK;
      next_start[j] = 7'd0;
      next_count[j] = 8'd0;
    end

    for (int j = 0; j < 7; j++) begin
      for (int k = 6; k >= 0; k--) begin
        if (k > j && count[k] != 8'd0) begin
          next_link[j] = 3'(k);
          next_count[j] = count[k];
        end
      end
    end

    for (int j = 0; j < 7; j++) begin
      if (first_link == 3'(j)) begin
        first_start = start[6:0];
        first_count = count[j];
      end
      for (int k = 0; k < 7; k++) begin
        if (k < j && next_link[k] == 3'(j)) begin
          next_start[k] = start[6:0];
        end
      end
      start = start + count[j];
    end

    pose_empty = first_link == NO_LINK;
  end

  always_ff @(posedge clock) begin
    next_link_q <= next_link;
    next_start_q <= next_start;
    next_count_q <= next_count;
    first_link_q <= first_link;
    first_start_q <= first_start;
    first_count_q <= first_count;
    last_link_q <= last_link;
    pose_empty_q <= pose_empty;
  end

  // ISSUE DECISION
  assign link = walk_started ? walk_link : first_link_q;
  assign sphere = walk_started ? walk_sphere : first_start_q;
  assign remaining = walk_started ? walk_remaining : first_count_q;

  assign current_edge = slot_edge[current_slot];
  assign current_frames = slot_frames[current_slot];
  assign cancel_hit = slot_cancelled[current_slot] | cancel_mask[current_edge];
  assign collided = collision_valid & (collision_slot == current_slot);
  assign token = cancel_hit | pose_empty_q;
  assign pair = (SPHERES_PER_CYCLE == 2) & !token & (remaining > 8'd1);
  assign link_done = remaining <= 8'(SPHERES_PER_CYCLE);
  assign final_issue = token | (link_done & (link == last_link_q));
  assign frame_ready = current_frames[link];
  assign pending = slot_occupied[current_slot];
  assign issue = pending & !collided & credit_ready & (token | frame_ready);
  assign finish = pending & (collided | (issue & final_issue));
  assign read_now = issue & !token;

  // CREDITS
  // One credit per lookup between issue and grant, so the grant queue can never overflow.
  if (SPHERES_PER_CYCLE == 2) begin : g_credits
    localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

    logic [CREDIT_WIDTH-1:0] credits;
    logic [CREDIT_WIDTH-1:0] taken;

    assign taken = !issue ? CREDIT_WIDTH'(0) : pair ? CREDIT_WIDTH'(2) : CREDIT_WIDTH'(1);
    assign credit_ready = credits >= (pair ? CREDIT_WIDTH'(2) : CREDIT_WIDTH'(1));

    always_ff @(posedge clock) begin
      if (reset) begin
        credits <= CREDIT_WIDTH'(CREDITS);
      end else begin
        credits <= credits - taken + CREDIT_WIDTH'(granted);
      end
    end
  end else begin : g_no_credits
    assign credit_ready = 1'b1;
  end

  // WALK
  always_ff @(posedge clock) begin
    if (reset) begin
      current_slot <= 2'd0;
      walk_started <= 1'b0;
    end else if (finish) begin
      current_slot <= current_slot + 2'd1;
      walk_started <= 1'b0;
    end else if (issue) begin
      walk_started <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (issue && !finish) begin
      if (link_done) begin
        walk_link <= next_link_q[link];
        walk_sphere <= next_start_q[link];
        walk_remaining <= next_count_q[link];
      end else begin
        walk_link <= link;
        walk_sphere <= sphere + 7'(SPHERES_PER_CYCLE);
        walk_remaining <= remaining - 8'(SPHERES_PER_CYCLE);
      end
    end
  end

  // MEMORY READS
  assign frame_read_enable = read_now;
  assign frame_read_address = {1'b0, current_slot, link};

  if (SPHERES_PER_CYCLE == 2) begin : g_pair_read
    assign sphere_read_enable[0] = read_now & (!sphere[0] | pair);
    assign sphere_read_enable[1] = read_now & (sphere[0] | pair);
    assign sphere_read_address[0] = sphere[6:1] + 6'(sphere[0]);
    assign sphere_read_address[1] = sphere[6:1];
  end else begin : g_single_read
    assign sphere_read_enable[0] = read_now & !sphere[0];
    assign sphere_read_enable[1] = read_now & sphere[0];
    assign sphere_read_address[0] = sphere[6:1];
    assign sphere_read_address[1] = sphere[6:1];
  end

  // ISSUE REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid[0] <= issue;
      if (SPHERES_PER_CYCLE == 2) begin
        issue_valid[SPHERES_PER_CYCLE-1] <= issue & pair;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      issue_mark[0].slot <= current_slot;
      issue_mark[0].first <= !walk_started;
      issue_mark[0].last <= final_issue & !pair;
      issue_mark[0].read <= !token;
      issue_swap <= sphere[0];
      if (SPHERES_PER_CYCLE == 2) begin
        issue_mark[SPHERES_PER_CYCLE-1].slot <= current_slot;
        issue_mark[SPHERES_PER_CYCLE-1].first <= 1'b0;
        issue_mark[SPHERES_PER_CYCLE-1].last <= final_issue;
        issue_mark[SPHERES_PER_CYCLE-1].read <= 1'b1;
      end
    end
  end

  // POSE SLOTS
  // A link 0 frame starts a pose and clears the other links' valid bits, which drops any late
  // frame of the slot's previous pose.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic starts;
    logic [3:0] new_edge;

    assign starts = frame_valid && frame_slot == 2'(s) && frame_link == 3'd0;
    assign new_edge = frame_tag[8:5];
    assign slot_edge[s] = slot_tag[s][8:5];

    always_ff @(posedge clock) begin
      if (starts) begin
        slot_tag[s] <= frame_tag;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        slot_occupied[s] <= 1'b0;
        slot_frames[s] <= 7'd0;
        slot_cancelled[s] <= 1'b0;
      end else if (starts) begin
        slot_occupied[s] <= 1'b1;
        slot_frames[s] <= 7'd1;
        slot_cancelled[s] <= cancelled_edges[new_edge] | cancel_mask[new_edge];
      end else begin
        if (frame_valid && frame_slot == 2'(s)) begin
          slot_frames[s] <= slot_frames[s] | (7'd1 << frame_link);
        end
        if (cancel_mask[slot_edge[s]]) begin
          slot_cancelled[s] <= 1'b1;
        end
        if (finish && current_slot == 2'(s)) begin
          slot_occupied[s] <= 1'b0;
        end
      end
    end
  end

  // CANCELLED EDGES
  always_ff @(posedge clock) begin
    for (int e = 0; e < 16; e++) begin
      if (reset) begin
        cancelled_edges[e] <= 1'b0;
      end else if (cancel_mask[e]) begin
        cancelled_edges[e] <= 1'b1;
      end else if (release_valid && release_tag == 4'(e)) begin
        cancelled_edges[e] <= 1'b0;
      end
    end
  end

  assign active = (|slot_occupied) | (|issue_valid) | (|cancelled_edges);

endmodule
