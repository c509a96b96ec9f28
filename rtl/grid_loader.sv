// Grid loader: counts the load's beats and broadcasts each to the four lanes.
module grid_loader (
  input  logic         clk,                // ungated root clock
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         cfg_reset,
  input  logic         scan_en,

  // GRID PORT
  input  logic         s_grid_tvalid,
  output logic         s_grid_tready,
  input  logic [127:0] s_grid_tdata,
  input  logic         s_grid_tlast,

  // CORE
  input  logic         core_drained,
  output logic         grid_hold,          // a beat waits or a load runs: no edge may start

  // STATUS
  output logic         grid_valid,
  output logic         grid_error,
  output logic         grid_loading,

  // LANE GRID WRITE
  output logic         grid_write_valid,
  output logic [10:0]  grid_write_beat,    // {z, y, x half}
  output logic [127:0] grid_write_data,

  output logic         active
);

  logic         port_released;             // core reset seen low a cycle ago
  logic         beat_clock;
  logic         grid_request;              // a beat waits at the port
  logic         grid_mode;                 // the port is open to a load
  logic         mode_held;                 // open without a beat taken last cycle
  logic         beat_valid;
  logic         beat_last;
  logic [11:0]  position;                  // beats of this load, 2048 once past the end
  logic         beat_first;
  logic         beat_complete;
  logic         beat_broken;

  // PORT RESET
  // A local copy of the core reset, a cycle late, keeps s_grid_tready one gate
  // from flops.
  always_ff @(posedge clk) begin
    port_released <= ~core_reset;
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!port_released) begin
      grid_request <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      grid_request <= s_grid_tvalid & ~grid_mode;
      beat_valid   <= s_grid_tvalid & grid_mode;
    end
  end

  // The beat registers clock on every cycle that the port is open and hold
  // junk after a cycle without a beat, which beat_valid never passes on. The
  // gate's enable must not come from the port: the gate is clocked well ahead
  // of the registers, and the port's budget counts from the registers.
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (grid_mode),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    grid_write_data <= s_grid_tdata;
    beat_last       <= s_grid_tlast;
  end

  // PORT OWNERSHIP
  // The port opens only once the core has drained and stays open until the
  // load's tlast has passed and no further beat waits, so an edge can never
  // start while a beat could still be accepted. A beat waiting at an open
  // port is exactly what sets beat_valid, so beat_valid carries that term of
  // the mode and s_grid_tvalid meets one gate before a flop.
  always_ff @(posedge clk) begin
    if (!port_released) begin
      mode_held <= 1'b0;
    end else begin
      mode_held <= (grid_request & core_drained) | (grid_mode & (beat_valid | grid_loading));
    end
  end

  assign grid_mode     = mode_held | beat_valid;
  assign s_grid_tready = grid_mode & port_released;
  assign grid_hold     = grid_request | grid_mode;

  // BEAT COUNT
  assign beat_first    = beat_valid && !grid_loading;
  assign beat_complete = beat_valid && beat_last && position == 12'd2047;
  assign beat_broken   = beat_valid && (beat_last ? position != 12'd2047 : position == 12'd2047);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      position     <= '0;
      grid_loading <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        position     <= '0;
        grid_loading <= 1'b0;
      end else begin
        position     <= position[11] ? position : position + 12'd1;
        grid_loading <= 1'b1;
      end
    end
  end

  // GRID STATUS
  // Kept on the root clock because the configuration reset clears them
  // while the core clock may be stopped.
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      grid_valid <= 1'b0;
      grid_error <= 1'b0;
    end else begin
      if (beat_first || beat_broken) begin
        grid_valid <= 1'b0;
      end
      if (beat_complete) begin
        grid_valid <= 1'b1;
        grid_error <= 1'b0;
      end
      if (beat_broken) begin
        grid_error <= 1'b1;
      end
    end
  end

  assign grid_write_valid = beat_valid & ~position[11];
  assign grid_write_beat  = position[10:0];
  assign active           = grid_request | grid_mode | beat_valid;

endmodule
