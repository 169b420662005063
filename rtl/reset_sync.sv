// Reset synchronizer: asserts and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage1;

  // The reset enters as data, so that the output and every clock-gate enable
  // and SRAM input behind it change only after a clock edge. The flops are the
  // kit cells of release 1.1 with their asynchronous pins tied off, which keeps
  // them off the scan chains and the change in metal.
  assign stage1 = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (rst_in_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_out_n = ~stage2_qn;

endmodule
