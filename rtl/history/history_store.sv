module history_store
  import retx_pkg::*;
  import history_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        write_valid,
  input  logic [WORD_W-1:0]                           write_word,
  input  logic [ECC_W-1:0]                            write_data,
  output logic                                        write_grant,

  input  logic [READERS-1:0][1:0]                     rd_valid,
  output logic [READERS-1:0][1:0]                     rd_ready,
  input  logic [READERS-1:0][1:0][WADDR_W-1:0]        rd_addr,
  input  logic [READERS-1:0][1:0][TAG_W-1:0]          rd_tag,
  input  logic [READERS-1:0]                          rd_first,

  output logic [1:0]                                  rsp_valid,
  output logic [1:0][READER_W-1:0]                    rsp_reader,
  output logic [1:0][TAG_W-1:0]                       rsp_tag,
  output logic [1:0][63:0]                            rsp_data,
  output logic [1:0]                                  rsp_error,

  output logic [1:0]                                  bank_cmd_valid,
  input  logic [1:0]                                  bank_cmd_ready,
  output logic [1:0]                                  bank_cmd_write,
  output logic [1:0][BANK_ADDR_W-1:0]                 bank_cmd_addr,
  output logic [1:0][ECC_W-1:0]                       bank_cmd_data,
  output logic [1:0][BANK_TAG_W-1:0]                  bank_cmd_tag,
  input  logic [1:0]                                  bank_rsp_valid,
  input  logic [1:0]                                  bank_rsp_write,
  input  logic [1:0][BANK_TAG_W-1:0]                  bank_rsp_tag,
  input  logic [1:0][ECC_W-1:0]                       bank_rsp_data,
  input  logic [1:0]                                  bank_rsp_error,
  input  logic [1:0]                                  bank_up,

  input  logic [MADDR_W-1:0]                          frontier,
  input  logic [MADDR_W-1:0]                          head,
  output logic                                        store_up,
  output logic                                        lookup_hold,
  output logic                                        loss_active,
  output logic [MADDR_W-1:0]                          loss_from,
  output logic [MADDR_W-1:0]                          loss_to,
  output logic [MADDR_W-1:0]                          loss_from_distance,
  output logic [MADDR_W-1:0]                          loss_to_distance,

  output logic [1:0]                                  count_corrected,
  output logic [1:0]                                  count_uncorrectable,
  output logic [1:0]                                  count_read_lost,
  output logic [1:0]                                  count_write_lost,
  output logic                                        count_down,
  output logic [1:0]                                  count_read,
  output logic [1:0]                                  count_write
);

  localparam logic [MADDR_W-1:0] HISTORY_SIZE = MADDR_W'(HIST_BYTES);

  logic active;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      active <= 1'b0;
    else
      active <= 1'b1;

  // age order of first-frame readers, older[i * READERS + j] when i raised rd_first before j
  // A reader whose rd_first rises is youngest at once, ties go to the lower index.
  logic [READERS-1:0]            first_seen;
  logic [READERS-1:0]            first_rise;
  logic [READERS*READERS-1:0]    older;
  logic [READERS*READERS-1:0]    older_now;

  assign first_rise = rd_first & ~first_seen;

  for (genvar i = 0; i < READERS; i++) begin : g_age_row
    for (genvar j = 0; j < READERS; j++) begin : g_age_column
      if (i == j) begin : g_self
        assign older_now[i * READERS + j] = 1'b0;
      end else begin : g_pair
        assign older_now[i * READERS + j] = first_rise[i] ? (first_rise[j] && j > i)
                                          : first_rise[j] ? first_seen[i]
                                          : older[i * READERS + j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_seen <= '0;
      older      <= '0;
    end else begin
      first_seen <= rd_first;
      older      <= older_now;
    end

  // a first-frame reader is eligible when no older first-frame reader asks for the bank
  logic [READERS*2-1:0] valid_flat;
  logic [1:0][READERS-1:0] requests;
  logic [1:0][READERS-1:0] first_requests;
  logic [1:0][READERS-1:0] eligible;

  assign valid_flat = rd_valid;

  for (genvar b = 0; b < 2; b++) begin : g_requests
    for (genvar i = 0; i < READERS; i++) begin : g_reader
      logic [READERS-1:0] older_column;
      for (genvar j = 0; j < READERS; j++) begin : g_column
        assign older_column[j] = older_now[j * READERS + i];
      end
      assign requests[b][i]       = valid_flat[i * 2 + b];
      assign first_requests[b][i] = valid_flat[i * 2 + b] && rd_first[i];
      assign eligible[b][i]       = first_requests[b][i] && (first_requests[b] & older_column) == '0;
    end
  end

  // bank arbiters
  logic [1:0][READER_W-1:0] pointer;
  logic [1:0]               logger_grant;
  logic [1:0][READERS-1:0]  reader_grant;
  logic [1:0][READER_W-1:0] reader_winner;
  logic [1:0]               round_robin_grant;
  logic [1:0]               open;

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    logic [READERS-1:0]  grant;
    logic [READER_W-1:0] winner;
    logic                rotated;

    assign open[b]         = active && bank_cmd_ready[b];
    assign logger_grant[b] = open[b] && write_valid && write_word[0] == 1'(b);

    // round robin, the first request at or above the pointer, else the first one from zero
    logic [READERS-1:0] upper;
    logic [READERS-1:0] candidates;

    for (genvar i = 0; i < READERS - 1; i++) begin : g_upper
      assign upper[i] = requests[b][i] && READER_W'(i) >= pointer[b];
    end
    assign upper[READERS-1] = requests[b][READERS-1];

    assign rotated    = !(|first_requests[b]) && |requests[b];
    assign candidates = |first_requests[b] ? eligible[b] : |upper ? upper : requests[b];

    always_comb begin
      grant  = '0;
      winner = '0;
      for (int i = READERS - 1; i >= 0; i--)
        if (candidates[i]) begin
          grant    = '0;
          grant[i] = 1'b1;
          winner   = READER_W'(i);
        end
    end

    assign reader_grant[b]      = (open[b] && !logger_grant[b]) ? grant : '0;
    assign reader_winner[b]     = winner;
    assign round_robin_grant[b] = open[b] && !logger_grant[b] && rotated;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        pointer[b] <= '0;
      else if (round_robin_grant[b])
        pointer[b] <= winner + 1'b1;
  end

  assign write_grant = |logger_grant;

  for (genvar i = 0; i < READERS; i++) begin : g_ready
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign rd_ready[i][b] = reader_grant[b][i];
    end
  end

  // bank commands, one-hot select of the granted reader
  for (genvar b = 0; b < 2; b++) begin : g_command
    logic [READERS:0][BANK_ADDR_W-1:0] addr_chain;
    logic [READERS:0][TAG_W-1:0]       tag_chain;

    assign addr_chain[0] = '0;
    assign tag_chain[0]  = '0;

    for (genvar i = 0; i < READERS; i++) begin : g_select
      assign addr_chain[i + 1] = addr_chain[i] | (reader_grant[b][i] ? rd_addr[i][b][WADDR_W-1:1] : '0);
      assign tag_chain[i + 1]  = tag_chain[i] | (reader_grant[b][i] ? rd_tag[i][b] : '0);
    end

    assign bank_cmd_valid[b] = logger_grant[b] || |reader_grant[b];
    assign bank_cmd_write[b] = logger_grant[b];
    assign bank_cmd_data[b]  = write_data;
    assign bank_cmd_addr[b]  = logger_grant[b] ? write_word[WADDR_W-1:1] : addr_chain[READERS];
    assign bank_cmd_tag[b]   = logger_grant[b] ? write_word : BANK_TAG_W'({reader_winner[b], tag_chain[READERS]});
  end

  // responses, registered then checked
  logic [1:0]                  r1_valid;
  logic [1:0]                  r1_write;
  logic [1:0][BANK_TAG_W-1:0]  r1_tag;
  logic [1:0][ECC_W-1:0]       r1_data;
  logic [1:0]                  r1_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      r1_valid <= '0;
    else
      r1_valid <= bank_rsp_valid;

  always_ff @(posedge clk) begin
    r1_write <= bank_rsp_write;
    r1_tag   <= bank_rsp_tag;
    r1_data  <= bank_rsp_data;
    r1_error <= bank_rsp_error;
  end

  for (genvar b = 0; b < 2; b++) begin : g_response
    ecc_result_t decoded;
    assign decoded = ecc_decode(r1_data[b]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        rsp_valid[b] <= 1'b0;
      else
        rsp_valid[b] <= r1_valid[b] && !r1_write[b];

    always_ff @(posedge clk) begin
      rsp_reader[b] <= r1_tag[b][TAG_W +: READER_W];
      rsp_tag[b]    <= r1_tag[b][TAG_W-1:0];
      rsp_data[b]   <= r1_error[b] ? 64'd0 : decoded.data;
      rsp_error[b]  <= r1_error[b] || decoded.uncorrectable;
    end

    assign count_corrected[b]     = r1_valid[b] && !r1_write[b] && !r1_error[b] && decoded.corrected;
    assign count_uncorrectable[b] = r1_valid[b] && !r1_write[b] && !r1_error[b] && decoded.uncorrectable;
    assign count_read_lost[b]     = r1_valid[b] && !r1_write[b] && r1_error[b];
    assign count_write_lost[b]    = r1_valid[b] && r1_write[b] && r1_error[b];
    assign count_read[b]          = bank_cmd_valid[b] && !bank_cmd_write[b];
    assign count_write[b]         = logger_grant[b];
  end

  // writes without a response
  logic [1:0][5:0] writes_open;
  logic [1:0][5:0] writes_open_next;
  for (genvar b = 0; b < 2; b++) begin : g_writes_open
    assign writes_open_next[b] = writes_open[b] + 6'(logger_grant[b]) - 6'(r1_valid[b] && r1_write[b]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        writes_open[b] <= '0;
      else
        writes_open[b] <= writes_open_next[b];
  end

  // the hold is kept off the lookup arbiter's path by registering the open count test
  logic writes_pending;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      writes_pending <= 1'b0;
    else
      writes_pending <= writes_open_next != '0;

  assign store_up = &bank_up;

  logic store_was_up;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      store_was_up <= 1'b0;
    else
      store_was_up <= store_up;

  assign count_down = store_was_up && !store_up;

  // Lost words are trimmed to the logger's restart point, because the logger
  // rewinds over a dropped record and writes its bytes again. The restart point
  // does not move while a bank is down, and the first lost word arrives at least
  // two cycles after the rewind.
  logic [MADDR_W-1:0] restart;
  always_ff @(posedge clk)
    restart <= head;

  logic [1:0]                lost_valid;
  logic [1:0][MADDR_W-1:0]   lost_start;
  logic [1:0][MADDR_W-1:0]   lost_end;

  // A lost word and the restart point both lie a few kilobytes behind the
  // frontier at most (16 writes open per bank, a rewind of one record), so the
  // sign of their difference orders them as their distances from the frontier would.
  for (genvar b = 0; b < 2; b++) begin : g_lost
    logic [MADDR_W-1:0] word_start;
    logic [MADDR_W-1:0] word_end;
    logic [MADDR_W-1:0] restart_lead;
    logic               before_restart;
    logic               past_restart;

    assign word_start     = {r1_tag[b], 3'd0};
    assign word_end       = {r1_tag[b] + 1'b1, 3'd0};
    assign restart_lead   = restart - word_start;
    assign before_restart = !restart_lead[MADDR_W-1] && restart_lead != '0;
    assign past_restart   = restart_lead[MADDR_W-1] || restart_lead[MADDR_W-2:3] == '0;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        lost_valid[b] <= 1'b0;
      else
        lost_valid[b] <= r1_valid[b] && r1_write[b] && r1_error[b] && before_restart;

    always_ff @(posedge clk) begin
      lost_start[b] <= word_start;
      lost_end[b]   <= past_restart ? restart : word_end;
    end
  end

  // Lookups also wait for lost words still on their way into the window, which
  // matters when a bank returns to service in the cycle of its last response.
  logic window_busy;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      window_busy <= 1'b0;
    else
      window_busy <= |(bank_rsp_valid & bank_rsp_write & bank_rsp_error) || |(r1_valid & r1_write & r1_error);

  assign lookup_hold = (!store_up && writes_pending) || window_busy;

  // sram loss window, the span of every lost word, kept until it is a whole history behind
  logic                active_next;
  logic [MADDR_W-1:0]  from_next;
  logic [MADDR_W-1:0]  to_next;

  assign loss_from_distance = frontier - loss_from;
  assign loss_to_distance   = frontier - loss_to;

  always_comb begin
    active_next = loss_active && loss_to_distance < HISTORY_SIZE;
    from_next   = loss_from;
    to_next     = loss_to;
    for (int b = 0; b < 2; b++)
      if (lost_valid[b]) begin
        if (!active_next) begin
          from_next = lost_start[b];
          to_next   = lost_end[b];
        end else begin
          if (frontier - lost_start[b] > frontier - from_next)
            from_next = lost_start[b];
          if (frontier - lost_end[b] < frontier - to_next)
            to_next = lost_end[b];
        end
        active_next = 1'b1;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loss_active <= 1'b0;
      loss_from   <= '0;
      loss_to     <= '0;
    end else begin
      loss_active <= active_next;
      loss_from   <= from_next;
      loss_to     <= to_next;
    end

endmodule
