// Behavioural model of the fakeram_256x64 macro: one read or write a cycle, read data registered.
module fakeram_256x64 (
  output reg [64-1:0] rd_out,
  input      [8-1:0] addr_in,
  input               we_in,
  input      [64-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [64-1:0] mem [0:256-1];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
