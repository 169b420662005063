`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN = 256;                 // bits compared after the chain fills
  localparam int CYCLES = MAX_LENGTH + PATTERN;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DUT
`ifdef SCAN_TOP
  prs_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aclk    (clk),
    .s_axi_aresetn (1'b1),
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
    .test_mode     (1'b0),
    .mbist_done    (),
    .mbist_fail    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  prs_tile dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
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
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = CYCLES;
    if (cycles > CYCLES)
      cycles = CYCLES;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    $finish;
  end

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
