// Lane netlist that never reports a pose, on which the bench must fail.
module lane (
  input          clk,
  input          reset,
  input          wake,
  input  [47:0]  grid_origin,
  input  [55:0]  link_sphere_count,
  input          frame_valid,
  input  [1:0]   frame_slot,
  input  [2:0]   frame_link,
  input  [8:0]   frame_tag,
  input  [191:0] frame_data,
  input  [15:0]  cancel_mask,
  input          release_valid,
  input  [3:0]   release_tag,
  input          sphere_write_valid,
  input  [6:0]   sphere_write_index,
  input          sphere_write_half,
  input  [3:0]   sphere_write_strobe,
  input  [31:0]  sphere_write_data,
  input          grid_write_valid,
  input  [10:0]  grid_write_beat,
  input  [127:0] grid_write_data,
  output         record_valid,
  output [8:0]   record_tag,
  output         record_collided,
  output [15:0]  record_clearance,
  output         busy,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  assign record_valid = 1'b0;
  assign record_tag = 9'd0;
  assign record_collided = 1'b0;
  assign record_clearance = 16'd0;
  assign busy = 1'b0;
  assign scan_out = 4'd0;

endmodule
