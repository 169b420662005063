// Receive pin registers, packet framing and the cut of up to two windows per beat.
module rx_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // RECEIVE BUS
  input  logic          rx_valid,
  input  logic [1023:0] rx_data,
  input  logic [3:0]    rx_sop,
  input  logic [3:0]    rx_eop,

  // WINDOWS
  output logic [1:0]    cut_valid,        // windows captured at this edge, older in bit 0
  output logic [511:0]  win0_data,
  output logic [511:0]  win1_data,

  // EVENTS
  output logic [2:0]    ev_rx_starts,
  output logic [2:0]    ev_drop_runt,
  output logic [2:0]    ev_drop_extra_start,
  output logic [2:0]    ev_err_framing
);

  // PIN REGISTERS
  // The beat registers take a clock only with rx_valid, because nothing reads them without
  // pin_valid. The gate's enable comes from the pin, which its input delay leaves most of a
  // cycle for.
  logic          pin_valid;
  logic          pin_clk;
  logic [1023:0] pin_data;
  logic [3:0]    pin_sop;
  logic [3:0]    pin_eop;

  always_ff @(posedge clk) begin
    pin_valid <= rx_valid;
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (rx_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= rx_data;
    pin_sop  <= rx_sop;
    pin_eop  <= rx_eop;
  end

  // BUS OPEN AFTER RESET
  // The beat of the first cycle after reset must be ignored. The bus opens two edges after release.
  logic bus_armed;
  logic bus_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_armed <= 1'b0;
      bus_open  <= 1'b0;
    end else begin
      bus_armed <= 1'b1;
      bus_open  <= bus_armed;
    end
  end

  logic       beat;
  logic [3:0] sop;
  logic [3:0] eop;

  assign beat = pin_valid & bus_open;
  assign sop  = pin_sop & {4{beat}};
  assign eop  = pin_eop & {4{beat}};

  // START RANK
  logic [3:0] ranked;                     // first or second start of the beat
  logic [3:2] extra;
  logic [3:0] runt;
  logic [3:0] start;

  assign ranked[0] = sop[0];
  assign ranked[1] = sop[1];
  assign ranked[2] = sop[2] & ~(sop[0] & sop[1]);
  assign ranked[3] = sop[3] & ~((sop[0] & sop[1]) | (sop[0] & sop[2]) | (sop[1] & sop[2]));
  assign extra     = sop[3:2] & ~ranked[3:2];
  assign runt      = ranked & eop;
  assign start     = ranked & ~eop;

  // HELD SEGMENT 3
  logic         held_pending;
  logic         held_clk;
  logic [255:0] held_data;
  logic         complete;

  assign complete = held_pending & beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pending <= 1'b0;
    end else if (beat) begin
      held_pending <= start[3];
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= pin_data[1023:768];
  end

  // OPENING STARTS
  // Only two windows leave per cycle. A held window with two new starts drops the younger start,
  // which is counted as an extra start.
  logic [2:1] overflow;
  logic [3:0] opening;

  assign overflow[1] = complete & start[0] & start[1];
  assign overflow[2] = complete & start[2] & (start[0] | start[1]);
  assign opening     = start & ~{1'b0, overflow, 1'b0};

  // FRAMING
  // A runt is a start to the framing, so it closes an open packet as a framing error, but it
  // opens none. Extra and overflow starts leave the framing state alone. Every dropped start
  // takes its own end flag with it.
  logic       packet_open;
  logic [4:0] open_chain;
  logic [3:0] lone_end;
  logic [3:0] framing_error;

  assign open_chain[0] = packet_open;
  assign lone_end      = eop & ~sop;

  for (genvar i = 0; i < 4; i++) begin : g_frame
    assign framing_error[i] = (opening[i] | runt[i]) ? open_chain[i] : (lone_end[i] & ~open_chain[i]);
    assign open_chain[i+1]  = opening[i] | (open_chain[i] & ~lone_end[i] & ~runt[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (beat) begin
      packet_open <= open_chain[4];
    end
  end

  // WINDOW CUT
  logic [511:0] segment0_window;
  logic [511:0] segment1_window;
  logic [511:0] segment2_window;
  logic [511:0] window_held;
  logic [511:0] first_window;
  logic [511:0] second_window;
  logic         two_starts;

  assign segment0_window = pin_data[511:0];
  assign segment1_window = pin_data[767:256];
  assign segment2_window = pin_data[1023:512];
  assign window_held = {pin_data[255:0], held_data};

  assign first_window  = start[0] ? segment0_window : (start[1] ? segment1_window : segment2_window);
  assign second_window = (start[0] & start[1]) ? segment1_window : segment2_window;
  assign two_starts    = (start[0] & start[1]) | (start[0] & start[2]) | (start[1] & start[2]);

  assign cut_valid[0] = complete | start[0] | start[1] | start[2];
  assign cut_valid[1] = complete ? (start[0] | start[1] | start[2]) : two_starts;

  // WINDOW REGISTERS
  logic win0_clk;
  logic win1_clk;

  clock_gate u_win0_gate (
    .clk         (clk),
    .enable      (cut_valid[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win0_clk)
  );

  clock_gate u_win1_gate (
    .clk         (clk),
    .enable      (cut_valid[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (win1_clk)
  );

  always_ff @(posedge win0_clk) begin
    win0_data <= complete ? window_held : first_window;
  end

  always_ff @(posedge win1_clk) begin
    win1_data <= complete ? first_window : second_window;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_starts        <= '0;
      ev_drop_runt        <= '0;
      ev_drop_extra_start <= '0;
      ev_err_framing      <= '0;
    end else begin
      ev_rx_starts        <= 3'(sop[0]) + 3'(sop[1]) + 3'(sop[2]) + 3'(sop[3]);
      ev_drop_runt        <= 3'(runt[0]) + 3'(runt[1]) + 3'(runt[2]) + 3'(runt[3]);
      ev_drop_extra_start <= 3'(extra[2]) + 3'(extra[3]) + 3'(overflow[1]) + 3'(overflow[2]);
      ev_err_framing      <= 3'(framing_error[0]) + 3'(framing_error[1]) + 3'(framing_error[2])
                             + 3'(framing_error[3]);
    end
  end

endmodule
