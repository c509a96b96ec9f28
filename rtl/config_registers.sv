// AXI4-Lite configuration slave holding the register map and feeding the memory write windows.
module config_registers (
  input  logic              cfg_clk,
  input  logic              cfg_reset,
  input  logic              core_reset,

  // AXI4-LITE
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axil_awaddr,        // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axil_araddr,        // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  // CORE HANDSHAKE
  input  logic              core_drained,         // core out of reset with no edge in flight
  output logic              write_pending,
  output logic              table_write_request,
  input  logic              table_write_done,
  output logic              sphere_write_request,
  input  logic              sphere_write_done,
  output logic [7:0]        memory_write_index,   // word within the sine or sphere window
  output logic [31:0]       memory_write_data,
  output logic [3:0]        memory_write_strobe,

  // REGISTERS
  output logic              enable,
  output logic [2:0][15:0]  grid_origin,
  output logic [2:0][15:0]  base_origin,
  output logic [6:0][15:0]  link_offset_x,
  output logic [6:0][15:0]  link_offset_y,
  output logic [6:0][15:0]  link_offset_z,
  output logic [6:0][1:0]   link_twist,
  output logic [6:0][7:0]   link_spheres,
  output logic              model_error,

  // STATUS AND COUNTERS
  input  logic              busy,
  input  logic              grid_valid,
  input  logic              grid_error,
  input  logic              grid_loading,
  input  logic [31:0]       edge_count,
  input  logic [31:0]       result_count
);

  typedef enum logic [2:0] {
    WRITE_COLLECT,
    WRITE_WAIT,
    WRITE_MEMORY,
    WRITE_SETTLE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         slave_reset;
  logic         slave_released;
  logic         address_arrived;       // taken at the last edge
  logic         address_kept;
  logic         address_held;
  logic         data_arrived;
  logic         data_kept;
  logic         data_held;
  logic [9:0]   memory_write_word;     // byte address bits 11:2
  logic         response_fresh;        // response raised at the last edge
  logic         response_waiting;
  logic         response_taken;
  logic         write_response;
  logic         write_release;
  logic         read_held;
  logic         read_fresh;
  logic         read_waiting;
  logic         read_valid;
  logic [9:0]   read_word;
  logic [31:0]  read_data;
  logic         register_write;
  logic [31:0]  read_current;
  logic [10:0]  sphere_total;

  // REGISTER VALUES BY WORD ADDRESS
  function automatic logic [31:0] register_value(input logic [9:0] word);
    logic [2:0] link;
    register_value = '0;
    link = 3'(word[5:2] - 4'd4);
    if (word[9:6] == 4'd0 && word[5:2] >= 4'd4 && word[5:2] <= 4'd10) begin
      case (word[1:0])
        2'd0:    register_value = {link_offset_y[link], link_offset_x[link]};
        2'd1:    register_value = {14'd0, link_twist[link], link_offset_z[link]};
        2'd2:    register_value = {24'd0, link_spheres[link]};
        default: register_value = '0;
      endcase
    end else begin
      case (word)
        10'd0:   register_value = {31'd0, enable};
        10'd1:   register_value = {27'd0, model_error, grid_loading, grid_error, grid_valid, busy};
        10'd2:   register_value = edge_count;
        10'd3:   register_value = result_count;
        10'd4:   register_value = {16'd0, grid_origin[0]};
        10'd5:   register_value = {16'd0, grid_origin[1]};
        10'd6:   register_value = {16'd0, grid_origin[2]};
        10'd8:   register_value = {16'd0, base_origin[0]};
        10'd9:   register_value = {16'd0, base_origin[1]};
        10'd10:  register_value = {16'd0, base_origin[2]};
        default: register_value = '0;
      endcase
    end
  endfunction

  // BYTE STROBES
  // Each register merges the write into its own value, so no read of the
  // written register is needed.
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = memory_write_strobe[b] ? memory_write_data[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  assign read_current = register_value(read_word);

  // MODEL CHECK
  always_comb begin
    sphere_total = '0;
    for (int j = 0; j < 7; j++) begin
      sphere_total = sphere_total + {3'd0, link_spheres[j]};
    end
  end

  assign model_error = sphere_total > 11'd128;

  // SLAVE RESET
  // The synchronized reset is launched on clk, so it is taken into cfg_clk
  // flops of both senses first. The AXI4-Lite outputs then gate on cfg_clk
  // flops alone.
  always_ff @(posedge cfg_clk) begin
    slave_reset    <= cfg_reset;
    slave_released <= ~cfg_reset;
  end

  // WRITE ADDRESS AND DATA
  // The capture registers load on every edge while their channel is free and
  // only the held bit depends on the valid, so no port sees more than one cell.
  always_ff @(posedge cfg_clk) begin
    if (!address_held) begin
      memory_write_word <= s_axil_awaddr[11:2];
    end
    if (!data_held) begin
      memory_write_data   <= s_axil_wdata;
      memory_write_strobe <= s_axil_wstrb;
    end
  end

  // WRITE HANDSHAKES
  // Each held or valid bit is split into the flop that a handshake sets and
  // the flop that keeps it, so each port valid or ready meets one gate. The
  // accepted response frees the channels one edge after its handshake.
  assign address_held   = address_arrived | address_kept;
  assign data_held      = data_arrived | data_kept;
  assign write_response = response_fresh | response_waiting;
  assign write_release  = write_state == WRITE_RESPOND && response_taken;

  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      address_arrived  <= 1'b0;
      address_kept     <= 1'b0;
      data_arrived     <= 1'b0;
      data_kept        <= 1'b0;
      response_waiting <= 1'b0;
      response_taken   <= 1'b0;
    end else begin
      address_arrived  <= ~address_held & s_axil_awvalid;
      address_kept     <= address_held & ~write_release;
      data_arrived     <= ~data_held & s_axil_wvalid;
      data_kept        <= data_held & ~write_release;
      response_waiting <= write_response & ~s_axil_bready;
      response_taken   <= write_response & s_axil_bready;
    end
  end

  // WRITE SEQUENCE
  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      write_state          <= WRITE_COLLECT;
      table_write_request  <= 1'b0;
      sphere_write_request <= 1'b0;
      response_fresh       <= 1'b0;
    end else begin
      response_fresh <= 1'b0;
      case (write_state)
        WRITE_COLLECT: begin
          if (address_held && data_held) begin
            write_state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (core_drained) begin
            if (memory_write_word[9:8] == 2'b01) begin
              table_write_request <= &memory_write_strobe;
              if (&memory_write_strobe) begin
                write_state <= WRITE_MEMORY;
              end else begin
                write_state <= WRITE_SETTLE;
              end
            end else if (memory_write_word[9:8] == 2'b10) begin
              sphere_write_request <= 1'b1;
              write_state          <= WRITE_MEMORY;
            end else begin
              write_state <= WRITE_SETTLE;
            end
          end
        end

        WRITE_MEMORY: begin
          if ((table_write_request && table_write_done) || (sphere_write_request && sphere_write_done)) begin
            table_write_request  <= 1'b0;
            sphere_write_request <= 1'b0;
            response_fresh       <= 1'b1;
            write_state          <= WRITE_RESPOND;
          end
        end

        // One more cycle lets the core take its copy before edges may start.
        WRITE_SETTLE: begin
          response_fresh <= 1'b1;
          write_state    <= WRITE_RESPOND;
        end

        WRITE_RESPOND: begin
          if (response_taken) begin
            write_state <= WRITE_COLLECT;
          end
        end

        default: write_state <= WRITE_COLLECT;
      endcase
    end
  end

  assign write_pending  = (write_state == WRITE_WAIT) || (write_state == WRITE_MEMORY)
                        || (write_state == WRITE_SETTLE);
  assign s_axil_awready = ~address_held & ~slave_reset;
  assign s_axil_wready  = ~data_held & ~slave_reset;
  assign memory_write_index = memory_write_word[7:0];
  assign s_axil_bvalid  = write_response & slave_released;
  assign s_axil_bresp   = 2'b00;

  // REGISTER WRITES
  assign register_write = write_state == WRITE_WAIT && core_drained && memory_write_word[9:6] == 4'd0;

  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      grid_origin   <= '0;
      base_origin   <= '0;
      link_offset_x <= '0;
      link_offset_y <= '0;
      link_offset_z <= '0;
      link_twist    <= '0;
      link_spheres  <= '0;
    end else if (register_write) begin
      case (memory_write_word[5:0])
        6'd4:  grid_origin[0] <= 16'(merge_bytes({16'd0, grid_origin[0]}));
        6'd5:  grid_origin[1] <= 16'(merge_bytes({16'd0, grid_origin[1]}));
        6'd6:  grid_origin[2] <= 16'(merge_bytes({16'd0, grid_origin[2]}));
        6'd8:  base_origin[0] <= 16'(merge_bytes({16'd0, base_origin[0]}));
        6'd9:  base_origin[1] <= 16'(merge_bytes({16'd0, base_origin[1]}));
        6'd10: base_origin[2] <= 16'(merge_bytes({16'd0, base_origin[2]}));
        default: begin
          for (int j = 0; j < 7; j++) begin
            if (memory_write_word[5:0] == 6'(16 + 4 * j)) begin
              {link_offset_y[j], link_offset_x[j]} <= merge_bytes({link_offset_y[j], link_offset_x[j]});
            end
            if (memory_write_word[5:0] == 6'(17 + 4 * j)) begin
              {link_twist[j], link_offset_z[j]} <= 18'(merge_bytes({14'd0, link_twist[j], link_offset_z[j]}));
            end
            if (memory_write_word[5:0] == 6'(18 + 4 * j)) begin
              link_spheres[j] <= 8'(merge_bytes({24'd0, link_spheres[j]}));
            end
          end
        end
      endcase
    end
  end

  // ENABLE
  // Either reset clears it, so the core reset is sampled here as well.
  always_ff @(posedge cfg_clk) begin
    if (slave_reset || core_reset) begin
      enable <= 1'b0;
    end else if (register_write && memory_write_word[5:0] == 6'd0 && memory_write_strobe[0]) begin
      enable <= memory_write_data[0];
    end
  end

  // READ CHANNELS
  assign read_valid = read_fresh | read_waiting;

  always_ff @(posedge cfg_clk) begin
    if (!read_held && !read_valid) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      read_held    <= 1'b0;
      read_fresh   <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      read_held    <= ~read_held & ~read_valid & s_axil_arvalid;
      read_fresh   <= read_held;
      read_waiting <= read_valid & ~s_axil_rready;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_held) begin
      read_data <= read_current;
    end
  end

  assign s_axil_arready = ~read_held & ~read_valid & ~slave_reset;
  assign s_axil_rvalid  = read_valid & slave_released;
  assign s_axil_rdata   = read_data;
  assign s_axil_rresp   = 2'b00;

endmodule
