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
  output logic         bank_wake,
  output logic [3:0]   bank_lookup_valid,
  output logic [95:0]  bank_lookup_key,
  output logic [23:0]  bank_lookup_tag,    // {tile, context} per bank
  input  logic [3:0]   bank_result_valid,
  input  logic [23:0]  bank_result_tag,
  input  logic [3:0]   bank_result_hit,
  input  logic [99:0]  bank_result_action
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, scan_en, req_valid_all, req_ctx_all, req_key_all, table_write_pending,
                    table_write_hold, bank_result_valid, bank_result_tag, bank_result_hit, bank_result_action};
  /* verilator lint_on UNUSEDSIGNAL */

  assign req_credit_all    = '0;
  assign res_valid_all     = '0;
  assign res_ctx_all       = '0;
  assign res_hit_all       = '0;
  assign res_action_all    = '0;
  assign lookup_grants     = '0;
  assign bank_wake         = 1'b0;
  assign bank_lookup_valid = '0;
  assign bank_lookup_key   = '0;
  assign bank_lookup_tag   = '0;

endmodule
