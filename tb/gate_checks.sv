`timescale 1ns/1ps

// Bound to the gate cell and reads its enable pin, so it also holds where the
// RTL is flattened and a fault on the pin shows as well as one in the logic. Gates behind the tile's root gate see no clock
// while it is closed, so every enable is sampled on the block's own clocks.
module gate_watch (
  input logic enable_pin
);

  // The enable sampled after E(k) decides whether the gate passes E(k + 1). The
  // top's registers take the reset at E2 to E(M+1). Every other gate in a tile
  // sits behind the root gate, and the registers behind them take it at E6 to
  // E(M+4). A gate must be open for those edges. The tile's gates see its reset
  // register low one edge before the root gate opens, and the root gate's enable
  // register stays set one edge after, so on an idle block they may be open there too.
  localparam int IDLE_EDGES = 8;   // edges past M through which an idle case is watched

  string place;
  bit    axi_domain;
  bit    spare;
  bit    tile;
  bit    root;
  int    first;                    // the span is the enables sampled after E(first) to E(M + last)
  int    last;
  int    idle_first;               // the enables that may be high on an idle block
  int    idle_last;
  int    faults = 0;

  function automatic bit holds(string text);
    for (int i = 0; i + text.len() <= place.len(); i++)
      if (place.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  // Spare gates serve no function until an ECO wires them, and their
  // enables are tied low.
  initial begin
    place = $sformatf("%m");
    axi_domain = holds("u_axi_regs");
    spare = holds("spare_");
    tile = holds("u_tile");
    root = tile && holds("u_root_gate");
    first = tile ? 5 : 1;
    last = tile ? 3 : 0;
    idle_first = tile && !root ? 4 : first;
    idle_last = root ? 4 : last;
  end

  // SAMPLE AT THE FALLING EDGE
  always @(negedge prs_tb.clk)
    if (!axi_domain && !spare)
      judge_core(prs_tb.edge_index, prs_tb.stretched_m());

  always @(negedge prs_tb.s_axi_aclk)
    if (axi_domain && !spare) begin
      judge(!prs_tb.s_axi_aresetn && prs_tb.axi_reset_edges >= 1, -1);
      // no transfer in an idle case, so the slave takes and answers nothing
      if (idle_span() && prs_tb.s_axi_aresetn && prs_tb.axi_quiet())
        quiet(prs_tb.edge_index);
    end

  function automatic bit idle_span();
    return prs_tb.idle_reset && prs_tb.edge_index >= 0 &&
           prs_tb.edge_index <= prs_tb.stretched_m() + IDLE_EDGES;
  endfunction

  // M is a lower bound until N is known, and while it is not the core is
  // still in reset at every edge counted so far. An edge before the span needs
  // no M.
  task automatic judge_core(int index, int m);
    bit in_reset = index >= first && index <= m + last;
    bit may_open = index >= idle_first && index <= m + idle_last;
    judge(in_reset, index);
    if (!may_open && idle_span() && (index < idle_first || prs_tb.low_known))
      quiet(index);
  endtask

  task automatic quiet(int index);
    if (enable_pin !== 1'b0) begin
      if (faults < 2)
        $error("gate %s open after E%0d of a reset on an idle block (M %0d)", place, index,
               prs_tb.stretched_m());
      faults++;
    end
  endtask

  // index is the core reset's edge, or -1 for an AXI reset
  task automatic judge(bit in_reset, int index);
    if (in_reset && enable_pin !== 1'b1) begin
      if (faults < 2 && index < 0)
        $error("gate %s closed in an AXI reset", place);
      else if (faults < 2)
        $error("gate %s closed in reset after E%0d (M %0d)", place, index, prs_tb.stretched_m());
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
