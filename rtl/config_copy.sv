// Core copy of the configuration, taken only while no edge is in flight.
module config_copy (
  input  logic             clk,
  input  logic             take,

  // CONFIGURATION REGISTERS
  input  logic [2:0][15:0] grid_origin_in,
  input  logic [2:0][15:0] base_origin_in,
  input  logic [6:0][15:0] link_offset_x_in,
  input  logic [6:0][15:0] link_offset_y_in,
  input  logic [6:0][15:0] link_offset_z_in,
  input  logic [6:0][1:0]  link_twist_in,
  input  logic [6:0][7:0]  link_spheres_in,
  input  logic             model_error_in,

  // CORE COPY
  output logic [2:0][15:0] grid_origin,
  output logic [2:0][15:0] base_origin,
  output logic [6:0][15:0] link_offset_x,
  output logic [6:0][15:0] link_offset_y,
  output logic [6:0][15:0] link_offset_z,
  output logic [6:0][1:0]  link_twist,
  output logic [6:0][7:0]  link_spheres,
  output logic             model_error
);

  always_ff @(posedge clk) begin
    if (take) begin
      grid_origin   <= grid_origin_in;
      base_origin   <= base_origin_in;
      link_offset_x <= link_offset_x_in;
      link_offset_y <= link_offset_y_in;
      link_offset_z <= link_offset_z_in;
      link_twist    <= link_twist_in;
      link_spheres  <= link_spheres_in;
      model_error   <= model_error_in;
    end
  end

endmodule
