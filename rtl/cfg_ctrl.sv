// Register map, table-write engine and BIST start for the core side of the AXI handshake.
module cfg_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HANDSHAKE WITH AXI SLAVE
  input  logic         hs_req,
  input  logic         hs_write,
  input  logic [15:2]  hs_addr,
  input  logic [31:0]  hs_wdata,
  output logic         hs_ack,
  output logic [31:0]  hs_rdata,
  output logic         hs_err,

  // PARSE SETTINGS
  output logic         parse_enable,
  output logic [7:0]   cfg_start_state,
  output logic [5:0]   cfg_start_offset,
  output logic [3:0]   cfg_max_lookups,
  input  logic         contexts_busy,

  // COUNTERS
  input  logic [383:0] counter_values,

  // TABLE WRITES
  output logic [3:0]   table_write_pending,
  output logic [3:0]   table_write_hold,
  output logic [1:0]   table_write_select,
  output logic [7:0]   table_write_address,
  output logic [31:0]  table_write_data,
  input  logic [3:0]   table_write_done,

  // BIST
  output logic         bist_request,
  input  logic         bist_busy,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic [15:0]  bist_fail_map
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5331;

  logic        armed;                     // hs_req seen low since reset
  logic        take;
  logic        write_busy;
  logic        bist_pending;
  logic        bist_any;
  logic [2:0]  wait_count;
  logic [3:0]  max_lookups;               // as written, clamped on the way out

  // ADDRESS DECODE
  logic        is_register;
  logic        is_counter;
  logic        is_match;
  logic        is_action;
  logic        is_table;
  logic        read_only;
  logic        error;
  logic        bist_start;
  logic [31:0] read_data;

  assign is_register = hs_addr[15:5] == '0 && hs_addr[4:2] <= 3'd4;
  assign is_counter  = hs_addr[15:7] == '0 && hs_addr[6] && hs_addr[5:2] < 4'd12;
  assign is_match    = hs_addr[15:12] == 4'b0001 && hs_addr[11:10] != 2'b11;
  assign is_action   = hs_addr[15:7] == 9'b0_0100_0000;
  assign is_table    = is_match | is_action;
  assign read_only   = is_counter | (is_register & hs_addr[4:2] != 3'd1 & hs_addr[4:2] != 3'd2);
  assign bist_any    = bist_pending | bist_busy;

  assign error = ~(is_register | is_counter | is_table) |
                 (hs_write & read_only) |
                 (~hs_write & is_table) |
                 (hs_write & is_table & bist_any);

  // READ MUX
  always_comb begin
    read_data = '0;
    if (is_counter) begin
      for (int i = 0; i < 12; i++) begin
        if (hs_addr[5:2] == 4'(i)) begin
          read_data = counter_values[32*i +: 32];
        end
      end
    end else begin
      case (hs_addr[4:2])
        3'd0:    read_data = ID_VALUE;
        3'd1:    read_data = {31'd0, parse_enable};
        3'd2:    read_data = {12'd0, max_lookups, 2'd0, cfg_start_offset, cfg_start_state};
        3'd3:    read_data = {27'd0, write_busy, contexts_busy, mbist_fail, mbist_done, bist_any};
        default: read_data = {16'd0, bist_fail_map};
      endcase
    end
  end

  // CONTROL GATE
  // The handshake and the write engine change only with a request, an acknowledge to clear, a
  // table write under way or a BIST start that waits. The parse settings stay on the free clock,
  // because they cross the spine to every tile and a gated launch would take that path's slack.
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~rst_n | hs_req | hs_ack | write_busy | (|table_write_hold) | bist_pending),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // HANDSHAKE
  // The armed flag runs free, so that it is set in the first cycle that hs_req is low.
  assign take = hs_req & ~hs_ack & ~write_busy & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | ~hs_req;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      hs_ack <= 1'b0;
    end else begin
      if (hs_ack && !hs_req) begin
        hs_ack <= 1'b0;
      end else if (take) begin
        hs_ack <= error | ~(hs_write & is_table);
      end else if (write_busy && (table_write_pending & ~table_write_done) == '0) begin
        hs_ack <= 1'b1;
      end
    end
  end

  // ACCESS REGISTERS
  // Address and data are kept here because an AXI reset may drop hs_req before the table write ends.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    hs_err              <= error;
    hs_rdata            <= error ? '0 : read_data;
    table_write_select  <= is_action ? 2'd3 : hs_addr[11:10];
    table_write_address <= hs_addr[9:2];
    table_write_data    <= hs_wdata;
  end

  // CONFIGURATION REGISTERS
  assign bist_start = take & ~error & hs_write & hs_addr[15:2] == 14'd1 & hs_wdata[1] & ~bist_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_enable     <= 1'b0;
      cfg_start_state  <= 8'd0;
      cfg_start_offset <= 6'd12;
      max_lookups      <= 4'd4;
    end else if (take && !error && hs_write) begin
      if (hs_addr[15:2] == 14'd1) begin
        parse_enable <= hs_wdata[0] & ~bist_start & ~bist_any;
      end
      if (hs_addr[15:2] == 14'd2) begin
        cfg_start_state  <= hs_wdata[7:0];
        cfg_start_offset <= hs_wdata[13:8];
        max_lookups      <= hs_wdata[19:16];
      end
    end
  end

  assign cfg_max_lookups = max_lookups == 4'd0 ? 4'd1 : (max_lookups > 4'd8 ? 4'd8 : max_lookups);

  // TABLE WRITE ENGINE
  // The crossbar registers the hold once more, so it is raised here after seven waiting cycles and takes
  // effect after eight.
  assign write_busy = |table_write_pending;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      table_write_pending <= '0;
    end else if (take && !error && hs_write && is_table) begin
      table_write_pending <= 4'hf;
    end else begin
      table_write_pending <= table_write_pending & ~table_write_done;
    end
  end

  always_ff @(posedge control_clk) begin
    table_write_hold <= wait_count == 3'd6 ? table_write_pending & ~table_write_done : '0;
    if (take) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 3'(write_busy);
    end
  end

  // BIST START
  // Dispatch marks a context busy in the cycle it takes a window, so contexts_busy already covers every window
  // taken before parse_enable fell.
  assign bist_request = bist_pending & ~contexts_busy;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
    end else begin
      bist_pending <= bist_start | (bist_pending & contexts_busy);
    end
  end

endmodule
