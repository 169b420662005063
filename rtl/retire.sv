// In-order retire of finished contexts onto the two header-vector lanes.
module retire #(
  parameter int CONTEXTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ALLOCATION ORDER
  input  logic [1:0]            alloc_valid,
  input  logic [5:0]            alloc0,           // {tile, context}
  input  logic [5:0]            alloc1,

  // TILES
  input  logic [8*CONTEXTS-1:0] ctx_done_all,
  output logic [7:0]            ret_valid_all,
  output logic [23:0]           ret_ctx_all,
  output logic [1:0]            release_valid,    // contexts freed for dispatch
  output logic [5:0]            release0,         // {tile, context}
  output logic [5:0]            release1,
  output logic                  commands_out,     // retire commands still on their way to the tiles
  input  logic [1663:0]         hv_data_all,

  // HEADER-VECTOR PORTS
  output logic                  hv0_valid,
  output logic [207:0]          hv0_data,
  output logic                  hv1_valid,
  output logic [207:0]          hv1_data,

  // EVENTS
  output logic [1:0]            ev_vectors,
  output logic [1:0]            ev_end_miss,
  output logic [1:0]            ev_end_overrun,
  output logic [1:0]            ev_end_limit
);

  localparam int C     = CONTEXTS;
  localparam int DEPTH = 8 * C;
  localparam int CW    = $clog2(DEPTH + 1);

  logic [CW-1:0]    count;
  logic             wave_any;
  logic             done_any;
  logic             control_clk;

  // CONTROL GATE
  // The order queue, the done flags, the command wave and the event counts change only while
  // a context is allocated or a wave is on its way. A done flag that is set keeps the gate open
  // until it has sampled its context's release, and an event count until it is cleared.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~rst_n | (|alloc_valid) | (count != '0) | wave_any | done_any | (ev_vectors != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ORDER QUEUE
  // Queue positions are one-hot to keep the head mux an AND-OR tree, because the retire pick
  // and the position update must close in one cycle.
  logic [DEPTH-1:0] write_at;
  logic [DEPTH-1:0] write_after;
  logic [DEPTH-1:0] read_at;
  logic [DEPTH-1:0] read_after;
  logic [5:0]       order [DEPTH];

  assign write_after = {write_at[DEPTH-2:0], write_at[DEPTH-1]};
  assign read_after  = {read_at[DEPTH-2:0], read_at[DEPTH-1]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    logic       write0;
    logic       write1;
    logic       entry_clk;
    logic [5:0] entry;

    assign write0 = alloc_valid[0] & write_at[i];
    assign write1 = alloc_valid[1] & write_after[i];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write0 | write1 | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write0 ? alloc0 : alloc1;
    end

    assign order[i] = entry;
  end

  // DONE FLAGS
  // Dispatch may load a released context again before its retire command has reached the tile,
  // so a released context keeps its done flag low until the tile has dropped ctx_done.
  logic [C-1:0] done [8];
  logic [C-1:0] released [8];
  logic [C-1:0] release_hit [8];

  for (genvar t = 0; t < 8; t++) begin : g_done
    for (genvar c = 0; c < C; c++) begin : g_hit
      assign release_hit[t][c] = (release_valid[0] & (release0 == {3'(t), 3'(c)}))
                                 | (release_valid[1] & (release1 == {3'(t), 3'(c)}));
    end

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        done[t]     <= '0;
        released[t] <= '0;
      end else begin
        done[t]     <= ctx_done_all[C*t +: C] & ~release_hit[t] & ~released[t];
        released[t] <= release_hit[t] | (released[t] & ctx_done_all[C*t +: C]);
      end
    end
  end

  // RETIRE PICK
  logic [5:0] head0;
  logic [5:0] head1;
  logic [7:0] head0_row;
  logic [7:0] head1_row;
  logic       head0_done;
  logic       head1_done;
  logic [1:0] take;

  always_comb begin
    head0 = '0;
    head1 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head0 = head0 | (order[i] & {6{read_at[i]}});
      head1 = head1 | (order[i] & {6{read_after[i]}});
    end
  end

  assign head0_row  = 8'(done[head0[5:3]]);
  assign head1_row  = 8'(done[head1[5:3]]);
  assign head0_done = head0_row[head0[2:0]];
  assign head1_done = head1_row[head1[2:0]];

  assign take[0] = (count != '0) & head0_done;
  assign take[1] = take[0] & (count > CW'(1)) & head1_done & (head1[5:3] != head0[5:3]);

  always_comb begin
    done_any = 1'b0;
    for (int t = 0; t < 8; t++) begin
      done_any = done_any | (|done[t]);
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_at <= DEPTH'(1);
      read_at  <= DEPTH'(1);
      count    <= '0;
    end else begin
      if (alloc_valid[1]) begin
        write_at <= {write_at[DEPTH-3:0], write_at[DEPTH-1:DEPTH-2]};
      end else if (alloc_valid[0]) begin
        write_at <= write_after;
      end
      if (take[1]) begin
        read_at <= {read_at[DEPTH-3:0], read_at[DEPTH-1:DEPTH-2]};
      end else if (take[0]) begin
        read_at <= read_after;
      end
      count <= count + CW'(alloc_valid[0]) + CW'(alloc_valid[1]) - CW'(take[0]) - CW'(take[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= CW'(DEPTH)) else $error("retire order queue overflow");
    end
  end

  // COMMAND WAVE
  // Stage s drives the retire commands of column s and the lane merge of column s-1. Vectors
  // retired in one cycle then reach the output registers together.
  logic [1:0] wave_valid [6];
  logic [5:0] wave_slot  [5][2];           // {tile, context} per lane

  always_comb begin
    wave_any = 1'b0;
    for (int s = 0; s < 6; s++) begin
      wave_any = wave_any | (|wave_valid[s]);
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        wave_valid[s] <= '0;
      end
    end else begin
      wave_valid[0] <= take;
      for (int s = 1; s < 6; s++) begin
        wave_valid[s] <= wave_valid[s-1];
      end
    end
  end

  // Reset so that ret_ctx is never unknown at the tile pins.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        wave_slot[s] <= '{default: '0};
      end
    end else begin
      wave_slot[0][0] <= head0;
      wave_slot[0][1] <= head1;
      for (int s = 1; s < 5; s++) begin
        wave_slot[s] <= wave_slot[s-1];
      end
    end
  end

  // CONTEXT RELEASE
  // A context is freed from the wave's first stage. Its next window reaches the tile at least
  // one edge after the retire command does, in every column, because the load strobes pass two
  // registers in dispatch and the east columns' repeater, and the command waits its column.
  assign release_valid = wave_valid[0];
  assign release0      = wave_slot[0][0];
  assign release1      = wave_slot[0][1];
  assign commands_out  = |{wave_valid[0], wave_valid[1], wave_valid[2], wave_valid[3]};

  // RETIRE COMMANDS
  for (genvar t = 0; t < 8; t++) begin : g_command
    localparam int COLUMN = t % 4;

    logic lane0_here;
    logic lane1_here;

    assign lane0_here = wave_valid[COLUMN][0] & (wave_slot[COLUMN][0][5:3] == 3'(t));
    assign lane1_here = wave_valid[COLUMN][1] & (wave_slot[COLUMN][1][5:3] == 3'(t));

    assign ret_valid_all[t]       = lane0_here | lane1_here;
    assign ret_ctx_all[3*t +: 3]  = lane0_here ? wave_slot[COLUMN][0][2:0] : wave_slot[COLUMN][1][2:0];
  end

  // LANE MERGE
  logic [207:0] lane [4][2];

  for (genvar j = 0; j < 2; j++) begin : g_lane
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic         stage_clk;
      logic         stage_enable;
      logic [207:0] vector;
      logic [207:0] stage;

      assign vector = wave_slot[c+1][j][5] ? hv_data_all[208*(c+4) +: 208] : hv_data_all[208*c +: 208];

      // Stages west of the vector's column take no clock, because nothing later reads them.
      assign stage_enable = wave_valid[c+1][j] & (wave_slot[c+1][j][4:3] <= 2'(c));

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      if (c == 0) begin : g_first
        always_ff @(posedge stage_clk) begin
          stage <= vector;
        end
      end else begin : g_next
        logic from_column;

        assign from_column = wave_slot[c+1][j][4:3] == 2'(c);

        always_ff @(posedge stage_clk) begin
          stage <= from_column ? vector : lane[c-1][j];
        end
      end

      assign lane[c][j] = stage;

      // Stated from the retire pick c + 2 cycles before, not from the wave registers.
      always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n, c + 3)) begin
          assert (!stage_enable || ($past(take[j], c + 2) && $past(j == 0 ? head0[4:3] : head1[4:3], c + 2) <= 2'(c)))
            else $error("lane %0d stage %0d clocked west of its vector's column", j, c);
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The vector registers load only with a vector. The ports show zero while their valid is
  // low, so no edge is spent returning the registers to zero.
  logic [1:0]   leave;
  logic         out0_clk;
  logic         out1_clk;
  logic [207:0] out0_vector;
  logic [207:0] out1_vector;

  assign leave = wave_valid[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hv0_valid <= 1'b0;
      hv1_valid <= 1'b0;
    end else begin
      hv0_valid <= leave[0];
      hv1_valid <= leave[1];
    end
  end

  clock_gate u_out0_gate (
    .clk         (clk),
    .enable      (leave[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out0_clk)
  );

  clock_gate u_out1_gate (
    .clk         (clk),
    .enable      (leave[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out0_clk) begin
    out0_vector <= lane[3][0];
  end

  always_ff @(posedge out1_clk) begin
    out1_vector <= lane[3][1];
  end

  assign hv0_data = out0_vector & {208{hv0_valid}};
  assign hv1_data = out1_vector & {208{hv1_valid}};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!hv1_valid || hv0_valid) else $error("vector on port 1 without port 0");
    end
  end

  // EVENTS
  logic [2:0] end0;
  logic [2:0] end1;

  assign end0 = lane[3][0][206:204];
  assign end1 = lane[3][1][206:204];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ev_vectors     <= '0;
      ev_end_miss    <= '0;
      ev_end_overrun <= '0;
      ev_end_limit   <= '0;
    end else begin
      ev_vectors     <= 2'(leave[0]) + 2'(leave[1]);
      ev_end_miss    <= 2'(leave[0] & (end0 == 3'd1)) + 2'(leave[1] & (end1 == 3'd1));
      ev_end_overrun <= 2'(leave[0] & (end0 == 3'd2)) + 2'(leave[1] & (end1 == 3'd2));
      ev_end_limit   <= 2'(leave[0] & (end0 == 3'd3)) + 2'(leave[1] & (end1 == 3'd3));
    end
  end

endmodule
