// Block clock gate, divided configuration clock and reset synchronizers.
module clock_reset #(
  parameter int ACTIVITY_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_rst_n,
  input  logic                      cfg_phase,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [ACTIVITY_WIDTH-1:0] activity,      // wake terms, one per unit
  output logic                      core_clock,
  output logic                      core_clock_enable,  // core_clock rises at the end of this cycle
  output logic                      cfg_clk,
  output logic                      core_reset,
  output logic                      cfg_reset
);

  logic cfg_gate_open;

  // RESET SYNCHRONIZERS
  reset_synchronizer u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk         (clk),
    .reset_n_pin (cfg_rst_n),
    .test_mode   (test_mode),
    .reset       (cfg_reset)
  );

  // BLOCK CLOCK GATE
  // The enable is registered beside the gate to give the wake terms from the
  // whole strip a full cycle. The core clock therefore lags its wake terms by
  // a cycle, so the ingress hands an entry over only when core_clock_enable
  // says the core clock will rise.
  always_ff @(posedge clk) begin
    core_clock_enable <= core_reset | (|activity);
  end

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clock (core_clock)
  );

  // DIVIDED CLOCK
  // cfg_phase is high in the cycle before a system clock edge, so its inverse
  // registered here is high in the cycle that ends at that edge.
  always_ff @(posedge clk) begin
    cfg_gate_open <= ~cfg_phase;
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_gate_open),
    .test_enable (scan_en),
    .gated_clock (cfg_clk)
  );

endmodule
