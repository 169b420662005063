// Spearfish-PRS header parser: ingress, eight parser tiles, lookup banks and configuration.
module prs_top (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          s_axi_aclk,
  input  logic          s_axi_aresetn,

  // RECEIVE BUS
  input  logic          rx_valid,
  input  logic [1023:0] rx_data,
  input  logic [3:0]    rx_sop,
  input  logic [3:0]    rx_eop,

  // HEADER VECTORS
  output logic          hv0_valid,
  output logic [207:0]  hv0_data,
  output logic          hv1_valid,
  output logic [207:0]  hv1_data,

  // AXI4-LITE
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // TEST
  input  logic          test_mode,
  output logic          mbist_done,
  output logic          mbist_fail,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   scan_in,        // chains 8 to 11 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]   scan_out
);

  localparam int C = prs_pkg::CONTEXTS;

  // CORE RESET
  logic       core_rst_n;
  logic       core_in_reset;
  logic       tile_reset_stage;
  logic [7:0] tile_rst_n;                 // one register beside each tile

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    core_in_reset    <= ~core_rst_n;
    tile_reset_stage <= core_rst_n;
    tile_rst_n       <= {8{tile_reset_stage}};
  end

  // INGRESS
  logic [1:0]   cut_valid;
  logic [511:0] cut0_data;
  logic [511:0] cut1_data;
  logic [2:0]   ev_rx_starts;
  logic [2:0]   ev_drop_runt;
  logic [2:0]   ev_drop_extra_start;
  logic [2:0]   ev_err_framing;

  rx_ingress u_rx_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_sop              (rx_sop),
    .rx_eop              (rx_eop),
    .cut_valid           (cut_valid),
    .win0_data           (cut0_data),
    .win1_data           (cut1_data),
    .ev_rx_starts        (ev_rx_starts),
    .ev_drop_runt        (ev_drop_runt),
    .ev_drop_extra_start (ev_drop_extra_start),
    .ev_err_framing      (ev_err_framing)
  );

  // DISPATCH
  logic                  parse_enable;
  logic                  contexts_busy;
  logic [1:0]            alloc_valid;
  logic [5:0]            alloc0;
  logic [5:0]            alloc1;
  logic [7:0]            wake;
  logic [8*C-1:0]        load0_all;
  logic [8*C-1:0]        load1_all;
  logic [511:0]          west_win0;
  logic [511:0]          west_win1;
  logic [7:0]            ret_valid_all;
  logic [23:0]           ret_ctx_all;
  logic [1:0]            release_valid;
  logic [5:0]            release0;
  logic [5:0]            release1;
  logic                  commands_out;
  logic [1:0]            ev_windows;
  logic [1:0]            ev_drop_no_context;
  logic [1:0]            ev_drop_disabled;

  dispatch #(
    .CONTEXTS (C)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .parse_enable       (parse_enable),
    .cut_valid          (cut_valid),
    .cut0_data          (cut0_data),
    .cut1_data          (cut1_data),
    .release_valid      (release_valid),
    .release0           (release0),
    .release1           (release1),
    .commands_out       (commands_out),
    .contexts_busy      (contexts_busy),
    .alloc_valid        (alloc_valid),
    .alloc0             (alloc0),
    .alloc1             (alloc1),
    .wake               (wake),
    .load0_all          (load0_all),
    .load1_all          (load1_all),
    .win0_data          (west_win0),
    .win1_data          (west_win1),
    .ev_windows         (ev_windows),
    .ev_drop_no_context (ev_drop_no_context),
    .ev_drop_disabled   (ev_drop_disabled)
  );

  // SPINE REPEATER FOR COLUMNS 2 AND 3
  logic [3:0]     east_wake;
  logic [4*C-1:0] east_load0;
  logic [4*C-1:0] east_load1;
  logic [511:0]   east_win0;
  logic [511:0]   east_win1;

  win_repeater #(
    .CONTEXTS (C)
  ) u_win_repeater (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wake_in   ({wake[7:6], wake[3:2]}),
    .load0_in  ({load0_all[C*8-1:C*6], load0_all[C*4-1:C*2]}),
    .load1_in  ({load1_all[C*8-1:C*6], load1_all[C*4-1:C*2]}),
    .win0_in   (west_win0),
    .win1_in   (west_win1),
    .wake_out  (east_wake),
    .load0_out (east_load0),
    .load1_out (east_load1),
    .win0_out  (east_win0),
    .win1_out  (east_win1)
  );

  // PARSE SETTINGS
  logic [7:0] cfg_start_state;
  logic [5:0] cfg_start_offset;
  logic [3:0] cfg_max_lookups;

  // TILES
  logic [7:0]     req_valid_all;
  logic [23:0]    req_ctx_all;
  logic [191:0]   req_key_all;
  logic [7:0]     req_credit_all;
  logic [7:0]     res_valid_all;
  logic [23:0]    res_ctx_all;
  logic [7:0]     res_hit_all;
  logic [199:0]   res_action_all;
  logic [8*C-1:0] ctx_done_all;
  logic [1663:0]  hv_data_all;
  logic [7:0]     tile_scan_out [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam bit EAST = (t % 4) >= 2;
    localparam int E    = (t / 4) * 2 + (t % 4) - 2;  // index among the eastern tiles

    logic           tile_wake;
    logic [C-1:0]   tile_load0;
    logic [C-1:0]   tile_load1;
    logic [511:0]   tile_win0;
    logic [511:0]   tile_win1;
    logic [7:0]     tile_scan_in;

    if (EAST) begin : g_east
      assign tile_wake  = east_wake[E];
      assign tile_load0 = east_load0[C*E +: C];
      assign tile_load1 = east_load1[C*E +: C];
      assign tile_win0  = east_win0;
      assign tile_win1  = east_win1;
    end else begin : g_west
      assign tile_wake  = wake[t];
      assign tile_load0 = load0_all[C*t +: C];
      assign tile_load1 = load1_all[C*t +: C];
      assign tile_win0  = west_win0;
      assign tile_win1  = west_win1;
    end

    if (t == 0) begin : g_chain_start
      assign tile_scan_in = scan_in[7:0];
    end else begin : g_chain_next
      assign tile_scan_in = tile_scan_out[t-1];
    end

    prs_tile u_tile (
      .clk              (clk),
      .rst_n            (tile_rst_n[t]),
      .scan_en          (scan_en),
      .scan_in          (tile_scan_in),
      .scan_out         (tile_scan_out[t]),
      .wake             (tile_wake),
      .win0_data        (tile_win0),
      .win1_data        (tile_win1),
      .load0            (tile_load0),
      .load1            (tile_load1),
      .cfg_start_state  (cfg_start_state),
      .cfg_start_offset (cfg_start_offset),
      .cfg_max_lookups  (cfg_max_lookups),
      .req_valid        (req_valid_all[t]),
      .req_ctx          (req_ctx_all[3*t +: 3]),
      .req_key          (req_key_all[24*t +: 24]),
      .req_credit       (req_credit_all[t]),
      .res_valid        (res_valid_all[t]),
      .res_ctx          (res_ctx_all[3*t +: 3]),
      .res_hit          (res_hit_all[t]),
      .res_action       (res_action_all[25*t +: 25]),
      .ctx_done         (ctx_done_all[C*t +: C]),
      .ret_valid        (ret_valid_all[t]),
      .ret_ctx          (ret_ctx_all[3*t +: 3]),
      .hv_data          (hv_data_all[208*t +: 208])
    );
  end

  // SCAN OUTPUTS
  assign scan_out = {4'b0000, tile_scan_out[7]};

  // RETIRE
  logic [1:0] ev_vectors;
  logic [1:0] ev_end_miss;
  logic [1:0] ev_end_overrun;
  logic [1:0] ev_end_limit;

  retire #(
    .CONTEXTS (C)
  ) u_retire (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc0         (alloc0),
    .alloc1         (alloc1),
    .ctx_done_all   (ctx_done_all),
    .ret_valid_all  (ret_valid_all),
    .ret_ctx_all    (ret_ctx_all),
    .release_valid  (release_valid),
    .release0       (release0),
    .release1       (release1),
    .commands_out   (commands_out),
    .hv_data_all    (hv_data_all),
    .hv0_valid      (hv0_valid),
    .hv0_data       (hv0_data),
    .hv1_valid      (hv1_valid),
    .hv1_data       (hv1_data),
    .ev_vectors     (ev_vectors),
    .ev_end_miss    (ev_end_miss),
    .ev_end_overrun (ev_end_overrun),
    .ev_end_limit   (ev_end_limit)
  );

  // LOOKUP CROSSBAR
  logic [2:0]  lookup_grants;
  logic [3:0]  table_write_pending;
  logic [3:0]  table_write_hold;
  logic [3:0]  bank_wake;
  logic [3:0]  bank_lookup_valid;
  logic [95:0] bank_lookup_key;
  logic [23:0] bank_lookup_tag;
  logic [3:0]  bank_result_valid;
  logic [23:0] bank_result_tag;
  logic [3:0]  bank_result_hit;
  logic [99:0] bank_result_action;

  lookup_xbar u_lookup_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req_valid_all       (req_valid_all),
    .req_ctx_all         (req_ctx_all),
    .req_key_all         (req_key_all),
    .req_credit_all      (req_credit_all),
    .res_valid_all       (res_valid_all),
    .res_ctx_all         (res_ctx_all),
    .res_hit_all         (res_hit_all),
    .res_action_all      (res_action_all),
    .lookup_grants       (lookup_grants),
    .table_write_pending (table_write_pending),
    .table_write_hold    (table_write_hold),
    .bank_wake           (bank_wake),
    .bank_lookup_valid   (bank_lookup_valid),
    .bank_lookup_key     (bank_lookup_key),
    .bank_lookup_tag     (bank_lookup_tag),
    .bank_result_valid   (bank_result_valid),
    .bank_result_tag     (bank_result_tag),
    .bank_result_hit     (bank_result_hit),
    .bank_result_action  (bank_result_action)
  );

  // LOOKUP BANKS
  logic [1:0]  table_write_select;
  logic [7:0]  table_write_address;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_done;
  logic        bist_active;
  logic        bist_enable;
  logic        bist_action_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic [15:0] bist_mismatch;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tcam_bank u_bank (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .lookup_wake         (bank_wake[b]),
      .lookup_valid        (bank_lookup_valid[b]),
      .lookup_key          (bank_lookup_key[24*b +: 24]),
      .lookup_tag          (bank_lookup_tag[6*b +: 6]),
      .result_valid        (bank_result_valid[b]),
      .result_tag          (bank_result_tag[6*b +: 6]),
      .result_hit          (bank_result_hit[b]),
      .result_action       (bank_result_action[25*b +: 25]),
      .table_write_pending (table_write_pending[b]),
      .table_write_select  (table_write_select),
      .table_write_address (table_write_address),
      .table_write_data    (table_write_data),
      .table_write_done    (table_write_done[b]),
      .bist_active         (bist_active),
      .bist_enable         (bist_enable),
      .bist_action_enable  (bist_action_enable),
      .bist_write          (bist_write),
      .bist_address        (bist_address),
      .bist_data           (bist_data),
      .bist_mismatch       (bist_mismatch[4*b +: 4])
    );
  end

  // AXI SLAVE
  logic        hs_req;
  logic        hs_write;
  logic [15:2] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;

  axi_regs u_axi_regs (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_in_reset (core_in_reset),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .hs_err        (hs_err)
  );

  // CONFIGURATION
  logic [383:0] counter_values;
  logic         bist_request;
  logic         bist_busy;
  logic [15:0]  bist_fail_map;

  cfg_ctrl u_cfg_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .hs_req              (hs_req),
    .hs_write            (hs_write),
    .hs_addr             (hs_addr),
    .hs_wdata            (hs_wdata),
    .hs_ack              (hs_ack),
    .hs_rdata            (hs_rdata),
    .hs_err              (hs_err),
    .parse_enable        (parse_enable),
    .cfg_start_state     (cfg_start_state),
    .cfg_start_offset    (cfg_start_offset),
    .cfg_max_lookups     (cfg_max_lookups),
    .contexts_busy       (contexts_busy),
    .counter_values      (counter_values),
    .table_write_pending (table_write_pending),
    .table_write_hold    (table_write_hold),
    .table_write_select  (table_write_select),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_done    (table_write_done),
    .bist_request        (bist_request),
    .bist_busy           (bist_busy),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .bist_fail_map       (bist_fail_map)
  );

  // COUNTERS
  counters u_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ev_rx_starts        (ev_rx_starts),
    .ev_windows          (ev_windows),
    .ev_drop_no_context  (ev_drop_no_context),
    .ev_drop_disabled    (ev_drop_disabled),
    .ev_drop_runt        (ev_drop_runt),
    .ev_drop_extra_start (ev_drop_extra_start),
    .ev_err_framing      (ev_err_framing),
    .ev_vectors          (ev_vectors),
    .ev_end_miss         (ev_end_miss),
    .ev_end_overrun      (ev_end_overrun),
    .ev_end_limit        (ev_end_limit),
    .ev_lookups          (lookup_grants),
    .counter_values      (counter_values)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bist_request       (bist_request),
    .bist_busy          (bist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .bist_fail_map      (bist_fail_map),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_action_enable (bist_action_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mismatch      (bist_mismatch)
  );

endmodule
