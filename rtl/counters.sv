// Event counters of the register map.
module counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // EVENTS
  input  logic [2:0]   ev_rx_starts,
  input  logic [1:0]   ev_windows,
  input  logic [1:0]   ev_drop_no_context,
  input  logic [1:0]   ev_drop_disabled,
  input  logic [2:0]   ev_drop_runt,
  input  logic [2:0]   ev_drop_extra_start,
  input  logic [2:0]   ev_err_framing,
  input  logic [1:0]   ev_vectors,
  input  logic [1:0]   ev_end_miss,
  input  logic [1:0]   ev_end_overrun,
  input  logic [1:0]   ev_end_limit,
  input  logic [2:0]   ev_lookups,

  // COUNTS
  output logic [383:0] counter_values    // counter i is at 0x40 + 4i
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, scan_en, ev_rx_starts, ev_windows, ev_drop_no_context, ev_drop_disabled,
                    ev_drop_runt, ev_drop_extra_start, ev_err_framing, ev_vectors, ev_end_miss, ev_end_overrun,
                    ev_end_limit, ev_lookups};
  /* verilator lint_on UNUSEDSIGNAL */

  assign counter_values = '0;

endmodule
