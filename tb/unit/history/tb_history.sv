`timescale 1ps/1fs

// Icarus has no bind and cannot elaborate the bound check
`ifndef __ICARUS__
`include "tb_history_arbiter_check.sv"
`endif

module tb_history;
  import retx_pkg::*;
  import history_pkg::*;

  localparam longint HISTORY = 4194304;
  localparam longint MADDR_MOD = 33554432;
  localparam longint GUARD = 65536;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10000 clk = !clk;

  string test_name;
  string break_name;
  int    errors = 0;
  int    checks = 0;

  function automatic bit broken(input string name);
    return break_name == name;
  endfunction

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t %s: %s", $time, test_name, what);
    end
  endtask

  // unit under test
  cfg_t cfg;
  logic feed_up;
  logic feed_valid;
  logic feed_ready;
  logic [63:0] feed_data;
  logic [3:0] feed_bytes;
  logic feed_first;
  logic feed_last;
  logic feed_good;

  logic [READERS-1:0]                    ix_req_valid;
  logic [READERS-1:0]                    ix_req_ready;
  logic [READERS*64-1:0]                 ix_req_seq;
  logic [READERS*(LEN_W+1)-1:0]          ix_req_span;
  logic [READERS-1:0]                    ix_req_priority;
  logic [READERS-1:0]                    ix_req_check;
  logic [READERS-1:0]                    ix_resp_valid;
  logic [READERS*2-1:0]                  ix_resp_status;
  logic [READERS*MADDR_W-1:0]            ix_resp_addr;
  logic [READERS*16-1:0]                 ix_resp_run;
  logic [63:0]                           newest_seq;
  logic                                  logged_any;
  logic [READERS*2-1:0]                  rd_valid;
  logic [READERS*2-1:0]                  rd_ready;
  logic [READERS*2*WADDR_W-1:0]          rd_addr;
  logic [READERS*2*TAG_W-1:0]            rd_tag;
  logic [READERS-1:0]                    rd_first;
  logic [1:0]                            rsp_valid;
  logic [2*READER_W-1:0]                 rsp_reader;
  logic [2*TAG_W-1:0]                    rsp_tag;
  logic [2*64-1:0]                       rsp_data;
  logic [1:0]                            rsp_error;
  logic [16*32-1:0]                      counters;
  logic [15:0][COUNTER_STEP_W-1:0]       counter_steps;

  // counter totals from the unit's steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) counters <= '0;
    else
      for (int i = 0; i < 16; i++)
        counters[i * 32 +: 32] <= counters[i * 32 +: 32] + 32'(counter_steps[i]);

  logic [1:0]                  bank_cmd_valid;
  logic [1:0]                  bank_cmd_ready;
  logic [1:0]                  bank_cmd_write;
  logic [2*BANK_ADDR_W-1:0]    bank_cmd_addr;
  logic [2*ECC_W-1:0]          bank_cmd_data;
  logic [2*BANK_TAG_W-1:0]     bank_cmd_tag;
  logic [1:0]                  bank_rsp_valid;
  logic [1:0]                  bank_rsp_write;
  logic [1:0][BANK_TAG_W-1:0]  bank_rsp_tag;
  logic [1:0][ECC_W-1:0]       bank_rsp_data;
  logic [1:0][ECC_W-1:0]       bank_rsp_raw;
  logic [1:0]                  bank_rsp_error;
  logic [1:0]                  bank_up;

  history_unit u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .feed_up         (feed_up),
    .feed_valid      (feed_valid),
    .feed_ready      (feed_ready),
    .feed_data       (feed_data),
    .feed_bytes      (feed_bytes),
    .feed_first      (feed_first),
    .feed_last       (feed_last),
    .feed_good       (feed_good),
    .ix_req_valid    (ix_req_valid),
    .ix_req_ready    (ix_req_ready),
    .ix_req_seq      (ix_req_seq),
    .ix_req_span     (ix_req_span),
    .ix_req_priority (ix_req_priority),
    .ix_req_check    (ix_req_check),
    .ix_resp_valid   (ix_resp_valid),
    .ix_resp_status  (ix_resp_status),
    .ix_resp_addr    (ix_resp_addr),
    .ix_resp_run     (ix_resp_run),
    .newest_seq      (newest_seq),
    .logged_any      (logged_any),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_addr         (rd_addr),
    .rd_tag          (rd_tag),
    .rd_first        (rd_first),
    .rsp_valid       (rsp_valid),
    .rsp_reader      (rsp_reader),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_ready  (bank_cmd_ready),
    .bank_cmd_write  (bank_cmd_write),
    .bank_cmd_addr   (bank_cmd_addr),
    .bank_cmd_data   (bank_cmd_data),
    .bank_cmd_tag    (bank_cmd_tag),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_write  (bank_rsp_write),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_error  (bank_rsp_error),
    .bank_up         (bank_up),
    .counter_steps   (counter_steps)
  );

  // error injection on the read data path
  logic [2*ECC_W-1:0]    inject_mask;
  logic [1:0]            inject_armed;
  assign bank_rsp_data[0] = bank_rsp_raw[0] ^ ((inject_armed[0] && bank_rsp_valid[0] && !bank_rsp_write[0]) ? inject_mask[0 +: ECC_W] : '0);
  assign bank_rsp_data[1] = bank_rsp_raw[1] ^ ((inject_armed[1] && bank_rsp_valid[1] && !bank_rsp_write[1]) ? inject_mask[ECC_W +: ECC_W] : '0);

  always @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (inject_armed[b] && bank_rsp_valid[b] && !bank_rsp_write[b])
        inject_armed[b] <= 1'b0;

`ifdef FPGA_BANKS
  logic clk_sram = 1'b0;
  logic clk_sram_pin = 1'b0;
  logic rst_sram_n = 1'b0;
  always #3333 clk_sram = !clk_sram;
  // board: the clock pins leave through ODDRX1F with the same clock-to-pad as the other outputs,
  // the flight time of 0.5 ns each way is folded into the sram access time
  int sram_phase = 2500;
  initial
    if (!$value$plusargs("sram_phase=%d", sram_phase))
      sram_phase = 2500;
  always @(clk_sram)
    clk_sram_pin <= #(sram_phase) clk_sram;

  logic [18:0] sram_a;
  logic sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire [35:0] sram0_dq;
  wire [35:0] sram1_dq;
  logic [3:0] sram0_bw_n, sram1_bw_n;
  logic sram0_clk, sram1_clk;
  int sram0_errors, sram1_errors;

  history_banks_fpga u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_sram       (clk_sram),
    .clk_sram_pin   (clk_sram_pin),
    .rst_sram_n     (rst_sram_n),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_ready (bank_cmd_ready),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_addr  (bank_cmd_addr),
    .bank_cmd_data  (bank_cmd_data),
    .bank_cmd_tag   (bank_cmd_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_write (bank_rsp_write),
    .bank_rsp_tag   (bank_rsp_tag),
    .bank_rsp_data  (bank_rsp_raw),
    .bank_rsp_error (bank_rsp_error),
    .bank_up        (bank_up),
    .sram_a         (sram_a),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram0_dq       (sram0_dq),
    .sram1_dq       (sram1_dq),
    .sram0_bw_n     (sram0_bw_n),
    .sram1_bw_n     (sram1_bw_n),
    .sram0_clk      (sram0_clk),
    .sram1_clk      (sram1_clk)
  );

  nobl_sram_model #(.T_CO(4000), .T_DOH(2300)) u_sram0 (.clk(sram0_clk), .a(sram_a), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n), .bw_n(sram0_bw_n), .dq(sram0_dq), .errors(sram0_errors));
  nobl_sram_model #(.T_CO(4000), .T_DOH(2300)) u_sram1 (.clk(sram1_clk), .a(sram_a), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n), .bw_n(sram1_bw_n), .dq(sram1_dq), .errors(sram1_errors));
`else
  // An sram reset for the chip form's banks, which have none. Responses are
  // delayed by shim_delay cycles, and while shim_down the banks are out of
  // service and take no command. From the third cycle of shim_down on, as in
  // the FPGA form's wrapper, every response carries the error flag.
  int shim_delay = 0;
  bit shim_down = 1'b0;
  bit [1:0] shim_down_before = '0;

  always @(posedge clk)
    shim_down_before <= {shim_down_before[0], shim_down};

  logic [1:0]                  asic_valid;
  logic [1:0]                  asic_ready;
  logic [1:0]                  asic_up;
  logic [1:0]                  asic_error;

  typedef struct packed {
    logic [1:0]                  valid;
    logic [1:0]                  write;
    logic [1:0][BANK_TAG_W-1:0]  tag;
    logic [1:0][ECC_W-1:0]       data;
  } bank_response_t;

  // The banks' own output stays out of the delay line, because Icarus takes
  // no array that is driven both by a port and by a process, nor a member of
  // an element picked by a variable index.
  bank_response_t response_bank;
  bank_response_t response_line [1:16];
  bank_response_t response_out;

  assign asic_valid = bank_cmd_valid & {2{!shim_down}};
  assign bank_cmd_ready = asic_ready & {2{!shim_down}};
  assign bank_up = asic_up & {2{!shim_down}};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int k = 1; k < 17; k++)
        response_line[k] <= '0;
    else begin
      response_line[1] <= response_bank;
      for (int k = 2; k < 17; k++)
        response_line[k] <= response_line[k - 1];
    end

  assign response_out   = shim_delay == 0 ? response_bank : response_line[shim_delay];
  assign bank_rsp_valid = response_out.valid;
  assign bank_rsp_write = response_out.write;
  assign bank_rsp_tag   = response_out.tag;
  assign bank_rsp_raw   = response_out.data;
  assign bank_rsp_error = {2{shim_down && shim_down_before[1]}};

  history_banks_asic u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_cmd_valid (asic_valid),
    .bank_cmd_ready (asic_ready),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_addr  (bank_cmd_addr),
    .bank_cmd_data  (bank_cmd_data),
    .bank_cmd_tag   (bank_cmd_tag),
    .bank_rsp_valid (response_bank.valid),
    .bank_rsp_write (response_bank.write),
    .bank_rsp_tag   (response_bank.tag),
    .bank_rsp_data  (response_bank.data),
    .bank_rsp_error (asic_error),
    .bank_up        (asic_up)
  );
