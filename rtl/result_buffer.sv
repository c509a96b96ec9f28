// Result buffer: 128 results of two words in one single-port macro, with places reserved at edge start.
module result_buffer (
  input  logic        clk,
  input  logic        reset,

  // RESERVATION
  input  logic        reserve,
  output logic        place_available,

  // COLLECTOR WRITE
  input  logic        write_valid,
  input  logic        write_word,
  input  logic [31:0] write_data,

  // EGRESS READ
  input  logic        read_request,
  input  logic        read_word,
  output logic        read_granted,
  output logic [31:0] read_data,
  output logic        result_waiting
);

  logic [6:0] write_index;
  logic [6:0] read_index;
  logic [7:0] stored;          // results written and not yet read
  logic [7:0] held;            // results stored or reserved by edges in flight

  // The collector's writes never wait, and a read waits for a free cycle.
  assign read_granted = read_request && !write_valid;

  ram_256x32 u_result_memory (
    .clk        (clk),
    .enable     (write_valid | read_granted),
    .write      (write_valid),
    .address    (write_valid ? {write_index, write_word} : {read_index, read_word}),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      held        <= '0;
    end else begin
      if (write_valid && write_word) begin
        write_index <= write_index + 7'd1;
      end
      if (read_granted && read_word) begin
        read_index <= read_index + 7'd1;
      end
      stored <= stored + {7'd0, write_valid && write_word} - {7'd0, read_granted && read_word};
      held   <= held + {7'd0, reserve} - {7'd0, read_granted && read_word};
    end
  end

  assign place_available = held < 8'd128;
  assign result_waiting  = stored != 8'd0;

endmodule
