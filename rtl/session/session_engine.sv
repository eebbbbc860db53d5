module session_engine
  import retx_pkg::*;
  import session_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t                                cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TIME_W-1:0]                   now_us,
  input  logic                                tick_us,

  input  logic [4:0]                          port_up,
  input  logic                                tx_up,

  input  logic [4:0]                          req_valid,
  output logic [4:0]                          req_ready,
  input  logic [4:0][REQ_BEAT_W-1:0]         req_beat,
  output logic                                request_event_valid,
  output req_event_t                          request_event,

  input  logic                                prov_valid,
  output logic                                prov_ready,
  input  logic [9:0]                          prov_session,
  input  logic [2:0]                          prov_port,
  input  logic                                prov_enable,
  input  logic [10:0]                         prov_size_limit,
  input  logic [15:0]                         prov_rate,
  input  logic [19:0]                         prov_depth,
  output logic                                prov_done,
  output logic [2:0]                          prov_result,

  output logic [7:0]                          job_valid,
  input  logic [7:0]                          job_ready,
  output job_t [7:0]                          job,

  input  logic [7:0]                          done_valid,
  output logic [7:0]                          done_ready,
  input  done_t [7:0]                         done,

  output logic [4:0]                          txd_valid,
  input  logic [4:0]                          txd_ready,
  output tx_desc_t [4:0]                      txd,

  output logic [4:0]                          txx_valid,
  input  logic [4:0]                          txx_ready,
  output logic [4:0][SLOT_W-1:0]              txx_slot,

  input  logic [4:0]                          txe_valid,
  output logic [4:0]                          txe_ready,
  input  tx_event_t [4:0]                     txe,

  output logic [4:0]                          hold_release,
  output logic [4:0][SESSION_W-1:0]           hold_release_session,
  output logic [CLIENT_PORTS*SLOTS-1:0]      build_stale,
  output logic [15:0][COUNTER_STEP_W-1:0]     counter_steps
);

  // counter numbers
  localparam int COUNT_ACCEPTED     = 0;
  localparam int COUNT_DISABLED     = 1;
  localparam int COUNT_WRONG_PORT   = 2;
  localparam int COUNT_REPLACED     = 3;
  localparam int COUNT_FIRST_WAIT   = 4;
  localparam int COUNT_DISPATCHED   = 5;
  localparam int COUNT_HANDED       = 6;
  localparam int COUNT_STARTED      = 7;
  localparam int COUNT_CANCEL_SENT  = 8;
  localparam int COUNT_CANCELLED    = 9;
  localparam int COUNT_STALE        = 10;
  localparam int COUNT_COMPLETED    = 11;
  localparam int COUNT_DROPPED      = 12;
  localparam int COUNT_RECOVERED    = 13;
  localparam int COUNT_PROVISIONED  = 14;
  localparam int COUNT_UNEXPECTED   = 15;

  localparam int PIPE_STAGES = 7;

  // initialization of every RAM after reset
  logic                 init_active;
  logic [SESSION_W-1:0] init_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index  <= '0;
    end else if (init_active) begin
      init_index <= init_index + 1'b1;
      if (init_index == SESSION_W'(SESSIONS - 1))
        init_active <= 1'b0;
    end
  end

  wire running = !init_active;

  // pipeline stage registers
  op_t          issue;
  logic [11:0]  issued;
  op_t               issue_q;
  logic              session_op_q;
  logic [11:0]       charge_q;
  logic [11:0]       need_q;
  logic [TIME_W-1:0] time_q;
  logic              provision_q;

  logic         accept_taken;
  logic         dispatch_taken;
  logic         provision_taken;
  logic         evaluate_taken;
  logic         dispatch_retire;
  logic         retire_first;
  logic         session_write;
  logic         cfg_write;
  logic         job_read;
  op_t          stage [1:PIPE_STAGES];
  // verilator lint_off UNUSEDSIGNAL
  op_t          s5;
  // verilator lint_on UNUSEDSIGNAL
  op_t          s6;

  // Icarus cannot select a member of an array element, so elements are copied out whole
  // verilator lint_off UNUSEDSIGNAL
  tx_event_t    event_pick;
  done_t        done_pick;
  // verilator lint_on UNUSEDSIGNAL
  logic                 stage_valid   [1:PIPE_STAGES];
  op_kind_e             stage_kind    [1:PIPE_STAGES];
  logic [SESSION_W-1:0] stage_session [1:PIPE_STAGES];
  logic [2:0]           stage_port    [1:PIPE_STAGES];
  logic [2:0]           stage_reader  [1:PIPE_STAGES];
  logic [SLOT_W-1:0]    stage_event_slot [1:PIPE_STAGES];
  session_cfg_t cfg_s1;
  session_cfg_t cfg_s2;
  logic         cfg_enable     [3:6];
  logic [2:0]   cfg_port       [3:6];
  logic [10:0]  cfg_size_limit [3:6];

  // slot table and per-port queues
  slot_state_e          slot_state          [SLOT_ENTRIES];
  slot_state_e          slot_state_next     [SLOT_ENTRIES];
  slot_state_e          slot_prior          [SLOT_ENTRIES];
  slot_state_e          slot_prior_next     [SLOT_ENTRIES];
  logic                 slot_stale          [SLOT_ENTRIES];
  logic                 slot_stale_next     [SLOT_ENTRIES];
  logic                 slot_first          [SLOT_ENTRIES];
  logic                 slot_first_next     [SLOT_ENTRIES];
  logic                 slot_handed         [SLOT_ENTRIES];
  logic                 slot_handed_next    [SLOT_ENTRIES];
  logic                 slot_charged        [SLOT_ENTRIES];
  logic                 slot_charged_next   [SLOT_ENTRIES];
  logic                 slot_queued         [SLOT_ENTRIES];
  logic                 slot_queued_next    [SLOT_ENTRIES];
  logic                 slot_recover_issued [SLOT_ENTRIES];
  logic                 slot_recover_issued_next[SLOT_ENTRIES];
  logic                 slot_relist         [SLOT_ENTRIES];
  logic                 slot_relist_next    [SLOT_ENTRIES];
  logic                 slot_kept           [SLOT_ENTRIES];
  logic                 slot_kept_next      [SLOT_ENTRIES];
  logic [SESSION_W-1:0] slot_session        [SLOT_ENTRIES];
  logic [SESSION_W-1:0] entry_sessions      [SLOT_ENTRIES];
  logic [SESSION_W-1:0] slot_session_next   [SLOT_ENTRIES];
  logic [3:0]           slot_generation     [SLOT_ENTRIES];
  logic [3:0]           slot_generation_next[SLOT_ENTRIES];
  logic [SLOTS-1:0]     slot_older          [SLOT_ENTRIES];
  logic [SLOTS-1:0]     slot_older_next     [SLOT_ENTRIES];
  logic [LEN_W-1:0]     slot_frame_len      [SLOT_ENTRIES];
  logic [15:0]          slot_frame_low      [SLOT_ENTRIES];
  logic [4*CLIENT_PORTS-1:0]    handoff_valid_q;
  tx_desc_t                    handoff_presented [CLIENT_PORTS];
  logic [SLOT_W-1:0]           queue_slot    [4*CLIENT_PORTS];
  logic [SLOT_ENTRIES-1:0]      cancel_request;

  function automatic logic [2:0] entry_port(input logic [ENTRY_W-1:0] entry);
    entry_port = '0;
    for (int port = 1; port < CLIENT_PORTS; port++)
      if (int'(entry) >= port * SLOTS)
        entry_port = 3'(port);
  endfunction

  // port and tx state
  // The ports' flags enter a register first, because the ports lie at the
  // edges of the die and the flags feed the parser and the dispatch tests.
  // The dispatch tests see tx_up through the same register; only the
  // hand-off and cancel outputs to the ports take it directly.
  logic [4:0] port_up_now;
  logic [4:0] port_up_q;
  logic       tx_up_now;
  logic       tx_up_q;
  logic [4:0] drop_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_up_now <= '0;
      port_up_q   <= '0;
      tx_up_now   <= 1'b0;
      tx_up_q     <= 1'b0;
    end else begin
      port_up_now <= port_up;
      port_up_q   <= port_up_now;
      tx_up_now   <= tx_up;
      tx_up_q     <= tx_up_now;
    end
  end

  // tx down and recovery
  logic txdown_request;
  logic txdown_in_pipe;
  logic recover_pending;

  always_comb begin
    txdown_in_pipe = 1'b0;
    if (issue_q.valid && issue_q.kind == OP_TX_DOWN)
      txdown_in_pipe = 1'b1;
    for (int index = 1; index <= 6; index++)
      if (stage_valid[index] && stage_kind[index] == OP_TX_DOWN)
        txdown_in_pipe = 1'b1;
    recover_pending = 1'b0;
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      if (slot_state[entry] == SLOT_RECOVER || slot_relist[entry])
        recover_pending = 1'b1;
  end

  wire tx_ok = tx_up_now && tx_up_q && !txdown_request && !txdown_in_pipe && !recover_pending;

  // Hand-offs and cancels wait for the end of the recovery as well as for tx_up, because a port that is
  // out of reset early could otherwise take a frame for a slot that the recovery then frees.
  logic tx_serving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tx_serving <= 1'b0;
    else        tx_serving <= tx_ok;
  end

  logic [SLOT_ENTRIES-1:0] recover_early;
  logic [SLOT_ENTRIES-1:0] recover_late;
  logic [SLOT_ENTRIES-1:0] recover_any;

  // Ready and cancelling frames go before frames under way. The first frames of one port go youngest
  // first, because each restored one is placed at the head of the port's list.
  logic [SLOT_ENTRIES-1:0] recover_waiting;
  logic [SLOT_ENTRIES-1:0] recover_younger;

  always_comb begin
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      recover_waiting[entry] = (slot_state[entry] == SLOT_RECOVER || slot_relist[entry]) && !slot_recover_issued[entry];
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      recover_younger[entry] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot != entry % SLOTS && recover_waiting[entry / SLOTS * SLOTS + slot] &&
            slot_first[entry / SLOTS * SLOTS + slot] && slot_older[entry / SLOTS * SLOTS + slot][entry % SLOTS])
          recover_younger[entry] = 1'b1;
      recover_early[entry] = recover_waiting[entry] && !(slot_first[entry] && recover_younger[entry]) &&
                             slot_prior[entry] != SLOT_START;
      recover_late[entry]  = recover_waiting[entry] && !(slot_first[entry] && recover_younger[entry]) &&
                             slot_prior[entry] == SLOT_START;
    end
    recover_any = recover_early != '0 ? recover_early : recover_late;
  end

  // first frames that hold a turn of their port, built and not stale or ready and not yet taken by the port
  logic [SLOT_ENTRIES-1:0] first_live;

  always_comb
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      first_live[entry] = slot_first[entry] &&
                          (slot_state[entry] == SLOT_BUILD && !slot_stale[entry] ||
                           slot_state[entry] == SLOT_READY && !slot_handed[entry]);

  // port room
  // A continuation leaves a free slot for each first frame that waits for dispatch, up to two, so that it never
  // takes a slot that a first frame needs. The scheduler counts each list's sessions from the cycle after the
  // S6 operation that adds or removes one.
  logic [CLIENT_PORTS-1:0] usable;
  logic [CLIENT_PORTS-1:0] first_open;
  logic [CLIENT_PORTS-1:0] cont_open;
  logic [CLIENT_PORTS-1:0] first_waiting;
  logic [CLIENT_PORTS-1:0] first_many;
  logic [CLIENT_PORTS-1:0] cont_room;

  // The scheduler proposes the next continuation before the last dispatch has reached S6, so the room that
  // it sees also counts the dispatches from S0 to S6. S6 itself tests the slots alone.
  logic [2:0] pipe_dispatches [CLIENT_PORTS];
  logic [2:0] pipe_conts      [CLIENT_PORTS];

  always_comb begin
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      pipe_dispatches[port] = '0;
      pipe_conts[port]      = '0;
    end
    for (int index = 0; index <= 6; index++) begin
      // verilator lint_off UNUSEDSIGNAL
      op_t one;
      // verilator lint_on UNUSEDSIGNAL
      one = index == 0 ? issue_q : stage[index];
      for (int port = 0; port < CLIENT_PORTS; port++)
        if (one.valid && one.kind == OP_DISPATCH && int'(one.arg.port) == port) begin
          pipe_dispatches[port] = pipe_dispatches[port] + 3'd1;
          if (!one.arg.first)
            pipe_conts[port] = pipe_conts[port] + 3'd1;
        end
    end
  end

  always_comb begin
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      logic [2:0] first_count;
      logic [2:0] cont_count;
      logic [2:0] free_count;
      logic [2:0] reserve;
      logic       any_free;
      logic       free_two;
      logic       free_three;
      logic [SLOTS-1:0] empty;
      first_count = '0;
      cont_count  = '0;
      free_count  = '0;
      any_free    = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state_e state;
        state = slot_state[port * SLOTS + slot];
        // a stale first frame gives up its turn at once and keeps only its slot until its reader is done
        if (slot_first[port * SLOTS + slot]) begin
          if (first_live[port * SLOTS + slot])
            first_count = first_count + 3'd1;
        end else if (state == SLOT_BUILD || state == SLOT_READY || state == SLOT_CANCEL) begin
          cont_count = cont_count + 3'd1;
        end
        if (state == SLOT_FREE) begin
          any_free   = 1'b1;
          free_count = free_count + 3'd1;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++)
        empty[slot] = slot_state[port * SLOTS + slot] == SLOT_FREE;
      free_two   = 1'b0;
      free_three = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        for (int other = slot + 1; other < SLOTS; other++) begin
          if (empty[slot] && empty[other])
            free_two = 1'b1;
          for (int third = other + 1; third < SLOTS; third++)
            if (empty[slot] && empty[other] && empty[third])
              free_three = 1'b1;
        end
      usable[port]     = running && port_up_now[port] && port_up_q[port] && !drop_mask[port] && tx_ok;
      first_open[port] = usable[port] && first_count < 3'(FIRST_BUILDS) && any_free;
      reserve          = first_waiting[port] ? (first_many[port] ? 3'd2 : 3'd1) : 3'd0;
      cont_open[port]  = usable[port] && cont_count < 3'(CONT_FRAMES) &&
                         (first_many[port] ? free_three : first_waiting[port] ? free_two : any_free);
      cont_room[port]  = cont_open[port] && cont_count + pipe_conts[port] < 3'(CONT_FRAMES) &&
                         free_count > pipe_dispatches[port] + reserve;
    end
  end

  // tx events, one held per port
  logic [4:0]  event_held;
  tx_event_t   event_queue [5];
  logic [2:0]  event_last_port;
  logic        event_found;
  logic [2:0]  event_port;

  assign txe_ready = ~event_held;

  always_comb begin
    event_found = |event_held;
    event_port  = round_robin({3'b000, event_held}, event_last_port);
  end

  // reader results
  logic [7:0] reader_in_pipe;
  logic [2:0] reader_last;
  logic       reader_found;
  logic [2:0] reader_pick;

  always_comb begin
    reader_found = |(done_valid & ~reader_in_pipe);
    reader_pick  = round_robin(done_valid & ~reader_in_pipe, reader_last);
  end

  // reader for the next job
  logic       job_reader_found;
  logic [2:0] job_reader;

  always_comb begin
    job_reader_found = 1'b0;
    job_reader       = '0;
    for (int index = READERS - 1; index >= 0; index--)
      if (job_ready[index]) begin
        job_reader_found = 1'b1;
        job_reader       = 3'(index);
      end
  end

  wire job_free = job_valid == '0 && job_reader_found;

  // request parser
  logic                 request_issue_valid;
  logic [1:0]           request_issue_index;
  logic [SESSION_W-1:0] request_issue_session;
  logic [2:0]           request_issue_port;
  logic                 request_commit;
  logic [63:0]          request_first_seq;
  session_request_t     request_committed;
  logic [4:0]           request_later;
  logic                 request_probe_after;

  assign request_probe_after = s6.kind == OP_ACCEPT;

  request_parser u_request_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_open        (running ? port_up_now & port_up_q & ~drop_mask : 5'd0),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_beat         (req_beat),
    .issue_valid      (request_issue_valid),
    .issue_index      (request_issue_index),
    .issue_session    (request_issue_session),
    .issue_port       (request_issue_port),
    .issue_taken      (accept_taken),
    .commit           (request_commit),
    .commit_first_seq (request_first_seq),
    .commit_request   (request_committed),
    .probe_index      (s6.arg.index),
    .probe_after      (request_probe_after),
    .port_later       (request_later),
    .event_valid      (request_event_valid),
    .event_request    (request_event)
  );

  // scheduler
  logic                 proposal_valid;
  logic [SESSION_W-1:0] proposal_session;
  logic [2:0]           proposal_port;
  logic                 proposal_first;
  logic                 schedule_update;
  logic [2:0]           schedule_port;
  logic                 schedule_first;
  logic                 schedule_cont;
  logic                 list_remove;
  logic                 list_tail;
  logic                 list_front;
  logic                 list_room;
  logic [CLIENT_PORTS-1:0] first_void;

  session_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_write       (init_active),
    .init_index       (init_index[7:0]),
    .update_valid     (schedule_update),
    .update_port      (schedule_port),
    .update_session   (s6.session),
    .update_first     (schedule_first),
    .update_cont      (schedule_cont),
    .list_remove      (list_remove),
    .list_tail        (list_tail),
    .list_front       (list_front),
    .list_room        (list_room),
    .first_open       (first_open),
    .cont_open        (cont_room),
    .allow            (running && job_free),
    .first_waiting    (first_waiting),
    .first_many       (first_many),
    .proposal_valid   (proposal_valid),
    .proposal_session (proposal_session),
    .proposal_port    (proposal_port),
    .proposal_first   (proposal_first),
    .first_void       (first_void),
    .proposal_taken   (dispatch_taken),
    .retire           (dispatch_retire),
    .retire_first     (retire_first),
    .retire_port      (stage_port[7])
  );

  // refresh sweep, one session per microsecond
  logic                 refresh_request;
  logic [SESSION_W-1:0] refresh_index;

  // drop sweep after RXC loss
  typedef enum logic [1:0] {
    DROP_IDLE,
    DROP_ENTRIES,
    DROP_SESSIONS
  } drop_phase_e;

  drop_phase_e          drop_phase;
  logic [SESSION_W-1:0] drop_index;
  wire [4:0]            port_fall = port_up_q & ~port_up_now;

  wire drop_entry_candidate =
    drop_phase == DROP_ENTRIES && int'(drop_index) < SLOT_ENTRIES &&
    drop_mask[entry_port(drop_index[ENTRY_W-1:0])] &&
    (slot_state[drop_index[ENTRY_W-1:0]] == SLOT_BUILD || slot_state[drop_index[ENTRY_W-1:0]] == SLOT_READY) &&
    !slot_stale[drop_index[ENTRY_W-1:0]];

  // provisioning
  typedef enum logic [1:0] {
    PROVISION_IDLE,
    PROVISION_RECIPROCAL,
    PROVISION_DRAIN,
    PROVISION_WAIT
  } provision_state_e;

  provision_state_e     provision_state;
  session_cfg_t         provision_cfg;
  logic [SESSION_W-1:0] provision_session;
  logic                 recip_done;
  logic [16:0]          recip_inverse;
  logic [3:0]           recip_shift;
  logic [2:0]           provision_check;

  always_comb begin
    if (prov_port == 3'd0 || int'(prov_port) > CLIENT_PORTS)
      provision_check = 3'd1;
    else if (prov_size_limit < cfg.max_feed_payload + 11'd22 || prov_size_limit > 11'(MAX_UDP_PAYLOAD))
      provision_check = 3'd2;
    else if (prov_rate == '0)
      provision_check = 3'd3;
    else if (prov_depth < 20'(prov_size_limit) + 20'(WIRE_AT_LIMIT))
      provision_check = 3'd4;
    else
      provision_check = 3'd0;
  end

  assign prov_ready = running && provision_state == PROVISION_IDLE;

  logic pipe_empty;

  always_comb begin
    pipe_empty = !issue_q.valid;
    for (int index = 1; index <= PIPE_STAGES; index++)
      if (stage_valid[index])
        pipe_empty = 1'b0;
  end

  // pacer
  logic              insert_room;
  logic              pop_valid;
  logic [SESSION_W-1:0] pop_session;
  logic              holds_s6;
  logic              guard_s6;
  logic              due_s6;
  logic [10:0]       level_bytes_s6;
  logic              side_valid;
  logic              side_due;
  logic [10:0]       side_bytes;
  side_tag_t         side_tag;
  logic              handoff_out;
  side_tag_t         handoff_tag;
  logic [TIME_W-1:0] handoff_earliest;
  logic [11:0]       issue_charge;
  logic [11:0]       issue_need;
  logic [TIME_W-1:0] issue_time;

  // select: every source offers its operation in parallel, the fixed priority picks one
  assign event_pick = event_queue[event_port];
  assign done_pick  = done[reader_pick];

  // The first phase of a drop offers a candidate registered in the previous cycle, and only in every
  // second cycle, so a candidate is always recomputed after its entry was taken. The recovery search
  // takes two cycles (candidate vector, then the entry's fields), so a recovery is offered only when
  // none was issued in the two cycles before.
  logic               slow_phase;
  logic [SLOT_ENTRIES-1:0] recover_vector;
  logic               recover_offer;
  logic [ENTRY_W-1:0] recover_offer_entry;
  logic [SESSION_W-1:0] recover_offer_session;
  logic [11:0]        recover_offer_charge;
  logic [1:0]         recover_recent;
  logic               drop_offer;
  logic [SESSION_W-1:0] drop_offer_session;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_phase     <= 1'b0;
      recover_vector <= '0;
      recover_offer  <= 1'b0;
      recover_recent <= '0;
      drop_offer     <= 1'b0;
    end else begin
      slow_phase     <= !slow_phase;
      recover_vector <= recover_any & ~(recover_any - 1'b1);
      recover_offer  <= recover_vector != '0;
      recover_recent <= {recover_recent[0], issued[OP_RECOVER]};
      drop_offer     <= drop_entry_candidate;
    end
  end

  always_ff @(posedge clk) begin
    logic [ENTRY_W-1:0]   entry;
    logic                 uncharged;
    entry     = '0;
    uncharged = 1'b0;
    for (int index = 0; index < SLOT_ENTRIES; index++)
      if (recover_vector[index]) begin
        entry     = entry | ENTRY_W'(index);
        uncharged = slot_prior[index] != SLOT_START && slot_handed[index] && !slot_charged[index];
      end
    recover_offer_entry   <= entry;
    recover_offer_session <= entry_sessions[entry];
    recover_offer_charge  <= uncharged ? 12'(wire_bytes_of(slot_frame_len[entry])) : '0;
    drop_offer_session    <= entry_sessions[drop_index[ENTRY_W-1:0]];
  end

  localparam int SOURCES = 11;

  logic [SOURCES-1:0]   want;
  logic [SOURCES-1:0]   grant;
  op_kind_e             offer_kind    [SOURCES];
  logic [SESSION_W-1:0] offer_session [SOURCES];
  op_arg_t              offer_arg     [SOURCES];
  logic [11:0]          offer_charge  [SOURCES];
  logic [11:0]          offer_need    [SOURCES];
  logic [TIME_W-1:0]    offer_time    [SOURCES];
  op_arg_t              recover_arg;
  op_arg_t              event_arg;
  op_arg_t              reader_arg;
  op_arg_t              accept_arg;
  op_arg_t              dispatch_arg;
  logic                 provision_hold;

  always_comb begin
    recover_arg           = '0;
    recover_arg.entry     = recover_offer_entry;
    event_arg             = '0;
    event_arg.port        = event_port;
    event_arg.tx_event    = event_pick;
    reader_arg            = '0;
    reader_arg.reader     = reader_pick;
    accept_arg            = '0;
    accept_arg.index      = request_issue_index;
    accept_arg.port       = request_issue_port;
    dispatch_arg          = '0;
    dispatch_arg.port     = proposal_port;
    dispatch_arg.first    = proposal_first;
    dispatch_arg.reader   = job_reader;

    for (int source = 0; source < SOURCES; source++) begin
      offer_arg[source]    = '0;
      offer_charge[source] = '0;
      offer_need[source]   = '0;
      offer_time[source]   = now_us;
    end
    provision_hold = provision_state == PROVISION_DRAIN || provision_state == PROVISION_WAIT;

    // provisioning into an empty pipeline
    want[0]          = provision_state == PROVISION_DRAIN && pipe_empty;
    offer_kind[0]    = OP_PROVISION;
    offer_session[0] = provision_session;

    want[1]          = txdown_request;
    offer_kind[1]    = OP_TX_DOWN;
    offer_session[1] = '0;

    want[2]          = recover_offer && recover_recent == '0;
    offer_kind[2]    = OP_RECOVER;
    offer_session[2] = recover_offer_session;
    offer_arg[2]     = recover_arg;
    offer_charge[2]  = recover_offer_charge;

    want[3]          = refresh_request;
    offer_kind[3]    = OP_REFRESH;
    offer_session[3] = refresh_index;

    want[4]          = event_found;
    offer_session[4] = event_pick.session;
    offer_arg[4]     = event_arg;
    case (event_pick.kind)
      TXE_START: begin
        offer_kind[4]   = OP_START;
        offer_time[4]   = event_pick.start_us;
        offer_charge[4] = 12'(event_pick.wire_bytes);
      end
      TXE_DONE: offer_kind[4] = OP_TX_DONE;
      default:  offer_kind[4] = OP_CANCELLED;
    endcase

    want[5]          = drop_offer && slow_phase && drop_phase == DROP_ENTRIES;
    offer_kind[5]    = OP_DROP;
    offer_session[5] = drop_offer_session;

    want[6]          = reader_found;
    offer_kind[6]    = OP_READER;
    offer_session[6] = done_pick.session;
    offer_arg[6]     = reader_arg;
    offer_need[6]    = 12'(wire_bytes_of(done_pick.frame_len));

    want[7]          = request_issue_valid;
    offer_kind[7]    = OP_ACCEPT;
    offer_session[7] = request_issue_session;
    offer_arg[7]     = accept_arg;

    want[8]          = proposal_valid && job_free;
    offer_kind[8]    = OP_DISPATCH;
    offer_session[8] = proposal_session;
    offer_arg[8]     = dispatch_arg;

    want[9]          = pop_valid;
    offer_kind[9]    = OP_EVALUATE;
    offer_session[9] = pop_session;

    want[10]          = drop_phase == DROP_SESSIONS;
    offer_kind[10]    = OP_DROP;
    offer_session[10] = drop_index;

    for (int source = 1; source < SOURCES; source++)
      want[source] = want[source] && !provision_hold;
    if (!running || !insert_room || !list_room)
      want = '0;
    grant = want & ~(want - 1'b1);

    issue        = '0;
    issue_charge = '0;
    issue_need   = '0;
    issue_time   = '0;
    for (int source = 0; source < SOURCES; source++)
      if (grant[source]) begin
        issue.kind    = op_kind_e'(issue.kind | offer_kind[source]);
        issue.session = issue.session | offer_session[source];
        issue.arg     = issue.arg | offer_arg[source];
        issue_charge  = issue_charge | offer_charge[source];
        issue_need    = issue_need | offer_need[source];
        issue_time    = issue_time | offer_time[source];
      end
    issue.valid = |grant;
  end

  assign issued = issue.valid ? 12'd1 << issue.kind : 12'd0;

  // Icarus misbinds package constants inside port connections, so every one is a named wire
  assign accept_taken    = issued[OP_ACCEPT];
  assign dispatch_taken  = issued[OP_DISPATCH];
  assign provision_taken = issued[OP_PROVISION];
  assign evaluate_taken  = issued[OP_EVALUATE];
  assign dispatch_retire = stage_valid[7] && stage_kind[7] == OP_DISPATCH;

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    op_t last;
    // verilator lint_on UNUSEDSIGNAL
    last         = stage[PIPE_STAGES];
    retire_first = last.arg.first;
  end
  assign session_write   = stage_valid[7] && stage_kind[7] != OP_TX_DOWN;
  assign cfg_write       = stage_valid[7] && stage_kind[7] == OP_PROVISION;
  assign job_read        = stage_valid[5] && (stage_kind[5] == OP_DISPATCH || stage_kind[5] == OP_RECOVER ||
                                             stage_kind[5] == OP_READER);

  // the chosen operation is registered into S0, so the RAM addresses come from a register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q      <= '0;
      session_op_q <= 1'b0;
      provision_q  <= 1'b0;
    end else begin
      issue_q      <= issue;
      session_op_q <= issue.valid && issue.kind != OP_TX_DOWN;
      provision_q  <= provision_taken;
    end
  end

  always_ff @(posedge clk) begin
    charge_q <= issue_charge;
    need_q   <= issue_need;
    time_q   <= issue_time;
  end

  // S1 to S7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= PIPE_STAGES; index++) begin
        stage[index]       <= '0;
        stage_valid[index] <= 1'b0;
      end
    end else begin
      stage[1]       <= issue_q;
      stage_valid[1] <= issue_q.valid;
      for (int index = 2; index <= PIPE_STAGES; index++) begin
        stage[index]       <= stage[index - 1];
        stage_valid[index] <= stage_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1]       <= issue_q.kind;
    stage_session[1]    <= issue_q.session;
    stage_port[1]       <= issue_q.arg.port;
    stage_reader[1]     <= issue_q.arg.reader;
    stage_event_slot[1] <= issue_q.arg.tx_event.slot;
    for (int index = 2; index <= PIPE_STAGES; index++) begin
      stage_kind[index]       <= stage_kind[index - 1];
      stage_session[index]    <= stage_session[index - 1];
      stage_port[index]       <= stage_port[index - 1];
      stage_reader[index]     <= stage_reader[index - 1];
      stage_event_slot[index] <= stage_event_slot[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    cfg_s2            <= cfg_s1;
    cfg_enable[3]     <= cfg_s2.enable;
    cfg_port[3]       <= cfg_s2.port;
    cfg_size_limit[3] <= cfg_s2.size_limit;
    for (int index = 4; index <= 6; index++) begin
      cfg_enable[index]     <= cfg_enable[index - 1];
      cfg_port[index]       <= cfg_port[index - 1];
      cfg_size_limit[index] <= cfg_size_limit[index - 1];
    end
  end

  // session state
  session_flags_t   flags_s6;
  session_flags_t   flags_next;
  session_flags_t   flags_s7;
  session_request_t request_s6;
  logic [63:0]      next_seq_s6;
  logic             next_write_s6;
  logic [63:0]      next_value_s6;
  logic [16:0]      next_delta_s6;
  logic             next_write_s7;
  logic [63:0]      next_value_s7;
  logic             accepted_s6;
  logic             accepted_s7;

  session_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_write     (init_active),
    .init_session   (init_index),
    .read_valid     (session_op_q),
    .read_session   (issue_q.session),
    .cfg_s1         (cfg_s1),
    .flags_s6       (flags_s6),
    .write_valid    (session_write),
    .write_session  (stage_session[7]),
    .write_flags    (flags_s7),
    .cfg_write      (cfg_write),
    .write_cfg      (provision_cfg),
    .request_write  (accepted_s7),
    .write_request  (request_committed),
    .next_write     (next_write_s7),
    .write_next_seq (accepted_s7 ? request_first_seq : next_value_s7),
    .job_read       (job_read),
    .job_session    (stage_session[5]),
    .request_s6     (request_s6),
    .next_seq_s6    (next_seq_s6)
  );

  assign request_commit = stage_valid[7] && stage_kind[7] == OP_ACCEPT;

  pacer u_pacer (
    .clk              (clk),
    .rst_n            (rst_n),
    .now_us           (now_us),
    .init_write       (init_active),
    .init_session     (init_index),
    .issue_valid      (session_op_q),
    .issue_session    (issue_q.session),
    .issue_time       (time_q),
    .issue_charge     (charge_q),
    .issue_need       (need_q),
    .issue_provision  (provision_q),
    .issue_depth      (provision_cfg.depth),
    .rate_s2          (cfg_s2.rate),
    .depth_s2         (cfg_s2.depth),
    .size_limit_s2    (cfg_s2.size_limit),
    .inverse_s2       (cfg_s2.inverse),
    .shift_s2         (cfg_s2.shift),
    .holds_s6         (holds_s6),
    .guard_s6         (guard_s6),
    .due_s6           (due_s6),
    .level_bytes_s6   (level_bytes_s6),
    .side_valid       (side_valid),
    .side_due         (side_due),
    .side_bytes       (side_bytes),
    .side_tag         (side_tag),
    .handoff_valid    (handoff_out),
    .handoff_tag      (handoff_tag),
    .handoff_earliest (handoff_earliest),
    .pop_valid        (pop_valid),
    .pop_session      (pop_session),
    .pop_ready        (evaluate_taken),
    .insert_room      (insert_room),
    .recip_start      (prov_valid && prov_ready && provision_check == 3'd0),
    .recip_rate       (prov_rate),
    .recip_done       (recip_done),
    .recip_inverse    (recip_inverse),
    .recip_shift      (recip_shift)
  );

  // the operation that left S7 one cycle ago, for the dispatch abort test
  logic                 left_valid;
  op_kind_e             left_kind;
  logic [SESSION_W-1:0] left_session;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_valid   <= 1'b0;
      left_kind    <= OP_REFRESH;
      left_session <= '0;
    end else begin
      left_valid   <= stage_valid[7];
      left_kind    <= stage_kind[7];
      left_session <= stage_session[7];
    end
  end

  function automatic logic writes_range(input op_kind_e kind);
    return kind == OP_ACCEPT || kind == OP_READER || kind == OP_RECOVER || kind == OP_PROVISION;
  endfunction


  // S6 decide, together with every other change of the slot table and the port queues
  assign s5 = stage[5];
  assign s6 = stage[6];

  function automatic logic [ENTRY_W-1:0] entry_of(input logic [2:0] port, input logic [SLOT_W-1:0] slot);
    return ENTRY_W'({port, slot});
  endfunction

  // reader result and slot entries, registered in S5 (a reader holds its result until done_ready)
  // verilator lint_off UNUSEDSIGNAL
  done_t              result;
  done_t              done_s5;
  // verilator lint_on UNUSEDSIGNAL

  assign done_s5 = done[stage_reader[5]];

  logic [ENTRY_W-1:0]      result_entry;
  logic [10:0]             result_wire;
  logic                    result_named;
  logic                    event_named;
  logic                    port_named;
  logic [SLOT_ENTRIES-1:0] result_hit;
  logic [SLOT_ENTRIES-1:0] event_hit;
  logic [SLOT_ENTRIES-1:0] port_hit;
  logic [SLOT_ENTRIES-1:0] dispatch_port_hit;
  logic [SLOT_ENTRIES-1:0] recover_hit;
  logic [SLOT_ENTRIES-1:0] session_match;

  always_ff @(posedge clk) begin
    result       <= done_s5;
    result_wire  <= wire_bytes_of(done_s5.frame_len);
    result_named <= done_s5.port != 3'd0 && int'(done_s5.port) <= CLIENT_PORTS && int'(done_s5.slot) < SLOTS &&
                    done_s5.session == stage_session[5];
    result_entry <= entry_of(done_s5.port - 3'd1, done_s5.slot);
    event_named  <= int'(stage_event_slot[5]) < SLOTS;
    port_named   <= cfg_port[5] != 3'd0 && int'(cfg_port[5]) <= CLIENT_PORTS;
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      result_hit[entry]        <= entry_of(done_s5.port - 3'd1, done_s5.slot) == ENTRY_W'(entry);
      event_hit[entry]         <= entry_of(stage_port[5], stage_event_slot[5]) == ENTRY_W'(entry);
      port_hit[entry]          <= entry_port(ENTRY_W'(entry)) == cfg_port[5] - 3'd1;
      dispatch_port_hit[entry] <= entry_port(ENTRY_W'(entry)) == stage_port[5];
      recover_hit[entry]       <= s5.arg.entry == ENTRY_W'(entry);
    end
  end

  logic [15:0]  count_pulse;
  logic [2:0]   handed_count;
  logic [2:0]   cancel_sent_count;
  logic         job_load;
  job_t         job_next;
  logic [2:0]   job_target;
  logic         job_open;
  logic [2:0]   job_open_reader;

  // Several dispatches can be in the pipeline at once, so a dispatch takes its reader in S6, the one found
  // free in the cycle before, and only while no job waits for its reader. A reader whose result S6 takes is
  // ready in the next cycle, so it counts as free then.
  logic reader_release;

  assign reader_release = s6.valid && s6.kind == OP_READER;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) job_open <= 1'b0;
    else        job_open <= job_valid == '0 && (job_reader_found || reader_release) && !job_load;

  always_ff @(posedge clk)
    job_open_reader <= job_reader_found ? job_reader : s6.arg.reader;
  logic         dispatch_commit;
  logic [4*CLIENT_PORTS-1:0] handoff_valid_next;
  logic [4*CLIENT_PORTS-1:0] handoff_write;
  logic [SLOT_ENTRIES-1:0] cancel_next;
  logic [SLOT_ENTRIES-1:0] handed_now;

  // Each port's hand-off queue has two first-frame entries (2 and 3) and two continuation entries (0 and 1),
  // and presents a first frame ahead of the continuations. A first frame is presented only once no older
  // first frame of its port holds a turn, so the port takes first frames in the order of their dispatch.
  tx_desc_t           handoff_desc;
  logic [1:0]         presented [CLIENT_PORTS];
  logic [SLOT_W-1:0]  presented_slot [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0] present_valid;
  logic [4:0]         handoff_index;
  logic [SLOT_ENTRIES-1:0] first_behind;

  // registered, because an entry can only lose older first frames once it is queued
  always_ff @(posedge clk)
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      logic behind;
      behind = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot != entry % SLOTS && slot_older[entry][slot] && first_live[entry / SLOTS * SLOTS + slot])
          behind = 1'b1;
      first_behind[entry] <= behind;
    end

  always_comb
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      logic first_a;
      logic first_b;
      first_a = handoff_valid_q[port * 4 + 2] && !first_behind[port * SLOTS + int'(queue_slot[port * 4 + 2])];
      first_b = handoff_valid_q[port * 4 + 3] && !first_behind[port * SLOTS + int'(queue_slot[port * 4 + 3])];
      presented[port]      = first_a ? 2'd2 : first_b ? 2'd3 : handoff_valid_q[port * 4] ? 2'd0 : 2'd1;
      presented_slot[port] = queue_slot[port * 4 + int'(presented[port])];
      present_valid[port]  = first_a || first_b || handoff_valid_q[port * 4] || handoff_valid_q[port * 4 + 1];
    end

  always_comb begin
    handoff_desc.slot        = handoff_tag.slot;
    handoff_desc.first       = handoff_tag.first;
    handoff_desc.session     = handoff_tag.session;
    handoff_desc.frame_len   = handoff_tag.frame_len;
    handoff_desc.earliest_us = handoff_earliest;
    handoff_index = {handoff_tag.port,
                     handoff_tag.first ? {1'b1, handoff_valid_q[{handoff_tag.port, 2'd2}]} :
                                         {1'b0, handoff_valid_q[{handoff_tag.port, 2'd0}]}};
    handed_now = '0;
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      handed_now[entry] = slot_handed[entry];
    for (int port = 0; port < CLIENT_PORTS; port++)
      if (txd_valid[port] && txd_ready[port])
        handed_now[port * SLOTS + int'(presented_slot[port])] = 1'b1;
  end

  // slot table fields read through the one-hot entry selects
  logic [2:0]              event_state;
  logic                    event_handed;
  logic                    event_match;
  logic [2:0]              result_state;
  logic                    result_match;
  logic                    result_slot_stale;
  logic                    result_slot_kept;
  logic [3:0]              result_slot_generation;
  logic [2:0]              recover_prior;
  logic                    recover_stale;
  logic                    recover_first;
  logic                    recover_relist;
  logic                    recover_waits;
  logic [3:0]              recover_generation;
  logic [SLOT_ENTRIES-1:0] handoff_hit;
  logic                    handoff_open;
  logic [SLOT_ENTRIES-1:0] slot_free;
  logic [SLOT_ENTRIES-1:0] dispatch_hit;

  always_comb begin
    event_state            = '0;
    event_handed           = 1'b0;
    event_match            = 1'b0;
    result_state           = '0;
    result_match           = 1'b0;
    result_slot_stale      = 1'b0;
    result_slot_kept       = 1'b0;
    result_slot_generation = '0;
    recover_prior          = '0;
    recover_stale          = 1'b0;
    recover_first          = 1'b0;
    recover_relist         = 1'b0;
    recover_waits          = 1'b0;
    recover_generation     = '0;
    handoff_open           = 1'b0;
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      if (event_hit[entry]) begin
        event_state  = event_state | slot_state[entry];
        event_handed = event_handed | slot_handed[entry];
        event_match  = event_match | session_match[entry];
      end
      if (result_hit[entry]) begin
        result_state           = result_state | slot_state[entry];
        result_match           = result_match | session_match[entry];
        result_slot_stale      = result_slot_stale | slot_stale[entry];
        result_slot_kept       = result_slot_kept | slot_kept[entry];
        result_slot_generation = result_slot_generation | slot_generation[entry];
      end
      if (recover_hit[entry]) begin
        recover_prior      = recover_prior | slot_prior[entry];
        recover_stale      = recover_stale | slot_stale[entry];
        recover_first      = recover_first | slot_first[entry];
        recover_relist     = recover_relist | slot_relist[entry];
        recover_waits      = recover_waits | slot_state[entry] == SLOT_RECOVER;
        recover_generation = recover_generation | slot_generation[entry];
      end

      // hand-off out of the side pipe, only while the frame still waits for it
      handoff_hit[entry] = handoff_out && handoff_tag.handoff &&
                           entry_of(handoff_tag.port, handoff_tag.slot) == ENTRY_W'(entry) &&
                           int'(handoff_tag.port) < CLIENT_PORTS && int'(handoff_tag.slot) < SLOTS &&
                           slot_state[entry] == SLOT_READY && !slot_queued[entry] && !slot_handed[entry] &&
                           slot_session[entry] == handoff_tag.session;
      handoff_open = handoff_open | handoff_hit[entry];
      slot_free[entry] = slot_state[entry] == SLOT_FREE;
    end
  end

  logic               drop_frame;
  logic               dispatch_ready;
  logic               dispatch_abort;
  logic               dispatch_found;
  logic [SLOT_W-1:0]  dispatch_slot;
  logic               first_ready;
  logic               cont_ready;
  logic               needs_wake;
  logic               result_stale;
  logic               result_kept;
  logic               keep_first;
  logic               release_valid;
  logic [2:0]         release_port;
  logic               start_taken;
  logic               event_free;
  logic               result_build;
  logic               result_free;
  logic               tx_down;
  logic               recover_free;
  logic [SLOT_ENTRIES-1:0] drop_hit;
  logic [SLOT_ENTRIES-1:0] drop_withdraw;
  logic [SLOT_ENTRIES-1:0] keep_hit;

  always_comb begin
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      slot_state_next[entry]          = slot_state[entry];
      slot_prior_next[entry]          = slot_prior[entry];
      slot_stale_next[entry]          = slot_stale[entry];
      slot_first_next[entry]          = slot_first[entry];
      slot_handed_next[entry]         = handed_now[entry];
      slot_charged_next[entry]        = slot_charged[entry];
      slot_queued_next[entry]         = slot_queued[entry];
      slot_recover_issued_next[entry] = slot_recover_issued[entry];
      slot_relist_next[entry]         = slot_relist[entry];
      slot_kept_next[entry]           = slot_kept[entry];
      slot_session_next[entry]        = slot_session[entry];
      slot_generation_next[entry]     = slot_generation[entry];
      slot_older_next[entry]          = slot_older[entry];
    end
    handoff_valid_next = handoff_valid_q;
    handoff_write      = '0;
    cancel_next        = cancel_request;
    count_pulse        = '0;
    handed_count       = '0;
    cancel_sent_count  = '0;

    // port handshakes
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      if (txd_valid[port] && txd_ready[port]) begin
        handoff_valid_next[port * 4 + int'(presented[port])] = 1'b0;
        handed_count = handed_count + 3'd1;
      end
      if (txx_valid[port] && txx_ready[port]) begin
        cancel_next[port * SLOTS + int'(txx_slot[port])] = 1'b0;
        cancel_sent_count = cancel_sent_count + 3'd1;
      end
    end

    // hand-off into the port's queue
    if (handoff_open) begin
      handoff_write[handoff_index]      = 1'b1;
      handoff_valid_next[handoff_index] = 1'b1;
    end

    // decision
    flags_next       = flags_s6;
    next_write_s6    = 1'b0;
    next_value_s6    = next_seq_s6;
    next_delta_s6    = {1'b0, 16'(result.next_seq[15:0] - next_seq_s6[15:0])};
    accepted_s6      = 1'b0;
    dispatch_commit  = 1'b0;
    job_load         = 1'b0;
    job_target       = job_open_reader;
    side_valid       = 1'b0;
    side_due         = 1'b0;
    side_bytes       = flags_s6.wait_len;
    side_tag         = '0;
    side_tag.session = s6.session;
    drop_frame       = 1'b0;
    first_ready      = 1'b0;
    cont_ready       = 1'b0;
    needs_wake       = 1'b0;
    release_valid    = 1'b0;
    release_port     = s6.arg.port - 3'd1;
    start_taken      = 1'b0;
    event_free       = 1'b0;
    result_build     = 1'b0;
    result_free      = 1'b0;
    tx_down          = 1'b0;
    recover_free     = 1'b0;
    list_remove      = 1'b0;
    list_tail        = 1'b0;
    list_front       = 1'b0;

    // A first frame whose range is replaced or provisioned before its start is still sent, so the port's
    // later first frames wait for its wire time rather than for a build that never reaches the wire.
    result_kept    = result_slot_kept && !result_slot_stale && result_slot_generation == result.generation;
    result_stale   = result_slot_stale || result_slot_generation != result.generation ||
                     result.generation != flags_s6.generation && !result_kept;
    // A provisioning that moves the session keeps nothing, because the session's next first frame would hold the
    // new port's list until the kept frame starts on the old one.
    keep_first     = s6.kind == OP_ACCEPT || s6.kind == OP_PROVISION && provision_cfg.port == cfg_port[6];
    dispatch_ready = s6.arg.first ?
                     flags_s6.pending && flags_s6.first && !flags_s6.in_flight && !flags_s6.first_wait :
                     flags_s6.pending && !flags_s6.first && flags_s6.due && !flags_s6.in_flight;
    dispatch_abort = stage_valid[7] && stage_session[7] == s6.session && writes_range(stage_kind[7]) ||
                     left_valid && left_session == s6.session && writes_range(left_kind);

    // lowest free slot of the port
    dispatch_found = 1'b0;
    dispatch_slot  = '0;
    dispatch_hit   = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      logic slot_open;
      slot_open = 1'b0;
      for (int port = 0; port < CLIENT_PORTS; port++)
        slot_open = slot_open | (dispatch_port_hit[port * SLOTS + slot] && slot_free[port * SLOTS + slot]);
      if (slot_open) begin
        dispatch_found = 1'b1;
        dispatch_slot  = SLOT_W'(slot);
      end
    end
    for (int port = 0; port < CLIENT_PORTS; port++)
      dispatch_hit[port * SLOTS + int'(dispatch_slot)] = dispatch_port_hit[port * SLOTS + int'(dispatch_slot)];

    // job fields, loaded only by a dispatch
    job_next.session    = s6.session;
    job_next.generation = flags_s6.generation;
    job_next.port       = s6.arg.port + 3'd1;
    job_next.slot       = dispatch_slot;
    job_next.first      = s6.arg.first;
    job_next.size_limit = cfg_size_limit[6];
    job_next.reply_mac  = request_s6.reply_mac;
    job_next.reply_ip   = request_s6.reply_ip;
    job_next.reply_udp  = request_s6.reply_udp;
    job_next.request_id = request_s6.request_id;
    job_next.next_seq   = next_seq_s6;
    // the range spans at most 65,535 sequence numbers and next_seq lies in it, so its low half fixes last_seq
    job_next.last_seq   = {next_seq_s6[63:16] + 48'(request_s6.last_low < next_seq_s6[15:0]), request_s6.last_low};
    job_next.budget     = s6.arg.first ? level_bytes_s6 : '0;

    if (s6.valid) begin
      case (s6.kind)
        OP_START: begin
          if (event_named && event_match &&
              (event_state == SLOT_READY && event_handed ||
               event_state == SLOT_CANCEL)) begin
            start_taken          = 1'b1;
            flags_next.in_flight = 1'b0;
            count_pulse[COUNT_STARTED] = 1'b1;
          end else begin
            count_pulse[COUNT_UNEXPECTED] = 1'b1;
          end
        end

        OP_TX_DONE: begin
          if (event_named && event_state == SLOT_START)
            event_free = 1'b1;
          else
            count_pulse[COUNT_UNEXPECTED] = 1'b1;
        end

        OP_CANCELLED: begin
          if (event_named && event_state == SLOT_CANCEL) begin
            event_free           = 1'b1;
            flags_next.in_flight = 1'b0;
            count_pulse[COUNT_CANCELLED] = 1'b1;
          end else begin
            count_pulse[COUNT_UNEXPECTED] = 1'b1;
          end
        end

        OP_READER: begin
          if (!result_named || result_state != SLOT_BUILD || !result_match) begin
            count_pulse[COUNT_UNEXPECTED] = 1'b1;
          end else if (result_stale) begin
            result_free = 1'b1;
            if (result.generation == flags_s6.generation || result_slot_kept)
              flags_next.in_flight = 1'b0;
            count_pulse[COUNT_STALE] = 1'b1;
          end else if (result.first ? holds_s6 && !result.cut : guard_s6) begin
            result_build       = 1'b1;
            side_valid         = 1'b1;
            side_bytes         = result_wire;
            side_tag.handoff   = 1'b1;
            side_tag.port      = result.port - 3'd1;
            side_tag.slot      = result.slot;
            side_tag.first     = result.first;
            side_tag.frame_len = result.frame_len;
            // a kept frame leaves the new range as it is and holds in_flight until its start
            if (!result_kept) begin
              if (result.first)
                flags_next.first = 1'b0;
              flags_next.pending = !result.range_done;
              next_write_s6      = 1'b1;
              if (result.range_done)
                count_pulse[COUNT_COMPLETED] = 1'b1;
            end
          end else if (result_kept) begin
            result_free          = 1'b1;
            flags_next.in_flight = 1'b0;
            count_pulse[COUNT_STALE] = 1'b1;
          end else begin
            result_free          = 1'b1;
            flags_next.in_flight = 1'b0;
            if (result.first) begin
              flags_next.first_wait = 1'b1;
              flags_next.wait_len   = result_wire;
              release_valid         = 1'b1;
              release_port          = result.port - 3'd1;
              count_pulse[COUNT_FIRST_WAIT] = 1'b1;
            end else begin
              count_pulse[COUNT_UNEXPECTED] = 1'b1;
            end
          end
        end

        OP_ACCEPT: begin
          if (!cfg_enable[6]) begin
            release_valid               = 1'b1;
            count_pulse[COUNT_DISABLED] = 1'b1;
          end else if (cfg_port[6] != s6.arg.port) begin
            release_valid                 = 1'b1;
            count_pulse[COUNT_WRONG_PORT] = 1'b1;
          end else begin
            count_pulse[COUNT_ACCEPTED] = 1'b1;
            if (flags_s6.pending || flags_s6.in_flight)
              count_pulse[COUNT_REPLACED] = 1'b1;
            accepted_s6           = 1'b1;
            drop_frame            = 1'b1;
            flags_next.generation = flags_s6.generation + 4'd1;
            flags_next.pending    = 1'b1;
            flags_next.first      = 1'b1;
            flags_next.first_wait = 1'b0;
            flags_next.listed     = 1'b1;
            list_remove           = flags_s6.listed;
            list_tail             = 1'b1;
          end
        end

        OP_DISPATCH: begin
          if (dispatch_ready && !dispatch_abort && job_open && !(s6.arg.first && first_void[s6.arg.port]) && cfg_enable[6] &&
              cfg_port[6] == s6.arg.port + 3'd1 &&
              dispatch_found && (s6.arg.first ? first_open[s6.arg.port] : cont_open[s6.arg.port])) begin
            flags_next.in_flight = 1'b1;
            dispatch_commit      = 1'b1;
            job_load             = 1'b1;
            count_pulse[COUNT_DISPATCHED] = 1'b1;
            // a first frame leaves its port's list when it is dispatched, so the list holds only the sessions
            // that wait for dispatch
            if (s6.arg.first) begin
              flags_next.listed = 1'b0;
              list_remove       = flags_s6.listed;
            end
          end
        end

        OP_PROVISION: begin
          drop_frame            = 1'b1;
          flags_next.generation = flags_s6.generation + 4'd1;
          flags_next.pending    = 1'b0;
          flags_next.first      = 1'b0;
          flags_next.first_wait = 1'b0;
          flags_next.listed     = 1'b0;
          list_remove           = flags_s6.listed;
          count_pulse[COUNT_PROVISIONED] = 1'b1;
        end

        OP_EVALUATE: flags_next.in_wheel = 1'b0;

        OP_DROP: begin
          if (port_named && drop_mask[cfg_port[6] - 3'd1]) begin
            if (flags_s6.pending || flags_s6.in_flight)
              count_pulse[COUNT_DROPPED] = 1'b1;
            drop_frame            = 1'b1;
            flags_next.generation = flags_s6.generation + 4'd1;
            flags_next.pending    = 1'b0;
            flags_next.first      = 1'b0;
            flags_next.first_wait = 1'b0;
            list_remove           = flags_s6.listed;
            flags_next.listed     = 1'b0;
          end
        end

        OP_TX_DOWN: begin
          tx_down            = 1'b1;
          handoff_valid_next = '0;
        end

        OP_RECOVER: begin
          // A first frame that was being built keeps its slot until its reader is done, and its session goes back
          // to the list in the order of the restored first frames. It is dispatched again once that reader's
          // stale result has cleared in_flight.
          if (recover_relist) begin
            if (recover_generation == flags_s6.generation && flags_s6.pending && flags_s6.first &&
                !flags_s6.listed) begin
              flags_next.listed = 1'b1;
              list_front        = 1'b1;
            end
          end else if (recover_waits) begin
            recover_free = 1'b1;
            if (recover_prior != SLOT_START)
              flags_next.in_flight = 1'b0;
            if (recover_generation == flags_s6.generation && !recover_stale &&
                recover_prior != SLOT_CANCEL) begin
              flags_next.pending    = 1'b1;
              flags_next.first      = recover_first;
              flags_next.first_wait = 1'b0;
              // a restored first frame goes back to the head of its port's list
              if (recover_first) begin
                flags_next.listed = 1'b1;
                list_remove       = flags_s6.listed;
                list_front        = 1'b1;
              end
              next_write_s6         = 1'b1;
              next_delta_s6         = -{1'b0, 16'(next_seq_s6[15:0] - slot_frame_low[s6.arg.entry])};
              count_pulse[COUNT_RECOVERED] = 1'b1;
            end
          end
        end

        default: ;
      endcase

      // A reader result and a slot entry carry only the low half of a sequence number. A range spans at
      // most 65,535 numbers, and next_seq and a frame's first number lie within it or one past its end, so
      // a result moves next_seq forward and a rewind moves it back by at most 65,535. The low halves'
      // difference modulo 2^16 is therefore the whole distance, and its sign is applied after it.
      next_value_s6 = next_seq_s6 + 64'($signed(next_delta_s6));
    end

    // drop of the prepared frame on the session's current port
    drop_hit      = '0;
    drop_withdraw = '0;
    keep_hit      = '0;
    if (s6.valid && drop_frame && port_named)
      for (int drop_entry = 0; drop_entry < SLOT_ENTRIES; drop_entry++)
        if (port_hit[drop_entry]) begin
          if (session_match[drop_entry] && !slot_stale[drop_entry] && slot_first[drop_entry] && keep_first &&
              (slot_state[drop_entry] == SLOT_BUILD || slot_state[drop_entry] == SLOT_READY)) begin
            // a first frame not yet started is kept, and its in_flight holds the new range's dispatch
            keep_hit[drop_entry] = 1'b1;
          end else if (session_match[drop_entry] && !slot_stale[drop_entry]) begin
            drop_hit[drop_entry] = 1'b1;
            if (slot_state[drop_entry] == SLOT_BUILD) begin
              flags_next.in_flight = 1'b0;
            end else if (slot_state[drop_entry] == SLOT_READY && !handed_now[drop_entry]) begin
              flags_next.in_flight = 1'b0;
              drop_withdraw[drop_entry] = 1'b1;
            end else if (slot_state[drop_entry] == SLOT_READY) begin
              cancel_next[drop_entry]     = 1'b1;
            end
          end else if (session_match[drop_entry] && slot_state[drop_entry] == SLOT_BUILD &&
                       slot_generation[drop_entry] == flags_s6.generation) begin
            // A TX reset marks a frame in a reader stale and leaves in_flight to its result, which clears
            // it only while the generation is current. The new generation would keep it set for good.
            flags_next.in_flight = 1'b0;
          end
        end

    // withdrawn hand-offs, from the queue entry that holds the slot
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      if (drop_withdraw[entry]) begin
        if (handoff_hit[entry])
          handoff_valid_next[handoff_index] = 1'b0;
        for (int index = 0; index < 4; index++)
          if (slot_first[entry] == (index >= 2) && handoff_valid_q[entry / SLOTS * 4 + index] &&
              queue_slot[entry / SLOTS * 4 + index] == SLOT_W'(entry % SLOTS))
            handoff_valid_next[entry / SLOTS * 4 + index] = 1'b0;
      end

    // slot table, one entry at a time, from the decision above
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      if (handoff_hit[entry])
        slot_queued_next[entry] = 1'b1;
      if (event_hit[entry] && start_taken) begin
        slot_state_next[entry]   = SLOT_START;
        slot_charged_next[entry] = 1'b1;
        cancel_next[entry]       = 1'b0;
      end
      if (event_hit[entry] && event_free)
        slot_state_next[entry] = SLOT_FREE;
      if (result_hit[entry] && result_free)
        slot_state_next[entry] = SLOT_FREE;
      if (result_hit[entry] && result_build) begin
        slot_state_next[entry]     = SLOT_READY;
        slot_handed_next[entry]    = 1'b0;
        slot_charged_next[entry]   = 1'b0;
        slot_queued_next[entry]    = 1'b0;
      end
      // first frames of a port older than the one dispatched, for the order of a TX recovery
      if (dispatch_commit && dispatch_port_hit[entry])
        slot_older_next[entry][dispatch_slot] = 1'b0;
      if (dispatch_hit[entry] && dispatch_commit)
        for (int slot = 0; slot < SLOTS; slot++)
          slot_older_next[entry][slot] = s6.arg.first && slot_first[entry / SLOTS * SLOTS + slot] &&
                                         slot_state[entry / SLOTS * SLOTS + slot] != SLOT_FREE;
      if (dispatch_hit[entry] && dispatch_commit) begin
        slot_state_next[entry]      = SLOT_BUILD;
        slot_prior_next[entry]      = SLOT_FREE;
        slot_stale_next[entry]      = 1'b0;
        slot_first_next[entry]      = s6.arg.first;
        slot_handed_next[entry]     = 1'b0;
        slot_charged_next[entry]    = 1'b0;
        slot_queued_next[entry]     = 1'b0;
        slot_relist_next[entry]     = 1'b0;
        slot_kept_next[entry]       = 1'b0;
        slot_session_next[entry]    = s6.session;
        slot_generation_next[entry] = flags_s6.generation;
      end
      if (tx_down) begin
        if (slot_state[entry] == SLOT_BUILD)
          slot_stale_next[entry] = 1'b1;
        if (slot_state[entry] == SLOT_BUILD && slot_first[entry] && !slot_stale[entry]) begin
          slot_prior_next[entry]          = SLOT_BUILD;
          slot_relist_next[entry]         = 1'b1;
          slot_recover_issued_next[entry] = 1'b0;
        end
        if (slot_state[entry] == SLOT_READY || slot_state[entry] == SLOT_START ||
            slot_state[entry] == SLOT_CANCEL) begin
          slot_prior_next[entry]          = slot_state[entry];
          slot_state_next[entry]          = SLOT_RECOVER;
          slot_recover_issued_next[entry] = 1'b0;
        end
        cancel_next[entry] = 1'b0;
      end
      if (recover_hit[entry] && recover_free)
        slot_state_next[entry] = SLOT_FREE;
      if (recover_hit[entry] && s6.valid && s6.kind == OP_RECOVER)
        slot_relist_next[entry] = 1'b0;
      if (keep_hit[entry])
        slot_kept_next[entry] = 1'b1;
      if (drop_hit[entry]) begin
        slot_kept_next[entry] = 1'b0;
        if (slot_state[entry] == SLOT_BUILD)
          slot_stale_next[entry] = 1'b1;
        else if (slot_state[entry] == SLOT_READY && !handed_now[entry])
          slot_state_next[entry] = SLOT_FREE;
        else if (slot_state[entry] == SLOT_READY)
          slot_state_next[entry] = SLOT_CANCEL;
      end
    end

    // due, first-frame wait and the scheduler's ready bits
    if (s6.valid && s6.kind != OP_TX_DOWN) begin
      flags_next.due = dispatch_commit ? 1'b0 : due_s6;
      // only a reader result changes wait_len, and it never releases the wait in the same operation
      // a first frame discarded for its bucket takes a new place once its bucket holds the frame
      if (flags_next.first_wait && s6.kind != OP_READER && level_bytes_s6 >= flags_s6.wait_len) begin
        flags_next.first_wait = 1'b0;
        flags_next.listed     = 1'b1;
        list_remove           = flags_s6.listed;
        list_tail             = 1'b1;
      end
      first_ready = cfg_enable[6] && flags_next.pending && flags_next.first && !flags_next.in_flight &&
                    !flags_next.first_wait;
      cont_ready  = cfg_enable[6] && flags_next.pending && !flags_next.first && flags_next.due &&
                    !flags_next.in_flight;
      needs_wake  = cfg_enable[6] && flags_next.pending && !flags_next.in_flight &&
                    (flags_next.first ? flags_next.first_wait : !flags_next.due);
      if (needs_wake && !flags_next.in_wheel && !side_valid) begin
        side_valid          = 1'b1;
        side_due            = !flags_next.first;
        side_bytes          = flags_next.wait_len;
        flags_next.in_wheel = 1'b1;
      end
    end
  end

  // An entry's frame length and first sequence number are read only while it recovers, so they are kept
  // in distributed RAM, written when a reader result makes the entry ready. A copy of the entries'
  // sessions in distributed RAM serves the recovery and drop searches, and the registers serve the
  // comparisons against every entry.
  always_ff @(posedge clk) begin
    if (result_build) begin
      slot_frame_len[result_entry] <= result.frame_len;
      slot_frame_low[result_entry] <= result.frame_seq[15:0];
    end
    if (dispatch_commit)
      entry_sessions[entry_of(s6.arg.port, dispatch_slot)] <= s6.session;
  end

  always_comb begin
    schedule_update = s6.valid && s6.kind != OP_TX_DOWN && port_named;
    schedule_port   = cfg_port[6] - 3'd1;
    schedule_first  = first_ready;
    schedule_cont   = cont_ready;
  end

  // Every slot entry is compared once with the session of the operation entering S6, and S6 selects the
  // result by entry. Only a dispatch writes an entry's session, so its write is folded in here.
  always_ff @(posedge clk)
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      session_match[entry] <= dispatch_commit && dispatch_hit[entry] ?
                              s6.session == stage_session[5] : slot_session[entry] == stage_session[5];

  // hold releases to the ports
  // A release ends every hold of its session on the port, so none is sent while
  // a later request of the port waits in the parser.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_release         <= '0;
      hold_release_session <= '0;
    end else begin
      hold_release <= '0;
      if (s6.valid && release_valid && int'(release_port) < CLIENT_PORTS &&
          !request_later[release_port]) begin
        hold_release[release_port]         <= 1'b1;
        hold_release_session[release_port] <= s6.session;
      end
    end
  end

  // S7 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_write_s7 <= 1'b0;
      accepted_s7   <= 1'b0;
    end else begin
      next_write_s7 <= next_write_s6 || accepted_s6;
      accepted_s7   <= accepted_s6;
    end
  end

  always_ff @(posedge clk) begin
    flags_s7      <= flags_next;
    next_value_s7 <= next_value_s6;
  end

  // slot table, queues, jobs
  job_t job_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
          slot_state[entry] <= SLOT_FREE;
          slot_prior[entry] <= SLOT_FREE;
          slot_stale[entry] <= '0;
          slot_first[entry] <= '0;
          slot_handed[entry] <= '0;
          slot_charged[entry] <= '0;
          slot_queued[entry] <= '0;
          slot_recover_issued[entry] <= '0;
          slot_relist[entry] <= '0;
          slot_kept[entry] <= '0;
          slot_session[entry] <= '0;
          slot_generation[entry] <= '0;
          slot_older[entry] <= '0;
      end
      handoff_valid_q <= '0;
      cancel_request  <= '0;
      job_valid       <= '0;
    end else begin
      for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
        slot_state[entry] <= slot_state_next[entry];
        slot_prior[entry] <= slot_prior_next[entry];
        slot_stale[entry] <= slot_stale_next[entry];
        slot_first[entry] <= slot_first_next[entry];
        slot_handed[entry] <= slot_handed_next[entry];
        slot_charged[entry] <= slot_charged_next[entry];
        slot_queued[entry] <= slot_queued_next[entry];
        slot_recover_issued[entry] <= slot_recover_issued_next[entry];
        slot_relist[entry] <= slot_relist_next[entry];
        slot_kept[entry] <= slot_kept_next[entry];
        slot_session[entry] <= slot_session_next[entry];
        slot_generation[entry] <= slot_generation_next[entry];
        slot_older[entry] <= slot_older_next[entry];
      end
      if (issued[OP_RECOVER])
        slot_recover_issued[issue.arg.entry] <= 1'b1;
      handoff_valid_q <= handoff_valid_next;
      cancel_request  <= cancel_next;
      for (int index = 0; index < READERS; index++)
        if (job_ready[index])
          job_valid[index] <= 1'b0;
      if (job_load)
        job_valid[job_target] <= 1'b1;
    end
  end

  // Each port's hand-off queue is a distributed RAM of its own, addressed by the entry that it presents.
  for (genvar port = 0; port < CLIENT_PORTS; port++) begin : g_handoff_queue
    tx_desc_t queue [4];

    always_ff @(posedge clk)
      if (handoff_open && handoff_tag.port == 3'(port))
        queue[handoff_index[1:0]] <= handoff_desc;

    assign handoff_presented[port] = queue[presented[port]];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4 * CLIENT_PORTS; index++)
      if (handoff_write[index])
        queue_slot[index] <= handoff_tag.slot;
    // The job register takes every dispatch that reaches S6 while no job waits, committed or not, so that its
    // enable does not wait for the dispatch decision. While job_open is high no job_valid bit is set, and a
    // reader reads the register only with its job_valid.
    if (job_open && s6.valid && s6.kind == OP_DISPATCH)
      job_register <= job_next;
  end

  always_comb
    for (int index = 0; index < READERS; index++)
      job[index] = job_register;

  // A slot whose build is stale, or a first frame with an older one of its port still holding a turn, loses the
  // first-frame priority at its reader
  always_comb
    for (int entry = 0; entry < SLOT_ENTRIES; entry++)
      build_stale[entry] = slot_state[entry] == SLOT_BUILD && (slot_stale[entry] || first_behind[entry]);

  // port outputs
  always_comb begin
    for (int port = 0; port < CLIENT_PORTS; port++) begin
      txd_valid[port] = tx_up && tx_serving && present_valid[port];
      txd[port]       = handoff_presented[port];
      txx_valid[port] = tx_up && tx_serving && |cancel_request[port * SLOTS +: SLOTS];
      txx_slot[port]  = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--)
        if (cancel_request[port * SLOTS + slot])
          txx_slot[port] = SLOT_W'(slot);
    end
  end

  always_comb
    for (int index = 0; index < READERS; index++)
      done_ready[index] = s6.valid && s6.kind == OP_READER && int'(s6.arg.reader) == index;

  // sequencing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held        <= '0;
      event_last_port   <= 3'(CLIENT_PORTS - 1);
      reader_in_pipe    <= '0;
      reader_last       <= 3'(READERS - 1);
      refresh_request   <= 1'b0;
      refresh_index     <= '0;
      drop_phase        <= DROP_IDLE;
      drop_index        <= '0;
      drop_mask         <= '0;
      txdown_request    <= 1'b0;
      provision_state   <= PROVISION_IDLE;
      provision_cfg     <= '0;
      provision_session <= '0;
      prov_done         <= 1'b0;
      prov_result       <= '0;
    end else begin
      // tx events
      for (int port = 0; port < CLIENT_PORTS; port++)
        if (txe_valid[port] && txe_ready[port])
          event_held[port] <= 1'b1;
      if (issued[OP_START] || issued[OP_TX_DONE] || issued[OP_CANCELLED]) begin
        event_held[issue.arg.port] <= 1'b0;
        event_last_port            <= issue.arg.port;
      end

      // reader results
      if (issued[OP_READER]) begin
        reader_in_pipe[issue.arg.reader] <= 1'b1;
        reader_last                      <= issue.arg.reader;
      end
      for (int index = 0; index < READERS; index++)
        if (done_ready[index])
          reader_in_pipe[index] <= 1'b0;

      // refresh
      if (tick_us && running)
        refresh_request <= 1'b1;
      else if (issued[OP_REFRESH])
        refresh_request <= 1'b0;
      if (issued[OP_REFRESH])
        refresh_index <= refresh_index + 1'b1;

      // drop sweep
      case (drop_phase)
        DROP_ENTRIES: begin
          if (slow_phase && (!drop_offer || issued[OP_DROP])) begin
            if (int'(drop_index) >= SLOT_ENTRIES - 1) begin
              drop_phase <= DROP_SESSIONS;
              drop_index <= '0;
            end else begin
              drop_index <= drop_index + 1'b1;
            end
          end
        end
        DROP_SESSIONS: begin
          if (issued[OP_DROP]) begin
            drop_index <= drop_index + 1'b1;
            if (drop_index == SESSION_W'(SESSIONS - 1)) begin
              drop_phase <= DROP_IDLE;
              drop_mask  <= '0;
            end
          end
        end
        default: ;
      endcase
      if (running && |port_fall) begin
        drop_mask  <= drop_mask | port_fall;
        drop_phase <= DROP_ENTRIES;
        drop_index <= '0;
      end

      // tx down
      if (tx_up_q && !tx_up_now)
        txdown_request <= 1'b1;
      else if (issued[OP_TX_DOWN])
        txdown_request <= 1'b0;

      // provisioning
      prov_done <= 1'b0;
      case (provision_state)
        PROVISION_IDLE:
          if (prov_valid && prov_ready) begin
            if (provision_check != 3'd0) begin
              prov_done   <= 1'b1;
              prov_result <= provision_check;
            end else begin
              provision_session        <= prov_session;
              provision_cfg.enable     <= prov_enable;
              provision_cfg.port       <= prov_port;
              provision_cfg.size_limit <= prov_size_limit;
              provision_cfg.rate       <= prov_rate;
              provision_cfg.depth      <= prov_depth;
              provision_state          <= PROVISION_RECIPROCAL;
            end
          end
        PROVISION_RECIPROCAL:
          if (recip_done) begin
            provision_cfg.inverse <= recip_inverse;
            provision_cfg.shift   <= recip_shift;
            provision_state       <= PROVISION_DRAIN;
          end
        PROVISION_DRAIN:
          if (issued[OP_PROVISION])
            provision_state <= PROVISION_WAIT;
        PROVISION_WAIT:
          if (stage_valid[7] && stage_kind[7] == OP_PROVISION) begin
            prov_done       <= 1'b1;
            prov_result     <= 3'd0;
            provision_state <= PROVISION_IDLE;
          end
        default: provision_state <= PROVISION_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk)
    for (int port = 0; port < CLIENT_PORTS; port++)
      if (txe_valid[port] && txe_ready[port])
        event_queue[port] <= txe[port];

  // counter steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      counter_steps <= '0;
    else
      for (int index = 0; index < 16; index++)
        counter_steps[index] <= index == COUNT_HANDED ? COUNTER_STEP_W'(handed_count) :
                                index == COUNT_CANCEL_SENT ? COUNTER_STEP_W'(cancel_sent_count) :
                                COUNTER_STEP_W'(count_pulse[index]);

endmodule