`endif

  // shadow of the history words, and the value each read must return
  localparam int SEQ_SLOTS = 262144;
  logic [63:0] shadow [HIST_WORDS];
  bit          shadow_valid [HIST_WORDS];
  logic [63:0] expect_word [READERS][256];
  bit          expect_known [READERS][256];
  bit          response_seen [READERS][256];
  logic [63:0] response_data [READERS][256];
  bit          response_error [READERS][256];
  int          reads_open = 0;
  int          read_errors_seen = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_cmd_valid[b] && bank_cmd_ready[b]) begin
        longint word;
        word = {bank_cmd_addr[(b) * BANK_ADDR_W +: BANK_ADDR_W], 1'(b)};
        if (bank_cmd_write[b])
          begin
            shadow[word] = bank_cmd_data[b * ECC_W +: 64];
            shadow_valid[word] = 1'b1;
          end
        else begin
          int reader;
          int tag;
          reader = int'(bank_cmd_tag[b * BANK_TAG_W + TAG_W +: READER_W]);
          tag = int'(bank_cmd_tag[b * BANK_TAG_W +: TAG_W]);
          expect_known[reader][tag] = shadow_valid[word];
          expect_word[reader][tag] = shadow[word];
          reads_open++;
        end
      end
      if (rsp_valid[b]) begin
        response_seen[rsp_reader[(b) * READER_W +: READER_W]][rsp_tag[(b) * TAG_W +: TAG_W]] = 1'b1;
        response_data[rsp_reader[(b) * READER_W +: READER_W]][rsp_tag[(b) * TAG_W +: TAG_W]] = rsp_data[(b) * 64 +: 64];
        response_error[rsp_reader[(b) * READER_W +: READER_W]][rsp_tag[(b) * TAG_W +: TAG_W]] = rsp_error[b];
        reads_open--;
        if (rsp_error[b])
          read_errors_seen++;
      end
    end
  end

  // a write lost at an sram reset leaves its word unknown
  always @(posedge clk) begin
    if (bank_rsp_valid[0] && bank_rsp_write[0] && bank_rsp_error[0])
      shadow_valid[bank_rsp_tag[0][WADDR_W-1:0]] = 1'b0;
    if (bank_rsp_valid[1] && bank_rsp_write[1] && bank_rsp_error[1])
      shadow_valid[bank_rsp_tag[1][WADDR_W-1:0]] = 1'b0;
  end

  // A read may count its ECC errors only if its word has had a write since the core reset that was not lost,
  // and must while no reset of the sram domain has come since. The word's state is taken when the read
  // enters its bank, and the store's decision when the response leaves the bank.
  bit written_now [HIST_WORDS];
  bit written_before [HIST_WORDS];
  bit written_at_read [READERS][256];
  bit sram_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    for (int i = 0; i < HIST_WORDS; i++)
      written_now[i] = 1'b0;
    sram_reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (u_dut.u_store.count_down)
      sram_reset_seen = 1'b1;
    for (int b = 0; b < 2; b++)
      if (bank_cmd_valid[b] && bank_cmd_ready[b]) begin
        longint word;
        word = {bank_cmd_addr[b * BANK_ADDR_W +: BANK_ADDR_W], 1'(b)};
        if (bank_cmd_write[b]) begin
          written_before[word] = written_now[word];
          written_now[word] = 1'b1;
        end else begin
          written_at_read[bank_cmd_tag[b * BANK_TAG_W + TAG_W +: READER_W]][bank_cmd_tag[b * BANK_TAG_W +: TAG_W]] =
            written_now[word];
        end
      end
    if (bank_rsp_valid[0] && bank_rsp_write[0] && bank_rsp_error[0])
      written_now[bank_rsp_tag[0][WADDR_W-1:0]] = written_before[bank_rsp_tag[0][WADDR_W-1:0]];
    if (bank_rsp_valid[1] && bank_rsp_write[1] && bank_rsp_error[1])
      written_now[bank_rsp_tag[1][WADDR_W-1:0]] = written_before[bank_rsp_tag[1][WADDR_W-1:0]];
  end

  for (genvar b = 0; b < 2; b++) begin : g_count_check
    always @(posedge clk)
      if (rst_n && u_dut.u_store.r1_valid[b] && !u_dut.u_store.r1_write[b] && !u_dut.u_store.r1_error[b]) begin
        logic [BANK_TAG_W-1:0] tag;
        bit written;
        tag = u_dut.u_store.r1_tag[b];
        written = written_at_read[tag[TAG_W +: READER_W]][tag[TAG_W-1:0]];
        if (u_dut.u_store.decode_counts[b] && !written)
          check(1'b0, $sformatf("bank %0d: a read of reader %0d tag %0d counts its errors, its word not written",
                                b, tag[TAG_W +: READER_W], tag[TAG_W-1:0]));
        if (!u_dut.u_store.decode_counts[b] && written && !sram_reset_seen)
          check(1'b0, $sformatf("bank %0d: a read of reader %0d tag %0d does not count its errors, its word written",
                                b, tag[TAG_W +: READER_W], tag[TAG_W-1:0]));
      end
  end

  // reference model of the logger
  longint m_newest;
  bit     m_logged;
  longint m_head;
  int     m_published;
  longint rec_addr_of [SEQ_SLOTS];
  int     rec_len_of [SEQ_SLOTS];
  bit     rec_valid [SEQ_SLOTS];
  longint slot_owner_of [INDEX_ENTRIES];
  bit     slot_valid [INDEX_ENTRIES];
  int     model_run;
  bit     m_loss;
  longint m_loss_from;
  longint m_loss_to;

  function automatic logic [7:0] payload_byte(input longint seq, input int k);
    if (k < 8)
      return 8'(seq >> (8 * (7 - k)));
    return 8'(seq * 7 + k * 13 + (seq >> 8));
  endfunction

  function automatic int seq_index(input longint seq);
    return int'(seq % SEQ_SLOTS);
  endfunction

  function automatic bit rec_exists(input longint seq);
    return seq >= 0 && rec_valid[seq_index(seq)];
  endfunction

  task automatic clear_records();
    for (int i = 0; i < SEQ_SLOTS; i++)
      rec_valid[i] = 1'b0;
    for (int i = 0; i < INDEX_ENTRIES; i++)
      slot_valid[i] = 1'b0;
  endtask

  function automatic longint modular(input longint value);
    return ((value % MADDR_MOD) + MADDR_MOD) % MADDR_MOD;
  endfunction

  // after a rewind the frontier stays at the highest word written, m_floor
  longint m_floor;
  bit     m_floor_valid;

  function automatic longint m_frontier();
    longint word_end;
    word_end = ((m_head + 7) / 8 * 8) % MADDR_MOD;
    if (m_floor_valid && modular(m_floor - word_end) < HISTORY)
      return m_floor;
    return word_end;
  endfunction

  // feed driver, with idle cycles after each word (zero for back-to-back words)
  int feed_gap = 0;
  bit feed_line_rate = 0;
  int feed_stalls = 0;
  bit feed_abort = 0;
  int feed_words = 0;

  task automatic feed_word(input logic [63:0] data, input int bytes, input bit first, input bit last,
                           input bit good, input int gap_cycles);
    @(negedge clk);
    feed_valid = 1'b1;
    feed_data  = data;
    feed_bytes = 4'(bytes);
    feed_first = first;
    feed_last  = last;
    feed_good  = good;
    @(posedge clk);
    while (!feed_ready && !feed_abort) begin
      feed_stalls++;
      @(posedge clk);
    end
    if (gap_cycles > 0 || last) begin
      @(negedge clk);
      feed_valid = 1'b0;
      repeat (gap_cycles - 1)
        @(negedge clk);
    end
  endtask


  task automatic feed_frame(input longint seq, input int length, input bit good, input bit expect_log);
    int words;
    words = (length + 7) / 8;
    if (words == 0)
      words = 1;
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      int bytes;
      data = '0;
      bytes = (w == words - 1) ? length - 8 * w : 8;
      if (bytes <= 0)
        bytes = 1;
      for (int k = 0; k < 8; k++)
        if (k < bytes)
          data[63 - 8 * k -: 8] = payload_byte(seq, 8 * w + k);
      if (feed_abort)
        break;
      feed_words++;
      feed_word(data, bytes, w == 0, w == words - 1, good, feed_line_rate ? ((feed_words % 5 == 0) ? 3 : 2) : feed_gap);
    end
    if (feed_abort) begin
      @(negedge clk);
      feed_valid = 1'b0;
    end else if (expect_log) begin
      rec_addr_of[seq_index(seq)] = m_head % MADDR_MOD;
      rec_len_of[seq_index(seq)] = length;
      rec_valid[seq_index(seq)] = 1'b1;
      slot_owner_of[int'(seq % 16384)] = seq;
      slot_valid[int'(seq % 16384)] = 1'b1;
      m_head = (m_head + length + 2) % MADDR_MOD;
      m_newest = seq;
      m_logged = 1'b1;
      m_published++;
    end
  endtask

  function automatic bit model_accepts(input longint seq, input int length);
    if (length < 8 || length > int'(cfg.max_feed_payload))
      return 1'b0;
    return !m_logged || seq > m_newest;
  endfunction

  task automatic log_record(input longint seq, input int length);
    feed_frame(seq, length, 1'b1, model_accepts(seq, length));
  endtask

  task automatic wait_logged();
    int timeout;
    timeout = 0;
    while (counters[0 * 32 +: 32] != 32'(m_published) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    check(counters[0 * 32 +: 32] == 32'(m_published), $sformatf("records logged %0d, expected %0d", counters[0 * 32 +: 32], m_published));
  endtask

  // index lookups, and post-read checks that carry a record address in place of the sequence number
  task automatic lookup_any(input int reader, input bit post_read, input longint seq, input int span,
                            output avail_e status, output longint addr, output int run);
    @(negedge clk);
    ix_req_valid[reader] = 1'b1;
    ix_req_check[reader] = post_read;
    ix_req_seq[(reader) * 64 +: 64]   = 64'(seq);
    ix_req_span[(reader) * (LEN_W + 1) +: LEN_W + 1]  = (LEN_W + 1)'(span);
    while (!ix_req_ready[reader])
      @(negedge clk);
    @(negedge clk);
    ix_req_valid[reader] = 1'b0;
    ix_req_check[reader] = 1'b0;
    while (!ix_resp_valid[reader])
      @(posedge clk);
    status = avail_e'(ix_resp_status[(reader) * 2 +: 2]);
    addr   = longint'(ix_resp_addr[(reader) * MADDR_W +: MADDR_W]);
    run    = int'(ix_resp_run[(reader) * 16 +: 16]);
  endtask

  task automatic lookup(input int reader, input longint seq, input int span, output avail_e status,
                        output longint addr, output int run);
    lookup_any(reader, 1'b0, seq, span, status, addr, run);
  endtask

  function automatic avail_e model_verdict(input longint seq, input int span);
    longint a;
    longint frontier;
    model_run = 1;
    if (!m_logged || seq > m_newest)
      return AVAIL_NOT_YET;
    if (m_newest - seq > 16383) begin
      model_run = (m_newest - 16383 - seq > 65535) ? 65535 : int'(m_newest - 16383 - seq);
      return AVAIL_MISSING;
    end
    if (!rec_exists(seq) || !slot_valid[int'(seq % 16384)] || slot_owner_of[int'(seq % 16384)] != seq)
      return AVAIL_MISSING;
    a = rec_addr_of[seq_index(seq)];
    frontier = m_frontier();
    if (modular(frontier - a) > HISTORY - GUARD && !broken("guard"))
      return AVAIL_MISSING;
    return model_bytes(a, span);
  endfunction

  // the verdict on the bytes [a, a + span) alone, as a post-read check gives it
  function automatic avail_e model_bytes(input longint a, input int span);
    longint frontier;
    frontier = m_frontier();
    if (modular(frontier - a) > HISTORY || modular(frontier - a - span) > HISTORY)
      return AVAIL_MISSING;
    if (m_loss && modular(frontier - a) > modular(frontier - m_loss_to)
        && modular(frontier - a - span) < modular(frontier - m_loss_from))
      return AVAIL_LOST;
    return AVAIL_OK;
  endfunction

  task automatic check_bytes(input int reader, input longint a, input int span, input string what);
    avail_e status;
    avail_e expected;
    longint addr;
    int run;
    lookup_any(reader, 1'b1, a | (longint'(reader + 1) << 40), span, status, addr, run);
    expected = model_bytes(a, span);
    if (broken(what) && expected == AVAIL_OK)
      expected = AVAIL_MISSING;
    else if (broken(what))
      expected = AVAIL_OK;
    check(status == expected, $sformatf("%s: bytes at %0h span %0d verdict %s, expected %s", what, a, span,
                                        status.name(), expected.name()));
    check(addr == a, $sformatf("%s: address %0h echoed as %0h", what, a, addr));
  endtask

  task automatic check_lookup(input int reader, input longint seq, input int span, input string what);
    avail_e status;
    avail_e expected;
    longint addr;
    int run;
    int expected_run;
    lookup(reader, seq, span, status, addr, run);
    expected = model_verdict(seq, span);
    expected_run = model_run;
    if (broken(what) && expected == AVAIL_OK)
      expected = AVAIL_MISSING;
    else if (broken(what))
      expected = AVAIL_OK;
    check(status == expected, $sformatf("%s: seq %0d verdict %s, expected %s", what, seq, status.name(), expected.name()));
    if (status == expected && expected == AVAIL_MISSING)
      check(run == expected_run, $sformatf("%s: seq %0d run %0d, expected %0d", what, seq, run, expected_run));
    if (status == expected && (expected == AVAIL_OK || expected == AVAIL_LOST))
      check(addr == rec_addr_of[seq_index(seq)], $sformatf("%s: seq %0d addr %0h, expected %0h", what, seq, addr, rec_addr_of[seq_index(seq)]));
  endtask

  // record read-back through one reader, both banks
  int next_tag [READERS];

  task automatic read_word(input int reader, input longint word, output logic [63:0] data, output bit error);
    int bank;
    int tag;
    bank = int'(word % 2);
    tag = next_tag[reader];
    next_tag[reader] = (tag + 1) % 256;
    response_seen[reader][tag] = 1'b0;
    @(negedge clk);
    rd_valid[(reader) * 2 + (bank)] = 1'b1;
    rd_addr[((reader) * 2 + (bank)) * WADDR_W +: WADDR_W] = WADDR_W'(word);
    rd_tag[((reader) * 2 + (bank)) * TAG_W +: TAG_W] = TAG_W'(tag);
    while (!rd_ready[(reader) * 2 + (bank)])
      @(negedge clk);
    @(negedge clk);
    rd_valid[(reader) * 2 + (bank)] = 1'b0;
    while (!response_seen[reader][tag])
      @(posedge clk);
    data = response_data[reader][tag];
    error = response_error[reader][tag];
  endtask

  task automatic check_record(input int reader, input longint seq, input string what);
    longint a;
    int length;
    int bad;
    a = rec_addr_of[seq_index(seq)];
    length = rec_len_of[seq_index(seq)];
    bad = 0;
    for (longint word = a / 8; word <= (a + length + 1) / 8; word++) begin
      logic [63:0] data;
      bit error;
      read_word(reader, word % (HISTORY / 8), data, error);
      if (error)
        bad++;
      for (int k = 0; k < 8; k++) begin
        longint offset;
        logic [7:0] expected;
        offset = word * 8 + k - a;
        if (offset < 0 || offset >= length + 2)
          continue;
        expected = (offset == 0) ? 8'(length >> 8) : (offset == 1) ? 8'(length) : payload_byte(seq, int'(offset - 2));
        if (broken(what) && offset == 5)
          expected = ~expected;
        if (data[63 - 8 * k -: 8] !== expected)
          bad++;
      end
    end
    check(bad == 0, $sformatf("%s: record %0d at %0h length %0d has %0d bad bytes", what, seq, a, length, bad));
  endtask

  // every response must carry the word as the bank held it when the read was granted
  always @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      if (rsp_valid[b])
        check(!$isunknown(rsp_error[b]), "response error flag unknown");
      if (rsp_valid[b] && !rsp_error[b] && expect_known[rsp_reader[(b) * READER_W +: READER_W]][rsp_tag[(b) * TAG_W +: TAG_W]])
        check(rsp_data[(b) * 64 +: 64] === (expect_word[rsp_reader[(b) * READER_W +: READER_W]][rsp_tag[(b) * TAG_W +: TAG_W]]
                                          ^ 64'(broken("read-data"))),
              $sformatf("read data of reader %0d tag %0d", rsp_reader[(b) * READER_W +: READER_W], rsp_tag[(b) * TAG_W +: TAG_W]));
    end

  // the frontier never moves back, not even over a rewind
  longint frontier_before = -1;
  always @(posedge clk)
    if (!rst_n)
      frontier_before = -1;
    else begin
      if (frontier_before >= 0 && modular(longint'(u_dut.frontier) - frontier_before) >= HISTORY)
        check(1'b0, $sformatf("frontier moved back from %0h to %0h", frontier_before, u_dut.frontier));
      frontier_before = longint'(u_dut.frontier);
    end

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    feed_valid = 1'b0;
    ix_req_valid = '0;
    ix_req_check = '0;
    rd_valid = '0;
    rd_first = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    m_newest = 0;
    m_logged = 0;
    m_head = 0;
    m_published = 0;
    m_loss = 0;
    m_floor_valid = 0;
    clear_records();
  endtask

  task automatic wait_index_clear();
    while (!u_dut.u_index.index_ready)
      @(posedge clk);
    @(posedge clk);
  endtask

  `include "tb_history_tests.svh"

  // Icarus has no bind, so the bound check runs in the Verilator builds only
