// Spine repeater stage for the window broadcast to the eastern tile columns.
module win_repeater #(
  parameter int CONTEXTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FROM DISPATCH
  input  logic [3:0]            wake_in,
  input  logic [4*CONTEXTS-1:0] load0_in,
  input  logic [4*CONTEXTS-1:0] load1_in,
  input  logic [511:0]          win0_in,
  input  logic [511:0]          win1_in,

  // TO EASTERN TILES
  output logic [3:0]            wake_out,
  output logic [4*CONTEXTS-1:0] load0_out,
  output logic [4*CONTEXTS-1:0] load1_out,
  output logic [511:0]          win0_out,
  output logic [511:0]          win1_out
);

  // STROBES
  // The strobe registers take a clock only while a strobe comes in or is still to be cleared.
  logic strobes_high;                     // a strobe is set on the outputs this cycle
  logic strobe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobes_high <= 1'b0;
    end else begin
      strobes_high <= (|wake_in) | (|load0_in) | (|load1_in);
    end
  end

  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (~rst_n | (|wake_in) | (|load0_in) | (|load1_in) | strobes_high),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    if (!rst_n) begin
      wake_out  <= '0;
      load0_out <= '0;
      load1_out <= '0;
    end else begin
      wake_out  <= wake_in;
      load0_out <= load0_in;
      load1_out <= load1_in;
    end
  end

  // WINDOWS
  logic win0_clk;
  logic win1_clk;

  clock_gate u_win0_gate (
    .clk         (clk),
    .enable      ((|load0_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win0_clk)
  );

  clock_gate u_win1_gate (
    .clk         (clk),
    .enable      ((|load1_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win1_clk)
  );

  always_ff @(posedge win0_clk) begin
    win0_out <= win0_in;
  end

  always_ff @(posedge win1_clk) begin
    win1_out <= win1_in;
  end

endmodule
