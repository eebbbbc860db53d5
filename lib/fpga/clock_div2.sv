module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div,
  output logic div_enable
);

  // phase enable
  // div_enable is high in the cycle that ends at a divided-clock edge, so the
  // first enabled edge after reset matches the divider's first rising edge.
  logic odd_phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      odd_phase <= 1'b0;
    else
      odd_phase <= !odd_phase;

  assign clk_div = clk;
  assign div_enable = !odd_phase;

endmodule
