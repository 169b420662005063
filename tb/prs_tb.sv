`timescale 1ns/1ps

module prs_tb;

  // LIMITS
  localparam int SCRIPT_DEPTH  = 16384;
  localparam int SEGMENT_DEPTH = 16384;
  localparam int WINDOW_DEPTH  = 8192;
  localparam int CYCLE_LIMIT   = 60000;
  localparam int QUIET_CYCLES  = 200;
  localparam int AXI_TIMEOUT   = 4000;
  localparam int BIST_TIMEOUT  = 12000;
  localparam int ERROR_LIMIT   = 40;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_BEAT       = 8'd1;
  localparam logic [7:0] OP_IDLE       = 8'd2;
  localparam logic [7:0] OP_WRITE      = 8'd3;
  localparam logic [7:0] OP_READ       = 8'd4;
  localparam logic [7:0] OP_WRITE_READ = 8'd5;
  localparam logic [7:0] OP_WAIT_BIST  = 8'd6;
  localparam logic [7:0] OP_DRAIN      = 8'd7;
  localparam logic [7:0] OP_MARK       = 8'd8;
  localparam logic [7:0] OP_CORE_RESET = 8'd9;
  localparam logic [7:0] OP_AXI_RESET  = 8'd10;
  localparam logic [7:0] OP_CHECK      = 8'd11;
  localparam logic [7:0] OP_AXI_AFTER  = 8'd12;
  localparam logic [7:0] OP_END        = 8'd15;

  localparam logic [7:0] FLAG_ASYNC        = 8'h04;
  localparam logic [7:0] FLAG_SLOW_READY   = 8'h08;
  localparam logic [7:0] FLAG_ANY_RESPONSE = 8'h10;
  localparam logic [7:0] FLAG_MAY_ABORT    = 8'h20;
  localparam logic [7:0] FLAG_CAPTURE      = 8'h40;
  localparam logic [7:0] FLAG_REFERENCE    = 8'h80;
  // OP_CORE_RESET: rst_n low for exactly the given cycles (0: a glitch over one edge)
  localparam logic [7:0] FLAG_EXACT_LOW    = 8'h01;

  // window tags
  localparam logic [7:0] TAG_LOADED   = 8'h04;  // may be dropped for want of a free context
  localparam logic [7:0] TAG_TOGETHER = 8'h08;
  localparam logic [7:0] TAG_SWEEP    = 8'h10;
  localparam logic [7:0] TAG_DROP     = 8'h20;
  localparam logic [7:0] TAG_DELIVER  = 8'h40;
  localparam logic [7:0] TAG_CONTEXT  = 8'h80;

  // window offsets from the bist_start write that the sweep must cover
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST  = 3;

  localparam int MARK_LOAD_START    = 1;
  localparam int MARK_LOAD_END      = 2;
  localparam int MARK_MEASURE_START = 3;
  localparam int MARK_MEASURE_END   = 4;
  localparam int MARK_GROUP_BEGIN   = 5;
  localparam int MARK_GROUP_END     = 6;
  localparam int MARK_CUT_BEGIN     = 7;
  localparam int MARK_CUT_END       = 8;
  localparam int MARK_REWRITE_BEGIN = 9;
  localparam int MARK_REWRITE_END   = 10;
  localparam int MARK_PACED_BEGIN   = 11;
  localparam int MARK_PACED_END     = 12;

  // REGISTERS
  localparam logic [15:0] REG_CTRL     = 16'h0004;
  localparam logic [15:0] COUNTER_BASE = 16'h0040;
  localparam int COUNTER_COUNT = 12;
  localparam int C_WINDOWS         = 1;
  localparam int C_DROP_NO_CONTEXT = 2;
  localparam int C_DROP_DISABLED   = 3;
  localparam int C_VECTORS         = 7;
  localparam int C_LOOKUPS         = 8;
  localparam int C_END_MISS        = 9;
  localparam int C_END_OVERRUN     = 10;
  localparam int C_END_LIMIT       = 11;

  // DUT PORTS
  logic           clk           = 1'b0;
  logic           s_axi_aclk    = 1'b0;
  logic           rst_n         = 1'b0;
  logic           s_axi_aresetn = 1'b0;
  logic           rx_valid      = 1'b0;
  logic [1023:0]  rx_data       = '0;
  logic [3:0]     rx_sop        = '0;
  logic [3:0]     rx_eop        = '0;
  logic           hv0_valid;
  logic [207:0]   hv0_data;
  logic           hv1_valid;
  logic [207:0]   hv1_data;
  logic           s_axi_awvalid = 1'b0;
  logic           s_axi_awready;
  logic [15:0]    s_axi_awaddr  = '0;
  logic           s_axi_wvalid  = 1'b0;
  logic           s_axi_wready;
  logic [31:0]    s_axi_wdata   = '0;
  logic [3:0]     s_axi_wstrb   = '0;
  logic           s_axi_bvalid;
  logic           s_axi_bready  = 1'b0;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arvalid = 1'b0;
  logic           s_axi_arready;
  logic [15:0]    s_axi_araddr  = '0;
  logic           s_axi_rvalid;
  logic           s_axi_rready  = 1'b0;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;
  logic           test_mode     = 1'b0;
  logic           mbist_done;
  logic           mbist_fail;
  logic           scan_en       = 1'b0;
  logic [11:0]    scan_in       = '0;
  logic [11:0]    scan_out;

  prs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .hv0_valid     (hv0_valid),
    .hv0_data      (hv0_data),
    .hv1_valid     (hv1_valid),
    .hv1_data      (hv1_data),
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
    .test_mode     (test_mode),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [127:0] script     [SCRIPT_DEPTH];
  logic [255:0] segments   [SEGMENT_DEPTH];
  logic [215:0] expected   [WINDOW_DEPTH];
  logic [415:0] alternates [WINDOW_DEPTH];

  string test_name;
  bit    short_run;
  bit    has_alternates;
  bit    allow_no_context;

  // CLOCKS
  real period_ns;
  int  period_ps;
  int  high_ps;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;

    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
    $readmemh({"tests/cases/", test_name, "_segments.hex"}, segments);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expected);
    has_alternates = test_name == "tablewrite" || test_name == "resets" || test_name == "cutwrite";
    if (has_alternates)
      $readmemh({"tests/cases/", test_name, "_alternates.hex"}, alternates);
    short_run = test_name == "shortreset";
    allow_no_context = test_name == "saturate" || test_name == "mixed" ||
                       test_name == "tablewrite" || test_name == "order";
    test_mode = test_name == "bist";

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int errors = 0;

  task automatic error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic string describe(int index);
    return $sformatf("window %0d (expected %h)", index, expected[index][207:0]);
  endfunction

  // CORE RESET ENTRY
  localparam int SYNC_WINDOW_PS = 20;  // setup or hold window taken for the synchronizer

  int          reset_seed = 1;
  logic [31:0] offset_state;
  bit          core_reset_on = 1'b0;
  bit          core_entering = 1'b0;
  int          fall_edges = 0;   // rising edges of clk since rst_n fell, while it is low
  int          since_fall = 0;   // rising edges of clk since rst_n fell, whatever it does next
  int          entry_edges = 2;  // the last of them after which a vector may leave
  int          fall_delay_ps = 0;
  int          fall_kinds [3] = '{default: 0};
  int          late_falls = 0;
  int          entry_vectors = 0;

  initial begin
    void'($value$plusargs("seed=%d", reset_seed));
    offset_state = 32'h2545F491 ^ 32'(reset_seed) * 32'h9E3779B9;
  end

  always @(posedge clk) begin
    fall_edges <= rst_n ? 0 : fall_edges + 1;
    since_fall <= since_fall + 1;
  end

  // RESET EDGES
  // The edges of the interface's section "Clocks and resets". E0 is the first rising edge
  // of clk at which rst_n is low, N the edges in a row at which it is, and the synchronized
  // reset lasts M = max(N, 5) cycles: it asserts at E1, the top's registers take it from
  // E2 to E(M+1), core_in_reset is set from E2 to E(M+2), and the first beat taken is the
  // one sampled at E(M+3). The bench sees rst_n as the synchronizer does in a simulation
  // without delays: a fall or rise inside the setup or hold window counts as done before
  // the edge, and the RESET_WINDOW release below corrects N for its forced first stage.
  localparam int STRETCH_CYCLES = 5;
  bit edges_on   = 1'b1;    // a core reset has begun, the power-up reset included
  int edge_index = -1;      // k from E(k) on; -1 before E0
  int low_edges  = 0;       // N so far
  bit low_known  = 1'b0;    // N is final
  int e0_cycle   = 0;       // the cycle whose beat E0 samples
  bit power_up   = 1'b1;    // the edges are those of the power-up reset

  // shortreset: cases by length (0 for the glitch), with the AXI reset, with a table write
  localparam int SHORT_LENGTHS = 9;
  int  short_length = 0;
  int  short_tally  = 0;
  bit  short_case   = 1'b0;
  int  short_started  [SHORT_LENGTHS * 4] = '{default: 0};   // by length * 4 + AXI reset * 2 + write
  int  short_answered [SHORT_LENGTHS * 4] = '{default: 0};
  int  short_followers = 0;   // resets right behind another
  int  short_waiting = 0;     // resets with a read that waits while the slave sees the core in reset
  int  short_quiet = 0;       // cases without windows in flight, or without a vector in the 32 cycles before the fall
  bit  idle_reset = 1'b0;     // an idle case: nothing in flight, and nothing driven until past E(M+8)
  int  short_idle [SHORT_LENGTHS * 2] = '{default: 0};   // idle cases by length * 2 + AXI reset

  // both resets at their minimum lengths in a cycle of an AXI transfer, by the cycles
  // from its queueing to the reset operation, for a register read and a table write
  localparam int TRANSFER_OFFSETS = 32;
  int  together_cut   [2][TRANSFER_OFFSETS] = '{default: '{default: 0}};
  int  together_after [2] = '{default: 0};   // cases whose transfer had ended before the reset
  int  queued_cycle = 0;                      // of the last transfer queued by the script
  bit  queued_write = 1'b0;

  // an exact level with one edge 1 ps from a rising edge of clk, inside the
  // synchronizer's window, by fall or rise * 2 + sampled low
  int  window_cases [4] = '{default: 0};
  int  unsampled = 0;   // levels that no edge sampled
  int  power_up_started  = 0;   // accesses in the first AXI cycle after the power-up resets
  int  power_up_answered = 0;

  function automatic int stretched_m();
    return low_edges > STRETCH_CYCLES ? low_edges : STRETCH_CYCLES;
  endfunction

  always @(posedge clk)
    if (edges_on) begin
      if (edge_index < 0 && rst_n) begin
        // a low level that no edge sampled, which the block ignores
        edges_on = 1'b0;
        core_entering = 1'b0;
        core_reset_on = 1'b0;
        align_pending = 1'b0;
        unsampled++;
      end else if (edge_index < 0) begin
        edge_index = 0;
        low_edges = 1;
        low_known = 1'b0;
        e0_cycle = cycle;
      end else begin
        edge_index++;
        if (!low_known) begin
          if (!rst_n)
            low_edges++;
          else
            low_known = 1'b1;
        end
      end
    end

  function automatic int draw(int range);
    offset_state ^= offset_state << 13;
    offset_state ^= offset_state >> 17;
    offset_state ^= offset_state << 5;
    return int'(offset_state % 32'(range));
  endfunction

  // SCOREBOARD
  int  formed = 0;
  int  pointer = 0;
  int  formed_cycle [WINDOW_DEPTH];
  int  latency      [WINDOW_DEPTH];
  bit  drop_ok      [WINDOW_DEPTH];
  bit  arrived      [WINDOW_DEPTH];
  bit  enable_known = 1'b0;
  int  last_delivery = 0;
  int  delivered_total = 0;
  int  dropped_total = 0;
  int  lost_total = 0;

  int  delivered_epoch = 0;
  int  dropped_epoch = 0;
  int  formed_epoch = 0;
  int  lookups_epoch = 0;
  int  end_count_epoch [4] = '{default: 0};
  bit  disabled_epoch = 1'b0;

  logic [2:0] version_mask = 3'b001;
  int         version_count [3] = '{default: 0};
  logic [2:0] version_history [CYCLE_LIMIT + 1];
  bit         group_on = 1'b0;
  int         groups_new = 0;
  int         groups_old = 0;
  logic [2:0] group_version;

  // table writes whose response an AXI reset cut, with a core reset after it
  localparam int CUT_TRIALS = 64;
  int         trials = 0;
  bit         trial_open = 1'b0;
  bit         response_cut = 1'b0;
  int         trial_handshake;
  bit         trial_core_reset;
  logic [2:0] trial_version    [CUT_TRIALS];
  bit         trial_unanswered [CUT_TRIALS];
  int         axi_cut_at       [CUT_TRIALS];  // cycles from the write's handshake
  int         core_cut_at      [CUT_TRIALS];
  logic [2:0] before_rewrite   [CUT_TRIALS];
  logic [2:0] after_rewrite    [CUT_TRIALS];
  int         dependent_before [CUT_TRIALS];
  int         dependent_after  [CUT_TRIALS];
  int         cut_responses = 0;
  bit         probe_on = 1'b0;
  logic [2:0] probe_versions;
  int         probe_dependent;

  int dual_retires = 0;
  int back_to_back = 0;
  int last_dual = -10;

  int sweep_accepts [$];
  int sweep_windows [$];

  function automatic logic [2:0] versions_since(int first);
    logic [2:0] seen = '0;
    for (int at = first; at <= cycle && at <= CYCLE_LIMIT; at++)
      seen |= version_history[at];
    return seen;
  endfunction

  function automatic logic [2:0] version_of(int index, logic [207:0] vector);
    logic [2:0] allowed;
    logic [2:0] matched = '0;
    if (!has_alternates)
      return vector == expected[index][207:0] ? 3'b001 : 3'b000;
    allowed = versions_since(formed_cycle[index]);
    if (allowed[0] && vector == expected[index][207:0])
      matched[0] = 1'b1;
    if (allowed[1] && vector == alternates[index][207:0])
      matched[1] = 1'b1;
    if (allowed[2] && vector == alternates[index][415:208])
      matched[2] = 1'b1;
    return matched;
  endfunction

  task automatic skip(int index);
    if (drop_ok[index]) begin
      dropped_total++;
      dropped_epoch++;
    end else begin
      error($sformatf("%s was dropped", describe(index)));
    end
  endtask

  task automatic deliver(logic [207:0] vector, int port);
    int found = -1;
    logic [2:0] matched;
    for (int index = pointer; index < formed; index++) begin
      matched = version_of(index, vector);
      if (matched != 0) begin
        found = index;
        break;
      end
    end

    if (found < 0) begin
      if (pointer < formed)
        error($sformatf("port %0d gave %h, which matches no window; next is %s",
                        port, vector, describe(pointer)));
      else
        error($sformatf("port %0d gave %h with no window outstanding", port, vector));
      return;
    end

    for (int index = pointer; index < found; index++)
      skip(index);
    pointer = found + 1;
    arrived[found] = 1'b1;
    if (expected[found][215:208] == TAG_DROP)
      error($sformatf("%s left on port %0d, but it had to be dropped", describe(found), port));

    delivered_total++;
    delivered_epoch++;
    entry_vectors += int'(core_entering);
    lookups_epoch += int'(vector[203:200]);
    end_count_epoch[vector[206:204] & 3'd3]++;
    latency[found] = cycle - formed_cycle[found];
    last_delivery = cycle;
    if ($onehot(matched))
      version_count[$clog2(matched)]++;

    // vectors that the cut entry decides
    if (probe_on && (expected[found][207:0] != alternates[found][207:0] ||
                     expected[found][207:0] != alternates[found][415:208])) begin
      probe_versions |= matched;
      probe_dependent++;
    end

    if (group_on && expected[found][207:0] != alternates[found][415:208]) begin
      if (group_version == 0)
        group_version = matched;
      else if ((group_version & matched) == 0)
        error($sformatf("%s saw version %b after version %b in the same group", describe(found),
                        matched, group_version));
    end
  endtask

  task automatic form_windows(int count);
    logic [7:0] tag;
    for (int window = 0; window < count; window++) begin
      tag = expected[formed][215:208];
      formed_cycle[formed] = cycle + 1;
      drop_ok[formed] = allow_no_context || !enable_known;
      if (tag == TAG_DROP || tag == TAG_LOADED)
        drop_ok[formed] = 1'b1;
      if (tag == TAG_DELIVER || tag == TAG_TOGETHER)
        drop_ok[formed] = !enable_known;
      if (tag == TAG_SWEEP)
        sweep_windows.push_back(formed);
      if (!enable_known)
        disabled_epoch = 1'b1;
      formed++;
      formed_epoch++;
    end
  endtask

  task automatic disable_parsing();
    enable_known = 1'b0;
    disabled_epoch = 1'b1;
    for (int index = formed - 1; index >= pointer && formed_cycle[index] + 8 > cycle; index--)
      drop_ok[index] = 1'b1;
  endtask

  task automatic lose_windows();
    lost_total += formed - pointer;
    pointer = formed;
    delivered_epoch = 0;
    dropped_epoch = 0;
    formed_epoch = 0;
    lookups_epoch = 0;
    end_count_epoch = '{default: 0};
    disabled_epoch = 1'b0;
    enable_known = 1'b0;
  endtask

  // OUTPUT MONITOR
  bit monitor_on = 1'b0;
  bit bist_done_seen = 1'b0;
  int bist_rises = 0;

  task automatic monitor();
    if (!monitor_on)
      return;

    if ($isunknown({hv0_valid, hv1_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                    s_axi_rvalid, mbist_done, mbist_fail}))
      error("a control output is unknown");

    if (!hv0_valid && hv0_data !== '0)
      error($sformatf("hv0_data is %h while hv0_valid is low (rst_n %b)", hv0_data, rst_n));
    if (!hv1_valid && hv1_data !== '0)
      error($sformatf("hv1_data is %h while hv1_valid is low (rst_n %b)", hv1_data, rst_n));
    if (hv1_valid && !hv0_valid)
      error("hv1_valid without hv0_valid");

    if (hv0_valid)
      deliver(hv0_data, 0);
    if (hv1_valid)
      deliver(hv1_data, 1);
    if (hv0_valid && hv1_valid) begin
      dual_retires++;
      if (last_dual == cycle - 1)
        back_to_back++;
      last_dual = cycle;
    end

    if (mbist_fail && !mbist_done)
      error("mbist_fail is high while mbist_done is low");
    // a core reset clears the BIST controller, whose outputs are top registers
    if (edge_index >= 2 && edge_index <= stretched_m() + 2 && (mbist_done || mbist_fail))
      error($sformatf("mbist_done or mbist_fail high after E%0d of a core reset", edge_index));
    if (mbist_done && !bist_done_seen) begin
      bist_rises++;
      if (mbist_fail)
        error("BIST reported a fault");
    end
    bist_done_seen = mbist_done;
  endtask

  // AXI MASTER
  logic [127:0] axi_queue [$];
  logic [127:0] transfer;
  bit  axi_busy = 1'b0;
  bit  aw_open, w_open, ar_open, b_open, r_open;
  int  transfer_start;
  int  accept_cycle;
  int  response_wait;
  bit  response_seen;
  int  transfers = 0;
  bit  axi_reset_request = 1'b0;
  int  axi_reset_length = 0;
  int  axi_reset_left = 0;

  // OP_AXI_AFTER: the next transfer starts in the first AXI cycle in which the
  // slave sees the core out of reset, after the first AXI edge past E(M+2), and
  // not before the AXI reset has ended
  bit  axi_wait_core = 1'b0;
  bit  after_armed = 1'b0;
  bit  after_transfer = 1'b0;
  int  after_edge = 0;           // the AXI edge that begins the AXI cycle in which it starts

  bit  hs_aw, hs_w, hs_b, hs_ar, hs_r;
  bit  last_bvalid = 1'b0;
  bit  last_rvalid = 1'b0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  logic [31:0] captured [COUNTER_COUNT];
  int  write_time_idle = 0;
  int  write_time_busy = 0;
  int  busy_writes = 0;
  int  any_slverr = 0;
  int  aborted = 0;

  // table writes open at a core reset, by cycles from the handshake to the operation
  localparam int CUT_FIRST = -8;
  localparam int CUT_LAST  = 40;
  bit           cut_open = 1'b0;
  int           cut_cycle = 0;
  int           cut_slverr [CUT_FIRST:CUT_LAST] = '{default: 0};
  int           cut_okay   [CUT_FIRST:CUT_LAST] = '{default: 0};
  bit           repair_pending = 1'b0;
  logic [127:0] repair;
  logic [2:0]   written_version = '0;
  int           repairs = 0;

  function automatic bit transfer_is_write();
    return transfer[127:120] == OP_WRITE || transfer[127:120] == OP_WRITE_READ;
  endfunction

  task automatic start_transfer();
    logic [7:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    transfer = axi_queue.pop_front();
    cut_open = 1'b0;

    // The word of a table write that a core reset cut is written again just
    // ahead of the write that sets parse_enable, and no other word is.
    if (repair_pending && transfer[127:120] == OP_WRITE && transfer[111:96] == REG_CTRL && transfer[64]) begin
      axi_queue.push_front(transfer);
      transfer = repair;
      repair_pending = 1'b0;
      repairs++;
    end

    op = transfer[127:120];
    address = transfer[111:96];
    data = transfer[95:64];
    after_transfer = after_armed;
    after_armed = 1'b0;
    axi_busy = 1'b1;
    transfers++;
    transfer_start = cycle;
    response_wait = 0;
    response_seen = 1'b0;
    aw_open = op == OP_WRITE || op == OP_WRITE_READ;
    if (aw_open)
      response_cut = 1'b0;
    w_open = aw_open;
    ar_open = op == OP_READ || op == OP_WRITE_READ;
    b_open = aw_open;
    r_open = ar_open;

    s_axi_awvalid = aw_open;
    s_axi_wvalid = w_open;
    s_axi_awaddr = aw_open ? address : 16'h0;
    s_axi_wdata = aw_open ? data : 32'h0;
    s_axi_wstrb = op == OP_WRITE ? transfer[3:0] : (aw_open ? 4'hF : 4'h0);
    s_axi_arvalid = ar_open;
    s_axi_araddr = ar_open ? address : 16'h0;
    s_axi_bready = aw_open && !transfer[115];
    s_axi_rready = ar_open && !transfer[115];

    if (aw_open && transfer[6:4] != 0 && op == OP_WRITE)
      version_mask |= transfer[6:4];
    if (aw_open && address == REG_CTRL && (data[1] || !data[0]))
      disable_parsing();
  endtask

  task automatic check_write_response();
    logic [7:0] flags = transfer[119:112];
    logic [15:0] address = transfer[111:96];
    logic [31:0] data = transfer[95:64];
    int elapsed;
    if (flags & FLAG_ANY_RESPONSE) begin
      any_slverr += int'(s_axi_bresp == 2'd2);
      if (s_axi_bresp != 2'd0 && s_axi_bresp != 2'd2)
        error($sformatf("write to %h answered %0d", address, s_axi_bresp));
    end else if (s_axi_bresp != flags[1:0]) begin
      error($sformatf("write of %h to %h answered %0d, expected %0d", data, address,
                      s_axi_bresp, flags[1:0]));
    end

    if (cut_open && address >= 16'h1000 && cut_cycle - accept_cycle >= CUT_FIRST &&
        cut_cycle - accept_cycle <= CUT_LAST) begin
      if (s_axi_bresp == 2'd2)
        cut_slverr[cut_cycle - accept_cycle]++;
      else
        cut_okay[cut_cycle - accept_cycle]++;
    end
    if (s_axi_bresp == 2'd2 && address >= 16'h1000 && (flags & FLAG_ANY_RESPONSE)) begin
      repair = transfer;
      repair[119:112] = 8'h00;
      repair_pending = 1'b1;
      written_version = transfer[6:4];
    end

    if (after_transfer && power_up) begin
      power_up_answered += int'(s_axi_bresp == 2'd0);
      $display("after the power-up resets: write of %h to %h started at E%0d, answered %0d", data, address,
               after_edge, s_axi_bresp);
    end else if (after_transfer) begin
      short_answered[short_length * 4 + (short_tally & 1) * 2 + 1] += int'(s_axi_bresp == 2'd0);
      // the bound of the section "Lookup tables", after a core reset alone
      if (!short_tally[0] && response_wait > 24)
        error($sformatf("the table write after a reset of length %0d was answered %0d cycles after its handshake",
                        short_length, response_wait));
      $display("after the reset: write of %h to %h started at E%0d, answered %0d, %0d cycles after its handshake",
               data, address, after_edge, s_axi_bresp, response_wait);
    end

    if (s_axi_bresp == 2'd0) begin
      if (transfer[127:120] == OP_WRITE && transfer[6:4] != 0)
        version_mask = transfer[6:4];
      if (address == REG_CTRL && data[0] && !data[1]) begin
        enable_known = 1'b1;

        // Once parsing is enabled, every bank must hold the cut word as written.
        if (written_version != 0)
          version_mask = written_version;
        written_version = '0;
      end
      if (address >= 16'h1000 && rst_n) begin
        elapsed = response_wait;
        if (flags & FLAG_ASYNC) begin
          busy_writes++;
          if (elapsed > write_time_busy)
            write_time_busy = elapsed;
        end else if (elapsed > write_time_idle) begin
          write_time_idle = elapsed;
        end
      end
    end
  endtask

  task automatic check_read_response();
    logic [7:0]  flags = transfer[119:112];
    logic [15:0] address = transfer[111:96];
    logic [31:0] value = transfer[95:64];
    logic [31:0] mask = transfer[31:0];
    logic [1:0]  response = flags[1:0];
    if (transfer[127:120] == OP_WRITE_READ) begin
      mask = '1;
      value = transfer[31:0];
      response = 2'd0;
    end

    if (flags & FLAG_CAPTURE) begin
      if (s_axi_rresp != 2'd0)
        error($sformatf("counter read at %h answered %0d", address, s_axi_rresp));
      captured[transfer[35:32]] = s_axi_rdata;
      return;
    end

    if (flags & FLAG_ANY_RESPONSE) begin
      any_slverr += int'(s_axi_rresp == 2'd2);
      if (s_axi_rresp != 2'd0 && s_axi_rresp != 2'd2)
        error($sformatf("read of %h answered %0d", address, s_axi_rresp));
    end else if (s_axi_rresp != response) begin
      error($sformatf("read of %h answered %0d, expected %0d", address, s_axi_rresp, response));
    end

    if (after_transfer) begin
      short_answered[short_length * 4 + (short_tally & 1) * 2] += int'(s_axi_rresp == response &&
                                                            (s_axi_rdata & mask) == (value & mask));
      $display("after the reset: read of %h started at E%0d, answered %0d with %h", address, after_edge,
               s_axi_rresp, s_axi_rdata);
    end

    if (s_axi_rresp == 2'd2 && s_axi_rdata != 0)
      error($sformatf("read of %h answered SLVERR with data %h", address, s_axi_rdata));
    else if (s_axi_rresp == 2'd0 && (s_axi_rdata & mask) != (value & mask))
      error($sformatf("read of %h gave %h, expected %h under mask %h", address, s_axi_rdata,
                      value, mask));
  endtask

  // Just before a rising edge of s_axi_aclk: the handshakes that the edge will complete.
  task automatic axi_sample();
    hs_aw = s_axi_awvalid && s_axi_awready;
    hs_w = s_axi_wvalid && s_axi_wready;
    hs_ar = s_axi_arvalid && s_axi_arready;
    hs_b = s_axi_bvalid && s_axi_bready;
    hs_r = s_axi_rvalid && s_axi_rready;

    if (!s_axi_aresetn) begin
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      return;
    end

    // handshake rules
    if (s_axi_awready != s_axi_wready)
      error("awready and wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
      error("awready without both awvalid and wvalid");
    if (s_axi_arready && !s_axi_arvalid)
      error("arready without arvalid");
    if (s_axi_awready && s_axi_arready)
      error("awready and arready together");
    if (hs_ar && s_axi_awvalid && !hs_aw)
      error("a read was taken ahead of a waiting write");
    if ((s_axi_awready || s_axi_arready) && axi_busy && ((!aw_open && b_open) || (!ar_open && r_open)))
      error("ready raised before the previous response was taken");
    if (core_reset_on && fall_edges >= entry_edges + 3 && (s_axi_awready || s_axi_arready))
      error("ready raised while the core is in reset");

    // The slave sees core_in_reset at its edges from E3 to E(M+2), and keeps every ready
    // low in the AXI cycles after them: here, the edge to come is E(edge_index + 1).
    if (edge_index >= 0 && edge_index + 1 >= 5 && edge_index + 1 <= stretched_m() + 4 &&
        (s_axi_awready || s_axi_arready))
      error($sformatf("ready high at E%0d, after the slave saw the core in reset (N %0d)", edge_index + 1,
                      low_edges));

    if (last_bvalid && (!s_axi_bvalid || s_axi_bresp != last_bresp))
      error("bvalid or bresp changed before the response was taken");
    if (last_rvalid && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata))
      error("rvalid, rresp or rdata changed before the response was taken");
    if (s_axi_bvalid && !(axi_busy && b_open && !aw_open && !w_open)) begin
      if (response_cut) begin
        cut_responses++;
        error($sformatf("the table write cut by the AXI reset was answered %0d", s_axi_bresp));
      end else begin
        error("write response without an open write");
      end
    end
    if (s_axi_rvalid && !(axi_busy && r_open && !ar_open))
      error("read response without an open read");

    if (s_axi_bvalid && !response_seen && axi_busy && b_open && !aw_open) begin
      response_seen = 1'b1;
      response_wait = cycle - 1 - accept_cycle;
    end

    last_bvalid = s_axi_bvalid && !hs_b;
    last_rvalid = s_axi_rvalid && !hs_r;
    last_bresp = s_axi_bresp;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
  endtask

  // An AXI reset in the cutwrite run: the table write that it drops must have been
  // taken at the ports and still wait for its response.
  task automatic open_trial();
    if (!(axi_busy && transfer_is_write() && transfer[111:96] >= 16'h1000))
      return;
    trial_open = 1'b1;
    response_cut = 1'b1;
    trial_core_reset = 1'b0;
    trial_handshake = accept_cycle;
    trial_version[trials] = transfer[6:4];
    trial_unanswered[trials] = !aw_open && !w_open && b_open && !response_seen;
    axi_cut_at[trials] = cycle - accept_cycle;
    core_cut_at[trials] = -1;
  endtask

  // Just after a rising edge of s_axi_aclk: complete handshakes and drive the next ones.
  task automatic axi_drive();
    if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left > 0)
        return;
      s_axi_aresetn = 1'b1;
    end
    if (!s_axi_aresetn)
      return;

    if (axi_busy) begin
      if (hs_aw) begin
        aw_open = 1'b0;
        s_axi_awvalid = 1'b0;
        accept_cycle = cycle;
        if (transfer[119:112] & FLAG_REFERENCE)
          sweep_accepts.push_back(cycle);
      end
      if (hs_w) begin
        w_open = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (hs_ar) begin
        ar_open = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (hs_b) begin
        b_open = 1'b0;
        s_axi_bready = 1'b0;
        check_write_response();
      end
      if (hs_r) begin
        r_open = 1'b0;
        s_axi_rready = 1'b0;
        check_read_response();
      end

      // slow ready: hold it low for a few cycles of valid
      if (transfer[115]) begin
        if (b_open && s_axi_bvalid && cycle - transfer_start > 6 + 2 * (transfers % 4))
          s_axi_bready = 1'b1;
        if (r_open && s_axi_rvalid && cycle - transfer_start > 6 + 2 * (transfers % 4))
          s_axi_rready = 1'b1;
      end

      if (!(aw_open || w_open || ar_open || b_open || r_open))
        axi_busy = 1'b0;
      else if (cycle - transfer_start > AXI_TIMEOUT) begin
        error($sformatf("no response to the transfer at %h", transfer[111:96]));
        finish();
      end
    end

    if (axi_reset_request) begin
      if (test_name == "cutwrite")
        open_trial();
      axi_reset_request = 1'b0;
      s_axi_aresetn = 1'b0;
      axi_reset_left = axi_reset_length;
      if (axi_busy && !(transfer[119:112] & FLAG_MAY_ABORT))
        error($sformatf("AXI reset dropped a transfer to %h", transfer[111:96]));
      aborted += int'(axi_busy);
      axi_busy = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end

    if (axi_wait_core && low_known && edge_index >= stretched_m() + 3) begin
      axi_wait_core = 1'b0;
      after_armed = 1'b1;
    end
    if (!axi_busy && axi_queue.size() != 0 && !axi_wait_core) begin
      start_transfer();
      if (after_transfer) begin
        after_edge = edge_index;
        if (power_up)
          power_up_started++;
        else
          short_started[short_length * 4 + (short_tally & 1) * 2 + int'(transfer_is_write())]++;
        // the first AXI cycle after E(M+2), unless an AXI reset ended later
        if (edge_index > stretched_m() + 4 && (!short_tally[0] || short_tally[5]))
          error($sformatf("the access after the reset started at E%0d, past the first AXI cycle", edge_index));
      end
    end
  endtask

  // SCRIPT EXECUTION
  int  pc = 0;
  int  idle_left = 0;
  bit  waiting = 1'b0;
  int  wait_start = 0;
  int  bist_waits = 0;
  int  core_reset_left = 0;
  int  measure_cycle = 0;
  int  measure_count = 0;
  bit  measured = 1'b0;
  int  paced_first = 0;
  int  paced_counted_before = 0;   // DROP_NO_CONTEXT at the start of the paced phase
  bit  paced = 1'b0;

  task automatic drive_beat(logic [127:0] record);
    rx_valid = record[112];
    rx_sop = record[67:64];
    rx_eop = record[71:68];
    for (int segment = 0; segment < 4; segment++)
      rx_data[256 * segment +: 256] = segments[record[16 * segment +: 16]];
  endtask

  task automatic drive_idle();
    rx_valid = 1'b0;
    rx_sop = '0;
    rx_eop = '0;
    rx_data = '0;
  endtask

  function automatic bit axi_quiet();
    return !axi_busy && axi_queue.size() == 0 && !axi_reset_request && s_axi_aresetn;
  endfunction

  task automatic queue_counter_reads();
    logic [127:0] read;
    for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
      read = '0;
      read[127:120] = OP_READ;
      read[119:112] = FLAG_CAPTURE;
      read[111:96] = COUNTER_BASE + 16'(4 * counter);
      read[35:32] = 4'(counter);
      axi_queue.push_back(read);
    end
  endtask

  task automatic compare_counters();
    int drops = int'(captured[C_DROP_NO_CONTEXT] + captured[C_DROP_DISABLED]);
    if (captured[C_VECTORS] != delivered_epoch)
      error($sformatf("VECTORS reads %0d, the bench saw %0d", captured[C_VECTORS], delivered_epoch));
    if (captured[C_WINDOWS] != delivered_epoch)
      error($sformatf("WINDOWS reads %0d, the bench saw %0d vectors", captured[C_WINDOWS],
                      delivered_epoch));
    if (captured[C_LOOKUPS] != lookups_epoch)
      error($sformatf("LOOKUPS reads %0d, the vectors hold %0d", captured[C_LOOKUPS], lookups_epoch));
    if (captured[C_END_MISS] != end_count_epoch[1])
      error($sformatf("END_MISS reads %0d, the bench saw %0d", captured[C_END_MISS], end_count_epoch[1]));
    if (captured[C_END_OVERRUN] != end_count_epoch[2])
      error($sformatf("END_OVERRUN reads %0d, the bench saw %0d", captured[C_END_OVERRUN],
                      end_count_epoch[2]));
    if (captured[C_END_LIMIT] != end_count_epoch[3])
      error($sformatf("END_LIMIT reads %0d, the bench saw %0d", captured[C_END_LIMIT], end_count_epoch[3]));
    if (drops != dropped_epoch)
      error($sformatf("DROP_NO_CONTEXT + DROP_DISABLED read %0d, the bench skipped %0d windows", drops,
                      dropped_epoch));
    if (!allow_no_context && captured[C_DROP_NO_CONTEXT] != 0)
      error($sformatf("DROP_NO_CONTEXT reads %0d in a run without overload", captured[C_DROP_NO_CONTEXT]));
    if (!disabled_epoch && captured[C_DROP_DISABLED] != 0)
      error($sformatf("DROP_DISABLED reads %0d with parsing enabled", captured[C_DROP_DISABLED]));
    if (formed_epoch != int'(captured[C_WINDOWS]) + drops)
      error($sformatf("%0d windows formed, counters account for %0d", formed_epoch,
                      int'(captured[C_WINDOWS]) + drops));
    $display("CHECK cycle %0d: %0d vectors, %0d dropped, %0d lookups", cycle, delivered_epoch,
             dropped_epoch, lookups_epoch);
  endtask

  // Returns 1 when the operation at pc has used up this cycle.
  task automatic execute(output bit consumed);
    logic [127:0] record = script[pc];
    logic [7:0]   op = record[127:120];
    logic [7:0]   flags = record[119:112];
    logic [15:0]  argument = record[111:96];
    consumed = 1'b1;

    if (waiting && cycle - wait_start > (op == OP_WAIT_BIST ? BIST_TIMEOUT : AXI_TIMEOUT)) begin
      error($sformatf("operation %0d (code %0d) did not complete", pc, op));
      finish();
    end

    case (op)
      OP_BEAT: begin
        drive_beat(record);
        form_windows(int'(record[73:72]));
        pc++;
      end

      OP_IDLE: begin
        if (idle_left == 0)
          idle_left = int'(argument);
        idle_left--;
        if (idle_left == 0)
          pc++;
      end

      OP_WRITE, OP_READ, OP_WRITE_READ: begin
        if (!waiting) begin
          axi_queue.push_back(record);
          queued_cycle = cycle;
          queued_write = op != OP_READ;
          waiting = !(flags & FLAG_ASYNC);
          wait_start = cycle;
          consumed = waiting;
          if (!waiting)
            pc++;
        end else if (axi_quiet()) begin
          waiting = 1'b0;
          consumed = 1'b0;
          pc++;
        end
      end

      OP_WAIT_BIST: begin
        if (!waiting) begin
          waiting = 1'b1;
          wait_start = cycle;
        end else if (bist_rises > bist_waits) begin
          bist_waits++;
          waiting = 1'b0;
          consumed = 1'b0;
          pc++;
        end
      end

      OP_DRAIN: begin
        if (!waiting) begin
          waiting = 1'b1;
          wait_start = cycle;
        end
        if (pointer == formed && axi_quiet()) begin
          waiting = 1'b0;
          consumed = 1'b0;
          pc++;
        end else if (cycle - wait_start >= QUIET_CYCLES && cycle - last_delivery >= QUIET_CYCLES) begin
          for (int index = pointer; index < formed; index++)
            skip(index);
          pointer = formed;
          waiting = 1'b0;
          wait_start = cycle;
        end
      end

      OP_CHECK: begin
        if (!waiting) begin
          queue_counter_reads();
          waiting = 1'b1;
          wait_start = cycle;
        end else if (axi_quiet()) begin
          compare_counters();
          waiting = 1'b0;
          consumed = 1'b0;
          pc++;
        end
      end

      OP_MARK: begin
        mark(int'(argument));
        consumed = 1'b0;
        pc++;
      end

      OP_AXI_AFTER: begin
        axi_wait_core = 1'b1;
        consumed = 1'b0;
        pc++;
      end

      OP_CORE_RESET: begin
        fall_core_reset(int'(argument), flags[0], int'(record[95:64]), int'(record[15:0]));
        consumed = 1'b0;
        pc++;
      end

      OP_AXI_RESET: begin
        axi_reset_request = 1'b1;
        axi_reset_length = int'(argument);
        consumed = 1'b0;
        pc++;
      end

      OP_END: begin
        report();
        finish();
      end

      default: begin
        error($sformatf("unknown operation %h at %0d", record, pc));
        finish();
      end
    endcase
  endtask

  task automatic mark(int code);
    case (code)
      MARK_LOAD_START: begin
        $display("FIGURE load_start_ns %0d", $rtoi($realtime));
        idle_span = test_name == "idle";
        idle_span_start = cycle;
      end
      MARK_LOAD_END: begin
        $display("FIGURE load_end_ns %0d", $rtoi($realtime));
        idle_span = 1'b0;
      end
      MARK_MEASURE_START: begin
        measure_cycle = cycle;
        measure_count = delivered_total;
      end
      MARK_MEASURE_END: begin
        $display("FIGURE sustained_packets_per_kcycle %0d",
                 (delivered_total - measure_count) * 1000 / (cycle - measure_cycle));
        measured = 1'b1;
      end
      MARK_PACED_BEGIN: begin
        paced_first = formed;
        paced_counted_before = int'(captured[C_DROP_NO_CONTEXT]);
      end
      MARK_PACED_END:
        report_paced();
      MARK_GROUP_BEGIN: begin
        group_on = 1'b1;
        group_version = '0;
      end
      MARK_CUT_BEGIN, MARK_REWRITE_BEGIN: begin
        if (!trial_open)
          error($sformatf("probe of cut write %0d with no write cut by an AXI reset", trials));
        probe_on = 1'b1;
        probe_versions = '0;
        probe_dependent = 0;
      end
      MARK_CUT_END: begin
        probe_on = 1'b0;
        before_rewrite[trials] = probe_versions;
        dependent_before[trials] = probe_dependent;
      end
      MARK_REWRITE_END: begin
        probe_on = 1'b0;
        after_rewrite[trials] = probe_versions;
        dependent_after[trials] = probe_dependent;
        trial_open = 1'b0;
        if (trials < CUT_TRIALS - 1)
          trials++;
        else
          error("too many cut writes for the bench");
      end
      MARK_GROUP_END: begin
        group_on = 1'b0;
        groups_new += int'(group_version == 3'b100);
        groups_old += int'(group_version == 3'b001);
      end
      default:
        error($sformatf("unknown mark %0d", code));
    endcase
  endtask

  // REPORTS
  // Both marks of the paced phase follow a counter check, so the captured counters are current.
  task automatic report_paced();
    int missing = 0;
    int counted = int'(captured[C_DROP_NO_CONTEXT]) - paced_counted_before;
    for (int index = paced_first; index < formed; index++)
      missing += int'(!arrived[index]);
    $display("paced phase at 1.2 packets a cycle: %0d windows, %0d never delivered, DROP_NO_CONTEXT rose by %0d",
             formed - paced_first, missing, counted);
    $display("FIGURE sustained_drops %0d", missing);
    if (formed == paced_first)
      error("the paced phase formed no window");
    if (counted != missing)
      error($sformatf("DROP_NO_CONTEXT rose by %0d over the paced phase, but %0d windows were never delivered",
                      counted, missing));
    paced = 1'b1;
  endtask

  task automatic report_latency();
    int reference [2][$];
    int in_context [$];
    int worst [4];
    int round_trip = 0;
    int lookups;
    logic [7:0] tag;
    worst = '{default: 0};
    for (int index = 0; index < formed; index++) begin
      lookups = int'(expected[index][203:200]);
      tag = expected[index][215:208];
      $display("latency window %0d: %0d lookups, %0d cycles", index, lookups, latency[index]);
      if (tag == 8'd2)
        reference[0].push_back(latency[index]);
      if (tag == 8'd3)
        reference[1].push_back(latency[index]);
      if (tag == TAG_CONTEXT)
        in_context.push_back(index);
      else if (tag != 0 && latency[index] > worst[lookups])
        worst[lookups] = latency[index];
    end
    if (reference[0].size() == 0 || reference[0].size() != reference[1].size()) begin
      error("the latency run has no matching reference packets");
      return;
    end

    // the n-th packet of each class went to the same tile
    for (int pair = 0; pair < reference[0].size(); pair++)
      if (reference[1][pair] - reference[0][pair] - 1 > round_trip)
        round_trip = reference[1][pair] - reference[0][pair] - 1;

    for (int index = 0; index < formed; index++) begin
      lookups = int'(expected[index][203:200]);
      if ((lookups == 2 || lookups == 3) && latency[index] > worst[lookups] + 2)
        error($sformatf("%s took %0d cycles on a quiet link, %0d for a packet at segment 0",
                        describe(index), latency[index], worst[lookups]));
    end

    // The same packet in contexts 1 to 4 of tile 0, each with the contexts below it held by ended windows
    if (in_context.size() != 4)
      error($sformatf("the latency run has %0d windows for the contexts of tile 0", in_context.size()));
    foreach (in_context[slot])
      if (latency[in_context[slot]] != latency[in_context[0]])
        error($sformatf("%s took %0d cycles in context %0d of tile 0, and %0d in context 1",
                        describe(in_context[slot]), latency[in_context[slot]], slot + 1,
                        latency[in_context[0]]));
    $display("FIGURE lookup_round_trip_cycles %0d", round_trip);
  endtask

  task automatic report_sweep();
    bit covered [SWEEP_FIRST:SWEEP_LAST];
    int offset;
    int index;
    if (sweep_accepts.size() == 0 || sweep_accepts.size() != sweep_windows.size()) begin
      error($sformatf("the BIST sweep has %0d bist_start writes for %0d windows", sweep_accepts.size(),
                      sweep_windows.size()));
      return;
    end
    covered = '{default: 1'b0};
    for (int trial = 0; trial < sweep_accepts.size(); trial++) begin
      index = sweep_windows[trial];
      offset = formed_cycle[index] - sweep_accepts[trial];
      if (arrived[index])
        $display("BIST sweep: the window %0d cycles from the bist_start write was parsed", offset);
      else
        $display("BIST sweep: the window %0d cycles from the bist_start write was dropped", offset);
      if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST)
        covered[offset] = 1'b1;
    end
    for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++)
      if (!covered[at])
        error($sformatf("the BIST sweep has no window %0d cycles from the bist_start write", at));
  endtask

  // Two vectors that leave in one cycle come from two tiles.
  task automatic report_pairs();
    int pairs = 0;
    for (int index = 0; index + 1 < formed; index++) begin
      if (expected[index][215:208] != TAG_TOGETHER)
        continue;
      if (expected[index + 1][215:208] != TAG_TOGETHER || formed_cycle[index + 1] != formed_cycle[index])
        error($sformatf("window %0d has no partner in its beat", index));
      else if (!arrived[index] || !arrived[index + 1] || latency[index] != latency[index + 1])
        error($sformatf("windows %0d and %0d of one beat left %0d and %0d cycles after it", index,
                        index + 1, latency[index], latency[index + 1]));
      pairs++;
      index++;
    end
    $display("pairs on an idle block: %0d, each left in one cycle", pairs);
    if (pairs == 0)
      error("the run has no pair on an idle block");
  endtask

  task automatic report_core_resets();
    string slverr = "";
    string okay = "";
    int last_cut = CUT_FIRST - 1;
    int first_okay = CUT_LAST + 1;
    for (int offset = CUT_FIRST; offset <= CUT_LAST; offset++) begin
      if (cut_slverr[offset] != 0) begin
        slverr = {slverr, $sformatf(" %0d", offset)};
        last_cut = offset;
      end
      if (cut_okay[offset] != 0) begin
        okay = {okay, $sformatf(" %0d", offset)};
        if (offset > 0 && offset < first_okay)
          first_okay = offset;
      end
    end
    $display("core resets, seed %0d: rst_n fell %0d times just before a rising edge of clk, %0d just after one, %0d anywhere",
             reset_seed, fall_kinds[0], fall_kinds[1], fall_kinds[2]);
    $display("falls in the window of an edge: %0d; vectors that left while the core entered reset: %0d",
             late_falls, entry_vectors);
    $display("table writes open at a core reset, cycles from the handshake: SLVERR at%s; OKAY at%s",
             slverr, okay);
    $display("cut table words written again before parse_enable: %0d", repairs);

    if (fall_kinds[0] == 0 || fall_kinds[1] == 0 || fall_kinds[2] == 0)
      error("rst_n did not fall in every part of the clock cycle");
    if (entry_vectors == 0)
      error("no vector left while the core entered reset");
    if (repairs == 0)
      error("no cut table word was written again");
    if (last_cut < 0 || first_okay > CUT_LAST)
      error("the core resets did not cover a table write from its handshake to its response");
    for (int offset = 0; offset <= last_cut; offset++)
      if (cut_slverr[offset] == 0)
        error($sformatf("no table write was cut %0d cycles after its handshake", offset));
  endtask

  task automatic report_cut_writes();
    int reached = 0;
    int differed = 0;
    for (int index = 0; index < trials; index++) begin
      $display("cut write %0d: AXI reset %0d, core reset %0d cycles after the handshake; wrote %b, saw %b in %0d vectors, %b in %0d after the rewrite",
               index, axi_cut_at[index], core_cut_at[index], trial_version[index], before_rewrite[index],
               dependent_before[index], after_rewrite[index], dependent_after[index]);
      if (!trial_unanswered[index])
        error($sformatf("cut write %0d was not waiting for its response at the AXI reset", index));
      if (core_cut_at[index] < 0)
        error($sformatf("no core reset followed the AXI reset of cut write %0d", index));
      if (dependent_before[index] == 0 || dependent_after[index] == 0)
        error($sformatf("a probe of cut write %0d gave no vector that the entry decides", index));
      if (after_rewrite[index] != trial_version[index])
        error($sformatf("after the rewrite of cut write %0d the vectors gave versions %b, not %b", index,
                        after_rewrite[index], trial_version[index]));
      reached += int'((before_rewrite[index] & trial_version[index]) != 0);
      differed += int'($countones(before_rewrite[index]) > 1);
    end
    $display("table writes cut by an AXI reset and then a core reset: %0d, %0d reached a bank, %0d left banks that differ, %0d answered",
             trials, reached, differed, cut_responses);
    if (trials == 0)
      error("no table write was cut by an AXI reset");
    else if (differed == 0)
      error("no core reset came before every bank held the cut word");
  endtask

  task automatic report_short_resets();
    string line;
    string with_axi;
    string access;
    for (int length = 0; length < SHORT_LENGTHS; length++) begin
      if (length == 0)
        line = "glitch over one edge";
      else
        line = $sformatf("rst_n low %0d cycles", length);
      for (int axi = 0; axi < 2; axi++)
        for (int write = 0; write < 2; write++) begin
          with_axi = "";
          if (axi)
            with_axi = "with AXI reset, ";
          access = "register read";
          if (write)
            access = "table write";
          line = {line, $sformatf("; %s%s %0d/%0d", with_axi, access,
                                  short_answered[length * 4 + axi * 2 + write], short_started[length * 4 + axi * 2 + write])};
          if (short_started[length * 4 + axi * 2 + write] == 0)
            error($sformatf("no case of length %0d%s with a %s after it", length, axi ? " with an AXI reset" : "",
                            write ? "table write" : "register read"));
          else if (short_answered[length * 4 + axi * 2 + write] != short_started[length * 4 + axi * 2 + write])
            error($sformatf("an access after a reset of length %0d%s was not answered as stated", length,
                            axi ? " with an AXI reset" : ""));
        end
      $display("short resets, %s", line);
    end
    $display("short resets: %0d vectors left while the core entered reset; %0d cases without traffic in flight; %0d right behind another reset",
             entry_vectors, short_quiet, short_followers);
    $display("short resets with a read waiting while the slave sees the core in reset: %0d", short_waiting);
    if (short_followers == 0)
      error("no short reset came right behind another");
    if (short_waiting == 0)
      error("no read waited while the slave saw the core in a short reset");
    if (short_quiet != 0)
      error("a short reset came without windows in flight or vectors leaving");
    if (entry_vectors == 0)
      error("no vector left while the core entered a short reset");
    report_idle_resets();
    report_together();
    $display("short resets with an edge in the window: fall sampled high %0d, low %0d; rise sampled high %0d, low %0d; %0d levels sampled at no edge",
             window_cases[0], window_cases[1], window_cases[2], window_cases[3], unsampled);
    foreach (window_cases[kind])
      if (window_cases[kind] == 0)
        error("a short reset with an edge in the window is missing");
    if (unsampled == 0)
      error("no short level was sampled at no edge");
    if (power_up_started != 1 || power_up_answered != 1)
      error($sformatf("%0d accesses started after the power-up resets, %0d answered OKAY", power_up_started,
                      power_up_answered));
  endtask

  // glitch, 1, 2, 4 and 8 cycles on an idle block, alone and with an AXI reset
  task automatic report_idle_resets();
    string line = "";
    string with_axi;
    foreach (short_idle[slot]) begin
      with_axi = "";
      if (slot % 2)
        with_axi = "+AXI";
      if (short_idle[slot] != 0)
        line = {line, $sformatf(" %0d%s", slot / 2, with_axi)};
      if ((slot / 2 <= 2 || slot / 2 == 4 || slot / 2 == 8) && short_idle[slot] == 0)
        error($sformatf("no idle case of length %0d%s", slot / 2, slot % 2 ? " with an AXI reset" : ""));
    end
    $display("short resets on an idle block, by length (+AXI: with an AXI reset):%s", line);
  endtask

  task automatic report_together();
    string line;
    string kind;
    int last;
    for (int write = 0; write < 2; write++) begin
      line = "";
      kind = "register read";
      if (write)
        kind = "table write";
      last = -1;
      for (int offset = 0; offset < TRANSFER_OFFSETS; offset++)
        if (together_cut[write][offset] != 0) begin
          line = {line, $sformatf(" %0d", offset)};
          last = offset;
        end
      $display("both resets in a %s, cycles from its queueing:%s; %0d after it ended", kind, line,
               together_after[write]);
      if (last < 0 || together_after[write] == 0)
        error($sformatf("both resets did not cover a %s from its start to past its end", kind));
      for (int offset = 0; offset <= last; offset++)
        if (together_cut[write][offset] == 0)
          error($sformatf("no %s was cut by both resets %0d cycles from its queueing", kind, offset));
    end
  endtask

  task automatic report();
    if (test_name == "latency")
      report_latency();
    if (test_name == "saturate" && !measured)
      error("the saturate run measured nothing");
    if (test_name == "saturate" && !paced)
      error("the saturate run has no paced phase");
    if (test_name == "mixed")
      $display("FIGURE mixed_drops %0d", dropped_total);
    if (test_name == "tablewrite") begin
      $display("FIGURE table_write_response_cycles %0d", write_time_busy);
      $display("table writes: %0d under load, slowest %0d cycles; slowest on a quiet block %0d cycles",
               busy_writes, write_time_busy, write_time_idle);
      if (busy_writes < 18)
        error($sformatf("only %0d table writes completed under load", busy_writes));
      $display("table versions seen: %0d old, %0d disabled, %0d new", version_count[0],
               version_count[1], version_count[2]);
      if (version_count[0] == 0 || version_count[2] == 0)
        error("the table changes were not seen in the vectors");
      if (write_time_busy > write_time_idle + 16)
        error($sformatf("a table write under load took %0d cycles, %0d on a quiet block",
                        write_time_busy, write_time_idle));
    end
    if (test_name == "resets") begin
      $display("transfers cut by resets: %0d answered SLVERR, %0d dropped by an AXI reset", any_slverr,
               aborted);
      $display("table writes cut by an AXI reset: %0d landed in every bank, %0d in none", groups_new,
               groups_old);
      if (any_slverr == 0 || aborted == 0)
        error("no transfer was cut by a core reset or an AXI reset");
      report_core_resets();
    end
    if (test_name == "bist")
      report_sweep();
    if (test_name == "cutwrite")
      report_cut_writes();
    if (short_run)
      report_short_resets();
    if (test_name == "order") begin
      report_pairs();
      $display("FIGURE order_dual_retires %0d", dual_retires);
      $display("FIGURE order_back_to_back_waves %0d", back_to_back);
      if (dual_retires < 100 || back_to_back < 20)
        error($sformatf("too few dual retires (%0d) or back-to-back waves (%0d)", dual_retires,
                        back_to_back));
    end
    $display("windows %0d, delivered %0d, dropped %0d, lost in resets %0d, cycles %0d",
             formed, delivered_total, dropped_total, lost_total, cycle);
  endtask

  task automatic finish();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // GATE CHECK WINDOWS
  localparam int DRAIN_CYCLES = 64;

  int core_reset_edges = 0;
  int axi_reset_edges  = 0;
  bit idle_span        = 1'b0;
  int idle_span_start  = 0;
  bit gates_idle       = 1'b0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    gates_idle <= idle_span && cycle - idle_span_start >= DRAIN_CYCLES;
  end

  always @(posedge s_axi_aclk)
    axi_reset_edges <= s_axi_aresetn ? 0 : axi_reset_edges + 1;

  // CORE RESET ASSERTION
  // rst_n falls a drawn number of picoseconds after a falling edge of clk, just
  // before or just after the next rising edge or anywhere in the cycle. No
  // simulation can show a clock pulse clipped by the fall, so a netlist check
  // covers that fault, and these resets test that the tables are kept. The low
  // time is counted from the fall and ends on a falling edge.
  //
  // With FLAG_EXACT_LOW, rst_n is low for exactly the given number of cycles, or
  // for a glitch shorter than a period when that number is 0. It falls at a
  // drawn point of the cycle before the second rising edge, which is E0, and
  // both its edges keep CLEAR_PS away from every rising edge, so N is the
  // number of cycles (1 for the glitch) in any simulator and on any netlist.
  localparam int CLEAR_PS = 2 * SYNC_WINDOW_PS;

  // Script alignment: the generator puts the first beat taken at a number of
  // cycles after the operation, for a fall before the next rising edge. When
  // the fall comes after it and the stretcher sets the end, the core takes its
  // first beat one edge later, and the script waits that cycle.
  bit align_pending = 1'b0;
  int align_cycle   = 0;     // the cycle of the first beat that the script has the core take
  bit align_exact   = 1'b0;
  int hold_left     = 0;

  task automatic note_together();
    int offset = cycle - queued_cycle;
    if (axi_busy || axi_queue.size() != 0) begin
      if (offset < TRANSFER_OFFSETS)
        together_cut[queued_write][offset]++;
      else
        error("a transfer cut by both resets was open too long for the bench");
    end else begin
      together_after[queued_write]++;
    end
  endtask

  task automatic fall_core_reset(int length, bit exact, int first_taken, int tally);
    int low_ps = period_ps - high_ps;
    int kind;
    int before_edge;
    int after_edge;
    int low_time_ps;
    int window = (tally >> 8) & 3;
    bit sampled_low = tally[10];
    if (exact) begin
      // fall before_edge before the second rising edge from now, rise after_edge after the last edge low
      before_edge = CLEAR_PS + draw(period_ps - (length == 0 ? 3 : 2) * CLEAR_PS);
      fall_delay_ps = low_ps + period_ps - before_edge;
      after_edge = length == 0 ? CLEAR_PS + draw(period_ps - before_edge - CLEAR_PS) : 0;
      low_time_ps = length == 0 ? before_edge + after_edge : length * period_ps;

      // A zero-delay simulation samples the level from before the edge, so an edge 1 ps
      // ahead of the clock edge is sampled as done and one 1 ps after it as not yet.
      // Either way N is the length when sampled low and one less when sampled high,
      // and E0, when there is one, is the second rising edge from now.
      if (window == 1) begin
        fall_delay_ps = sampled_low ? low_ps + period_ps - 1 : low_ps + 1;
        low_time_ps = length * period_ps - CLEAR_PS + (sampled_low ? 1 : -1);
      end else if (window == 2) begin
        fall_delay_ps = low_ps + period_ps - CLEAR_PS;
        low_time_ps = (length - 1) * period_ps + CLEAR_PS + (sampled_low ? 1 : -1);
      end
      if (window != 0)
        window_cases[(window - 1) * 2 + int'(sampled_low)]++;
      entry_edges = 2;
      short_length = length;
      short_tally = tally;
      short_case = 1'b1;
      idle_reset = tally[4];
      // a reset right behind another comes with no traffic in flight
      short_waiting += int'(tally[3]);
      if (tally[2])
        short_followers++;
      else if (tally[4]) begin
        short_idle[length * 2 + (tally & 1)]++;
        if (formed != pointer || !axi_quiet())
          error($sformatf("an idle case of length %0d with traffic in flight", length));
      end else if (tally[5])
        note_together();
      else if (formed == pointer || cycle - last_delivery > 32)
        short_quiet++;
      $display("short reset at cycle %0d: length %0d, tally %0d, %0d windows in flight, last vector %0d cycles ago",
               cycle, length, tally, formed - pointer, cycle - last_delivery);
    end else begin
      kind = draw(3);
      case (kind)
        0: fall_delay_ps = low_ps - 1 - draw(8);
        1: fall_delay_ps = low_ps + 1 + draw(8);
        default: fall_delay_ps = 1 + draw(period_ps - 1);
      endcase
      if (fall_delay_ps == low_ps)
        fall_delay_ps++;
      fall_kinds[kind]++;

      // a fall in the window of the next edge may enter reset one edge later
      entry_edges = low_ps - fall_delay_ps > 0 && low_ps - fall_delay_ps <= SYNC_WINDOW_PS ? 3 : 2;
      late_falls += int'(entry_edges == 3);
      core_reset_left = length + 1;
    end
    edges_on = 1'b0;
    edge_index = -1;
    low_known = 1'b0;
    power_up = 1'b0;
    align_pending = 1'b1;
    align_cycle = cycle + first_taken;
    align_exact = exact;
    cut_open = axi_busy && transfer_is_write() && transfer[111:96] >= 16'h1000;
    cut_cycle = cycle;
    if (trial_open && !trial_core_reset) begin
      trial_core_reset = 1'b1;
      core_cut_at[trials] = cycle - trial_handshake;
    end
    fork
      begin
        #(real'(fall_delay_ps) / 1000.0);
        rst_n = 1'b0;
        core_reset_on = 1'b1;
        core_entering = 1'b1;
        since_fall = 0;
        edges_on = 1'b1;
        edge_index = -1;
        if (exact) begin
          #(real'(low_time_ps) / 1000.0);
          rst_n = 1'b1;
          core_reset_on = 1'b0;
        end
      end
    join_none
  endtask

  // Once N is known: the script waits while the core takes its first beat later
  // than the generator put it.
  task automatic align_script();
    int first;
    int late;
    if (!align_pending || !low_known)
      return;
    align_pending = 1'b0;
    first = e0_cycle + stretched_m() + 3;
    late = first - align_cycle;
    if (late < 0 || late > 1 || (align_exact && late != 0))
      error($sformatf("the core takes its first beat %0d cycles after the generator's (E0 at cycle %0d, N %0d)",
                      late, e0_cycle, low_edges));
    else if (late > 0 && cycle > align_cycle)
      error("the bench found N too late to hold the script");
    else
      hold_left += late;
  endtask

  // CORE RESET RELEASE
`ifdef RESET_WINDOW
  // rst_n rises 1 ps after a clk edge, inside the first synchronizer stage's
  // hold window, and that stage is forced to the value given by +stage1 as if
  // it had resolved at the edge. The force comes after the edge so no flop
  // of this edge sees it in any simulator. A late stage counts the edge in N,
  // which moves the first beat taken one edge later when the stretcher does not
  // set the end, and the script then waits one cycle (align_script).
  int      stage1_resolved = 1;
  realtime release_time = 0;
  int      releases = 0;
  int      late_edges = 0;

  initial
    void'($value$plusargs("stage1=%d", stage1_resolved));

  task automatic release_core_reset();
    fork
      begin
        @(posedge clk);
        #0.001;
        rst_n = 1'b1;
        release_time = $realtime;
        if (stage1_resolved) begin
          low_edges--;
          low_known = 1'b1;
        end
        force dut.u_reset_sync.stage1_qn = stage1_resolved == 0;

        // Released where the stage's own value already agrees, because a
        // simulator may keep a released variable at its forced value.
        @(negedge clk);
        if (stage1_resolved)
          @(negedge clk);
        release dut.u_reset_sync.stage1_qn;
      end
    join_none
  endtask

  // Edges after the release edge at which the synchronized reset rises: at
  // E(M+1), which is 2 - stage1 edges after it when the stretcher does not set the end
  always @(posedge dut.u_reset_sync.rst_out_n)
    if (release_time > 0) begin
      int edges;
      edges = $rtoi(($realtime - release_time) / period_ns + 0.5);
      releases++;
      late_edges += int'(low_edges > STRETCH_CYCLES && edges == 2 - stage1_resolved);
      if (edge_index != stretched_m() + 1)
        error($sformatf("synchronized reset rose at E%0d, %0d edges after the release edge, expected E%0d (N %0d)",
                        edge_index, edges, stretched_m() + 1, low_edges));
    end

  final begin
    $display("reset window: stage1 %0d, %0d releases, %0d of them not stretched and %0d edges after the release edge",
             stage1_resolved, releases, late_edges, 2 - stage1_resolved);
    if (late_edges == 0)
      $display("BENCH FAIL: no release in the window that the stretcher left to set the end");
  end
