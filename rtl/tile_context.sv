// One parse context: window, header vector, parse state and status.
module tile_context (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [511:0] win0_data,
  input  logic [511:0] win1_data,
  input  logic         load0,
  input  logic         load1,
  input  logic [7:0]   cfg_start_state,
  input  logic [5:0]   cfg_start_offset,
  input  logic [3:0]   cfg_max_lookups,
  input  logic         issue,            // request register takes this context
  input  logic         result,           // result register holds this context
  input  logic         result_hit,
  input  logic         continue_parse,
  input  logic [1:0]   result_end_code,
  input  logic [7:0]   next_state,
  input  logic [5:0]   next_offset,
  input  logic [4:0]   next_fill,
  input  logic         fill_overflow,
  input  logic         write,            // vector append at the next edge
  input  logic [191:0] insert_data,
  input  logic         retire,
  output logic [511:0] window,
  output logic [191:0] vector,
  output logic [7:0]   state,
  output logic [5:0]   offset,
  output logic [3:0]   lookups,
  output logic [4:0]   fill,
  output logic         truncated,
  output logic [1:0]   end_code,
  output logic         last_lookup,
  output logic         idle,
  output logic         ready,
  output logic         waiting,
  output logic         done              // ended, with the vector final
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;
  localparam logic [1:0] END_OVERRUN = 2'd2;

  logic [1:0] status;
  logic [1:0] status_next;
  logic [3:0] limit;
  logic       load;
  logic       start_past_window;
  logic [3:0] lookups_next;
  logic       vector_enable;
  logic       vector_clk;
  logic       parse_enable;
  logic       parse_clk;

  assign load = load0 | load1;
  assign start_past_window = &cfg_start_offset;
  assign lookups_next = lookups + 4'd1;

  // WINDOW
  win_capture u_window (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .win0_data (win0_data),
    .win1_data (win1_data),
    .load0     (load0),
    .load1     (load1),
    .window    (window)
  );

  // STATUS
  always_comb begin
    status_next = status;
    if (load) begin
      status_next = start_past_window ? DONE : READY;
    end else if (result) begin
      if (!continue_parse) begin
        status_next = DONE;
      end else begin
        status_next = issue ? WAIT : READY;
      end
    end else if (issue) begin
      status_next = WAIT;
    end else if (retire) begin
      status_next = IDLE;
    end
  end

  // The done flag rises with the status, one edge before the extract of a final hit has
  // written the vector. The top's retire command comes two cycles after the flag at the
  // earliest, so the port reads the vector complete. The flag is a register of its own because
  // the spine leaves the output little time.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= IDLE;
      done <= 1'b0;
    end else begin
      status <= status_next;
      done <= status_next == DONE;
    end
  end

  assign idle = status == IDLE;
  assign ready = status == READY;
  assign waiting = status == WAIT;

  // PARSE STATE
  assign parse_enable = load | result | ~reset_n;

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (parse_enable),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    if (load) begin
      state <= cfg_start_state;
      offset <= cfg_start_offset;
      lookups <= 4'd0;
      limit <= cfg_max_lookups;
      fill <= 5'd0;
      truncated <= 1'b0;
      end_code <= END_OVERRUN;
    end else if (result) begin
      lookups <= lookups_next;
      end_code <= result_end_code;
      if (result_hit) begin
        state <= next_state;
        offset <= next_offset;
        fill <= next_fill;
        truncated <= truncated | fill_overflow;
      end
    end
  end

  assign last_lookup = lookups_next == limit;

  // HEADER VECTOR
  assign vector_enable = write | load | ~reset_n;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // Appended bytes are ORed in, because every byte past the fill position is still zero.
  always_ff @(posedge vector_clk) begin
    if (load) begin
      vector <= '0;
    end else begin
      vector <= vector | insert_data;
    end
  end

endmodule
