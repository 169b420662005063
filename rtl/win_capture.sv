// Window register of one context, loaded from either broadcast window.
module win_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [511:0] win0_data,
  input  logic [511:0] win1_data,
  input  logic         load0,
  input  logic         load1,
  output logic [511:0] window
);

  logic window_enable;
  logic window_clk;

  // CLOCK GATE
  assign window_enable = load0 | load1 | ~reset_n;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // WINDOW REGISTER
  always_ff @(posedge window_clk) begin
    window <= load1 ? win1_data : win0_data;
  end

endmodule
