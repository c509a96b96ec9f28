module edge_validator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE DATA

  localparam int SETS = 6;
  localparam int WORLDS = 10;
  localparam int CASES = 128;
  localparam int BEATS = 2048;
  localparam int GRIDS = 5;
  localparam int CONFIG_WORDS = 1024;
  localparam longint NEVER = -1;
  localparam longint CANCEL_MARGIN = 40;

  localparam int SET_PLANAR = 0;
  localparam int SET_CONFLICT = 1;
  localparam int SET_ARM64 = 2;
  localparam int SET_ARM128 = 3;
  localparam int SET_SPECIAL = 4;
  localparam int SET_PLACED = 5;          // written by the bench, after the sets read from files

  localparam int WORLD_PLANAR = 0;
  localparam int WORLD_CONFLICT = 1;
  localparam int WORLD_ARM64 = 2;
  localparam int WORLD_ARM64_GRID_B = 3;
  localparam int WORLD_BIG_SPHERE = 4;
  localparam int WORLD_ARM128 = 5;
  localparam int WORLD_REACH = 6;
  localparam int WORLD_REACH_SHIFT = 7;
  localparam int WORLD_ARM64_GRID_C = 8;
  localparam int WORLD_PLACED = 9;

  localparam int GRID_A = 0;
  localparam int GRID_B = 1;
  localparam int GRID_C = 2;
  localparam int GRID_NOISE = 3;          // random distances made by the bench, so neighbouring voxels differ
  localparam int GRID_POCKET = 4;         // made by the bench: distance 0 in one cube of voxels, 255 elsewhere

  localparam int KIND_ANY = 0;
  localparam int KIND_FREE_FULL = 1;      // collision-free, 32 samples
  localparam int KIND_LAST_ONLY = 2;      // only sample 31 collides
  localparam int KIND_FIRST = 3;          // sample 0 collides
  localparam int KIND_MIDDLE = 4;         // neither end collides
  localparam int KIND_COLLIDING = 5;
  localparam int KIND_SHORT = 6;          // N of 0 to 4 or above 32
  localparam int KIND_SINGLE = 7;         // at most 4 samples, exactly one colliding
  localparam int KIND_ONE_SAMPLE = 8;
  localparam int KIND_FIRST_ONLY = 9;     // 32 samples, only sample 0 collides

  string set_names [SETS] = '{"planar", "conflict", "arm64", "arm128", "special", "placed"};
  string world_names [WORLDS] = '{"planar_a", "conflict_a", "arm64_a", "arm64_b", "arm64_big_a", "arm128_a",
                                  "reach_a", "reach_shift_a", "arm64_c", "placed"};
  int world_set [WORLDS] = '{SET_PLANAR, SET_CONFLICT, SET_ARM64, SET_ARM64, SET_ARM64, SET_ARM128, SET_SPECIAL,
                             SET_SPECIAL, SET_ARM64, SET_PLACED};

  logic [255:0] descriptors [SETS][CASES];
  logic [639:0] expected [WORLDS][CASES];    // result 63:0, collide mask 95:64, N 101:96, sample clearances 639:128
  int case_count [SETS];
  logic [127:0] grid_beats [GRIDS][BEATS];
  logic [31:0] sine_words [256];

  // REGISTER MAP

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EDGE_COUNT = 12'h008;
  localparam logic [11:0] RESULT_COUNT = 12'h00C;
  localparam logic [11:0] GRID_ORIGIN_X = 12'h010;
  localparam logic [11:0] GRID_ORIGIN_Y = 12'h014;
  localparam logic [11:0] GRID_ORIGIN_Z = 12'h018;
  localparam logic [11:0] BASE_X = 12'h020;
  localparam logic [11:0] BASE_Y = 12'h024;
  localparam logic [11:0] BASE_Z = 12'h028;
  localparam logic [11:0] LINK_OFFSET_XY_0 = 12'h040;
  localparam logic [11:0] LINK_OFFSET_Z_0 = 12'h044;
  localparam logic [11:0] LINK_OFFSET_Z_6 = 12'h0A4;
  localparam logic [11:0] LINK_SPHERES_0 = 12'h048;
  localparam logic [11:0] LINK_SPHERES_6 = 12'h0A8;
  localparam logic [11:0] SINE_BASE = 12'h400;
  localparam logic [11:0] SPHERE_BASE = 12'h800;

  localparam int BUSY = 0;
  localparam int GRID_VALID = 1;
  localparam int GRID_ERROR = 2;
  localparam int GRID_LOADING = 3;
  localparam int MODEL_ERROR = 4;

  // DUT

  logic         clk = 0;
  logic         system_clk = 0;       // the AXI4-Lite master's 500 MHz clock
  logic [19:0]  scan_noise = '0;      // scan inputs, don't-care with scan_en low
  logic         cfg_phase = 0;
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         test_mode = 0;

  logic         s_edge_tvalid = 0;
  logic         s_edge_tready;
  logic [255:0] s_edge_tdata = '0;

  logic         s_grid_tvalid = 0;
  logic         s_grid_tready;
  logic [127:0] s_grid_tdata = '0;
  logic         s_grid_tlast = 0;

  logic         m_result_tvalid;
  logic         m_result_tready = 0;
  logic [63:0]  m_result_tdata;

  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic [19:0]  scan_out;

  edge_validator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_phase       (cfg_phase),
    .s_edge_tvalid   (s_edge_tvalid),
    .s_edge_tready   (s_edge_tready),
    .s_edge_tdata    (s_edge_tdata),
    .s_grid_tvalid   (s_grid_tvalid),
    .s_grid_tready   (s_grid_tready),
    .s_grid_tdata    (s_grid_tdata),
    .s_grid_tlast    (s_grid_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (scan_noise),
    .scan_out        (scan_out)
  );

  // RUN STATE

  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  longint cycle = 0;
  realtime half_period = 0.5;
  realtime quarter_period = 0.25;
  event step_done;

  longint core_fall = 0;              // cycle in which rst_n fell, the power-up reset counts as cycle 0
  longint core_rise = NEVER;
  longint config_fall = 0;
  longint config_rise = NEVER;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", message, test_name, seed, cycle);
    $error("%s", message);
    if (failures >= 20)
      $fatal(1, "BENCH FAIL too many failures");
  endfunction

  function automatic bit in_reset_window(longint sample_cycle, longint fall, longint rise);
    return fall != NEVER && sample_cycle >= fall + 2 && (rise == NEVER || rise < fall || sample_cycle <= rise + 1);
  endfunction

  function automatic bit near_core_reset(longint sample_cycle);
    return sample_cycle >= core_fall && (core_rise == NEVER || core_rise < core_fall || sample_cycle <= core_rise + 2);
  endfunction

  // CLOCKS

  // SCAN INPUT NOISE
  // With scan_en low the scan inputs must not reach any register, so they toggle at random in every run but the
  // power windows' runs, where they stay low as in the chip.
  always @(negedge clk) begin
    if (test_name != "workload" && test_name != "idle_wake") begin
      scan_noise <= 20'($urandom);
    end
  end

  initial begin : CLOCK_GENERATOR
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    quarter_period = half_period / 2.0;
    fork
      forever #(half_period) clk = ~clk;

      // The system clock runs on its own delays and rises on every second core edge, from the second.
      begin
        #(3 * half_period);
        system_clk = 1;
        forever #(2 * half_period) system_clk = ~system_clk;
      end
    join_none
  end

  // SAMPLED OUTPUTS

  logic         edge_tready_s;
  logic         grid_tready_s;
  logic         result_tvalid_s;
  logic [63:0]  result_tdata_s;
  logic         awready_s;
  logic         wready_s;
  logic         bvalid_s;
  logic [1:0]   bresp_s;
  logic         arready_s;
  logic         rvalid_s;
  logic [31:0]  rdata_s;
  logic [1:0]   rresp_s;

  // Outputs are read three quarters into each core cycle, inputs change a quarter into it, so neither
  // races the design's gated clocks.
  always @(posedge clk) begin
    #(3 * quarter_period);
    edge_tready_s = s_edge_tready;
    grid_tready_s = s_grid_tready;
    result_tvalid_s = m_result_tvalid;
    result_tdata_s = m_result_tdata;
    awready_s = s_axil_awready;
    wready_s = s_axil_wready;
    bvalid_s = s_axil_bvalid;
    bresp_s = s_axil_bresp;
    arready_s = s_axil_arready;
    rvalid_s = s_axil_rvalid;
    rdata_s = s_axil_rdata;
    rresp_s = s_axil_rresp;
    check_outputs();
  end

  function automatic void check_outputs();
    if (cycle < 2)
      return;

    if ($isunknown({s_edge_tready, s_grid_tready, m_result_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid}))
      fail("unknown value on a control output");
    if (m_result_tvalid === 1'b1 && $isunknown(m_result_tdata))
      fail("unknown value on m_result_tdata while valid");
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
      fail("unknown value on s_axil_bresp while valid");
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
      fail("unknown value on s_axil_rdata while valid");

    if (in_reset_window(cycle, core_fall + 1, core_rise) && (s_edge_tready || s_grid_tready || m_result_tvalid))
      fail($sformatf("core port ready or valid high in the rst_n window (tready edge %b grid %b, result tvalid %b)",
                     s_edge_tready, s_grid_tready, m_result_tvalid));
    if (in_reset_window(cycle, config_fall + 2, config_rise)
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high in the cfg_rst_n window");

    // In test mode the resets skip their synchronizers. The core ports must close one edge after the pin falls,
    // and the AXI4-Lite outputs at the next cfg_clk edge after that.
    if (test_mode && !rst_n && cycle > core_fall && (s_edge_tready || s_grid_tready || m_result_tvalid))
      fail("core port ready or valid high in test mode after rst_n fell");
    if (test_mode && !cfg_rst_n && cycle > config_fall + 1
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high in test mode after cfg_rst_n fell");
  endfunction

  // WORLD BOOKKEEPING

  typedef struct {
    int set;
    int index;
    int worlds;               // one bit per world whose expected result is correct
    bit lossy;                // sent before a core reset, so its result may be lost
    longint lost_after;
    bit done;
  } sent_edge_t;

  sent_edge_t sent [int];
  bit outstanding [int];
  int current_worlds = 0;
  int grace_worlds = 0;
  longint grace_until = NEVER;

  // Edges transferred up to grace_until may take either side of a change of grid or configuration.
  function automatic void world_transition(int worlds, longint grace_end);
    foreach (outstanding[id])
      sent[id].worlds |= worlds;
    grace_worlds = current_worlds;
    grace_until = grace_end;
    current_worlds = worlds;
  endfunction

  function automatic void mark_lossy();
    foreach (sent[id]) begin
      if (!sent[id].done && !sent[id].lossy) begin
        sent[id].lossy = 1;
        sent[id].lost_after = core_fall + 2;
      end
    end
    outstanding.delete();
  endfunction

  // EDGE SOURCE

  typedef struct {
    int set;
    int index;
  } edge_item_t;

  edge_item_t edge_queue [$];
  edge_item_t edge_current;
  int edge_current_id;
  bit edge_presenting = 0;
  int edge_gap_percent = 0;
  int edge_id_base = 0;
  int edge_id_count = 0;
  int edges_accepted = 0;
  int edges_since_core_reset = 0;
  longint edge_tready_low_cycles = 0;

  function automatic int new_edge_id();
    edge_id_count++;
    return (edge_id_base + edge_id_count * 40503) & 32'hFFFF;
  endfunction

  function automatic void accept_edge(longint transfer_cycle);
    sent_edge_t record;
    record.set = edge_current.set;
    record.index = edge_current.index;
    record.worlds = transfer_cycle <= grace_until ? (grace_worlds | current_worlds) : current_worlds;
    record.lossy = core_fall != NEVER && transfer_cycle >= core_fall && transfer_cycle < core_fall + 3;
    record.lost_after = core_fall + 2;
    record.done = 0;
    if (sent.exists(edge_current_id))
      fail($sformatf("bench reused edge ID %h", edge_current_id));
    for (int world = 0; world < WORLDS; world++)
      if (record.worlds[world] && world_set[world] != record.set)
        fail($sformatf("bench sent an edge of set %s in world %s", set_names[record.set], world_names[world]));
    if (record.worlds == 0)
      fail("bench sent an edge with no world");
    sent[edge_current_id] = record;
    if (!record.lossy)
      outstanding[edge_current_id] = 1;
    edges_accepted++;
    if (transfer_cycle >= core_fall + 3)
      edges_since_core_reset++;
  endfunction

  function automatic void step_edges();
    if (s_edge_tvalid && edge_tready_s) begin
      accept_edge(cycle - 1);
      edge_presenting = 0;
    end
    edge_tready_low_cycles = edge_tready_s ? 0 : edge_tready_low_cycles + 1;

    if (!edge_presenting && edge_queue.size() > 0 && $urandom_range(99, 0) >= edge_gap_percent) begin
      edge_current = edge_queue.pop_front();
      edge_current_id = new_edge_id();
      s_edge_tdata = descriptors[edge_current.set][edge_current.index];
      s_edge_tdata[239:224] = edge_current_id[15:0];
      edge_presenting = 1;
    end
    if (!edge_presenting)
      for (int word = 0; word < 8; word++)
        s_edge_tdata[32 * word +: 32] = $urandom;
    s_edge_tvalid = edge_presenting;
  endfunction

  // GRID SOURCE

  typedef struct {
    int grid;
    int first_beat;
    int count;
    bit last_at_end;
    int gap_percent;
    int world;                // world of edges arriving after its first beat, or -1
  } grid_load_t;

  grid_load_t grid_queue [$];
  grid_load_t grid_current;
  bit grid_active = 0;
  bit grid_presenting = 0;
  int grid_position = 0;
  int grid_loads_started = 0;

  function automatic void step_grid();
    if (s_grid_tvalid && grid_tready_s) begin
      grid_position++;
      grid_presenting = 0;
      if (grid_position == grid_current.count)
        grid_active = 0;
    end

    if (!grid_active && grid_queue.size() > 0) begin
      grid_current = grid_queue.pop_front();
      grid_active = 1;
      grid_position = 0;
      grid_loads_started++;
    end

    if (grid_active && !grid_presenting && $urandom_range(99, 0) >= grid_current.gap_percent) begin
      s_grid_tdata = grid_beats[grid_current.grid][(grid_current.first_beat + grid_position) % BEATS];
      s_grid_tlast = grid_current.last_at_end && grid_position == grid_current.count - 1;
      grid_presenting = 1;
      if (grid_position == 0 && grid_current.world >= 0)
        world_transition(1 << grid_current.world, cycle);
    end
    if (!grid_presenting) begin
      for (int word = 0; word < 4; word++)
        s_grid_tdata[32 * word +: 32] = $urandom;
      s_grid_tlast = 1'($urandom_range(1, 0));
    end
    s_grid_tvalid = grid_presenting;
  endfunction

  // RESULT SINK

  int result_ready_percent = 100;
  bit result_hold = 0;
  int results_received = 0;
  int result_ids [$];                 // edge IDs in the order their results arrived
  int results_since_core_reset = 0;
  longint result_cycles [$];
  realtime result_times [$];
  bit result_waiting = 0;             // valid and not taken in the previous cycle
  logic [63:0] result_waiting_data;

  function automatic bit result_matches(logic [63:0] data, int world, int index, output string why);
    logic [639:0] entry;
    int count;
    int sample;
    entry = expected[world][index];
    count = int'(entry[101:96]);
    sample = int'(data[28:24]);
    why = "";
    if (data[23:18] != 0 || data[31:29] != 0 || data[63:48] != 0)
      why = "zero fields set";
    else if (data[17:16] != entry[17:16])
      why = $sformatf("verdict %0d, expected %0d", data[17:16], entry[17:16]);
    else if (entry[17:16] == 2'd1) begin
      if (sample >= count || !entry[64 + sample])
        why = $sformatf("sample %0d does not collide (colliding %h)", sample, entry[95:64]);
      else if (data[47:32] != entry[128 + 16 * sample +: 16])
        why = $sformatf("sample %0d clearance %0d, expected %0d", sample, $signed(data[47:32]),
                        $signed(entry[128 + 16 * sample +: 16]));
    end
    else if (data[28:24] != 0 || data[47:32] != entry[47:32])
      why = $sformatf("sample %0d clearance %0d, expected sample 0 clearance %0d", sample, $signed(data[47:32]),
                      $signed(entry[47:32]));
    return why == "";
  endfunction

  function automatic void check_result(logic [63:0] data, longint transfer_cycle);
    sent_edge_t record;
    int id;
    string why;
    string all_why;
    bit matched;
    id = int'(data[15:0]);
    if (!sent.exists(id)) begin
      fail($sformatf("result %h for edge ID %h, which was never sent", data, id));
      return;
    end
    if (sent[id].done) begin
      fail($sformatf("second result for edge ID %h", id));
      return;
    end
    if (sent[id].lossy && transfer_cycle > sent[id].lost_after)
      fail($sformatf("result for edge ID %h from before the core reset arrived after it", id));

    matched = 0;
    all_why = "";
    for (int world = 0; world < WORLDS; world++) begin
      if (sent[id].worlds[world]) begin
        if (result_matches(data, world, sent[id].index, why))
          matched = 1;
        else
          all_why = {all_why, " ", world_names[world], ": ", why};
      end
    end
    if (!matched) begin
      record = sent[id];
      fail($sformatf("edge ID %h (%s case %0d) result %h wrong:%s", id, set_names[record.set], record.index, data,
                     all_why));
    end

    sent[id].done = 1;
    outstanding.delete(id);
    results_received++;
    result_ids.push_back(id);
    if (transfer_cycle >= core_fall + 3)
      results_since_core_reset++;
    result_cycles.push_back(transfer_cycle);
    result_times.push_back($realtime);
  endfunction

  function automatic void step_results();
    bit taken;
    taken = m_result_tready && result_tvalid_s;
    if (result_waiting && !near_core_reset(cycle - 1)
        && (!result_tvalid_s || result_tdata_s != result_waiting_data))
      fail("m_result_tvalid or tdata changed before the result was taken");
    // Outputs are undefined until the power-up reset has passed its synchronizer, so a transfer in the first three
    // cycles is not a result.
    if (taken && cycle - 1 >= 3)
      check_result(result_tdata_s, cycle - 1);
    result_waiting = result_tvalid_s && !taken;
    result_waiting_data = result_tdata_s;

    m_result_tready = !result_hold && $urandom_range(99, 0) < result_ready_percent;
  endfunction

  // AXI4-LITE MASTER

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;                // 0 address and data together, 1 address first, 2 data first
    int world;                // world of edges arriving after the write is handed over, or -1
    int ticket;
  } axil_request_t;

  axil_request_t write_queue [$];
  axil_request_t write_current;
  bit write_active = 0;
  bit aw_pending = 0;
  bit w_pending = 0;
  bit write_handed = 0;
  int aw_delay = 0;
  int w_delay = 0;
  int write_tickets = 0;
  bit write_complete [int];
  longint write_started [int];
  longint write_responded [int];

  axil_request_t read_queue [$];
  axil_request_t read_current;
  bit read_active = 0;
  bit ar_pending = 0;
  int read_tickets = 0;
  logic [31:0] read_data [int];

  int axil_ready_percent = 100;
  logic [31:0] register_mirror [int];

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    if (!register_address(address))
      return;
    value = register_mirror.exists(int'(address)) ? register_mirror[int'(address)] : 32'd0;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobe[byte_index])
        value[8 * byte_index +: 8] = data[8 * byte_index +: 8];
    register_mirror[int'(address)] = value;
  endfunction

  function automatic bit register_address(logic [11:0] address);
    if (address == CONTROL || (address >= GRID_ORIGIN_X && address <= GRID_ORIGIN_Z && address[1:0] == 0))
      return 1;
    if (address >= BASE_X && address <= BASE_Z && address[1:0] == 0)
      return 1;
    return address >= 12'h040 && address < 12'h0B0 && address[3:0] <= 4'h8 && address[1:0] == 0;
  endfunction

  function automatic logic [31:0] register_field_mask(logic [11:0] address);
    if (address == CONTROL)
      return 32'h1;
    if (address < 12'h040)
      return 32'hFFFF;
    case (address[3:0])
      4'h0: return 32'hFFFF_FFFF;
      4'h4: return 32'h3_FFFF;
      default: return 32'hFF;
    endcase
  endfunction

  function automatic void axil_master_reset();
    write_queue.delete();
    read_queue.delete();
    write_active = 0;
    read_active = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endfunction

  function automatic void step_axil();
    bit write_waiting;
    bit read_waiting;
    write_waiting = write_active && write_handed;
    read_waiting = read_active && !ar_pending;

    // responses and protocol
    if (write_waiting && (awready_s || wready_s))
      fail("AWREADY or WREADY high while a write waits for its response");
    if (bvalid_s && !write_waiting && config_rise != NEVER && config_rise >= config_fall)
      fail("write response without a write");
    if (rvalid_s && !read_waiting && config_rise != NEVER && config_rise >= config_fall)
      fail("read data without a read");
    if (s_axil_bready && bvalid_s && write_waiting) begin
      if (bresp_s != 2'b00)
        fail($sformatf("write to %h answered %b", write_current.address, bresp_s));
      mirror_write(write_current.address, write_current.data, write_current.strobe);
      write_complete[write_current.ticket] = 1;
      write_responded[write_current.ticket] = cycle - 1;
      write_active = 0;
    end
    if (s_axil_rready && rvalid_s && read_waiting) begin
      if (rresp_s != 2'b00)
        fail($sformatf("read of %h answered %b", read_current.address, rresp_s));
      read_data[read_current.ticket] = rdata_s;
      read_active = 0;
    end

    // address and data handshakes
    if (s_axil_awvalid && awready_s)
      aw_pending = 0;
    if (s_axil_wvalid && wready_s)
      w_pending = 0;
    if (write_active && !write_handed && !aw_pending && !w_pending) begin
      write_handed = 1;
      if (write_current.world >= 0)
        world_transition(1 << write_current.world, cycle - 1);
    end
    if (s_axil_arvalid && arready_s)
      ar_pending = 0;

    // next requests
    if (!write_active && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_active = 1;
      write_handed = 0;
      aw_pending = 1;
      w_pending = 1;
      aw_delay = write_current.order == 2 ? $urandom_range(2, 1) : 0;
      w_delay = write_current.order == 1 ? $urandom_range(2, 1) : 0;
      write_started[write_current.ticket] = cycle;
    end
    else begin
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
    end
    if (!read_active && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      read_active = 1;
      ar_pending = 1;
    end

    s_axil_awvalid = write_active && aw_pending && aw_delay == 0;
    s_axil_awaddr = s_axil_awvalid ? write_current.address : 12'($urandom);
    s_axil_wvalid = write_active && w_pending && w_delay == 0;
    s_axil_wdata = s_axil_wvalid ? write_current.data : $urandom;
    s_axil_wstrb = s_axil_wvalid ? write_current.strobe : 4'($urandom);
    s_axil_bready = $urandom_range(99, 0) < axil_ready_percent;
    s_axil_arvalid = read_active && ar_pending;
    s_axil_araddr = s_axil_arvalid ? read_current.address : 12'($urandom);
    s_axil_rready = $urandom_range(99, 0) < axil_ready_percent;
  endfunction

  // CORE CYCLE

  always @(posedge clk) begin
    #(quarter_period);
    cycle++;
    step_edges();
    step_grid();
    step_results();
    if (system_clk)
      step_axil();
    cfg_phase = !system_clk;
    -> step_done;
  end

  // SCRIPT HELPERS

  typedef int index_list_t [$];

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  function automatic int axil_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                          int world = -1, int order = -1);
    axil_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order < 0 ? $urandom_range(2, 0) : order;
    request.world = world;
    request.ticket = ++write_tickets;
    write_queue.push_back(request);
    return request.ticket;
  endfunction

  task automatic axil_write_wait(int ticket, int limit = 4000);
    int waited;
    waited = 0;
    while (!write_complete.exists(ticket)) begin
      @(step_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no write response after %0d cycles (write %0d)", limit, ticket));
        return;
      end
    end
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int world = -1);
    axil_write_wait(axil_write_start(address, data, strobe, world));
  endtask

  function automatic int axil_read_start(logic [11:0] address);
    axil_request_t request;
    request.address = address;
    request.ticket = ++read_tickets;
    read_queue.push_back(request);
    return request.ticket;
  endfunction

  task automatic axil_read_wait(int ticket, output logic [31:0] data);
    int waited;
    waited = 0;
    data = 'x;
    while (!read_data.exists(ticket)) begin
      @(step_done);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no read data after 2000 cycles (read %0d)", ticket));
        return;
      end
    end
    data = read_data[ticket];
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    axil_read_wait(axil_read_start(address), data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic expect_mirror(logic [11:0] address);
    logic [31:0] value;
    value = register_mirror.exists(int'(address)) ? register_mirror[int'(address)] : 32'd0;
    expect_register(address, value, register_field_mask(address));
  endtask

  task automatic expect_status(int bit_index, bit value);
    logic [31:0] data;
    axil_read(STATUS, data);
    if (data[bit_index] !== value)
      fail($sformatf("STATUS %h: bit %0d is not %b", data, bit_index, value));
  endtask

  task automatic write_sine();
    for (int k = 0; k < 256; k++)
      axil_write(SINE_BASE + 12'(4 * k), sine_words[k]);
  endtask

  task automatic write_config(string name);
    logic [47:0] words [CONFIG_WORDS];
    foreach (words[i])
      words[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, words);
    if (words[0][47:44] == 0)
      fail($sformatf("configuration file %s is empty", name));
    for (int i = 0; i < CONFIG_WORDS && words[i][47:44] != 0; i++)
      axil_write(words[i][43:32], words[i][31:0], words[i][47:44]);
  endtask

  function automatic int update_write_start(string name, int world);
    logic [47:0] words [CONFIG_WORDS];
    foreach (words[i])
      words[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, words);
    if (words[0][47:44] == 0 || words[1][47:44] != 0)
      fail($sformatf("update file %s must hold exactly one write", name));
    return axil_write_start(words[0][43:32], words[0][31:0], words[0][47:44], world);
  endfunction

  task automatic write_config_marked(string name, int world);
    axil_write_wait(update_write_start(name, world));
  endtask

  // Link 6 frames only its own spheres, so a further twist of its frame, with each sphere's (y, z) turned back
  // by as many quarter turns, leaves every sphere where it was. Only the bytes of y and z are written.
  task automatic twist_last_link(string name, int turns);
    logic [47:0] words [CONFIG_WORDS];
    logic [11:0] address;
    logic [31:0] offset_z;
    logic [7:0] link_spheres [7];
    logic [31:0] sphere_words [256];
    int first;
    logic signed [15:0] y;
    logic signed [15:0] z;
    logic signed [15:0] turned;
    foreach (words[i])
      words[i] = '0;
    foreach (sphere_words[i])
      sphere_words[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, words);
    offset_z = 0;
    for (int link = 0; link < 7; link++)
      link_spheres[link] = 0;
    for (int i = 0; i < CONFIG_WORDS && words[i][47:44] != 0; i++) begin
      address = words[i][43:32];
      if (address == LINK_OFFSET_Z_6)
        offset_z = words[i][31:0];
      else if (address >= LINK_SPHERES_0 && address <= LINK_SPHERES_6 && address[3:0] == 4'h8)
        link_spheres[(address - LINK_SPHERES_0) >> 4] = words[i][7:0];
      else if (address >= SPHERE_BASE)
        sphere_words[(address - SPHERE_BASE) >> 2] = words[i][31:0];
    end
    first = 0;
    for (int link = 0; link < 6; link++)
      first += link_spheres[link];
    if (link_spheres[6] == 0)
      fail($sformatf("configuration %s has no spheres on link 6", name));

    for (int sphere = first; sphere < first + link_spheres[6]; sphere++) begin
      y = sphere_words[2 * sphere][31:16];
      z = sphere_words[2 * sphere + 1][15:0];
      if (y == -16'sd32768 || z == -16'sd32768)
        fail($sformatf("sphere %0d of %s cannot be turned", sphere, name));
      for (int turn = 0; turn < turns; turn++) begin
        turned = -y;
        y = z;
        z = turned;
      end
      axil_write(SPHERE_BASE + 12'(8 * sphere), {y, 16'($urandom)}, 4'b1100);
      axil_write(SPHERE_BASE + 12'(8 * sphere + 4), {16'($urandom), z}, 4'b0011);
    end
    offset_z[17:16] = offset_z[17:16] + 2'(turns);
    axil_write(LINK_OFFSET_Z_6, offset_z);
  endtask

  // SPHERES PLACED BY THE ZERO POSE
  // With every joint angle at zero each rotation is the identity, and with the base and every link offset at zero
  // each frame origin is zero, so a sphere's centre is exactly its stored (x, y, z). The bench then finds the
  // clearance itself, from the grid and the interpolation of the specification.

  function automatic int grid_distance(int grid, int x, int y, int z);
    logic [127:0] beat;
    beat = grid_beats[grid][64 * z + 2 * y + x / 16];
    return int'(beat[8 * (x % 16) +: 8]);
  endfunction

  function automatic int sphere_distance(int grid, int centre [3], int origin [3]);
    int index [3];
    int fraction [3];
    int offset;
    int e [2][2];
    int h [2];
    int near;
    int far;
    for (int axis = 0; axis < 3; axis++) begin
      offset = centre[axis] - origin[axis];
      offset = offset < 0 ? 0 : offset > 7935 ? 7935 : offset;
      index[axis] = offset >> 8;
      fraction[axis] = offset & 255;
    end
    for (int dy = 0; dy < 2; dy++) begin
      for (int dz = 0; dz < 2; dz++) begin
        near = grid_distance(grid, index[0], index[1] + dy, index[2] + dz);
        far = grid_distance(grid, index[0] + 1, index[1] + dy, index[2] + dz);
        e[dy][dz] = 256 * near + (far - near) * fraction[0];
      end
    end
    for (int dz = 0; dz < 2; dz++)
      h[dz] = (256 * e[0][dz] + (e[1][dz] - e[0][dz]) * fraction[1]) >>> 8;
    return ((256 * h[0] + (h[1] - h[0]) * fraction[2]) >>> 8) >> 4;
  endfunction

  task automatic clear_frames();
    for (int link = 0; link < 7; link++) begin
      axil_write(LINK_OFFSET_XY_0 + 12'(16 * link), 0);
      axil_write(LINK_OFFSET_Z_0 + 12'(16 * link), 0);
      axil_write(LINK_SPHERES_0 + 12'(16 * link), 0);
    end
    axil_write(BASE_X, 0);
    axil_write(BASE_Y, 0);
    axil_write(BASE_Z, 0);
  endtask

  // One sphere on one link, checked alone, so its clearance is the result.
  task automatic placed_sphere(int index, int link, int centre [3], int radius, int origin [3]);
    int clearance;
    logic [639:0] entry;
    axil_write(GRID_ORIGIN_X, 32'(origin[0]) & 32'hFFFF);
    axil_write(GRID_ORIGIN_Y, 32'(origin[1]) & 32'hFFFF);
    axil_write(GRID_ORIGIN_Z, 32'(origin[2]) & 32'hFFFF);
    axil_write(SPHERE_BASE, {16'(centre[1]), 16'(centre[0])});
    axil_write(SPHERE_BASE + 12'h4, {1'b0, 15'(radius), 16'(centre[2])});
    for (int other = 0; other < 7; other++)
      axil_write(LINK_SPHERES_0 + 12'(16 * other), other == link ? 1 : 0);
    world_transition(1 << WORLD_PLACED, cycle);

    clearance = sphere_distance(GRID_NOISE, centre, origin) - radius;
    entry = '0;
    entry[17:16] = clearance < 0 ? 2'd1 : 2'd0;
    entry[47:32] = 16'(clearance);
    entry[64] = clearance < 0;
    entry[101:96] = 6'd1;
    entry[143:128] = 16'(clearance);
    expected[WORLD_PLACED][index] = entry;
    send(SET_PLACED, index);
    wait_results(2000);
  endtask

  // SPHERES PLACED BY A TURNED POSE
  // The bench forms the link frames itself, from the kinematics of the specification and the sine table,
  // and keeps its own copy of the arm, the sphere model and the grid origin that it writes.

  typedef struct {
    int rotation [3][3];
    int origin [3];
  } frame_t;

  int arm_base [3];
  int arm_offset [7][3];
  int arm_twist [7];
  int arm_count [7];
  int model_centre [128][3];
  int model_radius [128];
  int placed_origin [3];
  int placed_grid = GRID_NOISE;
  int placed_next = 0;

  function automatic int wrap16(longint value);
    logic signed [15:0] low;
    low = value[15:0];
    return int'(low);
  endfunction

  function automatic longint rnd14(longint value);
    return (value + 8192) >>> 14;
  endfunction

  function automatic void sine_cosine(int angle, output int sine, output int cosine);
    int n;
    int table_sine;
    int table_cosine;
    n = (((angle & 'hFFFF) + 32) >> 6) & 1023;
    table_sine = int'($signed(sine_words[n & 255][31:16]));
    table_cosine = int'($signed(sine_words[n & 255][15:0]));
    case (n >> 8)
      0: begin
        sine = table_sine;
        cosine = table_cosine;
      end
      1: begin
        sine = table_cosine;
        cosine = wrap16(-table_sine);
      end
      2: begin
        sine = wrap16(-table_sine);
        cosine = wrap16(-table_cosine);
      end
      default: begin
        sine = wrap16(-table_cosine);
        cosine = table_sine;
      end
    endcase
  endfunction

  function automatic void link_frames(int angles [7], output frame_t frames [7]);
    int rotation [3][3];
    int turned [3][3];
    int origin [3];
    int sine;
    int cosine;
    int column;
    longint sum;
    rotation = '{'{16384, 0, 0}, '{0, 16384, 0}, '{0, 0, 16384}};
    origin = arm_base;
    for (int link = 0; link < 7; link++) begin
      sine_cosine(angles[link], sine, cosine);
      for (int r = 0; r < 3; r++) begin
        turned[r][0] = wrap16(rnd14(longint'(rotation[r][0]) * cosine + longint'(rotation[r][1]) * sine));
        turned[r][1] = wrap16(rnd14(longint'(rotation[r][1]) * cosine - longint'(rotation[r][0]) * sine));
        turned[r][2] = rotation[r][2];
      end
      for (int r = 0; r < 3; r++) begin
        sum = 0;
        for (int c = 0; c < 3; c++)
          sum += longint'(turned[r][c]) * arm_offset[link][c];
        origin[r] = wrap16(origin[r] + rnd14(sum));
      end
      for (int r = 0; r < 3; r++) begin
        column = turned[r][1];
        case (arm_twist[link])
          1: begin
            turned[r][1] = turned[r][2];
            turned[r][2] = wrap16(-column);
          end
          2: begin
            turned[r][1] = wrap16(-column);
            turned[r][2] = wrap16(-turned[r][2]);
          end
          3: begin
            turned[r][1] = wrap16(-turned[r][2]);
            turned[r][2] = column;
          end
          default: ;
        endcase
      end
      rotation = turned;
      frames[link].rotation = rotation;
      frames[link].origin = origin;
    end
  endfunction

  function automatic longint row_sum(frame_t frame, int row, int centre [3]);
    longint sum;
    sum = 0;
    for (int c = 0; c < 3; c++)
      sum += longint'(frame.rotation[row][c]) * centre[c];
    return sum;
  endfunction

  function automatic void place(frame_t frame, int centre [3], output int world [3]);
    for (int r = 0; r < 3; r++)
      world[r] = wrap16(frame.origin[r] + rnd14(row_sum(frame, r, centre)));
  endfunction

  function automatic bit inside_grid(int world [3]);
    for (int axis = 0; axis < 3; axis++)
      if (world[axis] - placed_origin[axis] < 0 || world[axis] - placed_origin[axis] > 7935)
        return 0;
    return 1;
  endfunction

  // Expected result of a one-sample edge at these angles: the first negative clearance in sphere order, or
  // the least clearance.
  function automatic logic [639:0] placed_entry(int angles [7]);
    frame_t frames [7];
    logic [639:0] entry;
    int world [3];
    int sphere;
    int clearance;
    int least;
    bit collided;
    link_frames(angles, frames);
    least = 32767;
    collided = 0;
    sphere = 0;
    for (int link = 0; link < 7; link++) begin
      for (int k = 0; k < arm_count[link]; k++) begin
        place(frames[link], model_centre[sphere], world);
        clearance = sphere_distance(placed_grid, world, placed_origin) - model_radius[sphere];
        if (clearance < 0 && !collided) begin
          collided = 1;
          least = clearance;
        end
        else if (!collided && clearance < least)
          least = clearance;
        sphere++;
      end
    end
    entry = '0;
    entry[17:16] = {1'b0, collided};
    entry[47:32] = 16'(least);
    entry[64] = collided;
    entry[101:96] = 6'd1;
    entry[143:128] = 16'(least);
    return entry;
  endfunction

  task automatic write_arm();
    axil_write(BASE_X, 32'(arm_base[0]) & 32'hFFFF);
    axil_write(BASE_Y, 32'(arm_base[1]) & 32'hFFFF);
    axil_write(BASE_Z, 32'(arm_base[2]) & 32'hFFFF);
    for (int link = 0; link < 7; link++) begin
      axil_write(LINK_OFFSET_XY_0 + 12'(16 * link), {16'(arm_offset[link][1]), 16'(arm_offset[link][0])});
      axil_write(LINK_OFFSET_Z_0 + 12'(16 * link), {14'd0, 2'(arm_twist[link]), 16'(arm_offset[link][2])});
      axil_write(LINK_SPHERES_0 + 12'(16 * link), arm_count[link]);
    end
    axil_write(GRID_ORIGIN_X, 32'(placed_origin[0]) & 32'hFFFF);
    axil_write(GRID_ORIGIN_Y, 32'(placed_origin[1]) & 32'hFFFF);
    axil_write(GRID_ORIGIN_Z, 32'(placed_origin[2]) & 32'hFFFF);
  endtask

  task automatic write_model_sphere(int index, int centre [3], int radius);
    model_centre[index] = centre;
    model_radius[index] = radius;
    axil_write(SPHERE_BASE + 12'(8 * index), {16'(centre[1]), 16'(centre[0])});
    axil_write(SPHERE_BASE + 12'(8 * index + 4), {1'b0, 15'(radius), 16'(centre[2])});
  endtask

  // Edge at these angles. A one-sample edge gets random end angles, since sample 0 lies at the start, and a
  // longer one ends where it starts, so every sample is the same pose.
  function automatic int send_turned(int angles [7], int count = 1);
    logic [639:0] entry;
    int index;
    index = placed_next;
    placed_next = (placed_next + 1) % CASES;
    descriptors[SET_PLACED][index] = '0;
    for (int joint = 0; joint < 7; joint++) begin
      descriptors[SET_PLACED][index][16 * joint +: 16] = 16'(angles[joint]);
      descriptors[SET_PLACED][index][112 + 16 * joint +: 16] = count == 1 ? 16'($urandom) : 16'(angles[joint]);
    end
    descriptors[SET_PLACED][index][245:240] = 6'(count);
    entry = placed_entry(angles);
    for (int sample = 1; sample < count; sample++) begin
      entry[64 + sample] = entry[64];
      entry[128 + 16 * sample +: 16] = entry[143:128];
    end
    entry[101:96] = 6'(count);
    expected[WORLD_PLACED][index] = entry;
    send(SET_PLACED, index);
    return index;
  endfunction

  // Moves a centre by at most 20 LU on each axis until one row's sum R c lands on the given residue
  // modulo 2^14. The search is one loop with a bound held in a variable, so that no simulator unrolls it.
  int boundary_span = 41;

  function automatic bit boundary_centre(frame_t frame, int row, int residue, inout int centre [3]);
    int trial [3];
    for (int step = 0; step < boundary_span * boundary_span * boundary_span; step++) begin
      trial[0] = centre[0] + step % boundary_span - boundary_span / 2;
      trial[1] = centre[1] + (step / boundary_span) % boundary_span - boundary_span / 2;
      trial[2] = centre[2] + step / (boundary_span * boundary_span) - boundary_span / 2;
      if ((row_sum(frame, row, trial) & 16383) == residue) begin
        centre = trial;
        return 1;
      end
    end
    return 0;
  endfunction

  // Each edge turns the arm to random angles, and the one sphere, on link 6, is moved so that the sum R c
  // of one row lies exactly on a rounding boundary of rnd14 (residue 8192) or one below it. An error of
  // any size in that sum, down from the boundary or up from below it, then moves the centre by 1 LU. The
  // random grid is checked to turn that move into another clearance.
  task automatic boundary_spheres(int count);
    int angles [7];
    frame_t frames [7];
    int target [3];
    int centre [3];
    int world [3];
    int moved [3];
    int row;
    int side;
    int tries;
    bit found;
    longint sum;

    for (int axis = 0; axis < 3; axis++) begin
      arm_base[axis] = $urandom_range(1000, 0) - 500;
      placed_origin[axis] = -3968;
    end
    for (int link = 0; link < 7; link++) begin
      for (int axis = 0; axis < 3; axis++)
        arm_offset[link][axis] = $urandom_range(400, 0) - 200;
      arm_twist[link] = $urandom_range(3, 0);
      arm_count[link] = link == 6 ? 1 : 0;
    end
    placed_grid = GRID_NOISE;
    write_arm();

    for (int i = 0; i < count; i++) begin
      row = i % 3;
      side = (i / 3) % 2;
      found = 0;
      tries = 0;
      while (!found) begin
        if (++tries > 1000) begin
          fail("no sphere found on a rounding boundary");
          return;
        end
        for (int joint = 0; joint < 7; joint++)
          angles[joint] = $urandom_range(65535, 0);
        link_frames(angles, frames);

        // the centre that brings the sphere near a random point of the grid, by the transposed rotation
        for (int axis = 0; axis < 3; axis++)
          target[axis] = placed_origin[axis] + $urandom_range(7423, 512);
        for (int c = 0; c < 3; c++) begin
          sum = 0;
          for (int r = 0; r < 3; r++)
            sum += longint'(frames[6].rotation[r][c]) * (target[r] - frames[6].origin[r]);
          centre[c] = int'(sum >>> 14);
        end

        found = boundary_centre(frames[6], row, side ? 8191 : 8192, centre);
        if (found) begin
          place(frames[6], centre, world);
          moved = world;
          moved[row] += side ? 1 : -1;
          found = inside_grid(world) && inside_grid(moved)
                  && sphere_distance(placed_grid, world, placed_origin)
                     != sphere_distance(placed_grid, moved, placed_origin);
        end
      end

      write_model_sphere(0, centre, $urandom_range(4000, 0));
      world_transition(1 << WORLD_PLACED, cycle);
      void'(send_turned(angles));
      wait_results(2000);
    end
  endtask

  // POCKET GRID
  // Every link carries three spheres of radius 1000, 2048 LU from its axis, at 0, -1 and -2 quarter turns
  // about z. Link offsets and base are zero, so quarter-turn angles place the spheres exactly, and a sphere
  // collides only where the links' angles add up to turn it onto +x, into the pocket.

  localparam int POCKET_RADIUS = 1000;

  // Edges in each pass of the last collision step. The bound is held in a variable, so that no simulator unrolls the
  // loop and copies the bench's kinematics into every call.
  int burst_size = 8;

  task automatic pocket_arm();
    int centre [3];
    int x;
    int y;
    int z;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int k = 0; k < 16; k++) begin
        x = 16 * (beat % 2) + k;
        y = (beat >> 1) % 32;
        z = beat >> 6;
        grid_beats[GRID_POCKET][beat][8 * k +: 8] = (x >= 22 && x <= 27 && y >= 14 && y <= 19 && z >= 14 && z <= 19)
                                                    ? 8'd0 : 8'd255;
      end
    end
    load_grid(GRID_POCKET, 0, BEATS, 1, 0, WORLD_PLACED);
    wait_grid();

    for (int axis = 0; axis < 3; axis++) begin
      arm_base[axis] = 0;
      placed_origin[axis] = -4096;
    end
    for (int link = 0; link < 7; link++) begin
      arm_offset[link] = '{0, 0, 0};
      arm_twist[link] = 0;
      arm_count[link] = 3;
    end
    placed_grid = GRID_POCKET;
    write_arm();
    for (int sphere = 0; sphere < 21; sphere++) begin
      case (sphere % 3)
        0: centre = '{2048, 0, 0};
        1: centre = '{0, -2048, 0};
        default: centre = '{-2048, 0, 0};
      endcase
      write_model_sphere(sphere, centre, POCKET_RADIUS);
    end
    world_transition(1 << WORLD_PLACED, cycle);
  endtask

  // Angles whose first colliding sphere is sphere k of the given link, or none for a link of 7. The links
  // before it add up to three quarter turns, which leaves each of their spheres off +x.
  function automatic void pocket_angles(int link, int k, output int angles [7]);
    for (int joint = 0; joint < 7; joint++)
      angles[joint] = 0;
    angles[0] = 3 * 16384;
    if (link == 0)
      angles[0] = k * 16384;
    else if (link < 7)
      angles[link] = ((k + 1) % 4) * 16384;
  endfunction

  task automatic load_grid(int grid, int first_beat = 0, int count = BEATS, bit last_at_end = 1, int gap_percent = 0,
                           int world = -1);
    grid_load_t load;
    load.grid = grid;
    load.first_beat = first_beat;
    load.count = count;
    load.last_at_end = last_at_end;
    load.gap_percent = gap_percent;
    load.world = world;
    grid_queue.push_back(load);
  endtask

  task automatic wait_grid(int limit = 20000);
    int waited;
    waited = 0;
    while (grid_active || grid_queue.size() > 0) begin
      @(step_done);
      waited++;
      if (waited > limit) begin
        fail("grid load not taken");
        return;
      end
    end
  endtask

  function automatic bit is_kind(int world, int index, int kind);
    logic [639:0] entry;
    int count;
    logic [31:0] mask;
    entry = expected[world][index];
    count = int'(entry[101:96]);
    mask = entry[95:64];
    case (kind)
      KIND_FREE_FULL: return entry[17:16] == 0 && count == 32;
      KIND_LAST_ONLY: return count == 32 && mask == 32'h8000_0000;
      KIND_FIRST: return entry[17:16] == 1 && mask[0];
      KIND_MIDDLE: return entry[17:16] == 1 && !mask[0] && !mask[count - 1];
      KIND_COLLIDING: return entry[17:16] == 1;
      KIND_SHORT: return count <= 4 || count > 32;
      KIND_SINGLE: return entry[17:16] == 1 && count <= 4 && $countones(mask) == 1;
      KIND_ONE_SAMPLE: return count == 1;
      KIND_FIRST_ONLY: return count == 32 && mask == 32'h1;
      default: return 1;
    endcase
  endfunction

  function automatic index_list_t select(int world, int kind, bit shuffle = 1);
    index_list_t list;
    int other;
    int swap;
    for (int i = 0; i < case_count[world_set[world]]; i++)
      if (is_kind(world, i, kind))
        list.push_back(i);
    if (list.size() == 0)
      fail($sformatf("no case of kind %0d in world %s", kind, world_names[world]));
    if (shuffle) begin
      for (int i = list.size() - 1; i > 0; i--) begin
        other = $urandom_range(i, 0);
        swap = list[i];
        list[i] = list[other];
        list[other] = swap;
      end
    end
    return list;
  endfunction

  function automatic int one_sample_twin(int set, int index);
    for (int i = 0; i < case_count[set]; i++)
      if (descriptors[set][i][245:240] == 1 && descriptors[set][i][111:0] == descriptors[set][index][111:0])
        return i;
    fail($sformatf("no one-sample twin for %s case %0d", set_names[set], index));
    return index;
  endfunction

  task automatic timed_edge(int set, int index, output longint latency);
    longint start;
    start = cycle;
    send(set, index);
    wait_results(4000);
    latency = cycle - start;
  endtask

  function automatic void send(int set, int index);
    edge_item_t item;
    item.set = set;
    item.index = index;
    edge_queue.push_back(item);
  endfunction

  function automatic void send_list(int set, index_list_t list, int count = -1);
    int total;
    total = count < 0 ? list.size() : count;
    for (int i = 0; i < total; i++)
      send(set, list[i % list.size()]);
  endfunction

  function automatic bit edges_settled();
    return edge_queue.size() == 0 && !edge_presenting && outstanding.size() == 0;
  endfunction

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (!edges_settled()) begin
      @(step_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d edges without a result and %0d not taken after %0d cycles", outstanding.size(),
                       edge_queue.size() + edge_presenting, limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit);
    int waited;
    waited = 0;
    while (edges_accepted < count) begin
      @(step_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d edges taken after %0d cycles", edges_accepted, count, limit));
        return;
      end
    end
  endtask

  task automatic expect_no_results(int count);
    int received;
    received = results_received;
    wait_cycles(count);
    if (results_received != received || result_tvalid_s)
      fail("a held edge gave a result");
  endtask

  task automatic pulse_resets(bit core, bit config_name, int length, int world_after = -1, int test_cycles = 0);
    test_mode = test_cycles > 0;
    if (core) begin
      rst_n = 0;
      core_fall = cycle;
      core_rise = NEVER;
      mark_lossy();
      edges_since_core_reset = 0;
      results_since_core_reset = 0;
      if (register_mirror.exists(int'(CONTROL)))
        register_mirror[int'(CONTROL)] = 0;
    end
    if (config_name) begin
      cfg_rst_n = 0;
      config_fall = cycle;
      config_rise = NEVER;
      axil_master_reset();
      register_mirror.delete();
      if (world_after >= 0)
        world_transition(1 << world_after, cycle + 2);
    end
    // Test mode ends with the pins still low, so the synchronized resets take over without a gap.
    wait_cycles(test_cycles);
    test_mode = 0;
    wait_cycles(length - test_cycles);
    if (core) begin
      rst_n = 1;
      core_rise = cycle;
    end
    if (config_name) begin
      cfg_rst_n = 1;
      config_rise = cycle;
    end
  endtask

  task automatic wait_system_edge();
    do
      @(step_done);
    while (!system_clk);
  endtask

  task automatic setup(string config_name, int grid, int world, int grid_gap = 0, int reset_length = 20);
    current_worlds = 1 << world;
    wait_cycles(reset_length);
    rst_n = 1;
    cfg_rst_n = 1;
    core_rise = cycle;
    config_rise = cycle;
    load_grid(grid, 0, BEATS, 1, grid_gap);
    write_sine();
    write_config(config_name);
    wait_grid();
    expect_status(GRID_VALID, 1);
    axil_write(CONTROL, 1);
  endtask

  task automatic reconfigure(string config_name, int grid, string update = "", bit load = 1);
    if (load)
      load_grid(grid);
    write_sine();
    write_config(config_name);
    if (update != "")
      write_config(update);
    wait_grid();
    axil_write(CONTROL, 1);
  endtask

  task automatic report_rate(string name, int skip_first, int skip_last, int poses_per_result, real limit = 0.0);
    int first;
    int last;
    real rate;
    first = skip_first;
    last = result_cycles.size() - 1 - skip_last;
    if (last <= first) begin
      fail($sformatf("too few results (%0d) to measure %s", result_cycles.size(), name));
      return;
    end
    rate = real'(result_cycles[last] - result_cycles[first]) / real'((last - first) * poses_per_result);
    $display("FIGURE %s %0.3f", name, rate);
    $display("FIGURE %s_start_ns %0.1f", name, result_times[first]);
    $display("FIGURE %s_end_ns %0.1f", name, result_times[last]);
    if (limit > 0.0 && rate > limit)
      fail($sformatf("%s is %0.3f cycles a pose, more than %0.1f", name, rate, limit));
  endtask

  // RUNS

  task automatic run_workload();
    setup("config_planar", GRID_A, WORLD_PLANAR);
    result_cycles.delete();
    result_times.delete();
    send_list(SET_PLANAR, select(WORLD_PLANAR, KIND_FREE_FULL));
    wait_results(40000);
    report_rate("cycles_per_pose", 8, 4, 32);
  endtask

  task automatic run_conflicts();
    setup("config_conflict", GRID_A, WORLD_CONFLICT);
    result_cycles.delete();
    result_times.delete();
    send_list(SET_CONFLICT, select(WORLD_CONFLICT, KIND_FREE_FULL));
    wait_results(40000);
    // Each conflict holds the later lookup for exactly one cycle, so every lane grants one lookup a cycle at either
    // setting of SPHERES_PER_CYCLE: 64 cycles a pose in each of four lanes.
    report_rate("conflict_cycles_per_pose", 3, 2, 32, 16.0);
    send_list(SET_CONFLICT, select(WORLD_CONFLICT, KIND_COLLIDING));
    wait_results(20000);
  endtask

  task automatic run_model128();
    setup("config_arm128", GRID_A, WORLD_ARM128);
    send_list(SET_ARM128, select(WORLD_ARM128, KIND_ANY));
    wait_results(40000);
  endtask

  task automatic run_collisions();
    index_list_t last_only;
    index_list_t first;
    index_list_t middle;
    index_list_t free_full;
    index_list_t single;
    index_list_t first_only;
    index_list_t any;
    int index;
    longint alone;
    longint cancelled;
    int leading [7];
    int trailing [7];
    int ahead_samples [3] = '{1, 2, 4};
    int leading_samples [3] = '{1, 4, 5};
    int axis_centre [3] = '{0, 0, 0};
    int quarter_centre [3] = '{0, 2048, 0};
    int last_sphere [7];
    int first_sphere [7];
    int filler [7];
    int burst [4][8];
    int position [8];
    int first_result;
    bit together;
    bit landed;
    setup("config_arm64", GRID_A, WORLD_ARM64);
    first_only = select(WORLD_ARM64, KIND_FIRST_ONLY);
    last_only = select(WORLD_ARM64, KIND_LAST_ONLY);
    first = select(WORLD_ARM64, KIND_FIRST);
    middle = select(WORLD_ARM64, KIND_MIDDLE);
    free_full = select(WORLD_ARM64, KIND_FREE_FULL);
    single = select(WORLD_ARM64, KIND_SINGLE);

    // a collision on an edge's last pose, with the next edges' poses behind it
    for (int i = 0; i < 4; i++) begin
      send(SET_ARM64, last_only[i % last_only.size()]);
      send(SET_ARM64, free_full[i]);
      send(SET_ARM64, first[i % first.size()]);
      send(SET_ARM64, middle[i % middle.size()]);
      send(SET_ARM64, single[i % single.size()]);
      send(SET_ARM64, free_full[i + 4]);
    end
    wait_results(30000);

    // one-sample edges fill every pose slot of every lane, so all 16 tags are in flight together
    send_list(SET_ARM64, select(WORLD_ARM64, KIND_ONE_SAMPLE), 48);
    wait_results(20000);

    // One edge at a time, so tags and lanes come round again after cancels. An edge whose only colliding
    // sample is its first must finish about as soon as that sample alone, because the other lanes stop its
    // poses within seven cycles. The margin covers the engine interleaving four poses instead of one; a
    // lane that misses the cancel runs on for at least one more pose of 32 cycles.
    for (int i = 0; i < 20; i++) begin
      index = first_only[i % first_only.size()];
      timed_edge(SET_ARM64, one_sample_twin(SET_ARM64, index), alone);
      wait_cycles(10 + $urandom_range(30, 0));
      timed_edge(SET_ARM64, index, cancelled);
      if (cancelled > alone + CANCEL_MARGIN)
        fail($sformatf("edge colliding at sample 0 took %0d cycles, its first sample alone %0d", cancelled, alone));
      wait_cycles(10 + $urandom_range(30, 0));
      send(SET_ARM64, i % 2 == 0 ? first[i % first.size()] : single[i % single.size()]);
      wait_results(3000);
      wait_cycles(10 + $urandom_range(30, 0));
    end

    // sphere 0 collides in every pose, so the lanes collide within a few cycles of each other
    write_config_marked("update_big_sphere", WORLD_BIG_SPHERE);
    any = select(WORLD_BIG_SPHERE, KIND_ANY);
    send_list(SET_ARM64, any, 40);
    wait_results(20000);
    write_config_marked("update_normal_sphere", WORLD_ARM64);
    send_list(SET_ARM64, select(WORLD_ARM64, KIND_ANY), 24);
    wait_results(30000);

    // the last link's other twists, with its spheres turned back
    any = select(WORLD_ARM64, KIND_ANY);
    for (int turns = 1; turns < 4; turns++) begin
      twist_last_link("config_arm64", turns);
      send_list(SET_ARM64, any, 8);
      wait_results(20000);
    end

    // A cancel must stop only its own edge, also when it reaches the lanes in the cycle of another edge's
    // first frame. The first edge collides on the first sphere of each link in turn, which moves its cancel
    // four cycles a link, and a collision-free edge follows it 0 to 44 cycles later, so that on some passes
    // its first frame meets the cancel. A lane takes its poses into four slots in turn, so a single edge
    // ahead of each pair moves the slots on by one more from pass to pass.
    pocket_arm();
    pocket_angles(7, 0, trailing);
    for (int link = 0; link < 7; link++) begin
      pocket_angles(link, 0, leading);
      for (int delay = 0; delay <= 44; delay += 4) begin
        void'(send_turned(trailing));
        wait_results(2000);
        void'(send_turned(leading));
        wait_cycles(delay);
        void'(send_turned(trailing));
        wait_results(2000);
      end
    end

    // A trailing edge that waits in a lane behind a pose of the leading edge takes its first frame as soon as
    // that pose's last frame has passed, whatever the delay. The leading edge's sample count chooses the lane,
    // since its poses fill lanes 0 to 2 and then lane 0 again. The leading collision moves one sphere a step,
    // so one step lands its cancel in that cycle. A collision-free edge ahead of each pair gives the lane a
    // third pose, so four passes a step put the trailing first frame into each of the four slots. Lane 3
    // takes a pose only under heavier traffic, which the last step of the run makes.
    for (int lane = 0; lane < 3; lane++) begin
      for (int sphere = 0; sphere < 21; sphere++) begin
        pocket_angles(sphere / 3, sphere % 3, leading);
        for (int pass = 0; pass < 4; pass++) begin
          void'(send_turned(trailing, ahead_samples[lane]));
          wait_results(2000);
          void'(send_turned(leading, leading_samples[lane]));
          wait_cycles(24);
          void'(send_turned(trailing));
          wait_results(2000);
        end
      end
    end

    // Two edges that collide in two lanes in the same cycle must both be cancelled and both reported. The
    // first edge's collision moves one sphere later from group to group, over the 21 spheres, against a
    // second edge that follows at once and collides on its first sphere. How far the second edge's frames
    // trail the first's depends on where the engine's ring of four lanes stands, and the ring stops while
    // the block sleeps. Results are therefore held within a group, which keeps the block awake, and the
    // four pairs of a group start 121 cycles apart, so each meets the ring one position further on.
    pocket_angles(0, 0, trailing);
    for (int link = 0; link < 7; link++) begin
      for (int k = 0; k < 3; k++) begin
        pocket_angles(link, k, leading);
        result_hold = 1;
        for (int pass = 0; pass < 4; pass++) begin
          void'(send_turned(leading));
          void'(send_turned(trailing));
          wait_cycles(121);
        end
        result_hold = 0;
        wait_results(2000);
      end
    end

    // The same meeting in lane 3, which takes a pose only while lanes 0 to 2 have no credit or wait for the
    // engine. Extra spheres at the origin of the last link make every pose take 128 cycles in its lane, so twelve
    // one-sample edges hold every credit of lanes 0 to 2 until the leading and the trailing edge have both gone to
    // lane 3, the trailing one behind the leading pose. The last of the twelve waits 24 cycles more, so that it
    // finds lane 2 ready instead of still waiting for the engine. They also hold tags 0 to 11, so the leading and
    // trailing edges take 12 and 13. Each pass gives lane 3 two poses, so a seven-sample edge ahead of the third
    // pass gives it one more, and four passes a step put the trailing first frame into each of its slots. The
    // cancel meets that frame from the first sphere of link 2, and the collision moves over links 1 to 3.
    arm_count[6] = 110;
    axil_write(LINK_SPHERES_6, arm_count[6]);
    for (int sphere = 21; sphere < 128; sphere++)
      write_model_sphere(sphere, axis_centre, POCKET_RADIUS);
    world_transition(1 << WORLD_PLACED, cycle);
    pocket_angles(7, 0, trailing);
    for (int sphere = 3; sphere < 12; sphere++) begin
      pocket_angles(sphere / 3, sphere % 3, leading);
      for (int pass = 0; pass < 4; pass++) begin
        if (pass == 2) begin
          void'(send_turned(trailing, 7));
          wait_results(2000);
        end
        for (int filler = 0; filler < 12; filler++) begin
          void'(send_turned(trailing));
          if (filler < 11)
            wait_cycles(filler == 10 ? 24 : 10);
        end
        void'(send_turned(leading));
        void'(send_turned(trailing));
        wait_results(2000);
      end
    end

    // Collisions of four edges in four lanes in one cycle, and of a fifth edge in the next, must all be cancelled
    // in time. The last sphere is turned to the one quarter turn that no other sphere of link 6 takes, so the
    // collision-free pose now collides on its last sphere alone. A seven-sample edge of that pose takes two
    // slots in each of lanes 0 to 2 and one in lane 3, and its collision in lane 0 cancels it in every lane in
    // one cycle. The next poses of all four lanes then start together and collide on the last sphere together,
    // and lane 0's pose after that one collides on its first sphere a cycle later.
    write_model_sphere(127, quarter_centre, POCKET_RADIUS);
    world_transition(1 << WORLD_PLACED, cycle);
    pocket_angles(7, 0, last_sphere);
    pocket_angles(0, 0, first_sphere);
    pocket_angles(6, 2, filler);

    // The lanes take these hand-offs at two of the engine's four ring positions. The passes therefore start 601
    // cycles apart with the results held, which keeps the ring running and moves it one position a pass. With
    // the steps before it as they are, passes 0 and 1 land the case.
    first_result = result_ids.size();
    result_hold = 1;
    for (int pass = 0; pass < 4; pass++) begin
      // seven-sample edge, then one-sample edges to lanes 0, 1, 0, 1, 2, 3 and 2
      for (int i = 0; i < burst_size; i++)
        burst[pass][i] = send_turned(i == 3 ? first_sphere : (i == 4 || i == 7) ? filler : last_sphere,
                                     i == 0 ? 7 : 1);
      wait_cycles(601);
    end
    result_hold = 0;
    wait_results(2000);

    // Results leave in completion order, so a pass that landed returns the seven-sample edge first and the five
    // colliding edges next.
    landed = 0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int i = 0; i < 8; i++) begin
        position[i] = -1;
        for (int k = first_result; k < result_ids.size(); k++)
          if (sent[result_ids[k]].set == SET_PLACED && sent[result_ids[k]].index == burst[pass][i])
            position[i] = k;
      end
      together = 1;
      foreach (position[i])
        if (i != 0 && i != 4 && i != 7 && (position[i] <= position[0] || position[i] > position[0] + 5))
          together = 0;
      landed |= together;
    end
    if (!landed)
      fail("no pass brought the collisions of five edges together");
  endtask

  task automatic run_enable();
    logic [31:0] data;
    logic [31:0] original;
    logic [31:0] previous_value;
    int ticket_write;
    int ticket_read;
    int accepted;
    index_list_t planar;
    current_worlds = 1 << WORLD_PLANAR;
    wait_cycles(20);
    rst_n = 1;
    cfg_rst_n = 1;
    core_rise = cycle;
    config_rise = cycle;

    // reset values
    for (int address = 0; address < 'h0B0; address += 4)
      expect_register(12'(address), 0);

    // configuration with ENABLE clear, STATUS during the load
    load_grid(GRID_A, 0, BEATS, 1, 10);
    wait_cycles(300);
    axil_read(STATUS, data);
    if (data[GRID_LOADING] !== 1 || data[GRID_VALID] !== 0)
      fail($sformatf("STATUS %h during a grid load", data));
    write_sine();
    write_config("config_planar");
    wait_grid();
    axil_read(STATUS, data);
    if (data[4:0] !== 5'b00010)
      fail($sformatf("STATUS %h after configuration, expected GRID_VALID alone", data));

    // read back
    for (int address = 'h010; address < 'h0B0; address += 4)
      expect_mirror(12'(address));
    expect_register(12'h01C, 0);
    expect_register(12'h030, 0);
    expect_register(12'h3FC, 0);
    expect_register(12'hC00, 0);
    expect_register(12'hFFC, 0);
    expect_register(SINE_BASE + 12'h10, 0);
    expect_register(12'h800, 0);
    expect_register(12'h804, 0);
    axil_write(12'h034, 32'hFFFF_FFFF);
    expect_register(12'h034, 0);

    // each byte of each register alone
    for (int address = 'h010; address < 'h0B0; address += 4) begin
      if (!register_address(12'(address)))
        continue;
      original = register_mirror.exists(address) ? register_mirror[address] : 32'd0;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (register_field_mask(12'(address))[8 * byte_index +: 8] == 0)
          continue;
        axil_write(12'(address), 32'h5A5A_5A5A ^ {4{8'(address)}}, 4'(1 << byte_index));
        expect_mirror(12'(address));
      end
      axil_write(12'(address), original);
    end

    // a sum of LINK_SPHERES whose every partial sum has bit 1 set
    for (int link = 0; link < 7; link++)
      axil_write(LINK_SPHERES_0 + 12'(16 * link), link == 0 ? 2 : link == 6 ? 107 : 4);
    expect_status(MODEL_ERROR, 1);
    axil_write(LINK_SPHERES_6, 106);
    expect_status(MODEL_ERROR, 0);
    axil_write(LINK_SPHERES_6, 108);
    expect_status(MODEL_ERROR, 1);
    write_config("config_planar");
    expect_status(MODEL_ERROR, 0);

    // strobes, and a read racing a write of the same register
    original = register_mirror[int'(BASE_X)];
    axil_write(BASE_X, 32'h0000_5A00, 4'b0010);
    expect_mirror(BASE_X);
    previous_value = register_mirror[int'(BASE_X)];
    ticket_write = axil_write_start(BASE_X, original, 4'hF, -1, 0);
    ticket_read = axil_read_start(BASE_X);
    axil_write_wait(ticket_write);
    axil_read_wait(ticket_read, data);
    if (data[15:0] !== previous_value[15:0] && data[15:0] !== original[15:0])
      fail($sformatf("read racing a write of BASE_X returned %h, neither %h nor %h", data, previous_value, original));
    expect_mirror(BASE_X);

    // edges wait while ENABLE is clear, and the queue fills
    planar = select(WORLD_PLANAR, KIND_FREE_FULL);
    send_list(SET_PLANAR, planar, 70);
    wait_accepted(64, 2000);
    wait_cycles(300);
    accepted = edges_accepted;
    $display("enable: %0d edges taken with ENABLE clear", accepted);
    // The queue holds 64, and the edge port's register, skid buffer and ingress register one each.
    if (accepted < 64 || accepted > 67)
      fail($sformatf("%0d edges taken while held, expected the 64 of the queue and at most 3 in the port", accepted));
    if (edge_tready_low_cycles < 200)
      fail("s_edge_tready not low with the queue full");
    expect_no_results(100);
    expect_status(BUSY, 1);
    expect_register(EDGE_COUNT, edges_since_core_reset);

    // MODEL_ERROR above 128 spheres, which also holds edges
    axil_write(LINK_SPHERES_6, 72);
    expect_status(MODEL_ERROR, 0);
    axil_write(LINK_SPHERES_6, 73);
    expect_status(MODEL_ERROR, 1);
    axil_write(LINK_SPHERES_0, 9);
    expect_status(MODEL_ERROR, 0);
    expect_status(MODEL_ERROR, 0);
    axil_write(LINK_SPHERES_0, 10);
    expect_status(MODEL_ERROR, 1);
    axil_write(LINK_SPHERES_6, 200);
    expect_status(MODEL_ERROR, 1);
    axil_write(CONTROL, 1);
    expect_no_results(400);
    axil_write(LINK_SPHERES_6, 8);
    expect_status(MODEL_ERROR, 0);
    wait_results(40000);
    expect_register(EDGE_COUNT, 70);
    expect_register(RESULT_COUNT, 70);
    wait_cycles(20);
    expect_status(BUSY, 0);
    expect_register(CONTROL, 1, 1);
  endtask

  task automatic run_idle_wake();
    index_list_t any;
    index_list_t one;
    setup("config_arm64", GRID_A, WORLD_ARM64);
    any = select(WORLD_ARM64, KIND_ANY);
    one = select(WORLD_ARM64, KIND_ONE_SAMPLE);
    send_list(SET_ARM64, any, 6);
    wait_results(20000);

    // idle, then an edge
    wait_cycles(20);
    expect_status(BUSY, 0);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    send(SET_ARM64, any[6]);
    wait_results(3000);

    // one pose at a time keeps at most one lane busy
    $display("FIGURE one_lane_start_ns %0.1f", $realtime);
    for (int i = 0; i < 24; i++) begin
      send(SET_ARM64, one[i % one.size()]);
      wait_results(2000);
    end
    $display("FIGURE one_lane_end_ns %0.1f", $realtime);

    // idle, then a grid beat and an edge together; grid C makes every distance 128 or more
    wait_cycles(3000);
    load_grid(GRID_C, 0, BEATS, 1, 0, WORLD_ARM64_GRID_C);
    send(SET_ARM64, any[7]);
    wait_grid();
    wait_results(3000);
    send_list(SET_ARM64, any, 40);
    wait_results(20000);

    // idle, then a register write, then an edge
    wait_cycles(2000);
    axil_write(CONTROL, 1);
    expect_register(CONTROL, 1, 1);
    send(SET_ARM64, any[8]);
    wait_results(3000);
  endtask

  task automatic run_grid_reload();
    index_list_t any;
    int loads;
    setup("config_arm64", GRID_A, WORLD_ARM64);
    any = select(WORLD_ARM64, KIND_ANY);

    // grid B under sustained traffic
    send_list(SET_ARM64, any, 50);
    wait_accepted(12, 4000);
    wait_cycles($urandom_range(300, 0));
    load_grid(GRID_B, 0, BEATS, 1, 0, WORLD_ARM64_GRID_B);
    wait_grid();
    send_list(SET_ARM64, any, 20);
    wait_results(60000);

    // tlast early: the load is broken and edges wait
    load_grid(GRID_A, 0, 700, 1, 0, WORLD_ARM64_GRID_B);
    wait_grid();
    wait_cycles(10);
    expect_status(GRID_ERROR, 1);
    expect_status(GRID_VALID, 0);
    send_list(SET_ARM64, any, 8);
    expect_no_results(600);
    load_grid(GRID_B);
    wait_grid();
    wait_results(20000);
    expect_status(GRID_ERROR, 0);
    expect_status(GRID_VALID, 1);

    // a core reset in the middle of a load, then the rest of its beats
    loads = grid_loads_started;
    load_grid(GRID_A, 0, BEATS, 1, 0, WORLD_ARM64);
    while (grid_loads_started == loads || grid_position < 1000)
      @(step_done);
    pulse_resets(1, 0, 16);
    wait_grid();
    axil_write(CONTROL, 1);
    wait_cycles(10);
    expect_status(GRID_ERROR, 1);
    expect_status(GRID_VALID, 0);
    send_list(SET_ARM64, any, 8);
    expect_no_results(600);
    load_grid(GRID_A);
    wait_grid();
    wait_results(20000);

    // 2,100 beats before tlast: broken, and the beats past 2,048 do not count
    load_grid(GRID_B, 0, 2100, 1, 0, WORLD_ARM64);
    wait_grid();
    wait_cycles(10);
    expect_status(GRID_ERROR, 1);
    send_list(SET_ARM64, any, 6);
    expect_no_results(400);
    load_grid(GRID_A);
    wait_grid();
    wait_results(20000);
    expect_status(GRID_ERROR, 0);
  endtask

  task automatic run_backpressure();
    index_list_t any;
    index_list_t short_edges;
    longint stalled;
    setup("config_arm64", GRID_A, WORLD_ARM64, 40);
    any = select(WORLD_ARM64, KIND_ANY);
    short_edges = select(WORLD_ARM64, KIND_SHORT);

    // random stalls on every stream
    edge_gap_percent = 30;
    result_ready_percent = 40;
    axil_ready_percent = 50;
    send_list(SET_ARM64, any, 60);
    wait_cycles(400);
    load_grid(GRID_A, 0, BEATS, 1, 50);
    wait_grid(40000);
    wait_results(60000);

    // results held until the buffer and the queue are full
    edge_gap_percent = 0;
    result_hold = 1;
    send_list(SET_ARM64, short_edges, 240);
    stalled = 0;
    while (stalled < 600) begin
      @(step_done);
      stalled = edge_tready_s ? 0 : stalled + 1;
      if (cycle > 200000)
        break;
    end
    if (results_received != 60)
      fail("a result was taken while m_result_tready was low");
    if (!result_tvalid_s)
      fail("no result waiting while the buffer is full");
    $display("backpressure: %0d edges taken with results held", edges_accepted - 60);
    if (edges_accepted - 60 < 128 + 64)
      fail($sformatf("only %0d edges taken with results held", edges_accepted - 60));
    expect_status(BUSY, 1);
    result_hold = 0;
    result_ready_percent = 70;
    wait_results(40000);
    expect_register(RESULT_COUNT, 300);
  endtask

  task automatic first_cycle_accesses(int set, int index, bit grid);
    send(set, index);
    if (grid)
      load_grid(GRID_A);
  endtask

  task automatic run_resets();
    index_list_t any;
    index_list_t free_full;
    logic [31:0] data;
    int ticket;
    int read_ticket;
    setup("config_arm64", GRID_A, WORLD_ARM64, 0, 16);
    any = select(WORLD_ARM64, KIND_ANY);

    // rst_n alone in mid-traffic, then an access on every port in the first cycle after it
    send_list(SET_ARM64, any, 30);
    wait_cycles($urandom_range(1500, 100));
    pulse_resets(1, 0, 16);
    first_cycle_accesses(SET_ARM64, any[0], 1);
    read_ticket = axil_read_start(CONTROL);
    axil_read_wait(read_ticket, data);
    if (data[0] !== 0)
      fail("ENABLE survived rst_n");
    for (int address = 'h010; address < 'h0B0; address += 4)
      expect_mirror(12'(address));
    wait_grid();
    axil_write(CONTROL, 1);
    wait_results(40000);
    expect_register(EDGE_COUNT, edges_since_core_reset);
    expect_register(RESULT_COUNT, results_since_core_reset);

    // rst_n alone while a sphere write waits for the edges in flight
    send_list(SET_ARM64, any, 30);
    wait_cycles($urandom_range(800, 50));
    ticket = update_write_start("update_big_sphere", WORLD_BIG_SPHERE);
    wait_cycles($urandom_range(20, 0));
    pulse_resets(1, 0, 16);
    first_cycle_accesses(SET_ARM64, any[1], 0);
    expect_mirror(GRID_ORIGIN_Z);
    axil_write_wait(ticket);
    axil_write(CONTROL, 1);
    send_list(SET_ARM64, any, 10);
    wait_results(40000);

    // cfg_rst_n alone: edges in flight finish on the old copy, a waiting write is dropped
    write_config_marked("update_normal_sphere", WORLD_ARM64);
    send_list(SET_ARM64, any, 30);
    wait_cycles($urandom_range(800, 50));
    void'(axil_write_start(GRID_ORIGIN_X, register_mirror[int'(GRID_ORIGIN_X)]));
    wait_cycles($urandom_range(20, 0));
    pulse_resets(0, 1, 16, WORLD_BIG_SPHERE);
    first_cycle_accesses(SET_ARM64, any[2], 1);
    expect_register(CONTROL, 0);
    expect_register(GRID_ORIGIN_X, 0);
    wait_grid();
    wait_cycles(1000);
    reconfigure("config_arm64", GRID_A, "update_big_sphere", 0);
    wait_results(40000);

    // both resets in mid-traffic
    send_list(SET_ARM64, any, 30);
    wait_cycles($urandom_range(800, 50));
    void'(axil_write_start(BASE_Z, register_mirror[int'(BASE_Z)]));
    wait_cycles($urandom_range(20, 0));
    pulse_resets(1, 1, 16, WORLD_ARM64);
    first_cycle_accesses(SET_ARM64, any[3], 1);
    expect_register(BASE_Z, 0);
    reconfigure("config_arm64", GRID_A, "", 0);
    wait_results(40000);
    expect_register(EDGE_COUNT, edges_since_core_reset);
    expect_register(RESULT_COUNT, results_since_core_reset);

    // rst_n in each cycle of a register write crossing into the core
    axil_write(CONTROL, 0);
    for (int offset = 0; offset < 12; offset++) begin
      ticket = axil_write_start(CONTROL, 1);
      while (!write_started.exists(ticket))
        @(step_done);
      wait_cycles(offset);
      pulse_resets(1, 0, 16);
      axil_write_wait(ticket);
      axil_read(CONTROL, data);
      if (data[0] !== (write_responded[ticket] > core_rise))
        fail($sformatf("ENABLE %b after a write answered in cycle %0d and rst_n from %0d to %0d", data[0],
                       write_responded[ticket], core_fall, core_rise));
      axil_write(CONTROL, 0);
    end

    // rst_n in each cycle of a sphere write crossing into the core
    // The write must go ahead after the reset. Each write swaps sphere 0 between its normal and big radius, and a
    // collision-free edge then shows which one the lanes hold.
    free_full = select(WORLD_ARM64, KIND_FREE_FULL);
    for (int offset = 0; offset < 12; offset++) begin
      if (offset % 2 == 0)
        ticket = update_write_start("update_big_sphere", WORLD_BIG_SPHERE);
      else
        ticket = update_write_start("update_normal_sphere", WORLD_ARM64);
      while (!write_started.exists(ticket))
        @(step_done);
      wait_cycles(offset);
      pulse_resets(1, 0, 16);
      axil_write_wait(ticket);
      axil_write(CONTROL, 1);
      send(SET_ARM64, free_full[offset % free_full.size()]);
      wait_results(4000);
    end
    axil_write(CONTROL, 0);

    // cfg_rst_n in each cycle of a register write: it is answered before the reset or not at all
    for (int offset = 0; offset < 12; offset++) begin
      ticket = axil_write_start(GRID_ORIGIN_Z, 32'h0123);
      while (!write_started.exists(ticket))
        @(step_done);
      wait_cycles(offset);
      pulse_resets(0, 1, 16, WORLD_ARM64);
      read_ticket = axil_read_start(GRID_ORIGIN_Z);
      axil_read_wait(read_ticket, data);
      if (data[15:0] !== 0)
        fail("GRID_ORIGIN_Z survived cfg_rst_n");
      wait_cycles(60);
      expect_register(GRID_ORIGIN_Z, 0);
    end

    // both resets at each offset of a write
    for (int offset = 0; offset < 4; offset++) begin
      void'(axil_write_start(BASE_X, 32'h0456));
      wait_cycles(2 * offset + 1);
      pulse_resets(1, 1, 16, WORLD_ARM64);
      expect_register(BASE_X, 0);
    end

    reconfigure("config_arm64", GRID_A);
    send_list(SET_ARM64, any, 20);
    wait_results(40000);

    // both resets in mid-traffic with test mode set for their first cycles
    send_list(SET_ARM64, any, 20);
    wait_cycles($urandom_range(800, 50));
    pulse_resets(1, 1, 16, WORLD_ARM64, 8);
    reconfigure("config_arm64", GRID_A);
    wait_results(40000);
    expect_register(EDGE_COUNT, edges_since_core_reset);
  endtask

  task automatic run_special();
    index_list_t all;
    int ticket;
    int waited;
    int origin [3];
    int centre [3];
    int axis;
    int radius;
    int boundaries [$] = '{-257, -1, 0, 1, 255, 256, 3840, 7679, 7680, 7935, 7936, 7937, 8191, 8192};
    setup("config_reach", GRID_A, WORLD_REACH);
    all = select(WORLD_REACH, KIND_ANY);
    send_list(SET_SPECIAL, all);
    wait_accepted(30, 4000);

    // the source offers an edge in every cycle until the write is answered
    ticket = update_write_start("update_origin_shift", WORLD_REACH_SHIFT);
    waited = 0;
    while (!write_complete.exists(ticket)) begin
      if (edge_queue.size() < 4)
        send_list(SET_SPECIAL, all, 8);
      @(step_done);
      waited++;
      if (waited > 20000) begin
        fail("a configuration write under edge traffic was never answered");
        break;
      end
    end
    send_list(SET_SPECIAL, all);
    wait_results(60000);

    // no spheres at all
    clear_frames();
    world_transition(1 << WORLD_PLACED, cycle);
    for (int index = 0; index < 4; index++) begin
      expected[WORLD_PLACED][index] = '0;
      expected[WORLD_PLACED][index][47:32] = 16'h7FFF;
      expected[WORLD_PLACED][index][101:96] = 6'd1;
      send(SET_PLACED, index);
    end
    wait_results(2000);

    // single spheres inside, beyond and on each face of the grid
    // Each centre lies on a voxel boundary or a clamp limit along one axis, against origins with random low bits,
    // and every limit comes round on every axis at least three times. A clamp that is one LU out shows only where
    // neighbouring distances differ, hence the random grid. It is drawn here rather than with the case files,
    // which would move every other run's random stream.
    for (int beat = 0; beat < BEATS; beat++)
      grid_beats[GRID_NOISE][beat] = {$urandom, $urandom, $urandom, $urandom};
    load_grid(GRID_NOISE);
    wait_grid();
    for (int index = 0; index < 150; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        origin[axis] = $urandom_range(24000, 0) - 12000;
        centre[axis] = origin[axis] + $urandom_range(8400, 0) - 200;
      end
      axis = index % 3;
      centre[axis] = origin[axis] + boundaries[(index / 3) % boundaries.size()];
      radius = index % 4 == 3 ? $urandom_range(3000, 0) : 0;
      placed_sphere(index % CASES, $urandom_range(6, 0), centre, radius, origin);
    end

    // turned poses whose sums sit on a rounding boundary, on the same grid
    boundary_spheres(120);
  endtask

  // CASE FILES

  task automatic load_cases();
    logic [255:0] descriptor_buffer [CASES];
    logic [639:0] expect_buffer [CASES];
    logic [127:0] beat_buffer [BEATS];
    string grid_names [GRID_NOISE] = '{"grid_a", "grid_b", "grid_c"};

    $readmemh("tests/cases/sine.hex", sine_words);
    for (int grid = 0; grid < GRID_NOISE; grid++) begin
      $readmemh({"tests/cases/", grid_names[grid], ".hex"}, beat_buffer);
      for (int beat = 0; beat < BEATS; beat++)
        grid_beats[grid][beat] = beat_buffer[beat];
    end

    for (int set = 0; set < SET_PLACED; set++) begin
      $readmemh({"tests/cases/edges_", set_names[set], ".hex"}, descriptor_buffer);
      for (int i = 0; i < CASES; i++)
        descriptors[set][i] = descriptor_buffer[i];
      case_count[set] = -1;
    end

    // an entry with its zero field set marks the end of a file
    for (int world = 0; world < WORLD_PLACED; world++) begin
      foreach (expect_buffer[i])
        expect_buffer[i] = '1;
      $readmemh({"tests/cases/expect_", world_names[world], ".hex"}, expect_buffer);
      for (int i = 0; i < CASES; i++)
        expected[world][i] = expect_buffer[i];
      for (int i = 0; i <= CASES; i++) begin
        if (i == CASES || expect_buffer[i][63:48] != 0) begin
          if (case_count[world_set[world]] >= 0 && case_count[world_set[world]] != i)
            fail($sformatf("expect_%s.hex holds %0d entries, not %0d", world_names[world], i,
                           case_count[world_set[world]]));
          case_count[world_set[world]] = i;
          break;
        end
      end
    end
    for (int set = 0; set < SET_PLACED; set++)
      if (case_count[set] <= 0)
        fail($sformatf("no cases for set %s", set_names[set]));

    // placed cases: every joint at zero, one sample
    for (int i = 0; i < CASES; i++) begin
      descriptors[SET_PLACED][i] = '0;
      descriptors[SET_PLACED][i][245:240] = 6'd1;
      expected[WORLD_PLACED][i] = '0;
    end
    case_count[SET_PLACED] = CASES;
  endtask

  // MAIN

  initial begin : WATCHDOG
    longint limit;
    limit = 250000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog after %0d cycles (test %s, seed %0d)", limit, test_name, seed);
    $fatal(1, "watchdog");
  end

  initial begin : MAIN
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    edge_id_base = seed * 7919;
    load_cases();

    case (test_name)
      "workload": run_workload();
      "collisions": run_collisions();
      "conflicts": run_conflicts();
      "model128": run_model128();
      "enable": run_enable();
      "idle_wake": run_idle_wake();
      "grid_reload": run_grid_reload();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "special": run_special();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    if (!edges_settled())
      fail($sformatf("%0d edges never answered", outstanding.size()));
    if (result_tvalid_s)
      fail("a result left over at the end");
    $display("edges %0d, results %0d, cycles %0d", edges_accepted, results_received, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
