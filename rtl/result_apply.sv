// Result register, parse rules and the pipelined extract into the vector.
module result_apply #(
  parameter int CONTEXTS = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     res_valid,
  input  logic [2:0]               res_ctx,
  input  logic                     res_hit,
  input  logic [24:0]              res_action,
  input  logic [CONTEXTS-1:0][4:0] fill,
  input  logic [CONTEXTS-1:0]      last_lookup,
  input  logic [511:0]             selected_window,
  input  logic [5:0]               selected_offset,
  input  logic [6:0]               field_offset,
  output logic [CONTEXTS-1:0]      result_select,
  output logic [2:0]               result_context,
  output logic                     result_hit,
  output logic                     continue_parse,
  output logic [1:0]               result_end_code,
  output logic [7:0]               next_state,
  output logic [5:0]               shift,
  output logic [4:0]               next_fill,
  output logic                     fill_overflow,
  output logic [CONTEXTS-1:0]      extract_pending,
  output logic [191:0]             insert_data
);

  localparam logic [1:0] END_FINAL = 2'd0;
  localparam logic [1:0] END_MISS = 2'd1;
  localparam logic [1:0] END_OVERRUN = 2'd2;
  localparam logic [1:0] END_LIMIT = 2'd3;

  logic         result_valid;
  logic         hit;
  logic [24:0]  action;
  logic [5:0]   extract_offset;
  logic [3:0]   length;
  logic         final_state;
  logic         limit_reached;
  logic         past_window;
  logic [3:0]   clamped_length;
  logic [4:0]   current_fill;
  logic [5:0]   fill_sum;
  logic [6:0]   extract_start;
  logic [575:0] padded_window;
  logic [127:0] extract_pair;
  logic [127:0] pair;                    // stage two
  logic [2:0]   lane;
  logic [3:0]   pair_length;
  logic [4:0]   position;
  logic [127:0] aligned;
  logic [63:0]  masked;
  logic [191:0] widened;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
    result_context <= res_ctx;
    hit <= res_hit;
    action <= res_action;
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      result_select[c] = result_valid & (result_context == 3'(c));
    end
  end

  assign result_hit = result_valid & hit;
  assign next_state = action[7:0];
  assign shift = action[13:8];
  assign extract_offset = action[19:14];
  assign length = action[23:20];
  assign final_state = action[24];

  // PARSE RULES
  assign limit_reached = |(result_select & last_lookup);
  assign past_window = field_offset > 7'd62;
  assign continue_parse = result_hit & ~final_state & ~limit_reached & ~past_window;

  always_comb begin
    if (!hit) begin
      result_end_code = END_MISS;
    end else if (final_state) begin
      result_end_code = END_FINAL;
    end else if (limit_reached) begin
      result_end_code = END_LIMIT;
    end else begin
      result_end_code = END_OVERRUN;
    end
  end

  // FILL POSITION
  always_comb begin
    current_fill = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      current_fill = current_fill | (result_select[c] ? fill[c] : 5'd0);
    end
  end

  assign clamped_length = length > 4'd8 ? 4'd8 : length;
  assign fill_sum = {1'b0, current_fill} + {2'd0, clamped_length};
  assign fill_overflow = fill_sum > 6'd24;
  assign next_fill = fill_overflow ? 5'd24 : fill_sum[4:0];

  // EXTRACT STAGE ONE
  // Take the two 8-byte words that hold the first extracted byte; words past the window are zero.
  assign extract_start = {1'b0, selected_offset} + {1'b0, extract_offset};
  assign padded_window = {64'd0, selected_window};
  assign extract_pair = extract_start[6] ? 128'd0 : padded_window[{1'b0, extract_start[5:3], 6'd0} +: 128];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extract_pending <= '0;
    end else begin
      extract_pending <= result_hit ? result_select : '0;
    end
    pair <= extract_pair;
    lane <= extract_start[2:0];
    pair_length <= clamped_length;
    position <= current_fill;
  end

  // EXTRACT STAGE TWO
  assign aligned = pair >> {lane, 3'd0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      masked[8*i +: 8] = (4'(i) < pair_length) ? aligned[8*i +: 8] : 8'd0;
    end
  end

  assign widened = {128'd0, masked};
  assign insert_data = widened << {position, 3'd0};

endmodule
