// Places each issued sphere in the world as w = R c + t, in a read register and three arithmetic stages.
module sphere_transform
  import lane_pkg::*;
#(
  parameter int SPHERES = 2
) (
  input  logic                     clock,
  input  logic                     reset,

  // ISSUED SPHERES AND MEMORY OUTPUTS
  input  logic [SPHERES-1:0]       issue_valid,
  input  pose_mark_t [SPHERES-1:0] issue_mark,
  input  logic                     issue_swap,
  input  logic [191:0]             frame_word,
  input  logic [1:0][63:0]         sphere_word,

  // WORLD CENTRES
  output logic [SPHERES-1:0]       world_valid,
  output logic [SPHERES-1:0][47:0] world,             // {z, y, x}
  output logic [SPHERES-1:0][14:0] world_radius,
  output pose_mark_t [SPHERES-1:0] world_mark,
  output logic                     active
);

  // Everything is kept modulo 2^30: bits 29:14 of the sum are the wrapped 16-bit centre.
  // Each Booth row has its sign bit inverted; this constant takes back the 2^16 that adds per row.
  localparam row_t BOOTH_OFFSET = 30'h2AAB_0000;
  localparam row_t ROUNDING     = 30'd8192;

  // Booth radix-4 rows of multiplicand * multiplier, nine rows of 30 bits whose sum is the product
  function automatic logic [269:0] booth_rows(logic [15:0] multiplicand, logic [15:0] multiplier);
    logic [16:0]  window;
    logic [269:0] rows;
    logic [7:0]   negative;

    window = {multiplier, 1'b0};
    rows = '0;
    for (int j = 0; j < 8; j++) begin
      logic        one;
      logic        two;
      logic [16:0] magnitude;
      logic [16:0] row;

      one = window[2*j+1] ^ window[2*j];
      two = (window[2*j+2] & ~window[2*j+1] & ~window[2*j]) | (~window[2*j+2] & window[2*j+1] & window[2*j]);
      negative[j] = window[2*j+2];
      magnitude = one ? {multiplicand[15], multiplicand} : two ? {multiplicand, 1'b0} : 17'd0;
      row = magnitude ^ {17{negative[j]}};
      rows[30*j +: 30] = row_t'({~row[16], row[15:0]}) << (2 * j);
    end

    // negation bits ride in the free low positions of the next row
    for (int k = 1; k < 8; k++) begin
      rows[32*k - 2] = negative[k-1];
    end
    rows[240 +: 30] = BOOTH_OFFSET | (row_t'(negative[7]) << 14);
    return rows;
  endfunction

  function automatic logic [59:0] reduce_seven(logic [209:0] rows);
    row_t s0, s1, s2, s3, s4;
    row_t c0, c1, c2, c3, c4;

    s0 = compress_sum(rows[0 +: 30], rows[30 +: 30], rows[60 +: 30]);
    c0 = compress_carry(rows[0 +: 30], rows[30 +: 30], rows[60 +: 30]);
    s1 = compress_sum(rows[90 +: 30], rows[120 +: 30], rows[150 +: 30]);
    c1 = compress_carry(rows[90 +: 30], rows[120 +: 30], rows[150 +: 30]);

    s2 = compress_sum(s0, c0, s1);
    c2 = compress_carry(s0, c0, s1);

    s3 = compress_sum(s2, c2, c1);
    c3 = compress_carry(s2, c2, c1);

    s4 = compress_sum(s3, c3, rows[180 +: 30]);
    c4 = compress_carry(s3, c3, rows[180 +: 30]);
    return {c4, s4};
  endfunction

  // READ REGISTER
  // The memories' outputs arrive late in the cycle, so they are registered before any arithmetic.
  logic [SPHERES-1:0]       read_valid;
  pose_mark_t [SPHERES-1:0] read_mark;
  logic [143:0]             rotation;              // term (r, c) at 16 (3 r + c)
  logic [47:0]              origin;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (issue_valid[0]) begin
      read_mark <= issue_mark;
    end
    if (issue_valid[0] && issue_mark[0].read) begin
      rotation <= frame_word[143:0];
      origin <= frame_word[191:144];
    end
  end

  // STAGE 1 REGISTERS
  logic [SPHERES-1:0]       product_valid;
  pose_mark_t [SPHERES-1:0] product_mark;
  logic [47:0]              product_origin;

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= '0;
    end else begin
      product_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid[0]) begin
      product_mark <= read_mark;
      product_origin <= origin;
    end
  end

  // STAGE 2 REGISTERS
  logic [SPHERES-1:0]       sum_valid;
  pose_mark_t [SPHERES-1:0] sum_mark;

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (product_valid[0]) begin
      sum_mark <= product_mark;
    end
  end

  // STAGE 3 REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      world_valid <= '0;
    end else begin
      world_valid <= sum_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (sum_valid[0]) begin
      world_mark <= sum_mark;
    end
  end

  // ARITHMETIC OF EACH SPHERE
  for (genvar k = 0; k < SPHERES; k++) begin : g_sphere
    logic [62:0] word;
    logic [47:0] centre;
    logic [14:0] read_radius;
    logic [14:0] product_radius;
    logic [14:0] sum_radius;

    assign word = issue_swap ? sphere_word[1-k][62:0] : sphere_word[k][62:0];

    always_ff @(posedge clock) begin
      if (issue_valid[0] && issue_mark[0].read) begin
        centre <= word[47:0];
        read_radius <= word[62:48];
      end
    end

    always_ff @(posedge clock) begin
      if (read_valid[0]) begin
        product_radius <= read_radius;
      end
      if (product_valid[0]) begin
        sum_radius <= product_radius;
      end
      if (sum_valid[0]) begin
        world_radius[k] <= sum_radius;
      end
    end

    for (genvar r = 0; r < 3; r++) begin : g_row
      logic [2:0][59:0] product;                   // [column], {carry, sum}
      logic [59:0]      partial;                   // {carry, sum}

      // stage 1: each product to carry-save form
      for (genvar c = 0; c < 3; c++) begin : g_column
        always_ff @(posedge clock) begin
          if (read_valid[0]) begin
            product[c] <= reduce_nine(booth_rows(rotation[16*(3*r+c) +: 16], centre[16*c +: 16]));
          end
        end
      end

      // stage 2: three products, origin and rounding together
      always_ff @(posedge clock) begin
        if (product_valid[0]) begin
          partial <= reduce_seven({{product_origin[16*r +: 16], 14'd0} | ROUNDING, product[2], product[1], product[0]});
        end
      end

      // stage 3: final add
      always_ff @(posedge clock) begin
        if (sum_valid[0]) begin
          world[k][16*r +: 16] <= 16'(prefix_add(partial[59:30], partial[29:0]) >> 14);
        end
      end
    end
  end

  assign active = (|read_valid) | (|product_valid) | (|sum_valid) | (|world_valid);

endmodule
