module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // kept apart, because synthesis merges equal synchronizers of different units
  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
