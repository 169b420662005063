// Header vector output register, loaded on a retire command.
module retire_port #(
  parameter int CONTEXTS = 4
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       ret_valid,
  input  logic [2:0]                 ret_ctx,
  input  logic [CONTEXTS-1:0][191:0] vector,
  input  logic [CONTEXTS-1:0][7:0]   state,
  input  logic [CONTEXTS-1:0][3:0]   lookups,
  input  logic [CONTEXTS-1:0][1:0]   end_code,
  input  logic [CONTEXTS-1:0]        truncated,
  output logic [CONTEXTS-1:0]        retire,
  output logic [207:0]               hv_data
);

  logic [207:0] record;
  logic [207:0] held_record;             // last vector retired
  logic         loaded;                  // the port shows held_record in this cycle
  logic         output_enable;
  logic         output_clk;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      retire[c] = ret_valid & (ret_ctx == 3'(c));
    end
  end

  always_comb begin
    record = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      record = record | (retire[c] ? {truncated[c], 1'b0, end_code[c], lookups[c], state[c], vector[c]} : 208'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= ret_valid;
    end
  end

  // The register loads only on a retire, and the port shows zero in every other cycle, so no
  // edge is spent returning it to zero.
  assign output_enable = ret_valid | ~reset_n;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    held_record <= record;
  end

  assign hv_data = held_record & {208{loaded}};

endmodule
