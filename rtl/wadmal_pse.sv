// Wadmal-PSE patch segmentation engine

module wadmal_pse #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Point input
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Results
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Configuration
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan inputs connect only after the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // Resets and clocks
  logic core_reset_n;
  logic core_apb_reset_n;
  logic apb_reset_n;
  logic apb_core_reset_n;
  logic core_apb_stage_n;
  logic core_apb_clear_n;
  logic apb_core_stage_n;
  logic apb_core_clear_n;
  logic functional_mode;
  logic clk_root;
  logic clk_loader;
  logic clk_search;
  logic clk_normal;
  logic clk_refine;
  logic clk_walk;
  logic root_enable;
  logic loader_enable;
  logic search_enable;
  logic normal_enable;
  logic refine_enable;
  logic walk_enable;

  // Configuration and status
  logic [3:0] apb_passes;
  logic [7:0] apb_weight;
  logic       apb_point_order;
  logic       apb_hold;
  logic [29:0] apb_view;
  logic config_send;
  logic config_idle;
  logic config_taken;
  logic [3:0] copy_passes;
  logic [7:0] copy_weight;
  logic       copy_point_order;
  logic [29:0] copy_view;
  logic config_pending;
  logic config_usable;
  logic copy_hold;
  logic input_empty;
  logic held;
  logic copy_held;
  logic config_busy;
  logic status_pending;
  logic status_take;
  logic copy_busy;
  logic [31:0] copy_bricks;
  logic [31:0] copy_brick_cycles;
  logic copy_framing;
  logic copy_order;
  logic busy;
  logic [31:0] bricks;
  logic [31:0] brick_cycles;
  logic status_event;

  // Sequencing
  logic [3:0] passes;
  logic [7:0] weight;
  logic       point_order;
  logic [29:0] view;
  logic final_bank;
  logic accept_first;
  logic hold_input;
  logic input_active;
  logic result_waiting;
  logic first_beat_accepted;
  logic last_result_accepted;
  logic clear_start;
  logic clear_busy;
  logic expect_first;
  logic brick_loaded;
  logic [7:0] max_displacement;
  logic framing_error_event;
  logic order_error_event;
  logic search_start;
  logic search_done;
  logic normal_idle;
  logic refine_start;
  logic refine_done;
  logic walk_start;
  logic walk_done;

  // Beat and list streams
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic in_last;
  logic list_valid;
  logic list_ready;
  logic list_last;
  logic list_empty;
  logic [8:0] list_offset;
  logic [9:0] list_point;
  logic [29:0] list_coord;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;
  logic res_last;

  // Point store requests
  logic loader_ps_ce;
  logic loader_ps_we;
  logic [7:0] loader_ps_addr;
  logic [127:0] loader_ps_wdata;
  logic search_ps_ce;
  logic search_ps_we;
  logic [7:0] search_ps_addr;
  logic [127:0] search_ps_wdata;
  logic walk_ps_ce;
  logic walk_ps_we;
  logic [7:0] walk_ps_addr;
  logic [127:0] walk_ps_wdata;
  logic [127:0] ps_rdata;

  // Hash grid requests
  logic loader_hg_ce;
  logic loader_hg_we;
  logic [7:0] loader_hg_addr;
  logic [127:0] loader_hg_wdata;
  logic search_hg_ce;
  logic search_hg_we;
  logic [7:0] search_hg_addr;
  logic [127:0] search_hg_wdata;
  logic [127:0] hg_rdata;

  // Neighbor list requests
  logic search_nb0_ce;
  logic search_nb0_we;
  logic [7:0] search_nb0_addr;
  logic [255:0] search_nb0_wdata;
  logic refine_nb0_ce;
  logic refine_nb0_we;
  logic [7:0] refine_nb0_addr;
  logic [255:0] refine_nb0_wdata;
  logic walk_nb0_ce;
  logic walk_nb0_we;
  logic [7:0] walk_nb0_addr;
  logic [255:0] walk_nb0_wdata;
  logic [255:0] nb0_rdata;
  logic search_nb1_ce;
  logic search_nb1_we;
  logic [7:0] search_nb1_addr;
  logic [255:0] search_nb1_wdata;
  logic refine_nb1_ce;
  logic refine_nb1_we;
  logic [7:0] refine_nb1_addr;
  logic [255:0] refine_nb1_wdata;
  logic walk_nb1_ce;
  logic walk_nb1_we;
  logic [7:0] walk_nb1_addr;
  logic [255:0] walk_nb1_wdata;
  logic [255:0] nb1_rdata;

  // Normal requests
  logic normal_nm_ce;
  logic normal_nm_we;
  logic [7:0] normal_nm_addr;
  logic [127:0] normal_nm_wdata;
  logic refine_nm_ce;
  logic refine_nm_we;
  logic [7:0] refine_nm_addr;
  logic [127:0] refine_nm_wdata;
  logic [127:0] nm_rdata;

  // Label requests, copy i in lane i of each bus
  logic [3:0] normal_labels_ce;
  logic [3:0] normal_labels_we;
  logic [31:0] normal_labels_addr;
  logic [127:0] normal_labels_wdata;
  logic [3:0] refine_labels_ce;
  logic [3:0] refine_labels_we;
  logic [31:0] refine_labels_addr;
  logic [127:0] refine_labels_wdata;
  logic [3:0] walk_labels_ce;
  logic [3:0] walk_labels_we;
  logic [31:0] walk_labels_addr;
  logic [127:0] walk_labels_wdata;
  logic [127:0] labels_rdata;

  // Merged requests
  logic ps_ce;
  logic ps_we;
  logic [7:0] ps_addr;
  logic [127:0] ps_wdata;
  logic hg_ce;
  logic hg_we;
  logic [7:0] hg_addr;
  logic [127:0] hg_wdata;
  logic nb0_ce;
  logic nb0_we;
  logic [7:0] nb0_addr;
  logic [255:0] nb0_wdata;
  logic nb1_ce;
  logic nb1_we;
  logic [7:0] nb1_addr;
  logic [255:0] nb1_wdata;
  logic nm_ce;
  logic nm_we;
  logic [7:0] nm_addr;
  logic [127:0] nm_wdata;
  logic [3:0] labels_ce;
  logic [3:0] labels_we;
  logic [31:0] labels_addr;
  logic [127:0] labels_wdata;

  // Scan chains are stitched after placement
  assign scan_out = 17'd0;

  // Synchronize each reset in both domains
  reset_synchronizer u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  reset_synchronizer u_core_apb_reset_sync (
    .clk       (clk),
    .raw_rst_n (presetn),
    .test_mode (test_mode),
    .rst_n     (core_apb_reset_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_reset_n)
  );

  reset_synchronizer u_apb_core_reset_sync (
    .clk       (pclk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_core_reset_n)
  );

  // Bring each foreign reset's assertion onto an edge of the clock that reads it. These pairs
  // have no asynchronous clear, because the synchronizer before them asserts between edges and
  // its spread of paths to the handshakes and the point input is not timed.
  always_ff @(posedge clk) begin
    core_apb_stage_n <= core_apb_reset_n;
    core_apb_clear_n <= core_apb_stage_n;
  end

  always_ff @(posedge pclk) begin
    apb_core_stage_n <= apb_core_reset_n;
    apb_core_clear_n <= apb_core_stage_n;
  end

  // Gate the root clock, then one branch per unit
  clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (clk_root)
  );

  clock_gate u_loader_gate (
    .clk     (clk_root),
    .enable  (loader_enable),
    .scan_en (scan_en),
    .gclk    (clk_loader)
  );

  clock_gate u_search_gate (
    .clk     (clk_root),
    .enable  (search_enable),
    .scan_en (scan_en),
    .gclk    (clk_search)
  );

  clock_gate u_normal_gate (
    .clk     (clk_root),
    .enable  (normal_enable),
    .scan_en (scan_en),
    .gclk    (clk_normal)
  );

  clock_gate u_refine_gate (
    .clk     (clk_root),
    .enable  (refine_enable),
    .scan_en (scan_en),
    .gclk    (clk_refine)
  );

  clock_gate u_walk_gate (
    .clk     (clk_root),
    .enable  (walk_enable),
    .scan_en (scan_en),
    .gclk    (clk_walk)
  );

  // Registers and copies between the clocks
  apb_regs u_apb_regs (
    .pclk                (pclk),
    .rst_n               (apb_reset_n),
    .core_active         (apb_core_clear_n),
    .paddr               (apb_paddr),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .passes              (apb_passes),
    .weight              (apb_weight),
    .point_order         (apb_point_order),
    .hold                (apb_hold),
    .view                (apb_view),
    .config_send         (config_send),
    .config_idle         (config_idle),
    .config_taken        (config_taken),
    .status_take         (status_take),
    .status_busy         (copy_busy),
    .status_bricks       (copy_bricks),
    .status_brick_cycles (copy_brick_cycles),
    .status_framing      (copy_framing),
    .status_order        (copy_order),
    .status_held         (copy_held)
  );

  config_sync u_config_sync (
    .pclk              (pclk),
    .pclk_rst_n        (apb_reset_n),
    .pclk_remote_rst_n (apb_core_clear_n),
    .send              (config_send),
    .source_passes     (apb_passes),
    .source_weight     (apb_weight),
    .source_point_order (apb_point_order),
    .source_hold       (apb_hold),
    .source_view       (apb_view),
    .channel_idle      (config_idle),
    .taken             (config_taken),
    .clk               (clk),
    .clk_rst_n         (core_reset_n),
    .clk_remote_rst_n  (core_apb_clear_n),
    .copy_passes       (copy_passes),
    .copy_weight       (copy_weight),
    .copy_point_order  (copy_point_order),
    .copy_hold         (copy_hold),
    .copy_view         (copy_view),
    .pending           (config_pending),
    .usable            (config_usable),
    .busy              (config_busy)
  );

  status_sync u_status_sync (
    .clk               (clk),
    .clk_rst_n         (core_reset_n),
    .clk_remote_rst_n  (core_apb_clear_n),
    .busy              (busy),
    .bricks            (bricks),
    .brick_cycles      (brick_cycles),
    .status_event      (status_event),
    .framing_event     (framing_error_event),
    .order_event       (order_error_event),
    .held              (held),
    .pending           (status_pending),
    .pclk              (pclk),
    .pclk_rst_n        (apb_reset_n),
    .pclk_remote_rst_n (apb_core_clear_n),
    .take              (status_take),
    .copy_busy         (copy_busy),
    .copy_bricks       (copy_bricks),
    .copy_brick_cycles (copy_brick_cycles),
    .copy_framing      (copy_framing),
    .copy_order        (copy_order),
    .copy_held         (copy_held)
  );

  // HELD: HOLD taken by the clk domain and nothing of a brick left (input buffer empty, loader
  // waiting for a first beat, engine idle with a clean grid, no result beat waiting)
  assign held = config_usable & copy_hold & input_empty & expect_first & accept_first & ~result_waiting;

  // Sequence the phases and wake the root clock
  engine_control u_engine_control (
    .clk                  (clk),
    .clk_root             (clk_root),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .input_active         (input_active),
    .result_waiting       (result_waiting),
    .config_busy          (config_busy),
    .status_pending       (status_pending),
    .first_beat_accepted  (first_beat_accepted),
    .last_result_accepted (last_result_accepted),
    .config_passes        (copy_passes),
    .config_weight        (copy_weight),
    .config_point_order   (copy_point_order),
    .config_view          (copy_view),
    .clear_start          (clear_start),
    .clear_busy           (clear_busy),
    .brick_loaded         (brick_loaded),
    .framing_error_event  (framing_error_event),
    .order_error_event    (order_error_event),
    .search_start         (search_start),
    .search_done          (search_done),
    .normal_idle          (normal_idle),
    .refine_start         (refine_start),
    .refine_done          (refine_done),
    .walk_start           (walk_start),
    .walk_done            (walk_done),
    .final_bank           (final_bank),
    .passes               (passes),
    .weight               (weight),
    .point_order          (point_order),
    .view                 (view),
    .accept_first         (accept_first),
    .hold_input           (hold_input),
    .busy                 (busy),
    .bricks               (bricks),
    .brick_cycles         (brick_cycles),
    .status_event         (status_event),
    .root_enable          (root_enable),
    .loader_enable        (loader_enable),
    .search_enable        (search_enable),
    .normal_enable        (normal_enable),
    .refine_enable        (refine_enable),
    .walk_enable          (walk_enable)
  );

  // Port stages on the free-running clock
  point_input_port u_point_input_port (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_last             (in_last),
    .loader_ticks        (root_enable & loader_enable),
    .loader_expect_first (expect_first),
    .engine_ticks        (root_enable),
    .accept_first        (accept_first),
    .hold_input          (hold_input),
    .config_pending      (config_pending),
    .config_usable       (config_usable),
    .config_hold         (copy_hold),
    .first_beat_accepted (first_beat_accepted),
    .active              (input_active),
    .empty               (input_empty)
  );

  result_output_port u_result_output_port (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .res_last             (res_last),
    .walk_ticks           (root_enable & walk_enable),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tready        (m_axis_tready),
    .engine_ticks         (root_enable),
    .last_result_accepted (last_result_accepted),
    .waiting              (result_waiting)
  );

  // Processing units
  brick_loader u_brick_loader (
    .clk                 (clk_loader),
    .rst_n               (core_reset_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_last             (in_last),
    .point_order         (point_order),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .expect_first        (expect_first),
    .brick_loaded        (brick_loaded),
    .max_displacement    (max_displacement),
    .framing_error_event (framing_error_event),
    .order_error_event   (order_error_event),
    .ps_ce               (loader_ps_ce),
    .ps_we               (loader_ps_we),
    .ps_addr             (loader_ps_addr),
    .ps_wdata            (loader_ps_wdata),
    .ps_rdata            (ps_rdata),
    .hg_ce               (loader_hg_ce),
    .hg_we               (loader_hg_we),
    .hg_addr             (loader_hg_addr),
    .hg_wdata            (loader_hg_wdata),
    .hg_rdata            (hg_rdata)
  );

  neighbor_search #(
    .LANES (LANES)
  ) u_neighbor_search (
    .clk              (clk_search),
    .rst_n            (core_reset_n),
    .start            (search_start),
    .max_displacement (max_displacement),
    .ps_ce            (search_ps_ce),
    .ps_we            (search_ps_we),
    .ps_addr          (search_ps_addr),
    .ps_wdata         (search_ps_wdata),
    .ps_rdata         (ps_rdata),
    .hg_ce            (search_hg_ce),
    .hg_we            (search_hg_we),
    .hg_addr          (search_hg_addr),
    .hg_wdata         (search_hg_wdata),
    .hg_rdata         (hg_rdata),
    .nb0_ce           (search_nb0_ce),
    .nb0_we           (search_nb0_we),
    .nb0_addr         (search_nb0_addr),
    .nb0_wdata        (search_nb0_wdata),
    .nb0_rdata        (nb0_rdata),
    .nb1_ce           (search_nb1_ce),
    .nb1_we           (search_nb1_we),
    .nb1_addr         (search_nb1_addr),
    .nb1_wdata        (search_nb1_wdata),
    .nb1_rdata        (nb1_rdata),
    .list_valid       (list_valid),
    .list_ready       (list_ready),
    .list_last        (list_last),
    .list_empty       (list_empty),
    .list_offset      (list_offset),
    .list_point       (list_point),
    .list_coord       (list_coord),
    .done             (search_done)
  );

  // Check the function only in func mode
  assign functional_mode = ~test_mode & ~scan_en;

  normal_pipeline u_normal_pipeline (
    .clk          (clk_normal),
    .rst_n        (core_reset_n),
    .functional   (functional_mode),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_last    (list_last),
    .list_empty   (list_empty),
    .list_offset  (list_offset),
    .list_point   (list_point),
    .list_coord   (list_coord),
    .view         (view),
    .nm_ce        (normal_nm_ce),
    .nm_we        (normal_nm_we),
    .nm_addr      (normal_nm_addr),
    .nm_wdata     (normal_nm_wdata),
    .nm_rdata     (nm_rdata),
    .labels_ce    (normal_labels_ce),
    .labels_we    (normal_labels_we),
    .labels_addr  (normal_labels_addr),
    .labels_wdata (normal_labels_wdata),
    .labels_rdata (labels_rdata),
    .idle         (normal_idle)
  );

  label_refine u_label_refine (
    .clk          (clk_refine),
    .rst_n        (core_reset_n),
    .start        (refine_start),
    .passes       (passes),
    .weight       (weight),
    .nm_ce        (refine_nm_ce),
    .nm_we        (refine_nm_we),
    .nm_addr      (refine_nm_addr),
    .nm_wdata     (refine_nm_wdata),
    .nm_rdata     (nm_rdata),
    .nb0_ce       (refine_nb0_ce),
    .nb0_we       (refine_nb0_we),
    .nb0_addr     (refine_nb0_addr),
    .nb0_wdata    (refine_nb0_wdata),
    .nb0_rdata    (nb0_rdata),
    .nb1_ce       (refine_nb1_ce),
    .nb1_we       (refine_nb1_we),
    .nb1_addr     (refine_nb1_addr),
    .nb1_wdata    (refine_nb1_wdata),
    .nb1_rdata    (nb1_rdata),
    .labels_ce    (refine_labels_ce),
    .labels_we    (refine_labels_we),
    .labels_addr  (refine_labels_addr),
    .labels_wdata (refine_labels_wdata),
    .labels_rdata (labels_rdata),
    .done         (refine_done)
  );

  component_walk u_component_walk (
    .clk          (clk_walk),
    .rst_n        (core_reset_n),
    .start        (walk_start),
    .final_bank   (final_bank),
    .nb0_ce       (walk_nb0_ce),
    .nb0_we       (walk_nb0_we),
    .nb0_addr     (walk_nb0_addr),
    .nb0_wdata    (walk_nb0_wdata),
    .nb0_rdata    (nb0_rdata),
    .nb1_ce       (walk_nb1_ce),
    .nb1_we       (walk_nb1_we),
    .nb1_addr     (walk_nb1_addr),
    .nb1_wdata    (walk_nb1_wdata),
    .nb1_rdata    (nb1_rdata),
    .labels_ce    (walk_labels_ce),
    .labels_we    (walk_labels_we),
    .labels_addr  (walk_labels_addr),
    .labels_wdata (walk_labels_wdata),
    .labels_rdata (labels_rdata),
    .ps_ce        (walk_ps_ce),
    .ps_we        (walk_ps_we),
    .ps_addr      (walk_ps_addr),
    .ps_wdata     (walk_ps_wdata),
    .ps_rdata     (ps_rdata),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .done         (walk_done)
  );

  // Merge the requests; an idle unit drives zeros
  assign ps_ce = loader_ps_ce | search_ps_ce | walk_ps_ce;
  assign ps_we = loader_ps_we | search_ps_we | walk_ps_we;
  assign ps_addr = loader_ps_addr | search_ps_addr | walk_ps_addr;
  assign ps_wdata = loader_ps_wdata | search_ps_wdata | walk_ps_wdata;

  assign hg_ce = loader_hg_ce | search_hg_ce;
  assign hg_we = loader_hg_we | search_hg_we;
  assign hg_addr = loader_hg_addr | search_hg_addr;
  assign hg_wdata = loader_hg_wdata | search_hg_wdata;

  assign nb0_ce = search_nb0_ce | refine_nb0_ce | walk_nb0_ce;
  assign nb0_we = search_nb0_we | refine_nb0_we | walk_nb0_we;
  assign nb0_addr = search_nb0_addr | refine_nb0_addr | walk_nb0_addr;
  assign nb0_wdata = search_nb0_wdata | refine_nb0_wdata | walk_nb0_wdata;

  assign nb1_ce = search_nb1_ce | refine_nb1_ce | walk_nb1_ce;
  assign nb1_we = search_nb1_we | refine_nb1_we | walk_nb1_we;
  assign nb1_addr = search_nb1_addr | refine_nb1_addr | walk_nb1_addr;
  assign nb1_wdata = search_nb1_wdata | refine_nb1_wdata | walk_nb1_wdata;

  assign nm_ce = normal_nm_ce | refine_nm_ce;
  assign nm_we = normal_nm_we | refine_nm_we;
  assign nm_addr = normal_nm_addr | refine_nm_addr;
  assign nm_wdata = normal_nm_wdata | refine_nm_wdata;

  assign labels_ce = normal_labels_ce | refine_labels_ce | walk_labels_ce;
  assign labels_we = normal_labels_we | refine_labels_we | walk_labels_we;
  assign labels_addr = normal_labels_addr | refine_labels_addr | walk_labels_addr;
  assign labels_wdata = normal_labels_wdata | refine_labels_wdata | walk_labels_wdata;

  // Memories
  sram_256x128 u_point_store (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (ps_ce),
    .we        (ps_we),
    .addr      (ps_addr),
    .wdata     (ps_wdata),
    .rdata     (ps_rdata)
  );

  sram_256x128 u_hash_grid (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (hg_ce),
    .we        (hg_we),
    .addr      (hg_addr),
    .wdata     (hg_wdata),
    .rdata     (hg_rdata)
  );

  sram_256x256 u_neighbors0 (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (nb0_ce),
    .we        (nb0_we),
    .addr      (nb0_addr),
    .wdata     (nb0_wdata),
    .rdata     (nb0_rdata)
  );

  sram_256x256 u_neighbors1 (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (nb1_ce),
    .we        (nb1_we),
    .addr      (nb1_addr),
    .wdata     (nb1_wdata),
    .rdata     (nb1_rdata)
  );

  sram_256x128 u_normals (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (nm_ce),
    .we        (nm_we),
    .addr      (nm_addr),
    .wdata     (nm_wdata),
    .rdata     (nm_rdata)
  );

  sram_256x32 u_labels0 (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (labels_ce[0]),
    .we        (labels_we[0]),
    .addr      (labels_addr[7:0]),
    .wdata     (labels_wdata[31:0]),
    .rdata     (labels_rdata[31:0])
  );

  sram_256x32 u_labels1 (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (labels_ce[1]),
    .we        (labels_we[1]),
    .addr      (labels_addr[15:8]),
    .wdata     (labels_wdata[63:32]),
    .rdata     (labels_rdata[63:32])
  );

  sram_256x32 u_labels2 (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (labels_ce[2]),
    .we        (labels_we[2]),
    .addr      (labels_addr[23:16]),
    .wdata     (labels_wdata[95:64]),
    .rdata     (labels_rdata[95:64])
  );

  sram_256x32 u_labels3 (
    .clk       (clk_root),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (labels_ce[3]),
    .we        (labels_we[3]),
    .addr      (labels_addr[31:24]),
    .wdata     (labels_wdata[127:96]),
    .rdata     (labels_rdata[127:96])
  );

endmodule
