module planted (clk, aclk, rst_n, scan_en, ready, late, address, wdata, rdata);
 input clk;
 input aclk;
 input rst_n;
 input scan_en;
 input ready;
 input late;
 input [4:0] address;
 input [45:0] wdata;
 output [45:0] rdata;

 wire clk_buf;
 wire high;
 wire held_qn;
 wire async_qn;
 wire axi_qn;
 wire ring_a;
 wire ring_b;
 wire mystery_y;
 wire odd_y;
 wire status;
 wire gclk_ok;
 wire gclk_tie;
 wire gclk_ram;
 wire gclk_gated;
 wire gclk_async;
 wire gclk_late;
 wire gclk_cross;
 wire gclk_loop;
 wire gclk_mystery;
 wire gclk_pin;
 wire gclk_macro;
 wire gclk_clock;
 wire gclk_reset;
 wire gclk_open;

 BUFx4_ASAP7_75t_R u_clk_buf (.A(clk),
    .Y(clk_buf));
 TIEHIx1_ASAP7_75t_R u_high (.H(high));
 TAPCELL_ASAP7_75t_R PHY_0 ();

 DFFHQNx1_ASAP7_75t_R u_held (.CLK(clk_buf),
    .D(ready),
    .QN(held_qn));
 DFFASRHQNx1_ASAP7_75t_R u_async (.CLK(clk_buf),
    .D(high),
    .RESETN(rst_n),
    .SETN(high),
    .QN(async_qn));
 DFFHQNx1_ASAP7_75t_R u_axi (.CLK(aclk),
    .D(ready),
    .QN(axi_qn));
 NAND2x1_ASAP7_75t_R u_ring_a (.A(ring_b),
    .B(ready),
    .Y(ring_a));
 NAND2x1_ASAP7_75t_R u_ring_b (.A(ring_a),
    .B(ready),
    .Y(ring_b));
 MYSTERYx1_ASAP7_75t_R u_mystery (.A(ready),
    .Y(mystery_y));
 BUFx2_ASAP7_75t_R u_odd_pin (.A(ready),
    .Z(odd_y));
 planted_macro u_macro (.clk(clk_buf),
    .status(status));
 fakeram_32x46 u_ram (.clk(clk_buf),
    .ce_in(held_qn),
    .we_in(late),
    .addr_in(address),
    .wd_in(wdata),
    .rd_out(rdata));

 ICGx1_ASAP7_75t_R u_gate_ok (.CLK(clk_buf),
    .ENA(held_qn),
    .SE(scan_en),
    .GCLK(gclk_ok));
 ICGx1_ASAP7_75t_R u_gate_tie (.CLK(clk_buf),
    .ENA(high),
    .SE(scan_en),
    .GCLK(gclk_tie));
 ICGx1_ASAP7_75t_R u_gate_ram (.CLK(clk_buf),
    .ENA(rdata[0]),
    .SE(scan_en),
    .GCLK(gclk_ram));
 ICGx1_ASAP7_75t_R u_gate_gated (.CLK(gclk_ok),
    .ENA(held_qn),
    .SE(scan_en),
    .GCLK(gclk_gated));
 ICGx1_ASAP7_75t_R u_gate_async (.CLK(clk_buf),
    .ENA(async_qn),
    .SE(scan_en),
    .GCLK(gclk_async));
 ICGx1_ASAP7_75t_R u_gate_late (.CLK(clk_buf),
    .ENA(late),
    .SE(scan_en),
    .GCLK(gclk_late));
 ICGx1_ASAP7_75t_R u_gate_cross (.CLK(clk_buf),
    .ENA(axi_qn),
    .SE(scan_en),
    .GCLK(gclk_cross));
 ICGx1_ASAP7_75t_R u_gate_loop (.CLK(clk_buf),
    .ENA(ring_a),
    .SE(scan_en),
    .GCLK(gclk_loop));
 ICGx1_ASAP7_75t_R u_gate_mystery (.CLK(clk_buf),
    .ENA(mystery_y),
    .SE(scan_en),
    .GCLK(gclk_mystery));
 ICGx1_ASAP7_75t_R u_gate_pin (.CLK(clk_buf),
    .ENA(odd_y),
    .SE(scan_en),
    .GCLK(gclk_pin));
 ICGx1_ASAP7_75t_R u_gate_macro (.CLK(clk_buf),
    .ENA(status),
    .SE(scan_en),
    .GCLK(gclk_macro));
 ICGx1_ASAP7_75t_R u_gate_clock (.CLK(clk_buf),
    .ENA(clk),
    .SE(scan_en),
    .GCLK(gclk_clock));
 ICGx1_ASAP7_75t_R u_gate_reset (.CLK(clk_buf),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gclk_reset));
 ICGx1_ASAP7_75t_R u_gate_open (.CLK(clk_buf),
    .ENA(held_qn),
    .SE(late),
    .GCLK(gclk_open));
endmodule
