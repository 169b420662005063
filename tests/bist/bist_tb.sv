`timescale 1ns/1ps

module bist_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 2;
  localparam int BIST_TIMEOUT      = 8000;  // core cycles, a March C- pass takes about 2,600
  localparam real PERIOD = 0.941;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h000C;
  localparam logic [15:0] REG_BIST_FAIL_MAP = 16'h0010;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b1;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        mbist_done, mbist_fail;

  // DUT
  prs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .rx_valid      (1'b0),
    .rx_data       ('0),
    .rx_sop        ('0),
    .rx_eop        ('0),
    .hv0_valid     (),
    .hv0_data      (),
    .hv1_valid     (),
    .hv1_data      (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // PLANTED FAULT
`include "fault.svh"

  // CLOCKS
  // The rising edges of s_axi_aclk fall on every other rising edge of clk.
  int core_edges = 0;

  initial
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD / 2) clk = 1'b0;
    end

  always @(posedge clk)
    core_edges++;

  // AXI TRANSFERS
  // Inputs change and outputs are sampled on the falling edge of s_axi_aclk.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    do @(negedge s_axi_aclk); while (!(s_axi_awready && s_axi_wready));
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (!s_axi_bvalid) @(negedge s_axi_aclk);
    response = s_axi_bresp;
    @(negedge s_axi_aclk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do @(negedge s_axi_aclk); while (!s_axi_arready);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge s_axi_aclk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge s_axi_aclk);
  endtask

  // RESULTS
  // One line for each way of starting BIST, read by the harness.
  task automatic report(string start, int cycles);
    logic [31:0] status, map;
    logic [1:0]  status_response, map_response;
    axi_read(REG_STATUS, status, status_response);
    axi_read(REG_BIST_FAIL_MAP, map, map_response);
    $display("BIST %s cycles=%0d mbist_done=%b mbist_fail=%b status=%h status_resp=%0d fail_map=%h map_resp=%0d",
             start, cycles, mbist_done, mbist_fail, status, status_response, map, map_response);
  endtask

  task automatic wait_done(output int cycles);
    int start_edge = core_edges;
    while (mbist_done !== 1'b1 && core_edges - start_edge < BIST_TIMEOUT)
      @(negedge clk);
    cycles = core_edges - start_edge;
  endtask

  // SHORT RESETS IN THE LAST CYCLES
  // Each case places a short rst_n level so that the top's registers take the
  // reset at E2 = D - 1, D or D + 1, where D is the edge at which mbist_done
  // would rise. D comes from a calibration BIST started the same way, since a
  // March from the same start always takes the same number of edges.
  localparam int LENGTHS[3] = '{1, 2, 5};
  localparam int OFFSETS[3] = '{-1, 0, 1};
  localparam int READ_DELAY = 16;           // edges after E0 before the status reads

  int  rise_edge = -1;
  int  fall_edge = -1;
  int  fail_alone = 0;                      // samples of mbist_fail high without mbist_done
  int  unknown = 0;
  bit  watching = 1'b0;
  logic done_before = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      if (mbist_done === 1'b1 && done_before !== 1'b1)
        rise_edge = core_edges;
      if (mbist_done === 1'b0 && done_before === 1'b1)
        fall_edge = core_edges;
      if (mbist_fail === 1'b1 && mbist_done !== 1'b1)
        fail_alone++;
      if ($isunknown({mbist_done, mbist_fail}))
        unknown++;
    end
    done_before = mbist_done;
  end

  // rst_n is low at the edges first to first + length - 1
  task automatic pulse_reset(int first, int length, output bit late);
    late = core_edges >= first - 1;
    while (core_edges < first - 1) @(negedge clk);
    rst_n = 1'b0;
    while (core_edges < first + length - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_rise(int from, output int edge_seen);
    while (rise_edge < from && core_edges - from < BIST_TIMEOUT)
      @(negedge clk);
    edge_seen = rise_edge >= from ? rise_edge : -1;
  endtask

  task automatic reset_case(string start, int length, int offset, int done_edge, output int first);
    logic [31:0] status, map;
    logic [1:0]  status_response, map_response;
    bit          late;
    string       rise, fall;

    first = done_edge + offset - 2;
    rise_edge = -1;
    fall_edge = -1;
    pulse_reset(first, length, late);
    while (core_edges < first + READ_DELAY) @(negedge clk);
    axi_read(REG_STATUS, status, status_response);
    axi_read(REG_BIST_FAIL_MAP, map, map_response);
    rise = rise_edge < 0 ? "none" : $sformatf("%0d", rise_edge - done_edge);
    fall = fall_edge < 0 ? "none" : $sformatf("%0d", fall_edge - done_edge);
    rise_edge = -1;
    fall_edge = -1;
    $display("RESET %s length=%0d e2=%0d late=%0d rise=%s fall=%s status=%h status_resp=%0d fail_map=%h map_resp=%0d",
             start, length, offset, late, rise, fall, status, status_response, map, map_response);
  endtask

  task automatic after_report(string start, int cycles);
    logic [31:0] status, map;
    logic [1:0]  status_response, map_response;
    axi_read(REG_STATUS, status, status_response);
    axi_read(REG_BIST_FAIL_MAP, map, map_response);
    $display("AFTER %s cycles=%0d mbist_done=%b mbist_fail=%b status=%h status_resp=%0d fail_map=%h map_resp=%0d",
             start, cycles, mbist_done, mbist_fail, status, status_response, map, map_response);
  endtask

  task automatic axi_start(output int write_edge, output logic [1:0] response);
    @(negedge s_axi_aclk);
    write_edge = core_edges;
    axi_write(REG_CTRL, 32'h2, response);
    while (mbist_done !== 1'b0 && core_edges - write_edge < BIST_TIMEOUT)
      @(negedge clk);
  endtask

  task automatic reset_sequence();
    int          cycles, first, base, period, seen, write_edge;
    bit          late;
    logic [1:0]  response;

    // power-up with test_mode held high throughout the test_mode cases
    while (core_edges < CORE_RESET_CYCLES) begin
      @(negedge clk);
      if (core_edges == AXI_RESET_CYCLES * 2)
        s_axi_aresetn = 1'b1;
    end
    rst_n = 1'b1;
    wait_done(cycles);
    watching = 1'b1;
    $display("POWERUP test_mode cycles=%0d mbist_done=%b mbist_fail=%b", cycles, mbist_done, mbist_fail);

    // a one-cycle level after BIST has finished restarts it
    first = core_edges + 8;
    pulse_reset(first, 1, late);
    wait_rise(first, seen);
    period = seen < 0 ? -1 : seen - first;
    $display("CALIBRATE test_mode cycles=%0d fall=%0d late=%0d", period,
             fall_edge < first ? -1 : fall_edge - first, late);
    if (period < 0)
      return;

    // the first case stops the BIST that a second such level starts
    first = core_edges + 8;
    pulse_reset(first, 1, late);
    while (core_edges < first + READ_DELAY) @(negedge clk);
    base = first;
    foreach (LENGTHS[l])
      foreach (OFFSETS[o]) begin
        reset_case("test_mode", LENGTHS[l], OFFSETS[o], base + period, first);
        base = first;
      end
    wait_rise(base, seen);
    after_report("test_mode", seen < 0 ? -1 : seen - base);

    // AXI starts, with test_mode low so that no reset restarts BIST
    test_mode = 1'b0;
    axi_start(write_edge, response);
    wait_rise(write_edge, seen);
    period = seen < 0 ? -1 : seen - write_edge;
    $display("CALIBRATE axi cycles=%0d resp=%0d", period, response);
    if (period < 0)
      return;

    foreach (LENGTHS[l])
      foreach (OFFSETS[o]) begin
        axi_start(write_edge, response);
        if (response != 2'd0)
          $display("CTRL write before the reset resp=%0d", response);
        reset_case("axi", LENGTHS[l], OFFSETS[o], write_edge + period, first);
      end
    axi_start(write_edge, response);
    wait_rise(write_edge, seen);
    after_report("axi", seen < 0 ? -1 : seen - write_edge);
    $display("WATCH fail_alone=%0d unknown=%0d", fail_alone, unknown);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          cycles;
    bit          cleared;
    int          start_edge;

    if ($test$plusargs("resets")) begin
      reset_sequence();
      $display("END");
      $finish;
    end

    // BIST from test_mode, high as rst_n is released
    while (core_edges < CORE_RESET_CYCLES) begin
      @(negedge clk);
      if (core_edges == AXI_RESET_CYCLES * 2)
        s_axi_aresetn = 1'b1;
    end
    rst_n = 1'b1;
    wait_done(cycles);
    test_mode = 1'b0;
    report("test_mode", cycles);

    axi_read(REG_ID, data, response);
    $display("ID %h resp=%0d", data, response);

    // BIST from the AXI port
    axi_write(REG_CTRL, 32'h2, response);
    $display("CTRL write resp=%0d", response);
    start_edge = core_edges;
    while (mbist_done !== 1'b0 && core_edges - start_edge < BIST_TIMEOUT)
      @(negedge clk);
    cleared = mbist_done === 1'b0;
    $display("mbist_done cleared %0d cycles after the write: %0d", core_edges - start_edge, cleared);
    wait_done(cycles);
    report("axi", cycles);

    $display("END");
    $finish;
  end

endmodule
