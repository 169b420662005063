// Request queues, bank allocator and return muxes between the tiles and the lookup banks.
module lookup_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TILES
  input  logic [7:0]   req_valid_all,
  input  logic [23:0]  req_ctx_all,
  input  logic [191:0] req_key_all,
  output logic [7:0]   req_credit_all,
  output logic [7:0]   res_valid_all,
  output logic [23:0]  res_ctx_all,
  output logic [7:0]   res_hit_all,
  output logic [199:0] res_action_all,
  output logic [2:0]   lookup_grants,

  // TABLE WRITES
  input  logic [3:0]   table_write_pending,
  input  logic [3:0]   table_write_hold,

  // BANKS
  output logic [3:0]   bank_wake,
  output logic [3:0]   bank_lookup_valid,
  output logic [95:0]  bank_lookup_key,
  output logic [23:0]  bank_lookup_tag,    // {tile, context} per bank
  input  logic [3:0]   bank_result_valid,
  input  logic [23:0]  bank_result_tag,
  input  logic [3:0]   bank_result_hit,
  input  logic [99:0]  bank_result_action
);

  localparam int TILES = 8;
  localparam int BANKS = 4;
  localparam int DEPTH = 4;

  logic [2:0]  head_ctx [TILES];
  logic [23:0] head_key [TILES];
  logic [2:0]  fill [TILES];             // entries held, 0 to 4
  logic [7:0]  head_valid;
  logic [7:0]  grant;

  logic [3:0]  available;                // banks not held for a table write
  logic [2:0]  pointer;                  // round-robin start tile

  // CONTROL GATE
  // Queue pointers, credits and the grant count change only with a push, a waiting request
  // or a credit that is still to be cleared.
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~rst_n | (|req_valid_all) | (|head_valid) | (|req_credit_all)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // BANK ORDER
  // Banks that still need the table write come last, so idle cycles fall on them. The flags come across the
  // spine from the configuration controller, so the order is worked out before the register, off the grant path.
  logic [3:0] preferred;
  logic [1:0] position_next [BANKS];
  logic [1:0] position [BANKS];

  assign preferred = ~table_write_hold & ~table_write_pending;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      position_next[b] = '0;
      for (int c = 0; c < BANKS; c++) begin
        if (preferred[b]) begin
          position_next[b] = position_next[b] + 2'(preferred[c] && c < b);
        end else begin
          position_next[b] = position_next[b] + 2'(preferred[c] || (!table_write_hold[c] && c < b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    available <= ~table_write_hold;
    position  <= position_next;
  end

  // REQUEST QUEUES
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [26:0] entry [DEPTH];
    logic [1:0]  write_index;
    logic [1:0]  read_index;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [26:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (req_valid_all[t] & (write_index == 2'(i)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {req_ctx_all[3*t +: 3], req_key_all[24*t +: 24]};
      end

      assign entry[i] = value;
    end

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        fill[t]     <= '0;
      end else begin
        write_index <= write_index + 2'(req_valid_all[t]);
        read_index  <= read_index + 2'(grant[t]);
        fill[t]     <= fill[t] + 3'(req_valid_all[t]) - 3'(grant[t]);
      end
    end

    always_ff @(posedge control_clk) begin
      req_credit_all[t] <= grant[t];
    end

    assign head_valid[t]              = fill[t] != 3'd0;
    assign {head_ctx[t], head_key[t]} = entry[read_index];

    // A tile never pushes without a credit.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!req_valid_all[t] || fill[t] != 3'(DEPTH) || grant[t]);
      end
    end
  end

  // ROUND-ROBIN RANK
  // The rank of a tile is the number of waiting tiles ahead of it, counted from the pointer.
  logic [2:0] rank [TILES];
  logic [2:0] distance [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      distance[t] = 3'(t) - pointer;
    end
    for (int t = 0; t < TILES; t++) begin
      rank[t] = '0;
      for (int u = 0; u < TILES; u++) begin
        rank[t] = rank[t] + 3'(head_valid[u] && distance[u] < distance[t]);
      end
    end
  end

  // GRANTS AND KEY MUX
  logic [7:0] select [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TILES; t++) begin
        select[b][t] = head_valid[t] & available[b] & (rank[t] == {1'b0, position[b]});
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant = grant | select[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_lookup_valid[b]         = |select[b];
      bank_lookup_key[24*b +: 24]  = '0;
      bank_lookup_tag[6*b +: 6]    = '0;
      for (int t = 0; t < TILES; t++) begin
        bank_lookup_key[24*b +: 24] = bank_lookup_key[24*b +: 24] | ({24{select[b][t]}} & head_key[t]);
        bank_lookup_tag[6*b +: 6]   = bank_lookup_tag[6*b +: 6] | ({6{select[b][t]}} & {3'(t), head_ctx[t]});
      end
    end
  end

  // BANK WAKE
  // A bank is granted exactly when more queues hold a request than banks come before it in the grant
  // order. The grant itself comes too late for a gate enable, so the bank gates count the heads instead.
  logic [3:0] head_count;

  always_comb begin
    head_count = '0;
    for (int t = 0; t < TILES; t++) begin
      head_count = head_count + 4'(head_valid[t]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_wake
    assign bank_wake[b] = available[b] & (head_count > {2'd0, position[b]});
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (bank_wake == bank_lookup_valid) else $error("bank wake %b against grants %b", bank_wake, bank_lookup_valid);
    end
  end

  // POINTER AND GRANT COUNT
  logic [2:0] next_pointer;
  logic [2:0] grant_count;

  always_comb begin
    next_pointer = pointer;
    grant_count  = '0;
    for (int k = 0; k < TILES; k++) begin
      if (grant[3'(k) + pointer]) begin
        next_pointer = 3'(k) + pointer + 3'd1;
      end
      grant_count = grant_count + 3'(grant[k]);
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= next_pointer;
    end
  end

  always_ff @(posedge control_clk) begin
    lookup_grants <= grant_count;
  end

  // RETURN MUX
  logic [3:0] route [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      res_valid_all[t]          = 1'b0;
      res_ctx_all[3*t +: 3]     = '0;
      res_hit_all[t]            = 1'b0;
      res_action_all[25*t +: 25] = '0;
      for (int b = 0; b < BANKS; b++) begin
        route[t][b]                = bank_result_valid[b] & (bank_result_tag[6*b+3 +: 3] == 3'(t));
        res_valid_all[t]           = res_valid_all[t] | route[t][b];
        res_ctx_all[3*t +: 3]      = res_ctx_all[3*t +: 3] | ({3{route[t][b]}} & bank_result_tag[6*b +: 3]);
        res_hit_all[t]             = res_hit_all[t] | (route[t][b] & bank_result_hit[b]);
        res_action_all[25*t +: 25] = res_action_all[25*t +: 25] | ({25{route[t][b]}} & bank_result_action[25*b +: 25]);
      end
    end
  end

  // LOOKUP LOOP CHECK
  // Every grant returns to its tile three cycles later, so a request granted in the cycle after its push
  // completes the tile's round trip in five cycles.
  for (genvar t = 0; t < TILES; t++) begin : g_loop_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(route[t]));
        assert (!$past(grant[t], 3) || (res_valid_all[t] && res_ctx_all[3*t +: 3] == $past(head_ctx[t], 3)));
      end
    end
  end

endmodule
