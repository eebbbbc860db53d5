module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div,
  output logic div_enable
);

  // The divider uses a blocking assignment so that, in simulation, flops on
  // clk_div sample in the same evaluation step as flops on clk. A nonblocking
  // update would let them see values that clk flops wrote at the same edge.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      clk_div = 1'b0;
    else
      clk_div = !clk_div;
  /* verilator lint_on BLKSEQ */

  assign div_enable = 1'b1;

endmodule
