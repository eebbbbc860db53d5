  // one session paced at its own rate
  task automatic case_single();
    longint bytes_before;
    longint time_before;
    longint sent;
    longint span;
    provision_ok(5, 1, 1472, 3203, 4000);
    start_range(1, 5, 1, 1000, 60000);
    run_us(200);
    bytes_before = started_bytes[5];
    time_before  = longint'(now_us);
    run_us(4000);
    sent = started_bytes[5] - bytes_before;
    span = longint'(now_us) - time_before;
    $display("single: %0d bytes in %0d us, rate allows %0d", sent, span, 3203 * span / 256);
    if (sent * 256 < 3203 * span - 1538 * 256)
      fail($sformatf("session paced below its rate: %0d bytes in %0d us", sent, span));
    if (started_frames[5] < 20)
      fail("too few frames to judge the pacing");
  endtask

  // 1,024 sessions at mixed rates, one slow session per port
  task automatic case_mixed();
    int measure_us;
    measure_us = 2000;
    if ($test$plusargs("short"))
      measure_us = 600;
    // 204 sessions at 5 Mb/s ask for a little more than the line rate of their port, and the smallest
    // depth leaves no backlog after the first frames, so every later frame waits for its own tokens
    for (int session = 0; session < 1024; session++)
      provision_ok(session, session % 5 + 1, 1472, session / 5 == 7 ? 32 : 160, 1538);
    for (int session = 0; session < 1024; session++) begin
      while (request_count[session % 5] >= REQUEST_DEPTH - 1)
        @(negedge clk);
      start_range(session % 5 + 1, session, 1, 100, 65535);
    end
    // every first frame (about 2.5 ms of line time per port) goes out before the measurement
    run_us(3000);
    window_from = cycle;
    window_to   = cycle + longint'(measure_us) * 50;
    run_us(measure_us);
    for (int port = 0; port < 5; port++) begin
      $display("mixed: port %0d carried %0d wire bytes in %0d us", port + 1, port_window_bytes[port], measure_us);
      if (port_window_bytes[port] < longint'(measure_us) * 125 * 9 / 10)
        fail($sformatf("port %0d egress %0d bytes in %0d us, below 90%% of line rate",
                       port + 1, port_window_bytes[port], measure_us));
    end
    for (int port = 0; port < 5; port++)
      if (started_frames[35 + port] == 0)
        fail($sformatf("slow session %0d never sent", 35 + port));
    if (due_judged == 0)
      fail("no continuation was judged by the due rule");
  endtask

  // first frames ahead of continuations
  task automatic case_first();
    longint worst;
    int     rank;
    for (int session = 0; session < 50; session++)
      provision_ok(session, session % 5 + 1, 1472, 65535, 20000);
    for (int session = 100; session < 120; session++)
      provision_ok(session, 1, 1472, 65535, 20000);
    for (int session = 0; session < 50; session++)
      start_range(session % 5 + 1, session, 1, 100, 65535);
    run_us(300);
    worst = 0;
    for (int session = 100; session < 120; session++) begin
      // the second half holds every reader while continuations pile up behind the request
      if (session >= 110) begin
        for (int index = 0; index < 8; index++)
          reader_stall[index] = 1'b1;
        run_us(30);
      end
      start_range(1, session, 7, 500, 3);
      if (session >= 110) begin
        run_us(2);
        rank = jobs_taken;
        for (int index = 0; index < 8; index++)
          reader_stall[index] = 1'b0;
      end
      run_us(40);
      if (first_job_cycle[session] < 0) begin
        fail($sformatf("first frame of session %0d never dispatched", session));
      end else if (session < 110) begin
        if (first_job_cycle[session] - accept_cycle[session] > worst)
          worst = first_job_cycle[session] - accept_cycle[session];
        if (first_job_cycle[session] - accept_cycle[session] > 40)
          fail($sformatf("first frame of session %0d dispatched %0d cycles after its request",
                         session, first_job_cycle[session] - accept_cycle[session]));
      end else if (first_job_rank[session] - rank > 2) begin
        fail($sformatf("first frame of session %0d was job %0d after the readers came back",
                       session, first_job_rank[session] - rank));
      end
      if (first_start_us[session] < 0)
        fail($sformatf("first frame of session %0d never started", session));
      else if (session < 110 && first_start_us[session] - accept_us[session] > 10 + 13)
        fail($sformatf("first frame of session %0d started %0d us after its request",
                       session, first_start_us[session] - accept_us[session]));
    end
    $display("first: worst dispatch %0d cycles after the request", worst);
  endtask

  // a replacing request while the first frame is in a reader or in a TX slot, and while a continuation is in
  // a TX slot, answered and racing its start
  task automatic case_replace();
    longint cancelled_before;
    longint stale_before;

    provision_ok(10, 2, 1472, 800, 20000);
    provision_ok(11, 2, 1472, 800, 20000);
    provision_ok(12, 3, 1472, 800, 20000);
    provision_ok(13, 2, 1472, 800, 20000);

    // prepared in a reader: the first frame is finished, sent once and charged, and the new range follows it
    build_cycles = 2000;
    stale_before = longint'(counters[10]);
    start_range(2, 10, 1, 1000, 100);
    while (first_job_cycle[10] < 0) @(negedge clk);
    first_start_us[10] = -1;
    start_range(2, 10, 2, 5000, 3);
    run_us(150);
    build_cycles = 60;
    run_us(50);
    if (longint'(counters[10]) != stale_before)
      fail($sformatf("stale reader results %0d, expected %0d", counters[10], stale_before));
    if (late_frames[10] != 1 || starts_of(10, 1) != 1 || start_seq(10, 1) != 1000)
      fail($sformatf("%0d frames of the replaced range started (first from seq %0d), expected its first frame once",
                     late_frames[10], start_seq(10, 1)));
    if (first_job_at(10, 2) <= start_at(10, 1))
      fail($sformatf("first frame of the replacing range dispatched in cycle %0d, not after the replaced one's start in %0d",
                     first_job_at(10, 2), start_at(10, 1)));
    if (start_at(10, 2) < 0 || !covered(10))
      fail("the replacing range of session 10 was not served");

    // first frame handed to the port: kept without a cancel, sent once and charged, and the new range follows it
    port_hold[1] = 1'b1;
    cancelled_before = longint'(counters[9]);
    start_range(2, 11, 1, 1000, 100);
    while (port_slot_state[1][0] != 1 && port_slot_state[1][1] != 1 && port_slot_state[1][2] != 1)
      @(negedge clk);
    run_us(2);
    first_start_us[11] = -1;
    start_range(2, 11, 2, 7000, 3);
    run_us(20);
    port_hold[1] = 1'b0;
    run_us(60);
    if (longint'(counters[9]) != cancelled_before || cancels_sent[11] != 0)
      fail($sformatf("%0d cancels sent and %0d confirmed for the kept first frame of session 11", cancels_sent[11],
                     longint'(counters[9]) - cancelled_before));
    if (late_frames[11] != 1 || starts_of(11, 1) != 1 || start_seq(11, 1) != 1000)
      fail($sformatf("%0d frames of the replaced range of session 11 started (first from seq %0d), expected its first frame once",
                     late_frames[11], start_seq(11, 1)));
    if (first_job_at(11, 2) <= start_at(11, 1))
      fail($sformatf("first frame of the replacing range of session 11 dispatched in cycle %0d, not after the kept one's start in %0d",
                     first_job_at(11, 2), start_at(11, 1)));
    if (start_at(11, 2) < 0 || !covered(11))
      fail("the replacing range of session 11 was not served");

    // continuation handed to the port: withdrawn with a cancel that the port answers
    start_range(2, 13, 1, 1000, 100);
    while (started_frames[13] < 2)
      @(negedge clk);
    port_hold[1] = 1'b1;
    while (port_slot_state[1][0] != 1 && port_slot_state[1][1] != 1 && port_slot_state[1][2] != 1)
      @(negedge clk);
    run_us(2);
    cancelled_before = longint'(counters[9]);
    start_range(2, 13, 2, 7000, 3);
    run_us(20);
    port_hold[1] = 1'b0;
    run_us(60);
    if (longint'(counters[9]) != cancelled_before + 1 || cancels_sent[13] != 1)
      fail($sformatf("cancels confirmed %0d, expected %0d, and %0d sent for session 13", counters[9],
                     cancelled_before + 1, cancels_sent[13]));
    if (late_frames[13] != 0)
      fail($sformatf("%0d frames of the replaced range of session 13 started", late_frames[13]));
    if (start_at(13, 2) < 0 || !covered(13))
      fail("the replacing range of session 13 was not served");

    // the start of a handed continuation wins the race with the cancel
    race_mode    = 1'b1;
    start_range(3, 12, 1, 1000, 100);
    while (started_frames[12] < 2)
      @(negedge clk);
    port_hold[2] = 1'b1;
    while (port_slot_state[2][0] != 1 && port_slot_state[2][1] != 1 && port_slot_state[2][2] != 1)
      @(negedge clk);
    run_us(2);
    cancelled_before = longint'(counters[9]);
    start_range(3, 12, 2, 9000, 3);
    run_us(20);
    port_hold[2] = 1'b0;
    run_us(80);
    race_mode = 1'b0;
    if (longint'(counters[9]) != cancelled_before)
      fail("a cancel that lost the race was confirmed");
    if (cancels_sent[12] != 1)
      fail($sformatf("%0d cancels sent for the handed continuation of session 12, expected 1", cancels_sent[12]));
    if (late_frames[12] != 1)
      fail($sformatf("%0d frames of the replaced range of session 12 started, expected the one racing", late_frames[12]));
    if (start_at(12, 2) < 0 || !covered(12))
      fail("the replacing range of session 12 was not served");
  endtask

  // back-to-back charges of one session, checked against the bucket word itself
  task automatic case_back_to_back();
    longint expected;
    longint stored;
    logic [53:0] word;
    longint times [5];

    provision_ok(20, 1, 1472, 1000, 10000);
    run_us(10);
    for (int round = 0; round < 3; round++) begin
      @(negedge clk);
      for (int port = 0; port < 5; port++) begin
        tx_event_t charge;
        charge            = '0;
        charge.kind       = TXE_START;
        charge.slot       = 2'd3;
        charge.session    = 10'd20;
        charge.wire_bytes = 11'(300 + 100 * port);
        charge.start_us   = now_us - 24'(round == 1 ? port : 0) + 24'(round == 2 ? port % 2 : 0);
        times[port]       = longint'(charge.start_us);
        push_event(port, charge);
      end
      run_us(2);
      for (int port = 0; port < 5; port++) begin
        longint elapsed;
        elapsed = times[port] - model_last[20];
        if (elapsed > 0) begin
          model_level[20] = model_level[20] + 1000 * elapsed;
          if (model_level[20] > longint'(10000) * 256)
            model_level[20] = longint'(10000) * 256;
          model_last[20] = times[port];
        end
        model_level[20] = model_level[20] - longint'(300 + 100 * port) * 256;
      end
      // the refresh sweep may have visited the session since, which only refills it
      expected = model_level[20] + 1000 * (longint'(now_us) - model_last[20]);
      if (expected > longint'(10000) * 256)
        expected = longint'(10000) * 256;
      word   = dut.u_pacer.u_bucket_ram.memory[20];
      stored = longint'($signed(word[53:24]));
      stored = stored + 1000 * (longint'(now_us) - longint'(word[23:0]));
      if (stored > longint'(10000) * 256)
        stored = longint'(10000) * 256;
      $display("backtoback: round %0d level %0d, model %0d", round, stored, expected);
      if (stored != expected)
        fail($sformatf("bucket level %0d after back-to-back charges, expected %0d", stored, expected));
    end

    // a START followed in the next three cycles by other operations on the same session, an odd number
    // so that a broken nearest bypass leaves the stale flags of the start in the RAM
    provision_ok(21, 1, 1472, 65535, 20000);
    port_hold[0] = 1'b1;
    start_range(1, 21, 1, 100, 3);
    while (port_slot_state[0][0] != 1 && port_slot_state[0][1] != 1 && port_slot_state[0][2] != 1)
      @(negedge clk);
    run_us(1);
    @(negedge clk);
    port_hold[0] = 1'b0;
    while (started_frames[21] == 0)
      @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    for (int port = 1; port < 4; port++) begin
      tx_event_t charge;
      charge            = '0;
      charge.kind       = TXE_START;
      charge.slot       = 2'd3;
      charge.session    = 10'd21;
      charge.wire_bytes = 11'd100;
      charge.start_us   = now_us;
      push_event(port, charge);
    end
    run_us(100);
    if (!covered(21))
      fail("session 21 stalled after back-to-back operations");
  endtask

  // RXC loss on one port while the others keep serving
  task automatic case_rxc_loss();
    longint drop_cycle;
    longint dropped_before;
    for (int session = 0; session < 500; session++)
      provision_ok(session, session / 100 + 1, 1472, 1600, 3076);
    for (int session = 0; session < 500; session++) begin
      while (request_count[session / 100] >= REQUEST_DEPTH - 1)
        @(negedge clk);
      start_range(session / 100 + 1, session, 1, 100, 65535);
    end
    run_us(400);
    dropped_before = longint'(counters[12]);
    @(negedge clk);
    port_up[2]  = 1'b0;
    drop_cycle  = cycle;
    window_from = cycle;
    window_to   = cycle + 200 * 50;
    for (int session = 200; session < 300; session++)
      late_frames[session] = 0;
    run_us(2);
    for (int session = 200; session < 300; session++)
      current_request[session] = 99;
    run_us(198);
    @(negedge clk);
    port_up[2] = 1'b1;
    run_us(60);
    for (int port = 0; port < 5; port++) begin
      $display("rxc: port %0d carried %0d wire bytes while port 3 was down", port + 1, port_window_bytes[port]);
      if (port != 2 && port_window_bytes[port] < 200 * 125 * 9 / 10)
        fail($sformatf("port %0d egress fell to %0d bytes while port 3 was down", port + 1, port_window_bytes[port]));
    end
    for (int session = 200; session < 300; session++)
      if (late_frames[session] != 0)
        fail($sformatf("session %0d of the lost port started %0d frames after the loss", session, late_frames[session]));
    if (longint'(counters[12]) - dropped_before != 100)
      fail($sformatf("%0d sessions dropped, expected 100", longint'(counters[12]) - dropped_before));
    for (int session = 200; session < 205; session++) begin
      first_start_us[session] = -1;
      start_range(3, session, 2, 4000, 2);
    end
    run_us(200);
    for (int session = 200; session < 205; session++)
      if (first_start_us[session] < 0 || !covered(session))
        fail($sformatf("session %0d not served after the port came back", session));
  endtask

  // TX domain reset with frames outstanding
  task automatic case_tx_reset();
    bit all_done;
    record_bytes = 200;
    for (int session = 0; session < 50; session++)
      provision_ok(session, session % 5 + 1, 1472, 65535, 20000);
    for (int session = 0; session < 50; session++)
      start_range(session % 5 + 1, session, 1, 2000 + 100 * session, 60);
    run_us(300);
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    run_us(20);
    @(negedge clk);
    tx_up = 1'b1;
    all_done = 1'b0;
    for (int step = 0; step < 60 && !all_done; step++) begin
      run_us(50);
      all_done = 1'b1;
      for (int session = 0; session < 50; session++)
        if (!covered(session))
          all_done = 1'b0;
    end
    for (int session = 0; session < 50; session++)
      if (!covered(session))
        fail($sformatf("range of session %0d has a gap after the TX reset", session));
    if (counters[13] == 0)
      fail("no frame was rewound by the TX reset");
    $display("txreset: %0d frames rewound", counters[13]);
  endtask

  // provisioning checks and result codes
  task automatic case_provision();
    int result;
    int expected [7];
    int ports    [7];
    int sizes    [7];
    int rates    [7];
    int depths   [7];
    cfg.max_feed_payload = 11'd1000;
    record_bytes         = 100;
    ports[0] = 0; sizes[0] = 1200; rates[0] = 100; depths[0] = 5000; expected[0] = 1;
    ports[1] = 6; sizes[1] = 1200; rates[1] = 100; depths[1] = 5000; expected[1] = 1;
    ports[2] = 1; sizes[2] = 1021; rates[2] = 100; depths[2] = 5000; expected[2] = 2;
    ports[3] = 1; sizes[3] = 1473; rates[3] = 100; depths[3] = 5000; expected[3] = 2;
    ports[4] = 1; sizes[4] = 1200; rates[4] = 0;   depths[4] = 5000; expected[4] = 3;
    ports[5] = 1; sizes[5] = 1200; rates[5] = 100; depths[5] = 1265; expected[5] = 4;
    ports[6] = 1; sizes[6] = 1022; rates[6] = 1;   depths[6] = 1088; expected[6] = 0;
    provision_ok(30, 1, 1200, 100, 5000);
    for (int index = 0; index < 7; index++) begin
      provision(30 + (index == 6 ? 2 : 0), ports[index], 1'b1, sizes[index], rates[index], depths[index], result);
      if (result != expected[index])
        fail($sformatf("provisioning case %0d returned %0d, expected %0d", index, result, expected[index]));
    end
    provision(31, 2, 1'b0, 1200, 100, 5000, result);
    start_range(1, 30, 1, 100, 2);
    request(1, 31, 1, 100, 2);
    request(2, 30, 1, 100, 2);
    run_us(60);
    expect_counter(0, 1, "accepted");
    expect_counter(1, 1, "disabled");
    expect_counter(2, 1, "wrong port");
    if (!covered(30))
      fail("session 30 lost its configuration to a refused command");
  endtask

  // first frames of one port leave in request order, also past the queue's depth
  task automatic case_order();
    int order [12];
    order = '{37, 12, 25, 3, 60, 18, 44, 9, 51, 30, 2, 70};
    for (int index = 0; index < 12; index++)
      provision_ok(order[index], 4, 1472, 65535, 20000);
    for (int index = 0; index < 8; index++)
      reader_stall[index] = 1'b1;
    for (int index = 0; index < 12; index++)
      start_range(4, order[index], 1, 100 * index, 1);
    while (request_count[3] != 0)
      @(negedge clk);
    run_us(2);
    for (int index = 0; index < 8; index++)
      reader_stall[index] = 1'b0;
    run_us(200);
    for (int index = 0; index < 12; index++) begin
      if (first_job_cycle[order[index]] < 0 || first_start_us[order[index]] < 0)
        fail($sformatf("first frame of session %0d never sent", order[index]));
      else if (index > 0 && index < 8 && first_job_cycle[order[index]] <= first_job_cycle[order[index - 1]])
        fail($sformatf("first frame of session %0d overtook session %0d", order[index], order[index - 1]));
      else if (index >= 8 && first_job_cycle[order[index]] <= first_job_cycle[order[7]])
        fail($sformatf("first frame of session %0d, past the queue, overtook session %0d", order[index], order[7]));
      if (!covered(order[index]))
        fail($sformatf("range of session %0d not served", order[index]));
    end
  endtask

  // the next first frame of a port is built while the one before waits in the port
  task automatic case_first_pipe();
    int sessions [3];
    sessions = '{200, 201, 202};
    for (int index = 0; index < 3; index++)
      provision_ok(sessions[index], 5, 1472, 65535, 20000);
    port_hold[4] = 1'b1;
    for (int index = 0; index < 3; index++)
      start_range(5, sessions[index], 1, 100 * index, 1);
    run_us(20);
    for (int index = 0; index < 3; index++)
      if (first_job_cycle[sessions[index]] < 0)
        fail($sformatf("first frame of session %0d not dispatched while the port's first frames wait",
                       sessions[index]));
      else if (index > 0 && first_job_cycle[sessions[index]] <= first_job_cycle[sessions[index - 1]])
        fail($sformatf("first frame of session %0d overtook session %0d", sessions[index], sessions[index - 1]));
    port_hold[4] = 1'b0;
    run_us(60);
    for (int index = 0; index < 3; index++) begin
      if (first_start_us[sessions[index]] < 0)
        fail($sformatf("first frame of session %0d never started", sessions[index]));
      else if (index > 0 && first_start_rank[sessions[index]] <= first_start_rank[sessions[index - 1]])
        fail($sformatf("first frame of session %0d started ahead of session %0d", sessions[index],
                       sessions[index - 1]));
      if (!covered(sessions[index]))
        fail($sformatf("range of session %0d not served", sessions[index]));
    end
  endtask

  // hold releases for dropped requests and for first frames that the bucket does not hold
  task automatic case_holds();
    int result;
    longint waits_before;
    provision_ok(40, 2, 1472, 65535, 20000);
    provision(41, 2, 1'b0, 1472, 100, 5000, result);
    provision_ok(42, 3, 1472, 65535, 20000);
    provision_ok(43, 2, 1472, 32, 1600);
    provision(44, 2, 1'b0, 1472, 100, 5000, result);
    start_range(2, 40, 1, 100, 2);
    run_us(1);
    request(2, 41, 1, 100, 2);
    run_us(1);
    request(2, 42, 1, 100, 2);
    run_us(1);
    // A release ends every hold of its session on the port, so the first of two requests
    // taken back to back is not released while the second waits in the parser.
    request(2, 44, 1, 100, 2);
    request(2, 44, 2, 100, 2);
    run_us(1);
    start_range(2, 43, 1, 100, 100);
    while (started_frames[43] == 0)
      @(negedge clk);
    run_us(2);
    waits_before = longint'(counters[4]);
    start_range(2, 43, 2, 500, 100);
    run_us(60);
    if (longint'(counters[4]) != waits_before + 1)
      fail($sformatf("first frames waiting for tokens %0d, expected %0d", counters[4], waits_before + 1));
    for (int session = 40; session < 45; session++) begin
      int expected;
      expected = session == 40 ? 0 : 1;
      if (release_count[session] != expected)
        fail($sformatf("session %0d released %0d times, expected %0d", session, release_count[session], expected));
      else if (expected != 0 && release_port[session] != 2)
        fail($sformatf("session %0d released on port %0d, expected port 2", session, release_port[session]));
    end
    if (!covered(40))
      fail("session 40 not served");
  endtask

  // a TX reset shorter than the recovery while hand-offs are queued
  task automatic case_tx_gate();
    bit all_done;
    record_bytes = 200;
    for (int session = 0; session < 50; session++)
      provision_ok(session, session % 5 + 1, 1472, 65535, 20000);
    for (int session = 0; session < 50; session++)
      start_range(session % 5 + 1, session, 1, 2000 + 100 * session, 60);
    run_us(100);
    for (int port = 0; port < 5; port++)
      txd_block[port] = 1'b1;
    run_us(5);
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    repeat (3) @(negedge clk);
    tx_up = 1'b1;
    for (int port = 0; port < 5; port++)
      txd_block[port] = 1'b0;
    all_done = 1'b0;
    for (int step = 0; step < 60 && !all_done; step++) begin
      run_us(50);
      all_done = 1'b1;
      for (int session = 0; session < 50; session++)
        if (!covered(session))
          all_done = 1'b0;
    end
    for (int session = 0; session < 50; session++)
      if (!covered(session))
        fail($sformatf("range of session %0d has a gap after the short TX reset", session));
    if (counters[13] == 0)
      fail("no frame was rewound by the TX reset");
  endtask

  // a TX reset with the cancel of a replaced frame unanswered
  task automatic case_tx_replace();
    longint cancelled_before;
    longint recovered_before;
    longint expected;
    longint stored;
    logic [53:0] word;
    // three frames start first, so the bucket stays below its depth and the charges add exactly
    provision_ok(60, 2, 1472, 800, 20000);
    start_range(2, 60, 1, 1000, 100);
    while (started_frames[60] < 3)
      @(negedge clk);
    port_hold[1] = 1'b1;
    run_us(1);
    while (port_slot_state[1][0] != 1 && port_slot_state[1][1] != 1 && port_slot_state[1][2] != 1)
      @(negedge clk);
    run_us(2);
    txx_block[1]       = 1'b1;
    cancelled_before   = longint'(counters[9]);
    recovered_before   = longint'(counters[13]);
    first_start_us[60] = -1;
    start_range(2, 60, 2, 7000, 3);
    run_us(5);
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    run_us(20);
    @(negedge clk);
    tx_up        = 1'b1;
    txx_block[1] = 1'b0;
    port_hold[1] = 1'b0;
    run_us(100);
    if (longint'(counters[9]) != cancelled_before)
      fail("a cancel lost to the TX reset was confirmed");
    if (longint'(counters[13]) != recovered_before)
      fail($sformatf("%0d frames rewound, expected none", longint'(counters[13]) - recovered_before));
    if (late_frames[60] != 0)
      fail($sformatf("%0d frames of the replaced range started", late_frames[60]));
    if (first_start_us[60] < 0 || !covered(60))
      fail("the replacing range of session 60 was not served");

    // the replaced frame is charged once, without a start
    expected = model_level[60] - 1538 * 256 + 800 * (longint'(now_us) - model_last[60]);
    if (expected > longint'(20000) * 256)
      expected = longint'(20000) * 256;
    word   = dut.u_pacer.u_bucket_ram.memory[60];
    stored = longint'($signed(word[53:24])) + 800 * (longint'(now_us) - longint'(word[23:0]));
    if (stored > longint'(20000) * 256)
      stored = longint'(20000) * 256;
    $display("txreplace: level %0d, expected %0d", stored, expected);
    if (stored != expected)
      fail($sformatf("bucket level %0d after the TX reset, expected %0d with the replaced frame charged",
                     stored, expected));
  endtask

  // frames in readers at a TX reset, replaced by a request and dropped by an RXC loss before their results
  task automatic case_tx_build();
    longint stale_before;
    longint recovered_before;
    provision_ok(70, 2, 1472, 800, 20000);
    provision_ok(71, 3, 1472, 800, 20000);
    build_cycles     = 4000;
    stale_before     = longint'(counters[10]);
    recovered_before = longint'(counters[13]);
    start_range(2, 70, 1, 1000, 100);
    start_range(3, 71, 1, 2000, 100);
    while (first_job_cycle[70] < 0 || first_job_cycle[71] < 0)
      @(negedge clk);
    build_cycles = 60;
    run_us(1);
    @(negedge clk);
    tx_up = 1'b0;
    run_us(2);
    @(negedge clk);
    tx_up = 1'b1;
    run_us(2);

    // the replacing request and the RXC loss both come while the stale frames are still being built
    first_start_us[70] = -1;
    start_range(2, 70, 2, 5000, 3);
    @(negedge clk);
    port_up[2] = 1'b0;
    run_us(5);
    @(negedge clk);
    port_up[2] = 1'b1;
    if (longint'(counters[10]) != stale_before)
      fail("a stale result came back before the replacing request and the RXC loss");
    first_start_us[71] = -1;
    start_range(3, 71, 2, 6000, 3);
    run_us(300);

    if (longint'(counters[10]) != stale_before + 2)
      fail($sformatf("stale reader results %0d, expected %0d", longint'(counters[10]) - stale_before, 2));
    if (longint'(counters[13]) != recovered_before)
      fail($sformatf("%0d frames rewound, expected none", longint'(counters[13]) - recovered_before));
    for (int session = 70; session < 72; session++) begin
      if (late_frames[session] != 0)
        fail($sformatf("%0d frames of the dropped range of session %0d started", late_frames[session], session));
      if (first_start_us[session] < 0 || !covered(session))
        fail($sformatf("the new range of session %0d was not served", session));
    end
  endtask

  // requests on all five ports at once, taken at least as fast as five ports can receive them
  task automatic case_rate();
    longint first_taken;
    longint last_taken;
    for (int session = 0; session < 100; session++)
      provision_ok(session, session % 5 + 1, 1472, 65535, 20000);
    for (int session = 0; session < 100; session++)
      start_range(session % 5 + 1, session, 1, 100, 3);
    run_us(40);
    first_taken = accept_cycle[0];
    last_taken  = accept_cycle[0];
    for (int session = 0; session < 100; session++) begin
      if (accept_cycle[session] < 0)
        fail($sformatf("request of session %0d never taken", session));
      if (accept_cycle[session] < first_taken)
        first_taken = accept_cycle[session];
      if (accept_cycle[session] > last_taken)
        last_taken = accept_cycle[session];
    end
    $display("rate: 100 requests taken in %0d cycles", last_taken - first_taken);
    // one request frame of 86 wire bytes per port is one request per 6.88 core cycles
    if ((last_taken - first_taken) * 25 > 99 * 172)
      fail($sformatf("100 requests took %0d cycles, more than 6.88 cycles each", last_taken - first_taken));
  endtask

  // first-frame places taken at acceptance

  // The order model mirrors the rule at the session pipeline: an accept places its session at the tail of
  // its port's list and removes its earlier place, a drop or a provisioning removes it, and a first-frame
  // dispatch must be of the head of its port's list. Cases that restore or discard first frames check
  // their order directly instead.
  bit order_model;
  int order_list    [5][MAX_SESSIONS];
  int order_length  [5];
  int order_longest;
  int order_checked;
  int order_dispatch [MAX_SESSIONS];
  int order_dispatches;

  function automatic int order_place(input int port, input int session);
    for (int index = 0; index < order_length[port]; index++)
      if (order_list[port][index] == session)
        return index;
    return -1;
  endfunction

  task automatic order_remove(input int session);
    for (int port = 0; port < 5; port++) begin
      int place;
      place = order_place(port, session);
      if (place >= 0) begin
        for (int index = place; index < order_length[port] - 1; index++)
          order_list[port][index] = order_list[port][index + 1];
        order_length[port]--;
      end
    end
  endtask

  always @(posedge clk) begin
    int session;
    int port;
    if (rst_n && dut.stage_valid[6]) begin
      session = int'(dut.stage_session[6]);
      port    = model_port[session] - 1;
      if (dut.dispatch_commit && dut.stage_kind[6] == session_pkg::OP_DISPATCH && dut.job_next.first) begin
        order_dispatches++;
        order_dispatch[session] = order_dispatches;
      end
      if (order_model) begin
        if (dut.accepted_s6 && port >= 0) begin
          order_remove(session);
          order_list[port][order_length[port]] = session;
          order_length[port]++;
          if (order_length[port] > order_longest)
            order_longest = order_length[port];
        end
        if (dut.drop_frame && (dut.stage_kind[6] == session_pkg::OP_DROP ||
                               dut.stage_kind[6] == session_pkg::OP_PROVISION))
          order_remove(session);
        // a first frame discarded for its bucket leaves, and comes back when the engine finds the bucket full
        if (dut.count_pulse[4])
          order_remove(session);
        if (dut.flags_s6.first_wait && !dut.flags_next.first_wait && dut.flags_next.pending &&
            dut.stage_kind[6] != session_pkg::OP_ACCEPT && dut.stage_kind[6] != session_pkg::OP_RECOVER &&
            port >= 0) begin
          order_list[port][order_length[port]] = session;
          order_length[port]++;
        end
        if (dut.dispatch_commit && dut.stage_kind[6] == session_pkg::OP_DISPATCH && dut.job_next.first &&
            port >= 0) begin
          order_checked++;
          if (order_length[port] == 0)
            fail($sformatf("first frame of session %0d dispatched with no request waiting on port %0d",
                           session, port + 1));
          else if (order_list[port][0] != session)
            fail($sformatf("first frame of session %0d dispatched ahead of session %0d, accepted %0d places before it",
                           session, order_list[port][0], order_place(port, session)));
          order_remove(session);
        end
      end
    end
  end

  task automatic order_reset();
    order_model      = 1'b1;
    order_longest    = 0;
    order_checked    = 0;
    order_dispatches = 0;
    for (int port = 0; port < 5; port++)
      order_length[port] = 0;
    for (int session = 0; session < MAX_SESSIONS; session++)
      order_dispatch[session] = 0;
  endtask

  // the sessions' first frames must be dispatched in the order given
  int order_expected [16];

  task automatic expect_dispatch_order(input string name, input int count);
    for (int index = 0; index < count; index++)
      if (order_dispatch[order_expected[index]] == 0)
        fail($sformatf("%s: first frame of session %0d never dispatched", name, order_expected[index]));
      else if (index > 0 && order_dispatch[order_expected[index]] < order_dispatch[order_expected[index - 1]])
        fail($sformatf("%s: first frame of session %0d dispatched ahead of session %0d", name,
                       order_expected[index], order_expected[index - 1]));
  endtask

  task automatic stall_readers(input bit stall);
    @(negedge clk);
    for (int index = 0; index < 8; index++)
      reader_stall[index] = stall;
  endtask

  // (a) a replacing request takes a new place behind every request accepted before it
  task automatic case_order_replace();
    order_reset();
    for (int session = 300; session < 303; session++)
      provision_ok(session, 1, 1472, 65535, 20000);
    stall_readers(1'b1);
    start_range(1, 300, 1, 100, 1);
    start_range(1, 301, 1, 200, 1);
    start_range(1, 302, 1, 300, 1);
    start_range(1, 301, 2, 400, 1);
    while (request_count[0] != 0)
      @(negedge clk);
    run_us(2);
    stall_readers(1'b0);
    run_us(60);
    order_expected[0] = 300;
    order_expected[1] = 302;
    order_expected[2] = 301;
    expect_dispatch_order("replace", 3);
    for (int session = 300; session < 303; session++)
      if (!covered(session))
        fail($sformatf("range of session %0d not served", session));
    if (late_frames[301] != 0)
      fail("a frame of the replaced range of session 301 started");
  endtask

  // (b) a replacing request whose session has a frame handed to the port keeps its place while that frame
  // waits for its answer, and a later request of the port waits behind it: the START of a kept first frame,
  // or the answer to the cancel of a continuation
  task automatic case_order_flight();
    order_reset();
    provision_ok(310, 2, 1472, 65535, 20000);
    provision_ok(311, 2, 1472, 65535, 20000);
    provision_ok(312, 2, 1472, 65535, 20000);
    provision_ok(313, 2, 1472, 65535, 20000);
    port_hold[1] = 1'b1;
    start_range(2, 310, 1, 1000, 12);
    while (port_slot_state[1][0] != 1 && port_slot_state[1][1] != 1 && port_slot_state[1][2] != 1)
      @(negedge clk);
    run_us(2);
    @(negedge clk);
    txx_block[1] = 1'b1;
    first_start_us[310] = -1;
    start_range(2, 310, 2, 5000, 2);
    start_range(2, 311, 1, 6000, 2);
    run_us(10);
    if (order_dispatch[311] != 0)
      fail("first frame of session 311 dispatched while the earlier request of session 310 waits for its kept frame");
    @(negedge clk);
    txx_block[1] = 1'b0;
    run_us(5);
    @(negedge clk);
    port_hold[1] = 1'b0;
    run_us(80);
    order_expected[0] = 310;
    order_expected[1] = 311;
    expect_dispatch_order("flight", 2);
    if (cancels_sent[310] != 0)
      fail($sformatf("%0d cancels sent for the kept first frame of session 310", cancels_sent[310]));
    if (late_frames[310] != 1 || starts_of(310, 1) != 1 || start_seq(310, 1) != 1000)
      fail($sformatf("%0d frames of the replaced range of session 310 started (first from seq %0d), expected its first frame once",
                     late_frames[310], start_seq(310, 1)));
    if (first_job_at(310, 2) <= start_at(310, 1))
      fail("the first frame of the replacing request of session 310 was dispatched before the kept frame started");
    for (int session = 310; session < 312; session++)
      if (start_at(session, session == 310 ? 2 : 1) < 0 || !covered(session))
        fail($sformatf("range of session %0d not served", session));

    // a continuation handed to the port, whose cancel is held back
    start_range(2, 312, 1, 8000, 12);
    while (started_frames[312] < 2)
      @(negedge clk);
    port_hold[1] = 1'b1;
    while (port_slot_state[1][0] != 1 && port_slot_state[1][1] != 1 && port_slot_state[1][2] != 1)
      @(negedge clk);
    run_us(2);
    @(negedge clk);
    txx_block[1] = 1'b1;
    order_dispatch[312] = 0;
    start_range(2, 312, 2, 9000, 2);
    start_range(2, 313, 1, 9500, 2);
    run_us(10);
    if (order_dispatch[312] != 0 || order_dispatch[313] != 0)
      fail("a first frame of port 2 dispatched while the cancel of session 312's continuation waits for its answer");
    @(negedge clk);
    txx_block[1] = 1'b0;
    run_us(5);
    @(negedge clk);
    port_hold[1] = 1'b0;
    run_us(80);
    order_expected[0] = 312;
    order_expected[1] = 313;
    expect_dispatch_order("flight", 2);
    if (cancels_sent[312] != 1)
      fail($sformatf("%0d cancels sent for the handed continuation of session 312, expected 1", cancels_sent[312]));
    if (late_frames[312] != 0)
      fail("a frame of the replaced range of session 312 started");
    for (int session = 312; session < 314; session++)
      if (start_at(session, session == 312 ? 2 : 1) < 0 || !covered(session))
        fail($sformatf("range of session %0d not served", session));
  endtask

  // (c) order with more first frames waiting than the eight that were once kept, and requests that come
  // while the backlog drains
  task automatic case_order_overflow();
    int dispatched;
    order_reset();
    for (int index = 0; index < 12; index++)
      provision_ok(411 - index, 4, 1472, 65535, 20000);
    provision_ok(430, 4, 1472, 65535, 20000);
    provision_ok(421, 4, 1472, 65535, 20000);
    stall_readers(1'b1);
    for (int index = 0; index < 12; index++) begin
      start_range(4, 411 - index, 1, 100 * index, 1);
      order_expected[index] = 411 - index;
    end
    while (request_count[3] != 0)
      @(negedge clk);
    run_us(2);
    stall_readers(1'b0);
    dispatched = 0;
    while (dispatched < 7) begin
      @(negedge clk);
      dispatched = 0;
      for (int index = 0; index < 12; index++)
        if (order_dispatch[411 - index] != 0)
          dispatched++;
    end
    start_range(4, 430, 1, 5000, 1);
    start_range(4, 421, 1, 6000, 1);
    order_expected[12] = 430;
    order_expected[13] = 421;
    run_us(150);
    expect_dispatch_order("overflow", 14);
    for (int index = 0; index < 14; index++)
      if (!covered(order_expected[index]))
        fail($sformatf("range of session %0d not served", order_expected[index]));
    $display("overflow: up to %0d first frames waited on one port", order_longest);
    if (order_longest < 12)
      fail($sformatf("only %0d first frames waited, the case needs 12", order_longest));
  endtask

  // A first frame that its bucket does not hold leaves its place at once, so the port dispatches the next
  // one, and takes a new place behind requests accepted before its bucket holds it.
  task automatic case_order_discard();
    longint waits_before;
    longint discard_cycle;
    order_reset();
    provision_ok(440, 3, 1472, 2560, 1600);
    for (int session = 441; session < 444; session++)
      provision_ok(session, 3, 1472, 65535, 20000);
    start_range(3, 440, 1, 100, 1);
    while (started_frames[440] == 0)
      @(negedge clk);
    run_us(2);
    waits_before = longint'(counters[4]);
    first_start_us[440] = -1;
    start_range(3, 440, 2, 500, 1);
    start_range(3, 441, 1, 600, 1);
    start_range(3, 442, 1, 700, 1);
    while (longint'(counters[4]) == waits_before)
      @(negedge clk);
    discard_cycle = cycle;
    run_us(20);
    start_range(3, 443, 1, 800, 1);
    run_us(250);
    if (longint'(counters[4]) != waits_before + 1)
      fail($sformatf("first frames discarded for their bucket %0d, expected 1", longint'(counters[4]) - waits_before));
    if (first_job_cycle[441] < 0 || first_job_cycle[441] - discard_cycle > 100)
      fail($sformatf("first frame of session 441 dispatched %0d cycles after the discard ahead of it",
                     first_job_cycle[441] - discard_cycle));
    order_expected[0] = 441;
    order_expected[1] = 442;
    order_expected[2] = 443;
    order_expected[3] = 440;
    expect_dispatch_order("discard", 4);
    for (int session = 440; session < 444; session++)
      if (first_start_us[session] < 0 || !covered(session))
        fail($sformatf("range of session %0d not served", session));
  endtask

  // Disabled, reprovisioned and dropped sessions leave their places. A disabled session that is enabled and
  // asked again takes a new place.
  task automatic case_order_drop();
    int result;
    order_reset();
    for (int session = 450; session < 454; session++)
      provision_ok(session, 3, 1472, 65535, 20000);
    for (int session = 460; session < 464; session++)
      provision_ok(session, 4, 1472, 65535, 20000);
    stall_readers(1'b1);
    for (int session = 450; session < 454; session++)
      start_range(3, session, 1, 100 * session, 1);
    for (int session = 460; session < 463; session++)
      start_range(4, session, 1, 100 * session, 1);
    while (request_count[2] != 0 || request_count[3] != 0)
      @(negedge clk);
    run_us(2);
    provision(451, 3, 1'b0, 1472, 65535, 20000, result);
    provision_ok(452, 3, 1472, 65535, 20000);
    provision_ok(451, 3, 1472, 65535, 20000);
    start_range(3, 451, 2, 8000, 1);
    @(negedge clk);
    port_up[3] = 1'b0;
    run_us(60);
    @(negedge clk);
    port_up[3] = 1'b1;
    run_us(5);
    start_range(4, 463, 1, 9000, 1);
    start_range(4, 460, 2, 9100, 1);
    while (request_count[3] != 0)
      @(negedge clk);
    run_us(2);
    stall_readers(1'b0);
    run_us(80);
    order_expected[0] = 450;
    order_expected[1] = 453;
    order_expected[2] = 451;
    expect_dispatch_order("drop", 3);
    order_expected[0] = 463;
    order_expected[1] = 460;
    expect_dispatch_order("drop", 2);
    if (order_dispatch[452] != 0)
      fail("first frame of session 452 dispatched after it was provisioned again");
    for (int session = 461; session < 463; session++)
      if (order_dispatch[session] != 0)
        fail($sformatf("first frame of session %0d dispatched after its port was dropped", session));
    order_expected[2] = 450;
    order_expected[3] = 451;
    order_expected[4] = 453;
    for (int index = 0; index < 5; index++)
      if (!covered(order_expected[index]))
        fail($sformatf("range of session %0d not served", order_expected[index]));
  endtask

  // A TX reset restores the port's handed first frames at the head of its list in their former order,
  // ahead of requests that were accepted after them.
  task automatic case_order_tx();
    bit all_done;
    order_model = 1'b0;
    for (int session = 470; session < 475; session++)
      provision_ok(session, 5, 1472, 65535, 20000);
    port_hold[4] = 1'b1;
    for (int session = 470; session < 473; session++)
      start_range(5, session, 1, 100 * session, 1);
    while (port_slot_state[4][0] != 1 || port_slot_state[4][1] != 1 || port_slot_state[4][2] != 1)
      @(negedge clk);
    start_range(5, 473, 1, 100 * 473, 1);
    start_range(5, 474, 1, 100 * 474, 1);
    run_us(5);
    for (int session = 470; session < 475; session++)
      order_dispatch[session] = 0;
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    run_us(20);
    @(negedge clk);
    tx_up        = 1'b1;
    port_hold[4] = 1'b0;
    all_done = 1'b0;
    for (int step = 0; step < 20 && !all_done; step++) begin
      run_us(20);
      all_done = 1'b1;
      for (int session = 470; session < 475; session++)
        if (!covered(session))
          all_done = 1'b0;
    end
    for (int index = 0; index < 5; index++)
      order_expected[index] = 470 + index;
    expect_dispatch_order("tx", 5);
    for (int session = 470; session < 475; session++)
      if (!covered(session))
        fail($sformatf("range of session %0d not served after the TX reset", session));
    if (counters[13] < 3)
      fail($sformatf("%0d frames restored by the TX reset, expected 3", counters[13]));
  endtask

  // random requests and replacements on two ports, with backlogs from held ports and stalled readers,
  // checked against the order model
  int order_seed;

  function automatic int order_random(input int limit);
    order_seed = order_seed * 1103515245 + 12345;
    return int'((order_seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  task automatic case_order_random();
    int     span_us;
    bit     all_done;
    longint requests;
    order_reset();
    order_seed   = 7;
    record_bytes = 200;
    requests     = 0;
    span_us      = $test$plusargs("short") ? 400 : 1500;
    for (int session = 500; session < 540; session++)
      provision_ok(session, session % 2 + 1, 1472, 65535, 20000);
    for (int step = 0; step < span_us; step++) begin
      int choice;
      @(negedge clk);
      choice = order_random(100);
      if (choice < 3)
        port_hold[order_random(2)] = 1'b1;
      else if (choice < 8)
        port_hold[order_random(2)] = 1'b0;
      else if (choice < 10)
        stall_readers(1'b1);
      else if (choice < 14)
        stall_readers(1'b0);
      for (int count = order_random(4) / 2; count > 0; count--) begin
        int session;
        session = 500 + order_random(40);
        if (request_count[session % 2] < REQUEST_DEPTH - 1) begin
          requests++;
          first_start_us[session] = -1;
          start_range(session % 2 + 1, session, int'(requests), 1000 * longint'(requests),
                      1 + order_random(30));
        end
      end
      run_us(1);
    end
    @(negedge clk);
    port_hold[0] = 1'b0;
    port_hold[1] = 1'b0;
    stall_readers(1'b0);
    all_done = 1'b0;
    for (int step = 0; step < 100 && !all_done; step++) begin
      run_us(20);
      all_done = 1'b1;
      for (int session = 500; session < 540; session++)
        if (current_request[session] >= 0 && !covered(session))
          all_done = 1'b0;
    end
    for (int session = 500; session < 540; session++) begin
      if (current_request[session] >= 0 && (first_start_us[session] < 0 || !covered(session)))
        fail($sformatf("range of session %0d not served", session));
    end
    $display("random: %0d requests, %0d first frames checked, up to %0d waiting on one port", requests,
             order_checked, order_longest);
    if (order_longest < 12)
      fail($sformatf("only %0d first frames waited on one port, the case needs 12", order_longest));
  endtask

  // A replacing request accepted while the scheduler chooses its session as the head. The readers come back
  // at every phase of the accept, and the session's new first frame must still follow the request before it.
  task automatic case_order_void();
    int trials;
    int void_kept;
    void_kept = 0;
    order_reset();
    provision_ok(480, 2, 1472, 65535, 20000);
    provision_ok(481, 2, 1472, 65535, 20000);
    trials = 40;
    for (int phase = 0; phase < trials; phase++) begin
      order_dispatch[480] = 0;
      order_dispatch[481] = 0;
      stall_readers(1'b1);
      start_range(2, 480, 3 * phase + 1, 1000, 1);
      start_range(2, 481, 3 * phase + 2, 2000, 1);
      while (request_count[1] != 0)
        @(negedge clk);
      run_us(1);
      start_range(2, 480, 3 * phase + 3, 3000, 1);
      repeat (phase) @(negedge clk);
      stall_readers(1'b0);
      // a frame of the replaced request still in its reader is sent ahead of the others, three frame times
      for (int step = 0; step < 60 && !(covered(480) && covered(481)); step++)
        run_us(1);
      if (order_dispatch[481] == 0 || order_dispatch[480] <= order_dispatch[481])
        fail($sformatf("phase %0d: the replacing request of session 480 went ahead of session 481", phase));
      for (int session = 480; session < 482; session++)
        if (!covered(session))
          fail($sformatf("phase %0d: range of session %0d not served", phase, session));
      if (starts_of(480, 3 * phase + 1) > 1 ||
          starts_of(480, 3 * phase + 1) == 1 && first_job_at(480, 3 * phase + 3) <= start_at(480, 3 * phase + 1))
        fail($sformatf("phase %0d: the replaced frame started %0d times, the new range's first job in cycle %0d",
                       phase, starts_of(480, 3 * phase + 1), first_job_at(480, 3 * phase + 3)));
      if (starts_of(480, 3 * phase + 1) == 1)
        void_kept++;
    end
    $display("void: the replaced frame was kept and sent in %0d of %0d phases", void_kept, trials);
    if (void_kept == 0)
      fail("no phase kept a replaced frame in its reader");
  endtask

  // List operations in consecutive cycles: a provisioning holds issue while an accept that appends a
  // session and a replacing request of the session before it wait, so the replacement reads the link that
  // the append writes in the same cycle. The two requests come at every phase of the provisioning.
  int order_collisions;

  always @(posedge clk)
    if (rst_n && dut.u_scheduler.list_pop &&
        (dut.u_scheduler.next_we && dut.u_scheduler.next_waddr == dut.u_scheduler.list_next_op.session ||
         dut.u_scheduler.prev_we && dut.u_scheduler.prev_waddr == dut.u_scheduler.list_next_op.session))
      order_collisions++;

  task automatic case_order_collide();
    int trials;
    order_reset();
    order_collisions = 0;
    provision_ok(490, 1, 1472, 65535, 20000);
    provision_ok(491, 1, 1472, 65535, 20000);
    trials = 30;
    for (int phase = 0; phase < trials; phase++) begin
      order_dispatch[490] = 0;
      order_dispatch[491] = 0;
      stall_readers(1'b1);
      start_range(1, 490, 3 * phase + 1, 1000, 1);
      while (request_count[0] != 0)
        @(negedge clk);
      run_us(1);
      fork
        provision_ok(499, 2, 1472, 65535, 20000);
        begin
          repeat (phase) @(negedge clk);
          start_range(1, 491, 3 * phase + 2, 2000, 1);
          start_range(1, 490, 3 * phase + 3, 3000, 1);
        end
      join
      run_us(2);
      stall_readers(1'b0);
      run_us(30);
      if (order_dispatch[491] == 0 || order_dispatch[490] <= order_dispatch[491])
        fail($sformatf("phase %0d: the replacing request of session 490 went ahead of session 491", phase));
      for (int session = 490; session < 492; session++)
        if (!covered(session))
          fail($sformatf("phase %0d: range of session %0d not served", phase, session));
    end
    $display("collide: %0d link reads took the word written in the same cycle", order_collisions);
    if (order_collisions == 0)
      fail("no link read met a write of its word");
  endtask

  // next_seq steps across a multiple of 65,536 by data, MISSING and TOO_LARGE results and by rewinds
  task automatic case_carry();
    longint boundary;
    longint recovered_before;
    boundary = 64'h72_6dcc_0000;
    provision_ok(80, 1, 1472, 65535, 20000);
    provision_ok(81, 2, 1472, 65535, 20000);
    provision_ok(82, 3, 1472, 65535, 20000);
    provision_ok(83, 4, 1472, 65535, 20000);
    provision_ok(84, 5, 1472, 65535, 20000);

    // one record per datagram
    start_range(1, 80, 1, boundary - 3, 8);
    run_us(150);
    if (!covered(80))
      fail("data datagrams across the multiple did not serve the range of session 80");

    // MISSING 64 ending exactly on the multiple, then MISSING 6
    missing_from = boundary - 64;
    missing_to   = boundary + 16;
    start_range(2, 81, 1, boundary - 64, 70);
    run_us(40);
    if (!covered(81))
      fail("MISSING runs across the multiple did not serve the range of session 81");
    missing_from = 0;
    missing_to   = 0;

    // TOO_LARGE just below the multiple
    too_large_seq = boundary - 1;
    start_range(3, 82, 1, boundary - 2, 4);
    run_us(60);
    if (!covered(82))
      fail("a TOO_LARGE status before the multiple did not serve the range of session 82");
    too_large_seq = -1;

    // rewinds across the multiple, of a data datagram and of a MISSING run of 40,000 below the index window
    record_bytes  = 200;
    missing_from  = boundary - 40000;
    missing_to    = boundary;
    missing_limit = 65535;
    port_hold[3]  = 1'b1;
    port_hold[4]  = 1'b1;
    start_range(4, 83, 1, boundary - 3, 20);
    start_range(5, 84, 1, boundary - 40000, 40010);
    while (port_slot_state[3][0] != 1 && port_slot_state[3][1] != 1 && port_slot_state[3][2] != 1 ||
           port_slot_state[4][0] != 1 && port_slot_state[4][1] != 1 && port_slot_state[4][2] != 1)
      @(negedge clk);
    run_us(2);
    recovered_before = longint'(counters[13]);
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    run_us(20);
    @(negedge clk);
    tx_up        = 1'b1;
    port_hold[3] = 1'b0;
    port_hold[4] = 1'b0;
    run_us(100);
    if (longint'(counters[13]) != recovered_before + 2)
      fail($sformatf("%0d frames rewound, expected 2", longint'(counters[13]) - recovered_before));
    if (!covered(83))
      fail("the range of session 83 was not served after the rewind across the multiple");
    if (answered[84] != 40010)
      fail($sformatf("%0d sequence numbers of session 84 answered after the rewind, expected 40010", answered[84]));
  endtask

  // a first frame whose session is replaced while it is built keeps the port's first-frame turn
  task automatic case_stale_turn();
    int     sessions [3];
    longint freed;
    sessions = '{300, 301, 302};
    for (int index = 0; index < 3; index++)
      provision_ok(sessions[index], 4, 1472, 65535, 20000);
    build_cycles = 600;
    for (int index = 0; index < 3; index++)
      start_range(4, sessions[index], 1, 1000 * (index + 1), 1);
    while (first_job_cycle[sessions[0]] < 0)
      @(negedge clk);
    run_us(2);
    first_job_cycle[sessions[0]] = -1;
    first_start_us[sessions[0]]  = -1;
    start_range(4, sessions[0], 2, 5000, 1);
    while (request_count[3] != 0)
      @(negedge clk);
    run_us(2);
    // the kept frame and the second session's frame hold both turns, so the third waits for a hand-off
    if (first_job_cycle[sessions[2]] >= 0)
      fail($sformatf("first frame of session %0d dispatched while the replaced frame kept its turn", sessions[2]));
    run_us(100);
    freed = first_handoff_cycle[sessions[0]];
    if (freed < 0 || first_handoff_cycle[sessions[1]] >= 0 && first_handoff_cycle[sessions[1]] < freed)
      freed = first_handoff_cycle[sessions[1]];
    if (first_job_cycle[sessions[2]] < 0 || freed < 0)
      fail($sformatf("first frame of session %0d never dispatched", sessions[2]));
    else if (first_job_cycle[sessions[2]] < freed || first_job_cycle[sessions[2]] - freed > 40)
      fail($sformatf("first frame of session %0d dispatched in cycle %0d, a turn was freed in cycle %0d",
                     sessions[2], first_job_cycle[sessions[2]], freed));
    for (int index = 1; index < 3; index++)
      if (first_start_us[sessions[index]] < 0 || !covered(sessions[index]))
        fail($sformatf("range of session %0d not served", sessions[index]));
    if (start_at(sessions[0], 2) < 0 || !covered(sessions[0]))
      fail($sformatf("replacing range of session %0d not served", sessions[0]));
    if (!(start_at(sessions[0], 1) < start_at(sessions[1], 1) && start_at(sessions[1], 1) < start_at(sessions[2], 1) &&
          start_at(sessions[2], 1) < start_at(sessions[0], 2)))
      fail("first frames did not start in the order of their requests");
    if (late_frames[sessions[0]] != 1 || starts_of(sessions[0], 1) != 1 || start_seq(sessions[0], 1) != 1000)
      fail($sformatf("the replaced first frame started %0d times, expected once", starts_of(sessions[0], 1)));
    if (first_job_at(sessions[0], 2) <= start_at(sessions[0], 1))
      fail("the replacing range's first frame was dispatched before the replaced frame started");

    // A port drop makes both first frames in readers stale, and they give up their turns at once. A request
    // accepted once the drop has ended is dispatched while their readers are still busy.
    for (int index = 303; index < 306; index++)
      provision_ok(index, 4, 1472, 65535, 20000);
    build_cycles = 3000;
    start_range(4, 303, 1, 1000, 100);
    start_range(4, 304, 1, 2000, 100);
    wait_first_job(303, 1);
    wait_first_job(304, 1);
    build_cycles = 60;
    run_us(1);
    @(negedge clk);
    port_up[3] = 1'b0;
    current_request[303] = -1;
    current_request[304] = -1;
    run_us(5);
    @(negedge clk);
    port_up[3] = 1'b1;
    // the sweep over 1,024 sessions ends within about 21 us of the fall
    run_us(25);
    start_range(4, 305, 1, 3000, 1);
    while (request_count[3] != 0)
      @(negedge clk);
    run_us(2);
    for (int index = 0; index < 8; index++) begin
      job_t building;
      building = reader_job[index];
      if (reader_busy[index] && (building.session == 10'd303 || building.session == 10'd304) &&
          first_job_cycle[305] >= 0 && first_job_cycle[305] - accept_cycle[305] > 40)
        fail($sformatf("drop: first frame of session 305 dispatched %0d cycles after its request, while the stale frame of session %0d was built",
                       first_job_cycle[305] - accept_cycle[305], building.session));
    end
    if (first_job_cycle[305] < 0)
      fail("drop: first frame of session 305 not dispatched within 2 us while the stale frames were built");
    run_us(60);
    if (starts_of(303, 1) != 0 || starts_of(304, 1) != 0)
      fail("drop: a first frame made stale by the port drop started");
    if (first_start_us[305] < 0 || !covered(305))
      fail("drop: range of session 305 not served");
  endtask

  // a continuation dispatched while first frames of its port wait for dispatch leaves a free slot for each of
  // them, up to two
  task automatic case_first_slot();
    int sessions [3];
    int conts_beside;
    sessions = '{311, 312, 313};
    cfg.max_feed_payload = 11'd100;
    provision_ok(310, 3, 150, 65535, 20000);
    for (int index = 0; index < 3; index++)
      provision_ok(sessions[index], 3, 1472, 65535, 20000);
    record_bytes = 100;
    build_cycles = 200;
    conts_beside = 0;
    start_range(3, 310, 1, 100, 30);
    while (started_frames[310] < 2)
      @(negedge clk);
    for (int index = 0; index < 3; index++)
      start_range(3, sessions[index], 1, 1000 * (index + 1), 1);
    run_us(200);
    for (int index = 0; index < 3; index++)
      if (first_job_cycle[sessions[index]] < 0)
        fail($sformatf("first frame of session %0d never dispatched", sessions[index]));
    for (int job = 0; job < cont_job_cycle.size(); job++) begin
      int waiting;
      waiting = 0;
      for (int index = 0; index < 3; index++)
        if (cont_job_cycle[job] > accept_cycle[sessions[index]] + 12 &&
            (first_job_cycle[sessions[index]] < 0 || cont_job_cycle[job] < first_job_cycle[sessions[index]]))
          waiting++;
      if (cont_job_port[job] == 3 && cont_job_free[job] < (waiting < 2 ? waiting : 2))
        fail($sformatf("continuation dispatched with %0d free slots while %0d first frames waited",
                       cont_job_free[job], waiting));
      if (cont_job_port[job] == 3 && waiting != 0)
        conts_beside++;
    end
    if (conts_beside == 0)
      fail("no continuation was dispatched while a first frame waited, so the rule was not exercised");
    for (int index = 0; index < 3; index++)
      if (first_start_us[sessions[index]] < 0 || !covered(sessions[index]))
        fail($sformatf("range of session %0d not served", sessions[index]));
    if (!covered(310))
      fail("the continuations of session 310 were not all sent");
  endtask

  // two first frames of a port are built at once and handed to the port in the order of their requests, the
  // older one last out of its reader here
  task automatic case_two_turns();
    int sessions [3];
    sessions = '{320, 321, 322};
    for (int index = 0; index < 3; index++)
      provision_ok(sessions[index], 2, 1472, 65535, 20000);
    build_cycles = 300;
    extra_build[sessions[0]] = 200;
    for (int index = 0; index < 3; index++)
      start_range(2, sessions[index], 1, 1000 * (index + 1), 1);
    run_us(100);
    for (int index = 0; index < 3; index++)
      if (first_job_cycle[sessions[index]] < 0 || first_handoff_cycle[sessions[index]] < 0 ||
          first_start_us[sessions[index]] < 0 || !covered(sessions[index]))
        fail($sformatf("range of session %0d not served", sessions[index]));
    if (first_job_cycle[sessions[1]] >= first_handoff_cycle[sessions[0]])
      fail("the second first frame was not dispatched before the first was handed to the port");
    if (first_job_cycle[sessions[2]] < first_handoff_cycle[sessions[0]])
      fail("a third first frame of the port was dispatched while two held their turns");
    if (first_handoff_rank[sessions[1]] <= first_handoff_rank[sessions[0]] ||
        first_handoff_rank[sessions[2]] <= first_handoff_rank[sessions[1]])
      fail("first frames were not handed to the port in the order of their requests");
    if (first_start_rank[sessions[1]] <= first_start_rank[sessions[0]] ||
        first_start_rank[sessions[2]] <= first_start_rank[sessions[1]])
      fail("first frames did not start in the order of their requests");
  endtask

  // Random requests, replacements, provisioning, port drops and TX resets on three ports, with hand-offs and
  // starts held back at random and readers of random length, so that the younger of two first frames is often
  // built first. A model kept from the jobs and hand-offs checks the two turns, the order of first-frame
  // hand-offs among frames still valid, and the order of the first frames restored or rebuilt after a TX reset.
  localparam int STRESS_JOBS = 8192;

  bit     stress_on;
  int     stress_jobs;
  int     stress_session  [STRESS_JOBS];
  int     stress_request  [STRESS_JOBS];
  int     stress_port     [STRESS_JOBS];
  bit     stress_handed   [STRESS_JOBS];
  bit     stress_resolved [STRESS_JOBS];
  bit     stress_result   [STRESS_JOBS];
  bit     stress_kept     [STRESS_JOBS];
  bit     stress_kept_ready [STRESS_JOBS];
  int     stress_kept_count;
  int     stress_kept_ready_count;
  int     stress_epoch    [STRESS_JOBS];
  int     stress_reset_epoch;
  int     snap_length  [5];
  int     snap_session [5][16];
  int     snap_request [5][16];
  bit     snap_done    [5][16];
  int     stress_turn_errors;
  int     stress_order_errors;
  int     stress_restore_errors;
  int     stress_checked_handoffs;
  int     stress_checked_restores;
  int     stress_most_live;
  bit     stress_tx_was_up;
  bit     stress_port_was_up [5];

  function automatic bit stress_current(input int job);
    return !stress_resolved[job] && current_request[stress_session[job]] == stress_request[job] &&
           stress_epoch[job] == stress_reset_epoch;
  endfunction

  // a first frame replaced or provisioned before its hand-off keeps its turn until its hand-off or its discard
  function automatic bit stress_live(input int job);
    return !stress_handed[job] && (stress_current(job) ||
           stress_kept[job] && !stress_resolved[job] && stress_epoch[job] == stress_reset_epoch);
  endfunction

  always @(posedge clk) begin
    if (rst_n && stress_on) begin
      // A TX reset ends the validity of every frame in flight; keep the order of those not yet handed. The
      // reset is taken where the engine decides it, because dispatches decided before that belong to the frames
      // that it recovers.
      if (dut.stage_valid[6] && dut.stage_kind[6] == session_pkg::OP_TX_DOWN) begin
        for (int port = 0; port < 5; port++)
          snap_length[port] = 0;
        for (int job = 0; job < stress_jobs; job++)
          if (stress_current(job) && !stress_handed[job] && snap_length[stress_port[job]] < 16) begin
            int port;
            port = stress_port[job];
            snap_session[port][snap_length[port]] = stress_session[job];
            snap_request[port][snap_length[port]] = stress_request[job];
            snap_done[port][snap_length[port]]    = 1'b0;
            snap_length[port]++;
          end
        stress_reset_epoch++;
      end

      for (int port = 0; port < 5; port++) begin
        if (stress_port_was_up[port] && !port_up[port])
          for (int job = 0; job < stress_jobs; job++)
            if (stress_port[job] == port)
              stress_resolved[job] = 1'b1;
        stress_port_was_up[port] = port_up[port];
      end

      // a first frame discarded for its bucket is no longer a frame
      if (dut.stage_valid[6] && dut.count_pulse[4])
        for (int job = 0; job < stress_jobs; job++)
          if (stress_session[job] == int'(dut.stage_session[6]))
            stress_resolved[job] = 1'b1;

      // results taken, kept frames and stale results
      for (int index = 0; index < 8; index++) begin
        job_t finished;
        finished = reader_job[index];
        if (done_valid[index] && done_ready[index] && finished.first)
          for (int job = 0; job < stress_jobs; job++)
            if (stress_session[job] == int'(finished.session) && stress_request[job] == int'(finished.request_id))
              stress_result[job] = 1'b1;
      end
      if (dut.stage_valid[6] && (dut.accepted_s6 || dut.stage_kind[6] == session_pkg::OP_PROVISION && dut.drop_frame))
        for (int job = 0; job < stress_jobs; job++)
          if (stress_session[job] == int'(dut.stage_session[6]) && !stress_handed[job] && !stress_resolved[job] &&
              stress_epoch[job] == stress_reset_epoch) begin
            // a frame not yet handed is kept, in its reader or built and waiting for its hand-off
            if (!stress_kept[job]) begin
              stress_kept[job]       = 1'b1;
              stress_kept_ready[job] = stress_result[job];
              stress_kept_count++;
              if (stress_result[job])
                stress_kept_ready_count++;
            end
          end
      // a frame kept in its reader and discarded for its bucket gives up its turn
      if (dut.stage_valid[6] && dut.stage_kind[6] == session_pkg::OP_READER && dut.count_pulse[10])
        for (int job = 0; job < stress_jobs; job++)
          if (stress_session[job] == int'(dut.stage_session[6]) && stress_kept[job] && stress_result[job] &&
              !stress_kept_ready[job])
            stress_resolved[job] = 1'b1;

      // first-frame jobs: at most two valid unhanded first frames per port, and the order after a TX reset
      if (dut.stage_valid[6] && dut.stage_kind[6] == session_pkg::OP_DISPATCH && dut.dispatch_commit &&
          dut.job_next.first && stress_jobs < STRESS_JOBS) begin
          int port;
          int session;
          int live;
          int place;
          job_t decided;
          decided = dut.job_next;
          port    = int'(decided.port) - 1;
          session = int'(decided.session);
          live    = 0;
          for (int job_index = 0; job_index < stress_jobs; job_index++)
            if (stress_port[job_index] == port && stress_live(job_index))
              live++;
          if (live >= 2) begin
            stress_turn_errors++;
            fail($sformatf("stress: first frame of session %0d dispatched on port %0d while %0d valid first frames wait for their hand-off",
                           session, port + 1, live));
          end
          if (live + 1 > stress_most_live)
            stress_most_live = live + 1;
          place = -1;
          for (int entry = 0; entry < snap_length[port]; entry++)
            if (snap_session[port][entry] == session && snap_request[port][entry] == int'(decided.request_id) &&
                !snap_done[port][entry])
              place = entry;
          if (place >= 0) begin
            stress_checked_restores++;
            for (int entry = 0; entry < place; entry++)
              if (!snap_done[port][entry] && current_request[snap_session[port][entry]] == snap_request[port][entry]) begin
                stress_restore_errors++;
                fail($sformatf("stress: after the TX reset, session %0d rebuilt ahead of session %0d dispatched before it",
                               session, snap_session[port][entry]));
              end
            snap_done[port][place] = 1'b1;
          end else begin
            bit had_first;
            had_first = 1'b0;
            for (int job_index = 0; job_index < stress_jobs; job_index++)
              if (stress_session[job_index] == session && stress_request[job_index] == int'(decided.request_id) &&
                  stress_epoch[job_index] != stress_reset_epoch)
                had_first = 1'b1;
            if (!had_first)
              for (int entry = 0; entry < snap_length[port]; entry++)
                if (!snap_done[port][entry] && current_request[snap_session[port][entry]] == snap_request[port][entry]) begin
                  stress_restore_errors++;
                  fail($sformatf("stress: after the TX reset, session %0d dispatched ahead of session %0d whose first frame was being built",
                                 session, snap_session[port][entry]));
                end
          end
          stress_session[stress_jobs]  = session;
          stress_request[stress_jobs]  = int'(decided.request_id);
          stress_port[stress_jobs]     = port;
          stress_handed[stress_jobs]   = 1'b0;
          stress_resolved[stress_jobs] = 1'b0;
          stress_result[stress_jobs]   = 1'b0;
          stress_kept[stress_jobs]     = 1'b0;
          stress_kept_ready[stress_jobs] = 1'b0;
          stress_epoch[stress_jobs]    = stress_reset_epoch;
          stress_jobs++;
        end

      // first-frame hand-offs in the order of dispatch among frames still valid
      for (int port = 0; port < 5; port++)
        if (txd_valid[port] && txd_ready[port] && txd[port].first) begin
          int found;
          found = -1;
          for (int job_index = 0; job_index < stress_jobs; job_index++)
            if (stress_port[job_index] == port && stress_session[job_index] == int'(txd[port].session) &&
                !stress_handed[job_index] && stress_epoch[job_index] == stress_reset_epoch)
              found = job_index;
          if (found >= 0) begin
            bit was_live;
            was_live = stress_live(found);
            stress_handed[found] = 1'b1;
            stress_checked_handoffs++;
            if (was_live)
              for (int job_index = 0; job_index < found; job_index++)
                if (stress_port[job_index] == port && stress_live(job_index)) begin
                  stress_order_errors++;
                  fail($sformatf("stress: first frame of session %0d handed to port %0d ahead of session %0d dispatched before it",
                                 txd[port].session, port + 1, stress_session[job_index]));
                end
          end
        end

      // the engine's own view: at most two first frames of a port hold a turn, and no hand-off overwrites a queued one
      for (int port = 0; port < 5; port++) begin
        int live;
        live = 0;
        for (int slot = 0; slot < SLOTS; slot++)
          live += dut.first_live[port * SLOTS + slot];
        if (live > 2)
          fail($sformatf("stress: %0d first frames of port %0d hold a turn", live, port + 1));
      end
      if (dut.handoff_open && dut.handoff_valid_q[dut.handoff_index] &&
          !(txd_valid[dut.handoff_index / 4] && txd_ready[dut.handoff_index / 4] &&
            dut.presented[dut.handoff_index / 4] == dut.handoff_index[1:0]))
        fail($sformatf("stress: hand-off into queue entry %0d, which holds a frame", dut.handoff_index));
    end
  end

  task automatic case_turn_stress();
    int     span_us;
    int     seed_value;
    bit     all_done;
    longint requests;
    int     tx_down_left;
    int     port_down_left [3];
    int     port_drop_clear [3];
    stress_on          = 1'b1;
    stress_jobs        = 0;
    stress_reset_epoch = 0;
    stress_most_live   = 0;
    stress_kept_count  = 0;
    stress_kept_ready_count = 0;
    stress_tx_was_up   = 1'b1;
    for (int port = 0; port < 5; port++) begin
      stress_port_was_up[port] = 1'b1;
      snap_length[port]        = 0;
    end
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 11;
    order_seed   = seed_value;
    record_bytes = 300;
    build_cycles = 40;
    bucket_exact = 1'b0;
    requests     = 0;
    tx_down_left = 0;
    for (int port = 0; port < 3; port++) begin
      port_down_left[port]  = 0;
      port_drop_clear[port] = 0;
    end
    if (!$value$plusargs("span_us=%d", span_us))
      span_us = $test$plusargs("short") ? 500 : 3000;
    // +slow_buckets gives every other session a bucket of one frame that refills in about 130 us, so that
    // first frames are discarded for their buckets and built again
    for (int session = 700; session < 748; session++)
      if ($test$plusargs("slow_buckets") && session % 2 == 0)
        provision_ok(session, session % 3 + 1, 1472, 3000, 1600);
      else
        provision_ok(session, session % 3 + 1, 1472, 65535, 20000);
    for (int step = 0; step < span_us; step++) begin
      int choice;
      @(negedge clk);
      choice = order_random(1000);
      if (choice < 30)
        port_hold[order_random(3)] = 1'b1;
      else if (choice < 90)
        port_hold[order_random(3)] = 1'b0;
      else if (choice < 120)
        txd_block[order_random(3)] = 1'b1;
      else if (choice < 200)
        txd_block[order_random(3)] = 1'b0;
      else if (choice < 220)
        stall_readers(1'b1);
      else if (choice < 260)
        stall_readers(1'b0);
      else if (choice < 266 && tx_down_left == 0) begin
        tx_up        = 1'b0;
        tx_down_left = 1 + order_random(12);
      end else if (choice < 270) begin
        int port;
        port = order_random(3);
        if (port_down_left[port] == 0 && port_drop_clear[port] == 0) begin
          port_up[port]         = 1'b0;
          port_down_left[port]  = 3 + order_random(6);
          port_drop_clear[port] = 2;
        end
      end else if (choice < 276) begin
        int session;
        int result;
        session = 700 + order_random(48);
        current_request[session] = -1;
        if ($test$plusargs("slow_buckets") && session % 2 == 0)
          provision(session, session % 3 + 1, 1'b1, 1472, 3000, 1600, result);
        else
          provision(session, session % 3 + 1, 1'b1, 1472, 65535, 20000, result);
      end
      for (int count = order_random(5) / 2; count > 0; count--) begin
        int session;
        int port;
        session = 700 + order_random(48);
        port    = session % 3;
        if (request_count[port] < REQUEST_DEPTH - 1 && port_down_left[port] == 0 && port_drop_clear[port] == 0) begin
          requests++;
          first_start_us[session] = -1;
          extra_build[session]    = order_random(300);
          start_range(port + 1, session, int'(requests), 1000 * longint'(requests), 1 + order_random(12));
        end
      end
      run_us(1);
      if (tx_down_left > 0) begin
        tx_down_left--;
        if (tx_down_left == 0) begin
          @(negedge clk);
          tx_up = 1'b1;
        end
      end
      for (int port = 0; port < 3; port++) begin
        if (port_down_left[port] > 0) begin
          port_down_left[port]--;
          if (port_down_left[port] == 0) begin
            @(negedge clk);
            port_up[port] = 1'b1;
          end
        end else if (port_drop_clear[port] > 0) begin
          // the drop sweep covers every session; requests of the port are sent again only after it
          port_drop_clear[port]--;
          if (port_drop_clear[port] == 0) begin
            for (int session = 700; session < 748; session++)
              if (session % 3 == port)
                current_request[session] = -1;
            run_us(40);
          end
        end
      end
    end
    @(negedge clk);
    tx_up = 1'b1;
    // a port still down or in its drop sweep has dropped its sessions
    for (int port = 0; port < 3; port++)
      if (port_down_left[port] > 0 || port_drop_clear[port] > 0)
        for (int session = 700; session < 748; session++)
          if (session % 3 == port)
            current_request[session] = -1;
    for (int port = 0; port < 5; port++) begin
      port_hold[port] = 1'b0;
      txd_block[port] = 1'b0;
      port_up[port]   = 1'b1;
    end
    stall_readers(1'b0);
    all_done = 1'b0;
    for (int step = 0; step < 2000 && !all_done; step++) begin
      run_us(20);
      all_done = 1'b1;
      for (int session = 700; session < 748; session++)
        if (current_request[session] >= 0 && !covered(session))
          all_done = 1'b0;
    end
    run_us(50);
    for (int session = 700; session < 748; session++)
      if (current_request[session] >= 0 && (first_start_us[session] < 0 || !covered(session)))
        fail($sformatf("stress: range of session %0d not served", session));
    for (int entry = 0; entry < 5 * SLOTS; entry++)
      if (dut.slot_state[entry] != session_pkg::SLOT_FREE || dut.slot_relist[entry])
        fail($sformatf("stress: slot entry %0d left in state %0d (relist %0d) after the traffic ended", entry,
                       dut.slot_state[entry], dut.slot_relist[entry]));
    if (dut.handoff_valid_q != '0 || dut.u_scheduler.list_filled != '0)
      fail("stress: a hand-off or a first-frame list entry left after the traffic ended");
    $display("stress: %0d requests, %0d first jobs, %0d hand-offs and %0d rebuilt first frames checked, %0d TX resets, up to %0d first frames per port at once, %0d first frames discarded for their buckets",
             requests, stress_jobs, stress_checked_handoffs, stress_checked_restores, stress_reset_epoch, stress_most_live,
             counters[4]);
    $display("stress: %0d first frames kept by a replacement or a provisioning, %0d of them built and waiting for their hand-offs",
             stress_kept_count, stress_kept_ready_count);
    $display("stress: at the end drop mask %b, drop phase %0d, port up %b, requests waiting %0d %0d %0d, tx_up %0d, running %0d",
             dut.drop_mask, dut.drop_phase, dut.port_up_q, request_count[0], request_count[1], request_count[2],
             dut.tx_up_q, dut.running);
    if (stress_most_live < 2 || stress_checked_restores == 0 || stress_kept_count == 0 || stress_kept_ready_count == 0)
      fail("stress: the case did not reach two first frames of a port, a rebuilt first frame, a first frame kept in its reader or one kept while waiting for its hand-off");
  endtask

  // event trace between +trace_from and +trace_to (ns)
  longint trace_from = -1;
  longint trace_to   = -1;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))     trace_to   = -1;
  end

  always @(posedge clk)
    if (rst_n && trace_from >= 0 && $time >= trace_from && $time <= trace_to) begin
      if (dut.stage_valid[6])
        $display("T %0d S6 kind %0d session %0d port %0d first %0d entry %0d commit %0d accepted %0d listed %0d->%0d pending %0d first %0d in_flight %0d gen %0d relist %0d waits %0d front %0d remove %0d tail %0d",
                 $time, dut.stage_kind[6], dut.stage_session[6], dut.s6.arg.port,
                 dut.s6.arg.first, dut.s6.arg.entry, dut.dispatch_commit, dut.accepted_s6,
                 dut.flags_s6.listed, dut.flags_next.listed, dut.flags_s6.pending, dut.flags_s6.first,
                 dut.flags_s6.in_flight, dut.flags_s6.generation, dut.recover_relist, dut.recover_waits,
                 dut.list_front, dut.list_remove, dut.list_tail);
      for (int index = 0; index < 8; index++)
        if (job_valid[index] && job_ready[index])
          $display("T %0d JOB reader %0d session %0d port %0d slot %0d first %0d request %0d", $time, index,
                   job[index].session, job[index].port, job[index].slot, job[index].first, job[index].request_id);
      for (int port = 0; port < 5; port++)
        if (txd_valid[port] && txd_ready[port])
          $display("T %0d HANDOFF port %0d slot %0d session %0d first %0d", $time, port + 1, txd[port].slot,
                   txd[port].session, txd[port].first);
      for (int index = 0; index < 8; index++)
        if (done_valid[index] && done_ready[index])
          $display("T %0d RESULT reader %0d session %0d port %0d slot %0d first %0d", $time, index,
                   done[index].session, done[index].port, done[index].slot, done[index].first);
      for (int port = 0; port < 5; port++)
        if (txe_valid[port] && txe_ready[port])
          $display("T %0d EVENT port %0d kind %0d slot %0d session %0d", $time, port + 1, txe[port].kind,
                   txe[port].slot, txe[port].session);
      if (request_event_valid)
        $display("T %0d REQUEST port %0d session %0d id %0d", $time, request_event.port, request_event.session,
                 request_event.request_id);
    end

  // kept first frames

  task automatic expect_bucket(input int session, input string name);
    longint expected;
    longint stored;
    logic [53:0] word;
    expected = model_level[session] + model_rate[session] * (longint'(now_us) - model_last[session]);
    if (expected > model_depth[session] * 256)
      expected = model_depth[session] * 256;
    word   = dut.u_pacer.u_bucket_ram.memory[session];
    stored = longint'($signed(word[53:24])) + model_rate[session] * (longint'(now_us) - longint'(word[23:0]));
    if (stored > model_depth[session] * 256)
      stored = model_depth[session] * 256;
    if (stored != expected)
      fail($sformatf("%s: bucket of session %0d at %0d, expected %0d", name, session, stored, expected));
  endtask

  task automatic wait_first_job(input int session, input int request_id);
    while (first_job_at(session, request_id) < 0)
      @(negedge clk);
  endtask

  // the replaced request's first frame starts once with its first datagram, and the new one follows its start
  task automatic expect_kept(input string name, input int session, input int old_request, input longint old_seq,
                             input int new_request);
    if (starts_of(session, old_request) != 1 || start_seq(session, old_request) != old_seq)
      fail($sformatf("%s: the kept frame of session %0d started %0d times, from seq %0d", name, session,
                     starts_of(session, old_request), start_seq(session, old_request)));
    if (first_job_at(session, new_request) <= start_at(session, old_request))
      fail($sformatf("%s: new first frame of session %0d dispatched in cycle %0d, the kept frame started in %0d",
                     name, session, first_job_at(session, new_request), start_at(session, old_request)));
    if (start_at(session, new_request) < 0 || !covered(session))
      fail($sformatf("%s: the new range of session %0d was not served", name, session));
    $display("%s %s: kept frame started in cycle %0d, new first frame dispatched %0d cycles later", test_name, name,
             start_at(session, old_request), first_job_at(session, new_request) - start_at(session, old_request));
  endtask

  task automatic case_kept_first();
    longint stale_before;
    longint waits_before;
    longint discard_cycle;
    longint checked_cycles;
    int     result;
    int     entry_old;
    int     entry_young;
    int     reader_old;
    int     reader_young;
    int     old_priority_lost;
    int     young_priority_held;
    int     both_built;

    // replaced while built
    provision_ok(600, 1, 1472, 800, 20000);
    stale_before = longint'(counters[10]);
    build_cycles = 600;
    start_range(1, 600, 1, 1000, 100);
    wait_first_job(600, 1);
    run_us(2);
    start_range(1, 600, 2, 5000, 3);
    build_cycles = 60;
    while (start_at(600, 1) < 0 && first_job_at(600, 2) < 0 && now_us < 24'(accept_us[600] + 40))
      @(negedge clk);
    if (first_job_at(600, 2) >= 0 && start_at(600, 1) < 0)
      fail("replaced: the new first frame was dispatched while the kept frame was built");
    run_us(80);
    expect_kept("replaced", 600, 1, 1000, 2);
    expect_bucket(600, "replaced");

    // provisioned while built, once enabled and once disabling
    provision_ok(601, 2, 1472, 800, 20000);
    provision_ok(602, 3, 1472, 800, 20000);
    build_cycles = 600;
    start_range(2, 601, 1, 1000, 100);
    start_range(3, 602, 1, 2000, 100);
    wait_first_job(601, 1);
    wait_first_job(602, 1);
    build_cycles = 60;
    run_us(2);
    current_request[601] = -1;
    current_request[602] = -1;
    provision_ok(601, 2, 1472, 800, 20000);
    provision(602, 3, 1'b0, 1472, 800, 20000, result);
    if (result != 0)
      fail($sformatf("disabling session 602 returned %0d", result));
    run_us(1);
    provision_ok(602, 3, 1472, 800, 20000);
    start_range(2, 601, 2, 5000, 3);
    start_range(3, 602, 2, 6000, 3);
    run_us(100);
    expect_kept("provisioned", 601, 1, 1000, 2);
    expect_kept("disabled", 602, 1, 2000, 2);
    expect_bucket(601, "provisioned");
    expect_bucket(602, "disabled");
    if (longint'(counters[10]) != stale_before)
      fail($sformatf("%0d stale results from kept frames that fit their buckets", longint'(counters[10]) - stale_before));

    // a kept frame that its bucket does not hold is discarded uncharged, and the new range goes ahead
    provision_ok(603, 4, 1472, 4000, 1600);
    start_range(4, 603, 1, 1000, 1);
    while (started_frames[603] == 0)
      @(negedge clk);
    run_us(2);
    build_cycles = 600;
    start_range(4, 603, 2, 2000, 1);
    wait_first_job(603, 2);
    run_us(2);
    stale_before = longint'(counters[10]);
    waits_before = longint'(counters[4]);
    start_range(4, 603, 3, 3000, 2);
    build_cycles = 60;
    while (longint'(counters[10]) == stale_before && now_us < 24'(accept_us[603] + 40))
      @(negedge clk);
    discard_cycle = cycle;
    run_us(300);
    if (longint'(counters[10]) != stale_before + 1)
      fail($sformatf("bucket: %0d stale results, expected the kept frame's", longint'(counters[10]) - stale_before));
    if (starts_of(603, 2) != 0)
      fail("bucket: the kept frame that its bucket did not hold started");
    if (first_job_at(603, 3) < discard_cycle || first_job_at(603, 3) - discard_cycle > 40)
      fail($sformatf("bucket: new first frame dispatched in cycle %0d, the kept frame was discarded in %0d",
                     first_job_at(603, 3), discard_cycle));
    if (start_at(603, 3) < 0 || !covered(603))
      fail("bucket: the new range of session 603 was not served");
    if (longint'(counters[4]) == waits_before)
      fail("bucket: the new first frame was not discarded for its bucket, so its wait was not exercised");
    expect_bucket(603, "bucket");

    // a kept frame keeps its place and its priority ahead of the port's next first frame
    provision_ok(606, 2, 1472, 65535, 20000);
    provision_ok(607, 2, 1472, 65535, 20000);
    build_cycles = 300;
    extra_build[606] = 400;
    start_range(2, 606, 1, 1000, 100);
    start_range(2, 607, 1, 2000, 1);
    wait_first_job(606, 1);
    wait_first_job(607, 1);
    run_us(1);
    start_range(2, 606, 2, 5000, 2);
    while (request_count[1] != 0)
      @(negedge clk);
    repeat (5) @(negedge clk);
    entry_old    = -1;
    entry_young  = -1;
    reader_old   = -1;
    reader_young = -1;
    for (int index = 0; index < job_log_cycle.size(); index++)
      if (job_log_first[index] != 0 && job_log_session[index] == 606 && job_log_request[index] == 1)
        entry_old = (job_log_port[index] - 1) * SLOTS + job_log_slot[index];
      else if (job_log_first[index] != 0 && job_log_session[index] == 607 && job_log_request[index] == 1)
        entry_young = (job_log_port[index] - 1) * SLOTS + job_log_slot[index];
    for (int index = 0; index < 8; index++) begin
      job_t building;
      building = reader_job[index];
      if (reader_busy[index] && building.session == 10'd606 && building.request_id == 32'd1)
        reader_old = index;
      else if (reader_busy[index] && building.session == 10'd607)
        reader_young = index;
    end
    old_priority_lost   = 0;
    young_priority_held = 0;
    both_built          = 0;
    checked_cycles      = 0;
    if (reader_old < 0 || entry_old < 0 || entry_young < 0)
      fail("order: the kept frame was not in its reader at the replacement");
    else
      while (reader_busy[reader_old] && reader_count[reader_old] > 2) begin
        checked_cycles++;
        if (build_stale[entry_old])
          old_priority_lost++;
        if (reader_young >= 0 && reader_busy[reader_young] && reader_count[reader_young] > 2) begin
          both_built++;
          if (!build_stale[entry_young])
            young_priority_held++;
        end
        @(negedge clk);
      end
    extra_build[606] = 0;
    build_cycles     = 60;
    run_us(80);
    $display("keptfirst order: %0d cycles of the kept build checked, %0d with the younger frame built beside it",
             checked_cycles, both_built);
    if (old_priority_lost != 0)
      fail($sformatf("order: the kept frame lost the first-frame priority in %0d cycles", old_priority_lost));
    if (young_priority_held != 0)
      fail($sformatf("order: the younger first frame had the priority in %0d cycles while the kept one was built",
                     young_priority_held));
    if (both_built == 0)
      fail("order: the younger first frame was not built beside the kept one");
    if (!(first_job_at(606, 1) < first_job_at(607, 1) && first_handoff_cycle[606] < first_handoff_cycle[607] &&
          start_at(606, 1) < start_at(607, 1) && start_at(607, 1) < start_at(606, 2)))
      fail("order: the port's first frames did not start in the order of their dispatch");
    if (first_start_us[607] < 0 || !covered(607))
      fail("order: range of session 607 not served");
    expect_kept("order", 606, 1, 1000, 2);

    // a kept frame that waits for its hand-off is kept as well
    provision_ok(608, 3, 1472, 800, 20000);
    stale_before = longint'(counters[10]);
    @(negedge clk);
    txd_block[2] = 1'b1;
    start_range(3, 608, 1, 1000, 100);
    wait_first_job(608, 1);
    run_us(4);
    if (first_handoff_cycle[608] >= 0)
      fail("ready: the first frame was handed while hand-offs were held");
    start_range(3, 608, 2, 5000, 3);
    while (request_count[2] != 0)
      @(negedge clk);
    run_us(1);
    @(negedge clk);
    txd_block[2] = 1'b0;
    run_us(80);
    expect_kept("ready", 608, 1, 1000, 2);
    expect_bucket(608, "ready");
    if (longint'(counters[10]) != stale_before)
      fail($sformatf("ready: %0d stale results", longint'(counters[10]) - stale_before));

    // a TX reset makes a kept frame stale, and the new range is still served
    provision_ok(604, 5, 1472, 65535, 20000);
    stale_before = longint'(counters[10]);
    build_cycles = 600;
    start_range(5, 604, 1, 1000, 100);
    wait_first_job(604, 1);
    run_us(2);
    start_range(5, 604, 2, 5000, 3);
    build_cycles = 60;
    run_us(2);
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    run_us(5);
    @(negedge clk);
    tx_up = 1'b1;
    for (int step = 0; step < 200 && !covered(604); step++)
      run_us(1);
    if (starts_of(604, 1) != 0)
      fail("txreset: the kept frame made stale by the TX reset started");
    if (longint'(counters[10]) != stale_before + 1)
      fail($sformatf("txreset: %0d stale results, expected the kept frame's", longint'(counters[10]) - stale_before));
    if (start_at(604, 2) < 0 || !covered(604))
      fail("txreset: the new range of session 604 was not served after the TX reset");
  endtask

  // A port drop discards a kept frame in its reader, whichever cycle parity the port's fall meets.
  // The frame is in the port's first slot entry and is finished before the sweep over sessions reaches its session.
  task automatic case_kept_drop();
    longint stale_before;
    for (int phase = 0; phase < 2; phase++) begin
      int session;
      session = 1000 + phase;
      provision_ok(session, 1, 1472, 65535, 20000);
      stale_before = longint'(counters[10]);
      build_cycles = 600;
      start_range(1, session, 1, 1000, 100);
      wait_first_job(session, 1);
      run_us(2);
      start_range(1, session, 2, 5000, 3);
      build_cycles = 60;
      run_us(1);
      // the fall on an even cycle in one pass and on an odd one in the other
      @(negedge clk);
      while (cycle % 2 != phase)
        @(negedge clk);
      port_up[0] = 1'b0;
      current_request[session] = -1;
      run_us(5);
      @(negedge clk);
      port_up[0] = 1'b1;
      run_us(40);
      start_range(1, session, 3, 7000, 2);
      run_us(100);
      if (starts_of(session, 1) != 0 || starts_of(session, 2) != 0)
        fail($sformatf("phase %0d: %0d frames of the dropped requests of session %0d started", phase,
                       starts_of(session, 1) + starts_of(session, 2), session));
      if (longint'(counters[10]) != stale_before + 1)
        fail($sformatf("phase %0d: %0d stale results, expected the kept frame's", phase,
                       longint'(counters[10]) - stale_before));
      if (start_at(session, 3) < 0 || !covered(session))
        fail($sformatf("phase %0d: the range of session %0d requested after the drop was not served", phase, session));
    end
  endtask

  // first frames handed to the port and not started

  task automatic wait_handed_first(input int port, input int session);
    bit found;
    found = 1'b0;
    while (!found) begin
      @(negedge clk);
      for (int slot = 0; slot < SLOTS; slot++)
        if (port_slot_state[port - 1][slot] == 1 && port_slot_owner[port - 1][slot] == session &&
            port_slot_first[port - 1][slot])
          found = 1'b1;
    end
  endtask

  task automatic expect_waiting(input string name, input int session, input int old_request, input int new_request);
    if (starts_of(session, old_request) != 0 || first_job_at(session, new_request) >= 0)
      fail($sformatf("%s: while the kept frame of session %0d was held, it started %0d times and the new first job came in cycle %0d",
                     name, session, starts_of(session, old_request), first_job_at(session, new_request)));
  endtask

  task automatic expect_uncancelled(input string name, input int session, input longint cancelled_before);
    if (cancels_sent[session] != 0 || longint'(counters[9]) != cancelled_before)
      fail($sformatf("%s: %0d cancels sent for the kept frame of session %0d, %0d confirmed", name,
                     cancels_sent[session], session, longint'(counters[9]) - cancelled_before));
  endtask

  task automatic case_keep_handed();
    longint cancelled_before;
    longint recovered_before;
    longint reset_cycle;
    longint expected;
    longint stored;
    logic [53:0] word;
    int     result;

    // replaced twice while held in the port
    provision_ok(620, 1, 1472, 800, 20000);
    cancelled_before = longint'(counters[9]);
    @(negedge clk);
    port_hold[0] = 1'b1;
    start_range(1, 620, 1, 1000, 100);
    wait_handed_first(1, 620);
    run_us(2);
    start_range(1, 620, 2, 5000, 3);
    while (request_count[0] != 0)
      @(negedge clk);
    run_us(5);
    expect_waiting("replaced", 620, 1, 2);
    start_range(1, 620, 3, 6000, 3);
    while (request_count[0] != 0)
      @(negedge clk);
    run_us(5);
    expect_waiting("replaced again", 620, 1, 3);
    @(negedge clk);
    port_hold[0] = 1'b0;
    run_us(80);
    expect_kept("replaced", 620, 1, 1000, 3);
    if (first_job_at(620, 2) >= 0 || starts_of(620, 2) != 0)
      fail("replaced: the range replaced while the kept frame waited was served");
    expect_uncancelled("replaced", 620, cancelled_before);
    expect_bucket(620, "replaced");

    // provisioned while held, with a new bucket, and replaced once more before the start
    provision_ok(621, 2, 1472, 800, 20000);
    cancelled_before = longint'(counters[9]);
    @(negedge clk);
    port_hold[1] = 1'b1;
    start_range(2, 621, 1, 1000, 100);
    wait_handed_first(2, 621);
    run_us(2);
    current_request[621] = -1;
    provision_ok(621, 2, 1472, 1200, 15000);
    run_us(2);
    expect_waiting("provisioned", 621, 1, 2);
    start_range(2, 621, 2, 5000, 3);
    while (request_count[1] != 0)
      @(negedge clk);
    run_us(5);
    expect_waiting("provisioned", 621, 1, 2);
    @(negedge clk);
    port_hold[1] = 1'b0;
    run_us(80);
    expect_kept("provisioned", 621, 1, 1000, 2);
    expect_uncancelled("provisioned", 621, cancelled_before);
    expect_bucket(621, "provisioned");

    // disabled while held: the frame still starts and is charged
    provision_ok(622, 5, 1472, 800, 20000);
    cancelled_before = longint'(counters[9]);
    @(negedge clk);
    port_hold[4] = 1'b1;
    start_range(5, 622, 1, 1000, 100);
    wait_handed_first(5, 622);
    run_us(2);
    current_request[622] = -1;
    provision(622, 5, 1'b0, 1472, 800, 20000, result);
    if (result != 0)
      fail($sformatf("disabling session 622 returned %0d", result));
    run_us(2);
    @(negedge clk);
    port_hold[4] = 1'b0;
    run_us(20);
    if (starts_of(622, 1) != 1 || start_seq(622, 1) != 1000)
      fail($sformatf("disabled: the kept frame of session 622 started %0d times", starts_of(622, 1)));
    expect_uncancelled("disabled", 622, cancelled_before);
    expect_bucket(622, "disabled");
    provision_ok(622, 5, 1472, 800, 20000);
    start_range(5, 622, 2, 5000, 3);
    run_us(60);
    if (start_at(622, 2) < 0 || !covered(622))
      fail("disabled: the range of session 622 requested after it was enabled again was not served");

    // a port drop cancels a kept frame held in the port
    provision_ok(623, 3, 1472, 65535, 20000);
    cancelled_before = longint'(counters[9]);
    @(negedge clk);
    port_hold[2] = 1'b1;
    start_range(3, 623, 1, 1000, 100);
    wait_handed_first(3, 623);
    run_us(2);
    start_range(3, 623, 2, 5000, 3);
    while (request_count[2] != 0)
      @(negedge clk);
    run_us(5);
    expect_waiting("drop", 623, 1, 2);
    expect_uncancelled("drop", 623, cancelled_before);
    @(negedge clk);
    port_up[2] = 1'b0;
    current_request[623] = -1;
    run_us(5);
    @(negedge clk);
    port_up[2] = 1'b1;
    // the sweep over 1,024 sessions ends within about 21 us of the fall
    run_us(40);
    @(negedge clk);
    port_hold[2] = 1'b0;
    run_us(10);
    if (cancels_sent[623] != 1 || longint'(counters[9]) != cancelled_before + 1)
      fail($sformatf("drop: %0d cancels sent for the kept frame of session 623 and %0d confirmed, expected one",
                     cancels_sent[623], longint'(counters[9]) - cancelled_before));
    if (starts_of(623, 1) != 0 || starts_of(623, 2) != 0 || first_job_at(623, 2) >= 0)
      fail("drop: a frame of the dropped requests of session 623 was dispatched or started");
    start_range(3, 623, 3, 7000, 2);
    run_us(60);
    if (start_at(623, 3) < 0 || !covered(623))
      fail("drop: the range of session 623 requested after the drop was not served");

    // A TX reset frees a kept frame held in the port and charges it once, without a start. Three frames go
    // first, so the bucket stays below its depth and the charges add exactly.
    provision_ok(624, 4, 1472, 800, 20000);
    start_range(4, 624, 1, 1000, 3);
    while (!covered(624))
      @(negedge clk);
    run_us(5);
    @(negedge clk);
    port_hold[3] = 1'b1;
    start_range(4, 624, 2, 2000, 100);
    wait_handed_first(4, 624);
    run_us(2);
    start_range(4, 624, 3, 3000, 3);
    while (request_count[3] != 0)
      @(negedge clk);
    run_us(5);
    expect_waiting("txreset", 624, 2, 3);
    cancelled_before = longint'(counters[9]);
    recovered_before = longint'(counters[13]);
    @(negedge clk);
    tx_up        = 1'b0;
    bucket_exact = 1'b0;
    reset_cycle  = cycle;
    run_us(20);
    @(negedge clk);
    tx_up        = 1'b1;
    port_hold[3] = 1'b0;
    run_us(100);
    if (starts_of(624, 2) != 0)
      fail("txreset: the kept frame freed by the TX reset started");
    if (longint'(counters[13]) != recovered_before)
      fail($sformatf("txreset: %0d frames restored, expected none", longint'(counters[13]) - recovered_before));
    if (longint'(counters[9]) != cancelled_before || cancels_sent[624] != 0)
      fail("txreset: a cancel was sent or confirmed for the kept frame");
    if (first_job_at(624, 3) < reset_cycle || start_at(624, 3) < 0 || !covered(624))
      fail($sformatf("txreset: the new range of session 624 was not served after the TX reset (first job in cycle %0d, reset in %0d)",
                     first_job_at(624, 3), reset_cycle));
    expected = model_level[624] - 1538 * 256 + 800 * (longint'(now_us) - model_last[624]);
    if (expected > longint'(20000) * 256)
      expected = longint'(20000) * 256;
    word   = dut.u_pacer.u_bucket_ram.memory[624];
    stored = longint'($signed(word[53:24])) + 800 * (longint'(now_us) - longint'(word[23:0]));
    if (stored > longint'(20000) * 256)
      stored = longint'(20000) * 256;
    $display("keephanded txreset: level %0d, expected %0d", stored, expected);
    if (stored != expected)
      fail($sformatf("txreset: bucket level %0d, expected %0d with the kept frame charged once", stored, expected));
  endtask

  // A port's next first frame waits for its first-frame dispatch to retire in S7, seven cycles after the
  // dispatch entered S0. The other ports' first frames and every port's continuations are chosen meanwhile.
  // Both kinds of job reach the bench at the same distance from S0, so a job taken before a first-frame
  // dispatch retired arrives at most seven cycles after that dispatch's job.
  localparam int FIRST_FLIGHT = 7;

  // continuation jobs of a port (0 for any port) within the flight of a first-frame job
  function automatic int conts_in_flight(input longint first_cycle, input int port);
    int count;
    count = 0;
    for (int index = 0; index < job_log_cycle.size(); index++)
      if (job_log_first[index] == 0 && (port == 0 || job_log_port[index] == port) &&
          job_log_cycle[index] > first_cycle && job_log_cycle[index] <= first_cycle + FIRST_FLIGHT)
        count++;
    return count;
  endfunction

  // dispatches that take in S6 the reader whose result S6 took in the cycle before, no other reader being free
  bit release_prev;
  int release_dispatches;

  always @(posedge clk)
    if (rst_n) begin
      if (release_prev && dut.stage_valid[6] && dut.stage_kind[6] == session_pkg::OP_DISPATCH && dut.dispatch_commit)
        release_dispatches++;
      release_prev = dut.stage_valid[6] && dut.stage_kind[6] == session_pkg::OP_READER && job_ready == '0 &&
                     job_valid == '0;
    end

  // first frames of requests that arrive on all five ports at once are dispatched while each other's
  // dispatches are in the pipeline, and continuations go between them
  task automatic case_first_cont();
    int     trials;
    int     closest;
    int     widest;
    longint from_cycle;
    longint first_cycle;
    longint last_cycle;
    int     between;
    int     beside_any;
    int     beside_own;
    int     port_conts [5];
    int     sets;
    order_reset();
    trials = 8;
    cfg.max_feed_payload = 11'd100;
    record_bytes = 100;
    build_cycles = 40;
    for (int session = 800; session < 820; session++)
      provision_ok(session, session % 5 + 1, 150, 65535, 20000);
    for (int session = 900; session < 900 + 10 * trials; session++)
      provision_ok(session, session % 5 + 1, 150, 65535, 20000);
    for (int session = 800; session < 820; session++)
      start_range(session % 5 + 1, session, 1, 100000 * session, 60000);
    run_us(50);
    widest     = 0;
    beside_any = 0;
    for (int trial = 0; trial < trials; trial++) begin
      repeat (trial * 3) @(negedge clk);
      from_cycle = cycle;
      // one request on every port in the same cycle, and in odd trials a second set in the next cycle
      sets = 1 + trial % 2;
      for (int set = 0; set < sets; set++)
        fork
          start_range(1, 900 + 10 * trial + 5 * set + 0, 1, 1000 + set, 1);
          start_range(2, 900 + 10 * trial + 5 * set + 1, 1, 1000 + set, 1);
          start_range(3, 900 + 10 * trial + 5 * set + 2, 1, 1000 + set, 1);
          start_range(4, 900 + 10 * trial + 5 * set + 3, 1, 1000 + set, 1);
          start_range(5, 900 + 10 * trial + 5 * set + 4, 1, 1000 + set, 1);
        join
      run_us(20);
      first_cycle = -1;
      last_cycle  = -1;
      closest     = -1;
      for (int session = 900 + 10 * trial; session < 900 + 10 * trial + 5 * sets; session++) begin
        if (first_job_cycle[session] < 0 || !covered(session)) begin
          fail($sformatf("trial %0d: range of session %0d not served", trial, session));
          continue;
        end
        if (first_cycle < 0 || first_job_cycle[session] < first_cycle)
          first_cycle = first_job_cycle[session];
        if (first_job_cycle[session] > last_cycle)
          last_cycle = first_job_cycle[session];
        beside_any += conts_in_flight(first_job_cycle[session], 0);
        for (int other = 900 + 10 * trial; other < 900 + 10 * trial + 5 * sets; other++)
          if (other % 5 != session % 5 && first_job_cycle[other] >= first_job_cycle[session] &&
              other != session && (closest < 0 || first_job_cycle[other] - first_job_cycle[session] < closest))
            closest = int'(first_job_cycle[other] - first_job_cycle[session]);
        if (sets == 2 && session < 905 + 10 * trial && first_job_cycle[session + 5] >= 0 &&
            first_job_cycle[session + 5] <= first_job_cycle[session])
          fail($sformatf("trial %0d: first frame of session %0d dispatched ahead of session %0d of its port", trial,
                         session + 5, session));
      end
      between = 0;
      for (int port = 0; port < 5; port++)
        port_conts[port] = 0;
      for (int index = 0; index < job_log_cycle.size(); index++)
        if (job_log_first[index] == 0 && job_log_cycle[index] >= from_cycle) begin
          port_conts[job_log_port[index] - 1]++;
          if (job_log_cycle[index] > first_cycle && job_log_cycle[index] < last_cycle)
            between++;
        end
      for (int port = 0; port < 5; port++)
        if (port_conts[port] == 0)
          fail($sformatf("trial %0d: no continuation on port %0d, so the port was not busy", trial, port + 1));
      $display("firstcont: trial %0d, %0d first frames dispatched over %0d cycles, closest two of different ports %0d cycles apart, %0d continuations between",
               trial, 5 * sets, last_cycle - first_cycle, closest, between);
      if (closest < 0 || closest > FIRST_FLIGHT)
        fail($sformatf("trial %0d: no first frame of a port dispatched within %0d cycles of another port's", trial,
                       FIRST_FLIGHT));
      if (closest > widest)
        widest = closest;
    end
    $display("firstcont: first frames of different ports at most %0d cycles apart in each trial, %0d continuation jobs within a first frame's flight, %0d first frames checked",
             widest, beside_any, order_checked);
    if (beside_any == 0)
      fail("no continuation dispatched while a first-frame dispatch was in the pipeline");
    $display("firstcont: %0d dispatches took the reader released in the cycle before", release_dispatches);
    if (release_dispatches == 0)
      fail("no dispatch took a reader whose result was taken in the cycle before while no other reader was free");

    // One port alone, with one continuation session, so that the port's room holds a continuation beside a
    // first-frame dispatch in the pipeline: its own continuations are chosen while that dispatch is in flight.
    for (int session = 800; session < 820; session++)
      provision_ok(session, session % 5 + 1, 150, 65535, 20000);
    provision_ok(830, 3, 150, 65535, 20000);
    for (int session = 840; session < 880; session++)
      provision_ok(session, 3, 150, 65535, 20000);
    run_us(20);
    start_range(3, 830, 1, 100000 * 830, 60000);
    run_us(20);
    beside_own = 0;
    for (int trial = 0; trial < 40; trial++) begin
      repeat ((trial * 7) % 80) @(negedge clk);
      start_range(3, 840 + trial, 1, 1000, 1);
      run_us(10);
      if (first_job_cycle[840 + trial] < 0 || !covered(840 + trial))
        fail($sformatf("own port: range of session %0d not served", 840 + trial));
      else
        beside_own += conts_in_flight(first_job_cycle[840 + trial], 3);
    end
    $display("firstcont: %0d continuation jobs of port 3 within the flight of its own 40 first frames", beside_own);
    if (beside_own == 0)
      fail("own port: no continuation of the port dispatched while its first-frame dispatch was in the pipeline");
  endtask

  // Replacing requests of one waiting session keep list operations of its port in flight while the list holds
  // that session alone. A continuation then needs a free slot for one first frame, not two, so the port's
  // continuations keep their pace.
  task automatic case_list_count();
    int     calm;
    int     storm;
    longint from_cycle;
    longint storm_cycles;
    int     request_id;
    cfg.max_feed_payload = 11'd100;
    record_bytes = 100;
    build_cycles = 40;
    provision_ok(850, 2, 150, 65535, 20000);
    for (int session = 851; session < 854; session++)
      provision_ok(session, 2, 1472, 65535, 20000);
    start_range(2, 850, 1, 100000, 60000);
    run_us(20);

    // both first-frame turns held by long builds, and a third first frame waiting
    extra_build[851] = 4000;
    extra_build[852] = 4000;
    start_range(2, 851, 1, 1000, 1);
    start_range(2, 852, 1, 2000, 1);
    wait_first_job(851, 1);
    wait_first_job(852, 1);
    start_range(2, 853, 1, 3000, 1);
    while (request_count[1] != 0)
      @(negedge clk);
    run_us(2);

    from_cycle = cycle;
    run_us(20);
    calm = 0;
    for (int index = 0; index < job_log_cycle.size(); index++)
      if (job_log_session[index] == 850 && job_log_cycle[index] >= from_cycle)
        calm++;

    request_id = 2;
    from_cycle = cycle;
    while (cycle - from_cycle < 1000) begin
      while (request_count[1] < 8) begin
        start_range(2, 853, request_id, 3000 + request_id, 1);
        request_id++;
      end
      @(negedge clk);
    end
    storm_cycles = cycle - from_cycle;
    storm = 0;
    for (int index = 0; index < job_log_cycle.size(); index++)
      if (job_log_session[index] == 850 && job_log_cycle[index] >= from_cycle)
        storm++;
    $display("listcount: %0d continuations in 1000 cycles with the list quiet, %0d in %0d cycles of %0d replacing requests",
             calm, storm, storm_cycles, request_id - 2);
    if (first_job_cycle[853] >= 0)
      fail("the waiting first frame was dispatched while both turns were held");
    if (storm * 1000 < calm * storm_cycles / 2)
      fail($sformatf("continuations fell from %0d to %0d per 1000 cycles while list operations were in flight", calm,
                     storm * 1000 / storm_cycles));

    extra_build[851] = 0;
    extra_build[852] = 0;
    while (request_count[1] != 0)
      @(negedge clk);
    run_us(150);
    for (int session = 851; session < 854; session++)
      if (first_start_us[session] < 0 || !covered(session))
        fail($sformatf("range of session %0d not served", session));
  endtask

  // a provisioning that moves a session whose first frame is handed and not started on its old port
  task automatic case_move_port();
    provision_ok(630, 1, 1472, 800, 20000);
    provision_ok(631, 2, 1472, 800, 20000);
    @(negedge clk);
    port_hold[0] = 1'b1;
    start_range(1, 630, 1, 1000, 100);
    wait_handed_first(1, 630);
    run_us(2);
    current_request[630] = -1;
    provision_ok(630, 2, 1472, 800, 20000);
    run_us(1);
    start_range(2, 630, 2, 5000, 3);
    start_range(2, 631, 1, 7000, 3);
    while (request_count[1] != 0)
      @(negedge clk);
    run_us(30);
    if (cancels_sent[630] != 1)
      fail($sformatf("moveport: %0d cancels sent for the first frame left on port 1, expected 1", cancels_sent[630]));
    if (first_job_at(631, 1) < 0)
      fail("moveport: session 631 on port 2 not dispatched while the moved session's old frame waits on port 1");
    if (first_job_at(630, 2) < 0)
      fail("moveport: the moved session's request on port 2 not dispatched while its old frame waits on port 1");
    @(negedge clk);
    port_hold[0] = 1'b0;
    run_us(40);
    if (starts_of(630, 1) != 0)
      fail($sformatf("moveport: the first frame left on port 1 started %0d times", starts_of(630, 1)));
    if (first_start_us[631] < 0 || !covered(631))
      fail("moveport: range of session 631 not served");
  endtask

  // the same move, then the old port drops its sessions with the frame still in its slot
  task automatic case_move_drop();
    provision_ok(632, 1, 1472, 800, 20000);
    @(negedge clk);
    port_hold[0] = 1'b1;
    start_range(1, 632, 1, 1000, 100);
    wait_handed_first(1, 632);
    run_us(2);
    current_request[632] = -1;
    provision_ok(632, 2, 1472, 800, 20000);
    run_us(1);
    @(negedge clk);
    port_up[0] = 1'b0;
    run_us(40);
    port_up[0] = 1'b1;
    @(negedge clk);
    port_hold[0] = 1'b0;
    run_us(20);
    if (cancels_sent[632] != 1)
      fail($sformatf("movedrop: %0d cancels sent for the first frame left on port 1, expected 1", cancels_sent[632]));
    if (starts_of(632, 1) != 0)
      fail($sformatf("movedrop: the first frame left on port 1 started %0d times", starts_of(632, 1)));
  endtask
