// Turns distances into clearances and closes each pose with one record: its first collision or its least clearance.
module clearance_check
  import lane_pkg::*;
#(
  parameter int WAYS = 2
) (
  input  logic                  clock,
  input  logic                  reset,

  // DISTANCES, OLDEST FIRST, ONE POSE A CYCLE
  input  logic [WAYS-1:0]       distance_valid,
  input  logic [WAYS-1:0][11:0] distance,
  input  logic [WAYS-1:0][14:0] distance_radius,
  input  pose_mark_t [WAYS-1:0] distance_mark,

  // SLOT STATE
  input  logic [3:0][8:0]       slot_tag,
  input  logic [3:0]            slot_cancelled,

  // RECORD
  output logic                  record_valid,
  output logic [8:0]            record_tag,
  output logic                  record_collided,
  output logic [15:0]           record_clearance,
  output logic [1:0]            record_slot,
  output logic                  active
);

  typedef logic signed [15:0] clearance_t;

  localparam clearance_t NO_CLEARANCE = 16'sh7FFF;

  // CLEARANCE
  logic [WAYS-1:0]              clearance_valid;
  pose_mark_t [WAYS-1:0]        clearance_mark;
  clearance_t [WAYS-1:0]        clearance;

  always_ff @(posedge clock) begin
    if (reset) begin
      clearance_valid <= '0;
    end else begin
      clearance_valid <= distance_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (distance_valid[0]) begin
      clearance_mark <= distance_mark;
      for (int k = 0; k < WAYS; k++) begin
        clearance[k] <= {4'd0, distance[k]} - {1'b0, distance_radius[k]};
      end
    end
  end

  // POSE ACCUMULATION
  // A pose's first lookup restarts the minimum. After a collision the pose is closed, and its
  // remaining lookups pass without effect.
  clearance_t         least;
  logic               closed;

  logic               start;
  logic               cancelled;
  logic               live;
  logic               ends;
  logic               collide;
  clearance_t         collide_clearance;
  clearance_t         base_least;
  clearance_t         next_least;
  logic               base_closed;

  // The two candidates are compared with the running minimum and with each other side by side.
  clearance_t [WAYS-1:0] candidate;
  logic       [WAYS-1:0] below_base;
  logic                  younger_lower;

  always_comb begin
    start = clearance_valid[0] & clearance_mark[0].first;
    base_least = start ? NO_CLEARANCE : least;
    base_closed = start ? 1'b0 : closed;
    cancelled = slot_cancelled[clearance_mark[0].slot];
    live = clearance_valid[0] & !base_closed & !cancelled;
    ends = clearance_mark[0].last;
    collide = 1'b0;
    collide_clearance = NO_CLEARANCE;

    for (int k = 0; k < WAYS; k++) begin
      candidate[k] = (clearance_valid[k] && clearance_mark[k].read) ? clearance[k] : NO_CLEARANCE;
      below_base[k] = candidate[k] < base_least;
      if (candidate[k] < 16'sd0 && !collide) begin
        collide = live;
        collide_clearance = candidate[k];
      end
      if (clearance_valid[k] && k > 0) begin
        ends = clearance_mark[k].last;
      end
    end

    younger_lower = candidate[WAYS-1] < candidate[0];
    if (below_base[WAYS-1] && younger_lower) begin
      next_least = candidate[WAYS-1];
    end else if (below_base[0]) begin
      next_least = candidate[0];
    end else begin
      next_least = base_least;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      closed <= 1'b0;
    end else if (clearance_valid[0]) begin
      closed <= base_closed | collide | ends;
    end
  end

  always_ff @(posedge clock) begin
    if (clearance_valid[0]) begin
      least <= next_least;
    end
  end

  // RECORD REGISTER
  // This is the lane's output port register: cycle 1 of the cancel path.
  always_ff @(posedge clock) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_tag <= 9'd0;
      record_collided <= 1'b0;
      record_clearance <= 16'd0;
      record_slot <= 2'd0;
    end else begin
      record_valid <= collide | (clearance_valid[0] & ends & !base_closed);
      if (clearance_valid[0]) begin
        record_tag <= slot_tag[clearance_mark[0].slot];
        record_collided <= collide;
        record_clearance <= collide ? collide_clearance : cancelled ? NO_CLEARANCE : next_least;
        record_slot <= clearance_mark[0].slot;
      end
    end
  end

  assign active = (|clearance_valid) | record_valid;

endmodule
