// Sphere-set edge validator: checks roadmap edges of a robot arm against a distance grid.
// verilator lint_off UNUSEDSIGNAL
module edge_validator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  // EDGE DESCRIPTORS
  input  logic         s_edge_tvalid,
  output logic         s_edge_tready,
  input  logic [255:0] s_edge_tdata,

  // GRID LOAD
  input  logic         s_grid_tvalid,
  output logic         s_grid_tready,
  input  logic [127:0] s_grid_tdata,
  input  logic         s_grid_tlast,

  // RESULTS
  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [63:0]  m_result_tdata,

  // CONFIGURATION
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);
// verilator lint_on UNUSEDSIGNAL


  // CLOCKS AND RESETS
  logic                  core_clock;
  logic                  core_clock_enable;
  logic                  cfg_clk;
  logic                  core_reset;
  logic                  cfg_reset;

  // EDGE PATH
  logic                  ingress_valid;
  logic [245:0]          ingress_data;
  logic                  ingress_taken;
  logic                  ingress_holding;
  logic                  descriptor_valid;
  logic [245:0]          descriptor;
  logic                  descriptor_taken;
  logic                  queued;
  logic [31:0]           edge_count;

  // CONFIGURATION
  logic                  write_pending;
  logic                  table_write_request;
  logic                  table_write_done;
  logic                  sphere_write_request;
  logic                  sphere_write_done;
  logic [7:0]            memory_write_index;
  logic [31:0]           memory_write_data;
  logic [3:0]            memory_write_strobe;
  logic                  enable;
  logic [2:0][15:0]      grid_origin;
  logic [2:0][15:0]      base_origin;
  logic [6:0][15:0]      link_offset_x;
  logic [6:0][15:0]      link_offset_y;
  logic [6:0][15:0]      link_offset_z;
  logic [6:0][1:0]       link_twist;
  logic [6:0][7:0]       link_spheres;
  logic                  model_error;
  logic [2:0][15:0]      copy_grid_origin;
  logic [2:0][15:0]      copy_base_origin;
  logic [6:0][15:0]      copy_link_offset_x;
  logic [6:0][15:0]      copy_link_offset_y;
  logic [6:0][15:0]      copy_link_offset_z;
  logic [6:0][1:0]       copy_link_twist;
  logic [6:0][7:0]       copy_link_spheres;
  logic                  copy_model_error;
  logic                  status_busy;

  // GRID
  logic                  grid_hold;
  logic                  grid_valid;
  logic                  grid_error;
  logic                  grid_loading;
  logic                  grid_active;
  logic                  grid_write_valid;
  logic [10:0]           grid_write_beat;
  logic [127:0]          grid_write_data;

  // SCHEDULER
  logic                  start_valid;
  logic [3:0]            start_tag;
  logic [15:0]           start_edge_id;
  logic                  start_invalid_count;
  logic                  start_empty;
  logic                  issue_valid;
  logic [3:0]            issue_tag;
  logic                  finish_valid;
  logic [3:0]            finish_tag;
  logic                  pose_valid;
  logic [1:0]            pose_lane;
  logic [8:0]            pose_tag;
  logic [6:0][9:0]       pose_angle;
  logic [3:0]            pose_taken;
  logic                  scheduler_idle;

  // ENGINE
  logic                  frame_staged;
  logic                  frame_valid;
  logic [1:0]            frame_lane;
  logic [1:0]            frame_slot;
  logic [2:0]            frame_link;
  logic [8:0]            frame_tag;
  logic [191:0]          frame_data;
  logic                  drop_valid;
  logic [1:0]            drop_lane;
  logic [3:0]            drop_tag;
  logic [15:0]           engine_busy_tags;
  logic                  engine_idle;

  // LANE PORTS
  logic [3:0]            lane_reset;
  logic [3:0]            lane_wake;
  logic [3:0]            lane_frame_valid;
  logic [3:0][1:0]       lane_frame_slot;
  logic [3:0][2:0]       lane_frame_link;
  logic [3:0][8:0]       lane_frame_tag;
  logic [3:0][191:0]     lane_frame_data;
  logic                  sphere_write_valid;
  logic [6:0]            sphere_write_index;
  logic                  sphere_write_half;
  logic [3:0]            sphere_write_strobe;
  logic [31:0]           sphere_write_data;
  logic                  broadcast_active;
  logic [3:0]            lane_record_valid;
  logic [3:0][8:0]       lane_record_tag;
  logic [3:0]            lane_record_collided;
  logic [3:0][15:0]      lane_record_clearance;
  logic [3:0]            lane_busy;

  // RESULTS
  logic                  tag_available;
  logic [3:0]            free_tag;
  logic [3:0]            record_returned;
  logic                  edges_in_flight;
  logic                  core_idle;
  logic                  core_drained;
  logic [15:0]           cancel_mask;
  logic                  release_valid;
  logic [3:0]            release_tag;
  logic [15:0]           cancelled_edges;
  logic                  result_write_valid;
  logic                  result_write_word;
  logic [31:0]           result_write_data;
  logic                  collector_active;
  logic                  place_available;
  logic                  read_request;
  logic                  read_word;
  logic                  read_granted;
  logic [31:0]           read_data;
  logic                  result_waiting;
  logic [31:0]           result_count;
  logic                  egress_active;

  // CLOCKS AND RESETS
  clock_reset #(
    .ACTIVITY_WIDTH (12)
  ) u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .cfg_phase         (cfg_phase),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .activity          ({ingress_holding, queued, ~scheduler_idle, ~engine_idle, broadcast_active,
                         collector_active, result_waiting, egress_active, grid_active, write_pending,
                         table_write_request, sphere_write_request}),
    .core_clock        (core_clock),
    .core_clock_enable (core_clock_enable),
    .cfg_clk           (cfg_clk),
    .core_reset        (core_reset),
    .cfg_reset         (cfg_reset)
  );

  // EDGE PATH
  edge_ingress u_edge_ingress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .s_edge_tvalid (s_edge_tvalid),
    .s_edge_tready (s_edge_tready),
    .s_edge_tdata  (s_edge_tdata[245:0]),
    .entry_valid   (ingress_valid),
    .entry_data    (ingress_data),
    .entry_taken   (ingress_taken),
    .holding       (ingress_holding),
    .edge_count    (edge_count)
  );

  edge_queue u_edge_queue (
    .clk               (core_clock),
    .reset             (core_reset),
    .core_clock_enable (core_clock_enable),
    .entry_valid       (ingress_valid),
    .entry_data        (ingress_data),
    .entry_taken       (ingress_taken),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor),
    .descriptor_taken  (descriptor_taken),
    .queued            (queued)
  );

  // CONFIGURATION
  config_registers u_config_registers (
    .cfg_clk              (cfg_clk),
    .cfg_reset            (cfg_reset),
    .core_reset           (core_reset),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .core_drained         (core_drained),
    .write_pending        (write_pending),
    .table_write_request  (table_write_request),
    .table_write_done     (table_write_done),
    .sphere_write_request (sphere_write_request),
    .sphere_write_done    (sphere_write_done),
    .memory_write_index   (memory_write_index),
    .memory_write_data    (memory_write_data),
    .memory_write_strobe  (memory_write_strobe),
    .enable               (enable),
    .grid_origin          (grid_origin),
    .base_origin          (base_origin),
    .link_offset_x        (link_offset_x),
    .link_offset_y        (link_offset_y),
    .link_offset_z        (link_offset_z),
    .link_twist           (link_twist),
    .link_spheres         (link_spheres),
    .model_error          (model_error),
    .busy                 (status_busy),
    .grid_valid           (grid_valid),
    .grid_error           (grid_error),
    .grid_loading         (grid_loading),
    .edge_count           (edge_count),
    .result_count         (result_count)
  );

  assign status_busy = ingress_holding | queued | edges_in_flight | result_waiting | egress_active;

  config_copy u_config_copy (
    .clk              (core_clock),
    .take             (core_idle),
    .grid_origin_in   (grid_origin),
    .base_origin_in   (base_origin),
    .link_offset_x_in (link_offset_x),
    .link_offset_y_in (link_offset_y),
    .link_offset_z_in (link_offset_z),
    .link_twist_in    (link_twist),
    .link_spheres_in  (link_spheres),
    .model_error_in   (model_error),
    .grid_origin      (copy_grid_origin),
    .base_origin      (copy_base_origin),
    .link_offset_x    (copy_link_offset_x),
    .link_offset_y    (copy_link_offset_y),
    .link_offset_z    (copy_link_offset_z),
    .link_twist       (copy_link_twist),
    .link_spheres     (copy_link_spheres),
    .model_error      (copy_model_error)
  );

  // GRID
  grid_loader u_grid_loader (
    .clk              (clk),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .cfg_reset        (cfg_reset),
    .scan_en          (scan_en),
    .s_grid_tvalid    (s_grid_tvalid),
    .s_grid_tready    (s_grid_tready),
    .s_grid_tdata     (s_grid_tdata),
    .s_grid_tlast     (s_grid_tlast),
    .core_drained     (core_drained),
    .grid_hold        (grid_hold),
    .grid_valid       (grid_valid),
    .grid_error       (grid_error),
    .grid_loading     (grid_loading),
    .grid_write_valid (grid_write_valid),
    .grid_write_beat  (grid_write_beat),
    .grid_write_data  (grid_write_data),
    .active           (grid_active)
  );

  // SCHEDULER
  sample_scheduler u_sample_scheduler (
    .clk                 (core_clock),
    .reset               (core_reset),
    .descriptor_valid    (descriptor_valid),
    .descriptor          (descriptor),
    .descriptor_taken    (descriptor_taken),
    .enable              (enable),
    .grid_valid          (grid_valid),
    .model_error         (copy_model_error),
    .grid_hold           (grid_hold),
    .write_pending       (write_pending),
    .tag_available       (tag_available),
    .free_tag            (free_tag),
    .place_available     (place_available),
    .start_valid         (start_valid),
    .start_tag           (start_tag),
    .start_edge_id       (start_edge_id),
    .start_invalid_count (start_invalid_count),
    .start_empty         (start_empty),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .finish_valid        (finish_valid),
    .finish_tag          (finish_tag),
    .cancel_mask         (cancel_mask),
    .record_returned     (record_returned),
    .drop_valid          (drop_valid),
    .drop_lane           (drop_lane),
    .pose_taken          (pose_taken),
    .pose_valid          (pose_valid),
    .pose_lane           (pose_lane),
    .pose_tag            (pose_tag),
    .pose_angle          (pose_angle),
    .idle                (scheduler_idle)
  );

  // KINEMATICS
  kinematics_engine u_kinematics_engine (
    .clk                 (core_clock),
    .reset               (core_reset),
    .pose_valid          (pose_valid),
    .pose_lane           (pose_lane),
    .pose_tag            (pose_tag),
    .pose_angle          (pose_angle),
    .pose_taken          (pose_taken),
    .base_origin         (copy_base_origin),
    .link_offset_x       (copy_link_offset_x),
    .link_offset_y       (copy_link_offset_y),
    .link_offset_z       (copy_link_offset_z),
    .link_twist          (copy_link_twist),
    .cancel_mask         (cancel_mask),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .table_write_request (table_write_request),
    .table_write_index   (memory_write_index),
    .table_write_data    (memory_write_data),
    .table_write_done    (table_write_done),
    .frame_staged        (frame_staged),
    .frame_valid         (frame_valid),
    .frame_lane          (frame_lane),
    .frame_slot          (frame_slot),
    .frame_link          (frame_link),
    .frame_tag           (frame_tag),
    .frame_data          (frame_data),
    .drop_valid          (drop_valid),
    .drop_lane           (drop_lane),
    .drop_tag            (drop_tag),
    .busy_tags           (engine_busy_tags),
    .idle                (engine_idle)
  );

  // LANE TRAFFIC
  frame_broadcast u_frame_broadcast (
    .clk                  (core_clock),
    .reset                (core_reset),
    .frame_staged         (frame_staged),
    .frame_valid          (frame_valid),
    .frame_lane           (frame_lane),
    .frame_slot           (frame_slot),
    .frame_link           (frame_link),
    .frame_tag            (frame_tag),
    .frame_data           (frame_data),
    .sphere_write_request (sphere_write_request),
    .memory_write_index   (memory_write_index),
    .memory_write_strobe  (memory_write_strobe),
    .memory_write_data    (memory_write_data),
    .sphere_write_done    (sphere_write_done),
    .grid_active          (grid_active),
    .cancel_mask          (cancel_mask),
    .release_valid        (release_valid),
    .lane_reset           (lane_reset),
    .lane_wake            (lane_wake),
    .lane_frame_valid     (lane_frame_valid),
    .lane_frame_slot      (lane_frame_slot),
    .lane_frame_link      (lane_frame_link),
    .lane_frame_tag       (lane_frame_tag),
    .lane_frame_data      (lane_frame_data),
    .sphere_write_valid   (sphere_write_valid),
    .sphere_write_index   (sphere_write_index),
    .sphere_write_half    (sphere_write_half),
    .sphere_write_strobe  (sphere_write_strobe),
    .sphere_write_data    (sphere_write_data),
    .active               (broadcast_active)
  );

  // LANES
  lane u_lane0 (
    .clk                 (core_clock),
    .reset               (lane_reset[0]),
    .wake                (lane_wake[0]),
    .grid_origin         (copy_grid_origin),
    .link_sphere_count   (copy_link_spheres),
    .frame_valid         (lane_frame_valid[0]),
    .frame_slot          (lane_frame_slot[0]),
    .frame_link          (lane_frame_link[0]),
    .frame_tag           (lane_frame_tag[0]),
    .frame_data          (lane_frame_data[0]),
    .cancel_mask         (cancel_mask),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .sphere_write_valid  (sphere_write_valid),
    .sphere_write_index  (sphere_write_index),
    .sphere_write_half   (sphere_write_half),
    .sphere_write_strobe (sphere_write_strobe),
    .sphere_write_data   (sphere_write_data),
    .grid_write_valid    (grid_write_valid),
    .grid_write_beat     (grid_write_beat),
    .grid_write_data     (grid_write_data),
    .record_valid        (lane_record_valid[0]),
    .record_tag          (lane_record_tag[0]),
    .record_collided     (lane_record_collided[0]),
    .record_clearance    (lane_record_clearance[0]),
    .busy                (lane_busy[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  lane u_lane1 (
    .clk                 (core_clock),
    .reset               (lane_reset[1]),
    .wake                (lane_wake[1]),
    .grid_origin         (copy_grid_origin),
    .link_sphere_count   (copy_link_spheres),
    .frame_valid         (lane_frame_valid[1]),
    .frame_slot          (lane_frame_slot[1]),
    .frame_link          (lane_frame_link[1]),
    .frame_tag           (lane_frame_tag[1]),
    .frame_data          (lane_frame_data[1]),
    .cancel_mask         (cancel_mask),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .sphere_write_valid  (sphere_write_valid),
    .sphere_write_index  (sphere_write_index),
    .sphere_write_half   (sphere_write_half),
    .sphere_write_strobe (sphere_write_strobe),
    .sphere_write_data   (sphere_write_data),
    .grid_write_valid    (grid_write_valid),
    .grid_write_beat     (grid_write_beat),
    .grid_write_data     (grid_write_data),
    .record_valid        (lane_record_valid[1]),
    .record_tag          (lane_record_tag[1]),
    .record_collided     (lane_record_collided[1]),
    .record_clearance    (lane_record_clearance[1]),
    .busy                (lane_busy[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  lane u_lane2 (
    .clk                 (core_clock),
    .reset               (lane_reset[2]),
    .wake                (lane_wake[2]),
    .grid_origin         (copy_grid_origin),
    .link_sphere_count   (copy_link_spheres),
    .frame_valid         (lane_frame_valid[2]),
    .frame_slot          (lane_frame_slot[2]),
    .frame_link          (lane_frame_link[2]),
    .frame_tag           (lane_frame_tag[2]),
    .frame_data          (lane_frame_data[2]),
    .cancel_mask         (cancel_mask),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .sphere_write_valid  (sphere_write_valid),
    .sphere_write_index  (sphere_write_index),
    .sphere_write_half   (sphere_write_half),
    .sphere_write_strobe (sphere_write_strobe),
    .sphere_write_data   (sphere_write_data),
    .grid_write_valid    (grid_write_valid),
    .grid_write_beat     (grid_write_beat),
    .grid_write_data     (grid_write_data),
    .record_valid        (lane_record_valid[2]),
    .record_tag          (lane_record_tag[2]),
    .record_collided     (lane_record_collided[2]),
    .record_clearance    (lane_record_clearance[2]),
    .busy                (lane_busy[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  lane u_lane3 (
    .clk                 (core_clock),
    .reset               (lane_reset[3]),
    .wake                (lane_wake[3]),
    .grid_origin         (copy_grid_origin),
    .link_sphere_count   (copy_link_spheres),
    .frame_valid         (lane_frame_valid[3]),
    .frame_slot          (lane_frame_slot[3]),
    .frame_link          (lane_frame_link[3]),
    .frame_tag           (lane_frame_tag[3]),
    .frame_data          (lane_frame_data[3]),
    .cancel_mask         (cancel_mask),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .sphere_write_valid  (sphere_write_valid),
    .sphere_write_index  (sphere_write_index),
    .sphere_write_half   (sphere_write_half),
    .sphere_write_strobe (sphere_write_strobe),
    .sphere_write_data   (sphere_write_data),
    .grid_write_valid    (grid_write_valid),
    .grid_write_beat     (grid_write_beat),
    .grid_write_data     (grid_write_data),
    .record_valid        (lane_record_valid[3]),
    .record_tag          (lane_record_tag[3]),
    .record_collided     (lane_record_collided[3]),
    .record_clearance    (lane_record_clearance[3]),
    .busy                (lane_busy[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // RESULTS
  result_collector u_result_collector (
    .clk                 (core_clock),
    .reset               (core_reset),
    .record_valid        (lane_record_valid),
    .record_tag          (lane_record_tag),
    .record_collided     (lane_record_collided),
    .record_clearance    (lane_record_clearance),
    .lane_busy           (lane_busy),
    .start_valid         (start_valid),
    .start_tag           (start_tag),
    .start_edge_id       (start_edge_id),
    .start_invalid_count (start_invalid_count),
    .start_empty         (start_empty),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .finish_valid        (finish_valid),
    .finish_tag          (finish_tag),
    .drop_valid          (drop_valid),
    .drop_tag            (drop_tag),
    .engine_busy_tags    (engine_busy_tags),
    .engine_idle         (engine_idle),
    .scheduler_idle      (scheduler_idle),
    .tag_available       (tag_available),
    .free_tag            (free_tag),
    .record_returned     (record_returned),
    .edges_in_flight     (edges_in_flight),
    .core_idle           (core_idle),
    .core_drained        (core_drained),
    .cancel_mask         (cancel_mask),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .cancelled_edges     (cancelled_edges),
    .result_write_valid  (result_write_valid),
    .result_write_word   (result_write_word),
    .result_write_data   (result_write_data),
    .active              (collector_active)
  );

  result_buffer u_result_buffer (
    .clk             (core_clock),
    .reset           (core_reset),
    .reserve         (start_valid),
    .place_available (place_available),
    .write_valid     (result_write_valid),
    .write_word      (result_write_word),
    .write_data      (result_write_data),
    .read_request    (read_request),
    .read_word       (read_word),
    .read_granted    (read_granted),
    .read_data       (read_data),
    .result_waiting  (result_waiting)
  );

  result_egress u_result_egress (
    .clk             (clk),
    .core_clock      (core_clock),
    .reset           (core_reset),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .result_waiting  (result_waiting),
    .read_request    (read_request),
    .read_word       (read_word),
    .read_granted    (read_granted),
    .read_data       (read_data),
    .result_count    (result_count),
    .active          (egress_active)
  );

  // CANCEL TIMING
  // Every collided record of an edge that is not yet cancelled, in any lane
  // and cycle, puts its edge's cancel out of the collector two cycles after
  // it leaves the lane, and no other cancel goes out.
  logic [15:0] collided_edges;

  always_comb begin
    collided_edges = '0;
    if (lane_record_valid[0] && lane_record_collided[0]) begin
      collided_edges[lane_record_tag[0][8:5]] = 1'b1;
    end
    if (lane_record_valid[1] && lane_record_collided[1]) begin
      collided_edges[lane_record_tag[1][8:5]] = 1'b1;
    end
    if (lane_record_valid[2] && lane_record_collided[2]) begin
      collided_edges[lane_record_tag[2][8:5]] = 1'b1;
    end
    if (lane_record_valid[3] && lane_record_collided[3]) begin
      collided_edges[lane_record_tag[3][8:5]] = 1'b1;
    end
  end

  // The checks start after the first core reset, since the records and cancels hold their power-up state
  // until the reset has passed the synchronizer. Only the checks read the flag, so synthesis removes it.
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clock) disable iff (core_reset || !core_reset_seen)
    $past(core_reset, 1) || $past(core_reset, 2)
    || cancel_mask == ($past(collided_edges, 2) & ~$past(cancelled_edges, 1)));

endmodule
