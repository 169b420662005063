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

  localparam int COUNTERS = 12;

  logic [28:0] events;
  logic [2:0]  event_count [COUNTERS];

  // EVENT REGISTERS
  // The events come from both ends of the spine, so they are registered here before they reach a
  // counter's gate. The register itself takes the clock only while an event comes in or is held.
  logic [28:0] incoming;
  logic        events_clk;

  assign incoming = {ev_end_limit, ev_end_overrun, ev_end_miss, ev_lookups, ev_vectors, ev_err_framing,
                     ev_drop_extra_start, ev_drop_runt, ev_drop_disabled, ev_drop_no_context, ev_windows, ev_rx_starts};

  clock_gate u_events_gate (
    .clk         (clk),
    .enable      (~rst_n | (|incoming) | (|events)),
    .test_enable (scan_en),
    .gated_clk   (events_clk)
  );

  always_ff @(posedge events_clk) begin
    events <= incoming;
  end

  assign event_count[0]  = events[2:0];
  assign event_count[1]  = {1'b0, events[4:3]};
  assign event_count[2]  = {1'b0, events[6:5]};
  assign event_count[3]  = {1'b0, events[8:7]};
  assign event_count[4]  = events[11:9];
  assign event_count[5]  = events[14:12];
  assign event_count[6]  = events[17:15];
  assign event_count[7]  = {1'b0, events[19:18]};
  assign event_count[8]  = events[22:20];
  assign event_count[9]  = {1'b0, events[24:23]};
  assign event_count[10] = {1'b0, events[26:25]};
  assign event_count[11] = {1'b0, events[28:27]};

  // COUNTERS
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (event_count[i] != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(event_count[i]);
      end
    end

    assign counter_values[32*i +: 32] = count;
  end

endmodule
