`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN = 256;                 // bits compared after the chain fills
  localparam int CYCLES = 2 * MAX_LENGTH + PATTERN;  // the runs with resets shift two chain lengths
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic mbist_done;
  logic s_axi_aresetn = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DUT
`ifdef SCAN_TOP
  prs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (clk),
    .s_axi_aresetn (s_axi_aresetn),
    .rx_valid      (1'b0),
    .rx_data       ('0),
    .rx_sop        ('0),
    .rx_eop        ('0),
    .hv0_valid     (),
    .hv0_data      (),
    .hv1_valid     (),
    .hv1_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (test_mode),
    .mbist_done    (mbist_done),
    .mbist_fail    (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  prs_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .wake             (1'b0),
    .win0_data        ('0),
    .win1_data        ('0),
    .load0            ('0),
    .load1            ('0),
    .cfg_start_state  ('0),
    .cfg_start_offset ('0),
    .cfg_max_lookups  ('0),
    .req_valid        (),
    .req_ctx          (),
    .req_key          (),
    .req_credit       (1'b0),
    .res_valid        (1'b0),
    .res_ctx          ('0),
    .res_hit          (1'b0),
    .res_action       ('0),
    .ctx_done         (),
    .ret_valid        (1'b0),
    .ret_ctx          ('0),
    .hv_data          ()
  );
`endif

  // SHIFT
  // Both clocks run together at the shift period, as in the shift mode. Inputs
  // change and outputs are sampled on the falling edge.
  logic sent     [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];
  int   cycles;

  initial begin
    int limit;
    bit resets;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = CYCLES;
    if (cycles > CYCLES)
      cycles = CYCLES;
    if ($test$plusargs("capture")) begin
      capture_sequence();
      $finish;
    end
`ifdef SCAN_TOP
    if ($test$plusargs("functional")) begin
      functional_sequence();
      $finish;
    end
`endif
    resets = $test$plusargs("resets");
    if (resets) begin
      void'($value$plusargs("reset_base=%d", reset_base));
      test_mode = 1'b1;
      scan_en = 1'b0;
      rst_n = 1'b0;
      repeat (8) tick();
      rst_n = 1'b1;
      repeat (4) tick();
      scan_en = 1'b1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      if (resets)
        rst_n = !shift_reset_low(cycle);
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    $finish;
  end

  // RESETS IN SHIFT
  // After a functional power-up reset, levels of 1, 2 and 5 edges with
  // test_mode high, all after reset_base. A flop that the reset disturbs at
  // edge t spoils a bit that was sent at t - position and leaves the chain
  // before the end only when the shift is at least two chain lengths long and
  // reset_base is a chain length, so the harness sets both.
  int reset_base = 0;

  function automatic bit shift_reset_low(int cycle);
    return (cycle == reset_base + 16) ||
           (cycle >= reset_base + 96 && cycle < reset_base + 98) ||
           (cycle >= reset_base + 176 && cycle < reset_base + 181);
  endfunction

  // LOAD, CAPTURE AND UNLOAD
  // A functional power-up reset, then two patterns, each loaded over max_length
  // edges, captured at one edge with scan_en low and test_mode high, and
  // unloaded while the next one loads. The outputs are sampled after the
  // capture edge and after each shift edge, and printed for the harness to
  // compare between runs that differ only in rst_n. rst_n is low at the edges
  // from reset_edge to reset_edge + reset_cycles - 1, counted from the first
  // capture edge, or at every edge from the first load on with +hold_reset.
  // A chain may be filled with one value, so that the last stretcher flop holds
  // a known value through the load.
  int edge_count = 0;                   // edges since the first capture, negative before
  int reset_edge = 0;
  int reset_cycles = 0;
  bit hold_reset = 1'b0;
  int fill_chain = -1;                  // a chain loaded with fill_value throughout
  bit fill_value = 1'b0;

  bit placing = 1'b0;                   // rst_n follows the plusargs from the first load on

  task automatic tick();
    if (placing && hold_reset)
      rst_n = 1'b0;
    else if (placing && reset_cycles > 0)
      rst_n = !(edge_count >= reset_edge && edge_count < reset_edge + reset_cycles);
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    edge_count++;
  endtask

  task automatic shift(int edges, int capture);
    string line [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      line[chain] = "";
    scan_en = 1'b1;
    for (int cycle = 0; cycle < edges; cycle++) begin
      if (capture > 0)
        for (int chain = 0; chain < CHAINS; chain++)
          line[chain] = {line[chain], $sformatf("%b", scan_out[chain])};
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = chain == fill_chain ? fill_value : 1'($urandom_range(1));
      tick();
    end
    if (capture > 0)
      for (int chain = 0; chain < CHAINS; chain++)
        $display("UNLOAD %0d CHAIN %0d %s", capture, chain, line[chain]);
  endtask

  task automatic capture_sequence();
    int max_length;
    if (!$value$plusargs("max_length=%d", max_length) || max_length > MAX_LENGTH)
      max_length = MAX_LENGTH;
    void'($value$plusargs("reset_edge=%d", reset_edge));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("fill_chain=%d", fill_chain));
    void'($value$plusargs("fill_value=%d", fill_value));
    test_mode = 1'b1;

    // power-up reset in functional mode
    scan_en = 1'b0;
    rst_n = 1'b0;
    edge_count = -(12 + max_length);
    repeat (8) tick();
    rst_n = 1'b1;
    repeat (4) tick();
    hold_reset = $test$plusargs("hold_reset");
    placing = 1'b1;

    shift(max_length, 0);
    scan_en = 1'b0;
    $display("CAPTURE 1 at edge %0d rst_n=%b", edge_count, rst_n);
    tick();
    shift(max_length, 1);
    scan_en = 1'b0;
    $display("CAPTURE 2 at edge %0d", edge_count);
    tick();
    shift(max_length, 2);
    $display("END");
  endtask

`ifdef SCAN_TOP
  // CAPTURE EDGE WITHOUT CHAINS
  // Where there are no chains, a capture is a functional edge C with scan_en
  // low and test_mode high. mbist_done is a top register, so after a finished
  // BIST it shows at the port whether the top took the reset at C. test_mode
  // stays high, so each reset starts BIST again for the next case.
  task automatic functional_sequence();
    localparam int LENGTHS[3] = '{1, 2, 5};
    localparam int FIRST[3] = '{0, -1, -2};
    localparam int TIMEOUT = 8000;
    logic done_before, done_after;
    int waited;

    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) tick();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    foreach (LENGTHS[l])
      foreach (FIRST[f]) begin
        waited = 0;
        while (mbist_done !== 1'b1 && waited < TIMEOUT) begin
          tick();
          waited++;
        end
        repeat (4) tick();
        done_before = mbist_done;
        edge_count = -4;
        reset_edge = FIRST[f];
        reset_cycles = LENGTHS[l];
        placing = 1'b1;
        while (edge_count < 1) tick();
        done_after = mbist_done;
        while (edge_count < FIRST[f] + LENGTHS[l]) tick();
        placing = 1'b0;
        rst_n = 1'b1;
        while (mbist_done !== 1'b0 && edge_count < 16) tick();
        $display("FUNCTIONAL length=%0d first=%0d before=%b after=%b", LENGTHS[l], FIRST[f], done_before,
                 done_after);
      end
    $display("END");
  endtask
`endif

  // LENGTH AND POLARITY
  // A chain of length N gives at the sample after edge t the bit sent before
  // edge t - N + 1, possibly inverted. The first N - 1 samples are unknown.
  task automatic report_chain(int chain);
    int first_known = -1;
    for (int cycle = 0; cycle < cycles; cycle++)
      if (!$isunknown(received[chain][cycle])) begin
        first_known = cycle;
        break;
      end

    for (int length = 1; length + PATTERN <= cycles; length++)
      for (int inverted = 0; inverted < 2; inverted++)
        if (shifted_through(chain, length, inverted)) begin
          $display("CHAIN %0d LENGTH %0d INVERTED %0d FIRST_KNOWN %0d", chain, length, inverted, first_known);
          return;
        end
    $display("CHAIN %0d LENGTH none FIRST_KNOWN %0d", chain, first_known);
  endtask

  function automatic bit shifted_through(int chain, int length, int inverted);
    for (int cycle = length - 1; cycle < cycles; cycle++)
      if (received[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverted[0]))
        return 1'b0;
    return 1'b1;
  endfunction

endmodule
