// One context against a parse-state mutant, under the tile's own rules.
module parse_gate_miter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [511:0] win0_data,
  input  logic [511:0] win1_data,
  input  logic         load0,
  input  logic         load1,
  input  logic [7:0]   cfg_start_state,
  input  logic [5:0]   cfg_start_offset,
  input  logic [3:0]   cfg_max_lookups,
  input  logic         issue,
  input  logic         result,
  input  logic         result_hit,
  input  logic         continue_parse,
  input  logic [1:0]   result_end_code,
  input  logic [7:0]   next_state,
  input  logic [5:0]   next_offset,
  input  logic [4:0]   next_fill,
  input  logic         fill_overflow,
  input  logic         write,
  input  logic [191:0] insert_data,
  input  logic         retire
);

  logic [511:0] window_a, window_b;
  logic [191:0] vector_a, vector_b;
  logic [7:0]   state_a, state_b;
  logic [5:0]   offset_a, offset_b;
  logic [3:0]   lookups_a, lookups_b;
  logic [4:0]   fill_a, fill_b;
  logic         truncated_a, truncated_b;
  logic [1:0]   end_code_a, end_code_b;
  logic         last_lookup_a, last_lookup_b;
  logic         idle_a, idle_b;
  logic         ready_a, ready_b;
  logic         waiting_a, waiting_b;
  logic         done_a, done_b;
  logic [3:0]   limit_a, limit_b;

  // DESIGN AND MUTANT
  tile_context_design u_design (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .win0_data (win0_data), .win1_data (win1_data), .load0 (load0), .load1 (load1),
    .cfg_start_state (cfg_start_state), .cfg_start_offset (cfg_start_offset), .cfg_max_lookups (cfg_max_lookups),
    .issue (issue), .result (result), .result_hit (result_hit), .continue_parse (continue_parse),
    .result_end_code (result_end_code), .next_state (next_state), .next_offset (next_offset),
    .next_fill (next_fill), .fill_overflow (fill_overflow), .write (write), .insert_data (insert_data),
    .retire (retire),
    .window (window_a), .vector (vector_a), .state (state_a), .offset (offset_a), .lookups (lookups_a),
    .fill (fill_a), .truncated (truncated_a), .end_code (end_code_a), .last_lookup (last_lookup_a),
    .idle (idle_a), .ready (ready_a), .waiting (waiting_a), .done (done_a), .limit_probe (limit_a)
  );

  `MUTANT u_mutant (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .win0_data (win0_data), .win1_data (win1_data), .load0 (load0), .load1 (load1),
    .cfg_start_state (cfg_start_state), .cfg_start_offset (cfg_start_offset), .cfg_max_lookups (cfg_max_lookups),
    .issue (issue), .result (result), .result_hit (result_hit), .continue_parse (continue_parse),
    .result_end_code (result_end_code), .next_state (next_state), .next_offset (next_offset),
    .next_fill (next_fill), .fill_overflow (fill_overflow), .write (write), .insert_data (insert_data),
    .retire (retire),
    .window (window_b), .vector (vector_b), .state (state_b), .offset (offset_b), .lookups (lookups_b),
    .fill (fill_b), .truncated (truncated_b), .end_code (end_code_b), .last_lookup (last_lookup_b),
    .idle (idle_b), .ready (ready_b), .waiting (waiting_b), .done (done_b), .limit_probe (limit_b)
  );

  // CLOCK AND INPUTS
  // The clock toggles at every step and the inputs change only at its rising edge.
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!$rose(clk)) begin
      assume ($stable({reset_n, win0_data, win1_data, load0, load1, cfg_start_state, cfg_start_offset,
                       cfg_max_lookups, issue, result, result_hit, continue_parse, result_end_code,
                       next_state, next_offset, next_fill, fill_overflow, write, insert_data, retire}));
    end
  end

  // TILE RULES
  // The tile loads only a free context, sends a result only to a waiting one,
  // issues only for a ready one or from a result whose parse goes on, and
  // retires only a done one. The tile asserts the load, result and retire rules
  // in every run, and its pick takes only ready contexts.
  always @* begin
    if (reset_n) begin
      assume (!(load0 && load1));
      assume (!(load0 || load1) || idle_a);
      assume (!result || waiting_a);
      assume (!issue || ready_a || (result && result_hit && continue_parse));
      assume (!retire || done_a);
    end
  end

  // SAME OUTPUTS ONCE LOADED
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @* begin
    if (reset_seen) begin
      assert ({idle_a, ready_a, waiting_a, done_a} == {idle_b, ready_b, waiting_b, done_b});
      if (!idle_a) begin
        assert (window_a == window_b);
        assert (vector_a == vector_b);
        assert ({state_a, offset_a, lookups_a, fill_a} == {state_b, offset_b, lookups_b, fill_b});
        assert ({truncated_a, end_code_a, last_lookup_a} == {truncated_b, end_code_b, last_lookup_b});
        assert (limit_a == limit_b);
      end
    end
  end

endmodule
