module session_scheduler
  import retx_pkg::*;
  import session_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    init_write,
  input  logic [7:0]              init_index,

  // ready bits of one session from S6, written in S7
  input  logic                    update_valid,
  input  logic [2:0]              update_port,
  input  logic [SESSION_W-1:0]    update_session,
  input  logic                    update_first,
  input  logic                    update_cont,

  input  logic [CLIENT_PORTS-1:0] first_open,
  input  logic [CLIENT_PORTS-1:0] cont_open,
  input  logic                    allow,
  output logic [CLIENT_PORTS-1:0] first_waiting,

  output logic                    proposal_valid,
  output logic [SESSION_W-1:0]    proposal_session,
  output logic [2:0]              proposal_port,
  output logic                    proposal_first,
  input  logic                    proposal_taken,
  input  logic                    retire
);

  localparam int WORDS_PER_PORT = SESSIONS / 32;
  localparam int QUEUE_DEPTH    = 8;

  // bitmap word: [63:32] first frame ready, [31:0] continuation ready
  logic        update_s7;
  logic [7:0]  update_address_s7;
  logic [4:0]  update_bit_s7;
  logic        update_first_s7;
  logic        update_cont_s7;
  logic [63:0] merge_rdata;
  logic [63:0] merged;

  logic        last_write_valid;
  logic [7:0]  last_write_address;
  logic [63:0] last_write_data;

  wire [7:0] update_address = {update_port, update_session[9:5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update_s7 <= 1'b0;
    else        update_s7 <= update_valid;
  end

  always_ff @(posedge clk) begin
    update_address_s7 <= update_address;
    update_bit_s7     <= update_session[4:0];
    update_first_s7   <= update_first;
    update_cont_s7    <= update_cont;
  end

  logic [63:0] stored;
  logic        was_first;

  always_comb begin
    if (last_write_valid && last_write_address == update_address_s7)
      stored = last_write_data;
    else
      stored = merge_rdata;
    was_first = stored[32 + int'(update_bit_s7)];
    merged    = stored;
    merged[32 + int'(update_bit_s7)] = update_first_s7;
    merged[int'(update_bit_s7)]      = update_cont_s7;
  end

  wire        bitmap_we    = init_write || update_s7;
  wire [7:0]  bitmap_waddr = init_write ? init_index : update_address_s7;
  wire [63:0] bitmap_wdata = init_write ? '0 : merged;

  sram_2p #(.WORDS(256), .BITS(64)) u_merge_ram (
    .wclk  (clk),
    .we    (bitmap_we),
    .waddr (bitmap_waddr),
    .wdata (bitmap_wdata),
    .rclk  (clk),
    .re    (update_valid),
    .raddr (update_address),
    .rdata (merge_rdata)
  );

  logic        search_re;
  logic [7:0]  search_raddr;
  logic [63:0] search_rdata;

  sram_2p #(.WORDS(256), .BITS(64)) u_search_ram (
    .wclk  (clk),
    .we    (bitmap_we),
    .waddr (bitmap_waddr),
    .wdata (bitmap_wdata),
    .rclk  (clk),
    .re    (search_re),
    .raddr (search_raddr),
    .rdata (search_rdata)
  );

  // Word summaries, one word per class and port with a bit per bitmap word, in distributed RAM.
  // The RAM is cleared during initialization, and a register per class and port tells whether any
  // bit of its word is set.
  logic [WORDS_PER_PORT-1:0] summary_first [CLIENT_PORTS];
  logic [WORDS_PER_PORT-1:0] summary_cont  [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0]   any_first;
  logic [CLIENT_PORTS-1:0]   any_cont;
  logic [2:0]                summary_port;
  logic                      summary_write;
  logic [WORDS_PER_PORT-1:0] first_summary_next;
  logic [WORDS_PER_PORT-1:0] cont_summary_next;

  always_comb begin
    summary_port       = update_address_s7[7:5];
    summary_write      = update_s7 && !init_write && int'(summary_port) < CLIENT_PORTS;
    first_summary_next = summary_first[summary_port];
    cont_summary_next  = summary_cont[summary_port];
    first_summary_next[update_address_s7[4:0]] = |merged[63:32];
    cont_summary_next[update_address_s7[4:0]]  = |merged[31:0];
  end

  always_ff @(posedge clk)
    if (init_write) begin
      if (int'(init_index[2:0]) < CLIENT_PORTS) begin
        summary_first[init_index[2:0]] <= '0;
        summary_cont[init_index[2:0]]  <= '0;
      end
    end else if (summary_write) begin
      summary_first[summary_port] <= first_summary_next;
      summary_cont[summary_port]  <= cont_summary_next;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      any_first        <= '0;
      any_cont         <= '0;
    end else begin
      last_write_valid <= update_s7 && !init_write;
      if (summary_write) begin
        any_first[summary_port] <= |first_summary_next;
        any_cont[summary_port]  <= |cont_summary_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_write_address <= update_address_s7;
    last_write_data    <= merged;
  end

  // lowest set bit, and the next set bit after a position with wrap-around
  function automatic logic [5:0] lowest(input logic [31:0] bits);
    lowest = 6'd32;
    for (int index = 31; index >= 0; index--)
      if (bits[index])
        lowest = 6'(index);
  endfunction

  function automatic logic [5:0] after(input logic [31:0] bits, input logic [4:0] position);
    logic [31:0] above;
    above = bits & ~((32'd2 << position) - 32'd1);
    if (position == 5'd31)
      above = '0;
    after = above != 0 ? lowest(above) : lowest(bits);
  endfunction

  // Round robin pointers per class and port, in distributed RAM addressed by {class, port}. They are
  // set to word 0 and bit 31 during initialization.
  logic [4:0]  last_word [16];
  logic [4:0]  last_bit  [16];
  logic        pointer_write;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_READ_CURRENT,
    SEARCH_CURRENT,
    SEARCH_READ_NEXT,
    SEARCH_NEXT,
    SEARCH_QUEUE,
    SEARCH_PROPOSE,
    SEARCH_WAIT
  } search_state_e;

  search_state_e state;
  logic          chosen_first;
  logic [2:0]    chosen_port;
  logic [4:0]    chosen_word;
  logic [4:0]    chosen_bit;

  // First frames of one port leave in the order in which their sessions became ready, which is the order
  // of their requests. A session enters its port's queue when its first-frame bit rises. A full queue
  // stops taking entries, and once it has drained the port falls back to the bitmap scan until no first
  // frame of the port is ready, which also clears entries left by sessions that are no longer ready.
  logic [SESSION_W-1:0] queue_memory [CLIENT_PORTS * QUEUE_DEPTH];
  logic [2:0]           queue_head     [CLIENT_PORTS];
  logic [3:0]           queue_count    [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0] queue_overflow;
  logic                 queue_push;
  logic [2:0]           queue_push_port;
  logic [2:0]           queue_push_index;
  logic                 queue_pop;
  logic [CLIENT_PORTS-1:0] queue_flush;
  logic                 from_queue;
  logic [SESSION_W-1:0] queue_front;

  wire [SESSION_W-1:0] update_session_s7 = {update_address_s7[4:0], update_bit_s7};

  always_comb begin
    queue_push_port  = update_address_s7[7:5];
    queue_push       = update_s7 && !init_write && int'(queue_push_port) < CLIENT_PORTS &&
                       update_first_s7 && !was_first && !queue_overflow[queue_push_port] &&
                       queue_count[queue_push_port] != 4'(QUEUE_DEPTH);
    queue_push_index = queue_head[queue_push_port] + queue_count[queue_push_port][2:0];
    for (int port = 0; port < CLIENT_PORTS; port++)
      queue_flush[port] = !any_first[port] &&
                          !(update_s7 && int'(update_address_s7[7:5]) == port && update_first_s7);
  end

  always_ff @(posedge clk)
    if (queue_push)
      queue_memory[int'(queue_push_port) * QUEUE_DEPTH + int'(queue_push_index)] <= update_session_s7;

  assign queue_front = queue_memory[int'(chosen_port) * QUEUE_DEPTH + int'(queue_head[chosen_port])];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_overflow <= '0;
      for (int port = 0; port < CLIENT_PORTS; port++) begin
        queue_head[port]  <= '0;
        queue_count[port] <= '0;
      end
    end else begin
      for (int port = 0; port < CLIENT_PORTS; port++) begin
        logic [3:0] count;
        count = queue_count[port];
        if (queue_pop && int'(chosen_port) == port) begin
          queue_head[port] <= queue_head[port] + 1'b1;
          count            = count - 1'b1;
        end
        if (queue_push && int'(queue_push_port) == port)
          count = count + 1'b1;
        queue_count[port] <= count;
        if (update_s7 && !init_write && int'(queue_push_port) == port && update_first_s7 && !was_first &&
            queue_count[port] == 4'(QUEUE_DEPTH))
          queue_overflow[port] <= 1'b1;
        if (queue_flush[port]) begin
          queue_count[port]    <= '0;
          queue_overflow[port] <= 1'b0;
        end
      end
    end
  end

  // class and port choice
  logic [CLIENT_PORTS-1:0] first_candidates;
  logic [CLIENT_PORTS-1:0] cont_candidates;
  logic                    pick_first;
  logic [CLIENT_PORTS-1:0] pick_candidates;
  logic [2:0]              pick_port;
  logic                    pick_found;
  logic [CLIENT_PORTS-1:0] pick_above;

  // round robin over ports, with the ports above the last winner of each class kept as a mask
  logic [CLIENT_PORTS-1:0] port_above [2];

  // Port room is registered, which makes it one cycle old. The dispatch tests the current room again.
  logic [CLIENT_PORTS-1:0] first_open_q;
  logic [CLIENT_PORTS-1:0] cont_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_open_q <= '0;
      cont_open_q  <= '0;
    end else begin
      first_open_q <= first_open;
      cont_open_q  <= cont_open;
    end
  end

  always_comb begin
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      first_candidates[port] = first_open_q[port] && any_first[port];
      cont_candidates[port]  = cont_open_q[port] && any_cont[port];
    end
    pick_first      = |first_candidates;
    pick_candidates = pick_first ? first_candidates : cont_candidates;
    pick_found      = |pick_candidates;
    pick_above      = pick_candidates & port_above[pick_first];
    pick_port       = '0;
    for (int port = CLIENT_PORTS - 1; port >= 0; port--)
      if (pick_above != '0 ? pick_above[port] : pick_candidates[port])
        pick_port = 3'(port);
  end

  // word search within the chosen class and port
  logic [31:0] word_bits;
  logic [31:0] word_summary;
  logic [5:0]  bit_above;
  logic [5:0]  bit_lowest;
  logic [5:0]  next_word;
  logic [31:0] above_mask;

  // The search reads its word while a pipeline update may write the same word, which the two-port RAM
  // leaves undefined, so the written word is kept with each read and taken in its place.
  logic        search_collided;
  logic [63:0] search_written;

  always_ff @(posedge clk)
    if (search_re) begin
      search_collided <= bitmap_we && bitmap_waddr == search_raddr;
      search_written  <= bitmap_wdata;
    end

  // the bitmap word is registered before the search, for timing
  logic [63:0] search_word;

  always_ff @(posedge clk)
    search_word <= search_collided ? search_written : search_rdata;

  // continuation dispatches still in the pipeline
  // The search for the next frame starts as soon as a continuation's dispatch is taken. The sessions of up to
  // two such dispatches are masked out of the word searched until two cycles after the dispatch retires in
  // S7, when a word read after its bitmap update reaches the search. A first-frame dispatch still waits for
  // its own retire, behind the continuation dispatches taken before it.
  localparam int OUTSTANDING = 2;

  logic [OUTSTANDING-1:0]                out_valid;
  logic [2:0]                            out_port    [OUTSTANDING];
  logic [SESSION_W-1:0]                  out_session [OUTSTANDING];
  logic [1:0]                            unretired;
  logic [1:0]                            ahead;
  logic [1:0]                            retire_late;
  logic                                  cont_taken;
  logic                                  cont_retire;
  logic [31:0]                           exclude;

  assign cont_taken  = state == SEARCH_PROPOSE && proposal_taken && !chosen_first;
  assign cont_retire = retire && !(state == SEARCH_WAIT && ahead == '0);

  // The port room that a choice reads shows a taken dispatch two cycles after the take, so no choice is made
  // in the cycle after one.
  logic just_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) just_taken <= 1'b0;
    else        just_taken <= cont_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= '0;
      unretired   <= '0;
      retire_late <= '0;
    end else begin
      logic [OUTSTANDING-1:0] valid;
      valid = out_valid;
      if (retire_late[1]) begin
        valid = valid >> 1;
        out_port[0]    <= out_port[1];
        out_session[0] <= out_session[1];
      end
      if (cont_taken) begin
        out_port[valid[0] ? 1 : 0]    <= chosen_port;
        out_session[valid[0] ? 1 : 0] <= {chosen_word, chosen_bit};
        valid[valid[0] ? 1 : 0] = 1'b1;
      end
      out_valid   <= valid;
      unretired   <= unretired + 2'(cont_taken) - 2'(cont_retire);
      retire_late <= {retire_late[0], cont_retire};
    end

  always_ff @(posedge clk) begin
    logic [31:0] mask;
    mask = '0;
    for (int index = 0; index < OUTSTANDING; index++) begin
      logic [SESSION_W-1:0] session;
      session = out_session[index];
      if (out_valid[index] && !chosen_first && out_port[index] == chosen_port && session[9:5] == chosen_word)
        mask[session[4:0]] = 1'b1;
    end
    exclude <= mask;
  end

  always_comb begin
    word_bits    = (chosen_first ? search_word[63:32] : search_word[31:0]) & ~exclude;
    word_summary = chosen_first ? summary_first[chosen_port] : summary_cont[chosen_port];
    bit_lowest   = lowest(word_bits);
    bit_above    = lowest(word_bits & above_mask);
  end

  // the next word and the mask above the last bit are found while the current word is read
  always_ff @(posedge clk) begin
    next_word  <= after(word_summary, chosen_word);
    above_mask <= last_bit[{chosen_first, chosen_port}] == 5'd31 ? '0 :
                  ~((32'd2 << last_bit[{chosen_first, chosen_port}]) - 32'd1);
  end

  always_comb begin
    search_re    = 1'b0;
    search_raddr = {chosen_port, chosen_word};
    if (state == SEARCH_IDLE && allow && pick_found && !just_taken && (pick_first || !out_valid[1]) &&
        !(pick_first && queue_count[pick_port] != 0)) begin
      search_re    = 1'b1;
      search_raddr = {pick_port, last_word[{pick_first, pick_port}]};
    end else if (state == SEARCH_CURRENT && bit_above[5] && !next_word[5] && next_word[4:0] != chosen_word) begin
      search_re    = 1'b1;
      search_raddr = {chosen_port, next_word[4:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SEARCH_IDLE;
      chosen_first <= 1'b0;
      ahead        <= '0;
      chosen_port  <= '0;
      chosen_word  <= '0;
      chosen_bit   <= '0;
      from_queue   <= 1'b0;
      for (int class_index = 0; class_index < 2; class_index++)
        port_above[class_index] <= '0;
    end else begin
      case (state)
        SEARCH_IDLE:
          if (allow && pick_found && !just_taken && (pick_first || !out_valid[1])) begin
            chosen_first <= pick_first;
            chosen_port  <= pick_port;
            chosen_word  <= last_word[{pick_first, pick_port}];
            from_queue   <= pick_first && queue_count[pick_port] != 0;
            if (pick_first && queue_count[pick_port] != 0)
              state <= SEARCH_QUEUE;
            else
              state <= SEARCH_READ_CURRENT;
          end
        SEARCH_QUEUE:
          if (queue_count[chosen_port] != 0 && !queue_flush[chosen_port]) begin
            chosen_word <= queue_front[9:5];
            chosen_bit  <= queue_front[4:0];
            state       <= SEARCH_PROPOSE;
          end else begin
            state <= SEARCH_IDLE;
          end
        SEARCH_READ_CURRENT:
          state <= SEARCH_CURRENT;
        SEARCH_READ_NEXT:
          state <= SEARCH_NEXT;
        SEARCH_CURRENT:
          if (!bit_above[5]) begin
            chosen_bit <= bit_above[4:0];
            state      <= SEARCH_PROPOSE;
          end else if (next_word[5]) begin
            state <= SEARCH_IDLE;
          end else if (next_word[4:0] == chosen_word) begin
            if (!bit_lowest[5]) begin
              chosen_bit <= bit_lowest[4:0];
              state      <= SEARCH_PROPOSE;
            end else begin
              state <= SEARCH_IDLE;
            end
          end else begin
            chosen_word <= next_word[4:0];
            state       <= SEARCH_READ_NEXT;
          end
        SEARCH_NEXT:
          if (!bit_lowest[5]) begin
            chosen_bit <= bit_lowest[4:0];
            state      <= SEARCH_PROPOSE;
          end else begin
            state <= SEARCH_IDLE;
          end
        SEARCH_PROPOSE:
          if (proposal_taken) begin
            for (int port = 0; port < CLIENT_PORTS; port++)
              port_above[chosen_first][port] <= port > int'(chosen_port);
            ahead <= unretired - 2'(cont_retire);
            if (chosen_first)
              state <= SEARCH_WAIT;
            else
              state <= SEARCH_IDLE;
          end
        SEARCH_WAIT:
          if (retire && ahead != '0) begin
            ahead <= ahead - 2'd1;
          end else if (retire) begin
            from_queue <= 1'b0;
            state      <= SEARCH_IDLE;
          end
        default: state <= SEARCH_IDLE;
      endcase
    end
  end

  assign pointer_write = state == SEARCH_PROPOSE && proposal_taken && !from_queue;

  always_ff @(posedge clk)
    if (init_write) begin
      last_word[init_index[3:0]] <= '0;
      last_bit[init_index[3:0]]  <= 5'd31;
    end else if (pointer_write) begin
      last_word[{chosen_first, chosen_port}] <= chosen_word;
      last_bit[{chosen_first, chosen_port}]  <= chosen_bit;
    end

  // the dispatch leaves the queue unless its own update shows the session still ready (an aborted dispatch)
  assign queue_pop = state == SEARCH_WAIT && retire && ahead == '0 && from_queue && queue_count[chosen_port] != 0 &&
                     !queue_flush[chosen_port] &&
                     !(update_s7 && update_first_s7 && update_address_s7[7:5] == chosen_port &&
                       update_session_s7 == {chosen_word, chosen_bit});

  assign first_waiting    = any_first;
  assign proposal_valid   = state == SEARCH_PROPOSE;
  assign proposal_session = {chosen_word, chosen_bit};
  assign proposal_port    = chosen_port;
  assign proposal_first   = chosen_first;

endmodule