`ifndef __ICARUS__
  bind history_store history_arbiter_check u_arbiter_check (.*, .log_file(0));
`endif

  initial begin
    cfg = '0;
    cfg.max_feed_payload = LEN_W'(1450);
    feed_up = 1'b1;
    feed_valid = 1'b0;
    feed_data = '0;
    feed_bytes = '0;
    feed_first = 1'b0;
    feed_last = 1'b0;
    feed_good = 1'b0;
    ix_req_valid = '0;
    ix_req_seq = '0;
    ix_req_span = '0;
    ix_req_priority = '0;
    ix_req_check = '0;
    rd_valid = '0;
    rd_addr = '0;
    rd_tag = '0;
    rd_first = '0;
    inject_mask = '0;
    inject_armed = '0;
    for (int i = 0; i < READERS; i++)
      next_tag[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "align";
    if (!$value$plusargs("break=%s", break_name))
      break_name = "";

`ifdef FPGA_BANKS
    #1000;
    rst_sram_n = 1'b1;
`endif
    reset_core();
    wait_index_clear();

    run_test(test_name);

`ifdef FPGA_BANKS
    check(sram0_errors == 0 && sram1_errors == 0, $sformatf("sram model errors %0d %0d", sram0_errors, sram1_errors));
`endif
`ifndef __ICARUS__
    check(u_dut.u_store.u_arbiter_check.errors == 0,
          $sformatf("%0d errors from the bound arbiter check", u_dut.u_store.u_arbiter_check.errors));
`endif
    if (errors == 0 && checks > 0)
      $display("PASS %s: %0d checks", test_name, checks);
    else
      $display("FAIL %s: %0d of %0d checks failed", test_name, errors, checks);
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 4000000;
    repeat (limit) @(posedge clk);
    $display("ERROR %s: time-out", test_name);
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
