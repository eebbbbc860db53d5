  // background reads of written words on both banks
  logic [READERS*2-1:0] rd_ready_seen;
  always @(posedge clk)
    rd_ready_seen <= rd_ready;

  bit traffic_stop;
  longint traffic_words;

  task automatic reader_traffic(input int reader, input int first_percent);
    int tag;
    tag = 128;
    while (!traffic_stop) begin
      @(negedge clk);
      for (int b = 0; b < 2; b++)
        if (!rd_valid[(reader) * 2 + (b)] || rd_ready_seen[(reader) * 2 + (b)]) begin
          rd_valid[(reader) * 2 + (b)] = traffic_words > 4;
          rd_addr[((reader) * 2 + (b)) * WADDR_W +: WADDR_W] = WADDR_W'(($urandom % (traffic_words / 2)) * 2 + b);
          rd_tag[((reader) * 2 + (b)) * TAG_W +: TAG_W] = TAG_W'(tag);
          tag = (tag == 255) ? 128 : tag + 1;
        end
      if (first_percent > 0)
        rd_first[reader] = ($urandom % 100) < first_percent;
    end
    @(negedge clk);
    rd_valid[reader * 2 +: 2] = '0;
    rd_first[reader] = 1'b0;
  endtask

  // Arbitration rules on the registered requests, checked every cycle while
  // the monitor is on. A continuation read that waits W cycles in its entry
  // sees at most seven round-robin grants to other readers, and
  // W <= 24 + 2 (S + F), with S the cycles without room in the command stage
  // and F the grants to first-frame readers during the wait.
  bit     arbiter_monitor;
  longint first_since [READERS];
  int     wait_cycles [READERS][2];
  int     wait_stalls [READERS][2];
  int     wait_firsts [READERS][2];
  int     passed [READERS][2];
  int     max_wait;
  int     max_wait_clear;
  int     wait_violations;
  longint cycle_count;
  longint grants [2];

  initial
    for (int i = 0; i < READERS; i++) begin
      first_since[i] = 0;
      for (int b = 0; b < 2; b++) begin
        passed[i][b] = 0;
        wait_cycles[i][b] = 0;
        wait_stalls[i][b] = 0;
        wait_firsts[i][b] = 0;
      end
    end

  initial
    if ($test$plusargs("break=pointer-stuck")) begin
      wait (rst_n);
      force u_dut.u_store.pointer = '0;
    end

  // flat copies of the arbiter's state, indexed as reader * 2 + bank and bank * READERS + reader
  wire [READERS*2-1:0] mon_entry_valid = u_dut.u_store.entry_valid;
  wire [READERS-1:0]   mon_entry_first = u_dut.u_store.entry_first;
  wire [2*READERS-1:0] mon_reader_grant = u_dut.u_store.reader_grant;
  wire [1:0]           mon_logger_grant = u_dut.u_store.logger_grant;
  wire [1:0]           mon_logger_request = u_dut.u_store.logger_request;
  wire [1:0]           mon_space = u_dut.u_store.stage_space;

  always @(posedge clk) begin
    cycle_count++;
    for (int i = 0; i < READERS; i++)
      if (!mon_entry_first[i])
        first_since[i] = 0;
      else if (first_since[i] == 0)
        first_since[i] = cycle_count * 16 + i;
    if (arbiter_monitor)
      for (int b = 0; b < 2; b++) begin
        bit space;
        bit logger_wants;
        bit reader_wants;
        int granted;
        int first_wanted;
        int winner;
        space = mon_space[b];
        logger_wants = mon_logger_request[b];
        granted = 0;
        winner = -1;
        first_wanted = 0;
        reader_wants = 0;
        for (int i = 0; i < READERS; i++) begin
          if (mon_reader_grant[(b) * READERS + (i)]) begin
            granted++;
            winner = i;
          end
          if (mon_entry_valid[(i) * 2 + (b)] && mon_entry_first[i])
            first_wanted++;
          if (mon_entry_valid[(i) * 2 + (b)])
            reader_wants = 1;
        end
        if (mon_logger_grant[b] || granted > 0)
          grants[b]++;
        if (space && logger_wants)
          check((mon_logger_grant[b] && granted == 0) != broken("logger-first"),
                $sformatf("logger not first on bank %0d", b));
        else if (space && reader_wants)
          check(granted == 1, $sformatf("bank %0d granted %0d readers", b, granted));
        else
          check(granted == 0 && !mon_logger_grant[b], $sformatf("bank %0d granted without room or request", b));
        if (first_wanted > 0 && winner >= 0) begin
          check(mon_entry_first[winner], $sformatf("bank %0d granted reader %0d ahead of a first frame", b, winner));
          for (int i = 0; i < READERS; i++)
            if (mon_entry_valid[(i) * 2 + (b)] && mon_entry_first[i] && mon_entry_first[winner])
              check((first_since[i] >= first_since[winner]) != (broken("age") && i != winner),
                    $sformatf("bank %0d first frames out of age order", b));
        end
        for (int i = 0; i < READERS; i++) begin
          if (mon_entry_valid[(i) * 2 + (b)] && !mon_reader_grant[(b) * READERS + (i)] && !mon_entry_first[i]) begin
            wait_cycles[i][b]++;
            if (!space)
              wait_stalls[i][b]++;
            if (winner >= 0 && mon_entry_first[winner])
              wait_firsts[i][b]++;
            if (winner >= 0 && !mon_entry_first[winner])
              passed[i][b]++;
          end else begin
            wait_cycles[i][b] = 0;
            wait_stalls[i][b] = 0;
            wait_firsts[i][b] = 0;
            passed[i][b] = 0;
          end
          if (wait_cycles[i][b] > max_wait)
            max_wait = wait_cycles[i][b];
          if (wait_stalls[i][b] == 0 && wait_firsts[i][b] == 0 && wait_cycles[i][b] > max_wait_clear)
            max_wait_clear = wait_cycles[i][b];
          check(passed[i][b] <= (broken("round-robin") ? 6 : 7), $sformatf("reader %0d passed over %0d times on bank %0d", i, passed[i][b], b));
          if (wait_cycles[i][b] > 24 + 2 * (wait_stalls[i][b] + wait_firsts[i][b]))
            wait_violations++;
          check(wait_cycles[i][b] <= 24 + 2 * (wait_stalls[i][b] + wait_firsts[i][b]),
                $sformatf("reader %0d waited %0d cycles on bank %0d (%0d without room, %0d first-frame grants)", i,
                          wait_cycles[i][b], b, wait_stalls[i][b], wait_firsts[i][b]));
        end
      end
  end

  // Lookup arbiter rules on the registered entries, checked every cycle while
  // the monitor is on: one grant when a request is eligible, priority entries
  // ahead of the others, at most seven grants to others of the same class while
  // an entry waits, and five cycles from the take to the response without contention.
  bit     lookup_monitor;
  bit     lookup_priority_taken [READERS];
  longint lookup_taken_at [READERS];
  int     lookup_passed [READERS];
  int     lookup_latency_min;
  int     lookup_latency_max;
  int     lookup_waits;
  longint lookup_grants;
  longint lookup_cycles;

  initial
    if ($test$plusargs("break=lookup-priority")) begin
      wait (rst_n);
      force u_dut.u_index.entry_priority = '0;
    end

  initial
    if ($test$plusargs("break=lookup-pointer")) begin
      wait (rst_n);
      force u_dut.u_index.pointer = '0;
    end

  wire [READERS-1:0] mon_lookup_request = u_dut.u_index.request;
  wire [READERS-1:0] mon_lookup_grant = u_dut.u_index.grant;

  always @(posedge clk)
    if (lookup_monitor) begin
      int granted;
      int winner;
      bit priority_wanted;
      lookup_cycles++;
      granted = 0;
      winner = -1;
      priority_wanted = 0;
      for (int i = 0; i < READERS; i++) begin
        if (mon_lookup_grant[i]) begin
          granted++;
          winner = i;
        end
        if (mon_lookup_request[i] && lookup_priority_taken[i])
          priority_wanted = 1;
      end
      if (granted > 0)
        lookup_grants++;
      check(granted == int'(mon_lookup_request != '0), $sformatf("lookup arbiter granted %0d entries", granted));
      if (priority_wanted && winner >= 0)
        check(lookup_priority_taken[winner], $sformatf("lookup of reader %0d granted ahead of a priority lookup", winner));
      for (int i = 0; i < READERS; i++) begin
        if (!mon_lookup_request[i] || mon_lookup_grant[i] || (winner >= 0 && lookup_priority_taken[winner] && !lookup_priority_taken[i]))
          lookup_passed[i] = 0;
        else if (winner >= 0)
          lookup_passed[i]++;
        check(lookup_passed[i] <= 7, $sformatf("lookup of reader %0d passed over %0d times", i, lookup_passed[i]));
      end
      for (int i = 0; i < READERS; i++) begin
        if (ix_resp_valid[i]) begin
          int latency;
          latency = int'(cycle_count - lookup_taken_at[i]);
          if (latency < lookup_latency_min)
            lookup_latency_min = latency;
          if (latency > lookup_latency_max)
            lookup_latency_max = latency;
          if (latency > 5)
            lookup_waits++;
        end
        if (ix_req_valid[i] && ix_req_ready[i]) begin
          lookup_taken_at[i] = cycle_count;
          lookup_priority_taken[i] = ix_req_priority[i];
        end
      end
    end

  // dispatch lookups and post-read checks of eight readers at once, some with priority
  task automatic lookup_traffic(input int reader, input int count, input longint first, input longint last);
    for (int k = 0; k < count; k++) begin
      longint seq;
      seq = first + longint'($urandom % 64'(last - first + 40)) - 20;
      ix_req_priority[reader] = ($urandom % 100) < 30;
      if ($urandom % 4 == 0 && rec_exists(seq) && seq <= m_newest)
        check_bytes(reader, rec_addr_of[seq_index(seq)], rec_len_of[seq_index(seq)] + 2, "lookups-check");
      else
        check_lookup(reader, seq, 2, "lookups");
      repeat ($urandom % 3)
        @(negedge clk);
    end
    ix_req_priority[reader] = 1'b0;
  endtask

  task automatic test_lookups();
    avail_e status;
    longint addr;
    int run;
    for (longint s = 100; s < 400; s++)
      log_record(s, 8 + int'(s % 200));
    wait_logged();
    lookup_latency_min = 1000;
    lookup_latency_max = 0;
    lookup_waits = 0;
    lookup_grants = 0;
    lookup_cycles = 0;
    for (int i = 0; i < READERS; i++)
      lookup_passed[i] = 0;
    lookup_monitor = 1;
    lookup(3, 200, 2, status, addr, run);
    repeat (2) @(posedge clk);
    check(lookup_latency_min == 5 && lookup_latency_max == 5,
          $sformatf("lookup alone answered in %0d cycles, expected 5", lookup_latency_max));
    fork
      lookup_traffic(0, 300, 100, 400);
      lookup_traffic(1, 300, 100, 400);
      lookup_traffic(2, 300, 100, 400);
      lookup_traffic(3, 300, 100, 400);
      lookup_traffic(4, 300, 100, 400);
      lookup_traffic(5, 300, 100, 400);
      lookup_traffic(6, 300, 100, 400);
      lookup_traffic(7, 300, 100, 400);
    join
    lookup_monitor = 0;
    $display("lookups: %0d grants in %0d cycles, take to response %0d to %0d cycles, %0d answers later than 5",
             lookup_grants, lookup_cycles, lookup_latency_min, lookup_latency_max, lookup_waits);
    check(lookup_waits > 0, "no lookup met contention");
  endtask

  // the newest sequence number at 2^64 - 1, after which every packet is a duplicate
  task automatic test_seq_wrap();
    longint top;
    avail_e status;
    longint addr;
    int run;
    top = -1;
    feed_frame(top - 2, 20, 1'b1, 1'b0);
    feed_frame(top - 1, 21, 1'b1, 1'b0);
    feed_frame(top, 22, 1'b1, 1'b0);
    feed_frame(0, 23, 1'b1, 1'b0);
    feed_frame(1, 24, 1'b1, 1'b0);
    feed_frame(top, 25, 1'b1, 1'b0);
    feed_frame(top - 9, 26, 1'b1, 1'b0);
    m_published = 3;
    wait_logged();
    repeat (200) @(posedge clk);
    check(newest_seq == '1, $sformatf("newest %0h after the wrap", newest_seq));
    check(counters[2 * 32 +: 32] == 32'd4, $sformatf("duplicate count %0d, expected 4", counters[2 * 32 +: 32]));
    check(counters[1 * 32 +: 32] == 32'd0, $sformatf("gap count %0d, expected 0", counters[1 * 32 +: 32]));
    lookup(0, top, 24, status, addr, run);
    check(status == AVAIL_OK && addr == 22 + 23, $sformatf("seq 2^64 - 1 reads %s at %0h", status.name(), addr));
    lookup(1, 0, 2, status, addr, run);
    check(status == AVAIL_MISSING, $sformatf("seq 0 reads %s", status.name()));
  endtask

  // records of every alignment and length class
  task automatic test_align();
    longint seq;
    int long_lengths [4] = '{1449, 1450, 9, 1443};
    seq = 1000;
    for (int length = 8; length <= 40; length++) begin
      log_record(seq, length);
      seq++;
    end
    foreach (long_lengths[i]) begin
      log_record(seq, long_lengths[i]);
      seq++;
    end
    wait_logged();
    for (longint s = 1000; s < seq; s++) begin
      check_lookup(s % READERS, s, rec_len_of[seq_index(s)] + 2, "align-lookup");
      check_record(s % READERS, s, "align");
    end
  endtask

  task automatic test_gap();
    int gaps;
    for (longint s = 1; s <= 5; s++)
      log_record(s, 20);
    log_record(10, 20);
    log_record(11, 20);
    wait_logged();
    gaps = broken("gap") ? 2 : 1;
    check(counters[1 * 32 +: 32] == 32'(gaps), $sformatf("gap count %0d", counters[1 * 32 +: 32]));
    for (longint s = 5; s <= 12; s++)
      check_lookup(0, s, 22, "gap-lookup");
    check_record(1, 10, "gap-record");
    log_record(100000, 30);
    wait_logged();
    for (longint s = 1; s <= 12; s++)
      check_lookup(2, s, 22, "gap-far");
    check_lookup(2, 100000 - 16384, 22, "gap-edge");
    check_lookup(2, 100000 - 16383, 22, "gap-edge");
    check_lookup(2, 100000, 32, "gap-edge");
    check_record(3, 100000, "gap-record");
  endtask

  task automatic test_duplicate();
    int drops;
    for (longint s = 1; s <= 5; s++)
      log_record(s, 16 + int'(s));
    log_record(3, 40);
    log_record(5, 40);
    log_record(6, 19);
    wait_logged();
    drops = broken("duplicate") ? 1 : 2;
    check(counters[2 * 32 +: 32] == 32'(drops), $sformatf("duplicate count %0d", counters[2 * 32 +: 32]));
    check(newest_seq == 64'd6, "newest after duplicates");
    for (longint s = 1; s <= 6; s++) begin
      check_lookup(0, s, rec_len_of[seq_index(s)] + 2, "duplicate-lookup");
      check_record(0, s, "duplicate-record");
    end
  endtask

  task automatic test_length();
    log_record(1, 8);
    log_record(2, 7);
    log_record(3, 1451);
    log_record(4, 1450);
    wait_logged();
    check(counters[3 * 32 +: 32] == 32'd1, $sformatf("short count %0d", counters[3 * 32 +: 32]));
    check(counters[4 * 32 +: 32] == 32'(broken("length") ? 0 : 1), $sformatf("long count %0d", counters[4 * 32 +: 32]));
    cfg.max_feed_payload = LEN_W'(100);
    log_record(5, 101);
    log_record(6, 100);
    log_record(7, 2000);
    wait_logged();
    check(counters[4 * 32 +: 32] == 32'd3, $sformatf("long count %0d", counters[4 * 32 +: 32]));
    for (longint s = 1; s <= 8; s++)
      check_lookup(1, s, 10, "length-lookup");
    check_record(2, 4, "length-record");
    check_record(2, 6, "length-record");
    cfg.max_feed_payload = LEN_W'(1450);
  endtask

  task automatic test_fcs();
    logic [31:0] writes;
    longint frontier;
    log_record(1, 30);
    log_record(2, 31);
    wait_logged();
    writes = counters[15 * 32 +: 32];
    frontier = longint'(u_dut.frontier);
    feed_frame(3, 200, broken("fcs"), 1'b0);
    repeat (100) @(posedge clk);
    check(counters[5 * 32 +: 32] == 32'(broken("fcs") ? 0 : 1), $sformatf("bad frame count %0d", counters[5 * 32 +: 32]));
    check(counters[15 * 32 +: 32] == writes, $sformatf("bad frame wrote %0d words", counters[15 * 32 +: 32] - writes));
    check(longint'(u_dut.frontier) == frontier, "bad frame moved the frontier");
    check(newest_seq == 64'd2, "bad frame published");
    check_lookup(0, 3, 10, "fcs-lookup");
    log_record(3, 33);
    wait_logged();
    check_lookup(0, 3, 35, "fcs-lookup");
    check_record(0, 3, "fcs-record");
    check_record(0, 2, "fcs-record");
  endtask

  task automatic test_window();
    longint last;
    last = 16400;
    for (longint s = 1; s <= last; s++)
      log_record(s, 8);
    wait_logged();
    foreach (ix_req_priority[i])
      ix_req_priority[i] = 1'b0;
    for (longint s = 1; s <= 20; s++)
      check_lookup(int'(s % READERS), s, 10, "window-old");
    for (longint s = last - 16386; s <= last - 16380; s++)
      check_lookup(int'(s % READERS), s, 10, "window");
    check_lookup(1, last, 10, "window");
    check_lookup(1, last + 1, 10, "window");
    check_lookup(1, last + 1000000, 10, "window");
    check_record(2, last - 16383, "window-record");
    log_record(200000, 8);
    wait_logged();
    check_lookup(3, 5, 10, "window-saturated");
    check_lookup(3, 200000 - 16384 - 65535, 10, "window-saturated");
    check_lookup(3, 200000 - 16384 - 65534, 10, "window-saturated");
    check_lookup(3, last, 10, "window-gap");
  endtask

  // small records until the history wraps, then large records over them
  task automatic test_wrap();
    longint seq;
    longint first_small;
    int partial_cases;
    seq = 1;
    first_small = seq;
    while (m_head < HISTORY + 20000) begin
      log_record(seq, 102 + int'(seq % 8));
      seq++;
    end
    wait_logged();
    check_lookup(0, seq - 1, 104, "wrap-small");
    check_record(0, seq - 1, "wrap-small");
    check_lookup(0, seq - 16384, 104, "wrap-small");

    // move the frontier to one byte into the word of a small record that starts at offset 2
    partial_cases = 0;
    for (int round = 0; round < 6; round++) begin
      longint target;
      longint victim;
      longint word_end;
      victim = -1;
      for (longint s = seq - 16383; s < seq; s++)
        if (rec_exists(s) && rec_addr_of[seq_index(s)] % 8 == 2 && rec_addr_of[seq_index(s)] + HISTORY > m_head + 3000) begin
          victim = s;
          break;
        end
      if (victim < 0)
        break;
      target = (rec_addr_of[seq_index(victim)] + HISTORY) / 8 * 8 + 1;
      while (target - m_head - 2 > 1450 + 10) begin
        log_record(seq, 1450);
        seq++;
      end
      if (target - m_head - 2 > 1450) begin
        log_record(seq, 700);
        seq++;
      end
      log_record(seq, int'(target - m_head - 2));
      seq++;
      wait_logged();
      word_end = longint'(u_dut.frontier);
      check(word_end == (rec_addr_of[seq_index(victim)] + HISTORY) / 8 * 8 + 8, "wrap frontier placement");
      begin
        avail_e status;
        avail_e expected;
        longint addr;
        int run;
        lookup_any(1, 1'b1, rec_addr_of[seq_index(victim)], 10, status, addr, run);
        expected = broken("partial") ? AVAIL_OK : AVAIL_MISSING;
        check(status == expected, $sformatf("partial word: record %0d at %0h reads %s", victim, rec_addr_of[seq_index(victim)], status.name()));
        partial_cases++;
      end
      check_lookup(1, victim, 10, "wrap-victim");
      check_lookup(1, victim + 1, rec_len_of[seq_index(victim + 1)] + 2, "wrap-next");
      check_lookup(1, victim - 1, rec_len_of[seq_index(victim - 1)] + 2, "wrap-previous");
      check_bytes(3, rec_addr_of[seq_index(victim + 1)], rec_len_of[seq_index(victim + 1)] + 2, "wrap-next-bytes");
      check_bytes(3, rec_addr_of[seq_index(victim - 1)], rec_len_of[seq_index(victim - 1)] + 2, "wrap-previous-bytes");
      if (model_bytes(rec_addr_of[seq_index(victim + 1)], rec_len_of[seq_index(victim + 1)] + 2) == AVAIL_OK)
        check_record(2, victim + 1, "wrap-next-record");
      check_record(2, seq - 1, "wrap-large");
    end
    $display("wrap: %0d partial word cases", partial_cases);
    check(partial_cases > 0, "no partial word case was reached");

    // either side of the dispatch guard, 65,536 bytes short of overwriting
    begin
      longint boundary;
      boundary = -1;
      for (longint s = seq - 16383; s < seq; s++)
        if (rec_exists(s) && modular(m_frontier() - rec_addr_of[seq_index(s)]) <= HISTORY - GUARD) begin
          boundary = s;
          break;
        end
      check(boundary > seq - 16383 && rec_exists(boundary - 1), "no record found at the guard boundary");
      if (boundary > seq - 16383 && rec_exists(boundary - 1)) begin
        $display("wrap: guard boundary at record %0d, %0d bytes behind the frontier", boundary,
                 modular(m_frontier() - rec_addr_of[seq_index(boundary)]));
        check_lookup(4, boundary, 0, "guard");
        check_lookup(4, boundary - 1, 0, "guard");
        check_bytes(5, rec_addr_of[seq_index(boundary)], rec_len_of[seq_index(boundary)] + 2, "guard-bytes");
        check_bytes(5, rec_addr_of[seq_index(boundary - 1)], rec_len_of[seq_index(boundary - 1)] + 2, "guard-bytes");
        check_record(6, boundary - 1, "guard-record");
      end
    end

    // requests across the window
    for (longint s = seq - 16390; s < seq; s += 97)
      check_lookup(int'(s % READERS), s, (rec_exists(s) ? rec_len_of[seq_index(s)] : 8) + 2, "wrap-window");

    // after a lap every word has been written, also the oldest ones just past the frontier
    read_planted(longint'(u_dut.frontier) / 8, 1'b0, 1'b1);
    read_planted(longint'(u_dut.frontier) / 8 + 9, 1'b1, 1'b1);
  endtask

  // index clear after a core reset, with entries left in every part
  task automatic test_clear();
    int cycles;
    int stalls_before;
    bit feed_done;
    for (int k = 0; k < 16; k++)
      log_record(1 + 1025 * k, 20);
    wait_logged();
    reset_core();
    feed_line_rate = 1;
    stalls_before = feed_stalls;
    feed_done = 0;
    cycles = 0;
    fork
      begin
        for (longint s = 16000; s < 16004; s++)
          log_record(s, 1450);
        feed_done = 1;
      end
      begin
        avail_e status;
        longint addr;
        int run;
        repeat (200) @(posedge clk);
        lookup(2, 16000, 0, status, addr, run);
        check(status == AVAIL_NOT_YET, $sformatf("lookup during the clear reads %s", status.name()));
      end
      begin
        while (!u_dut.u_index.index_ready) begin
          @(negedge clk);
          cycles++;
        end
      end
    join
    feed_line_rate = 0;
    $display("clear: %0d cycles, feed stalls %0d", cycles, feed_stalls - stalls_before);
    check(cycles <= (broken("clear-time") ? 512 : 1024), $sformatf("index clear took %0d cycles", cycles));
    check(feed_stalls == stalls_before, $sformatf("feed stalled %0d cycles during the clear", feed_stalls - stalls_before));
    wait_logged();
    for (int k = 0; k < 16; k++)
      check_lookup(k % READERS, 1 + 1025 * k, 0, "clear-stale");
    for (longint s = 16000; s < 16004; s++) begin
      check_lookup(0, s, rec_len_of[seq_index(s)] + 2, "clear-lookup");
      check_record(1, s, "clear-record");
    end
  endtask

  // post-read checks by address: only the bytes are tested
  task automatic test_check();
    longint first_address;
    for (longint s = 1; s <= 40; s++)
      log_record(s, 90 + int'(s));
    wait_logged();
    for (longint s = 1; s <= 40; s++) begin
      check_bytes(int'(s % READERS), rec_addr_of[seq_index(s)], rec_len_of[seq_index(s)] + 2, "check");
      check_bytes(int'(s % READERS), rec_addr_of[seq_index(s)], 0, "check");
    end
    check_bytes(1, m_head, 1, "check-unwritten");
    check_bytes(1, m_frontier(), 0, "check-unwritten");
    first_address = rec_addr_of[seq_index(1)];

    // the slot of seq 1 is reused and its old entry is gone, but its bytes are intact
    log_record(16385, 200);
    wait_logged();
    check_lookup(2, 1, 0, "check-window");
    check_lookup(2, 16385, 0, "check-window");
    check_bytes(3, first_address, rec_len_of[seq_index(1)] + 2, "check-reused");
    check_bytes(3, rec_addr_of[seq_index(16385)], rec_len_of[seq_index(16385)] + 2, "check");
  endtask

  // eight readers on both banks with the feed at line rate
  task automatic test_saturate();
    longint seq;
    int stalls_before;
    for (seq = 1; seq <= 60; seq++)
      log_record(seq, 1450);
    wait_logged();
    traffic_words = m_head / 8;
    traffic_stop = 0;
    arbiter_monitor = 1;
    max_wait = 0;
    max_wait_clear = 0;
    wait_violations = 0;
    grants[0] = 0;
    grants[1] = 0;
    feed_line_rate = 1;
    stalls_before = feed_stalls;
    fork
      reader_traffic(0, 0);
      reader_traffic(1, 0);
      reader_traffic(2, 30);
      reader_traffic(3, 0);
      reader_traffic(4, 0);
      reader_traffic(5, 30);
      reader_traffic(6, 0);
      reader_traffic(7, 0);
      begin
        longint start;
        start = cycle_count;
        for (int k = 0; k < 40; k++) begin
          log_record(seq, 1450);
          seq++;
        end
        traffic_stop = 1;
        $display("saturate: %0d cycles, grants %0d and %0d, longest wait %0d (%0d without stalls or first frames), %0d cycles over the wait bound, feed stalls %0d",
                 cycle_count - start, grants[0], grants[1], max_wait, max_wait_clear, wait_violations, feed_stalls - stalls_before);
        check(grants[0] + grants[1] >= 2 * (cycle_count - start) * 95 / 100, "banks not saturated");
      end
    join
    arbiter_monitor = 0;
    feed_line_rate = 0;
    repeat (100) @(posedge clk);
    check(reads_open == 0, $sformatf("%0d reads without a response", reads_open));
    check(feed_stalls == stalls_before, $sformatf("feed stalled %0d cycles at line rate", feed_stalls - stalls_before));
    wait_logged();
    for (longint s = 55; s < seq; s += 7) begin
      check_lookup(0, s, 1452, "saturate-lookup");
      check_record(1, s, "saturate-record");
    end
  endtask

  // One reader reads consecutive words on both banks as fast as rd_ready
  // allows, and the rate is taken from its first take to its last.
  task automatic reader_stream(input int reader, input longint base, input int words, output real rate);
    int  issued [2];
    int  taken;
    bit  will_take [2];
    longint first_take;
    longint last_take;
    int  tag;
    issued = '{0, 0};
    will_take = '{0, 0};
    taken = 0;
    tag = 0;
    first_take = -1;
    last_take = 0;
    while (taken < words) begin
      @(negedge clk);
      for (int b = 0; b < 2; b++) begin
        if (will_take[b]) begin
          taken++;
          if (first_take < 0)
            first_take = cycle_count;
          last_take = cycle_count;
          rd_valid[(reader) * 2 + (b)] = 1'b0;
        end
        if (!rd_valid[(reader) * 2 + (b)] && issued[b] < words / 2) begin
          longint word;
          word = (base + 2 * longint'(issued[b]) + b) % (HISTORY / 8);
          response_seen[reader][tag] = 1'b0;
          rd_valid[(reader) * 2 + (b)] = 1'b1;
          rd_addr[((reader) * 2 + (b)) * WADDR_W +: WADDR_W] = WADDR_W'(word);
          rd_tag[((reader) * 2 + (b)) * TAG_W +: TAG_W] = TAG_W'(tag);
          tag = (tag + 1) % 128;
          issued[b]++;
        end
        will_take[b] = rd_valid[(reader) * 2 + (b)] && rd_ready[(reader) * 2 + (b)];
      end
    end
    rate = real'(words - 1) / real'(last_take - first_take + 1);
  endtask

  // A reader presents a read per bank in every cycle and reads two words per
  // cycle alone. With first-frame priority, seven continuation readers and the
  // feed at line rate it keeps what the logger leaves.
  task automatic test_stream();
    longint seq;
    real alone;
    real busy;
    for (seq = 1; seq <= 60; seq++)
      log_record(seq, 1450);
    wait_logged();
    reader_stream(0, 16, 4000, alone);
    repeat (50) @(posedge clk);
    check(reads_open == 0, $sformatf("%0d reads without a response", reads_open));

    traffic_words = m_head / 8;
    traffic_stop = 0;
    arbiter_monitor = 1;
    max_wait = 0;
    max_wait_clear = 0;
    wait_violations = 0;
    feed_line_rate = 1;
    fork
      reader_traffic(1, 0);
      reader_traffic(2, 0);
      reader_traffic(3, 0);
      reader_traffic(4, 0);
      reader_traffic(5, 0);
      reader_traffic(6, 0);
      reader_traffic(7, 0);
      begin
        for (int k = 0; k < 40 && !traffic_stop; k++) begin
          log_record(seq, 1450);
          seq++;
        end
      end
      begin
        repeat (300) @(posedge clk);
        rd_first[0] = 1'b1;
        reader_stream(0, 1000, 8000, busy);
        rd_first[0] = 1'b0;
        traffic_stop = 1;
      end
    join
    arbiter_monitor = 0;
    feed_line_rate = 0;
    repeat (100) @(posedge clk);
    $display("stream: %.3f words per cycle alone, %.3f with first-frame priority beside seven readers and the feed",
             alone, busy);
    check(alone >= 1.95, $sformatf("one reader alone read %.3f words per cycle", alone));
    check(busy >= 1.65, $sformatf("a first-frame reader read %.3f words per cycle", busy));
    check(reads_open == 0, $sformatf("%0d reads without a response", reads_open));
    wait_logged();
  endtask

  // single and double bit errors on reads
  task automatic test_ecc();
    logic [63:0] data;
    bit error;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    log_record(1, 500);
    wait_logged();
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      longint word;
      word = bit_index % 60;
      corrected = counters[8 * 32 +: 32];
      @(negedge clk);
      inject_mask[(word % 2) * ECC_W +: ECC_W] = '0;
      inject_mask[(word % 2) * ECC_W + (bit_index)] = 1'b1;
      if (broken("ecc") && bit_index == 40)
        inject_mask[(word % 2) * ECC_W + (bit_index + 1)] = 1'b1;
      inject_armed[word % 2] = 1'b1;
      read_word(0, word, data, error);
      check(error === 1'b0 && data === shadow[word], $sformatf("single error in bit %0d not corrected", bit_index));
      repeat (2) @(posedge clk);
      check(counters[8 * 32 +: 32] == corrected + 1, $sformatf("single error in bit %0d not counted", bit_index));
    end
    for (int bit_index = 0; bit_index < 71; bit_index += 5) begin
      longint word;
      word = bit_index % 60;
      uncorrectable = counters[9 * 32 +: 32];
      @(negedge clk);
      inject_mask[(word % 2) * ECC_W +: ECC_W] = '0;
      inject_mask[(word % 2) * ECC_W + (bit_index)] = 1'b1;
      inject_mask[(word % 2) * ECC_W + (71 - bit_index / 3)] = 1'b1;
      inject_armed[word % 2] = 1'b1;
      read_word(0, word, data, error);
      check(error, $sformatf("double error in bits %0d and %0d not flagged", bit_index, 71 - bit_index / 3));
      repeat (2) @(posedge clk);
      check(counters[9 * 32 +: 32] == uncorrectable + 1, "double error not counted");
    end
    read_word(0, 3, data, error);
    check(error === 1'b0 && data === shadow[3], "clean read after errors");
  endtask

  // core reset in mid-traffic, then an access in the first cycle after it
  task automatic test_reset_core();
    longint seq;
    bit quiet;
    bit feed_done;
    logic [63:0] data;
    bit error;
    for (seq = 1; seq <= 20; seq++)
      log_record(seq, 300);
    wait_logged();
    traffic_words = m_head / 8;
    traffic_stop = 0;
    feed_done = 0;
    fork
      reader_traffic(0, 0);
      reader_traffic(3, 20);
      begin
        for (int k = 0; k < 3; k++) begin
          log_record(seq, 1000);
          seq++;
        end
        feed_done = 1;
      end
    join_none
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    feed_abort = 1;
    traffic_stop = 1;
    quiet = 1;
    repeat (4) begin
      @(posedge clk);
      if (feed_ready || ix_req_ready != '0 || rd_ready != '0)
        quiet = 0;
    end
    check(quiet, "a port accepted a transfer in reset");
    wait (feed_done);
    repeat (4) @(posedge clk);
    feed_abort = 0;
    rd_valid = '0;
    rd_first = '0;
    feed_valid = 1'b0;
    ix_req_valid = '0;
    reads_open = 0;
    m_newest = 0;
    m_logged = 0;
    m_head = 0;
    m_published = 0;
    m_floor_valid = 0;
    clear_records();
    check(counters == '0 && !logged_any, "state after core reset");

    // first cycle after reset: a feed word, a lookup and a read are all presented in it
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    fork
      log_record(500, broken("reset") ? 7 : 40);
      begin
        avail_e status;
        longint addr;
        int run;
        lookup(5, 500, 10, status, addr, run);
        check(status == (broken("first-lookup") ? AVAIL_OK : AVAIL_NOT_YET), "lookup in the first cycle after reset");
      end
      begin
        read_word(4, 7, data, error);
        check(error === 1'b0 && data === shadow[7], "read in the first cycle after reset");
      end
    join
    wait_index_clear();
    wait_logged();
    check_lookup(0, 500, 42, "reset-lookup");
    check_record(0, 500, "reset-record");
  endtask

  // records dropped at sram resets
  longint aborted_seq = -1;
  longint aborted_start;
  longint frontier_at_down;
  longint frontier_at_up;
  int     aborts = 0;
  always @(posedge clk)
    if (u_dut.u_store.count_down)
      frontier_at_down = longint'(u_dut.frontier);
  always @(posedge clk)
    if (u_dut.u_logger.abort) begin
      aborted_seq = longint'(u_dut.u_logger.record_seq);
      aborted_start = longint'(u_dut.u_logger.record_start);
      aborts++;
    end

`ifndef FPGA_BANKS
  // Sram resets in a row, each a few megabytes of logging after the last and so
  // less than a history apart, over more than the 2^25 bytes of the maddr range,
  // while two readers read. After each reset the record that ends at the dropped
  // one lies in the merged window and must read as LOST.
  task automatic test_sram_repeat();
    longint seq;
    longint logged;
    longint previous;
    longint previous_dropped;
    int resets;
    int lost_seen;
    int distance_errors;
    seq = 1;
    shim_delay = 16;
    for (int k = 0; k < 20; k++) begin
      log_record(seq, 1450);
      seq++;
    end
    wait_logged();
    traffic_words = 3000;
    traffic_stop = 0;
    logged = 0;
    resets = 0;
    lost_seen = 0;
    distance_errors = 0;
    fork
      reader_traffic(0, 0);
      reader_traffic(5, 0);
      begin
        while (logged < 35000000) begin
          fork
            for (int k = 0; k < 1400; k++) begin
              feed_frame(seq, 1450, 1'b1, 1'b0);
              seq++;
            end
            begin
              repeat (1000 * 190) @(posedge clk);
              while (!(u_dut.u_logger.state == 2 && u_dut.u_logger.chunk == 8'd2 && u_dut.u_store.writes_open != '0))
                @(posedge clk);
              @(negedge clk);
              shim_down = 1'b1;
              repeat (20) @(negedge clk);
              shim_down = 1'b0;
            end
          join
          repeat (100) @(posedge clk);
          logged += 1400 * 1452;
          resets++;
          check(u_dut.loss_active && longint'(u_dut.loss_to) == aborted_start,
                $sformatf("reset %0d: window %0h to %0h, dropped record at %0h", resets, u_dut.loss_from, u_dut.loss_to,
                          aborted_start));
          // a record between the previous window and this one lies in the merged window
          if (resets > 1) begin
            avail_e status;
            longint addr;
            int run;
            lookup(3, previous_dropped + 1, 1452, status, addr, run);
            check(status == AVAIL_LOST, $sformatf("reset %0d, %0d MB logged: record %0d after the previous dropped one reads %s",
                                                  resets, logged >> 20, previous_dropped + 1, status.name()));
          end
          previous_dropped = aborted_seq;
          previous = aborted_seq - 1;
          begin
            avail_e status;
            longint addr;
            int run;
            lookup(1, previous, 1452, status, addr, run);
            check(status == AVAIL_LOST, $sformatf("reset %0d, %0d MB logged: record %0d before the dropped one reads %s",
                                                  resets, logged >> 20, previous, status.name()));
            if (status == AVAIL_LOST)
              lost_seen++;
            lookup(2, aborted_seq + 1, 1452, status, addr, run);
            check(status == AVAIL_OK && addr == aborted_start,
                  $sformatf("reset %0d: record %0d written over the dropped one reads %s at %0h", resets, aborted_seq + 1,
                            status.name(), addr));
          end
          if (longint'(u_dut.loss_from_distance) > HISTORY + 64)
            distance_errors++;
        end
        traffic_stop = 1;
      end
    join
    $display("sram-repeat: %0d resets over %0d MB, %0d records before a dropped one read LOST", resets, logged >> 20,
             lost_seen);
    check(distance_errors == 0, $sformatf("loss window start more than a history behind after %0d resets", distance_errors));
    check(aborts == resets, $sformatf("%0d records dropped in %0d resets", aborts, resets));
  endtask
`endif

`ifdef FPGA_BANKS
  // sram domain reset with reads and writes open

  // the first cycle in which both banks are back in service must carry a granted read
  bit store_was_up = 1'b1;
  int first_cycle_grants = -1;
  always @(posedge clk) begin
    if (!store_was_up && &bank_up && rst_n) begin
      first_cycle_grants = int'(bank_cmd_valid[0] && bank_cmd_ready[0]) + int'(bank_cmd_valid[1] && bank_cmd_ready[1]);
      frontier_at_up = longint'(u_dut.frontier);
    end
    store_was_up = &bank_up;
  end

  // An sram reset early in record target, which follows the previous record
  // at once, so that the last writes of both records are still open.
  task automatic sram_reset_in_record(input longint target, input int words);
    while (!(u_dut.u_logger.state == 2 && u_dut.u_logger.record_seq == 64'(target)
             && int'(u_dut.u_logger.chunk) >= words && u_dut.u_store.writes_open != '0))
      @(posedge clk);
    @(negedge clk_sram);
    rst_sram_n = 1'b0;
    repeat (4) @(negedge clk_sram);
    rst_sram_n = 1'b1;
  endtask

  task automatic wait_feed_idle();
    repeat (20) @(posedge clk);
    while (u_dut.u_logger.desc_valid || u_dut.u_logger.state != 0 || !u_dut.store_up)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // the model drops the aborted record and places the later ones from its start,
  // or from the frontier where the logger did not rewind
  task automatic model_drop(input longint last_seq);
    longint restart;
    restart = broken("sram-rewind") ? frontier_at_up : aborted_start;
    rec_valid[seq_index(aborted_seq)] = 1'b0;
    if (slot_owner_of[int'(aborted_seq % 16384)] == aborted_seq)
      slot_valid[int'(aborted_seq % 16384)] = 1'b0;
    m_head = restart;
    for (longint s = aborted_seq + 1; s < last_seq; s++)
      if (rec_exists(s)) begin
        rec_addr_of[seq_index(s)] = m_head;
        m_head = (m_head + rec_len_of[seq_index(s)] + 2) % MADDR_MOD;
      end
    m_floor = frontier_at_up;
    m_floor_valid = 1'b1;
    m_published = int'(counters[0 * 32 +: 32]);
  endtask

  // the bytes of the record before the dropped one that share its first word
  task automatic check_shared_word(input longint previous, input string what);
    logic [63:0] data;
    bit error;
    int bad;
    longint a;
    if (aborted_start % 8 == 0)
      return;
    a = rec_addr_of[seq_index(previous)];
    read_word(7, (aborted_start / 8) % (HISTORY / 8), data, error);
    bad = int'(error);
    for (int k = 0; k < int'(aborted_start % 8); k++) begin
      longint offset;
      logic [7:0] expected;
      offset = aborted_start / 8 * 8 + k - a;
      if (offset < 0)
        continue;
      expected = (offset == 0) ? 8'(rec_len_of[seq_index(previous)] >> 8) : (offset == 1) ? 8'(rec_len_of[seq_index(previous)])
               : payload_byte(previous, int'(offset - 2));
      if (data[63 - 8 * k -: 8] !== expected)
        bad++;
    end
    check(bad == 0, $sformatf("%s: %0d bad bytes of record %0d in the word at %0h", what, bad, previous, aborted_start / 8 * 8));
  endtask

  task automatic test_sram_reset();
    longint seq;
    longint first_after;
    int lost;
    for (seq = 1; seq <= 40; seq++)
      log_record(seq, 700);
    wait_logged();
    traffic_words = m_head / 8;
    traffic_stop = 0;
    fork
      reader_traffic(0, 0);
      reader_traffic(1, 0);
      reader_traffic(6, 25);
      begin
        for (int k = 0; k < 6; k++) begin
          log_record(seq, 1400);
          seq++;
        end
        traffic_stop = 1;
      end
      begin
        while (counters[0 * 32 +: 32] < 43)
          @(posedge clk);
        repeat (5) @(posedge clk);
        check(u_dut.u_store.writes_open != '0, "no write open at the sram reset");
        check(reads_open > 0, "no read open at the sram reset");
        @(negedge clk_sram);
        rst_sram_n = 1'b0;
        repeat (4) @(negedge clk_sram);
        rst_sram_n = 1'b1;
      end
    join
    wait_feed_idle();
    repeat (200) @(posedge clk);
    check(reads_open == 0, $sformatf("%0d read tags never returned", reads_open));
    check(read_errors_seen > 0, "no read returned with an error");
    check(counters[10 * 32 +: 32] == 32'd1, "sram reset not counted");
    check(counters[12 * 32 +: 32] != 32'd0, "no write counted as lost");
    check(counters[6 * 32 +: 32] == 32'd1, $sformatf("%0d records dropped at the reset", counters[6 * 32 +: 32]));
    check(aborted_seq > 40, "no record was being logged at the reset");
    check(first_cycle_grants == (broken("sram-first") ? 0 : 2), $sformatf("%0d grants in the first cycle after the sram reset", first_cycle_grants));

    model_drop(seq);
    check(m_frontier() == longint'(u_dut.frontier), $sformatf("model frontier %0h, design %0h", m_frontier(), u_dut.frontier));
    m_loss = !broken("sram-reset");
    m_loss_from = longint'(u_dut.loss_from);
    m_loss_to = longint'(u_dut.loss_to);
    check(u_dut.loss_active, "no loss window");
    $display("sram-reset: loss window %0h to %0h, dropped record %0d at %0h, frontier %0h at the reset",
             m_loss_from, m_loss_to, aborted_seq, aborted_start, frontier_at_down);
    check(m_loss_to == aborted_start && m_loss_from < m_loss_to && frontier_at_down - m_loss_from < 8 * 40,
          "loss window does not end at the dropped record");
    check_lookup(3, aborted_seq, 0, "sram-reset-dropped");
    check_lookup(3, aborted_seq + 1, rec_len_of[seq_index(aborted_seq + 1)] + 2, "sram-reset-next");
    check_record(3, aborted_seq + 1, "sram-reset-next");
    check_shared_word(aborted_seq - 1, "sram-reset-partial");

    first_after = seq;
    for (int k = 0; k < 4; k++) begin
      log_record(seq, 900);
      seq++;
    end
    wait_logged();
    lost = 0;
    for (longint s = 30; s < seq; s++)
      if (rec_exists(s)) begin
        avail_e expected;
        expected = model_verdict(s, rec_len_of[seq_index(s)] + 2);
        check_lookup(0, s, rec_len_of[seq_index(s)] + 2, "sram-reset-lookup");
        if (expected == AVAIL_LOST)
          lost++;
        if (expected == AVAIL_OK)
          check_record(1, s, "sram-reset-record");
      end
    check(lost > 0, "no record read as lost");
    check_record(2, first_after, "sram-reset-after");
  endtask

  // the window follows the rule that it expires once the frontier is a whole history past its end
  bit     expiry_monitor = 0;
  bit     expiry_known = 0;
  bit     active_before;
  longint distance_before;
  int     expiry_seen = 0;
  always @(posedge clk) begin
    if (expiry_monitor && expiry_known && active_before && u_dut.u_store.lost_valid == '0
        && u_dut.loss_active != (distance_before < HISTORY))
      check(1'b0, $sformatf("loss window %s at %0d bytes behind the frontier",
                            u_dut.loss_active ? "kept" : "expired", distance_before));
    if (expiry_monitor && expiry_known && active_before && !u_dut.loss_active)
      expiry_seen++;
    expiry_known    = expiry_monitor;
    active_before   = u_dut.loss_active;
    distance_before = modular(longint'(u_dut.frontier) - longint'(u_dut.loss_to));
  end

  // two sram resets a few records apart, then for the expiry a whole history of logging
  task automatic test_sram_merge(input bit expiry);
    longint seq;
    longint first_from;
    longint first_to;
    longint first_dropped;
    longint window_to;
    longint target;
    for (seq = 1; seq <= 20; seq++)
      log_record(seq, 700);
    wait_logged();

    target = seq + 1;
    fork
      for (int k = 0; k < 3; k++) begin
        log_record(seq, 1400);
        seq++;
      end
      sram_reset_in_record(target, 2);
    join
    wait_feed_idle();
    model_drop(seq);
    first_from = longint'(u_dut.loss_from);
    first_to = longint'(u_dut.loss_to);
    first_dropped = aborted_seq;
    $display("sram-merge: first window %0h to %0h, dropped record %0d at %0h", first_from, first_to, aborted_seq, aborted_start);
    check(u_dut.loss_active && first_to == aborted_start, "first window does not end at the dropped record");

    fork
      for (int k = 0; k < 4; k++) begin
        log_record(seq, 1400);
        seq++;
      end
      sram_reset_in_record(first_dropped + 3, 2);
    join
    wait_feed_idle();
    model_drop(seq);
    $display("sram-merge: merged window %0h to %0h, dropped record %0d at %0h", u_dut.loss_from, u_dut.loss_to, aborted_seq, aborted_start);
    check(aborts == 2 && counters[10 * 32 +: 32] == 32'd2 && counters[6 * 32 +: 32] == 32'd2, "two resets, two dropped records");
    check((longint'(u_dut.loss_from) == first_from) != broken("merge"), "merged window does not start at the first window");
    check(longint'(u_dut.loss_to) == aborted_start && aborted_seq > first_dropped + 1, "merged window does not end at the second dropped record");
    m_loss = 1'b1;
    m_loss_from = longint'(u_dut.loss_from);
    m_loss_to = longint'(u_dut.loss_to);
    window_to = m_loss_to;

    // records between the two windows lie inside the merged one
    for (longint s = first_dropped + 1; s < seq; s++)
      if (rec_exists(s)) begin
        check_lookup(int'(s % READERS), s, rec_len_of[seq_index(s)] + 2, "merge-lookup");
        if (modular(rec_addr_of[seq_index(s)] - first_to) < HISTORY && modular(window_to - rec_addr_of[seq_index(s)]) > 0
            && modular(window_to - rec_addr_of[seq_index(s)]) < HISTORY)
          check(model_verdict(s, rec_len_of[seq_index(s)] + 2) == AVAIL_LOST, $sformatf("record %0d between the windows not lost", s));
      end
    check_lookup(0, seq - 1, rec_len_of[seq_index(seq - 1)] + 2, "merge-after");
    check_record(1, seq - 1, "merge-after");
    if (!expiry)
      return;

    // the window lasts until the logger is a whole history past its end
    expiry_monitor = 1;
    while (modular(m_frontier() - window_to) < HISTORY - 4000) begin
      log_record(seq, 1450);
      seq++;
    end
    wait_logged();
    $display("sram-merge: %0d bytes past the window", modular(longint'(u_dut.frontier) - window_to));
    check(u_dut.loss_active, "window expired early");
    read_planted(longint'(u_dut.frontier) / 8 - 2, 1'b0, 1'b0);
    check_bytes(2, modular(window_to - 1), 1, "expiry");
    check_bytes(2, modular(window_to - 1), 0, "expiry");
    while (modular(m_frontier() - window_to) < HISTORY + 100) begin
      log_record(seq, 1450);
      seq++;
    end
    wait_logged();
    m_loss = 1'b0;
    check(!u_dut.loss_active && expiry_seen == 1, "window did not expire");
    check_bytes(2, modular(window_to - 1), 1, "expiry-after");
    check_lookup(3, seq - 1, rec_len_of[seq_index(seq - 1)] + 2, "merge-last");
    check_record(3, seq - 1, "merge-last");
    expiry_monitor = 0;

    // the counts resume once the frontier is a whole history past the point of the last lost write
    while (modular(m_frontier() - longint'(u_dut.u_store.paused_at)) < HISTORY + 100) begin
      log_record(seq, 1450);
      seq++;
    end
    wait_logged();
    check(!u_dut.u_store.ecc_paused, "ECC counts still paused a history after the last lost write");
    read_planted(longint'(u_dut.frontier) / 8 - 2, 1'b0, 1'b1);
    read_planted(longint'(u_dut.frontier) / 8 + 5, 1'b1, 1'b1);
  endtask
`endif

  // one read with a planted single or double error, which counts only if its word has been written since the
  // core reset
  task automatic read_planted(input longint word, input bit double_error, input bit counted);
    logic [63:0] data;
    bit error;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    bit expected;
    string wrong;
    expected = counted != broken("ecc-written");
    wrong = "counted";
    if (expected)
      wrong = "not counted";
    corrected = counters[8 * 32 +: 32];
    uncorrectable = counters[9 * 32 +: 32];
    @(negedge clk);
    inject_mask[(word % 2) * ECC_W +: ECC_W] = '0;
    inject_mask[(word % 2) * ECC_W + 12] = 1'b1;
    if (double_error)
      inject_mask[(word % 2) * ECC_W + 67] = 1'b1;
    inject_armed[word % 2] = 1'b1;
    read_word(2, word % (HISTORY / 8), data, error);
    repeat (2) @(posedge clk);
    check(error == double_error, $sformatf("word %0h: error flag %0d with a %s error", word, error,
                                           double_error ? "double" : "single"));
    check(counters[8 * 32 +: 32] == corrected + 32'(expected && !double_error) &&
          counters[9 * 32 +: 32] == uncorrectable + 32'(expected && double_error),
          $sformatf("word %0h, frontier %0h: %s error %s", word, u_dut.frontier, double_error ? "double" : "single",
                    wrong));
  endtask

  // Errors are planted on the read path, in words written before a core reset and not since, which the counts
  // leave out as they leave out power-up contents.
  task automatic test_ecc_written();
    longint seq;
    longint frontier_word;
    for (seq = 1; seq <= 4; seq++)
      log_record(seq, 1000);
    wait_logged();
    reset_core();
    wait_index_clear();

    // the read lead past the newest record
    seq = 100;
    log_record(seq, 200);
    seq++;
    wait_logged();
    frontier_word = longint'(u_dut.frontier) / 8;
    read_planted(0, 1'b0, 1'b1);
    read_planted(1, 1'b1, 1'b1);
    read_planted(frontier_word - 1, 1'b0, 1'b1);
    read_planted(frontier_word, 1'b0, 1'b0);
    read_planted(frontier_word + 1, 1'b1, 1'b0);
    read_planted(frontier_word + 16, 1'b0, 1'b0);
    read_planted(400, 1'b1, 1'b0);
    log_record(seq, 1000);
    seq++;
    wait_logged();
    read_planted(frontier_word, 1'b0, 1'b1);
    read_planted(frontier_word + 16, 1'b1, 1'b1);
    read_planted(longint'(u_dut.frontier) / 8, 1'b0, 1'b0);

`ifdef FPGA_BANKS
    // a reset of the sram domain that loses writes pauses the counts, also for words written long before it
    begin
      longint target;
      target = seq + 1;
      fork
        for (int k = 0; k < 2; k++) begin
          log_record(seq, 1400);
          seq++;
        end
        sram_reset_in_record(target, 10);
      join
      wait_feed_idle();
      model_drop(seq);
      $display("ecc-written: window %0h to %0h, dropped record %0d at %0h, frontier %0h, %0d writes lost",
               u_dut.loss_from, u_dut.loss_to, aborted_seq, aborted_start, u_dut.frontier, counters[12 * 32 +: 32]);
      check(aborted_seq == target && counters[12 * 32 +: 32] != 0 && u_dut.u_store.ecc_paused,
            "no write lost at the sram reset, or the counts not paused");
      read_planted(0, 1'b0, 1'b0);
      read_planted(longint'(u_dut.loss_from) / 8, 1'b1, 1'b0);
      read_planted(longint'(u_dut.frontier) / 8 - 1, 1'b0, 1'b0);
      log_record(seq, 1400);
      seq++;
      wait_logged();
      read_planted(1, 1'b1, 1'b0);
      read_planted(aborted_start / 8 + 1, 1'b0, 1'b0);
    end
`endif
  endtask

  task automatic run_test(input string name);
    if (name == "align")
      test_align();
    else if (name == "gap")
      test_gap();
    else if (name == "duplicate")
      test_duplicate();
    else if (name == "length")
      test_length();
    else if (name == "fcs")
      test_fcs();
    else if (name == "window")
      test_window();
    else if (name == "wrap")
      test_wrap();
    else if (name == "saturate")
      test_saturate();
    else if (name == "ecc")
      test_ecc();
    else if (name == "ecc-written")
      test_ecc_written();
    else if (name == "clear")
      test_clear();
    else if (name == "check")
      test_check();
    else if (name == "reset")
      test_reset_core();
    else if (name == "seq-wrap")
      test_seq_wrap();
    else if (name == "lookups")
      test_lookups();
    else if (name == "stream")
      test_stream();
`ifndef FPGA_BANKS
    else if (name == "sram-repeat")
      test_sram_repeat();
`endif
`ifdef FPGA_BANKS
    else if (name == "sram-reset")
      test_sram_reset();
    else if (name == "sram-merge")
      test_sram_merge(1'b0);
    else if (name == "sram-expiry")
      test_sram_merge(1'b1);
`endif
    else
      check(1'b0, {"unknown test ", name});
  endtask
