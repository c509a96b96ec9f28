// Top-to-lane traffic: frame bus, sphere writes, lane reset and wake.
module frame_broadcast (
  input  logic                  clk,
  input  logic                  reset,

  // ENGINE FRAMES
  input  logic                  frame_staged,         // last ring stage full, before the cancel check
  input  logic                  frame_valid,
  input  logic [1:0]            frame_lane,
  input  logic [1:0]            frame_slot,
  input  logic [2:0]            frame_link,
  input  logic [8:0]            frame_tag,
  input  logic [191:0]          frame_data,

  // SPHERE MODEL WRITE
  input  logic                  sphere_write_request,
  input  logic [7:0]            memory_write_index,
  input  logic [3:0]            memory_write_strobe,
  input  logic [31:0]           memory_write_data,
  output logic                  sphere_write_done,

  // OTHER LANE INPUTS
  input  logic                  grid_active,
  input  logic [15:0]           cancel_mask,
  input  logic                  release_valid,

  // LANE PORTS
  output logic [3:0]            lane_reset,
  output logic [3:0]            lane_wake,
  output logic [3:0]            lane_frame_valid,
  output logic [3:0][1:0]       lane_frame_slot,
  output logic [3:0][2:0]       lane_frame_link,
  output logic [3:0][8:0]       lane_frame_tag,
  output logic [3:0][191:0]     lane_frame_data,
  output logic                  sphere_write_valid,
  output logic [6:0]            sphere_write_index,
  output logic                  sphere_write_half,
  output logic [3:0]            sphere_write_strobe,
  output logic [31:0]           sphere_write_data,

  output logic                  active
);

  logic [3:0]   frame_select;
  logic [3:0]   frame_coming;
  logic         sphere_write_now;
  logic         sphere_waiting;

  // ABOVE EACH LANE
  // The engine's last ring stage is the bus, so each lane's copy is the only
  // register between the engine and the lane.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      frame_select[l] = frame_valid && frame_lane == 2'(l);
      frame_coming[l] = frame_staged && frame_lane == 2'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_frame_valid <= '0;
    end else begin
      lane_frame_valid <= frame_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (frame_select[l]) begin
        lane_frame_slot[l] <= frame_slot;
        lane_frame_link[l] <= frame_link;
        lane_frame_tag[l]  <= frame_tag;
        lane_frame_data[l] <= frame_data;
      end
    end
  end

  // LANE RESET
  always_ff @(posedge clk) begin
    lane_reset <= {4{reset}};
  end

  // SPHERE MODEL WRITE
  assign sphere_write_now = sphere_write_request && !sphere_write_done && !reset;
  assign sphere_waiting   = sphere_write_request && !sphere_write_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      sphere_write_valid <= 1'b0;
      sphere_write_done  <= 1'b0;
    end else begin
      sphere_write_valid <= sphere_write_now;
      if (!sphere_write_request) begin
        sphere_write_done <= 1'b0;
      end else if (sphere_write_now) begin
        sphere_write_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sphere_write_now) begin
      sphere_write_index  <= memory_write_index[7:1];
      sphere_write_half   <= memory_write_index[0];
      sphere_write_strobe <= memory_write_strobe;
      sphere_write_data   <= memory_write_data;
    end
  end

  // LANE WAKE
  // Wake is high in the cycle before a frame or sphere write reaches the
  // lane and in every cycle that anything is presented to it. It takes the
  // staged frame before the cancel check to keep the path short, so a lane
  // may wake for a frame that is then dropped.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_wake[l] = frame_coming[l] | lane_frame_valid[l] | lane_reset[l] | grid_active
                   | sphere_waiting | sphere_write_valid | (|cancel_mask) | release_valid;
    end
  end

  assign active = (|lane_frame_valid) | (|lane_reset) | sphere_waiting | sphere_write_valid;

endmodule
