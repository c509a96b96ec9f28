// Gathers one lookup's eight corner distances from the grid macros and interpolates along x, y and z.
module trilinear_interpolator
  import lane_pkg::*;
(
  input  logic             clock,
  input  logic             reset,

  // GRANTED LOOKUP AND MACRO BYTES
  input  logic             lookup_valid,
  input  granted_t         lookup,
  input  logic [15:0][7:0] bank_data,       // index 2 * class + bank

  // DISTANCE
  output logic             distance_valid,
  output logic [11:0]      distance,        // v >> 4, length units
  output logic [14:0]      distance_radius,
  output pose_mark_t       distance_mark,
  output logic             active
);

  // One linear step, 256 low + (high - low) f, is formed as low + the sum over i of 2^i (f[i] ? high : low),
  // so no difference is taken ahead of the product. This returns it in carry-save form, {carry, sum};
  // both rows are never negative and stay below 2^24, because their sum does.
  function automatic logic [47:0] blend(logic [15:0] low, logic [15:0] high, logic [7:0] fraction);
    logic [269:0] rows;
    logic [59:0]  reduced;
    logic [15:0]  chosen;

    rows = '0;
    for (int i = 0; i < 8; i++) begin
      chosen = fraction[i] ? high : low;
      rows[30*i +: 30] = row_t'(chosen) << i;
    end
    rows[240 +: 30] = row_t'(low);
    reduced = reduce_nine(rows);
    return {24'(reduced >> 30), 24'(reduced)};
  endfunction

  function automatic logic [23:0] resolve(logic [47:0] rows);
    return 24'(prefix_add(row_t'(rows[47:24]), row_t'(rows[23:0])));
  endfunction

  // GATHER
  // Corner (dx, dy, dz) sits in class (dx ^ odd_x, dy ^ odd_y, dz ^ odd_z), read from the macro that the
  // class's bank bit chose. The selects come from the grant registers early in the cycle, so only
  // the late macro data pass through the sixteen-way multiplexer.
  logic             gather_valid;
  logic [7:0]       gather_fraction_x;
  logic [7:0]       gather_fraction_y;
  logic [7:0]       gather_fraction_z;
  logic [14:0]      gather_radius;
  pose_mark_t       gather_mark;
  logic [7:0][7:0]  corner;                 // [4 dx + 2 dy + dz]

  always_ff @(posedge clock) begin
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (lookup_valid) begin
      gather_fraction_x <= lookup.fraction_x;
      gather_fraction_y <= lookup.fraction_y;
      gather_fraction_z <= lookup.fraction_z;
      gather_radius <= lookup.radius;
      gather_mark <= lookup.mark;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_corner
    logic [2:0] class_index;
    logic       bank;

    assign class_index = 3'(k) ^ {lookup.odd_x, lookup.odd_y, lookup.odd_z};
    assign bank = class_index[0] ? lookup.bank_odd : lookup.bank_even;

    always_ff @(posedge clock) begin
      if (lookup_valid) begin
        corner[k] <= bank_data[{class_index, bank}];
      end
    end
  end

  // Each interpolation level takes two stages at the slow corner: the compressor tree, then the
  // carry-propagate add.

  // ALONG X
  logic             x_valid;
  logic [7:0]       x_fraction_y;
  logic [7:0]       x_fraction_z;
  logic [14:0]      x_radius;
  pose_mark_t       x_mark;
  logic [3:0][31:0] x_rows;                 // [2 dy + dz], {carry, sum}, each below 2^16

  always_ff @(posedge clock) begin
    if (reset) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= gather_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (gather_valid) begin
      x_fraction_y <= gather_fraction_y;
      x_fraction_z <= gather_fraction_z;
      x_radius <= gather_radius;
      x_mark <= gather_mark;
      for (int e = 0; e < 4; e++) begin
        logic [47:0] rows;

        rows = blend({8'd0, corner[e]}, {8'd0, corner[e+4]}, gather_fraction_x);
        x_rows[e] <= {16'(rows >> 24), 16'(rows)};
      end
    end
  end

  logic             x_sum_valid;
  logic [7:0]       x_sum_fraction_y;
  logic [7:0]       x_sum_fraction_z;
  logic [14:0]      x_sum_radius;
  pose_mark_t       x_sum_mark;
  logic [3:0][15:0] along_x;                // [2 dy + dz]

  always_ff @(posedge clock) begin
    if (reset) begin
      x_sum_valid <= 1'b0;
    end else begin
      x_sum_valid <= x_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (x_valid) begin
      x_sum_fraction_y <= x_fraction_y;
      x_sum_fraction_z <= x_fraction_z;
      x_sum_radius <= x_radius;
      x_sum_mark <= x_mark;
      for (int e = 0; e < 4; e++) begin
        logic [31:0] rows;

        rows = x_rows[e];
        along_x[e] <= 16'(resolve({8'd0, rows[31:16], 8'd0, rows[15:0]}));
      end
    end
  end

  // ALONG Y
  logic             y_valid;
  logic [7:0]       y_fraction_z;
  logic [14:0]      y_radius;
  pose_mark_t       y_mark;
  logic [1:0][47:0] y_rows;                 // [dz]

  always_ff @(posedge clock) begin
    if (reset) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_sum_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (x_sum_valid) begin
      y_fraction_z <= x_sum_fraction_z;
      y_radius <= x_sum_radius;
      y_mark <= x_sum_mark;
      for (int h = 0; h < 2; h++) begin
        y_rows[h] <= blend(along_x[h], along_x[h+2], x_sum_fraction_y);
      end
    end
  end

  logic             y_sum_valid;
  logic [7:0]       y_sum_fraction_z;
  logic [14:0]      y_sum_radius;
  pose_mark_t       y_sum_mark;
  logic [1:0][15:0] along_y;                // [dz]

  always_ff @(posedge clock) begin
    if (reset) begin
      y_sum_valid <= 1'b0;
    end else begin
      y_sum_valid <= y_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (y_valid) begin
      y_sum_fraction_z <= y_fraction_z;
      y_sum_radius <= y_radius;
      y_sum_mark <= y_mark;
      for (int h = 0; h < 2; h++) begin
        along_y[h] <= 16'(resolve(y_rows[h]) >> 8);
      end
    end
  end

  // ALONG Z
  logic        z_valid;
  logic [14:0] z_radius;
  pose_mark_t  z_mark;
  logic [47:0] z_rows;

  always_ff @(posedge clock) begin
    if (reset) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= y_sum_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (y_sum_valid) begin
      z_radius <= y_sum_radius;
      z_mark <= y_sum_mark;
      z_rows <= blend(along_y[0], along_y[1], y_sum_fraction_z);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= z_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (z_valid) begin
      distance <= 12'(resolve(z_rows) >> 12);
      distance_radius <= z_radius;
      distance_mark <= z_mark;
    end
  end

  assign active = gather_valid | x_valid | x_sum_valid | y_valid | y_sum_valid | z_valid | distance_valid;

endmodule
