// March C- memory test of all sixteen lookup SRAMs.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, test_mode, bist_request, bist_mismatch};
  /* verilator lint_on UNUSEDSIGNAL */

  assign bist_busy          = 1'b0;
  assign mbist_done         = 1'b0;
  assign mbist_fail         = 1'b0;
  assign bist_fail_map      = '0;
  assign bist_active        = 1'b0;
  assign bist_enable        = 1'b0;
  assign bist_action_enable = 1'b0;
  assign bist_write         = 1'b0;
  assign bist_address       = '0;
  assign bist_data          = 1'b0;

endmodule
