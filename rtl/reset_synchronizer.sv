// Two-flop reset synchronizer: asserts and releases a synchronous, active-high reset two cycles after its pin.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_pin,     // asynchronous
  input  logic test_mode,       // scan capture takes the reset straight from its pin
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~reset_n_pin};
  end

  assign reset = test_mode ? ~reset_n_pin : stage[1];

endmodule
