// Edge queue: 64 descriptors in one single-port macro, read ahead of the scheduler.
module edge_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_clock_enable,

  // FROM THE INGRESS
  input  logic         entry_valid,
  input  logic [245:0] entry_data,
  output logic         entry_taken,

  // TO THE SCHEDULER
  output logic         descriptor_valid,
  output logic [245:0] descriptor,
  input  logic         descriptor_taken,

  output logic         queued
);

  logic [6:0]   count;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         read_now;
  logic         write_now;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] read_data;       // bits 255:246 are not stored
  // verilator lint_on UNUSEDSIGNAL

  // A read has the macro for its cycle and the write waits in the ingress.
  // The read data stays at the macro output until the next read, so the
  // descriptor needs no register of its own.
  assign read_now  = (count != 7'd0) && (!descriptor_valid || descriptor_taken);
  assign write_now = entry_valid && (count != 7'd64) && !read_now && core_clock_enable;

  assign entry_taken = write_now;

  ram_64x256 u_queue_memory (
    .clk        (clk),
    .enable     (read_now | write_now),
    .write      (write_now),
    .address    (read_now ? read_pointer : write_pointer),
    .write_data ({10'd0, entry_data}),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      count            <= '0;
      write_pointer    <= '0;
      read_pointer     <= '0;
      descriptor_valid <= 1'b0;
    end else begin
      count <= count + {6'd0, write_now} - {6'd0, read_now};
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      descriptor_valid <= read_now | (descriptor_valid & ~descriptor_taken);
    end
  end

  assign descriptor = 246'(read_data);
  assign queued     = (count != 7'd0) | descriptor_valid;

endmodule
