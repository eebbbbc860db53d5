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

  // place of the session in its port's first-frame list, from the same operation
  input  logic                    list_remove,
  input  logic                    list_tail,
  input  logic                    list_front,
  output logic                    list_room,

  input  logic [CLIENT_PORTS-1:0] first_open,
  input  logic [CLIENT_PORTS-1:0] cont_open,
  input  logic                    allow,
  output logic [CLIENT_PORTS-1:0] first_waiting,
  output logic [CLIENT_PORTS-1:0] first_many,

  output logic                    proposal_valid,
  output logic [SESSION_W-1:0]    proposal_session,
  output logic [2:0]              proposal_port,
  output logic                    proposal_first,
  output logic [CLIENT_PORTS-1:0] first_void,
  input  logic                    proposal_taken,
  input  logic                    retire,
  input  logic                    retire_first,
  input  logic [2:0]              retire_port
);


  localparam int WORDS_PER_PORT = SESSIONS / 32;
  localparam int LIST_DEPTH     = 16;

  // continuation bitmap, one ready bit per session
  logic        update_s7;
  logic [7:0]  update_address_s7;
  logic [4:0]  update_bit_s7;
  logic        update_first_s7;
  logic        update_cont_s7;
  logic        list_s7;
  logic        list_remove_s7;
  logic        list_tail_s7;
  logic        list_front_s7;
  logic [31:0] merge_rdata;
  logic [31:0] merged;

  logic        last_write_valid;
  logic [7:0]  last_write_address;
  logic [31:0] last_write_data;

  wire [7:0] update_address = {update_port, update_session[9:5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_s7 <= 1'b0;
      list_s7   <= 1'b0;
    end else begin
      update_s7 <= update_valid;
      list_s7   <= update_valid && (list_remove || list_tail || list_front);
    end
  end

  always_ff @(posedge clk) begin
    update_address_s7 <= update_address;
    update_bit_s7     <= update_session[4:0];
    update_first_s7   <= update_first;
    update_cont_s7    <= update_cont;
    list_remove_s7    <= list_remove;
    list_tail_s7      <= list_tail;
    list_front_s7     <= list_front;
  end

  wire [SESSION_W-1:0] update_session_s7 = {update_address_s7[4:0], update_bit_s7};
  wire [2:0]           update_port_s7    = update_address_s7[7:5];

  always_comb begin
    if (last_write_valid && last_write_address == update_address_s7)
      merged = last_write_data;
    else
      merged = merge_rdata;
    merged[int'(update_bit_s7)] = update_cont_s7;
  end

  wire        bitmap_we    = init_write || update_s7;
  wire [7:0]  bitmap_waddr = init_write ? init_index : update_address_s7;
  wire [31:0] bitmap_wdata = init_write ? '0 : merged;

  sram_2p #(.WORDS(256), .BITS(32)) u_merge_ram (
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
  logic [31:0] search_rdata;

  sram_2p #(.WORDS(256), .BITS(32)) u_search_ram (
    .wclk  (clk),
    .we    (bitmap_we),
    .waddr (bitmap_waddr),
    .wdata (bitmap_wdata),
    .rclk  (clk),
    .re    (search_re),
    .raddr (search_raddr),
    .rdata (search_rdata)
  );

  // Word summaries, one word per port with a bit per bitmap word, in distributed RAM. The RAM is cleared
  // during initialization, and a register per port tells whether any bit of its word is set.
  logic [WORDS_PER_PORT-1:0] summary_cont [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0]   any_cont;
  logic                      summary_write;
  logic [WORDS_PER_PORT-1:0] cont_summary_next;

  always_comb begin
    summary_write     = update_s7 && !init_write && int'(update_port_s7) < CLIENT_PORTS;
    cont_summary_next = summary_cont[update_port_s7];
    cont_summary_next[update_address_s7[4:0]] = |merged;
  end

  always_ff @(posedge clk)
    if (init_write) begin
      if (int'(init_index[2:0]) < CLIENT_PORTS)
        summary_cont[init_index[2:0]] <= '0;
    end else if (summary_write) begin
      summary_cont[update_port_s7] <= cont_summary_next;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      any_cont         <= '0;
    end else begin
      last_write_valid <= update_s7 && !init_write;
      if (summary_write)
        any_cont[update_port_s7] <= |cont_summary_next;
    end
  end

  always_ff @(posedge clk) begin
    last_write_address <= update_address_s7;
    last_write_data    <= merged;
  end

  // First-frame lists. Each port keeps its listed sessions in acceptance order as a doubly linked list
  // over session numbers, with head and tail in registers. A link is valid only inside the list, so the
  // head's previous and the tail's next links are never read. The operations leave S7 through a FIFO,
  // because one that removes and adds a session writes each link RAM twice and takes two cycles.
  typedef struct packed {
    logic [SESSION_W-1:0] session;
    logic [2:0]           port;
    logic                 remove;
    logic                 tail;
    logic                 front;
  } list_op_t;

  list_op_t             list_fifo [LIST_DEPTH];
  logic [3:0]           list_write_pointer;
  logic [3:0]           list_read_pointer;
  logic [4:0]           list_count;
  logic                 list_pop;
  list_op_t             list_next_op;
  logic                 work_valid;
  logic                 work_second;
  list_op_t             work;
  logic                 work_done;

  logic [SESSION_W-1:0] list_head   [CLIENT_PORTS];
  logic [SESSION_W-1:0] list_tail_q [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0] list_filled;
  logic [CLIENT_PORTS-1:0] head_ready;

  always_ff @(posedge clk)
    if (list_s7)
      list_fifo[list_write_pointer] <= {update_session_s7, update_port_s7, list_remove_s7, list_tail_s7,
                                        list_front_s7};

  assign list_next_op = list_fifo[list_read_pointer];
  assign work_done    = work_valid && (work_second || !(work.remove && (work.tail || work.front)));
  assign list_pop     = list_count != 0 && (!work_valid || work_done);

  // links, read when an operation enters the work stage; a read of the word written in that cycle takes
  // the written value
  logic                 next_we;
  logic [SESSION_W-1:0] next_waddr;
  logic [SESSION_W-1:0] next_wdata;
  logic [SESSION_W-1:0] next_rdata;
  logic                 prev_we;
  logic [SESSION_W-1:0] prev_waddr;
  logic [SESSION_W-1:0] prev_wdata;
  logic [SESSION_W-1:0] prev_rdata;
  logic                 next_collided;
  logic [SESSION_W-1:0] next_written;
  logic                 prev_collided;
  logic [SESSION_W-1:0] prev_written;

  sram_2p #(.WORDS(SESSIONS), .BITS(SESSION_W)) u_next_ram (
    .wclk  (clk),
    .we    (next_we),
    .waddr (next_waddr),
    .wdata (next_wdata),
    .rclk  (clk),
    .re    (list_pop),
    .raddr (list_next_op.session),
    .rdata (next_rdata)
  );

  sram_2p #(.WORDS(SESSIONS), .BITS(SESSION_W)) u_prev_ram (
    .wclk  (clk),
    .we    (prev_we),
    .waddr (prev_waddr),
    .wdata (prev_wdata),
    .rclk  (clk),
    .re    (list_pop),
    .raddr (list_next_op.session),
    .rdata (prev_rdata)
  );

  always_ff @(posedge clk)
    if (list_pop) begin
      next_collided <= next_we && next_waddr == list_next_op.session;
      next_written  <= next_wdata;
      prev_collided <= prev_we && prev_waddr == list_next_op.session;
      prev_written  <= prev_wdata;
    end

  wire [SESSION_W-1:0] work_after  = next_collided ? next_written : next_rdata;
  wire [SESSION_W-1:0] work_before = prev_collided ? prev_written : prev_rdata;

  logic [SESSION_W-1:0]    head_next   [CLIENT_PORTS];
  logic [SESSION_W-1:0]    tail_next   [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0] filled_next;

  always_comb begin
    logic [2:0] port;
    port        = work.port;
    next_we     = 1'b0;
    next_waddr  = work_before;
    next_wdata  = work_after;
    prev_we     = 1'b0;
    prev_waddr  = work_after;
    prev_wdata  = work_before;
    filled_next = list_filled;
    for (int index = 0; index < CLIENT_PORTS; index++) begin
      head_next[index] = list_head[index];
      tail_next[index] = list_tail_q[index];
    end

    if (work_valid && work.remove && !work_second) begin
      // unlink
      if (list_head[port] == work.session && list_tail_q[port] == work.session) begin
        filled_next[port] = 1'b0;
      end else if (list_head[port] == work.session) begin
        head_next[port] = work_after;
      end else if (list_tail_q[port] == work.session) begin
        tail_next[port] = work_before;
      end else begin
        next_we = 1'b1;
        prev_we = 1'b1;
      end
    end else if (work_valid && (work.tail || work.front)) begin
      if (!list_filled[port]) begin
        filled_next[port] = 1'b1;
        head_next[port]   = work.session;
        tail_next[port]   = work.session;
      end else if (work.tail) begin
        next_we         = 1'b1;
        next_waddr      = list_tail_q[port];
        next_wdata      = work.session;
        prev_we         = 1'b1;
        prev_waddr      = work.session;
        prev_wdata      = list_tail_q[port];
        tail_next[port] = work.session;
      end else begin
        next_we         = 1'b1;
        next_waddr      = work.session;
        next_wdata      = list_head[port];
        prev_we         = 1'b1;
        prev_waddr      = list_head[port];
        prev_wdata      = work.session;
        head_next[port] = work.session;
      end
    end
  end

  // A new head is taken as ready until an update of its session says otherwise, because its ready bit
  // may have passed S7 before it became the head. A proposal that finds it not ready only fails.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_write_pointer <= '0;
      list_read_pointer  <= '0;
      list_count         <= '0;
      work_valid         <= 1'b0;
      work_second        <= 1'b0;
      list_filled        <= '0;
      head_ready         <= '0;
      list_room          <= 1'b0;
    end else begin
      if (list_s7)
        list_write_pointer <= list_write_pointer + 1'b1;
      if (list_pop)
        list_read_pointer <= list_read_pointer + 1'b1;
      list_count <= list_count + 5'(list_s7) - 5'(list_pop);
      if (list_pop) begin
        work_valid  <= 1'b1;
        work_second <= 1'b0;
      end else if (work_done) begin
        work_valid <= 1'b0;
      end else if (work_valid) begin
        work_second <= 1'b1;
      end
      list_filled <= filled_next;
      for (int port = 0; port < CLIENT_PORTS; port++)
        if (filled_next[port] && (!list_filled[port] || head_next[port] != list_head[port]))
          head_ready[port] <= 1'b1;
        else if (update_s7 && int'(update_port_s7) == port && update_session_s7 == list_head[port])
          head_ready[port] <= update_first_s7;
      // up to nine operations issued or in the pipeline join the FIFO after a count of six
      list_room <= list_count <= 5'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (list_pop)
      work <= list_next_op;
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      list_head[port]   <= head_next[port];
      list_tail_q[port] <= tail_next[port];
    end
  end

  // Operations of each port from S6 until their work is done. A port's head is chosen only while none is
  // outstanding, so that every operation decided before the choice has reached the list.
  logic [4:0]              list_pending [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0] list_quiet;

  // sessions of each port's list as the operations decided in S6 leave it, for the continuations' free slots
  logic [SESSION_W:0]      list_length [CLIENT_PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_quiet <= '1;
      for (int port = 0; port < CLIENT_PORTS; port++) begin
        list_pending[port] <= '0;
        list_length[port]  <= '0;
      end
    end else begin
      for (int port = 0; port < CLIENT_PORTS; port++) begin
        logic [4:0] pending;
        logic       named;
        named = update_valid && int'(update_port) == port;
        list_length[port] <= list_length[port] + (SESSION_W + 1)'(named && (list_tail || list_front)) -
                             (SESSION_W + 1)'(named && list_remove);
        pending = list_pending[port] +
                  5'(update_valid && (list_remove || list_tail || list_front) && int'(update_port) == port) -
                  5'(work_done && int'(work.port) == port);
        list_pending[port] <= pending;
        list_quiet[port]   <= pending == '0;
      end
    end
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

  // Round robin pointers of the continuation scan per port, in distributed RAM. They are set to word 0
  // and bit 31 during initialization.
  logic [4:0]  last_word [8];
  logic [4:0]  last_bit  [8];
  logic        pointer_write;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_READ_CURRENT,
    SEARCH_CURRENT,
    SEARCH_READ_NEXT,
    SEARCH_NEXT,
    SEARCH_PROPOSE
  } search_state_e;

  search_state_e state;
  logic          chosen_first;
  logic [2:0]    chosen_port;
  logic [4:0]    chosen_word;
  logic [4:0]    chosen_bit;
  logic [SESSION_W-1:0] first_session [CLIENT_PORTS];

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

  // only the head of a port's list is a first-frame candidate
  logic [CLIENT_PORTS-1:0] first_flight;

  always_comb begin
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      first_candidates[port] = first_open_q[port] && list_filled[port] && head_ready[port] && list_quiet[port] &&
                               !first_flight[port];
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

  // word search within the chosen port
  logic [31:0] word_bits;
  logic [31:0] word_summary;
  logic [5:0]  bit_above;
  logic [5:0]  bit_lowest;
  logic [5:0]  next_word;
  logic [31:0] above_mask;

  // The search reads its word while a pipeline update may write the same word, which the two-port RAM
  // leaves undefined, so the written word is kept with each read and taken in its place.
  logic        search_collided;
  logic [31:0] search_written;

  always_ff @(posedge clk)
    if (search_re) begin
      search_collided <= bitmap_we && bitmap_waddr == search_raddr;
      search_written  <= bitmap_wdata;
    end

  // the bitmap word is registered before the search, for timing
  always_ff @(posedge clk)
    word_bits <= search_collided ? search_written : search_rdata;

  // continuation dispatches still in the pipeline
  // The search for the next frame starts as soon as a dispatch is taken. The sessions of up to two
  // continuation dispatches are masked out of the word searched until two cycles after the dispatch retires
  // in S7, when a word read after its bitmap update reaches the search. A port's next first frame is chosen
  // only after its first-frame dispatch has retired, because the list removal must reach list_quiet first, but
  // the other ports' first frames are chosen meanwhile.
  localparam int OUTSTANDING = 2;

  logic [OUTSTANDING-1:0]                out_valid;
  logic [2:0]                            out_port    [OUTSTANDING];
  logic [SESSION_W-1:0]                  out_session [OUTSTANDING];
  logic [1:0]                            unretired;
  logic                                  first_taken;
  logic [1:0]                            retire_late;
  logic                                  cont_taken;
  logic                                  cont_retire;
  logic [31:0]                           exclude;

  assign cont_taken  = state == SEARCH_PROPOSE && proposal_taken && !chosen_first;
  assign first_taken = state == SEARCH_PROPOSE && proposal_taken && chosen_first;
  assign cont_retire = retire && !retire_first;

  // The port room that a choice reads shows a taken dispatch two cycles after the take, so no choice is made
  // in the cycle after one.
  logic just_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) just_taken <= 1'b0;
    else        just_taken <= cont_taken || first_taken;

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
      if (out_valid[index] && out_port[index] == chosen_port && session[9:5] == chosen_word)
        mask[session[4:0]] = 1'b1;
    end
    exclude <= mask;
  end

  always_comb begin
    word_summary = summary_cont[chosen_port];
    bit_lowest   = lowest(word_bits & ~exclude);
    bit_above    = lowest(word_bits & ~exclude & above_mask);
  end

  // the next word and the mask above the last bit are found while the current word is read
  always_ff @(posedge clk) begin
    next_word  <= after(word_summary, chosen_word);
    above_mask <= last_bit[chosen_port] == 5'd31 ? '0 : ~((32'd2 << last_bit[chosen_port]) - 32'd1);
  end

  always_comb begin
    search_re    = 1'b0;
    search_raddr = {chosen_port, chosen_word};
    if (state == SEARCH_IDLE && allow && pick_found && !pick_first && !just_taken && !out_valid[1]) begin
      search_re    = 1'b1;
      search_raddr = {pick_port, last_word[pick_port]};
    end else if (state == SEARCH_CURRENT && bit_above[5] && !next_word[5] && next_word[4:0] != chosen_word) begin
      search_re    = 1'b1;
      search_raddr = {chosen_port, next_word[4:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SEARCH_IDLE;
      chosen_first <= 1'b0;
      chosen_port  <= '0;
      chosen_word  <= '0;
      chosen_bit   <= '0;
      first_flight <= '0;
      for (int port = 0; port < CLIENT_PORTS; port++)
        first_session[port] <= '0;
      for (int class_index = 0; class_index < 2; class_index++)
        port_above[class_index] <= '0;
    end else begin
      case (state)
        SEARCH_IDLE:
          if (allow && pick_found && !just_taken && (pick_first || !out_valid[1])) begin
            chosen_first <= pick_first;
            chosen_port  <= pick_port;
            if (pick_first) begin
              chosen_word              <= list_head[pick_port][9:5];
              chosen_bit               <= list_head[pick_port][4:0];
              first_session[pick_port] <= list_head[pick_port];
              state                    <= SEARCH_PROPOSE;
            end else begin
              chosen_word <= last_word[pick_port];
              state       <= SEARCH_READ_CURRENT;
            end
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
            state <= SEARCH_IDLE;
          end
        default: state <= SEARCH_IDLE;
      endcase

      // first-frame dispatches in the pipeline, one a port
      for (int port = 0; port < CLIENT_PORTS; port++)
        if (first_taken && int'(chosen_port) == port)
          first_flight[port] <= 1'b1;
        else if (retire && retire_first && int'(retire_port) == port)
          first_flight[port] <= 1'b0;
    end
  end

  assign pointer_write = state == SEARCH_PROPOSE && proposal_taken && !chosen_first;

  always_ff @(posedge clk)
    if (init_write) begin
      last_word[init_index[2:0]] <= '0;
      last_bit[init_index[2:0]]  <= 5'd31;
    end else if (pointer_write) begin
      last_word[chosen_port] <= chosen_word;
      last_bit[chosen_port]  <= chosen_bit;
    end

  // A first-frame proposal is void once a list operation on its session, or a restore at the head of its
  // port, has been decided after the choice, because the session may then no longer be the head when its
  // dispatch reaches S6. The flag is registered, so it covers operations two or more ahead of the dispatch.
  // Of the operation directly ahead, an accept, reader result or recovery of the session aborts the
  // dispatch, a drop shows in the flags, and a restore cannot come, because the port's list is still busy
  // with the last restore when its first frames may be chosen again.

  logic [CLIENT_PORTS-1:0] void_now;
  logic                    first_choice;

  assign first_choice = state == SEARCH_IDLE && allow && pick_found && !just_taken && pick_first;

  always_comb
    for (int port = 0; port < CLIENT_PORTS; port++)
      void_now[port] = list_s7 && (update_session_s7 == first_session[port] ||
                                   list_front_s7 && int'(update_port_s7) == port);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first_void <= '0;
    else
      for (int port = 0; port < CLIENT_PORTS; port++)
        if (first_choice && int'(pick_port) == port) first_void[port] <= 1'b0;
        else if (void_now[port])                     first_void[port] <= 1'b1;

  always_comb
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      first_waiting[port] = list_length[port] != '0;
      first_many[port]    = list_length[port] > (SESSION_W + 1)'(1);
    end

  assign proposal_valid   = state == SEARCH_PROPOSE;
  assign proposal_session = {chosen_word, chosen_bit};
  assign proposal_port    = chosen_port;
  assign proposal_first   = chosen_first;

endmodule
