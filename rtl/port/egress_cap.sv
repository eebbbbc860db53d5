module egress_cap
  import retx_pkg::*;
(
  input  logic                               clk_tx,
  input  logic                               rst_tx_n,
  input  logic [CLIENT_PORTS-1:0]            req_first,
  input  logic [CLIENT_PORTS-1:0]            req_cont,
  input  logic [CLIENT_PORTS-1:0][LEN_W-1:0] bytes_first,
  input  logic [CLIENT_PORTS-1:0][LEN_W-1:0] bytes_cont,
  output logic [CLIENT_PORTS-1:0]            grant,
  output logic                               grant_first
);

  localparam int LEVEL_W   = LEN_W + 2;
  localparam int MAX_WIRE  = 1514 + WIRE_EXTRA;
  localparam logic signed [LEVEL_W-1:0] REFILL      = LEVEL_W'(4);
  localparam logic signed [LEVEL_W-1:0] RESET_LEVEL = -LEVEL_W'(MAX_WIRE);

  logic signed [LEVEL_W-1:0] level;
  logic [CLIENT_PORTS-1:0]   above_first;
  logic [CLIENT_PORTS-1:0]   above_cont;

  // round robin from the ports above the last one granted in each class
  function automatic logic [CLIENT_PORTS-1:0] lowest(input logic [CLIENT_PORTS-1:0] request);
    logic [CLIENT_PORTS-1:0] chosen;
    chosen = '0;
    for (int p = CLIENT_PORTS - 1; p >= 0; p--)
      if (request[p])
        chosen = CLIENT_PORTS'(1) << p;
    return chosen;
  endfunction

  // the ports above a granted one
  function automatic logic [CLIENT_PORTS-1:0] above_of(input logic [CLIENT_PORTS-1:0] granted);
    logic [CLIENT_PORTS-1:0] above;
    above = '0;
    for (int p = 1; p < CLIENT_PORTS; p++)
      above[p] = above[p - 1] || granted[p - 1];
    return above;
  endfunction

  function automatic logic [CLIENT_PORTS-1:0] pick(input logic [CLIENT_PORTS-1:0] request,
                                                   input logic [CLIENT_PORTS-1:0] above);
    return (request & above) != '0 ? lowest(request & above) : lowest(request);
  endfunction

  // decision
  // The grant is registered, so the chosen port starts in the cycle after the
  // decision. No decision is made in the two cycles that follow it, while the
  // ports' requests do not yet show the grant and the charge is on its way.
  logic                    open;
  logic                    charging;
  logic [CLIENT_PORTS-1:0] choice;
  logic                    choice_first;

  assign open = !level[LEVEL_W-1] && grant == '0 && !charging;

  always_comb begin
    choice       = '0;
    choice_first = 1'b0;
    if (open) begin
      if (req_first != '0) begin
        choice       = pick(req_first, above_first);
        choice_first = 1'b1;
      end else begin
        choice = pick(req_cont, above_cont);
      end
    end
  end

  // charge
  // The byte counts of the decision cycle are kept, selected by the grant and
  // taken two cycles after the decision. A decision needs a level of exactly
  // 0, and the level stays 0 until the charge, so charging 8 - bytes then
  // gives the level that a charge at the decision itself would have left.
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] kept_first;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] kept_cont;
  logic [LEN_W-1:0]                   charge;
  logic [LEN_W-1:0]                   charge_due;

  always_ff @(posedge clk_tx) begin
    kept_first <= bytes_first;
    kept_cont  <= bytes_cont;
  end

  always_comb begin
    charge = '0;
    for (int p = 0; p < CLIENT_PORTS; p++)
      if (grant[p])
        charge = grant_first ? kept_first[p] : kept_cont[p];
  end

  // refill stops at the ceiling
  logic signed [LEVEL_W-1:0] refilled;
  logic signed [LEVEL_W-1:0] charged;
  logic signed [LEVEL_W-1:0] level_next;

  assign refilled   = level + REFILL;
  assign charged    = REFILL + REFILL - $signed(LEVEL_W'(charge_due));
  assign level_next = charging ? (charged > 0 ? '0 : charged) : (refilled > 0 ? '0 : refilled);

  // A TX reset leaves one maximum frame of debt, which stands for the frames
  // granted just before the reset, so that a window across the reset keeps
  // the same bound.
  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      level       <= RESET_LEVEL;
      charging    <= 1'b0;
      grant       <= '0;
      grant_first <= 1'b0;
      above_first <= '0;
      above_cont  <= '0;
    end else begin
      level       <= level_next;
      charging    <= grant != '0;
      grant       <= choice;
      grant_first <= choice_first;

      // the round robin moves on in the cycle after a decision, when no
      // decision is made
      if (grant != '0) begin
        if (grant_first)
          above_first <= above_of(grant);
        else
          above_cont <= above_of(grant);
      end
    end

  always_ff @(posedge clk_tx)
    charge_due <= charge;

endmodule
