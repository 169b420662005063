`timescale 1ns/1ps

// The synchronized core reset at the reset synchronizer's output, on the RTL
// only: it asserts at E1 and stays low for exactly M = max(N, 5) cycles, up to
// E(M+1), with the edges that the bench counts (prs_tb, RESET EDGES). The
// netlists have no such name, and their runs judge the same resets at the
// ports alone.
module reset_watch (
  input logic clk,
  input logic rst_out_n
);

  int resets = 0;
  int faults = 0;
  int lowest = 0;   // M or, while N is not known yet, the least that it can be

  always @(negedge clk) begin
    lowest = prs_tb.stretched_m();
    if (prs_tb.edge_index >= 0 && prs_tb.edge_index <= lowest + 1) begin
      if (prs_tb.edge_index >= 1 && prs_tb.edge_index <= lowest)
        judge(1'b0);
      else if (prs_tb.edge_index == 0 || prs_tb.low_known)
        judge(1'b1);
      if (prs_tb.edge_index == lowest + 1 && prs_tb.low_known)
        resets++;
    end
  end

  task automatic judge(bit expected);
    if (rst_out_n !== expected) begin
      if (faults < 4)
        $error("synchronized reset %b after E%0d, expected %b (N %0d, M %0d)", rst_out_n,
               prs_tb.edge_index, expected, prs_tb.low_edges, lowest);
      faults++;
    end
  endtask

  final
    $display("reset watch: %0d core resets held for M cycles from E1, %0d faults", resets, faults);

endmodule

bind reset_sync reset_watch u_reset_watch (.clk(clk), .rst_out_n(rst_out_n));
