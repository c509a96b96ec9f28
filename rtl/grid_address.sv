// Splits a world centre into voxel index and fraction, and forms the class coordinates of its eight corners.
module grid_address
  import lane_pkg::*;
(
  input  logic [47:0] world,                // {z, y, x}
  input  logic [47:0] origin,               // {z, y, x}
  input  logic [38:0] origin_even,          // low 13 bits of origin - 256, for the even corner
  input  logic [50:0] origin_limit,         // origin + 7936, 17 bits each: the first clamped offset
  input  logic [14:0] radius,
  input  pose_mark_t  mark,
  output lookup_t     lookup
);

  logic [2:0]      odd;
  logic [2:0][7:0] fraction;
  logic [2:0][3:0] even_class;
  logic [2:0][3:0] odd_class;

  // CLAMP AND SPLIT
  // The two bound checks and the two offsets are formed side by side, so the clamp does not wait
  // behind a subtraction. Clamping to 7935 (voxel 30, fraction 255) keeps the upper neighbour inside
  // the grid, and within the grid the offset fits its low 13 bits.
  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic        below;
    logic        beyond;
    logic [12:0] offset;
    logic [3:0]  even_index;

    assign below = $signed(world[16*a +: 16]) < $signed(origin[16*a +: 16]);
    assign beyond = $signed(17'({world[16*a+15], world[16*a +: 16]} - origin_limit[17*a +: 17])) >= 0;
    assign offset = world[16*a +: 13] - origin[16*a +: 13];
    assign even_index = 4'(13'(world[16*a +: 13] - origin_even[13*a +: 13]) >> 9);

    always_comb begin
      if (below) begin
        odd[a] = 1'b0;
        fraction[a] = 8'd0;
        even_class[a] = 4'd0;
        odd_class[a] = 4'd0;
      end else if (beyond) begin
        odd[a] = 1'b0;
        fraction[a] = 8'd255;
        even_class[a] = 4'd15;
        odd_class[a] = 4'd15;
      end else begin
        odd[a] = offset[8];
        fraction[a] = offset[7:0];
        even_class[a] = even_index;
        odd_class[a] = offset[12:9];
      end
    end
  end

  // LOOKUP
  assign lookup.radius = radius;
  assign lookup.mark = mark;
  assign lookup.odd_x = odd[0];
  assign lookup.odd_y = odd[1];
  assign lookup.odd_z = odd[2];
  assign lookup.fraction_x = fraction[0];
  assign lookup.fraction_y = fraction[1];
  assign lookup.fraction_z = fraction[2];
  assign lookup.x_even = even_class[0];
  assign lookup.x_odd = odd_class[0];
  assign lookup.y_even = even_class[1];
  assign lookup.y_odd = odd_class[1];
  assign lookup.z_even = even_class[2];
  assign lookup.z_odd = odd_class[2];

endmodule