`else
  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask
`endif

  // CYCLE LOOP
  int  start_ticks = 0;
  bit  running = 1'b0;

  always @(negedge clk) begin
    bit consumed;
    version_history[cycle <= CYCLE_LIMIT ? cycle : CYCLE_LIMIT] = version_mask;

    // the core's registers have taken the reset, and the windows left are lost
    if (core_entering && since_fall > entry_edges) begin
      core_entering = 1'b0;
      lose_windows();
    end
    monitor();

    if (cycle > CYCLE_LIMIT) begin
      error("watchdog: the run did not finish");
      finish();
    end

    // initial resets at their minimum lengths
    if (!running) begin
      start_ticks++;
      if (start_ticks == 3)
        s_axi_aresetn = 1'b1;
      if (start_ticks == 8)
        rst_n = 1'b1;
      if (start_ticks == 12)
        monitor_on = 1'b1;
      if (start_ticks == 16)
        running = 1'b1;

      // shortreset: the script's first access starts in the first AXI cycle in which the
      // slave sees the core out of the power-up reset
      if (short_run && start_ticks == 9) begin
        monitor_on = 1'b1;
        running = 1'b1;
        axi_wait_core = 1'b1;
      end
    end else begin
      // Test mode is held until the BIST started at reset has ended, because it must start the test only once.
      if (test_mode && bist_rises > 0)
        test_mode = 1'b0;

      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          release_core_reset();
          core_reset_on = 1'b0;
        end
      end

      align_script();
      drive_idle();
      consumed = hold_left > 0;
      if (consumed)
        hold_left--;
      while (!consumed)
        execute(consumed);
    end

    if (s_axi_aclk)
      axi_drive();
    else
      axi_sample();
  end

endmodule
