// AXI4-Lite slave that passes one register or table access at a time to the core.
module axi_regs (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE HANDSHAKE
  input  logic        core_in_reset,
  output logic        hs_req,
  output logic        hs_write,
  output logic [15:2] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_err
);

  typedef enum logic [1:0] {
    IDLE,
    TAKE,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   error;
  logic   reply;

  // LOCAL CHECKS
  logic misaligned;
  logic local_error;

  assign misaligned  = write_ready ? (s_axi_awaddr[1:0] != 2'b00) : (s_axi_araddr[1:0] != 2'b00);
  assign local_error = misaligned | (write_ready & (s_axi_wstrb != 4'b1111));

  // POST-RESET HOLD
  // After an AXI reset alone the core may still be working on the access it took, and its late
  // acknowledge must not be mistaken for a new one. No request is raised for 12 AXI cycles,
  // which covers the 16 core cycles of the longest table write.
  logic [3:0] hold_count;
  logic       hold;

  assign hold = hold_count != 4'd0;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      hold_count <= 4'd12;
    end else if (hold) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // TRANSFER CONTROL
  logic finish;

  assign finish = core_in_reset | (hs_req & hs_ack);

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      state       <= IDLE;
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      hs_req      <= 1'b0;
      reply       <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      case (state)
        IDLE: begin
          if (!core_in_reset && s_axi_awvalid && s_axi_wvalid) begin
            state       <= TAKE;
            write_ready <= 1'b1;
          end else if (!core_in_reset && s_axi_arvalid) begin
            state      <= TAKE;
            read_ready <= 1'b1;
          end
        end
        TAKE: begin
          if (local_error) begin
            state <= RESPOND;
            reply <= 1'b1;
          end else begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (finish) begin
            state  <= RESPOND;
            reply  <= 1'b1;
            hs_req <= 1'b0;
          end else if (!hs_ack && !hold) begin
            hs_req <= 1'b1;
          end
        end
        RESPOND: begin
          if (hs_write ? s_axi_bready : s_axi_rready) begin
            state <= IDLE;
            reply <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTERS
  logic take_clk;

  clock_gate u_take_gate (
    .clk         (s_axi_aclk),
    .enable      (write_ready | read_ready | ~s_axi_aresetn),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    hs_write <= write_ready;
    hs_addr  <= write_ready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
    hs_wdata <= s_axi_wdata;
  end

  // RESPONSE REGISTERS
  logic reply_clk;
  logic reply_load;

  assign reply_load = ((state == TAKE) & local_error) | ((state == REQUEST) & finish);

  clock_gate u_reply_gate (
    .clk         (s_axi_aclk),
    .enable      (reply_load | ~s_axi_aresetn),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  // A core reset seen during the request overrides the acknowledge and gives SLVERR.
  always_ff @(posedge reply_clk) begin
    error       <= (state == TAKE) | core_in_reset | hs_err;
    s_axi_rdata <= ((state == REQUEST) & ~core_in_reset & ~hs_err) ? hs_rdata : '0;
  end

  // OUTPUTS
  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid  = reply & hs_write;
  assign s_axi_rvalid  = reply & ~hs_write;
  assign s_axi_bresp   = {error, 1'b0};
  assign s_axi_rresp   = {error, 1'b0};

endmodule
