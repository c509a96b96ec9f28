// Result collector: gathers each edge's pose records, cancels colliding edges and writes the results.
module result_collector (
  input  logic                clk,
  input  logic                reset,

  // LANE RECORDS
  input  logic [3:0]          record_valid,
  input  logic [3:0][8:0]     record_tag,
  input  logic [3:0]          record_collided,
  input  logic [3:0][15:0]    record_clearance,
  input  logic [3:0]          lane_busy,

  // EDGE EVENTS
  input  logic                start_valid,
  input  logic [3:0]          start_tag,
  input  logic [15:0]         start_edge_id,
  input  logic                start_invalid_count,
  input  logic                start_empty,
  input  logic                issue_valid,
  input  logic [3:0]          issue_tag,
  input  logic                finish_valid,
  input  logic [3:0]          finish_tag,
  input  logic                drop_valid,
  input  logic [3:0]          drop_tag,
  input  logic [15:0]         engine_busy_tags,
  input  logic                engine_idle,
  input  logic                scheduler_idle,

  // TAGS AND CREDITS
  output logic                tag_available,
  output logic [3:0]          free_tag,
  output logic [3:0]          record_returned,
  output logic                edges_in_flight,
  output logic                core_idle,           // no edge work anywhere in the core
  output logic                core_drained,        // and out of reset

  // CANCEL AND RELEASE
  output logic [15:0]         cancel_mask,         // a bit per edge tag
  output logic                release_valid,
  output logic [3:0]          release_tag,
  output logic [15:0]         cancelled_edges,

  // RESULT WRITE
  output logic                result_write_valid,
  output logic                result_write_word,
  output logic [31:0]         result_write_data,

  output logic                active
);

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_WORD0,
    WRITER_WORD1,
    WRITER_RELEASE
  } writer_state_t;

  // CAPTURE ABOVE THE LANES
  logic [3:0]          captured_valid;
  logic [3:0][3:0]     captured_edge;
  logic [3:0][4:0]     captured_sample;
  logic [3:0]          captured_collided;
  logic [3:0][15:0]    captured_clearance;
  logic [3:0]          busy_captured;

  // CANCEL STAGE
  logic [3:0]          fresh;               // first collision of its edge
  logic [3:0]          leader;              // lowest lane of its edge this cycle
  logic [3:0]          group_fresh;         // a fresh record of the same edge this cycle
  logic [3:0]          writer;              // the one record that updates its edge's entry
  logic [3:0][15:0]    group_least;
  logic [15:0]         fresh_edges;

  // UPDATE STAGE
  logic [3:0]          update_valid;
  logic [3:0][3:0]     update_edge;
  logic [3:0][4:0]     update_sample;
  logic [3:0]          update_fresh;
  logic [3:0]          update_writer;
  logic [3:0][15:0]    update_clearance;    // own clearance if fresh, else the edge's least this cycle

  // EDGE ENTRIES
  logic [15:0]         entry_active;
  logic [15:0]         entry_invalid;
  logic [15:0]         entry_finished;
  logic [15:0]         entry_collided;
  logic [15:0][15:0]   entry_edge_id;
  logic [15:0][4:0]    entry_outstanding;   // poses issued and not yet returned, at most the 16 credits
  logic [15:0][4:0]    entry_sample;
  logic [15:0][15:0]   entry_clearance;

  logic [15:0][2:0]    returned;            // records and drops this cycle
  logic [15:0]         entry_hit;
  logic [15:0]         fresh_hit;
  logic [15:0][4:0]    hit_sample;
  logic [15:0][15:0]   hit_clearance;

  logic [15:0]         complete;
  logic [3:0]          complete_first;
  writer_state_t       writer_state;
  logic [3:0]          writer_tag;

  function automatic logic signed_less(input logic [15:0] a, input logic [15:0] b);
    signed_less = $signed(a) < $signed(b);
  endfunction

  // CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      captured_valid <= '0;
      busy_captured  <= '0;
    end else begin
      captured_valid <= record_valid;
      busy_captured  <= lane_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (record_valid[l]) begin
        captured_edge[l]      <= 4'(record_tag[l] >> 5);
        captured_sample[l]    <= 5'(record_tag[l]);
        captured_collided[l]  <= record_collided[l];
        captured_clearance[l] <= record_clearance[l];
      end
    end
  end

  assign record_returned = captured_valid;

  // CANCEL
  // Every collision whose edge is not yet cancelled sends its cancel from
  // this stage, so collisions of up to four edges in one cycle all leave in
  // the next.
  always_comb begin
    fresh  = '0;
    leader = '0;
    for (int l = 0; l < 4; l++) begin
      fresh[l]       = captured_valid[l] && captured_collided[l] && !cancelled_edges[captured_edge[l]];
      leader[l]      = captured_valid[l];
      group_least[l] = captured_clearance[l];
      for (int m = 0; m < l; m++) begin
        if (captured_valid[m] && captured_edge[m] == captured_edge[l]) begin
          leader[l] = 1'b0;
          if (captured_collided[m]) begin
            fresh[l] = 1'b0;
          end
        end
      end
      for (int m = l + 1; m < 4; m++) begin
        if (captured_valid[m] && captured_edge[m] == captured_edge[l]
            && signed_less(captured_clearance[m], group_least[l])) begin
          group_least[l] = captured_clearance[m];
        end
      end
    end

    // Of the records of one edge in a cycle, the fresh one writes the entry
    // if there is one, else the lowest lane with the least clearance.
    for (int l = 0; l < 4; l++) begin
      group_fresh[l] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (m != l && fresh[m] && captured_edge[m] == captured_edge[l]) begin
          group_fresh[l] = 1'b1;
        end
      end
      writer[l] = fresh[l] || (leader[l] && !group_fresh[l]);
    end

    fresh_edges = '0;
    for (int l = 0; l < 4; l++) begin
      if (fresh[l]) begin
        fresh_edges[captured_edge[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_mask     <= '0;
      cancelled_edges <= '0;
    end else begin
      cancel_mask     <= fresh_edges;
      cancelled_edges <= (cancelled_edges | fresh_edges)
                       & ~({15'd0, release_valid} << release_tag);
    end
  end

  // UPDATE PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= captured_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (captured_valid[l]) begin
        update_edge[l]      <= captured_edge[l];
        update_sample[l]    <= captured_sample[l];
        update_fresh[l]     <= fresh[l];
        update_writer[l]    <= writer[l];
        update_clearance[l] <= fresh[l] ? captured_clearance[l] : group_least[l];
      end
    end
  end

  // EDGE ENTRIES
  // The entry of each tag counts poses issued less records and drops, takes
  // the least clearance of its records and keeps its first collision.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_active <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (start_valid && start_tag == 4'(t)) begin
          entry_active[t] <= 1'b1;
        end else if (writer_state == WRITER_RELEASE && writer_tag == 4'(t)) begin
          entry_active[t] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      returned[t]      = {2'd0, drop_valid && drop_tag == 4'(t)};
      entry_hit[t]     = 1'b0;
      fresh_hit[t]     = 1'b0;
      hit_sample[t]    = '0;
      hit_clearance[t] = '0;
      for (int l = 0; l < 4; l++) begin
        if (update_valid[l] && update_edge[l] == 4'(t)) begin
          returned[t] = returned[t] + 3'd1;
          if (update_writer[l]) begin
            entry_hit[t]     = 1'b1;
            fresh_hit[t]     = update_fresh[l];
            hit_sample[t]    = hit_sample[t] | update_sample[l];
            hit_clearance[t] = hit_clearance[t] | update_clearance[l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (start_valid && start_tag == 4'(t)) begin
        entry_invalid[t]     <= start_invalid_count;
        entry_finished[t]    <= start_empty;
        entry_collided[t]    <= 1'b0;
        entry_edge_id[t]     <= start_edge_id;
        entry_outstanding[t] <= '0;
        entry_sample[t]      <= '0;
        entry_clearance[t]   <= 16'h7FFF;
      end else begin
        if (finish_valid && finish_tag == 4'(t)) begin
          entry_finished[t] <= 1'b1;
        end
        entry_outstanding[t] <= entry_outstanding[t] + {4'd0, issue_valid && issue_tag == 4'(t)}
                              - {2'd0, returned[t]};
        if (fresh_hit[t]) begin
          entry_collided[t]  <= 1'b1;
          entry_sample[t]    <= hit_sample[t];
          entry_clearance[t] <= hit_clearance[t];
        end else if (entry_hit[t] && !entry_collided[t] && signed_less(hit_clearance[t], entry_clearance[t])) begin
          entry_clearance[t] <= hit_clearance[t];
        end
      end
    end
  end

  // COMPLETION
  // An edge completes once the scheduler is done with it, every pose issued
  // has come back and no frame of it is left in the engine. Only then is the
  // result written and the tag released. A cancel leaves a cycle before the
  // record that raised it is counted, so it always goes out first.
  always_comb begin
    complete       = '0;
    complete_first = 4'd0;
    for (int t = 0; t < 16; t++) begin
      complete[t] = entry_active[t] && entry_finished[t] && entry_outstanding[t] == 5'd0
                  && !engine_busy_tags[t]
                  && !(writer_state != WRITER_IDLE && writer_tag == 4'(t));
    end
    for (int t = 15; t >= 0; t--) begin
      if (complete[t]) begin
        complete_first = 4'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_state       <= WRITER_IDLE;
      result_write_valid <= 1'b0;
      release_valid      <= 1'b0;
    end else begin
      result_write_valid <= 1'b0;
      release_valid      <= 1'b0;
      case (writer_state)
        WRITER_WORD0: begin
          result_write_valid <= 1'b1;
          writer_state       <= WRITER_WORD1;
        end
        WRITER_WORD1: begin
          result_write_valid <= 1'b1;
          writer_state       <= WRITER_RELEASE;
        end
        default: begin
          release_valid <= writer_state == WRITER_RELEASE;
          if (|complete) begin
            writer_state <= WRITER_WORD0;
          end else begin
            writer_state <= WRITER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((writer_state == WRITER_IDLE || writer_state == WRITER_RELEASE) && (|complete)) begin
      writer_tag <= complete_first;
    end
    if (writer_state == WRITER_RELEASE) begin
      release_tag <= writer_tag;
    end
    if (writer_state == WRITER_WORD0) begin
      result_write_word <= 1'b0;
      result_write_data <= {3'd0,
                            entry_collided[writer_tag] ? entry_sample[writer_tag] : 5'd0,
                            6'd0,
                            entry_invalid[writer_tag] ? 2'd2 : {1'b0, entry_collided[writer_tag]},
                            entry_edge_id[writer_tag]};
    end
    if (writer_state == WRITER_WORD1) begin
      result_write_word <= 1'b1;
      result_write_data <= {16'd0, entry_invalid[writer_tag] ? 16'd0 : entry_clearance[writer_tag]};
    end
  end

  // TAGS
  always_comb begin
    free_tag = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (!entry_active[t]) begin
        free_tag = 4'(t);
      end
    end
  end

  assign tag_available   = ~(&entry_active);
  assign edges_in_flight = |entry_active;
  assign core_idle       = !edges_in_flight && !start_valid && scheduler_idle && engine_idle && !(|busy_captured);
  assign core_drained    = core_idle && !reset;

  assign active = edges_in_flight | (|captured_valid) | (|update_valid) | (|busy_captured)
                | (|cancel_mask) | release_valid | (writer_state != WRITER_IDLE)
                | result_write_valid;

endmodule
