`timescale 1ns / 1ps

module session_engine_tb;

  import retx_pkg::*;

  localparam int MAX_SESSIONS  = 1024;
  localparam int EVENT_DEPTH   = 16;
  localparam int REQUEST_DEPTH = 64;
  localparam int COVER_SPAN    = 512;

  // clock, reset and time base
  logic        clk = 1'b0;
  logic        rst_n;
  logic [23:0] now_us;
  logic        tick_us;
  int          divider;
  longint      cycle;

  always #10 clk = !clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 0;
      tick_us <= 1'b0;
      now_us  <= 24'd1000;
      cycle   <= 0;
    end else begin
      cycle <= cycle + 1;
      if (divider == 49) begin
        divider <= 0;
        tick_us <= 1'b1;
        now_us  <= now_us + 1'b1;
      end else begin
        divider <= divider + 1;
        tick_us <= 1'b0;
      end
    end
  end

  // test selection and deliberately broken inputs
  string test_name;
  int    record_bytes;
  int    build_cycles;
  bit    ignore_earliest;
  bit    race_mode;
  bit    bucket_exact;
  longint missing_from;
  longint missing_to;
  longint missing_limit;
  longint too_large_seq;
  bit    txd_block [5];
  bit    txx_block [5];
  int    errors;
  int    timeout_us;

  // a run that does not finish fails
  initial begin
    #1;
    wait (timeout_us > 0);
    repeat (timeout_us) #1000;
    $display("ERROR time-out after %0d us", timeout_us);
    $display("FAIL %s timed out", test_name);
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // device under test
  cfg_t                 cfg;
  logic [4:0]           port_up;
  logic                 tx_up;
  logic [4:0]           req_valid;
  logic [4:0]           req_ready;
  logic [4:0][REQ_BEAT_W-1:0] req_beat;
  logic                 request_event_valid;
  req_event_t           request_event;
  logic                 prov_valid;
  logic                 prov_ready;
  logic [9:0]           prov_session;
  logic [2:0]           prov_port;
  logic                 prov_enable;
  logic [10:0]          prov_size_limit;
  logic [15:0]          prov_rate;
  logic [19:0]          prov_depth;
  logic                 prov_done;
  logic [2:0]           prov_result;
  logic [7:0]           job_valid;
  logic [7:0]           job_ready;
  job_t [7:0]           job;
  logic [7:0]           done_valid;
  logic [7:0]           done_ready;
  done_t [7:0]          done;
  logic [4:0]           txd_valid;
  logic [4:0]           txd_ready;
  tx_desc_t [4:0]       txd;
  logic [4:0]           txx_valid;
  logic [4:0]           txx_ready;
  logic [4:0][1:0]      txx_slot;
  logic [4:0]           txe_valid;
  logic [4:0]           txe_ready;
  tx_event_t [4:0]      txe;
  logic [4:0]           hold_release;
  logic [4:0][9:0]      hold_release_session;
  logic [15:0][31:0]    counters;
  logic [15:0][COUNTER_STEP_W-1:0] counter_steps;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]          build_stale;
  /* verilator lint_on UNUSEDSIGNAL */

  // counter totals from the engine's steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) counters <= '0;
    else
      for (int i = 0; i < 16; i++)
        counters[i] <= counters[i] + 32'(counter_steps[i]);

  session_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .now_us          (now_us),
    .tick_us         (tick_us),
    .port_up         (port_up),
    .tx_up           (tx_up),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_beat        (req_beat),
    .request_event_valid (request_event_valid),
    .request_event   (request_event),
    .prov_valid      (prov_valid),
    .prov_ready      (prov_ready),
    .prov_session    (prov_session),
    .prov_port       (prov_port),
    .prov_enable     (prov_enable),
    .prov_size_limit (prov_size_limit),
    .prov_rate       (prov_rate),
    .prov_depth      (prov_depth),
    .prov_done       (prov_done),
    .prov_result     (prov_result),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done            (done),
    .txd_valid       (txd_valid),
    .txd_ready       (txd_ready),
    .txd             (txd),
    .txx_valid       (txx_valid),
    .txx_ready       (txx_ready),
    .txx_slot        (txx_slot),
    .txe_valid       (txe_valid),
    .txe_ready       (txe_ready),
    .txe             (txe),
    .hold_release    (hold_release),
    .hold_release_session (hold_release_session),
    .build_stale     (build_stale),
    .counter_steps   (counter_steps)
  );

  // session model: provisioning, bucket replay and request identity
  bit      model_enable     [MAX_SESSIONS];
  int      model_port       [MAX_SESSIONS];
  int      model_size_limit [MAX_SESSIONS];
  longint  model_rate       [MAX_SESSIONS];
  longint  model_depth      [MAX_SESSIONS];
  longint  model_level      [MAX_SESSIONS];
  longint  model_last       [MAX_SESSIONS];
  int      current_request  [MAX_SESSIONS];
  longint  range_first      [MAX_SESSIONS];
  longint  range_last       [MAX_SESSIONS];
  longint  started_bytes    [MAX_SESSIONS];
  int      started_frames   [MAX_SESSIONS];
  int      late_frames      [MAX_SESSIONS];
  bit      delivered        [MAX_SESSIONS][COVER_SPAN];
  longint  answered         [MAX_SESSIONS];
  int      cancels_sent     [MAX_SESSIONS];

  // bucket replay in whole microseconds, exactly as the specification states it
  task automatic replay_start(input int session, input longint start_us, input int wire_bytes);
    longint elapsed;
    elapsed = start_us - model_last[session];
    if (elapsed > 0) begin
      model_level[session] = model_level[session] + model_rate[session] * elapsed;
      if (model_level[session] > model_depth[session] * 256)
        model_level[session] = model_depth[session] * 256;
      model_last[session] = start_us;
    end
    if (model_level[session] < longint'(wire_bytes) * 256)
      fail($sformatf("bucket of session %0d overdrawn at %0d us: level %0d, frame %0d bytes",
                     session, start_us, model_level[session], wire_bytes));
    model_level[session] = model_level[session] - longint'(wire_bytes) * 256;
  endtask

  // level in whole bytes at a microsecond, as a job's budget carries it
  function automatic int budget_at(input int session, input longint at_us);
    longint level;
    level = model_level[session];
    if (at_us > model_last[session]) begin
      level = level + model_rate[session] * (at_us - model_last[session]);
      if (level > model_depth[session] * 256)
        level = model_depth[session] * 256;
    end
    if (level < 0)
      return 0;
    return level / 256 > 2047 ? 2047 : int'(level / 256);
  endfunction

  // due rule at a continuation's dispatch, with the refill over the build allowance of 7 us and the
  // wire bytes of a frame at the size limit (headers 42, FCS 4, preamble and gap 20)
  function automatic bit due_at(input int session, input longint at_us);
    longint level;
    level = model_level[session];
    if (at_us > model_last[session]) begin
      level = level + model_rate[session] * (at_us - model_last[session]);
      if (level > model_depth[session] * 256)
        level = model_depth[session] * 256;
    end
    return level + model_rate[session] * 7 >= longint'(model_size_limit[session] + 66) * 256;
  endfunction

  // hold releases seen per session
  int release_count [MAX_SESSIONS];
  int release_port  [MAX_SESSIONS];

  // reader stand-ins
  logic   reader_busy  [8];
  int     reader_count [8];
  job_t   reader_job   [8];
  done_t  reader_done  [8];
  logic   reader_stall [8];
  bit     job_offered  [8];
  longint job_offer_us [8];

  // contents of each port slot as the reader left it
  int     slot_session  [5][SLOTS];
  int     slot_request  [5][SLOTS];
  longint slot_seq      [5][SLOTS];
  int     slot_records  [5][SLOTS];
  bit     slot_first    [5][SLOTS];

  always_comb
    for (int index = 0; index < 8; index++) begin
      job_ready[index]  = !reader_busy[index] && !reader_stall[index];
      done_valid[index] = reader_busy[index] && reader_count[index] == 0;
      done[index]       = reader_done[index];
    end

  // port stand-ins
  int       port_slot_state [5][SLOTS];
  int       port_slot_owner [5][SLOTS];
  bit       port_slot_first [5][SLOTS];
  int       port_slot_len   [5][SLOTS];
  logic [23:0] port_slot_earliest [5][SLOTS];
  longint   port_slot_time  [5][SLOTS];
  bit       port_slot_force [5][SLOTS];
  longint   line_until      [5];
  int       line_slot       [5];
  bit       port_hold       [5];
  longint   port_wire_bytes [5];
  longint   port_window_bytes [5];
  longint   window_from;
  longint   window_to;

  tx_event_t event_fifo  [5][EVENT_DEPTH];
  int        event_head  [5];
  int        event_count [5];

  task automatic push_event(input int port, input tx_event_t event_value);
    if (event_count[port] == EVENT_DEPTH) begin
      fail($sformatf("event queue of port %0d overflows", port + 1));
    end else begin
      event_fifo[port][(event_head[port] + event_count[port]) % EVENT_DEPTH] = event_value;
      event_count[port]++;
    end
  endtask

  always_comb
    for (int port = 0; port < 5; port++) begin
      txd_ready[port] = tx_up && !txd_block[port];
      txx_ready[port] = tx_up && !txx_block[port];
      txe_valid[port] = tx_up && event_count[port] != 0;
      txe[port]       = event_fifo[port][event_head[port]];
    end

  // request drivers
  req_desc_t request_fifo  [5][REQUEST_DEPTH];
  int        request_head  [5];
  int        request_count [5];
  int        request_beat  [5];
  // Icarus keeps no queue of structures, so the events are queued as bits
  logic [$bits(req_event_t)-1:0] expected_events[$];
  longint    accept_cycle  [MAX_SESSIONS];
  longint    first_job_cycle [MAX_SESSIONS];
  int        first_job_rank  [MAX_SESSIONS];
  int        jobs_taken;
  int        due_judged;
  longint    cont_job_cycle [$];
  int        cont_job_port  [$];
  int        cont_job_free  [$];
  // slots taken by jobs and not yet answered by DONE or CANCELLED; exact only without discarded results
  bit        slot_held [5][SLOTS];
  longint    first_start_us  [MAX_SESSIONS];
  longint    first_handoff_cycle [MAX_SESSIONS];
  int        first_handoff_rank  [MAX_SESSIONS];
  int        handoffs_taken;
  int        extra_build [MAX_SESSIONS];
  int        first_start_rank [MAX_SESSIONS];
  int        starts_taken;
  longint    accept_us       [MAX_SESSIONS];

  // every job and every start, for cases that follow one request's frames
  longint    job_log_cycle   [$];
  int        job_log_session [$];
  int        job_log_request [$];
  int        job_log_first   [$];
  int        job_log_port    [$];
  int        job_log_slot    [$];
  longint    start_log_cycle   [$];
  int        start_log_session [$];
  int        start_log_request [$];
  longint    start_log_seq     [$];
  int        start_log_first   [$];

  // a descriptor goes out in beats, lowest bits first
  always_comb
    for (int port = 0; port < 5; port++) begin
      logic [REQ_BEATS-1:0][REQ_BEAT_W-1:0] beats;
      beats           = (REQ_BEATS * REQ_BEAT_W)'(request_fifo[port][request_head[port]]);
      req_valid[port] = request_count[port] != 0;
      req_beat[port]  = beats[request_beat[port]];
    end

  task automatic request(input int port, input int session, input int request_id,
                         input longint first_seq, input int count);
    req_desc_t value;
    @(negedge clk);
    value            = '0;
    value.port       = 3'(port);
    value.src_mac    = 48'h0200_0000_0000 + 48'(session);
    value.src_ip     = 32'h0a00_0000 + 32'(session);
    value.src_udp    = 16'(20000 + session);
    value.session    = 10'(session);
    value.request_id = 32'(request_id);
    value.first_seq  = 64'(first_seq);
    value.count      = 16'(count);
    request_fifo[port - 1][(request_head[port - 1] + request_count[port - 1]) % REQUEST_DEPTH] = value;
    request_count[port - 1]++;
  endtask

  // Every stand-in samples the device's outputs and its own at the clock edge and changes its state
  // one nanosecond later, so the device never sees a stand-in output change at the edge it samples.
  logic [7:0]      at_job_valid;
  logic [7:0]      at_job_ready;
  job_t [7:0]      at_job;
  logic [7:0]      at_done_valid;
  logic [7:0]      at_done_ready;
  logic [4:0]      at_txd_valid;
  logic [4:0]      at_txd_ready;
  tx_desc_t [4:0]  at_txd;
  logic [4:0]      at_txx_valid;
  logic [4:0]      at_txx_ready;
  logic [4:0][1:0] at_txx_slot;
  logic [4:0]      at_txe_valid;
  logic [4:0]      at_txe_ready;
  logic [4:0]      at_req_valid;
  logic [4:0]      at_req_ready;
  logic            at_event_valid;
  req_event_t      at_event;
  logic [23:0]     at_now;
  longint          at_cycle;
  logic            at_tx_up;
  logic [4:0]      at_hold_release;
  logic [4:0][9:0] at_hold_release_session;

  always @(posedge clk) begin
    at_job_valid  = job_valid;
    at_job_ready  = job_ready;
    at_job        = job;
    at_done_valid = done_valid;
    at_done_ready = done_ready;
    at_txd_valid  = txd_valid;
    at_txd_ready  = txd_ready;
    at_txd        = txd;
    at_txx_valid  = txx_valid;
    at_txx_ready  = txx_ready;
    at_txx_slot   = txx_slot;
    at_txe_valid  = txe_valid;
    at_txe_ready  = txe_ready;
    at_req_valid  = req_valid;
    at_req_ready  = req_ready;
    at_event_valid = request_event_valid;
    at_event       = request_event;
    at_now        = now_us;
    at_cycle      = cycle;
    at_tx_up      = tx_up;
    at_hold_release         = hold_release;
    at_hold_release_session = hold_release_session;
    #1;
    if (rst_n) begin
      // hold releases
      for (int port = 0; port < 5; port++)
        if (at_hold_release[port]) begin
          release_count[at_hold_release_session[port]]++;
          release_port[at_hold_release_session[port]] = port + 1;
        end

      // readers
      for (int index = 0; index < 8; index++) begin
        // The microsecond at which a job is first offered is the earliest that the bench sees after its
        // dispatch decision. The level only rises until the session's next start, so a session that was
        // due at the decision is still due then.
        if (at_job_valid[index] && !job_offered[index]) begin
          job_offered[index]  = 1'b1;
          job_offer_us[index] = longint'(at_now);
        end
        if (!at_job_valid[index] || at_job_ready[index])
          job_offered[index] = 1'b0;
        if (at_job_valid[index] && at_job_ready[index]) begin
          job_t   taken;
          job_t   building;
          int     port;
          int     slot;
          taken = at_job[index];
          port  = int'(taken.port) - 1;
          slot  = int'(taken.slot);
          if (port < 0 || port > 4 || slot >= SLOTS)
            fail($sformatf("job names port %0d slot %0d", taken.port, taken.slot));
          else if (port_slot_state[port][slot] != 0)
            fail($sformatf("job for session %0d names busy slot %0d of port %0d", taken.session, slot, port + 1));
          for (int other = 0; other < 8; other++) begin
            building = reader_job[other];
            if (other != index && reader_busy[other] && building.port == taken.port && building.slot == taken.slot)
              fail($sformatf("job for session %0d names slot %0d of port %0d, which reader %0d still builds",
                             taken.session, slot, port + 1, other));
          end
          if (int'(taken.port) != model_port[taken.session])
            fail($sformatf("job for session %0d on port %0d", taken.session, taken.port));
          if (int'(taken.request_id) == current_request[taken.session] &&
              (longint'(taken.next_seq) < range_first[taken.session] ||
               longint'(taken.next_seq) > range_last[taken.session] ||
               longint'(taken.last_seq) != range_last[taken.session]))
            fail($sformatf("job for session %0d from seq %0d to %0d outside its range %0d to %0d", taken.session,
                           taken.next_seq, taken.last_seq, range_first[taken.session], range_last[taken.session]));
          // the bucket model stops matching once a TX reset has lost start events (bucket_exact)
          if (taken.first && bucket_exact &&
              int'(taken.budget) != budget_at(taken.session, longint'(at_now)) &&
              int'(taken.budget) != budget_at(taken.session, longint'(at_now) - 1))
            fail($sformatf("first job of session %0d carries budget %0d, bucket holds %0d bytes",
                           taken.session, taken.budget, budget_at(taken.session, longint'(at_now))));
          if (!taken.first && bucket_exact)
            due_judged++;
          if (!taken.first && bucket_exact && !due_at(taken.session, job_offer_us[index]))
            fail($sformatf("continuation of session %0d dispatched at %0d us before it is due: %0d bytes, limit %0d",
                           taken.session, job_offer_us[index], budget_at(taken.session, job_offer_us[index]),
                           model_size_limit[taken.session]));
          if (!taken.first && taken.budget != 0)
            fail($sformatf("continuation job of session %0d carries budget %0d", taken.session, taken.budget));
          jobs_taken++;
          if (port >= 0 && port <= 4 && slot < SLOTS) begin
            int free;
            slot_held[port][slot] = 1'b1;
            free = 0;
            for (int other = 0; other < SLOTS; other++)
              free += !slot_held[port][other];
            if (!taken.first)
              cont_job_free.push_back(free);
          end else if (!taken.first) begin
            cont_job_free.push_back(0);
          end
          if (!taken.first) begin
            cont_job_cycle.push_back(at_cycle);
            cont_job_port.push_back(port + 1);
          end
          job_log_cycle.push_back(at_cycle);
          job_log_session.push_back(int'(taken.session));
          job_log_request.push_back(int'(taken.request_id));
          job_log_first.push_back(int'(taken.first));
          job_log_port.push_back(port + 1);
          job_log_slot.push_back(slot);
          if (taken.first && first_job_cycle[taken.session] < 0) begin
            first_job_cycle[taken.session] = at_cycle;
            first_job_rank[taken.session]  = jobs_taken;
          end
          reader_job[index]   <= taken;
          reader_busy[index]  <= 1'b1;
          reader_count[index] <= build_cycles + (index * 7) % 23 + extra_build[taken.session];
        end else if (reader_busy[index] && reader_count[index] > 0) begin
          reader_count[index] <= reader_count[index] - 1;
          if (reader_count[index] == 1) begin
            job_t   taken;
            done_t  result;
            longint available;
            longint records;
            taken     = reader_job[index];
            available = (longint'(taken.size_limit) - 20) / (record_bytes + 2);
            records   = longint'(taken.last_seq) - longint'(taken.next_seq) + 1;
            result    = '0;
            // a status datagram for a missing run or a record too large, else data
            if (longint'(taken.next_seq) >= missing_from && longint'(taken.next_seq) < missing_to) begin
              if (records > missing_to - longint'(taken.next_seq))
                records = missing_to - longint'(taken.next_seq);
              if (records > missing_limit)
                records = missing_limit;
              result.status = 1'b1;
              result.reason = REASON_MISSING;
              result.count  = 16'(records);
            end else if (longint'(taken.next_seq) == too_large_seq) begin
              records       = 1;
              result.status = 1'b1;
              result.reason = REASON_TOO_LARGE;
              result.count  = 16'd1;
            end else if (records > available) begin
              records = available;
            end
            result.session    = taken.session;
            result.generation = taken.generation;
            result.port       = taken.port;
            result.slot       = taken.slot;
            result.first      = taken.first;
            result.frame_len  = result.status ? 11'd62 : 11'(62 + records * (record_bytes + 2));
            result.frame_seq  = taken.next_seq;
            result.next_seq   = taken.next_seq + 64'(records);
            result.range_done = taken.next_seq + 64'(records) > taken.last_seq;
            reader_done[index] <= result;
            slot_session[taken.port - 1][taken.slot] = int'(taken.session);
            slot_request[taken.port - 1][taken.slot] = int'(taken.request_id);
            slot_seq[taken.port - 1][taken.slot]     = longint'(taken.next_seq);
            slot_records[taken.port - 1][taken.slot] = int'(records);
            slot_first[taken.port - 1][taken.slot]   = taken.first;
          end
        end
        if (at_done_valid[index] && at_done_ready[index])
          reader_busy[index] <= 1'b0;
      end

      // ports
      for (int port = 0; port < 5; port++) begin
        if (!at_tx_up) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            port_slot_state[port][slot] = 0;
            port_slot_force[port][slot] = 1'b0;
            slot_held[port][slot]       = 1'b0;
          end
          line_slot[port]   = -1;
          event_count[port] = 0;
        end else begin
          if (at_txe_valid[port] && at_txe_ready[port]) begin
            event_head[port] = (event_head[port] + 1) % EVENT_DEPTH;
            event_count[port]--;
          end

          if (at_txd_valid[port] && at_txd_ready[port]) begin
            tx_desc_t given;
            given = at_txd[port];
            if (port_slot_state[port][given.slot] != 0)
              fail($sformatf("hand-off into busy slot %0d of port %0d", given.slot, port + 1));
            if (int'(given.session) != slot_session[port][given.slot])
              fail($sformatf("hand-off of session %0d into slot %0d of port %0d holding session %0d",
                             given.session, given.slot, port + 1, slot_session[port][given.slot]));
            port_slot_state[port][given.slot] = 1;
            if (given.first && first_handoff_cycle[given.session] < 0) begin
              handoffs_taken++;
              first_handoff_cycle[given.session] = at_cycle;
              first_handoff_rank[given.session]  = handoffs_taken;
            end
            port_slot_owner[port][given.slot]    = int'(given.session);
            port_slot_first[port][given.slot]    = given.first;
            port_slot_len[port][given.slot]      = int'(given.frame_len);
            port_slot_earliest[port][given.slot] = given.earliest_us;
            port_slot_time[port][given.slot]  = at_cycle;
            port_slot_force[port][given.slot] = 1'b0;
          end

          if (at_txx_valid[port] && at_txx_ready[port]) begin
            int slot;
            slot = int'(at_txx_slot[port]);
            cancels_sent[port_slot_owner[port][slot]]++;
            if (port_slot_state[port][slot] == 1 && !race_mode) begin
              tx_event_t answer;
              answer      = '0;
              answer.kind = TXE_CANCELLED;
              answer.slot = 2'(slot);
              answer.session = 10'(port_slot_owner[port][slot]);
              port_slot_state[port][slot] = 0;
              slot_held[port][slot]       = 1'b0;
              push_event(port, answer);
            end else if (port_slot_state[port][slot] == 1) begin
              port_slot_force[port][slot] = 1'b1;
            end
          end

          // end of the frame on the line
          if (line_slot[port] >= 0 && at_cycle >= line_until[port]) begin
            tx_event_t finished;
            int        slot;
            slot              = line_slot[port];
            finished          = '0;
            finished.kind     = TXE_DONE;
            finished.slot     = 2'(slot);
            finished.session  = 10'(port_slot_owner[port][slot]);
            push_event(port, finished);
            port_slot_state[port][slot] = 0;
            slot_held[port][slot]       = 1'b0;
            line_slot[port] = -1;
            if (slot_request[port][slot] == current_request[slot_session[port][slot]])
              answered[slot_session[port][slot]] += slot_records[port][slot];
            if (slot_request[port][slot] == current_request[slot_session[port][slot]])
              for (int record = 0; record < slot_records[port][slot]; record++) begin
                longint offset;
                offset = slot_seq[port][slot] + record - range_first[slot_session[port][slot]];
                if (offset >= 0 && offset < COVER_SPAN)
                  delivered[slot_session[port][slot]][offset] = 1'b1;
              end
          end

          // start of the next frame, first frames ahead of continuations and in the order handed
          if (line_slot[port] < 0 && !port_hold[port]) begin
            int pick;
            pick = -1;
            for (int slot = 0; slot < SLOTS; slot++)
              if (port_slot_state[port][slot] == 1 &&
                  (ignore_earliest || $signed(at_now - port_slot_earliest[port][slot]) >= 0) &&
                  (pick < 0 || port_slot_first[port][slot] && !port_slot_first[port][pick] ||
                   port_slot_first[port][slot] && port_slot_first[port][pick] &&
                   port_slot_time[port][slot] < port_slot_time[port][pick] ||
                   port_slot_force[port][slot]))
                pick = slot;
            if (pick >= 0) begin
              tx_event_t started;
              int        session;
              int        wire_len;
              session = port_slot_owner[port][pick];
              wire_len = port_slot_len[port][pick] + 24;
              started = '0;
              started.kind       = TXE_START;
              started.slot       = 2'(pick);
              started.session    = 10'(session);
              started.wire_bytes = 11'(wire_len);
              started.start_us   = at_now;
              push_event(port, started);
              port_slot_state[port][pick] = 2;
              line_slot[port]  = pick;
              line_until[port] = at_cycle + (wire_len * 2 + 4) / 5;
              if ($signed(at_now - port_slot_earliest[port][pick]) < 0)
                fail($sformatf("session %0d starts at %0d us before its earliest %0d us",
                               session, at_now, port_slot_earliest[port][pick]));
              replay_start(session, longint'(at_now), wire_len);
              start_log_cycle.push_back(at_cycle);
              start_log_session.push_back(session);
              start_log_request.push_back(slot_request[port][pick]);
              start_log_seq.push_back(slot_seq[port][pick]);
              start_log_first.push_back(int'(port_slot_first[port][pick]));
              started_bytes[session]  += wire_len;
              started_frames[session] += 1;
              port_wire_bytes[port]   += wire_len;
              if (at_cycle >= window_from && at_cycle < window_to)
                port_window_bytes[port] += wire_len;
              if (slot_request[port][pick] != current_request[session])
                late_frames[session] += 1;
              if (port_slot_first[port][pick] && first_start_us[session] < 0) begin
                first_start_us[session] = longint'(at_now);
                starts_taken++;
                first_start_rank[session] = starts_taken;
              end
            end
          end
        end
      end

      // requests, each recorded by the trace event after its last beat
      if (at_event_valid) begin
        if (expected_events.size() == 0)
          fail($sformatf("request event %h without a request", at_event));
        else if (at_event != expected_events[0])
          fail($sformatf("request event %h, expected %h", at_event, expected_events[0]));
        if (expected_events.size() != 0)
          void'(expected_events.pop_front());
      end
      for (int port = 0; port < 5; port++)
        if (at_req_valid[port] && at_req_ready[port] && request_beat[port] == REQ_BEATS - 1) begin
          req_desc_t  sent;
          req_event_t recorded;
          sent = request_fifo[port][request_head[port]];
          accept_cycle[sent.session] = at_cycle;
          accept_us[sent.session]    = longint'(at_now);
          recorded.port       = 3'(port + 1);
          recorded.session    = sent.session;
          recorded.request_id = sent.request_id[15:0];
          recorded.first_seq  = sent.first_seq[34:0];
          recorded.count      = sent.count;
          expected_events.push_back(recorded);
          request_beat[port]  = 0;
          request_head[port]  = (request_head[port] + 1) % REQUEST_DEPTH;
          request_count[port] = request_count[port] - 1;
        end else if (at_req_valid[port] && at_req_ready[port]) begin
          request_beat[port]++;
        end
    end
  end

  // provisioning
  task automatic provision(input int session, input int port, input bit enable, input int size_limit,
                           input int rate, input int depth, output int result);
    @(negedge clk);
    prov_session    = 10'(session);
    prov_port       = 3'(port);
    prov_enable     = enable;
    prov_size_limit = 11'(size_limit);
    prov_rate       = 16'(rate);
    prov_depth      = 20'(depth);
    prov_valid      = 1'b1;
    do @(posedge clk); while (!prov_ready);
    @(negedge clk);
    prov_valid = 1'b0;
    while (!prov_done) @(negedge clk);
    result = int'(prov_result);
    if (result == 0) begin
      model_enable[session]     = enable;
      model_port[session]       = port;
      model_size_limit[session] = size_limit;
      model_rate[session]       = rate;
      model_depth[session]      = depth;
      model_level[session]      = longint'(depth) * 256;
      model_last[session]       = longint'(now_us);
    end
  endtask

  task automatic provision_ok(input int session, input int port, input int size_limit,
                              input int rate, input int depth);
    int result;
    provision(session, port, 1'b1, size_limit, rate, depth, result);
    if (result != 0)
      fail($sformatf("provisioning of session %0d refused with %0d", session, result));
  endtask

  task automatic start_range(input int port, input int session, input int request_id,
                             input longint first_seq, input int count);
    current_request[session] = request_id;
    range_first[session]     = first_seq;
    range_last[session]      = first_seq + count - 1;
    answered[session]        = 0;
    for (int offset = 0; offset < COVER_SPAN; offset++)
      delivered[session][offset] = 1'b0;
    request(port, session, request_id, first_seq, count);
  endtask

  task automatic run_us(input int microseconds);
    repeat (microseconds * 50) @(posedge clk);
  endtask

  task automatic expect_counter(input int index, input longint expected, input string name);
    if (longint'(counters[index]) != expected)
      fail($sformatf("counter %s is %0d, expected %0d", name, counters[index], expected));
  endtask

  function automatic bit covered(input int session);
    for (longint offset = 0; offset <= range_last[session] - range_first[session]; offset++)
      if (!delivered[session][offset])
        return 1'b0;
    return 1'b1;
  endfunction

  // a request's first job and its starts, from the logs (-1 where none)
  function automatic longint first_job_at(input int session, input int request_id);
    for (int index = 0; index < job_log_cycle.size(); index++)
      if (job_log_session[index] == session && job_log_request[index] == request_id && job_log_first[index] != 0)
        return job_log_cycle[index];
    return -1;
  endfunction

  function automatic int starts_of(input int session, input int request_id);
    int count;
    count = 0;
    for (int index = 0; index < start_log_cycle.size(); index++)
      if (start_log_session[index] == session && start_log_request[index] == request_id)
        count++;
    return count;
  endfunction

  function automatic longint start_at(input int session, input int request_id);
    for (int index = 0; index < start_log_cycle.size(); index++)
      if (start_log_session[index] == session && start_log_request[index] == request_id)
        return start_log_cycle[index];
    return -1;
  endfunction

  function automatic longint start_seq(input int session, input int request_id);
    for (int index = 0; index < start_log_cycle.size(); index++)
      if (start_log_session[index] == session && start_log_request[index] == request_id)
        return start_log_seq[index];
    return -1;
  endfunction

  // scenarios
  `include "session_engine_cases.svh"

  initial begin
    errors          = 0;
    record_bytes    = 1450;
    build_cycles    = 60;
    ignore_earliest = 1'b0;
    race_mode       = 1'b0;
    bucket_exact    = 1'b1;
    missing_from    = 0;
    missing_to      = 0;
    missing_limit   = 64;
    too_large_seq   = -1;
    window_from     = 0;
    jobs_taken      = 0;
    due_judged      = 0;
    starts_taken    = 0;
    handoffs_taken  = 0;
    window_to       = 0;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 20000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "single";
    if ($test$plusargs("ignore_earliest"))
      ignore_earliest = 1'b1;

    cfg                  = '0;
    cfg.max_feed_payload = 11'd1450;
    port_up              = 5'b11111;
    tx_up                = 1'b1;
    prov_valid           = 1'b0;
    prov_session         = '0;
    prov_port            = '0;
    prov_enable          = 1'b0;
    prov_size_limit      = '0;
    prov_rate            = '0;
    prov_depth           = '0;
    for (int session = 0; session < MAX_SESSIONS; session++) begin
      model_enable[session]    = 1'b0;
      model_port[session]      = 0;
      current_request[session] = -1;
      started_bytes[session]   = 0;
      started_frames[session]  = 0;
      late_frames[session]     = 0;
      first_job_cycle[session] = -1;
      first_start_us[session]  = -1;
      first_handoff_cycle[session] = -1;
      extra_build[session]     = 0;
      accept_cycle[session]    = -1;
      release_count[session]   = 0;
      release_port[session]    = 0;
      answered[session]        = 0;
      cancels_sent[session]    = 0;
    end
    for (int index = 0; index < 8; index++) begin
      reader_busy[index]  = 1'b0;
      reader_count[index] = 0;
      reader_stall[index] = 1'b0;
      reader_done[index]  = '0;
      job_offered[index]  = 1'b0;
    end
    for (int port = 0; port < 5; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        port_slot_state[port][slot] = 0;
        port_slot_force[port][slot] = 1'b0;
        slot_session[port][slot]    = -1;
        slot_request[port][slot]    = -1;
      end
      line_slot[port]         = -1;
      line_until[port]        = 0;
      txd_block[port]         = 1'b0;
      txx_block[port]         = 1'b0;
      port_hold[port]         = 1'b0;
      port_wire_bytes[port]   = 0;
      port_window_bytes[port] = 0;
      event_head[port]        = 0;
      event_count[port]       = 0;
      request_head[port]      = 0;
      request_count[port]     = 0;
      request_beat[port]      = 0;
    end

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (prov_ready);

    if (test_name == "single")          case_single();
    else if (test_name == "mixed")      case_mixed();
    else if (test_name == "first")      case_first();
    else if (test_name == "replace")    case_replace();
    else if (test_name == "backtoback") case_back_to_back();
    else if (test_name == "rxc")        case_rxc_loss();
    else if (test_name == "txreset")    case_tx_reset();
    else if (test_name == "provision")  case_provision();
    else if (test_name == "order")      case_order();
    else if (test_name == "firstpipe")  case_first_pipe();
    else if (test_name == "holds")      case_holds();
    else if (test_name == "txgate")     case_tx_gate();
    else if (test_name == "txreplace")  case_tx_replace();
    else if (test_name == "txbuild")    case_tx_build();
    else if (test_name == "rate")       case_rate();
    else if (test_name == "orderreplace")  case_order_replace();
    else if (test_name == "orderflight")   case_order_flight();
    else if (test_name == "orderoverflow") case_order_overflow();
    else if (test_name == "orderdiscard")  case_order_discard();
    else if (test_name == "orderdrop")     case_order_drop();
    else if (test_name == "ordertx")       case_order_tx();
    else if (test_name == "orderrandom")   case_order_random();
    else if (test_name == "ordervoid")     case_order_void();
    else if (test_name == "ordercollide")  case_order_collide();
    else if (test_name == "carry")      case_carry();
    else if (test_name == "staleturn")  case_stale_turn();
    else if (test_name == "firstslot")  case_first_slot();
    else if (test_name == "twoturns")   case_two_turns();
    else if (test_name == "turnstress") case_turn_stress();
    else if (test_name == "keptfirst")  case_kept_first();
    else if (test_name == "keptdrop")   case_kept_drop();
    else if (test_name == "keephanded") case_keep_handed();
    else if (test_name == "listcount")  case_list_count();
    else if (test_name == "firstcont")  case_first_cont();
    else if (test_name == "moveport")   case_move_port();
    else if (test_name == "movedrop")   case_move_drop();
    else                                fail($sformatf("unknown test %s", test_name));

    if (expected_events.size() != 0)
      fail($sformatf("%0d request events missing", expected_events.size()));
    if (counters[15] != 0 && test_name != "backtoback")
      fail($sformatf("%0d unexpected events or results", counters[15]));
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
