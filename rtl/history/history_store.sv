module history_store
  import retx_pkg::*;
  import history_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        write_valid,
  input  logic [WORD_W-1:0]                           write_word,
  input  logic [ECC_W-1:0]                            write_data,
  input  logic                                        write_release,
  input  logic                                        write_flush,
  output logic                                        write_grant,
  output logic                                        write_idle,

  input  logic [READERS-1:0][1:0]                     rd_valid,
  output logic [READERS-1:0][1:0]                     rd_ready,
  input  logic [READERS-1:0][1:0][WADDR_W-1:0]        rd_addr,
  input  logic [READERS-1:0][1:0][TAG_W-1:0]          rd_tag,
  input  logic [READERS-1:0]                          rd_first,
  output logic [READERS-1:0]                          reads_waiting,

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

  input  logic [MADDR_W-1:0]                          head,
  output logic [MADDR_W-1:0]                          frontier,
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
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);

  logic active;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      active <= 1'b0;
    else
      active <= 1'b1;

  // Every requestor enters a register ahead of the bank arbiters, and every
  // grant loads a register: the reader entries, the logger's write queues and
  // the bank command stages below.
  logic [1:0]                logger_grant;
  logic [1:0][READERS-1:0]   reader_grant;

  // reader entries, two places per reader and bank, rd_ready while one is free
  // The arbiters see the head alone. The second place lets a reader present a
  // read in every cycle, because the head is refilled from it at its grant.
  logic [READERS-1:0][1:0]                  entry_valid;
  logic [READERS-1:0][1:0][BANK_ADDR_W-1:0] entry_addr;
  logic [READERS-1:0][1:0][TAG_W-1:0]       entry_tag;
  logic [READERS-1:0]                       entry_first;
  logic [READERS-1:0][1:0]                  spare_valid;
  logic [READERS-1:0][1:0][BANK_ADDR_W-1:0] spare_addr;
  logic [READERS-1:0][1:0][TAG_W-1:0]       spare_tag;

  for (genvar i = 0; i < READERS; i++) begin : g_entry
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic take;
      logic advance;
      logic head_load;
      logic valid_next;
      logic spare_next;

      // a take with both places full cannot happen, because rd_ready is then low
      assign take       = rd_valid[i][b] && rd_ready[i][b];
      assign advance    = !entry_valid[i][b] || reader_grant[b][i];
      assign head_load  = advance && (spare_valid[i][b] || take);
      assign valid_next = !advance || spare_valid[i][b] || take;
      assign spare_next = !advance && (spare_valid[i][b] || take);

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          entry_valid[i][b] <= 1'b0;
          spare_valid[i][b] <= 1'b0;
          rd_ready[i][b]    <= 1'b0;
        end else begin
          entry_valid[i][b] <= valid_next;
          spare_valid[i][b] <= spare_next;
          rd_ready[i][b]    <= active && !spare_next;
        end

      always_ff @(posedge clk) begin
        if (head_load) begin
          entry_addr[i][b] <= spare_valid[i][b] ? spare_addr[i][b] : rd_addr[i][b][WADDR_W-1:1];
          entry_tag[i][b]  <= spare_valid[i][b] ? spare_tag[i][b] : rd_tag[i][b];
        end
        if (take && !advance) begin
          spare_addr[i][b] <= rd_addr[i][b][WADDR_W-1:1];
          spare_tag[i][b]  <= rd_tag[i][b];
        end
      end
    end
  end

  for (genvar i = 0; i < READERS; i++) begin : g_waiting
    assign reads_waiting[i] = |entry_valid[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      entry_first <= '0;
    else
      entry_first <= rd_first;

  // write queues, one per bank, entries held until the logger releases its burst
  logic [1:0][QUEUE_DEPTH-1:0][WORD_W-1:0] queue_word;
  logic [1:0][QUEUE_DEPTH-1:0][ECC_W-1:0]  queue_data;
  logic [1:0][QUEUE_W-1:0]                 queue_head;
  logic [1:0][QUEUE_W:0]                   queue_count;
  logic [1:0][QUEUE_W:0]                   queue_released;
  logic [1:0]                              queue_room;
  logic [1:0]                              queue_push;
  logic [1:0][QUEUE_W:0]                   count_next;
  logic                                    release_push;

  assign write_grant  = write_valid && queue_room[write_word[0]] && !write_flush;
  assign release_push = write_grant && write_release;

  for (genvar b = 0; b < 2; b++) begin : g_queue
    logic [QUEUE_W-1:0] tail;

    assign queue_push[b] = write_grant && write_word[0] == 1'(b);
    assign tail          = queue_head[b] + QUEUE_W'(queue_count[b]);
    assign count_next[b] = queue_count[b] + (QUEUE_W + 1)'(queue_push[b]) - (QUEUE_W + 1)'(logger_grant[b]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        queue_head[b]     <= '0;
        queue_count[b]    <= '0;
        queue_released[b] <= '0;
        queue_room[b]     <= 1'b0;
      end else begin
        queue_head[b]  <= queue_head[b] + QUEUE_W'(logger_grant[b]);
        queue_room[b]  <= active && !write_flush && count_next[b] < (QUEUE_W + 1)'(QUEUE_DEPTH);
        if (write_flush) begin
          queue_count[b]    <= '0;
          queue_released[b] <= '0;
        end else begin
          queue_count[b]    <= count_next[b];
          queue_released[b] <= release_push ? count_next[b] : queue_released[b] - (QUEUE_W + 1)'(logger_grant[b]);
        end
      end

    always_ff @(posedge clk)
      if (queue_push[b]) begin
        queue_word[b][tail] <= write_word;
        queue_data[b][tail] <= write_data;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_idle <= 1'b0;
    else
      write_idle <= active && count_next == '0;

  // age order of first-frame readers, older[i * READERS + j] when i raised its first flag before j
  // A reader whose flag rises is youngest at once, ties go to the lower index.
  logic [READERS-1:0]            first_seen;
  logic [READERS-1:0]            first_rise;
  logic [READERS*READERS-1:0]    older;
  logic [READERS*READERS-1:0]    older_now;

  assign first_rise = entry_first & ~first_seen;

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
      first_seen <= entry_first;
      older      <= older_now;
    end

  // a first-frame reader is eligible when no older first-frame reader asks for the bank
  logic [1:0][READERS-1:0] requests;
  logic [1:0][READERS-1:0] first_requests;
  logic [1:0][READERS-1:0] eligible;

  for (genvar b = 0; b < 2; b++) begin : g_requests
    for (genvar i = 0; i < READERS; i++) begin : g_reader
      logic [READERS-1:0] older_column;
      for (genvar j = 0; j < READERS; j++) begin : g_column
        assign older_column[j] = older_now[j * READERS + i];
      end
      assign requests[b][i]       = entry_valid[i][b];
      assign first_requests[b][i] = entry_valid[i][b] && entry_first[i];
      assign eligible[b][i]       = first_requests[b][i] && (first_requests[b] & older_column) == '0;
    end
  end

  // A read counts its ECC errors only if frontier had passed its word since the core reset when it was
  // granted, because reads run ahead of the newest record into words that may still hold their power-up
  // contents. The test is made at the grant, in order with the logger's writes.
  logic lapped;
  logic lapped_now;

  assign lapped_now = lapped || frontier[MADDR_W-1:WADDR_W+3] != '0;

  // bank arbiters, each loading its bank's command stage
  logic [1:0][READER_W-1:0] pointer;
  logic [1:0]               stage_space;
  logic [1:0]               logger_request;

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    logic [READERS-1:0]  grant;
    logic [READER_W-1:0] winner;
    logic                rotated;
    logic [READERS-1:0]  upper;
    logic [READERS-1:0]  candidates;

    assign logger_request[b] = queue_released[b] != '0;
    assign logger_grant[b]   = stage_space[b] && logger_request[b];

    // round robin, the first request at or above the pointer, else the first one from zero
    for (genvar i = 0; i < READERS - 1; i++) begin : g_upper
      assign upper[i] = requests[b][i] && READER_W'(i) >= pointer[b];
    end
    assign upper[READERS-1] = requests[b][READERS-1];

    assign rotated    = !(|first_requests[b]);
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

    assign reader_grant[b] = (stage_space[b] && !logger_request[b]) ? grant : '0;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        pointer[b] <= '0;
      else if (|reader_grant[b] && rotated)
        pointer[b] <= winner + 1'b1;

    // command stage of two entries, so that no grant waits for bank_cmd_ready
    logic [1:0]                  stage_valid;
    logic [1:0]                  stage_write;
    logic [1:0][BANK_ADDR_W-1:0] stage_addr;
    logic [1:0][BANK_TAG_W-1:0]  stage_tag;
    logic [1:0][ECC_W-1:0]       stage_data;
    logic                        load;
    logic                        accept;
    logic                        new_write;
    logic [BANK_ADDR_W-1:0]      new_addr;
    logic [BANK_TAG_W-1:0]       new_tag;
    logic [WORD_W-1:0]           head_word;
    logic [BANK_ADDR_W-1:0]      reader_addr;
    logic [TAG_W-1:0]            reader_tag;
    logic                        fill_first;
    logic                        fill_second;
    logic [1:0]                  stage_count;
    logic [1:0]                  stage_count_next;

    // one-hot select of the granted reader
    logic [READERS:0][BANK_ADDR_W-1:0] addr_chain;
    logic [READERS:0][TAG_W-1:0]       tag_chain;

    assign addr_chain[0] = '0;
    assign tag_chain[0]  = '0;

    for (genvar i = 0; i < READERS; i++) begin : g_select
      assign addr_chain[i + 1] = addr_chain[i] | (grant[i] ? entry_addr[i][b] : '0);
      assign tag_chain[i + 1]  = tag_chain[i] | (grant[i] ? entry_tag[i][b] : '0);
    end

    assign reader_addr = addr_chain[READERS];
    assign reader_tag  = tag_chain[READERS];

    logic read_written;
    assign read_written = lapped_now || {reader_addr, 1'(b)} < frontier[WADDR_W+2:3];

    assign head_word = queue_word[b][queue_head[b]];
    assign load      = logger_grant[b] || |reader_grant[b];
    assign new_write = logger_request[b];
    assign new_addr  = logger_request[b] ? head_word[WADDR_W-1:1] : reader_addr;
    assign new_tag   = logger_request[b] ? head_word : BANK_TAG_W'({read_written, winner, reader_tag});
    assign accept    = stage_valid[0] && bank_cmd_ready[b];

    // the new command goes to the first free entry once the head has moved on
    assign fill_first  = load && (!stage_valid[0] || (accept && !stage_valid[1]));
    assign fill_second = load && !fill_first;

    assign stage_count      = 2'(stage_valid[0]) + 2'(stage_valid[1]);
    assign stage_count_next = stage_count + 2'(load) - 2'(accept);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        stage_valid    <= '0;
        stage_space[b] <= 1'b0;
      end else begin
        stage_valid[0] <= fill_first || (stage_valid[0] && !accept) || (accept && stage_valid[1]);
        stage_valid[1] <= fill_second || (stage_valid[1] && !accept);
        stage_space[b] <= active && stage_count_next != 2'd2;
      end

    always_ff @(posedge clk) begin
      if (fill_first) begin
        stage_write[0] <= new_write;
        stage_addr[0]  <= new_addr;
        stage_tag[0]   <= new_tag;
        stage_data[0]  <= queue_data[b][queue_head[b]];
      end else if (accept) begin
        stage_write[0] <= stage_write[1];
        stage_addr[0]  <= stage_addr[1];
        stage_tag[0]   <= stage_tag[1];
        stage_data[0]  <= stage_data[1];
      end
      if (fill_second) begin
        stage_write[1] <= new_write;
        stage_addr[1]  <= new_addr;
        stage_tag[1]   <= new_tag;
        stage_data[1]  <= queue_data[b][queue_head[b]];
      end
    end

    assign bank_cmd_valid[b] = stage_valid[0];
    assign bank_cmd_write[b] = stage_write[0];
    assign bank_cmd_addr[b]  = stage_addr[0];
    assign bank_cmd_tag[b]   = stage_tag[0];
    assign bank_cmd_data[b]  = stage_data[0];
  end

  // frontier, past the highest word granted to a bank
  logic [1:0][MADDR_W-1:0] granted_end;
  logic [1:0][MADDR_W-1:0] granted_lead;
  logic [1:0]              granted_ahead;
  logic [WORD_W-1:0]       granted_order;

  for (genvar b = 0; b < 2; b++) begin : g_frontier
    logic [WORD_W-1:0] word;
    assign word              = queue_word[b][queue_head[b]];
    assign granted_end[b]    = {word + 1'b1, 3'd0};
    assign granted_lead[b]   = granted_end[b] - frontier;
    assign granted_ahead[b]  = logger_grant[b] && granted_lead[b] != '0 && !granted_lead[b][MADDR_W-1];
  end

  assign granted_order = granted_end[1][MADDR_W-1:3] - granted_end[0][MADDR_W-1:3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frontier <= '0;
    else if (granted_ahead[1] && (!granted_ahead[0] || !granted_order[WORD_W-1]))
      frontier <= granted_end[1];
    else if (granted_ahead[0])
      frontier <= granted_end[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lapped <= 1'b0;
    else
      lapped <= lapped_now;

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

  // A write lost at a reset of the sram domain leaves older contents in its word, which are power-up
  // contents in the first lap, so no error counts until frontier is a whole history past the point it had
  // then reached. Every word behind it has been written again by that time.
  logic               ecc_paused;
  logic [MADDR_W-1:0] paused_at;
  logic [MADDR_W-1:0] paused_distance;
  logic [1:0]         decode_counts;

  assign paused_distance = frontier - paused_at;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ecc_paused <= 1'b0;
      paused_at  <= '0;
    end else if (|(r1_valid & r1_write & r1_error)) begin
      ecc_paused <= 1'b1;
      paused_at  <= frontier;
    end else if (paused_distance >= HISTORY_SIZE) begin
      ecc_paused <= 1'b0;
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

    assign decode_counts[b]       = r1_valid[b] && !r1_write[b] && !r1_error[b] && r1_tag[b][READ_WRITTEN] &&
                                    !ecc_paused;
    assign count_corrected[b]     = decode_counts[b] && decoded.corrected;
    assign count_uncorrectable[b] = decode_counts[b] && decoded.uncorrectable;
    assign count_read_lost[b]     = r1_valid[b] && !r1_write[b] && r1_error[b];
    assign count_write_lost[b]    = r1_valid[b] && r1_write[b] && r1_error[b];
    assign count_read[b]          = bank_cmd_valid[b] && bank_cmd_ready[b] && !bank_cmd_write[b];
    assign count_write[b]         = bank_cmd_valid[b] && bank_cmd_ready[b] && bank_cmd_write[b];
  end

  // writes without a response
  logic [1:0][5:0] writes_open;
  logic [1:0][5:0] writes_open_next;
  for (genvar b = 0; b < 2; b++) begin : g_writes_open
    assign writes_open_next[b] = writes_open[b] + 6'(count_write[b]) - 6'(r1_valid[b] && r1_write[b]);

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
  logic                    active_next;
  logic [MADDR_W-1:0]      from_next;
  logic [MADDR_W-1:0]      to_next;
  logic                    window_held;
  logic                    from_far;
  logic [1:0][MADDR_W-1:0] start_distance;
  logic [1:0][MADDR_W-1:0] end_distance;
  logic [1:0]              start_older;
  logic [1:0]              end_newer;
  logic                    start_order;
  logic                    end_order;
  logic [1:0]              take_start;
  logic [1:0]              take_end;

  assign loss_from_distance = frontier - loss_from;
  assign loss_to_distance   = frontier - loss_to;

  // The start is kept at most a history behind the frontier, where every byte
  // reads as overwritten anyway, so that resets less than a history apart never
  // let its distance grow past the maddr range and wrap.
  assign window_held = loss_active && loss_to_distance < HISTORY_SIZE;
  assign from_far    = loss_from_distance > HISTORY_SIZE;

  // The held window and the lost words of both banks are merged by comparing
  // their distances from the frontier side by side, which keeps one
  // subtraction and one comparison between the registers.
  for (genvar b = 0; b < 2; b++) begin : g_merge
    assign start_distance[b] = frontier - lost_start[b];
    assign end_distance[b]   = frontier - lost_end[b];
    assign start_older[b]    = from_far ? start_distance[b] > HISTORY_SIZE : start_distance[b] > loss_from_distance;
    assign end_newer[b]      = end_distance[b] < loss_to_distance;
  end

  assign start_order = start_distance[1] > start_distance[0];
  assign end_order   = end_distance[1] < end_distance[0];

  assign take_start[0] = lost_valid[0] && (!window_held || start_older[0]) && (!lost_valid[1] || !start_order);
  assign take_start[1] = lost_valid[1] && (!window_held || start_older[1]) && (!lost_valid[0] || start_order);
  assign take_end[0]   = lost_valid[0] && (!window_held || end_newer[0]) && (!lost_valid[1] || !end_order);
  assign take_end[1]   = lost_valid[1] && (!window_held || end_newer[1]) && (!lost_valid[0] || end_order);

  assign active_next = window_held || |lost_valid;
  assign from_next   = take_start[0] ? lost_start[0] : take_start[1] ? lost_start[1]
                     : from_far ? frontier - HISTORY_SIZE : loss_from;
  assign to_next     = take_end[0] ? lost_end[0] : take_end[1] ? lost_end[1] : loss_to;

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
