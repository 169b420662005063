// Register map, table-write engine and BIST start for the core side of the AXI handshake.
module cfg_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HANDSHAKE WITH AXI SLAVE
  input  logic         hs_req,
  input  logic         hs_write,
  input  logic [15:2]  hs_addr,
  input  logic [31:0]  hs_wdata,
  output logic         hs_ack,
  output logic [31:0]  hs_rdata,
  output logic         hs_err,

  // PARSE SETTINGS
  output logic         parse_enable,
  output logic [7:0]   cfg_start_state,
  output logic [5:0]   cfg_start_offset,
  output logic [3:0]   cfg_max_lookups,
  input  logic         contexts_busy,

  // COUNTERS
  input  logic [383:0] counter_values,

  // TABLE WRITES
  output logic [3:0]   table_write_pending,
  output logic [3:0]   table_write_hold,
  output logic [1:0]   table_write_select,
  output logic [7:0]   table_write_address,
  output logic [31:0]  table_write_data,
  input  logic [3:0]   table_write_done,

  // BIST
  output logic         bist_request,
  input  logic         bist_busy,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic [15:0]  bist_fail_map
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, scan_en, hs_req, hs_write, hs_addr, hs_wdata, contexts_busy, counter_values,
                    table_write_done, bist_busy, mbist_done, mbist_fail, bist_fail_map};
  /* verilator lint_on UNUSEDSIGNAL */

  assign hs_ack              = 1'b0;
  assign hs_rdata            = '0;
  assign hs_err              = 1'b0;
  assign parse_enable        = 1'b0;
  assign cfg_start_state     = '0;
  assign cfg_start_offset    = 6'd12;
  assign cfg_max_lookups     = 4'd4;
  assign table_write_pending = '0;
  assign table_write_hold    = '0;
  assign table_write_select  = '0;
  assign table_write_address = '0;
  assign table_write_data    = '0;
  assign bist_request        = 1'b0;

endmodule
