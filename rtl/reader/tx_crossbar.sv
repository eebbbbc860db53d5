module tx_crossbar
  import retx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [TX_SOURCES-1:0]                      txw_valid,
  input  logic [TX_SOURCES-1:0]                      txw_more,
  output logic [TX_SOURCES-1:0]                      txw_ready,
  input  logic [TX_SOURCES-1:0]                      txw_first,
  input  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0]    txw_port_select,
  input  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0]    txw_more_select,
  input  logic [TX_SOURCES-1:0][SLOT_W-1:0]          txw_slot,
  input  logic [TX_SOURCES-1:0][SLOT_ADDR_W-1:0]     txw_addr,
  input  logic [TX_SOURCES-1:0][63:0]                txw_data,

  output logic [CLIENT_PORTS-1:0]                    port_txw_valid,
  output logic [CLIENT_PORTS-1:0][SLOT_W-1:0]        port_txw_slot,
  output logic [CLIENT_PORTS-1:0][SLOT_ADDR_W-1:0]   port_txw_addr,
  output logic [CLIENT_PORTS-1:0][63:0]              port_txw_data
);

  localparam int WORD_W  = SLOT_W + SLOT_ADDR_W + 64;
  localparam int WRITE_W = WORD_W + 2;
  localparam int PAIRS   = (TX_SOURCES + 1) / 2;

  logic [CLIENT_PORTS-1:0][TX_SOURCES-1:0] grant;
  logic [TX_SOURCES-1:0][WRITE_W-1:0]      write;
  logic [2*PAIRS-1:0][WRITE_W-1:0]         paired;
  logic [TX_SOURCES-1:0]                   granted;
  logic                                    alive;

  function automatic logic [TX_SOURCES-1:0] lowest(input logic [TX_SOURCES-1:0] set);
    logic [TX_SOURCES-1:0] below;
    below = '0;
    for (int r = 1; r < TX_SOURCES; r++)
      below[r] = below[r-1] | set[r-1];
    return set & ~below;
  endfunction

  // no grants while in reset, because the port side would drop the write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  // Slot words 0 and 1 are flagged on each source's address before the
  // select, so the source MAC does not wait for the selected address.
  for (genvar r = 0; r < TX_SOURCES; r++) begin : g_write
    assign write[r] = {txw_addr[r] == SLOT_ADDR_W'(1), txw_addr[r] == SLOT_ADDR_W'(0),
                       txw_slot[r], txw_addr[r], txw_data[r]};
  end

  // The header writer, source 8, is the even member of the last pair. Its odd
  // partner is a constant zero, which synthesis removes from that link.
  assign paired = (2*PAIRS*WRITE_W)'(write);

  for (genvar p = 0; p < CLIENT_PORTS; p++) begin : g_port
    logic [TX_SOURCES-1:0]  request;
    logic [TX_SOURCES-1:0]  urgent;
    logic [TX_SOURCES-1:0]  candidates;
    logic                   urgent_any;
    logic [TX_SOURCES-1:0]  chosen;
    logic [2*PAIRS-1:0]     chosen_pairs;
    logic [TX_SOURCE_W-1:0] last_urgent;
    logic [TX_SOURCE_W-1:0] last_other;
    logic [TX_SOURCE_W-1:0] last;
    logic [TX_SOURCES-1:0]  after;
    logic [TX_SOURCE_W-1:0] winner;
    logic [PAIRS-1:0]       pair;
    logic                   grant_valid;
    logic [PAIRS-1:0]       grant_pair;
    logic                   grant_odd;
    logic                   take_valid;
    logic [WRITE_W-1:0]     selected;
    logic [WRITE_W-1:0]     written;
    logic [47:0]            source_mac;
    logic                   header_zero;
    logic                   header_one;
    logic [63:0]            source_bytes;

    for (genvar r = 0; r < TX_SOURCES; r++) begin : g_request
      assign request[r] = alive && (txw_ready[r] ? txw_more[r] && txw_more_select[r][p]
                                                 : txw_valid[r] && txw_port_select[r][p]);
    end

    // writes of a first frame go first, round robin within each class
    assign urgent     = request & txw_first;
    assign urgent_any = |urgent;
    assign candidates = urgent_any ? urgent : request;
    assign last       = urgent_any ? last_urgent : last_other;

    // first candidate after the last winner, else the first of all
    assign after  = candidates & (~TX_SOURCES'(1) << last);
    assign chosen = lowest(|after ? after : candidates);
    assign grant[p] = chosen;

    always_comb begin
      winner = '0;
      for (int r = 0; r < TX_SOURCES; r++)
        if (chosen[r])
          winner = winner | TX_SOURCE_W'(r);
    end

    // winner as its pair and its odd bit
    assign chosen_pairs = (2*PAIRS)'(chosen);

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair
      assign pair[k] = |chosen_pairs[2*k +: 2];
    end

    // registered grant
    always_ff @(posedge clk) begin
      grant_pair <= pair;
      grant_odd  <= winner[0];
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        last_urgent <= '0;
        last_other  <= '0;
        grant_valid <= 1'b0;
        take_valid  <= 1'b0;
      end else begin
        grant_valid <= |request;
        take_valid  <= grant_valid;
        if (urgent_any)
          last_urgent <= winner;
        else if (|request)
          last_other <= winner;
      end

    // A source keeps the granted word at its head until the end of the cycle in
    // which it sees the grant, so the word is selected from the live heads in
    // that cycle and only the selected word is registered.
    //
    // One LUT per source pair and bit. The chain starts from the winner's odd
    // bit, the winning pair's link uses it to pick its source, and the other
    // links pass the value on, so no winner gives zero.
    always_comb begin
      selected = {WRITE_W{grant_odd}};
      for (int k = 0; k < PAIRS; k++)
        if (grant_pair[k])
          selected = (selected & paired[2*k + 1]) | (~selected & paired[2*k]);
    end

    // loaded without an enable, so the outputs read zero between writes
    always_ff @(posedge clk)
      written <= selected;

    // The sources leave the source MAC address zero, and the port's own address
    // is put into frame bytes 6 and 7 (end of word 0) and 8 to 11 (start of word 1).
    assign source_mac   = cfg.port_mac[p + 1];
    assign header_zero  = written[WORD_W];
    assign header_one   = written[WORD_W + 1];
    assign source_bytes = {source_mac[31:0] & {32{header_one}}, 16'h0000,
                           source_mac[47:32] & {16{header_zero}}};

    // port outputs
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        port_txw_valid[p] <= 1'b0;
      else
        port_txw_valid[p] <= take_valid;

    always_ff @(posedge clk) begin
      port_txw_slot[p] <= written[WORD_W-1 -: SLOT_W];
      port_txw_addr[p] <= written[63 + SLOT_ADDR_W -: SLOT_ADDR_W];
      port_txw_data[p] <= written[63:0] | source_bytes;
    end
  end

  always_comb begin
    granted = '0;
    for (int p = 0; p < CLIENT_PORTS; p++)
      granted = granted | grant[p];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      txw_ready <= '0;
    else
      txw_ready <= granted;

endmodule
