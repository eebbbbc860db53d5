module cap_link
  import port_pkg::*;
#(
  parameter int STAGES = CAP_LINK_STAGES
) (
  input  logic         clk_tx,
  input  logic         rst_tx_n,
  input  cap_request_t request_in,
  output cap_request_t request_out,
  input  cap_grant_t   grant_in,
  output cap_grant_t   grant_out
);

  localparam int REQUEST_BITS = STAGES * $bits(cap_request_t);
  localparam int GRANT_BITS   = STAGES * $bits(cap_grant_t);

  // stage 0 takes the input, each later stage the one before
  cap_request_t [STAGES-1:0] request_stage;
  cap_grant_t   [STAGES-1:0] grant_stage;

  // Kept, because synthesis merges the equal grant bits of the five links,
  // which then cross the die from one flip-flop.
  (* keep *) always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      request_stage <= '0;
      grant_stage   <= '0;
    end else begin
      request_stage <= REQUEST_BITS'({request_stage, request_in});
      grant_stage   <= GRANT_BITS'({grant_stage, grant_in});
    end

  assign request_out = request_stage[STAGES-1];
  assign grant_out   = grant_stage[STAGES-1];

endmodule
