module ddr_in (
  input  logic clk,
  input  logic pad,
  output logic q_rise,
  output logic q_fall
);

  IDDRX1F u_iddr (
    .D    (pad),
    .SCLK (clk),
    .RST  (1'b0),
    .Q0   (q_rise),
    .Q1   (q_fall)
  );

endmodule
