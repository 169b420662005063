// Hardened parser tile with CONTEXTS parse contexts sharing one lookup port.
module prs_tile #(
  parameter int CONTEXTS = prs_pkg::CONTEXTS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,       // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out,
  input  logic                wake,
  input  logic [511:0]        win0_data,
  input  logic [511:0]        win1_data,
  input  logic [CONTEXTS-1:0] load0,
  input  logic [CONTEXTS-1:0] load1,
  input  logic [7:0]          cfg_start_state,
  input  logic [5:0]          cfg_start_offset,
  input  logic [3:0]          cfg_max_lookups,
  output logic                req_valid,
  output logic [2:0]          req_ctx,
  output logic [23:0]         req_key,
  input  logic                req_credit,
  input  logic                res_valid,
  input  logic [2:0]          res_ctx,
  input  logic                res_hit,
  input  logic [24:0]         res_action,
  output logic [CONTEXTS-1:0] ctx_done,
  input  logic                ret_valid,
  input  logic [2:0]          ret_ctx,
  output logic [207:0]        hv_data
);

  logic                       reset_n;       // tile copy of the registered reset
  logic                       credit_returned; // result due two cycles later
  logic                       context_busy;
  logic                       root_enable;
  logic                       root_clk;

  logic [CONTEXTS-1:0][511:0] window;
  logic [CONTEXTS-1:0][191:0] vector;
  logic [CONTEXTS-1:0][7:0]   state;
  logic [CONTEXTS-1:0][5:0]   offset;
  logic [CONTEXTS-1:0][3:0]   lookups;
  logic [CONTEXTS-1:0][4:0]   fill;
  logic [CONTEXTS-1:0]        truncated;
  logic [CONTEXTS-1:0][1:0]   end_code;
  logic [CONTEXTS-1:0]        last_lookup;
  logic [CONTEXTS-1:0]        idle;
  logic [CONTEXTS-1:0]        ready;
  logic [CONTEXTS-1:0]        waiting;

  logic [CONTEXTS-1:0]        issue;
  logic [5:0]                 next_offset;
  logic [511:0]               selected_window;
  logic [2:0]                 credit_count;

  logic [CONTEXTS-1:0]        result_select;
  logic [2:0]                 result_context;
  logic                       result_hit;
  logic                       continue_parse;
  logic [1:0]                 result_end_code;
  logic [7:0]                 next_state;
  logic [4:0]                 next_fill;
  logic                       fill_overflow;
  logic [CONTEXTS-1:0]        extract_pending;
  logic [191:0]               insert_data;

  logic [CONTEXTS-1:0]        retire;

  assign scan_out = '0;

  // RESET AND ROOT CLOCK GATE
  // A context waiting on a lookup takes no clock. The xbar returns every result exactly two
  // cycles after its credit, so the registered credit opens the gate for the result's edge and
  // res_valid keeps it open for the edge that applies the result. A load beside a waiting
  // context keeps the edge after it, as when waiting contexts held the gate open, so that
  // contexts issue in the same cycles as before.
  assign context_busy = |(~idle & ~waiting) | req_valid | (|result_select) | (|extract_pending)
                        | ((|{load0, load1}) & (|waiting));

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    credit_returned <= req_credit;
    root_enable <= wake | credit_returned | res_valid | context_busy | ~reset_n;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // CONTEXTS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    tile_context u_context (
      .clk              (root_clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .win0_data        (win0_data),
      .win1_data        (win1_data),
      .load0            (load0[c]),
      .load1            (load1[c]),
      .cfg_start_state  (cfg_start_state),
      .cfg_start_offset (cfg_start_offset),
      .cfg_max_lookups  (cfg_max_lookups),
      .issue            (issue[c]),
      .result           (result_select[c]),
      .result_hit       (result_hit),
      .continue_parse   (continue_parse),
      .result_end_code  (result_end_code),
      .next_state       (next_state),
      .next_offset      (next_offset),
      .next_fill        (next_fill),
      .fill_overflow    (fill_overflow),
      .write            (extract_pending[c]),
      .insert_data      (insert_data),
      .retire           (retire[c]),
      .window           (window[c]),
      .vector           (vector[c]),
      .state            (state[c]),
      .offset           (offset[c]),
      .lookups          (lookups[c]),
      .fill             (fill[c]),
      .truncated        (truncated[c]),
      .end_code         (end_code[c]),
      .last_lookup      (last_lookup[c]),
      .idle             (idle[c]),
      .ready            (ready[c]),
      .waiting          (waiting[c]),
      .done             (ctx_done[c])
    );
  end

  // KEY ISSUE
  key_issue #(
    .CONTEXTS (CONTEXTS)
  ) u_key_issue (
    .clk             (root_clk),
    .free_clk        (clk),
    .root_open       (root_enable),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .req_credit      (req_credit),
    .ready           (ready),
    .window          (window),
    .offset          (offset),
    .state           (state),
    .result_hit      (result_hit),
    .result_select   (result_select),
    .result_context  (result_context),
    .next_offset     (next_offset),
    .next_state      (next_state),
    .continue_parse  (continue_parse),
    .issue           (issue),
    .selected_window (selected_window),
    .credit_count    (credit_count),
    .req_valid       (req_valid),
    .req_ctx         (req_ctx),
    .req_key         (req_key)
  );

  // RESULT APPLY
  result_apply #(
    .CONTEXTS (CONTEXTS)
  ) u_result_apply (
    .clk             (root_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_ctx         (res_ctx),
    .res_hit         (res_hit),
    .res_action      (res_action),
    .offset          (offset),
    .fill            (fill),
    .last_lookup     (last_lookup),
    .selected_window (selected_window),
    .result_select   (result_select),
    .result_context  (result_context),
    .result_hit      (result_hit),
    .next_offset     (next_offset),
    .continue_parse  (continue_parse),
    .result_end_code (result_end_code),
    .next_state      (next_state),
    .next_fill       (next_fill),
    .fill_overflow   (fill_overflow),
    .extract_pending (extract_pending),
    .insert_data     (insert_data)
  );

  // RETIRE PORT
  retire_port #(
    .CONTEXTS (CONTEXTS)
  ) u_retire_port (
    .clk       (root_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .ret_valid (ret_valid),
    .ret_ctx   (ret_ctx),
    .vector    (vector),
    .state     (state),
    .lookups   (lookups),
    .end_code  (end_code),
    .truncated (truncated),
    .retire    (retire),
    .hv_data   (hv_data)
  );

  // CHECKS
  // The checks wait until three edges in a row have seen the tile's reset, by
  // which the root gate has opened and every flop behind it has been reset. A
  // start from random register values, as gate-level runs of the top use, can
  // hold the root gate closed at the first such edge, so one edge is not enough.
  // Only this counter's initial value tells that start apart from a reset.
  bit [1:0] reset_edges = 2'd0;
  logic     reset_seen;

  always_ff @(posedge clk) begin
    if (!reset_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= 2'd0;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  logic [CONTEXTS-1:0] result_target;
  logic [CONTEXTS-1:0] retire_target;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      result_target[c] = res_ctx == 3'(c);
      retire_target[c] = ret_ctx == 3'(c);
    end
  end

  // The disable condition is read at its current value, which at the edge where
  // the reset ends is already released, so each property also requires the reset
  // as sampled at that edge to be released.
  load_with_gate_open: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !(|{load0, load1}) || root_enable
  );

  result_with_gate_open: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !res_valid || root_enable
  );

  apply_with_gate_open: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !(|{result_select, extract_pending, req_valid}) || root_enable
  );

  load_one_context: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> $onehot0(load0) && $onehot0(load1) && !(|(load0 & load1))
  );

  load_into_idle: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !(|((load0 | load1) & ~idle))
  );

  result_for_waiting: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !res_valid || |(result_target & waiting)
  );

  retire_of_done: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !ret_valid || |(retire_target & ctx_done)
  );

  retire_after_extract: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> !ret_valid || !(|(retire_target & extract_pending))
  );

  credit_in_range: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n |-> credit_count <= 3'd4
  );

  // GATE RULES
  // Each gate is open while the tile's reset is asserted and shut when its
  // registers have nothing to load. The rules are stated from the ports and the
  // context status rather than from the enables themselves.
  root_open_in_reset: assert property (
    @(posedge clk) disable iff (!reset_seen)
    !reset_n |=> root_enable
  );

  root_shut_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n && &idle && !wake |=> !root_enable
  );

  request_gate_for_request: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n && u_key_issue.request_enable && root_enable |=> req_valid
  );

  result_gate_for_result: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n && u_result_apply.result_enable |-> res_valid
  );

  extract_gate_after_hit: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n && u_result_apply.extract_enable |-> $past(res_valid && res_hit)
  );

  output_gate_after_retire: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
    rst_n && reset_n && u_retire_port.output_enable |-> ret_valid
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_gate_rules
    window_gate_on_load: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
      rst_n && reset_n && g_context[c].u_context.u_window.window_enable |-> load0[c] || load1[c]
    );

    parse_gate_on_load_or_result: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
      rst_n && reset_n && g_context[c].u_context.parse_enable |-> load0[c] || load1[c] || $past(res_valid && res_ctx == 3'(c))
    );

    vector_gate_on_load_or_append: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
      rst_n && reset_n && g_context[c].u_context.vector_enable |-> load0[c] || load1[c] || $past(res_valid && res_hit && res_ctx == 3'(c), 2)
    );

    leaf_gates_open_in_reset: assert property (
      @(posedge clk) disable iff (!reset_seen)
      !reset_n |-> g_context[c].u_context.u_window.window_enable && g_context[c].u_context.parse_enable
                   && g_context[c].u_context.vector_enable && u_key_issue.request_enable
                   && u_result_apply.result_enable && u_result_apply.extract_enable
                   && u_retire_port.output_enable
    );
  end

endmodule
