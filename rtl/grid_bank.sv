// One grid macro of 256 words of eight voxels, returning the byte of the lookup that read it.
module grid_bank (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic [2:0]  read_byte,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [7:0]  read_data
);

  logic [63:0] word;
  logic [2:0]  byte_select;

  // MACRO
  // Writes come only while the lane is idle, so they never meet a read.
  fakeram_256x64 u_macro (
    .rd_out  (word),
    .addr_in (write_enable ? write_address : read_address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (read_enable | write_enable)
  );

  // BYTE SELECT
  always_ff @(posedge clock) begin
    if (read_enable) begin
      byte_select <= read_byte;
    end
  end

  assign read_data = word[8 * byte_select +: 8];

endmodule
