`timescale 1ns/1ps

// CLOCK GATE
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic open_latch;
  always_latch
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

// FLOP WITH ASYNCHRONOUS SET AND RESET
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  wire  CLK,
  input  wire  D,
  input  wire  RESETN,
  input  wire  SETN
);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
endmodule

// FLOP
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  wire  CLK,
  input  wire  D
);
  always @(posedge CLK)
    QN <= ~D;
endmodule

// GATES
module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule

module NAND2x1_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);
  assign Y = ~(A & B);
endmodule

module NOR2x1_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);
  assign Y = ~(A | B);
endmodule
