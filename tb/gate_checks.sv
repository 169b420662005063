`timescale 1ns/1ps

// Bound to the gate cell and reads its enable pin, so it also holds where the
// RTL is flattened and a fault on the pin shows as well as one in the logic. Gates behind the tile's root gate see no clock
// while it is closed, so every enable is sampled on the block's own clocks.
module gate_watch (
  input logic enable_pin
);

  // The synchronized reset asserts on the second or third edge at which rst_n
  // is low, and the last gate behind the tile's root gate opens five edges later
  localparam int CORE_RESET_EDGES = 8;

  string place;
  bit    axi_domain;
  bit    spare;
  int    faults = 0;

  // Spare gates serve no function until an ECO wires them, and their
  // enables are tied low.
  initial begin
    place = $sformatf("%m");
    for (int i = 0; i + 10 <= place.len(); i++)
      if (place.substr(i, i + 9) == "u_axi_regs")
        axi_domain = 1'b1;
    for (int i = 0; i + 6 <= place.len(); i++)
      if (place.substr(i, i + 5) == "spare_")
        spare = 1'b1;
  end

  // SAMPLE AT THE FALLING EDGE
  always @(negedge prs_tb.clk)
    if (!axi_domain && !spare)
      judge(prs_tb.core_reset_edges >= CORE_RESET_EDGES);

  always @(negedge prs_tb.s_axi_aclk)
    if (axi_domain && !spare)
      judge(!prs_tb.s_axi_aresetn && prs_tb.axi_reset_edges >= 1);

  task automatic judge(bit in_reset);
    if (in_reset && enable_pin !== 1'b1) begin
      if (faults < 2)
        $error("gate %s closed in reset", place);
      faults++;
    end
    if (prs_tb.gates_idle && enable_pin !== 1'b0) begin
      if (faults < 2)
        $error("gate %s open on an idle block", place);
      faults++;
    end
  endtask

endmodule

bind ICGx1_ASAP7_75t_R gate_watch u_gate_watch (.enable_pin(ENA));
