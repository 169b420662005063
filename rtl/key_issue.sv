// Lookup key forming, context pick, credits and the request register.
module key_issue #(
  parameter int CONTEXTS = 4
) (
  input  logic                       clk,
  input  logic                       free_clk,         // ungated, for the credit count
  input  logic                       root_open,        // clk has an edge at the end of this cycle
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       req_credit,
  input  logic [CONTEXTS-1:0]        ready,
  input  logic [CONTEXTS-1:0][511:0] window,
  input  logic [CONTEXTS-1:0][5:0]   offset,
  input  logic [CONTEXTS-1:0][7:0]   state,
  input  logic                       result_hit,
  input  logic [CONTEXTS-1:0]        result_select,
  input  logic [2:0]                 result_context,
  input  logic [5:0]                 next_offset,
  input  logic [7:0]                 next_state,
  input  logic                       continue_parse,
  output logic [CONTEXTS-1:0]        issue,
  output logic [511:0]               selected_window,
  output logic [2:0]                 credit_count,
  output logic                       req_valid,
  output logic [2:0]                 req_ctx,
  output logic [23:0]                req_key
);

  logic [CONTEXTS-1:0] priority_mask;    // contexts after the last pick
  logic [CONTEXTS-1:0] preferred;
  logic [CONTEXTS-1:0] first_preferred;
  logic [CONTEXTS-1:0] first_ready;
  logic [CONTEXTS-1:0] pick;
  logic [CONTEXTS-1:0] after_pick;
  logic [2:0]          pick_index;
  logic [CONTEXTS-1:0] select;
  logic [CONTEXTS-1:0] held_select;      // select of the last cycle
  logic                pick_used;
  logic [5:0]          picked_offset;
  logic [7:0]          picked_state;
  logic [5:0]          field_offset;
  logic [7:0]          key_state;
  logic [519:0]        padded_window;
  logic [15:0]         field;
  logic                credit_available;
  logic                issue_valid;
  logic                request_enable;
  logic                request_clk;

  // ROUND-ROBIN PICK
  assign preferred = ready & priority_mask;

  always_comb begin
    logic seen_preferred;
    logic seen_ready;
    seen_preferred = 1'b0;
    seen_ready = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      first_preferred[c] = preferred[c] & ~seen_preferred;
      first_ready[c] = ready[c] & ~seen_ready;
      seen_preferred = seen_preferred | preferred[c];
      seen_ready = seen_ready | ready[c];
    end
  end

  assign pick = |preferred ? first_preferred : first_ready;

  always_comb begin
    logic seen_pick;
    seen_pick = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      after_pick[c] = seen_pick;
      seen_pick = seen_pick | pick[c];
    end
  end

  always_comb begin
    pick_index = 3'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_index = pick_index | (pick[c] ? 3'(c) : 3'd0);
    end
  end

  // CONTEXT SELECT
  // A hit in the result register takes the shared datapath even when its parse ends,
  // because the extract reads the same selected window. In a cycle with neither a hit nor
  // an issue the select holds, so the window, field and extract muxes keep still.
  assign pick_used = credit_available & (|ready);
  assign select = result_hit ? result_select : (pick_used ? pick : held_select);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_select <= '0;
    end else begin
      held_select <= select;
    end
  end

  always_comb begin
    selected_window = '0;
    picked_offset = '0;
    picked_state = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      selected_window = selected_window | (select[c] ? window[c] : 512'd0);
      picked_offset = picked_offset | (select[c] ? offset[c] : 6'd0);
      picked_state = picked_state | (select[c] ? state[c] : 8'd0);
    end
  end

  // KEY
  assign field_offset = result_hit ? next_offset : picked_offset;
  assign key_state = result_hit ? next_state : picked_state;
  assign padded_window = {8'd0, selected_window};
  assign field = padded_window[{1'b0, field_offset, 3'd0} +: 16];

  // ISSUE
  assign credit_available = credit_count != 3'd0;
  assign issue_valid = credit_available & (result_hit ? continue_parse : |ready);
  assign issue = issue_valid ? select : '0;

  // Credits return while the root gate is shut, so the count runs on the ungated clock. An issue
  // in a cycle whose edge the root gate holds back is not taken, and takes no credit.
  always_ff @(posedge free_clk) begin
    if (!reset_n) begin
      credit_count <= 3'd4;
    end else begin
      credit_count <= credit_count - {2'd0, issue_valid & root_open} + {2'd0, req_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '1;
      req_valid <= 1'b0;
    end else begin
      if (issue_valid && !result_hit) begin
        priority_mask <= after_pick;
      end
      req_valid <= issue_valid;
    end
  end

  // REQUEST REGISTER
  // The key is held between requests so that the long wires to the spine do not toggle.
  assign request_enable = issue_valid | ~reset_n;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_ctx <= result_hit ? result_context : pick_index;
    req_key <= {field, key_state};
  end

endmodule
