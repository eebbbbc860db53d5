module tx_crossbar
  import retx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [READERS-1:0]                         txw_valid,
  output logic [READERS-1:0]                         txw_ready,
  input  logic [READERS-1:0]                         txw_first,
  input  logic [READERS-1:0][CLIENT_PORTS-1:0]       txw_port_select,
  input  logic [READERS-1:0][SLOT_W-1:0]             txw_slot,
  input  logic [READERS-1:0][SLOT_ADDR_W-1:0]        txw_addr,
  input  logic [READERS-1:0][63:0]                   txw_data,

  output logic [CLIENT_PORTS-1:0]                    port_txw_valid,
  output logic [CLIENT_PORTS-1:0][SLOT_W-1:0]        port_txw_slot,
  output logic [CLIENT_PORTS-1:0][SLOT_ADDR_W-1:0]   port_txw_addr,
  output logic [CLIENT_PORTS-1:0][63:0]              port_txw_data
);

  localparam int WRITE_W = SLOT_W + SLOT_ADDR_W + 64;

  logic [CLIENT_PORTS-1:0][READERS-1:0] grant;
  logic [READERS-1:0][WRITE_W-1:0]      write;
  logic                                 alive;

  // no grants while in reset, because the port side would drop the write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  for (genvar r = 0; r < READERS; r++) begin : g_write
    assign write[r] = {txw_slot[r], txw_addr[r], txw_data[r]};
  end

  for (genvar p = 0; p < CLIENT_PORTS; p++) begin : g_port
    logic [READERS-1:0]   request;
    logic [READERS-1:0]   urgent;
    logic [READERS-1:0]   candidates;
    logic                 urgent_any;
    logic [READERS-1:0]   chosen;
    logic [READER_W-1:0]  last_urgent;
    logic [READER_W-1:0]  last_other;
    logic [READER_W-1:0]  last;
    logic [2*READERS-1:0] doubled;
    logic [2*READERS-1:0] masked;
    logic [2*READERS-1:0] lowest;
    logic [READER_W-1:0]  winner;
    logic                 valid_q;
    logic [READERS-1:0][WRITE_W-1:0] captured;
    logic [WRITE_W-1:0]   merged;
    logic [47:0]          source_mac;
    logic                 header_zero;
    logic                 header_one;
    logic [63:0]          source_bytes;

    for (genvar r = 0; r < READERS; r++) begin : g_request
      assign request[r] = alive && txw_valid[r] && txw_port_select[r][p];
    end

    // readers building a first frame go first, round robin within each class
    assign urgent     = request & txw_first;
    assign urgent_any = |urgent;
    assign candidates = urgent_any ? urgent : request;
    assign last       = urgent_any ? last_urgent : last_other;

    assign doubled = {candidates, candidates};
    assign masked  = doubled & ~((2*READERS)'((2 << last) - 1));
    assign lowest  = masked & (~masked + 1'b1);
    assign chosen  = lowest[READERS-1:0] | lowest[2*READERS-1:READERS];
    assign grant[p] = chosen;

    always_comb begin
      winner = '0;
      for (int r = 0; r < READERS; r++)
        if (chosen[r])
          winner = winner | READER_W'(r);
    end

    // Each reader's word is captured in its own register of this port, which
    // is cleared by its synchronous reset when the reader is not granted. The
    // and of the and-or tree thus costs no logic, and only the or is left.
    for (genvar r = 0; r < READERS; r++) begin : g_capture
      always_ff @(posedge clk)
        if (chosen[r])
          captured[r] <= write[r];
        else
          captured[r] <= '0;
    end

    always_comb begin
      merged = '0;
      for (int r = 0; r < READERS; r++)
        merged = merged | captured[r];
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        last_urgent <= '0;
        last_other  <= '0;
        valid_q     <= 1'b0;
      end else begin
        valid_q <= |request;
        if (urgent_any)
          last_urgent <= winner;
        else if (|request)
          last_other <= winner;
      end

    // The readers leave the source MAC address zero, and the port's own address
    // is put into frame bytes 6 and 7 (end of word 0) and 8 to 11 (start of word 1).
    assign source_mac   = cfg.port_mac[p + 1];
    assign header_zero  = valid_q && (port_txw_addr[p] == SLOT_ADDR_W'(0));
    assign header_one   = valid_q && (port_txw_addr[p] == SLOT_ADDR_W'(1));
    assign source_bytes = {source_mac[31:0] & {32{header_one}}, 16'h0000,
                           source_mac[47:32] & {16{header_zero}}};

    assign port_txw_valid[p] = valid_q;
    assign port_txw_slot[p]  = merged[WRITE_W-1 -: SLOT_W];
    assign port_txw_addr[p]  = merged[63 + SLOT_ADDR_W -: SLOT_ADDR_W];
    assign port_txw_data[p]  = merged[63:0] | source_bytes;
  end

  always_comb begin
    txw_ready = '0;
    for (int p = 0; p < CLIENT_PORTS; p++)
      txw_ready = txw_ready | grant[p];
  end

endmodule
