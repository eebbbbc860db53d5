module ddr_out (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic pad
);

  ODDRX1F u_oddr (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (d_rise),
    .D1   (d_fall),
    .Q    (pad)
  );

endmodule
