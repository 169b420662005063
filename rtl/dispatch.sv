// Context busy map, round-robin tile pick and the registered window broadcast.
module dispatch #(
  parameter int CONTEXTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  parse_enable,

  // WINDOWS FROM INGRESS
  input  logic [1:0]            cut_valid,
  input  logic [511:0]          cut0_data,
  input  logic [511:0]          cut1_data,

  // CONTEXT RELEASE
  input  logic [1:0]            release_valid,
  input  logic [5:0]            release0,         // {tile, context}
  input  logic [5:0]            release1,
  input  logic                  commands_out,
  output logic                  contexts_busy,

  // ALLOCATION ORDER
  output logic [1:0]            alloc_valid,
  output logic [5:0]            alloc0,           // {tile, context}
  output logic [5:0]            alloc1,

  // BROADCAST
  output logic [7:0]            wake,
  output logic [8*CONTEXTS-1:0] load0_all,
  output logic [8*CONTEXTS-1:0] load1_all,
  output logic [511:0]          win0_data,
  output logic [511:0]          win1_data,

  // EVENTS
  output logic [1:0]            ev_windows,
  output logic [1:0]            ev_drop_no_context,
  output logic [1:0]            ev_drop_disabled
);

  localparam int C = CONTEXTS;

  // CONTROL GATE
  // The busy map, the pick, the strobes and the event counts change only with a cut window, a
  // context release, or strobes and counts that are still to be cleared.
  logic strobes_high;                     // load strobes are set this cycle
  logic control_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobes_high <= 1'b0;
    end else begin
      strobes_high <= |alloc_valid;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~rst_n | (|cut_valid) | (|release_valid) | (|alloc_valid) | strobes_high
                  | (|ev_drop_no_context) | (|ev_drop_disabled)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // BUSY MAP
  logic [C-1:0] busy [8];
  logic [7:0]   tile_free;
  logic [C-1:0] first_free [8];           // lowest free context, one-hot
  logic [2:0]   lowest_free [8];

  for (genvar t = 0; t < 8; t++) begin : g_free
    assign tile_free[t]  = ~&busy[t];
    assign first_free[t] = ~busy[t] & (busy[t] + C'(1));

    always_comb begin
      lowest_free[t] = '0;
      for (int c = C - 1; c >= 0; c--) begin
        if (!busy[t][c]) begin
          lowest_free[t] = 3'(c);
        end
      end
    end
  end


  // ROUND-ROBIN PICK
  logic [2:0] next_tile;
  logic [7:0] from_next;
  logic [7:0] older_tile;
  logic [7:0] younger_tile;
  logic [7:0] younger_free;

  assign from_next = 8'hff << next_tile;

  function automatic logic [7:0] first_after(input logic [7:0] candidates, input logic [7:0] mask);
    logic [7:0] high;
    high = candidates & mask;
    if (|high) begin
      return high & ~(high - 8'd1);
    end
    return candidates & ~(candidates - 8'd1);
  endfunction

  assign older_tile   = first_after(tile_free, from_next);
  assign younger_free = tile_free & ~older_tile;
  assign younger_tile = first_after(younger_free, from_next);

  logic [1:0] window_in;
  logic [1:0] send;
  logic [1:0] no_context;
  logic [1:0] disabled;

  assign window_in = cut_valid & {2{parse_enable}};
  assign send[0]   = window_in[0] & (|tile_free);
  assign send[1]   = window_in[1] & send[0] & (|younger_free);

  assign no_context = window_in & ~send;
  assign disabled   = cut_valid & ~window_in;

  // The younger window never goes to the older window's tile, even where that tile has a second free
  // context; the ports cannot tell this apart, so it is checked here.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(send[1] && (older_tile & younger_tile) != 8'd0)) else $error("both windows of one cycle sent to one tile");
    end
  end

  // PICK ENCODE
  logic [2:0] older_index;
  logic [2:0] younger_index;
  logic [2:0] older_ctx;
  logic [2:0] younger_ctx;

  always_comb begin
    older_index   = '0;
    younger_index = '0;
    older_ctx     = '0;
    younger_ctx   = '0;
    for (int t = 0; t < 8; t++) begin
      if (older_tile[t]) begin
        older_index = 3'(t);
        older_ctx   = lowest_free[t];
      end
      if (younger_tile[t]) begin
        younger_index = 3'(t);
        younger_ctx   = lowest_free[t];
      end
    end
  end

  // BUSY AND POINTER UPDATE
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      next_tile <= '0;
    end else if (send[1]) begin
      next_tile <= younger_index + 3'd1;
    end else if (send[0]) begin
      next_tile <= older_index + 3'd1;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_busy
    for (genvar c = 0; c < C; c++) begin : g_ctx
      logic set;
      logic clear;

      assign set   = ((send[0] & older_tile[t]) | (send[1] & younger_tile[t])) & first_free[t][c];
      assign clear = (release_valid[0] & (release0 == {3'(t), 3'(c)}))
                     | (release_valid[1] & (release1 == {3'(t), 3'(c)}));

      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          busy[t][c] <= 1'b0;
        end else if (set | clear) begin
          busy[t][c] <= set;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(set && busy[t][c])) else $error("load sent to busy context %0d of tile %0d", c, t);
          assert (!(clear && !busy[t][c])) else $error("retire of idle context %0d of tile %0d", c, t);
        end
      end
    end
  end

  // ANY CONTEXT BUSY
  // Registered for the long wire to the configuration block. The pick term keeps it high in the
  // cycle after a load that parse_enable let through, and it falls once the last retire command
  // has reached its tile.
  logic [7:0] tile_used;

  for (genvar t = 0; t < 8; t++) begin : g_used
    assign tile_used[t] = |busy[t];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contexts_busy <= 1'b0;
    end else begin
      contexts_busy <= (|tile_used) | send[0] | commands_out;
    end
  end

  // PICK REGISTERS
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
      wake        <= '0;
    end else begin
      alloc_valid <= send;
      wake        <= (older_tile & {8{send[0]}}) | (younger_tile & {8{send[1]}});
    end
  end

  always_ff @(posedge control_clk) begin
    alloc0 <= {older_index, older_ctx};
    alloc1 <= {younger_index, younger_ctx};
  end

  // EVENTS
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ev_windows         <= '0;
      ev_drop_no_context <= '0;
      ev_drop_disabled   <= '0;
    end else begin
      ev_windows         <= 2'(send[0]) + 2'(send[1]);
      ev_drop_no_context <= 2'(no_context[0]) + 2'(no_context[1]);
      ev_drop_disabled   <= 2'(disabled[0]) + 2'(disabled[1]);
    end
  end

  // LOAD STROBES
  for (genvar t = 0; t < 8; t++) begin : g_load
    for (genvar c = 0; c < C; c++) begin : g_ctx
      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          load0_all[C*t + c] <= 1'b0;
          load1_all[C*t + c] <= 1'b0;
        end else begin
          load0_all[C*t + c] <= alloc_valid[0] & (alloc0 == {3'(t), 3'(c)});
          load1_all[C*t + c] <= alloc_valid[1] & (alloc1 == {3'(t), 3'(c)});
        end
      end
    end
  end

  // WINDOW BROADCAST
  logic win0_clk;
  logic win1_clk;

  clock_gate u_win0_gate (
    .clk         (clk),
    .enable      (alloc_valid[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win0_clk)
  );

  clock_gate u_win1_gate (
    .clk         (clk),
    .enable      (alloc_valid[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win1_clk)
  );

  // The cut windows were registered at the same edge as the pick and are taken here with it.
  always_ff @(posedge win0_clk) begin
    win0_data <= cut0_data;
  end

  always_ff @(posedge win1_clk) begin
    win1_data <= cut1_data;
  end

endmodule
