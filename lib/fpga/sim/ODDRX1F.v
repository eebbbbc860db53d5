`timescale 1ps/1fs

module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  parameter GSR = "ENABLED";

  reg rise_data;
  reg fall_data;
  reg fall_launch;

  // configuration clears the registers, as the global set and reset does in the device
  initial begin
    rise_data = 1'b0;
    fall_data = 1'b0;
    fall_launch = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_launch <= 1'b0;
    else
      fall_launch <= fall_data;

  assign Q = SCLK ? rise_data : fall_launch;

endmodule
