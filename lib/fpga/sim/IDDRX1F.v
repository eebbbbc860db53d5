`timescale 1ps/1fs

module IDDRX1F (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  parameter GSR = "ENABLED";

  reg rise_capture;
  reg fall_capture;

  // a rising-edge sample pairs with the falling-edge sample after it
  always @(posedge SCLK or posedge RST)
    if (RST)
      rise_capture <= 1'b0;
    else
      rise_capture <= D;

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_capture <= 1'b0;
    else
      fall_capture <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_capture;
      Q1 <= fall_capture;
    end

endmodule
