module header_writer
  import retx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                              cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [READERS-1:0]                job_accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                              job,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [READERS-1:0]                result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  done_t [READERS-1:0]               result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [READERS-1:0]                result_taken,
  output logic [READERS-1:0]                header_done,
  output logic                              txw_valid,
  output logic                              txw_more,
  input  logic                              txw_ready,
  output logic                              txw_first,
  output logic [CLIENT_PORTS-1:0]           txw_port_select,
  output logic [CLIENT_PORTS-1:0]           txw_more_select,
  output logic [SLOT_W-1:0]                 txw_slot,
  output logic [SLOT_ADDR_W-1:0]            txw_addr,
  output logic [63:0]                       txw_data
);

  // job fields kept per reader
  typedef struct packed {
    logic [SESSION_W-1:0] session;
    logic [PORT_W-1:0]    port;
    logic [SLOT_W-1:0]    slot;
    logic                 first;
    logic [47:0]          reply_mac;
    logic [31:0]          reply_ip;
    logic [15:0]          reply_udp;
    logic [31:0]          request_id;
    logic [63:0]          next_seq;
    logic [31:0]          server_ip;
  } entry_t;

  // a header word on its way to the crossbar
  typedef struct packed {
    logic [CLIENT_PORTS-1:0] select;
    logic [SLOT_W-1:0]       slot;
    logic [2:0]              word;
    logic                    last;
    logic [63:0]             data;
  } offer_t;

  // result fields that the header needs
  typedef struct packed {
    logic             status;
    reason_e          reason;
    logic [15:0]      count;
    logic [LEN_W-1:0] bytes;
    logic [15:0]      tail;
    logic             last;
  } fields_t;

  localparam logic [16:0] HEADER_CONSTANT = 17'h04500 + 17'h04000 + 17'h04011 + 17'd48;

  function automatic logic [READERS-1:0] lowest(input logic [READERS-1:0] set);
    logic [READERS-1:0] below;
    below = '0;
    for (int r = 1; r < READERS; r++)
      below[r] = below[r-1] | set[r-1];
    return set & ~below;
  endfunction

  function automatic logic [READER_W-1:0] index_of(input logic [READERS-1:0] one_hot);
    index_of = '0;
    for (int r = 0; r < READERS; r++)
      if (one_hot[r])
        index_of = index_of | READER_W'(r);
  endfunction

  // entry store
  logic                entry_write;
  logic [READER_W-1:0] entry_write_index;
  entry_t              entry_in;
  entry_t              entry;
  logic                take;
  logic [READER_W-1:0] pick_index;

  assign entry_write       = |job_accept;
  assign entry_write_index = index_of(job_accept);

  always_comb begin
    entry_in.session    = job.session;
    entry_in.port       = job.port;
    entry_in.slot       = job.slot;
    entry_in.first      = job.first;
    entry_in.reply_mac  = job.reply_mac;
    entry_in.reply_ip   = job.reply_ip;
    entry_in.reply_udp  = job.reply_udp;
    entry_in.request_id = job.request_id;
    entry_in.next_seq   = job.next_seq;
    entry_in.server_ip  = cfg.server_ip;
  end

  // The entry is read once per header and its read register holds it for all
  // eight words, so no copy of it is kept in the fabric.
  sram_2p #(
    .WORDS (READERS),
    .BITS  ($bits(entry_t))
  ) u_entries (
    .wclk  (clk),
    .we    (entry_write),
    .waddr (entry_write_index),
    .wdata (entry_in),
    .rclk  (clk),
    .re    (take),
    .raddr (pick_index),
    .rdata (entry)
  );

  // waiting results
  logic [READERS-1:0] urgent;
  logic [READERS-1:0] busy;
  logic [READERS-1:0] candidates;
  logic [READERS-1:0] urgent_candidates;
  logic               urgent_any;
  logic [READERS-1:0] class_candidates;
  logic [READERS-1:0] after;
  logic [READERS-1:0] chosen;
  logic [READER_W-1:0] last_urgent;
  logic [READER_W-1:0] last_other;
  logic [READER_W-1:0] last;

  logic               pick_valid;
  logic [READERS-1:0] pick;
  logic               pick_urgent;

  logic               entry_valid;
  logic [READERS-1:0] entry_owner;
  logic               last_queued;
  logic [READERS-1:0] out_owner;

  logic [READERS-1:0] cut;

  for (genvar r = 0; r < READERS; r++) begin : g_urgent
    assign urgent[r] = result[r].urgent;
    assign cut[r]    = result[r].cut;
  end

  // a frame cut at its budget is discarded, so it gets no header
  assign busy              = (entry_owner & {READERS{entry_valid}}) | (out_owner & {READERS{last_queued}});
  assign candidates        = result_valid & ~header_done & ~busy & ~cut;
  assign urgent_candidates = candidates & urgent;
  assign urgent_any        = |urgent_candidates;
  assign class_candidates  = urgent_any ? urgent_candidates : candidates;
  assign last              = urgent_any ? last_urgent : last_other;

  // first candidate after the last one taken in its class, else the first of all
  assign after  = class_candidates & (~READERS'(1) << last);
  assign chosen = lowest(|after ? after : class_candidates);

  // The choice is made again in every cycle until it is taken, so a result
  // with priority that arrives meanwhile still goes first.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      last_urgent <= '0;
      last_other  <= '0;
    end else begin
      pick_valid <= !take && |candidates;
      if (take) begin
        if (pick_urgent)
          last_urgent <= pick_index;
        else
          last_other <= pick_index;
      end
    end

  always_ff @(posedge clk)
    if (!take) begin
      pick        <= chosen;
      pick_index  <= index_of(chosen);
      pick_urgent <= urgent_any;
    end

  // word sequence, checksum word last
  logic [2:0] word;
  logic       word_last;
  logic       load_word;
  logic       entry_free;
  logic [1:0] queue_count;
  logic       pop;

  // The crossbar's grant is registered and the granted word leaves the head
  // at the end of the next cycle, so a word can enter a full queue then.
  assign pop        = txw_ready;
  assign word_last  = word == 3'd3;
  assign load_word  = entry_valid && (!queue_count[1] || pop);
  assign entry_free = !entry_valid || (load_word && word_last);

  // A reader that accepts a job cannot have a result waiting, but the read is
  // held off anyway, because a read of the word being written returns X.
  assign take = pick_valid && entry_free && |(pick & result_valid) && !(|(pick & job_accept));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      entry_valid <= 1'b0;
    else if (take)
      entry_valid <= 1'b1;
    else if (load_word && word_last)
      entry_valid <= 1'b0;

  // result fields of the chosen reader
  fields_t fields_in;
  fields_t fields;

  always_comb begin
    fields_in = '0;
    for (int r = 0; r < READERS; r++)
      if (pick[r])
        fields_in = fields_in | {result[r].status, result[r].reason, result[r].count, result[r].bytes,
                                 result[r].tail, result[r].range_done};
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_owner <= pick;
      fields      <= fields_in;
      word        <= 3'd0;
    end else if (load_word) begin
      word <= (word == 3'd2) ? 3'd4 : (word == 3'd7) ? 3'd3 : word + 3'd1;
    end
  end

  // IPv4 header checksum, one term per cycle
  // The carry of each step is kept in bit 16 and added in the next one, and the
  // last step adds zero to fold it in. The sum is ready before word 3 is due.
  logic [16:0] checksum_sum;
  logic [2:0]  checksum_step;
  logic [15:0] checksum_term;

  always_comb
    case (checksum_step)
      3'd0:    checksum_term = entry.server_ip[31:16];
      3'd1:    checksum_term = entry.server_ip[15:0];
      3'd2:    checksum_term = entry.reply_ip[31:16];
      3'd3:    checksum_term = entry.reply_ip[15:0];
      3'd4:    checksum_term = 16'(fields.bytes);
      default: checksum_term = '0;
    endcase

  always_ff @(posedge clk)
    if (take) begin
      checksum_sum  <= HEADER_CONSTANT;
      checksum_step <= 3'd0;
    end else if (checksum_step != 3'd6) begin
      checksum_sum  <= 17'(checksum_sum[15:0]) + 17'(checksum_term) + 17'(checksum_sum[16]);
      checksum_step <= checksum_step + 3'd1;
    end

  // header words
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [15:0] flags;
  logic [63:0] word_data;

  assign ip_total   = 16'({8'(fields.bytes[LEN_W-1:4]) + 8'd3, fields.bytes[3:0]});
  assign udp_length = 16'({10'(fields.bytes[LEN_W-1:2]) + 10'd7, fields.bytes[1:0]});
  assign flags      = {4'd0, fields.reason, 6'd0, fields.last, entry.first};

  // The source MAC address bytes are left zero, because the crossbar puts in
  // the address of the port that it writes to.
  always_comb
    case (word)
      3'd0:    word_data = {entry.reply_mac, 16'h0000};
      3'd1:    word_data = {32'h0000_0000, 16'h0800, 8'h45, 8'h00};
      3'd2:    word_data = {ip_total, 16'h0000, 16'h4000, 8'd64, 8'd17};
      3'd3:    word_data = {~checksum_sum[15:0], entry.server_ip, entry.reply_ip[31:16]};
      3'd4:    word_data = {entry.reply_ip[15:0], cfg.server_udp, entry.reply_udp, udp_length};
      3'd5:    word_data = {16'h0000, PROTO_VERSION, fields.status ? TYPE_STATUS : TYPE_DATA, flags,
                            6'd0, entry.session};
      3'd6:    word_data = {fields.count, entry.request_id, entry.next_seq[63:48]};
      default: word_data = {entry.next_seq[47:0], fields.tail};
    endcase

  // offered words, two deep
  offer_t       offer_in;
  offer_t [1:0] queue;
  offer_t       head_next;
  logic [1:0]   queue_next;
  logic         place;

  always_comb begin
    offer_in.select = CLIENT_PORTS'(1) << (entry.port - PORT_W'(1));
    offer_in.slot   = entry.slot;
    offer_in.word   = word;
    offer_in.last   = word_last;
    offer_in.data   = word_data;
  end

  assign queue_next = queue_count + 2'(load_word) - 2'(pop);
  assign place      = queue_count[1] || (queue_count[0] && !pop);

  // While word 4 waits at the head, its source port follows the register, so
  // the word carries UDP_PORTS of the cycle before the crossbar takes it.
  always_comb begin
    head_next = queue[0];
    if (load_word && !place)
      head_next = offer_in;
    else if (pop)
      head_next = queue[1];
    if (head_next.word == 3'd4)
      head_next.data[47:32] = cfg.server_udp;
  end

  always_ff @(posedge clk) begin
    queue[0] <= head_next;
    if (load_word && place)
      queue[1] <= offer_in;
    if (load_word && word_last)
      out_owner <= entry_owner;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      txw_valid   <= 1'b0;
      txw_more    <= 1'b0;
      last_queued <= 1'b0;
    end else begin
      queue_count <= queue_next;
      txw_valid   <= queue_next != 2'd0;
      txw_more    <= queue_next[1];
      if (load_word && word_last)
        last_queued <= 1'b1;
      else if (pop && queue[0].last)
        last_queued <= 1'b0;
    end

  assign txw_port_select = queue[0].select;
  assign txw_more_select = queue[1].select;
  assign txw_slot        = queue[0].slot;
  assign txw_addr        = SLOT_ADDR_W'(queue[0].word);
  assign txw_data        = queue[0].data;

  // Header words always ask in the priority class. A header without priority
  // would otherwise wait behind a first frame that holds its port, and every
  // header after it would wait too.
  assign txw_first = 1'b1;

  // header marks
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      header_done <= '0;
    else
      header_done <= (header_done & ~result_taken)
                   | (out_owner & {READERS{pop && queue[0].last}})
                   | (result_valid & cut & ~result_taken);

endmodule
