// March C- memory test of all sixteen lookup SRAMs.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // CONTROL AND STATUS
  input  logic        bist_request,
  output logic        bist_busy,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [15:0] bist_fail_map,      // bit 4b+j is bank b, SRAM j

  // SRAM ACCESS IN ALL BANKS
  output logic        bist_active,
  output logic        bist_enable,
  output logic        bist_action_enable,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  input  logic [15:0] bist_mismatch
);

  logic       first_cycle;
  logic       start;
  logic       running;
  logic [1:0] draining;                   // compare results still on their way
  logic [2:0] element;                    // 0 to 5, as in w0; r0 w1; r1 w0; r0 w1; r1 w0; r0
  logic       phase;                      // 0 read, 1 write
  logic       down;
  logic       step;
  logic       last_address;
  logic       turn;
  logic       finish;

  // START
  assign start = bist_request | (first_cycle & test_mode);

  // CONTROLLER GATE
  // The controller takes the clock only for a start and while a test runs or drains. The
  // first-cycle flag runs free, so that a later rise of test_mode starts nothing.
  logic bist_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_cycle <= 1'b1;
    end else begin
      first_cycle <= 1'b0;
    end
  end

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (~rst_n | start | running | (|draining)),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // MARCH SEQUENCE
  // Element 0 only writes and element 5 only reads, so phase stays at 1 and 0 there.
  assign down         = element == 3'd3 || element == 3'd4;
  assign step         = phase | element == 3'd5;
  assign last_address = down ? bist_address == 8'd0 : bist_address == 8'd255;
  assign turn         = element == 3'd2 || element == 3'd4;
  assign finish       = element == 3'd5 && last_address;

  always_ff @(posedge bist_clk) begin
    if (start) begin
      element      <= '0;
      bist_address <= '0;
      phase        <= 1'b1;
    end else if (running) begin
      phase <= ~step | (element == 3'd0 && !last_address);
      if (step) begin
        element <= element + 3'(last_address);
        if (!(last_address && turn)) begin
          bist_address <= down ? bist_address - 8'd1 : bist_address + 8'd1;
        end
      end
    end
  end

  // CONTROL
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      draining      <= '0;
      mbist_done    <= 1'b0;
      bist_fail_map <= '0;
    end else begin
      draining    <= {draining[0], running & step & finish};
      if (start) begin
        running       <= 1'b1;
        mbist_done    <= 1'b0;
        bist_fail_map <= '0;
      end else begin
        if (running && step && finish) begin
          running <= 1'b0;
        end
        if (draining[1]) begin
          mbist_done <= 1'b1;
        end
        if (bist_active) begin
          bist_fail_map <= bist_fail_map | bist_mismatch;
        end
      end
    end
  end

  // OUTPUTS
  assign bist_active        = running | |draining;
  assign bist_busy          = bist_active;
  assign bist_enable        = running;
  assign bist_action_enable = running & bist_address[7:5] == 3'd0;
  assign bist_write         = phase;
  assign bist_data          = phase ^ ~element[0];
  assign mbist_fail         = mbist_done & |bist_fail_map;

endmodule
