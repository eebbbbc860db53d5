module reset_sync #(
  parameter int STAGES = 2,
  parameter bit TREE   = 1'b0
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

  // A reset with thousands of loads is put on a global network through a DCCA, which reaches the LSR input
  // of every slice. In the fabric the core reset alone took more than 13,000 general routing arcs.
  if (TREE) begin : g_tree
    logic reset;

    DCCA u_global (
      .CLKI (!stage[STAGES-1]),
      .CE   (1'b1),
      .CLKO (reset)
    );

    assign rst_n = !reset;
  end else begin : g_local
    assign rst_n = stage[STAGES-1];
  end

endmodule
