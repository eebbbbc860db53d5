`timescale 1ns / 1ps

module header_writer_tb;
  import retx_pkg::*;

  // An urgent result that arrived no later than a started ordinary one, or this
  // many cycles before the previous header started, must have been chosen first.
  // The allowance covers a registered choice and a registered read of the job.
  localparam int CHOICE_SLACK = 3;
  localparam int PASS_LIMIT   = 2;
  localparam int DONE_LATENCY = 4;
  localparam int STALL_LIMIT  = 4000;
  localparam int BUILD_MIN    = 3;
  localparam int IDLE_LIMIT   = 8;
  localparam int FIELD_BITS   = SESSION_W + 48 + 32 + 16 + 32 + 64 + 16 + LEN_W + 16 + 32;

  string  break_mode;
  longint seed;
  int     cycles_total;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dut_rst_n;
  always #5 clk = !clk;

  cfg_t                          cfg;
  logic [READERS-1:0]            job_accept;
  job_t                          job;
  logic [READERS-1:0]            result_valid;
  done_t [READERS-1:0]           result;
  logic [READERS-1:0]            result_taken;
  logic [READERS-1:0]            header_done;
  logic                          txw_valid;
  logic                          txw_more;
  logic                          txw_ready;
  logic                          txw_first;
  logic [CLIENT_PORTS-1:0]       txw_port_select;
  logic [CLIENT_PORTS-1:0]       txw_more_select;
  logic [SLOT_W-1:0]             txw_slot;
  logic [SLOT_ADDR_W-1:0]        txw_addr;
  logic [63:0]                   txw_data;

  header_writer dut (
    .clk             (clk),
    .rst_n           (dut_rst_n),
    .cfg             (cfg),
    .job_accept      (job_accept),
    .job             (job),
    .result_valid    (result_valid),
    .result          (result),
    .result_taken    (result_taken),
    .header_done     (header_done),
    .txw_valid       (txw_valid),
    .txw_more        (txw_more),
    .txw_ready       (txw_ready),
    .txw_first       (txw_first),
    .txw_port_select (txw_port_select),
    .txw_more_select (txw_more_select),
    .txw_slot        (txw_slot),
    .txw_addr        (txw_addr),
    .txw_data        (txw_data)
  );

  // The broken reset input keeps the unit running while the checks expect reset.
  logic keep_running = 1'b0;
  logic take_early   = 1'b0;
  assign dut_rst_n = rst_n || keep_running;

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + random32() % (high - low + 1);
  endfunction

  function automatic logic chance(input int unsigned percent);
    return random32() % 100 < percent;
  endfunction

  function automatic logic [511:0] random_bits();
    logic [511:0] bits;
    for (int i = 0; i < 16; i++)
      bits[32*i +: 32] = random32();
    return bits;
  endfunction

  int     errors = 0;
  longint cycle = 0;

  // each check reports its first few failures
  localparam int CHECKS = 17;
  string check_names [CHECKS] = '{"reset_offer", "unknown", "target", "priority_flag", "word_twice", "header_word",
                                  "header_done", "done_latency", "session_take", "stall", "priority", "fairness",
                                  "throughput", "coverage", "queue", "other", "none"};
  int    check_errors [CHECKS];

  task automatic fail(input string check, input string text);
    int index;
    index = CHECKS - 2;
    for (int i = 0; i < CHECKS; i++)
      if (check_names[i] == check)
        index = i;
    errors++;
    check_errors[index]++;
    if (check_errors[index] <= 5)
      $display("ERROR %s: %s (cycle %0d, time %0t)", check, text, cycle, $time);
  endtask

  // expected header words
  function automatic logic [15:0] ip_checksum(input logic [15:0] total, input logic [31:0] source,
                                              input logic [31:0] destination);
    logic [31:0] sum;
    sum = 32'h4500 + 32'(total) + 32'h0000 + 32'h4000 + 32'h4011
        + 32'(source[31:16]) + 32'(source[15:0]) + 32'(destination[31:16]) + 32'(destination[15:0]);
    if (break_mode == "checksum")
      sum = sum + 32'h0001;
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return ~sum[15:0];
  endfunction

  function automatic logic [63:0] header_word(input int index, input job_t j, input logic [31:0] server_ip,
                                              input done_t d, input logic [15:0] server_udp);
    logic [15:0] total;
    logic [15:0] udp_length;
    logic [15:0] flags;
    total      = 16'(48 + d.bytes);
    udp_length = 16'(28 + d.bytes);
    flags      = {4'd0, d.status ? 4'(d.reason) : 4'd0, 6'd0, d.range_done, j.first};
    case (index)
      0: return {j.reply_mac, 16'h0000};
      1: return {32'h0000_0000, 16'h0800, 8'h45, 8'h00};
      2: return {total, 16'h0000, 16'h4000, 8'd64, 8'd17};
      3: return {ip_checksum(total, server_ip, j.reply_ip), server_ip, j.reply_ip[31:16]};
      4: return {j.reply_ip[15:0], server_udp, j.reply_udp, udp_length};
      5: return {16'h0000, PROTO_VERSION, d.status ? TYPE_STATUS : TYPE_DATA, flags, 6'd0, j.session};
      6: return {d.count, j.request_id, j.next_seq[63:48]};
      default: return {j.next_seq[47:0], d.tail};
    endcase
  endfunction

  // reader and session side
  typedef enum logic [1:0] {
    READER_IDLE,
    READER_BUSY,
    READER_DONE
  } reader_state_e;

  reader_state_e      drive_state [READERS];
  int                 build_left [READERS];
  job_t [READERS-1:0] drive_job;
  logic [READERS-1:0] take_gate;
  logic [READERS-1:0] taken_last;
  logic               ready_gate;
  logic [CLIENT_PORTS*SLOTS-1:0] slot_busy;

  int ready_percent   = 100;
  int build_max       = 20;
  int accept_percent  = 50;
  int take_percent    = 50;
  int status_percent  = 30;
  int urgent_percent  = 50;
  int cut_percent     = 15;
  int cfg_percent     = 8;
  logic saturate      = 1'b0;
  logic first_access  = 1'b0;
  logic stop_port     = 1'b0;

  assign result_taken = take_gate & result_valid & (header_done | {READERS{take_early}});

  // The crossbar's grant is registered. A word granted in one cycle is the
  // head in the next, when the grant is seen, and the second word can be
  // granted at once. With stop_port set, port 1 is never granted.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      txw_ready <= 1'b0;
    else if (txw_ready)
      txw_ready <= ready_gate && txw_more && !(stop_port && txw_more_select[0]);
    else
      txw_ready <= ready_gate && txw_valid && !(stop_port && txw_port_select[0]);

  function automatic int slot_key(input logic [PORT_W-1:0] port, input logic [SLOT_W-1:0] slot);
    return (int'(port) - 1) * SLOTS + int'(slot);
  endfunction

  function automatic job_t random_job(input int key);
    job_t j;
    j.session    = chance(10) ? SESSION_W'(SESSIONS - 1) : SESSION_W'(random32());
    j.generation = 4'(random32());
    j.port       = PORT_W'(key / SLOTS + 1);
    j.slot       = SLOT_W'(key % SLOTS);
    j.first      = chance(urgent_percent);
    j.size_limit = LEN_W'(pick(MAX_FEED_PAYLOAD + 22, MAX_UDP_PAYLOAD));
    j.reply_mac  = {random32(), random32()};
    j.reply_ip   = random32();
    j.reply_udp  = 16'(random32());
    j.request_id = random32();
    j.next_seq   = chance(5) ? '1 : chance(5) ? '0 : {random32(), random32()};
    j.last_seq   = j.next_seq + 64'(random32());
    j.budget     = LEN_W'(random32());
    return j;
  endfunction

  function automatic done_t random_result(input job_t j);
    done_t d;
    d.session    = j.session;
    d.generation = j.generation;
    d.port       = j.port;
    d.slot       = j.slot;
    d.first      = j.first;
    d.status     = chance(status_percent);
    d.frame_seq  = j.next_seq;
    d.range_done = chance(30);
    d.urgent     = j.first && chance(70);
    d.cut        = chance(cut_percent);
    if (d.status) begin
      d.reason = reason_e'(pick(1, 4));
      d.count  = chance(10) ? 16'hffff : (d.reason == REASON_ERROR || d.reason == REASON_TOO_LARGE)
                 ? 16'd1 : 16'(pick(1, 65535));
      d.bytes  = '0;
      d.tail   = '0;
    end else begin
      d.reason = REASON_NONE;
      case (random32() % 4)
        0: d.bytes = LEN_W'(MAX_UDP_PAYLOAD - RESP_HDR_BYTES);
        1: d.bytes = LEN_W'(pick(MIN_FEED_PAYLOAD + 2, 60));
        default: d.bytes = LEN_W'(pick(MIN_FEED_PAYLOAD + 2, MAX_UDP_PAYLOAD - RESP_HDR_BYTES));
      endcase
      d.count = chance(5) ? 16'hffff : 16'(pick(1, d.bytes / (MIN_FEED_PAYLOAD + 2)));
      d.tail  = 16'(random32());
    end
    d.frame_len = LEN_W'(FRAME_HDR_BYTES + RESP_HDR_BYTES) + d.bytes;
    d.next_seq  = j.next_seq + 64'(d.count);
    return d;
  endfunction

  always @(posedge clk)
    taken_last <= result_taken;

  // stimulus, changed on the falling edge
  always @(negedge clk) begin
    int candidates [READERS];
    int count;

    ready_gate     <= saturate || chance(ready_percent);
    job_accept     <= '0;
    job            <= job_t'(random_bits());

    if (chance(cfg_percent))
      cfg.server_ip <= random32();
    if (chance(cfg_percent))
      cfg.server_udp <= 16'(random32());
    if (chance(1)) begin
      cfg.feed_udp         <= 16'(random32());
      cfg.max_feed_payload <= LEN_W'(random32());
      cfg.port_mac         <= (PORTS * 48)'(random_bits());
    end

    if (!rst_n && !first_access) begin
      for (int r = 0; r < READERS; r++) begin
        drive_state[r] = READER_IDLE;
        result_valid[r] <= 1'b0;
      end
      slot_busy = '0;
      take_gate <= '0;
    end else begin
      // results taken at the last rising edge free their reader and slot
      for (int r = 0; r < READERS; r++)
        if (drive_state[r] == READER_DONE && taken_last[r]) begin
          drive_state[r] = READER_IDLE;
          result_valid[r] <= 1'b0;
          slot_busy[slot_key(drive_job[r].port, drive_job[r].slot)] = 1'b0;
        end

      // builds finish after at least BUILD_MIN cycles
      for (int r = 0; r < READERS; r++)
        if (drive_state[r] == READER_BUSY) begin
          build_left[r]--;
          if (build_left[r] <= 0) begin
            drive_state[r] = READER_DONE;
            result_valid[r] <= 1'b1;
            result[r]       <= random_result(drive_job[r]);
          end
        end

      // results that are not valid carry noise
      for (int r = 0; r < READERS; r++)
        if (drive_state[r] != READER_DONE)
          result[r] <= done_t'(random_bits());

      // at most one job accept per cycle
      count = 0;
      for (int r = 0; r < READERS; r++)
        if (drive_state[r] == READER_IDLE)
          candidates[count++] = r;
      if (count > 0 && (first_access || chance(accept_percent)) && slot_busy != '1) begin
        int r;
        int key;
        r = candidates[random32() % count];
        do
          key = random32() % (CLIENT_PORTS * SLOTS);
        while (slot_busy[key]);
        slot_busy[key] = 1'b1;
        drive_job[r]   = random_job(key);
        drive_state[r] = READER_BUSY;
        build_left[r]  = saturate ? BUILD_MIN : pick(BUILD_MIN, build_max);
        job_accept[r] <= 1'b1;
        job           <= drive_job[r];
        if (break_mode == "unknown")
          job.reply_mac <= 'x;
      end

      for (int r = 0; r < READERS; r++)
        take_gate[r] <= saturate || chance(take_percent);
    end
  end

  // checks on the rising edge, from what the unit sees
  job_t [READERS-1:0] kept_job;
  logic [31:0]        kept_ip [READERS];
  done_t [READERS-1:0] kept_result;
  done_t [READERS-1:0] held_result;
  logic [READERS-1:0] kept_urgent;
  logic [READERS-1:0] kept_cut;
  logic [READERS-1:0] accepted;
  logic [READERS-1:0] waiting;
  logic [7:0]         written [READERS];
  longint             arrived [READERS];
  longint             started [READERS];
  longint             completed [READERS];
  int                 passes [READERS][READERS];
  logic [READERS-1:0] done_last;
  logic [READERS-1:0] valid_last;
  logic [15:0]        udp_last;
  logic               more_last = 1'b0;
  logic [CLIENT_PORTS-1:0] more_select_last;
  logic               ready_last = 1'b0;
  longint             previous_start = -1000;

  // figures and coverage
  int  headers = 0;
  int  words = 0;
  int  status_headers = 0;
  int  largest_headers = 0;
  int  urgent_headers = 0;
  int  cut_results = 0;
  int  cut_urgent_results = 0;
  int  starts_past_cut = 0;
  int  reason_seen [5];
  int  port_seen [CLIENT_PORTS];
  int  slot_seen [SLOTS];
  int  ip_changed = 0;
  int  udp_changed = 0;
  int  accepts_while_writing = 0;
  int  urgent_over_ordinary = 0;
  int  both_classes_waiting = 0;
  int  resets_mid_traffic = 0;
  int  first_cycle_accepts = 0;
  int  saturated_cycles = 0;
  int  saturated_words = 0;
  int  saturated_idle = 0;
  int  worst_wait = 0;
  int  fastest_header = 1 << 30;
  int  fastest_offer = 1 << 30;
  int  word_order_shuffled = 0;
  logic reset_last = 1'b1;
  logic [FIELD_BITS-1:0] toggled_high;
  logic [FIELD_BITS-1:0] toggled_low;

  function automatic int reader_of(input logic [CLIENT_PORTS-1:0] select, input logic [SLOT_W-1:0] slot);
    logic [PORT_W-1:0] port;
    for (int r = 0; r < READERS; r++) begin
      port = kept_job[r].port;
      if (break_mode == "target" && headers > 50)
        port = (port == PORT_W'(CLIENT_PORTS)) ? PORT_W'(1) : port + PORT_W'(1);
      if (accepted[r] && CLIENT_PORTS'(1) << (port - PORT_W'(1)) == select && kept_job[r].slot == slot)
        return r;
    end
    return -1;
  endfunction

  task automatic clear_model();
    accepted   = '0;
    waiting    = '0;
    done_last  = '0;
    valid_last = '0;
    for (int r = 0; r < READERS; r++) begin
      written[r]   = '0;
      started[r]   = -1;
      completed[r] = -1;
      for (int q = 0; q < READERS; q++)
        passes[r][q] = 0;
    end
    previous_start = -1000;
  endtask

  always @(posedge clk) begin
    int writer;
    logic transfer;

    cycle++;
    transfer = txw_valid === 1'b1 && txw_ready === 1'b1;

    if (!rst_n) begin
      if (txw_valid !== 1'b0)
        fail("reset_offer", $sformatf("txw_valid %b while in reset", txw_valid));
      if (header_done !== '0)
        fail("reset_offer", $sformatf("header_done %b while in reset", header_done));
      if (reset_last && (waiting != '0 || txw_valid))
        resets_mid_traffic++;
      clear_model();
      more_last  = 1'b0;
      ready_last = 1'b0;
      reset_last = 1'b0;
      udp_last   = cfg.server_udp;
    end else begin
      if ($isunknown(txw_valid) || $isunknown(header_done))
        fail("unknown", $sformatf("txw_valid %b header_done %b", txw_valid, header_done));
      if (txw_valid === 1'b1 && ($isunknown(txw_first) || $isunknown(txw_port_select) || $isunknown(txw_slot)
                                || $isunknown(txw_addr) || $isunknown(txw_data)))
        fail("unknown", $sformatf("write fields unknown while txw_valid: first %b select %b slot %b word %b data %h",
                                  txw_first, txw_port_select, txw_slot, txw_addr, txw_data));
      if (!reset_last && job_accept != '0)
        first_cycle_accepts++;

      // results arriving
      for (int r = 0; r < READERS; r++) begin
        if (result_valid[r] && !valid_last[r]) begin
          if (!accepted[r])
            fail("session_take", $sformatf("reader %0d result without a job", r));
          kept_result[r] = result[r];
          held_result[r] = result[r];
          kept_urgent[r] = result[r].urgent;
          kept_cut[r]    = result[r].cut;
          if (kept_cut[r]) begin
            cut_results++;
            if (kept_urgent[r])
              cut_urgent_results++;
          end
          if (break_mode == "class")
            kept_urgent[r] = 1'b0;
          if (break_mode == "invert")
            kept_urgent[r] = !kept_urgent[r];
          waiting[r]   = 1'b1;
          arrived[r]   = cycle;
          started[r]   = -1;
          completed[r] = -1;
          written[r]   = '0;
          for (int q = 0; q < READERS; q++)
            passes[r][q] = 0;
        end
        if (!result_valid[r] && valid_last[r])
          accepted[r] = 1'b0;
        if (result_valid[r] && valid_last[r] && result[r] != held_result[r])
          fail("session_take", $sformatf("reader %0d result changed while valid", r));
      end

      begin
        logic urgent_waits;
        logic ordinary_waits;
        urgent_waits   = 1'b0;
        ordinary_waits = 1'b0;
        for (int r = 0; r < READERS; r++)
          if (waiting[r] && !kept_cut[r] && started[r] < 0) begin
            urgent_waits   |= kept_urgent[r];
            ordinary_waits |= !kept_urgent[r];
          end
        if (urgent_waits && ordinary_waits)
          both_classes_waiting++;
      end

      // offers
      writer = -1;
      if (txw_valid === 1'b1) begin
        writer = reader_of(txw_port_select, txw_slot);
        if (writer < 0 || !waiting[writer] || written[writer] == '1 || txw_addr >= SLOT_ADDR_W'(8))
          fail("target", $sformatf("offer to port select %b slot %0d word %0d, no waiting header there",
                                   txw_port_select, txw_slot, txw_addr));
        else if (kept_cut[writer])
          fail("target", $sformatf("offer to port select %b slot %0d word %0d for reader %0d, whose result is cut",
                                   txw_port_select, txw_slot, txw_addr, writer));
        else begin
          if (txw_first !== !(break_mode == "first" && writer == 3))
            fail("priority_flag", $sformatf("reader %0d word %0d txw_first %b, header words ask with priority",
                                            writer, txw_addr, txw_first));
          if (started[writer] < 0) begin
            longint bound;
            started[writer] = cycle;
            if (cycle - arrived[writer] < fastest_offer)
              fastest_offer = int'(cycle - arrived[writer]);
            for (int a = 0; a < READERS; a++)
              if (a != writer && waiting[a] && kept_cut[a])
                starts_past_cut++;
            for (int a = 0; a < READERS; a++)
              if (a != writer && waiting[a] && !kept_cut[a] && started[a] < 0) begin
                if (kept_urgent[a] && !kept_urgent[writer]) begin
                  urgent_over_ordinary++;
                  bound = previous_start - CHOICE_SLACK;
                  if (arrived[writer] > bound)
                    bound = arrived[writer];
                  if (arrived[a] <= bound)
                    fail("priority", $sformatf("reader %0d without priority started while reader %0d with priority waited since cycle %0d (previous start %0d, own arrival %0d)",
                                               writer, a, arrived[a], previous_start, arrived[writer]));
                end
                if (kept_urgent[a] == kept_urgent[writer] && cycle > arrived[a]) begin
                  passes[a][writer]++;
                  if (passes[a][writer] > PASS_LIMIT)
                    fail("fairness", $sformatf("reader %0d started %0d headers of its class while reader %0d waited since cycle %0d",
                                               writer, passes[a][writer], a, arrived[a]));
                end
              end
            previous_start = cycle;
          end
        end
      end

      // A second word moves to the head when the head is taken, with the port
      // that it showed, and stays second otherwise.
      if (more_last) begin
        logic [CLIENT_PORTS-1:0] shown;
        shown = (break_mode == "queue") ? {more_select_last[0], more_select_last[CLIENT_PORTS-1:1]} : more_select_last;
        if (ready_last ? !(txw_valid === 1'b1 && txw_port_select === shown)
                       : !(txw_more === 1'b1 && txw_more_select === shown))
          fail("queue", $sformatf("second word for port select %b, now %s with %b", shown,
                                  ready_last ? "head" : "second", ready_last ? txw_port_select : txw_more_select));
      end
      if (txw_more === 1'b1 && txw_valid !== 1'b1)
        fail("queue", "second word without a head");

      // transfers
      if (transfer && writer >= 0 && waiting[writer] && !kept_cut[writer] && txw_addr < SLOT_ADDR_W'(8)) begin
        logic [63:0] expected;
        logic [31:0] ip;
        logic [15:0] udp;
        int          index;
        index = int'(txw_addr);
        words++;
        if (written[writer][index] || (break_mode == "twice" && index == 7 && headers > 20))
          fail("word_twice", $sformatf("reader %0d word %0d written twice", writer, index));
        if (written[writer] != '0 && index != $countones(written[writer]))
          word_order_shuffled++;
        written[writer][index] = 1'b1;
        ip  = (break_mode == "server_ip") ? cfg.server_ip : kept_ip[writer];
        udp = (break_mode == "server_udp") ? cfg.server_udp : udp_last;
        expected = header_word(index, kept_job[writer], ip, kept_result[writer], udp);
        if (txw_data !== expected)
          fail("header_word", $sformatf("reader %0d word %0d wrote %h, expected %h", writer, index, txw_data,
                                        expected));
        if (index == 3 && cfg.server_ip != kept_ip[writer])
          ip_changed++;
        if (index == 4 && udp_last != cfg.server_udp)
          udp_changed++;
        port_seen[kept_job[writer].port - 1]++;
        slot_seen[kept_job[writer].slot]++;
        if (written[writer] == '1) begin
          logic [FIELD_BITS-1:0] fields;
          completed[writer] = (break_mode == "latency") ? cycle - 10 : cycle;
          headers++;
          if (kept_result[writer].status)
            status_headers++;
          if (kept_result[writer].bytes == LEN_W'(MAX_UDP_PAYLOAD - RESP_HDR_BYTES))
            largest_headers++;
          if (kept_urgent[writer])
            urgent_headers++;
          reason_seen[kept_result[writer].reason]++;
          fields = FIELD_BITS'({kept_job[writer].session, kept_job[writer].reply_mac, kept_job[writer].reply_ip,
                         kept_job[writer].reply_udp, kept_job[writer].request_id, kept_job[writer].next_seq,
                         kept_result[writer].count, kept_result[writer].bytes, kept_result[writer].tail,
                         kept_ip[writer]});
          toggled_high |= fields;
          toggled_low  |= ~fields;
        end
      end
      if (saturate) begin
        saturated_cycles++;
        if (transfer)
          saturated_words++;
        else
          for (int r = 0; r < READERS; r++)
            if (waiting[r] && !kept_cut[r] && written[r] != '1 && cycle - arrived[r] >= CHOICE_SLACK) begin
              saturated_idle++;
              break;
            end
      end

      // header written marks
      // A cut result is marked without a header, as soon as it arrives.
      for (int r = 0; r < READERS; r++) begin
        logic full;
        logic due;
        full = written[r] == '1 && (break_mode != "done" || !(r == 2 && headers > 20));
        due  = kept_cut[r] ? cycle - arrived[r] > DONE_LATENCY
                           : full && completed[r] >= 0 && cycle - completed[r] > DONE_LATENCY;
        if (header_done[r] && !done_last[r] && waiting[r] && !kept_cut[r] && cycle - arrived[r] < fastest_header)
          fastest_header = int'(cycle - arrived[r]);
        if (header_done[r]) begin
          if (!waiting[r] || !(full || kept_cut[r]))
            fail("header_done", $sformatf("reader %0d header_done with %0d of 8 words written, result waiting %b",
                                          r, $countones(written[r]), waiting[r]));
          else if (!kept_cut[r] && completed[r] == cycle)
            fail("header_done", $sformatf("reader %0d header_done in the cycle of its last word", r));
        end else begin
          if (done_last[r] && waiting[r])
            fail("header_done", $sformatf("reader %0d header_done fell before the result was taken", r));
          if (waiting[r] && due)
            fail("done_latency", $sformatf("reader %0d header_done not set %0d cycles after its %s", r,
                                           cycle - (kept_cut[r] ? arrived[r] : completed[r]),
                                           kept_cut[r] ? "cut result" : "last word"));
        end
        if (result_taken[r] && !(result_valid[r] && header_done[r]))
          fail("session_take", $sformatf("reader %0d taken without a written header", r));
        if (waiting[r] && !header_done[r] && cycle - arrived[r] > worst_wait)
          worst_wait = int'(cycle - arrived[r]);
        if (waiting[r] && !header_done[r] && cycle - arrived[r] > STALL_LIMIT)
          fail("stall", $sformatf("reader %0d result waited %0d cycles, %0d words written", r,
                                  cycle - arrived[r], $countones(written[r])));
        if (result_taken[r] && break_mode != "take_hidden")
          waiting[r] = 1'b0;
      end

      // job accepts
      if ($countones(job_accept) > 1)
        fail("session_take", $sformatf("two job accepts %b", job_accept));
      for (int r = 0; r < READERS; r++)
        if (job_accept[r]) begin
          job_t kept;
          if (accepted[r])
            fail("session_take", $sformatf("reader %0d accepted a job with one in hand", r));
          kept = job;
          if (break_mode == "job" && headers > 30)
            kept.request_id = ~job.request_id;
          accepted[r] = 1'b1;
          kept_job[r] = kept;
          kept_ip[r]  = cfg.server_ip;
          if (txw_valid)
            accepts_while_writing++;
        end

      done_last  = header_done;
      valid_last = result_valid;
      more_last        = txw_more === 1'b1;
      more_select_last = txw_more_select;
      ready_last       = txw_ready === 1'b1;
      udp_last   = cfg.server_udp;
      reset_last = 1'b1;
    end
  end

  // no offer may survive an asynchronous reset
  always @(negedge rst_n) begin
    #1;
    if (txw_valid !== 1'b0 || header_done !== '0)
      fail("reset_offer", $sformatf("txw_valid %b header_done %b just after reset", txw_valid, header_done));
  end

  always @(negedge clk)
    if (!rst_n && txw_valid !== 1'b0)
      fail("reset_offer", "txw_valid while in reset");

  // phases
  task automatic run_phase(input int length, input int ready, input int build, input int accept, input int take,
                           input int status, input int urgent);
    ready_percent  = ready;
    build_max      = build;
    accept_percent = accept;
    take_percent   = take;
    status_percent = status;
    urgent_percent = urgent;
    repeat (length) @(negedge clk);
  endtask

  // A reset is asserted between clock edges and released just after a rising
  // edge, with a job accept set up for the first cycle out of reset.
  task automatic reset_pulse();
    int offset;
    offset = pick(1, 8);
    for (int wait_cycles = 0; wait_cycles < 50 && !txw_valid; wait_cycles++)
      @(posedge clk);
    @(posedge clk);
    #(offset < 5 ? offset : offset + 1);
    rst_n = 1'b0;
    repeat (pick(1, 4)) @(negedge clk);
    #1;
    first_access = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
    #1;
    first_access = 1'b0;
  endtask

  task automatic saturated_phase(input int length);
    int idle_before;
    int cycles_before;
    int words_before;
    idle_before   = saturated_idle;
    cycles_before = saturated_cycles;
    words_before  = saturated_words;
    urgent_percent = 50;
    status_percent = 30;
    accept_percent = 100;
    saturate = 1'b1;
    repeat (length) @(negedge clk);
    saturate = 1'b0;
    if (break_mode == "throughput")
      saturated_idle += (saturated_cycles - cycles_before) / 9;
    if (saturated_idle - idle_before > IDLE_LIMIT)
      fail("throughput", $sformatf("%0d idle cycles with headers waiting in %0d saturated cycles (%0d words)",
                                   saturated_idle - idle_before, saturated_cycles - cycles_before,
                                   saturated_words - words_before));
  endtask

  initial begin
    if (!$value$plusargs("break=%s", break_mode))
      break_mode = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    if (!$value$plusargs("cycles=%d", cycles_total))
      cycles_total = 40000;
    $display("seed %0d, %0d cycles, break %s", seed, cycles_total, break_mode);
    keep_running = break_mode == "reset";
    take_early   = break_mode == "take";
    seed = seed * 64'd2654435761 + 64'd12345;

    cfg = cfg_t'(random_bits());
    job_accept     = '0;
    job            = '0;
    result_valid   = '0;
    result         = '0;
    take_gate      = '0;
    taken_last     = '0;
    ready_gate     = 1'b0;
    slot_busy      = '0;
    toggled_high   = '0;
    toggled_low    = '0;
    for (int i = 0; i < 5; i++)
      reason_seen[i] = 0;
    for (int i = 0; i < CHECKS; i++)
      check_errors[i] = 0;
    for (int p = 0; p < CLIENT_PORTS; p++)
      port_seen[p] = 0;
    for (int s = 0; s < SLOTS; s++)
      slot_seen[s] = 0;
    for (int r = 0; r < READERS; r++) begin
      drive_state[r] = READER_IDLE;
      build_left[r]  = 0;
    end
    clear_model();

    repeat (3) @(negedge clk);
    #1;
    first_access = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
    #1;
    first_access = 1'b0;

    saturated_phase(600);
    run_phase(300, 60, 30, 60, 50, 30, 50);
    reset_pulse();
    run_phase(300, 100, 10, 80, 80, 30, 50);
    reset_pulse();
    while (cycle < cycles_total) begin
      case (random32() % 8)
        0: saturated_phase(pick(300, 1000));
        1: run_phase(pick(200, 1500), 100, 4, 90, 90, 30, 50);
        2: run_phase(pick(200, 1500), 50, 20, 60, 50, 30, 50);
        3: run_phase(pick(200, 1500), 75, 60, 40, 30, 60, 30);
        4: run_phase(pick(200, 1500), 30, 30, 50, 70, 20, 20);
        5: run_phase(pick(200, 1500), 90, 200, 20, 20, 40, 80);
        6: reset_pulse();
        default: run_phase(pick(200, 1500), pick(20, 100), pick(BUILD_MIN, 100), pick(5, 100), pick(5, 100),
                           pick(0, 100), pick(0, 100));
      endcase
    end
    if (break_mode == "stall") begin
      stop_port = 1'b1;
      run_phase(STALL_LIMIT + 500, 100, 10, 80, 80, 30, 50);
      stop_port = 1'b0;
    end

    // wind down, then every result must have been written and taken
    accept_percent = 0;
    take_percent   = 100;
    ready_percent  = 100;
    repeat (400) @(negedge clk);
    for (int r = 0; r < READERS; r++)
      if (waiting[r] || drive_state[r] != READER_IDLE)
        fail("stall", $sformatf("reader %0d still holds its result at the end", r));

    $display("%0d headers (%0d status, %0d with 1,452 record bytes, %0d with priority), %0d words",
             headers, status_headers, largest_headers, urgent_headers, words);
    $display("%0d cycles with results of both classes waiting, %0d ordinary starts among them, %0d job accepts during a write, %0d resets in traffic, %0d accepts in the first cycle after reset",
             both_classes_waiting, urgent_over_ordinary, accepts_while_writing, resets_mid_traffic, first_cycle_accepts);
    $display("%0d source IP words after a SERVER_IP change, %0d UDP port words in a cycle after a UDP_PORTS change, %0d words out of order",
             ip_changed, udp_changed, word_order_shuffled);
    $display("saturated: %0d words in %0d cycles, %0d idle cycles with a header waiting, %0.2f cycles per header",
             saturated_words, saturated_cycles, saturated_idle,
             saturated_words == 0 ? 0.0 : 8.0 * saturated_cycles / saturated_words);
    $display("longest wait for a header %0d cycles, fastest first word %0d and header written %0d cycles after its result",
             worst_wait, fastest_offer, fastest_header);
    $display("%0d cut results (%0d with priority), %0d headers started while a cut result waited to be taken",
             cut_results, cut_urgent_results, starts_past_cut);

    // coverage
    if (break_mode == "coverage")
      status_headers = 0;
    if (headers < cycles_total / 40)
      fail("coverage", $sformatf("only %0d headers", headers));
    if (status_headers < 20 || largest_headers < 20 || urgent_headers < 20 || headers - urgent_headers < 20)
      fail("coverage", "too few status, largest or priority headers");
    for (int i = 0; i < 5; i++)
      if (reason_seen[i] == 0)
        fail("coverage", $sformatf("reason %0d never written", i));
    for (int p = 0; p < CLIENT_PORTS; p++)
      if (port_seen[p] == 0)
        fail("coverage", $sformatf("port %0d never written", p + 1));
    for (int s = 0; s < SLOTS; s++)
      if (slot_seen[s] == 0)
        fail("coverage", $sformatf("slot %0d never written", s));
    if (~toggled_high != '0 || ~toggled_low != '0)
      fail("coverage", $sformatf("field bits not toggled: high %h low %h", ~toggled_high, ~toggled_low));
    if (ip_changed < 5 || udp_changed < 5)
      fail("coverage", "too few configuration changes under a header");
    if (accepts_while_writing < 20 || both_classes_waiting < 100)
      fail("coverage", "too few accepts during writes or results of both classes waiting");
    if (resets_mid_traffic < 1 || first_cycle_accepts < 2)
      fail("coverage", "no reset in traffic or no accept in the first cycle after reset");
    if (saturated_cycles < 500)
      fail("coverage", "too few saturated cycles");
    if (cut_results < 20 || cut_urgent_results < 5 || starts_past_cut < 1)
      fail("coverage", "too few cut results, cut results with priority or headers started past one");

    for (int i = 0; i < CHECKS; i++)
      if (check_errors[i] > 0)
        $display("%s: %0d errors", check_names[i], check_errors[i]);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
