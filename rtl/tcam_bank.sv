// One lookup bank: three match SRAMs, priority encoder and action SRAM.
module tcam_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP
  input  logic        lookup_wake,
  input  logic        lookup_valid,
  input  logic [23:0] lookup_key,
  input  logic [5:0]  lookup_tag,         // {tile, context}
  output logic        result_valid,
  output logic [5:0]  result_tag,
  output logic        result_hit,
  output logic [24:0] result_action,

  // TABLE WRITE
  input  logic        table_write_pending,
  input  logic [1:0]  table_write_select,  // 0 to 2 match SRAM, 3 action SRAM
  input  logic [7:0]  table_write_address,
  input  logic [31:0] table_write_data,
  output logic        table_write_done,

  // BIST
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_action_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic [3:0]  bist_mismatch
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, scan_en, lookup_wake, lookup_valid, lookup_key, lookup_tag, table_write_pending,
                    table_write_select, table_write_address, table_write_data, bist_active, bist_enable,
                    bist_action_enable, bist_write, bist_address, bist_data};
  /* verilator lint_on UNUSEDSIGNAL */

  assign result_valid     = 1'b0;
  assign result_tag       = '0;
  assign result_hit       = 1'b0;
  assign result_action    = '0;
  assign table_write_done = 1'b0;
  assign bist_mismatch    = '0;

endmodule
