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

  logic                port_released;     // core reset seen low a cycle ago
  logic                data_clock;
  logic                ready;
  logic                head;              // older entry
  logic                fill;              // entry the port writes next
  logic [1:0]          valid;
  logic [1:0]          kept;              // held from an earlier transfer
  logic [1:0]          arrived;           // written by the last transfer
  logic [1:0]          accept;            // entry a transfer would write
  logic [1:0]          remaining;
  logic [1:0][245:0]   data;

  // PORT RESET
  // The port registers take the core reset a cycle late from a local flop,
  // so s_edge_tready is one gate from flops and never waits on the reset tree.
  always_ff @(posedge clk) begin
    port_released <= ~reset;
  end

  assign valid = kept | arrived;
  assign fill  = valid[head] ? ~head : head;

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
      if (accept[i]) begin
        data[i] <= s_edge_tdata;
      end
    end
  end

  // ENTRY STATE
  // Ready is computed without this cycle's transfer, so with two entries a
  // transfer always finds room and the queue can take one entry a cycle.
  // Each entry's valid is split so that s_edge_tvalid meets only the one
  // gate that forms arrived before its flop.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      remaining[i] = valid[i] & ~(entry_taken & (head == 1'(i)));
      accept[i]    = ready & (fill == 1'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_released) begin
      kept  <= '0;
      head  <= 1'b0;
      ready <= 1'b0;
    end else begin
      kept  <= remaining;
      head  <= head ^ entry_taken;
      ready <= ~(|remaining);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_released) begin
      arrived <= '0;
    end else begin
      arrived <= accept & {2{s_edge_tvalid}};
    end
  end

  // EDGE COUNT
  // EDGE_COUNT counts transfers at the port, so edges still held in front of
  // a full queue are counted as well. It counts the registered transfer and
  // so lags the port by a cycle.
  always_ff @(posedge clk) begin
    if (!port_released) begin
      edge_count <= '0;
    end else if (|arrived) begin
      edge_count <= edge_count + 32'd1;
    end
  end

  assign s_edge_tready = ready & port_released;
  assign entry_valid   = valid[head];
  assign entry_data    = data[head];
  assign holding       = |valid;

endmodule
