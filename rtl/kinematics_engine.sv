// Forward kinematics engine: seven link frames per pose, one lane's pose in each of four ring stages.
module kinematics_engine (
  input  logic                    clk,
  input  logic                    reset,

  // POSE HAND-OFF
  input  logic                    pose_valid,
  input  logic [1:0]              pose_lane,
  input  logic [8:0]              pose_tag,
  input  logic [6:0][9:0]         pose_angle,
  output logic [3:0]              pose_taken,

  // CONFIGURATION COPY
  input  logic [2:0][15:0]        base_origin,
  input  logic [6:0][15:0]        link_offset_x,
  input  logic [6:0][15:0]        link_offset_y,
  input  logic [6:0][15:0]        link_offset_z,
  input  logic [6:0][1:0]         link_twist,

  // CANCEL AND RELEASE
  input  logic [15:0]             cancel_mask,
  input  logic                    release_valid,
  input  logic [3:0]              release_tag,

  // SINE TABLE WRITE
  input  logic                    table_write_request,
  input  logic [7:0]              table_write_index,
  input  logic [31:0]             table_write_data,
  output logic                    table_write_done,

  // FRAMES
  output logic                    frame_staged,     // last ring stage full, before the cancel check
  output logic                    frame_valid,
  output logic [1:0]              frame_lane,
  output logic [1:0]              frame_slot,
  output logic [2:0]              frame_link,
  output logic [8:0]              frame_tag,
  output logic [191:0]            frame_data,

  // POSES DROPPED BEFORE THEIR FIRST FRAME
  output logic                    drop_valid,
  output logic [1:0]              drop_lane,
  output logic [3:0]              drop_tag,

  output logic [15:0]             busy_tags,
  output logic                    idle
);

  localparam logic [15:0] ONE = 16'd16384;   // 1.0 in Q2.14

  // CARRY-SAVE ARITHMETIC
  // rnd14 needs only bits 29:14 of a sum, so every sum is kept modulo 2^30.
  // The products stay in Booth rows until one final add per sum.
  typedef logic [29:0] row_t;

  localparam row_t ROUNDING = 30'd8192;

  // Each Booth row has its sign bit inverted; these constants take back the 2^17, or 2^16 for a
  // multiplicand of 16 bits, that adds per row.
  localparam row_t BOOTH_OFFSET        = 30'h1556_0000;
  localparam row_t BOOTH_OFFSET_NARROW = 30'h2AAB_0000;

  // Radix-4 Booth rows of multiplicand * multiplier, or of its negation; the nine rows add up to the
  // product. A narrow multiplicand fits in 16 bits and takes rows one bit shorter.
  function automatic row_t [8:0] booth_rows(input logic [16:0] multiplicand, input logic [15:0] multiplier,
                                            input logic negate, input logic narrow);
    logic [16:0] window;
    logic [7:0]  negative;

    window = {multiplier, 1'b0};
    booth_rows = '0;
    for (int j = 0; j < 8; j++) begin
      logic        one;
      logic        two;
      logic [17:0] magnitude;
      logic [17:0] row;

      one = window[2*j+1] ^ window[2*j];
      two = (window[2*j+2] & ~window[2*j+1] & ~window[2*j]) | (~window[2*j+2] & window[2*j+1] & window[2*j]);
      negative[j] = window[2*j+2] ^ negate;
      magnitude = one ? {multiplicand[16], multiplicand} : two ? {multiplicand, 1'b0} : 18'd0;
      row = magnitude ^ {18{negative[j]}};
      if (narrow) begin
        booth_rows[j] = row_t'({~row[16], row[15:0]}) << (2 * j);
      end else begin
        booth_rows[j] = row_t'({~row[17], row[16:0]}) << (2 * j);
      end
    end

    // negation bits ride in the free low positions of the next row
    for (int j = 1; j < 8; j++) begin
      booth_rows[j][2*j-2] = negative[j-1];
    end
    booth_rows[8] = (narrow ? BOOTH_OFFSET_NARROW : BOOTH_OFFSET) | (row_t'(negative[7]) << 14);
  endfunction

  // Rows to carry-save form in levels of 3:2 compressors; returns {carry, sum}.
  function automatic logic [59:0] reduce_rows(input row_t [27:0] rows, input int count);
    row_t [27:0] level;
    int          size;

    level = rows;
    size  = count;
    while (size > 2) begin
      int groups;
      groups = size / 3;
      for (int g = 0; g < groups; g++) begin
        row_t a;
        row_t b;
        row_t c;
        a = level[3*g];
        b = level[3*g+1];
        c = level[3*g+2];
        level[2*g]   = a ^ b ^ c;
        level[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int k = 3 * groups; k < size; k++) begin
        level[k-groups] = level[k];
      end
      size = size - groups;
    end
    return {level[1], level[0]};
  endfunction

  function automatic logic [15:0] final_add(input logic [59:0] carry_save);
    row_t total;
    total     = carry_save[59:30] + carry_save[29:0];
    final_add = 16'(total >> 14);
  endfunction

  function automatic logic [16:0] widen(input logic [15:0] value);
    widen = {value[15], value};
  endfunction

  logic [1:0]                     phase;        // free-running ring position
  logic [1:0]                     lane_c;
  logic [1:0]                     lane_e;
  logic [15:0]                    cancelled;

  logic [3:0]                     pending_valid;
  logic [3:0][8:0]                pending_tag;
  logic [3:0][6:0][9:0]           pending_angle;

  logic [3:0]                     context_active;   // reads of the lane's pose still to issue
  logic [3:0][8:0]                context_tag;
  logic [3:0][6:1][9:0]           context_angle;    // link 0 is read as the pose loads
  logic [3:0][2:0]                context_link;
  logic [3:0]                     context_delivered;
  logic [3:0][1:0]                slot_next;
  logic [3:0][1:0]                slot_current;

  logic [8:0]                     tag_c;
  logic [2:0]                     link_c;
  logic                           context_cancel;
  logic                           read_next;
  logic                           read_stop;
  logic                           read_load;
  logic                           read_issue;
  logic [9:0]                     read_angle;
  logic [2:0]                     read_link;
  logic [8:0]                     read_tag;
  logic                           table_write_now;
  logic [31:0]                    table_read_data;

  logic                           read_valid;
  logic                           read_first;
  logic [1:0]                     read_quadrant;
  logic [2:0]                     read_link_held;
  logic [8:0]                     read_tag_held;

  logic                           table_valid;
  logic                           table_first;
  logic [1:0]                     table_quadrant;
  logic [2:0]                     table_link;
  logic [8:0]                     table_tag;
  logic [31:0]                    table_word;

  logic [15:0]                    quadrant_sine;
  logic [15:0]                    quadrant_cosine;
  logic                           cs_valid;
  logic                           cs_first;
  logic [2:0]                     cs_link;
  logic [8:0]                     cs_tag;
  logic [15:0]                    cosine;
  logic [16:0]                    cosine_plus_sine;
  logic [16:0]                    sine_minus_cosine;

  logic [2:0][2:0][15:0]          rotation_in;
  logic [2:0][16:0]               pair_in;
  logic [2:0][15:0]               origin_in;

  logic                           q1_valid;
  logic [2:0]                     q1_link;
  logic [8:0]                     q1_tag;
  logic [2:0][59:0]               q1_column0;      // carry-save
  logic [2:0][59:0]               q1_column1;
  logic [2:0][15:0]               q1_column2;
  logic [2:0][15:0]               q1_origin;

  logic                           q2_valid;
  logic [2:0]                     q2_link;
  logic [8:0]                     q2_tag;
  logic [2:0][15:0]               q2_column0;
  logic [2:0][15:0]               q2_column1;
  logic [2:0][15:0]               q2_column2;
  logic [2:0][15:0]               q2_origin;

  logic [15:0]                    offset_x;
  logic [15:0]                    offset_y;
  logic [15:0]                    offset_z;
  logic [1:0]                     twist;
  logic [2:0][2:0][15:0]          twisted;

  logic                           q3_valid;
  logic                           stop_held;
  logic                           q3_retire;
  logic [2:0]                     q3_link;
  logic [8:0]                     q3_tag;
  logic [2:0][2:0][15:0]          q3_rotation;
  logic [2:0][59:0]               q3_origin;       // carry-save

  logic                           q0_valid;
  logic                           q0_retire;
  logic [2:0]                     q0_link;
  logic [8:0]                     q0_tag;
  logic [2:0][2:0][15:0]          q0_rotation;
  logic [2:0][16:0]               q0_pair;         // R0+R1 per row
  logic [2:0][15:0]               q0_origin;

  logic                           first_frame;
  logic                           drop;

  function automatic logic edge_cancelled(input logic [3:0] edge_tag);
    edge_cancelled = cancelled[edge_tag] || cancel_mask[edge_tag];
  endfunction

  // RING PHASE
  // The ring has four stages and each lane owns one position in it, so the
  // lane in each stage follows from a free-running count. A lane's sine is
  // read three cycles before its entry meets it, one cycle ahead of the ring
  // slot, so the macro output is registered before any arithmetic.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign lane_c = phase + 2'd1;
  assign lane_e = phase + 2'd2;

  // CANCELLED EDGES
  always_ff @(posedge clk) begin
    if (reset) begin
      cancelled <= '0;
    end else begin
      cancelled <= cancelled | cancel_mask;
      if (release_valid) begin
        cancelled[release_tag] <= 1'b0;
      end
    end
  end

  // LANE CONTEXTS
  // In stage C a lane's context reads the sine of its next link, loads the
  // waiting pose once the last link is read, or stops on a cancel. A stop
  // marks the lane's entry in the ring, which is its last computation, and
  // that entry reports the pose as dropped if no frame of it reached the lane.
  assign tag_c          = context_tag[lane_c];
  assign link_c         = read_load ? 3'd0 : context_link[lane_c];
  assign context_cancel = edge_cancelled(tag_c[8:5]);
  assign read_next      = context_active[lane_c] && !context_cancel;
  assign read_stop      = context_active[lane_c] && context_cancel;
  assign read_load      = !context_active[lane_c] && pending_valid[lane_c];
  assign read_issue     = read_next || read_load;
  assign read_link      = link_c;
  assign read_tag       = read_load ? pending_tag[lane_c] : tag_c;

  always_comb begin
    read_angle = pending_angle[lane_c][0];
    for (int k = 1; k < 7; k++) begin
      if (!read_load && context_link[lane_c] == 3'(k)) begin
        read_angle = context_angle[lane_c][k];
      end
    end
  end

  always_comb begin
    pose_taken = '0;
    pose_taken[lane_c] = read_load;
  end

  always_ff @(posedge clk) begin
    if (pose_valid) begin
      pending_tag[pose_lane]   <= pose_tag;
      pending_angle[pose_lane] <= pose_angle;
    end
    if (read_load) begin
      context_tag[lane_c]   <= pending_tag[lane_c];
      context_angle[lane_c] <= pending_angle[lane_c][6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid     <= '0;
      context_active    <= '0;
      context_link      <= '0;
      context_delivered <= '0;
      slot_next         <= '0;
      slot_current      <= '0;
    end else begin
      if (pose_valid) begin
        pending_valid[pose_lane] <= 1'b1;
      end
      if (read_load) begin
        pending_valid[lane_c]     <= 1'b0;
        context_active[lane_c]    <= 1'b1;
        context_link[lane_c]      <= 3'd1;
        context_delivered[lane_c] <= 1'b0;
      end
      if (read_next) begin
        context_link[lane_c] <= context_link[lane_c] + 3'd1;
        if (context_link[lane_c] == 3'd6) begin
          context_active[lane_c] <= 1'b0;
        end
      end
      if (read_stop) begin
        context_active[lane_c] <= 1'b0;
      end
      if (frame_valid && first_frame) begin
        slot_current[lane_e]      <= slot_next[lane_e];
        slot_next[lane_e]         <= slot_next[lane_e] + 2'd1;
        context_delivered[lane_e] <= 1'b1;
      end
    end
  end

  // SINE TABLE
  // Written only while the engine is empty, so a write never meets a read.
  assign table_write_now = table_write_request && !table_write_done && idle && !reset;

  ram_256x32 u_sine_table (
    .clk        (clk),
    .enable     (read_issue | table_write_now),
    .write      (table_write_now),
    .address    (table_write_now ? table_write_index : read_angle[7:0]),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_done <= 1'b0;
    end else if (!table_write_request) begin
      table_write_done <= 1'b0;
    end else if (table_write_now) begin
      table_write_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_first     <= read_load;
      read_quadrant  <= read_angle[9:8];
      read_link_held <= read_link;
      read_tag_held  <= read_tag;
    end
  end

  // TABLE WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      table_word     <= table_read_data;
      table_first    <= read_first;
      table_quadrant <= read_quadrant;
      table_link     <= read_link_held;
      table_tag      <= read_tag_held;
    end
  end

  // QUADRANT
  always_comb begin
    case (table_quadrant)
      2'd0: begin
        quadrant_sine   = table_word[31:16];
        quadrant_cosine = table_word[15:0];
      end
      2'd1: begin
        quadrant_sine   = table_word[15:0];
        quadrant_cosine = -table_word[31:16];
      end
      2'd2: begin
        quadrant_sine   = -table_word[31:16];
        quadrant_cosine = -table_word[15:0];
      end
      default: begin
        quadrant_sine   = -table_word[15:0];
        quadrant_cosine = table_word[31:16];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      cosine            <= quadrant_cosine;
      cosine_plus_sine  <= widen(quadrant_cosine) + widen(quadrant_sine);
      sine_minus_cosine <= widen(quadrant_sine) - widen(quadrant_cosine);
      cs_first <= table_first;
      cs_link  <= table_link;
      cs_tag   <= table_tag;
    end
  end

  // RING METADATA
  // The link's offsets and twist are selected a stage early, off the path
  // into the offset products.
  always_ff @(posedge clk) begin
    if (cs_valid) begin
      q1_link <= cs_link;
      q1_tag  <= cs_tag;
    end
    if (q1_valid) begin
      q2_link  <= q1_link;
      q2_tag   <= q1_tag;
      offset_x <= link_offset_x[q1_link];
      offset_y <= link_offset_y[q1_link];
      offset_z <= link_offset_z[q1_link];
      twist    <= link_twist[q1_link];
    end
    if (q2_valid) begin
      q3_link <= q2_link;
      q3_tag  <= q2_tag;
    end
    if (q3_valid) begin
      q0_link <= q3_link;
      q0_tag  <= q3_tag;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_row

    // ROTATION PRODUCTS
    // A pose's first link starts from the base frame instead of the ring.
    for (genvar c = 0; c < 3; c++) begin : g_column
      assign rotation_in[r][c] = cs_first ? ((r == c) ? ONE : 16'd0) : q0_rotation[r][c];
    end

    assign pair_in[r]   = cs_first ? ((r == 2) ? 17'd0 : {1'b0, ONE}) : q0_pair[r];
    assign origin_in[r] = cs_first ? base_origin[r] : q0_origin[r];

    // With x = R0 and y = R1, k = c*(x + y) gives x*c + y*s = k + y*(s - c)
    // and y*c - x*s = k - x*(c + s), exactly, so a row takes three products.
    logic [59:0]      shared;              // k, carry-save
    logic [8:0][29:0] column0_rows;        // y*(s - c)
    logic [8:0][29:0] column1_rows;        // -x*(c + s)

    assign shared       = reduce_rows(840'(booth_rows(pair_in[r], cosine, 1'b0, 1'b0)), 9);
    assign column0_rows = booth_rows(sine_minus_cosine, rotation_in[r][1], 1'b0, 1'b0);
    assign column1_rows = booth_rows(cosine_plus_sine, rotation_in[r][0], 1'b1, 1'b0);

    // The rounding constant fits in a free bit of the Booth constant row.
    always_ff @(posedge clk) begin
      if (cs_valid) begin
        q1_origin[r]  <= origin_in[r];
        q1_column0[r] <= reduce_rows(840'({column0_rows[8] | ROUNDING, column0_rows[7:0], shared}), 11);
        q1_column1[r] <= reduce_rows(840'({column1_rows[8] | ROUNDING, column1_rows[7:0], shared}), 11);
        q1_column2[r] <= rotation_in[r][2];
      end
    end

    // ROTATION ABOUT Z
    always_ff @(posedge clk) begin
      if (q1_valid) begin
        q2_origin[r]  <= q1_origin[r];
        q2_column0[r] <= final_add(q1_column0[r]);
        q2_column1[r] <= final_add(q1_column1[r]);
        q2_column2[r] <= q1_column2[r];
      end
    end

    // OFFSET PRODUCTS AND TWIST
    always_comb begin
      twisted[r][0] = q2_column0[r];
      case (twist)
        2'd0: begin
          twisted[r][1] = q2_column1[r];
          twisted[r][2] = q2_column2[r];
        end
        2'd1: begin
          twisted[r][1] = q2_column2[r];
          twisted[r][2] = -q2_column1[r];
        end
        2'd2: begin
          twisted[r][1] = -q2_column1[r];
          twisted[r][2] = -q2_column2[r];
        end
        default: begin
          twisted[r][1] = -q2_column2[r];
          twisted[r][2] = q2_column1[r];
        end
      endcase
    end

    // t + rnd14(x) equals rnd14(t * 16384 + x), so the origin joins the sum.
    logic [27:0][29:0] offset_rows;

    assign offset_rows = {{q2_origin[r], 14'd0} | ROUNDING,
                          booth_rows(widen(q2_column2[r]), offset_z, 1'b0, 1'b1),
                          booth_rows(widen(q2_column1[r]), offset_y, 1'b0, 1'b1),
                          booth_rows(widen(q2_column0[r]), offset_x, 1'b0, 1'b1)};

    always_ff @(posedge clk) begin
      if (q2_valid) begin
        q3_origin[r]   <= reduce_rows(offset_rows, 28);
        q3_rotation[r] <= twisted[r];
      end
    end

    // FRAME ORIGIN
    always_ff @(posedge clk) begin
      if (q3_valid) begin
        q0_rotation[r] <= q3_rotation[r];
        q0_pair[r]     <= widen(q3_rotation[r][0]) + widen(q3_rotation[r][1]);
        q0_origin[r]   <= final_add(q3_origin[r]);
      end
    end

  end

  // RING VALIDS
  always_ff @(posedge clk) begin
    if (reset) begin
      q1_valid  <= 1'b0;
      q2_valid  <= 1'b0;
      q3_valid  <= 1'b0;
      stop_held <= 1'b0;
      q3_retire <= 1'b0;
      q0_valid  <= 1'b0;
      q0_retire <= 1'b0;
    end else begin
      q1_valid  <= cs_valid;
      q2_valid  <= q1_valid;
      q3_valid  <= q2_valid;
      stop_held <= read_stop;
      q3_retire <= stop_held;
      q0_valid  <= q3_valid;
      q0_retire <= q3_retire;
    end
  end

  // FRAME OUT
  assign first_frame = q0_link == 3'd0;
  assign frame_staged = q0_valid;
  assign frame_valid  = q0_valid && !edge_cancelled(q0_tag[8:5]);
  assign frame_lane   = lane_e;
  assign frame_slot   = first_frame ? slot_next[lane_e] : slot_current[lane_e];
  assign frame_link   = q0_link;
  assign frame_tag    = q0_tag;
  assign frame_data   = {q0_origin, q0_rotation};

  // DROPPED POSES
  assign drop = q0_retire && !(context_delivered[lane_e] || (frame_valid && first_frame));

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_lane <= lane_e;
    drop_tag  <= q0_tag[8:5];
  end

  // EDGES IN THE ENGINE
  // A cancelled edge's tag must stay cancelled here until its last frame has
  // left the ring, so the collector holds the release until these clear.
  function automatic logic [15:0] edge_bit(input logic valid, input logic [3:0] edge_tag);
    edge_bit = {15'd0, valid} << edge_tag;
  endfunction

  always_comb begin
    busy_tags = edge_bit(read_valid, read_tag_held[8:5])
              | edge_bit(table_valid, table_tag[8:5])
              | edge_bit(cs_valid, cs_tag[8:5])
              | edge_bit(q1_valid, q1_tag[8:5])
              | edge_bit(q2_valid, q2_tag[8:5])
              | edge_bit(q3_valid, q3_tag[8:5])
              | edge_bit(q0_valid, q0_tag[8:5]);
    for (int l = 0; l < 4; l++) begin
      busy_tags = busy_tags
                | edge_bit(pending_valid[l], 4'(pending_tag[l] >> 5))
                | edge_bit(context_active[l], 4'(context_tag[l] >> 5));
    end
  end

  assign idle = !(|pending_valid) && !(|context_active) && !read_valid && !table_valid && !cs_valid
              && !q1_valid && !q2_valid && !q3_valid && !q0_valid && !drop_valid;

endmodule
