// Grants the older lookup every cycle and the younger one when it needs none of the older one's macros.
module bank_grant
  import lane_pkg::*;
#(
  parameter int WAYS = 2
) (
  input  logic               clock,
  input  logic               reset,

  // QUEUE HEAD, OLDEST FIRST
  input  logic [WAYS-1:0]    head_valid,
  input  lookup_t [WAYS-1:0] head,
  output logic [1:0]         pop_count,

  // GRID MACROS, INDEX 2 * CLASS + BANK
  output logic [15:0]        bank_read,
  output logic [15:0][7:0]   bank_address,
  output logic [15:0][2:0]   bank_byte,

  // GRANTED LOOKUPS, ONE PIPE EACH
  output logic [WAYS-1:0]    pipe_valid,
  output granted_t [WAYS-1:0] pipe_lookup,
  output logic               active
);

  logic [WAYS-1:0] grant;

  // GRANT
  // Both lookups read all eight classes, and the classes of one z parity share a bank bit,
  // so the two bank bits of each lookup are its whole bank vector.
  assign grant[0] = head_valid[0];

  if (WAYS == 2) begin : g_pair
    logic conflict;

    assign conflict = (head[0].z_even[0] == head[WAYS-1].z_even[0]) | (head[0].z_odd[0] == head[WAYS-1].z_odd[0]);

    // The younger lookup waits at a pose boundary, so the check never closes two poses in a cycle.
    assign grant[WAYS-1] = head_valid[WAYS-1] & !head[WAYS-1].mark.first & !(head[WAYS-1].mark.read & conflict);
    assign pop_count = 2'(grant[0]) + 2'(grant[WAYS-1]);
  end else begin : g_single
    assign pop_count = 2'(grant[0]);
  end

  // MACRO PORTS
  // Class c = 4 px + 2 py + pz reads voxel X, Y, Z of its parity: word {X[3], Y, Z[3:1]}, bank Z[0], byte X[2:0].
  // The macro of the older lookup's bank takes its address, and the other macro of the class serves the younger.
  for (genvar c = 0; c < 8; c++) begin : g_class
    localparam bit PX = c[2];
    localparam bit PY = c[1];
    localparam bit PZ = c[0];

    logic [7:0] older_word;
    logic [2:0] older_byte;
    logic       older_bank;

    assign older_word = {PX ? head[0].x_odd[3] : head[0].x_even[3],
                         PY ? head[0].y_odd : head[0].y_even,
                         PZ ? head[0].z_odd[3:1] : head[0].z_even[3:1]};
    assign older_byte = PX ? head[0].x_odd[2:0] : head[0].x_even[2:0];
    assign older_bank = PZ ? head[0].z_odd[0] : head[0].z_even[0];

    if (WAYS == 2) begin : g_shared
      logic [7:0] younger_word;
      logic [2:0] younger_byte;

      assign younger_word = {PX ? head[WAYS-1].x_odd[3] : head[WAYS-1].x_even[3],
                             PY ? head[WAYS-1].y_odd : head[WAYS-1].y_even,
                             PZ ? head[WAYS-1].z_odd[3:1] : head[WAYS-1].z_even[3:1]};
      assign younger_byte = PX ? head[WAYS-1].x_odd[2:0] : head[WAYS-1].x_even[2:0];

      for (genvar b = 0; b < 2; b++) begin : g_bank
        logic older_here;

        assign older_here = older_bank == 1'(b);
        assign bank_read[2*c+b] = older_here ? grant[0] & head[0].mark.read : grant[WAYS-1] & head[WAYS-1].mark.read;
        assign bank_address[2*c+b] = older_here ? older_word : younger_word;
        assign bank_byte[2*c+b] = older_here ? older_byte : younger_byte;
      end
    end else begin : g_single
      for (genvar b = 0; b < 2; b++) begin : g_bank
        assign bank_read[2*c+b] = (older_bank == 1'(b)) & grant[0] & head[0].mark.read;
        assign bank_address[2*c+b] = older_word;
        assign bank_byte[2*c+b] = older_byte;
      end
    end
  end

  // PIPE REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= grant;
    end
  end

  for (genvar k = 0; k < WAYS; k++) begin : g_pipe
    always_ff @(posedge clock) begin
      if (grant[k]) begin
        pipe_lookup[k].radius <= head[k].radius;
        pipe_lookup[k].mark <= head[k].mark;
        pipe_lookup[k].odd_x <= head[k].odd_x;
        pipe_lookup[k].odd_y <= head[k].odd_y;
        pipe_lookup[k].odd_z <= head[k].odd_z;
        pipe_lookup[k].fraction_x <= head[k].fraction_x;
        pipe_lookup[k].fraction_y <= head[k].fraction_y;
        pipe_lookup[k].fraction_z <= head[k].fraction_z;
        pipe_lookup[k].bank_even <= head[k].z_even[0];
        pipe_lookup[k].bank_odd <= head[k].z_odd[0];
      end
    end
  end

  assign active = |pipe_valid;

endmodule
