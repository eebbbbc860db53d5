`timescale 1ns / 1ps

module tb_crossbar_equal;
  import retx_pkg::*;

  localparam int DEPTH  = 3;
  localparam int WORD_W = SLOT_W + SLOT_ADDR_W + 64;

  logic                                     clk = 1'b0;
  logic                                     rst_n = 1'b0;
  cfg_t                                     cfg = '0;
  logic [TX_SOURCES-1:0]                    txw_valid = '0;
  logic [TX_SOURCES-1:0]                    txw_more = '0;
  logic [TX_SOURCES-1:0]                    txw_first = '0;
  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0]  txw_port_select = '0;
  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0]  txw_more_select = '0;
  logic [TX_SOURCES-1:0][SLOT_W-1:0]        txw_slot = '0;
  logic [TX_SOURCES-1:0][SLOT_ADDR_W-1:0]   txw_addr = '0;
  logic [TX_SOURCES-1:0][63:0]              txw_data = '0;

  always #10 clk = !clk;

  // outputs of both
  typedef struct packed {
    logic [TX_SOURCES-1:0]                    ready;
    logic [CLIENT_PORTS-1:0]                  valid;
    logic [CLIENT_PORTS-1:0][SLOT_W-1:0]      slot;
    logic [CLIENT_PORTS-1:0][SLOT_ADDR_W-1:0] addr;
    logic [CLIENT_PORTS-1:0][63:0]            data;
  } seen_t;

  seen_t reference;
  seen_t current;

  tx_crossbar_reference u_reference (
    .clk (clk), .rst_n (rst_n), .cfg (cfg),
    .txw_valid (txw_valid), .txw_more (txw_more), .txw_ready (reference.ready), .txw_first (txw_first),
    .txw_port_select (txw_port_select), .txw_more_select (txw_more_select),
    .txw_slot (txw_slot), .txw_addr (txw_addr), .txw_data (txw_data),
    .port_txw_valid (reference.valid), .port_txw_slot (reference.slot), .port_txw_addr (reference.addr),
    .port_txw_data (reference.data)
  );

  tx_crossbar u_design (
    .clk (clk), .rst_n (rst_n), .cfg (cfg),
    .txw_valid (txw_valid), .txw_more (txw_more), .txw_ready (current.ready), .txw_first (txw_first),
    .txw_port_select (txw_port_select), .txw_more_select (txw_more_select),
    .txw_slot (txw_slot), .txw_addr (txw_addr), .txw_data (txw_data),
    .port_txw_valid (current.valid), .port_txw_slot (current.slot), .port_txw_addr (current.addr),
    .port_txw_data (current.data)
  );

  int unsigned seed = 1;
  int          cycles = 500_000;
  int          noise = 5;
  int          cycle;
  int          errors;
  int          exempt;
  int          resets;
  int          reset_age = 1000;
  longint      writes;
  int          writer_grants, back_to_back, first_conflicts, contended;

  function automatic int pick(input int range);
    return int'($urandom_range(range - 1, 0));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("noise=%d", noise));
    void'($urandom(seed));
  end

  // comparison and resets
  // A port's slot, address and data are excused in one cycle, two edges after
  // a reset falls, while both valids are low. A grant registered when the
  // reset fell is then selected from the old form's stale capture, and from
  // the live heads in the new one.
  always @(negedge clk) begin
    if (cycle > 4) begin
      if (reference.ready != current.ready || reference.valid != current.valid) begin
        errors++;
        if (errors <= 5)
          $display("ERROR [equal] cycle %0d ready %h valid %h, reference ready %h valid %h",
                   cycle, current.ready, current.valid, reference.ready, reference.valid);
      end
      for (int p = 0; p < CLIENT_PORTS; p++)
        if ({reference.slot[p], reference.addr[p], reference.data[p]} !=
            {current.slot[p], current.addr[p], current.data[p]}) begin
          if (reset_age == 2 && !reference.valid[p] && !current.valid[p]) begin
            exempt++;
          end else begin
            errors++;
            if (errors <= 5)
              $display("ERROR [equal] cycle %0d port %0d wrote %h %h %h, reference %h %h %h", cycle, p + 1,
                       current.slot[p], current.addr[p], current.data[p],
                       reference.slot[p], reference.addr[p], reference.data[p]);
          end
        end
      writes += $countones(reference.valid);
    end

    if (cycle < 3)
      rst_n = 1'b0;
    else if (rst_n && pick(20_000) == 0) begin
      rst_n = 1'b0;
      reset_age = 0;
      resets++;
    end else if (!rst_n && pick(3) == 0)
      rst_n = 1'b1;
  end

  // sources
  // A grant seen in a cycle takes the head at the end of it. A few words name
  // no port or several, and in a few cycles a source shows random values
  // whatever its queue holds, because equality must hold for any input.
  int                      count [TX_SOURCES];
  logic [WORD_W-1:0]       word  [TX_SOURCES][DEPTH];
  logic [CLIENT_PORTS-1:0] where [TX_SOURCES][DEPTH];
  int                      home  [TX_SOURCES];
  logic [TX_SOURCES-1:0]   first = '0;
  logic [TX_SOURCES-1:0]   granted_before = '0;
  int                      push_percent = 75;

  function automatic logic [WORD_W-1:0] new_word(input int r);
    logic [SLOT_ADDR_W-1:0] address;
    if (r == READERS)
      address = SLOT_ADDR_W'(pick(8));
    else if (pick(8) == 0)
      address = SLOT_ADDR_W'(pick(2));
    else
      address = SLOT_ADDR_W'($urandom);
    return {SLOT_W'(pick(4)), address, $urandom, $urandom};
  endfunction

  function automatic logic [CLIENT_PORTS-1:0] new_port(input int r);
    if (pick(100) == 0)
      return CLIENT_PORTS'($urandom);
    return CLIENT_PORTS'(1) << ((r == READERS) ? pick(CLIENT_PORTS) : home[r]);
  endfunction

  initial
    for (int r = 0; r < TX_SOURCES; r++) begin
      count[r] = 0;
      home[r]  = 0;
    end

  always @(posedge clk) begin
    logic [TX_SOURCES-1:0] asking [CLIENT_PORTS];

    cycle <= cycle + 1;
    if (reset_age < 1000)
      reset_age++;
    if (cycle % 10_000 == 0)
      push_percent = (pick(4) == 0) ? 100 : 30 + pick(71);
    if (pick(512) == 0)
      cfg.port_mac <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // requests as the crossbar sees them, and grants
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      for (int r = 0; r < TX_SOURCES; r++)
        asking[p][r] = reference.ready[r] ? txw_more[r] && txw_more_select[r][p]
                                          : txw_valid[r] && txw_port_select[r][p];
      if (rst_n && $countones(asking[p]) > 1)
        contended++;
      if (rst_n && (asking[p] & txw_first) != '0 && (asking[p] & ~txw_first) != '0)
        first_conflicts++;
    end
    if (reference.ready[READERS])
      writer_grants++;
    back_to_back  += $countones(reference.ready & granted_before);
    granted_before = reference.ready;

    for (int r = 0; r < TX_SOURCES; r++) begin
      if (!rst_n) begin
        count[r] = 0;
      end else begin
        if (reference.ready[r] && count[r] > 0) begin
          for (int i = 0; i < DEPTH - 1; i++) begin
            word[r][i]  = word[r][i + 1];
            where[r][i] = where[r][i + 1];
          end
          count[r]--;
        end
        if (count[r] == 0 && pick(8) == 0)
          home[r] = (r < 4) ? pick(2) : pick(CLIENT_PORTS);
        if (count[r] < DEPTH && pick(100) < push_percent) begin
          word[r][count[r]]  = new_word(r);
          where[r][count[r]] = new_port(r);
          count[r]++;
        end
      end
      if (count[r] == 0 && pick(4) == 0)
        first[r] = pick(3) == 0;
      else if (first[r] && pick(64) == 0)
        first[r] = 1'b0;

      if (pick(1000) < noise) begin
        txw_valid[r]       <= 1'($urandom);
        txw_more[r]        <= 1'($urandom);
        txw_first[r]       <= 1'($urandom);
        txw_port_select[r] <= CLIENT_PORTS'($urandom);
        txw_more_select[r] <= CLIENT_PORTS'($urandom);
        {txw_slot[r], txw_addr[r], txw_data[r]} <= {$urandom, $urandom, $urandom};
      end else begin
        txw_valid[r]       <= count[r] >= 1;
        txw_more[r]        <= count[r] >= 2;
        txw_first[r]       <= first[r];
        txw_port_select[r] <= (count[r] >= 1) ? where[r][0] : CLIENT_PORTS'($urandom);
        txw_more_select[r] <= (count[r] >= 2) ? where[r][1] : CLIENT_PORTS'($urandom);
        {txw_slot[r], txw_addr[r], txw_data[r]} <= (count[r] >= 1) ? word[r][0]
                                                                    : WORD_W'({$urandom, $urandom, $urandom});
      end
    end

    if (cycle == cycles) begin
      if (writes < longint'(cycles) || writer_grants < cycles / 100 || back_to_back < cycles / 10
          || first_conflicts < cycles / 100 || resets == 0) begin
        errors++;
        $display("ERROR [coverage] too few writes, header writer grants, back-to-back grants, first-frame conflicts or resets");
      end
      $display("%s tb_crossbar_equal seed %0d, %0d cycles, %0d differing, %0d writes, %0d header writer grants, %0d back to back, %0d port cycles with two or more requests, %0d with a first-frame request meeting another, %0d resets, %0d excused after a reset",
               errors == 0 ? "PASS" : "FAIL", seed, cycles, errors, writes, writer_grants, back_to_back,
               contended, first_conflicts, resets, exempt);
      $finish;
    end
  end

endmodule
