module egress_cap
  import retx_pkg::*;
  import port_pkg::*;
(
  input  logic                            clk_tx,
  input  logic                            rst_tx_n,
  input  cap_request_t [CLIENT_PORTS-1:0] request,
  output cap_grant_t   [CLIENT_PORTS-1:0] grant
);

  localparam int LEVEL_W  = LEN_W + 2;
  localparam int MAX_WIRE = 1514 + WIRE_EXTRA;
  localparam int QUIET    = CAP_ROUND_TRIP + 1;
  localparam logic signed [LEVEL_W-1:0] REFILL      = LEVEL_W'(4);
  localparam logic signed [LEVEL_W-1:0] CEILING     = LEVEL_W'(3);
  localparam logic signed [LEVEL_W-1:0] RESET_LEVEL = -LEVEL_W'(MAX_WIRE);

  logic signed [LEVEL_W-1:0] level;
  logic [CLIENT_PORTS-1:0]   above_first;
  logic [CLIENT_PORTS-1:0]   above_cont;

  // requests, registered on entry
  cap_request_t [CLIENT_PORTS-1:0]             offered;
  logic [CLIENT_PORTS-1:0]                     req_first;
  logic [CLIENT_PORTS-1:0]                     req_cont;
  logic [CLIENT_PORTS-1:0][SLOT_W-1:0]         slot_first;
  logic [CLIENT_PORTS-1:0][SLOT_W-1:0]         slot_cont;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0]          bytes_first;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0]          bytes_cont;

  // whether any port asks, from the two valid bits that lead each request
  localparam int FIRST_VALID = $bits(cap_request_t) - 1;

  logic [CLIENT_PORTS-1:0] asking;
  logic                    offered_any;

  for (genvar p = 0; p < CLIENT_PORTS; p++) begin : g_asking
    assign asking[p] = request[p][FIRST_VALID] || request[p][FIRST_VALID - 1];
  end

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      offered     <= '0;
      offered_any <= 1'b0;
    end else begin
      offered     <= request;
      offered_any <= asking != '0;
    end

  // Icarus cannot select a member of an array element, so elements are copied out whole
  always_comb
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      cap_request_t one;
      one            = offered[p];
      req_first[p]   = one.first_valid;
      req_cont[p]    = one.cont_valid;
      slot_first[p]  = one.first_slot;
      slot_cont[p]   = one.cont_slot;
      bytes_first[p] = one.first_bytes;
      bytes_cont[p]  = one.cont_bytes;
    end

  // round robin from the ports above the last one granted in each class
  // Each bit of a choice is written out as a sum of products of the candidates and the round-robin mask, with
  // no priority chain, so that the choice is two or three LUT levels deep (run record Place and route 17,
  // where the chained form took 11 LUT levels from the request registers into the grant registers).
  function automatic logic [CLIENT_PORTS-1:0] lowest(input logic [CLIENT_PORTS-1:0] candidates);
    logic [CLIENT_PORTS-1:0] chosen;
    for (int p = 0; p < CLIENT_PORTS; p++)
      chosen[p] = candidates[p] && (candidates & ((CLIENT_PORTS'(1) << p) - 1'b1)) == '0;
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

  function automatic logic [CLIENT_PORTS-1:0] pick(input logic [CLIENT_PORTS-1:0] candidates,
                                                   input logic [CLIENT_PORTS-1:0] above);
    logic [CLIENT_PORTS-1:0] upper;
    upper = candidates & above;
    return lowest(upper) | (upper == '0 ? lowest(candidates) : '0);
  endfunction

  // decision
  // After a decision the cap waits until the granted port's request has come
  // back through the links without the granted frame, which is one cycle
  // longer than the round trip. The charge is in the level by then, and a
  // request that the grant has answered is never granted twice. The level
  // allows the next decision no sooner than 21 cycles after the smallest
  // frame's, so the wait costs nothing.
  logic [3:0]              quiet;
  logic                    open;
  logic [CLIENT_PORTS-1:0] choice;
  logic                    choice_first;

  assign open = !level[LEVEL_W-1] && quiet == '0;

  logic [CLIENT_PORTS-1:0] pick_first;
  logic [CLIENT_PORTS-1:0] pick_cont;

  always_comb begin
    pick_first   = pick(req_first, above_first);
    pick_cont    = pick(req_cont, above_cont);
    choice_first = open && req_first != '0;
    choice       = {CLIENT_PORTS{open}} & (req_first != '0 ? pick_first : pick_cont);
  end

  // charge
  // The charge is taken from the grant registers two cycles after the
  // decision. The level is not held at the ceiling in the decision cycle and
  // the one after, so the charge leaves exactly the level that a charge at the
  // decision itself would have left, and no refill is lost to the delay.
  logic                               charging;
  logic [LEN_W-1:0]                   charge;
  logic signed [LEVEL_W-1:0]          debit;
  logic                               granted_any;
  logic [CLIENT_PORTS-1:0]            granted;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] granted_bytes;
  logic                               grant_first;

  always_comb begin
    charge = '0;
    for (int p = 0; p < CLIENT_PORTS; p++)
      charge = charge | granted_bytes[p];
  end

  // the grant echoes the slot and byte count of the request it answers
  // Every grant register also carries whether the level is negative, counting the charge of a decision
  // from the cycle after it, for the ports' hold clocks.
  cap_grant_t [CLIENT_PORTS-1:0] grant_next;
  logic                          negative;

  assign negative = level[LEVEL_W-1] || granted_any || charging;

  always_comb
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      cap_grant_t one;
      one.valid = choice[p];
      one.first = choice_first;
      one.slot  = choice_first ? slot_first[p] : slot_cont[p];
      one.bytes = !choice[p] ? '0 : choice_first ? bytes_first[p] : bytes_cont[p];
      one.negative = negative;
      grant_next[p] = one;
    end

  // Refill stops at a ceiling of 3, the largest level at which the refill of
  // the cycle before cannot reach 4. A frame whose wire bytes are not a
  // multiple of 4 then carries the rest of its last refill to the next
  // decision instead of losing it. A decision is pending exactly when the
  // cap is open and a port asks, which keeps the choice itself off the
  // level's path, and the charge is held less the refill.
  logic                      pending;
  logic                      level_low;
  logic signed [LEVEL_W-1:0] level_next;

  assign pending    = (open && offered_any) || granted_any;
  assign level_low  = level < CEILING - REFILL;
  assign level_next = charging ? level - debit :
                      pending || level_low ? level + REFILL : CEILING;

  // A TX reset leaves one maximum frame of debt, which stands for the frames
  // granted just before the reset, so that a window across the reset keeps
  // the same bound.
  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      level       <= RESET_LEVEL;
      quiet       <= '0;
      charging    <= 1'b0;
      debit       <= '0;
      granted_any <= 1'b0;
      grant       <= '0;
      grant_first <= 1'b0;
      granted     <= '0;
      granted_bytes <= '0;
      above_first <= '0;
      above_cont  <= '0;
    end else begin
      level      <= level_next;
      charging   <= granted_any;
      debit      <= $signed(LEVEL_W'(charge)) - REFILL;

      if (choice != '0)
        quiet <= 4'(QUIET);
      else if (quiet != '0)
        quiet <= quiet - 4'd1;

      grant       <= grant_next;
      grant_first <= choice_first;
      granted     <= choice;
      granted_any <= choice != '0;
      for (int p = 0; p < CLIENT_PORTS; p++)
        granted_bytes[p] <= choice[p] ? (choice_first ? bytes_first[p] : bytes_cont[p]) : '0;

      // the round robin moves on in the cycle after a decision, when no
      // decision is made
      if (granted != '0) begin
        if (grant_first)
          above_first <= above_of(granted);
        else
          above_cont <= above_of(granted);
      end
    end

endmodule
