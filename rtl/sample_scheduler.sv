// Sample scheduler: starts edges, orders their samples by bisection and interpolates the joint angles.
module sample_scheduler (
  input  logic             clk,
  input  logic             reset,

  // DESCRIPTOR
  input  logic             descriptor_valid,
  input  logic [245:0]     descriptor,
  output logic             descriptor_taken,

  // START CONDITIONS
  input  logic             enable,
  input  logic             grid_valid,
  input  logic             model_error,
  input  logic             grid_hold,
  input  logic             write_pending,
  input  logic             tag_available,
  input  logic [3:0]       free_tag,
  input  logic             place_available,

  // EDGE EVENTS
  output logic             start_valid,
  output logic [3:0]       start_tag,
  output logic [15:0]      start_edge_id,
  output logic             start_invalid_count,
  output logic             start_empty,          // no sample to check
  output logic             issue_valid,
  output logic [3:0]       issue_tag,
  output logic             finish_valid,         // no more samples of this edge will issue
  output logic [3:0]       finish_tag,

  // CANCEL
  input  logic [15:0]      cancel_mask,

  // CREDITS
  input  logic [3:0]       record_returned,
  input  logic             drop_valid,
  input  logic [1:0]       drop_lane,
  input  logic [3:0]       pose_taken,

  // POSE HAND-OFF
  output logic             pose_valid,
  output logic [1:0]       pose_lane,
  output logic [8:0]       pose_tag,             // {edge tag, sample index}
  output logic [6:0][9:0]  pose_angle,           // sine table quadrant and index

  output logic             idle
);

  // INTERPOLATION STEP
  // floor(65536 / (N - 1)) as a table of constants
  function automatic logic [16:0] step_of(input logic [5:0] sample_count);
    step_of = '0;
    for (int n = 2; n <= 32; n++) begin
      if (sample_count == 6'(n)) begin
        step_of = 17'(65536 / (n - 1));
      end
    end
  endfunction

  function automatic logic [4:0] reverse_bits(input logic [4:0] value, input logic [2:0] width);
    logic [4:0] mirrored;
    for (int b = 0; b < 5; b++) begin
      mirrored[b] = value[4 - b];
    end
    reverse_bits = mirrored >> (3'd5 - width);
  endfunction

  // (B - A) * t >>> 16, of which only the low 16 bits reach the angle
  function automatic logic [15:0] travel(input logic [16:0] delta, input logic [16:0] fraction_value);
    logic signed [34:0] product;
    product = $signed(delta) * $signed({1'b0, fraction_value});
    travel  = 16'(product >>> 16);
  endfunction

  // n = ((q + 32) >> 6) mod 1024 of q = A + travel
  function automatic logic [9:0] table_angle(input logic [15:0] start, input logic [15:0] distance);
    logic [15:0] rounded;
    rounded     = start + distance + 16'd32;
    table_angle = 10'(rounded >> 6);
  endfunction

  logic [5:0]             count;
  logic                   special;
  logic                   can_start;
  logic [2:0]             count_bits;
  logic [5:0]             count_power;

  logic                   edge_active;
  logic [3:0]             edge_tag;
  logic [5:0]             edge_count;
  logic [2:0]             edge_bits;
  logic [16:0]            edge_step;
  logic [4:0]             edge_last;
  logic [4:0]             candidate;
  logic                   holding;              // the edge's angles are read from the descriptor
  logic                   angles_done;

  logic [4:0]             reversed;
  logic [4:0]             reversed_next;
  logic                   in_range;
  logic [4:0]             sample;
  logic [4:0]             candidate_used;
  logic [3:0]             lane_free;
  logic [1:0]             lane_pick;
  logic                   edge_cancelled;
  logic                   issue;
  logic                   last_issue;

  logic [3:0][2:0]        credit;
  logic [3:0]             reserved;
  logic                   issue_open;

  logic                   stage1_valid;
  logic [1:0]             stage1_lane;
  logic [8:0]             stage1_tag;
  logic [16:0]            fraction;
  logic [16:0]            fraction_product;

  logic                   joint_valid;
  logic [2:0]             joint;
  logic                   last_joint;
  logic [1:0]             joint_lane;
  logic [8:0]             joint_tag;
  logic [16:0]            joint_fraction;

  logic                   read_valid;
  logic [2:0]             read_joint;
  logic [15:0]            read_start;
  logic [15:0]            read_end;
  logic [16:0]            read_fraction;

  logic                   operand_valid;
  logic [2:0]             operand_joint;
  logic [15:0]            operand_start;
  logic [16:0]            operand_delta;
  logic [16:0]            operand_fraction;

  logic                   angle_valid;
  logic [2:0]             angle_joint;
  logic [15:0]            angle_start;
  logic [15:0]            angle_travel;

  // EDGE START
  assign count   = descriptor[245:240];
  assign special = (count == 6'd0) || (count > 6'd32);

  assign can_start = descriptor_valid && !holding && !start_valid && enable && grid_valid && !model_error
                   && !grid_hold && !write_pending && tag_available && place_available;

  // HELD DESCRIPTOR
  // The queue's macro output keeps the descriptor until the next read, so the
  // angles are read from it and the descriptor is taken only once the last
  // joint of the edge's last pose is being read. An edge without samples is
  // taken one cycle after its start, from registers, because the take steers
  // the queue's count and macro address and must not wait on the read data.
  assign angles_done      = !edge_active && !stage1_valid && (!joint_valid || last_joint);
  assign descriptor_taken = (start_valid && start_empty) || (holding && angles_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
    end else if (can_start && !special) begin
      holding <= 1'b1;
    end else if (angles_done) begin
      holding <= 1'b0;
    end
  end

  always_comb begin
    count_bits = 3'd5;
    for (int b = 4; b >= 0; b--) begin
      if (count <= 6'(1 << b)) begin
        count_bits = 3'(b);
      end
    end
  end

  assign count_power = 6'd1 << count_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= can_start;
    end
  end

  always_ff @(posedge clk) begin
    if (can_start) begin
      start_tag           <= free_tag;
      start_edge_id       <= descriptor[239:224];
      start_invalid_count <= count > 6'd32;
      start_empty         <= special;
    end
  end

  // Every candidate index k of the bisection is bit-reversed over log2(P)
  // bits. An odd k can land past the count, an even k never does, so at
  // most one candidate is skipped and the next is taken in the same cycle.
  always_ff @(posedge clk) begin
    if (can_start && !special) begin
      edge_tag   <= free_tag;
      edge_count <= count;
      edge_bits  <= count_bits;
      edge_step  <= step_of(count);
      edge_last  <= (count == count_power) ? 5'(count_power - 6'd1) : 5'(count_power - 6'd2);
    end
  end

  // CANDIDATE ORDER
  assign reversed       = reverse_bits(candidate, edge_bits);
  assign reversed_next  = reverse_bits(candidate + 5'd1, edge_bits);
  assign in_range       = {1'b0, reversed} < edge_count;
  assign sample         = in_range ? reversed : reversed_next;
  assign candidate_used = in_range ? candidate : candidate + 5'd1;

  // LANE CHOICE
  // The lowest free lane is taken, so a light load stays on lane 0.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_free[l] = (credit[l] != 3'd0) && !reserved[l];
    end
    lane_pick = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (lane_free[l]) begin
        lane_pick = 2'(l);
      end
    end
  end

  // One multiplier serves the seven joints of a pose in turn, so a pose may
  // issue only when its first joint follows the previous pose's last.
  assign issue_open     = !stage1_valid && (!joint_valid || joint >= 3'd5);
  assign edge_cancelled = cancel_mask[edge_tag];
  assign issue          = edge_active && !edge_cancelled && (|lane_free) && issue_open;
  assign last_issue     = issue && candidate_used == edge_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_active  <= 1'b0;
      candidate    <= '0;
      issue_valid  <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      if (can_start && !special) begin
        edge_active <= 1'b1;
        candidate   <= '0;
      end else if (edge_active && (edge_cancelled || last_issue)) begin
        edge_active <= 1'b0;
      end else if (issue) begin
        candidate <= candidate_used + 5'd1;
      end
      issue_valid  <= issue;
      finish_valid <= edge_active && (edge_cancelled || last_issue);
    end
  end

  always_ff @(posedge clk) begin
    issue_tag  <= edge_tag;
    finish_tag <= edge_tag;
  end

  // CREDITS
  // A lane's credit covers a pose from its issue here to its record, or to
  // the engine dropping it before its first frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit   <= {4{3'd4}};
      reserved <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        credit[l] <= credit[l]
                   - {2'd0, issue && lane_pick == 2'(l)}
                   + {2'd0, record_returned[l]}
                   + {2'd0, drop_valid && drop_lane == 2'(l)};
        if (issue && lane_pick == 2'(l)) begin
          reserved[l] <= 1'b1;
        end else if (pose_taken[l]) begin
          reserved[l] <= 1'b0;
        end
      end
    end
  end

  // FRACTION
  assign fraction_product = {12'd0, stage1_tag[4:0]} * edge_step;

  always_comb begin
    if (edge_count == 6'd1) begin
      fraction = '0;
    end else if ({1'b0, stage1_tag[4:0]} == edge_count - 6'd1) begin
      fraction = 17'h10000;
    end else begin
      fraction = fraction_product;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_lane <= lane_pick;
      stage1_tag  <= {edge_tag, sample};
    end
  end

  // JOINT INTERPOLATION
  // Joint j of a pose reads its angles from the descriptor in its j-th cycle
  // here. The macro output arrives late, so the angles are registered before
  // the difference, which is registered before the multiply.
  assign last_joint = joint == 3'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      joint_valid   <= 1'b0;
      joint         <= '0;
      read_valid    <= 1'b0;
      operand_valid <= 1'b0;
      angle_valid   <= 1'b0;
      pose_valid    <= 1'b0;
    end else begin
      if (stage1_valid) begin
        joint_valid <= 1'b1;
        joint       <= '0;
      end else if (joint_valid) begin
        joint_valid <= !last_joint;
        joint       <= joint + 3'd1;
      end
      read_valid    <= joint_valid;
      operand_valid <= read_valid;
      angle_valid   <= operand_valid;
      pose_valid    <= angle_valid && angle_joint == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      joint_lane     <= stage1_lane;
      joint_tag      <= stage1_tag;
      joint_fraction <= fraction;
    end
    if (joint_valid) begin
      read_joint    <= joint;
      read_start    <= descriptor[16*joint +: 16];
      read_end      <= descriptor[112 + 16*joint +: 16];
      read_fraction <= joint_fraction;
    end
    if (read_valid) begin
      operand_joint    <= read_joint;
      operand_start    <= read_start;
      operand_delta    <= {read_end[15], read_end} - {read_start[15], read_start};
      operand_fraction <= read_fraction;
    end
    if (operand_valid) begin
      angle_joint  <= operand_joint;
      angle_start  <= operand_start;
      angle_travel <= travel(operand_delta, operand_fraction);
    end
    if (joint_valid && last_joint) begin
      pose_lane <= joint_lane;
      pose_tag  <= joint_tag;
    end
    if (angle_valid) begin
      pose_angle[angle_joint] <= table_angle(angle_start, angle_travel);
    end
  end

  // CHECKS
  // The check starts after the first core reset, since the stages hold their power-up state until then.
  // Only the check reads the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) !stage1_valid || !joint_valid || last_joint);

  assign idle = !holding && !edge_active && !stage1_valid && !joint_valid && !read_valid && !operand_valid
              && !angle_valid && !pose_valid && !start_valid && !issue_valid && !finish_valid;

endmodule
