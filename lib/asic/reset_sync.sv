module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // kept apart, because synthesis merges the equal synchronizers of different units into one flip-flop
  // whose loads then span the die
  (* keep *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], 1'b1};

  assign rst_n = stage[STAGES-1];

endmodule
