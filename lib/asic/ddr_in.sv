module ddr_in (
  input  logic clk,
  input  logic pad,
  output logic q_rise,
  output logic q_fall
);

  logic rise_capture;
  logic fall_capture;

  // a rising-edge sample pairs with the falling-edge sample after it
  always_ff @(posedge clk)
    rise_capture <= pad;

  always_ff @(negedge clk)
    fall_capture <= pad;

  always_ff @(posedge clk) begin
    q_rise <= rise_capture;
    q_fall <= fall_capture;
  end

endmodule
