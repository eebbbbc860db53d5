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

  // a replacing request while the frame is in a reader, in a TX slot, and racing its start
  task automatic case_replace();
    longint cancelled_before;
    longint stale_before;

    provision_ok(10, 2, 1472, 800, 20000);
    provision_ok(11, 2, 1472, 800, 20000);
    provision_ok(12, 3, 1472, 800, 20000);

    // prepared in a reader
    build_cycles = 2000;
    stale_before = longint'(counters[10]);
    start_range(2, 10, 1, 1000, 100);
    while (first_job_cycle[10] < 0) @(negedge clk);
    first_start_us[10] = -1;
    start_range(2, 10, 2, 5000, 3);
    run_us(150);
    build_cycles = 60;
    run_us(50);
    if (longint'(counters[10]) != stale_before + 1)
      fail($sformatf("stale reader results %0d, expected %0d", counters[10], stale_before + 1));
    if (late_frames[10] != 0)
      fail($sformatf("%0d frames of the replaced range started", late_frames[10]));
    if (first_start_us[10] < 0 || !covered(10))
      fail("the replacing range of session 10 was not served");

    // handed to the port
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
    if (longint'(counters[9]) != cancelled_before + 1)
      fail($sformatf("cancels confirmed %0d, expected %0d", counters[9], cancelled_before + 1));
    if (late_frames[11] != 0)
      fail($sformatf("%0d frames of the replaced range of session 11 started", late_frames[11]));
    if (first_start_us[11] < 0 || !covered(11))
      fail("the replacing range of session 11 was not served");

    // the start wins the race with the cancel
    race_mode    = 1'b1;
    port_hold[2] = 1'b1;
    cancelled_before = longint'(counters[9]);
    start_range(3, 12, 1, 1000, 100);
    while (port_slot_state[2][0] != 1 && port_slot_state[2][1] != 1 && port_slot_state[2][2] != 1)
      @(negedge clk);
    run_us(2);
    first_start_us[12] = -1;
    start_range(3, 12, 2, 9000, 3);
    run_us(20);
    port_hold[2] = 1'b0;
    run_us(80);
    race_mode = 1'b0;
    if (longint'(counters[9]) != cancelled_before)
      fail("a cancel that lost the race was confirmed");
    if (late_frames[12] != 1)
      fail($sformatf("%0d frames of the replaced range of session 12 started, expected the one racing", late_frames[12]));
    if (first_start_us[12] < 0 || !covered(12))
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
    budget_exact = 1'b0;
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
    budget_exact = 1'b0;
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
    budget_exact = 1'b0;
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

  // a first frame whose session is replaced while it is built gives up the port's first-frame turn at once
  task automatic case_stale_turn();
    int sessions [3];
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
    if (first_job_cycle[sessions[1]] < 0)
      fail($sformatf("first frame of session %0d not dispatched within 2 us of the replacing request",
                     sessions[1]));
    else if (first_job_cycle[sessions[1]] - accept_cycle[sessions[0]] > 40)
      fail($sformatf("first frame of session %0d dispatched %0d cycles after the replacing request",
                     sessions[1], first_job_cycle[sessions[1]] - accept_cycle[sessions[0]]));
    run_us(100);
    for (int index = 0; index < 3; index++)
      if (first_start_us[sessions[index]] < 0 || !covered(sessions[index]))
        fail($sformatf("range of session %0d not served", sessions[index]));
    if (first_start_rank[sessions[2]] <= first_start_rank[sessions[1]] ||
        first_start_rank[sessions[0]] <= first_start_rank[sessions[2]])
      fail("first frames did not start in the order of their requests");
    if (late_frames[sessions[0]] != 0)
      fail("the replaced first frame started");
  endtask

  // no continuation is dispatched on a port while a first frame of the port waits for dispatch
  task automatic case_first_slot();
    int sessions [3];
    sessions = '{311, 312, 313};
    cfg.max_feed_payload = 11'd100;
    provision_ok(310, 3, 150, 65535, 20000);
    for (int index = 0; index < 3; index++)
      provision_ok(sessions[index], 3, 1472, 65535, 20000);
    record_bytes = 100;
    build_cycles = 200;
    start_range(3, 310, 1, 100, 30);
    while (started_frames[310] < 2)
      @(negedge clk);
    for (int index = 0; index < 3; index++)
      start_range(3, sessions[index], 1, 1000 * (index + 1), 1);
    run_us(200);
    for (int index = 1; index < 3; index++) begin
      if (first_job_cycle[sessions[index]] < 0) begin
        fail($sformatf("first frame of session %0d never dispatched", sessions[index]));
        continue;
      end
      for (int job = 0; job < cont_job_cycle.size(); job++)
        if (cont_job_port[job] == 3 && cont_job_cycle[job] > accept_cycle[sessions[index]] + 12 &&
            cont_job_cycle[job] < first_job_cycle[sessions[index]])
          fail($sformatf("continuation dispatched %0d cycles after the request of session %0d, whose first frame waited",
                         cont_job_cycle[job] - accept_cycle[sessions[index]], sessions[index]));
    end
    for (int index = 0; index < 3; index++)
      if (first_start_us[sessions[index]] < 0 || !covered(sessions[index]))
        fail($sformatf("range of session %0d not served", sessions[index]));
    if (!covered(310))
      fail("the continuations of session 310 were not all sent");
  endtask
