module ddr_out (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic pad
);

  logic rise_data;
  logic fall_data;
  logic fall_launch;

  always_ff @(posedge clk) begin
    rise_data <= d_rise;
    fall_data <= d_fall;
  end

  always_ff @(negedge clk)
    fall_launch <= fall_data;

  assign pad = clk ? rise_data : fall_launch;

endmodule
