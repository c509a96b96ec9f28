// Keeps issued lookups in order ahead of the grant, with the two oldest always in fixed registers.
module grant_queue
  import lane_pkg::*;
#(
  parameter int WAYS  = 2,
  parameter int DEPTH = 14
) (
  input  logic               clock,
  input  logic               reset,
  input  logic [WAYS-1:0]    push_valid,        // push_valid[1] only together with push_valid[0]
  input  lookup_t [WAYS-1:0] push_lookup,
  input  logic [1:0]         pop_count,
  output logic [WAYS-1:0]    head_valid,
  output lookup_t [WAYS-1:0] head,
  output logic               active
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] push_count;
  logic                   filled;
  logic                   both_popped;
  lookup_t [DEPTH-1:0]    entry;
  lookup_t [DEPTH+1:0]    line;
  lookup_t [DEPTH-1:0]    next_entry;

  // The older head always leaves when present, so only the younger one's grant arrives late.
  // Both shifts are prepared from early signals, and that grant picks between them last.
  assign filled = count != '0;
  assign both_popped = pop_count == 2'd2;

  // SHIFT
  // The filled entries followed by the pushed lookups form one line; entry i takes element i + pop_count.
  always_comb begin
    push_count = '0;
    for (int k = 0; k < WAYS; k++) begin
      push_count = push_count + COUNT_WIDTH'(push_valid[k]);
    end

    for (int j = 0; j < DEPTH; j++) begin
      if (COUNT_WIDTH'(j) < count) begin
        line[j] = entry[j];
      end else if (COUNT_WIDTH'(j) == count) begin
        line[j] = push_lookup[0];
      end else begin
        line[j] = push_lookup[WAYS-1];
      end
    end

    for (int j = DEPTH; j < DEPTH + 2; j++) begin
      if (COUNT_WIDTH'(j) == count) begin
        line[j] = push_lookup[0];
      end else begin
        line[j] = push_lookup[WAYS-1];
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (both_popped) begin
        next_entry[i] = line[i+2];
      end else if (filled) begin
        next_entry[i] = line[i+1];
      end else begin
        next_entry[i] = line[i];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else if (both_popped) begin
      count <= count + push_count - COUNT_WIDTH'(2);
    end else if (filled) begin
      count <= count + push_count - COUNT_WIDTH'(1);
    end else begin
      count <= push_count;
    end
  end

  always_ff @(posedge clock) begin
    if (push_valid[0] || filled) begin
      entry <= next_entry;
    end
  end

  // HEAD
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      head_valid[k] = count > COUNT_WIDTH'(k);
      head[k] = entry[k];
    end
  end

  assign active = count != '0;

  // CHECKS
  // The checks start after the first reset, since the count holds its power-up state until then. Only the
  // checks read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Credits at issue bound the lookups in flight to the queue's depth.
  assert property (@(posedge clock) disable iff (reset || !reset_seen)
    (int'(count) + int'(push_count) - int'(pop_count)) <= DEPTH);

  // The grant takes the older head whenever there is one.
  assert property (@(posedge clock) disable iff (reset || !reset_seen)
    filled == (pop_count != 2'd0));

endmodule
