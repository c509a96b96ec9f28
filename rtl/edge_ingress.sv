// Edge port registers: two descriptor entries in front of the edge queue, on the ungated clock.
module edge_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // EDGE PORT
  input  logic         s_edge_tvalid,
  output logic         s_edge_tready,
  input  logic [245:0] s_edge_tdata,     // bits 255:246 are reserved

  // TO THE QUEUE
  output logic         entry_valid,
  output logic [245:0] entry_data,
  input  logic         entry_taken,

  output logic         holding,
  output logic [31:0]  edge_count        // transfers since the core reset
);

  logic                data_clock;
  logic                ready;
  logic                head;              // older entry
  logic                fill;              // entry the port writes next
  logic [1:0]          valid;
  logic [1:0]          remaining;
  logic [1:0][245:0]   data;
  logic                transfer;

  assign fill     = valid[head] ? ~head : head;
  assign transfer = s_edge_tvalid & ready;

  // ENTRY DATA
  // The data registers clock only while the port's valid is high.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s_edge_tvalid),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    for (int i = 0; i < 2; i++) begin
      if (ready && fill == 1'(i)) begin
        data[i] <= s_edge_tdata;
      end
    end
  end

  // ENTRY STATE
  // Ready is computed without this cycle's transfer, so with two entries a
  // transfer always finds room and the queue can take one entry a cycle.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      remaining[i] = valid[i] & ~(entry_taken & (head == 1'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      head  <= 1'b0;
      ready <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        valid[i] <= remaining[i] | (transfer & (fill == 1'(i)));
      end
      head  <= head ^ entry_taken;
      ready <= ~(|remaining);
    end
  end

  // EDGE COUNT
  // EDGE_COUNT counts transfers at the port, so edges still held in front of
  // a full queue are counted as well.
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count <= '0;
    end else if (transfer) begin
      edge_count <= edge_count + 32'd1;
    end
  end

  assign s_edge_tready = ready & ~reset;
  assign entry_valid   = valid[head];
  assign entry_data    = data[head];
  assign holding       = |valid;

endmodule
