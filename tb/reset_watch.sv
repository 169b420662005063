`timescale 1ns/1ps

// Watch on the synchronized core reset, low from E1 for exactly M cycles.
module reset_watch (
  input logic clk,
  input logic rst_out_n
);

  int resets = 0;
  int faults = 0;
  int lowest = 0;   // M or, while N is not known yet, the least that it can be

  // At power-up the second stage starts at random, so E0 is not judged.
  always @(negedge clk) begin
    lowest = prs_tb.stretched_m();
    if (prs_tb.edge_index >= 0 && prs_tb.edge_index <= lowest + 1) begin
      if (prs_tb.edge_index >= 1 && prs_tb.edge_index <= lowest)
        judge(1'b0);
      else if ((prs_tb.edge_index == 0 && !prs_tb.power_up) || prs_tb.low_known)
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
