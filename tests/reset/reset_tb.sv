`timescale 1ns/1ps

module reset_tb;

  localparam int CORE_RESET_CYCLES = 8;     // rst_n, in cycles of clk
  localparam int AXI_RESET_CYCLES  = 2;     // s_axi_aresetn, in cycles of s_axi_aclk
  localparam int CHECK_CYCLES      = 64;
  localparam real PERIOD = 0.941;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // DUT
`ifdef RESET_TILE
  logic       req_valid;
  logic [4:0] ctx_done;
  logic [207:0] hv_data;

  prs_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .wake             (1'b0),
    .win0_data        ('0),
    .win1_data        ('0),
    .load0            ('0),
    .load1            ('0),
    .cfg_start_state  ('0),
    .cfg_start_offset ('0),
    .cfg_max_lookups  ('0),
    .req_valid        (req_valid),
    .req_ctx          (),
    .req_key          (),
    .req_credit       (1'b0),
    .res_valid        (1'b0),
    .res_ctx          ('0),
    .res_hit          (1'b0),
    .res_action       ('0),
    .ctx_done         (ctx_done),
    .ret_valid        (1'b0),
    .ret_ctx          ('0),
    .hv_data          (hv_data)
  );
`else
  logic hv0_valid, hv1_valid;
  logic [207:0] hv0_data, hv1_data;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic mbist_done, mbist_fail;

  prs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .rx_valid      (1'b0),
    .rx_data       ('0),
    .rx_sop        ('0),
    .rx_eop        ('0),
    .hv0_valid     (hv0_valid),
    .hv0_data      (hv0_data),
    .hv1_valid     (hv1_valid),
    .hv1_data      (hv1_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );
`endif

  // CLOCKS
  // The rising edges of s_axi_aclk fall on every other rising edge of clk.
  int core_edges = 0;
  int axi_edges = 0;

  initial
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD / 2) clk = 1'b0;
    end

  always @(posedge clk)
    core_edges++;

  always @(posedge s_axi_aclk)
    axi_edges++;

  // RESETS AT MINIMUM LENGTH
  int unknown = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (axi_edges == AXI_RESET_CYCLES)
      s_axi_aresetn <= 1'b1;
    if (core_edges == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
      $display("rst_n released after %0d edges of clk, s_axi_aresetn after %0d of s_axi_aclk",
               CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    end
    if (core_edges >= CORE_RESET_CYCLES && core_edges < CORE_RESET_CYCLES + CHECK_CYCLES) begin
      checked++;
      probe(core_edges - CORE_RESET_CYCLES);
    end
    if (core_edges == CORE_RESET_CYCLES + CHECK_CYCLES) begin
      $display("RESULT %0d cycles checked, %0d unknown outputs", checked, unknown);
      $finish;
    end
  end

  task automatic flag(string name, int cycle);
    unknown++;
    $display("UNKNOWN %s in cycle %0d after the release", name, cycle);
  endtask

  // CONTROL OUTPUTS
  task automatic probe(int cycle);
`include "probes.svh"
  endtask

endmodule
