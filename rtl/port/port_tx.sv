module port_tx
  import retx_pkg::*;
  import port_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TIME_W-1:0]        now_us,

  input  logic                     command_up,
  input  logic                     command_valid,
  output logic                     command_ready,
  input  tx_command_t              command,

  output logic                     event_valid,
  input  logic                     event_ready,
  output tx_event_t                event_out,

  output logic                     ram_read,
  output logic [SLOT_W+SLOT_ADDR_W-1:0] ram_address,
  input  logic [63:0]              ram_data,

  input  logic                     hold_up,
  input  logic                     hold_valid,
  input  hold_event_t              hold_event,

  output cap_request_t             cap_request,
  input  cap_grant_t               cap_grant,

  output logic [7:0]               tx_byte,
  output logic                     tx_enable
);

  localparam int HOLD_CYCLES = 1250;
  localparam int HOLDS       = 4;
  localparam int MIN_FRAME   = 62;
  localparam int MAX_FRAME   = 1514;
  localparam int LEAD        = CAP_ROUND_TRIP + 1;

  // one flip-flop per state, so that a test of a slot reads a single bit
  typedef enum logic [3:0] {
    SLOT_EMPTY    = 4'b0001,
    SLOT_READY    = 4'b0010,
    SLOT_SENDING  = 4'b0100,
    SLOT_REJECTED = 4'b1000
  } slot_state_e;

  typedef enum logic [2:0] {
    MAC_IDLE,
    MAC_PREAMBLE,
    MAC_DATA,
    MAC_FCS,
    MAC_GAP
  } mac_state_e;

  // slot table
  // The fields read by a slot number are kept again in arrays without reset,
  // so that each read maps to a distributed RAM instead of a multiplexer. The
  // wire bytes are also kept in flip-flops, which a grant is compared with for
  // every slot at once.
  slot_state_e [SLOTS-1:0] slot_state;
  logic        [SLOTS-1:0] slot_empty;
  logic        [SLOTS-1:0] slot_ready;
  logic        [SLOTS-1:0] slot_sending;
  logic        [SLOTS-1:0] slot_rejected;
  tx_desc_t    [SLOTS-1:0] slot_desc;
  (* ram_style = "distributed" *) logic [LEN_W-1:0]     slot_wire [SLOTS];
  (* ram_style = "distributed" *) logic [SESSION_W-1:0] slot_session [SLOTS];
  logic        [SLOTS-1:0][LEN_W-1:0] slot_bytes;
  logic        [SLOTS-1:0][LEN_W:0]   slot_hold_need;
  logic        [SLOTS-1:0] time_ok;
  logic        [SLOTS-1:0] hold_ok;
  logic                    hold_fresh;
  logic                    raise_now;
  logic [1:0]              raise_recent;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_flags
    assign slot_empty[s]    = slot_state[s][0];
    assign slot_ready[s]    = slot_state[s][1];
    assign slot_sending[s]  = slot_state[s][2];
    assign slot_rejected[s] = slot_state[s][3];
  end

  // cancel waiting for its answer
  logic              cancel_pending;
  logic [SLOTS-1:0]  cancel_target;
  logic              cancel_answer;
  logic              cancel_answered;
  logic              cancel_drop;

  // mac
  // Two flags follow the MAC's state a cycle ahead: whether it is idle or in
  // its gap from byte 12 - LEAD on, and whether it is idle or in the last gap
  // byte.
  mac_state_e        mac_state;
  logic              mac_asking;
  logic              mac_free_soon;
  logic [LEN_W-1:0]  mac_count;
  logic [LEN_W-1:0]  mac_last;
  logic [SLOT_W-1:0] mac_slot;
  logic [63:0]       mac_word;
  logic [31:0]       mac_crc;
  logic [7:0]        mac_byte;
  logic              mac_valid;
  logic              done_pending;
  logic              start_pending;

  // the event register is empty and takes the next event
  logic event_take;

  assign event_take = !event_valid;

  // own copy of the time base
  logic [TIME_W-1:0] now_local;

  // kept, because synthesis merges the five ports' copies into one
  (* keep *) always_ff @(posedge clk)
    now_local <= now_us;

  // commands, registered once after the crossing
  // The command is held decoded: a descriptor as one bit for its slot (none
  // for a slot beyond the table), a cancel, and the length test, so that the
  // take is one test against the slot's empty flag.
  logic             queued_valid;
  tx_desc_t         queued;
  logic [SLOTS-1:0] queued_slot;
  logic             queued_stray;
  logic             queued_cancel;
  logic             queued_taken;
  logic [SLOTS-1:0] load_slot;
  logic             load;
  logic             length_ok;
  logic             cancel_take;

  // A descriptor waits until its slot is empty. After a core reset the core
  // can hand a frame to a slot whose old frame is still on the wire. The
  // register takes a command only while it is empty, one every two cycles at
  // most, so that the crossing's read side never waits on the slot states.
  logic slot_open;

  assign slot_open     = (queued_slot & ~slot_empty) == '0;
  assign load_slot     = slot_open ? queued_slot : '0;
  assign load          = load_slot != '0;
  assign queued_taken  = (queued_cancel && !cancel_pending) || queued_stray || load;
  assign command_ready = !queued_valid;

  // a command held over a core reset belongs to the core before it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued_valid  <= 1'b0;
      queued_slot   <= '0;
      queued_stray  <= 1'b0;
      queued_cancel <= 1'b0;
    end else if (!command_up || queued_taken) begin
      queued_valid  <= 1'b0;
      queued_slot   <= '0;
      queued_stray  <= 1'b0;
      queued_cancel <= 1'b0;
    end else if (command_ready) begin
      queued_valid  <= command_valid;
      queued_stray  <= command_valid && !command.cancel && 32'(command.desc.slot) >= SLOTS;
      queued_cancel <= command_valid && command.cancel;
      for (int s = 0; s < SLOTS; s++)
        queued_slot[s] <= command_valid && !command.cancel && command.desc.slot == SLOT_W'(s);
    end

  always_ff @(posedge clk)
    if (command_ready) begin
      queued    <= command.desc;
      length_ok <= at_least(16'(command.desc.frame_len), 16'(MIN_FRAME)) &&
                   !at_least(16'(command.desc.frame_len), 16'(MAX_FRAME + 1));
    end

  assign cancel_take = queued_cancel && !cancel_pending && 32'(queued.slot) < SLOTS;

  // A cancel that finds its slot sending or empty lost the race and needs no
  // answer. A ready frame is answered only once no grant for it can still
  // arrive, because a granted frame starts and its START is the answer.
  logic offer_quiet;

  assign cancel_answer   = cancel_pending && offer_quiet && !done_pending && !start_pending &&
                           (cancel_target & slot_ready) != '0;
  assign cancel_answered = cancel_answer && event_take;
  assign cancel_drop     = cancel_pending && (cancel_target & slot_ready) == '0;

  // rejected descriptors
  // A descriptor whose length is outside 62 to 1,514 bytes is never sent and
  // is answered as if it had been cancelled.
  logic [SLOT_W-1:0] reject_slot;
  logic [SLOTS-1:0]  reject_first;
  logic              reject_answer;
  logic              reject_answered;

  always_comb begin
    reject_slot  = '0;
    reject_first = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_rejected[s]) begin
        reject_slot  = SLOT_W'(s);
        reject_first = SLOTS'(1) << s;
      end
  end

  assign reject_answer   = slot_rejected != '0 && !start_pending && !done_pending && !cancel_answer;
  assign reject_answered = reject_answer && event_take;

  // start selection
  // A port can hold several first frames, and they start in the order in
  // which their descriptors were taken, which is their requests' order. Of
  // the two continuations that a port can hold, the one taken first goes
  // first whenever it may start, so that neither waits for good behind the
  // other's successors.
  logic [SLOTS-1:0]  first_waiting;
  logic [SLOTS-1:0][SLOTS-1:0] first_behind;
  logic [SLOTS-1:0]  first_ready;
  logic [SLOTS-1:0]  cont_waiting;
  logic [SLOTS-1:0][SLOTS-1:0] cont_behind;
  logic [SLOTS-1:0]  cont_eligible;
  logic [SLOTS-1:0]  cont_ready;
  logic [SLOT_W-1:0] first_slot;
  logic [SLOT_W-1:0] cont_slot;
  logic              can_request;
  logic              start;
  logic [SLOT_W-1:0] start_slot;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      first_waiting[s] = slot_ready[s] && slot_desc[s].first;
      cont_waiting[s]  = slot_ready[s] && !slot_desc[s].first;
    end

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      first_ready[s]   = first_waiting[s] && (first_behind[s] & first_waiting) == '0 && time_ok[s];
      cont_eligible[s] = cont_waiting[s] && time_ok[s] && hold_ok[s] && !hold_fresh;
    end

  always_comb
    for (int s = 0; s < SLOTS; s++)
      cont_ready[s] = cont_eligible[s] && (cont_behind[s] & cont_eligible) == '0;

  always_comb begin
    first_slot = '0;
    cont_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (first_ready[s])
        first_slot = SLOT_W'(s);
      if (cont_ready[s])
        cont_slot = SLOT_W'(s);
    end
  end

  // cap requests
  // A request tested in cycle t can be granted in the port's grant register
  // in cycle t + LEAD at the soonest, so a port asks once its MAC will be idle
  // by then, from gap byte 12 - LEAD on.
  if (LEAD > 11) begin : g_lead_check
    $error("port_tx: the cap round trip is longer than the inter-frame gap");
  end

  assign can_request = mac_asking && !done_pending && !cancel_pending && !cancel_take && !start && command_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cap_request <= '0;
    end else begin
      cap_request.first_valid <= can_request && |first_ready;
      cap_request.cont_valid  <= can_request && |cont_ready && !raise_now && !raise_recent[0];
      cap_request.first_slot  <= first_slot;
      cap_request.cont_slot   <= cont_slot;
      cap_request.first_bytes <= slot_wire[first_slot];
      cap_request.cont_bytes  <= slot_wire[cont_slot];
    end

  // cycles since the last request, up to the round trip
  logic [3:0] offer_idle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      offer_idle <= 4'(CAP_ROUND_TRIP);
    else if (cap_request.first_valid || cap_request.cont_valid)
      offer_idle <= '0;
    else if (offer_idle != 4'(CAP_ROUND_TRIP))
      offer_idle <= offer_idle + 4'd1;

  // No request is made while a cancel is pending or being taken, so the
  // request register is empty whenever the cancel's answer is tested.
  assign offer_quiet = offer_idle == 4'(CAP_ROUND_TRIP);

  // grants, registered again on entry
  // A grant starts exactly the frame that it names, and only if that slot
  // still holds a ready frame of the named class and byte count and the frame
  // may start now. Otherwise it is dropped and the cap's charge stands. The
  // tests are registered a cycle ahead for every slot, and the grant is
  // registered as one bit for its slot and class, so that the start is a
  // single test per slot. A continuation is also refused behind a hold raised
  // since its test.
  logic              granted;
  logic              granted_first;
  logic [SLOT_W-1:0] granted_slot;
  logic [SLOTS-1:0]  granted_first_at;
  logic [SLOTS-1:0]  granted_cont_at;
  logic [SLOTS-1:0]  start_at;
  logic [SLOTS-1:0]  first_startable;
  logic [SLOTS-1:0]  cont_startable;
  logic              mac_free_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      granted <= 1'b0;
    else
      granted <= cap_grant.valid;

  always_ff @(posedge clk) begin
    granted_first <= cap_grant.first;
    granted_slot  <= cap_grant.slot;
    for (int s = 0; s < SLOTS; s++) begin
      granted_first_at[s] <= cap_grant.slot == SLOT_W'(s) && cap_grant.bytes == slot_bytes[s] && cap_grant.first;
      granted_cont_at[s]  <= cap_grant.slot == SLOT_W'(s) && cap_grant.bytes == slot_bytes[s] && !cap_grant.first;
    end
  end

  assign mac_free_next = mac_free_soon && !start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_startable <= '0;
      cont_startable  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic staying;
        staying = mac_free_next && command_up && !(cancel_answered && cancel_target[s]);
        first_startable[s] <= staying && first_ready[s];
        cont_startable[s]  <= staying && cont_eligible[s] && !raise_now;
      end
    end

  assign start_at   = granted ? (granted_first_at & first_startable) | (granted_cont_at & cont_startable) : '0;
  assign start_slot = granted_slot;
  assign start      = start_at != '0;

  // slot states
  logic done_free;

  assign done_free = done_pending && !start_pending && event_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_state     <= {SLOTS{SLOT_EMPTY}};
      cancel_pending <= 1'b0;
      cancel_target  <= '0;
    end else begin
      if (cancel_take) begin
        cancel_pending <= 1'b1;
        cancel_target  <= SLOTS'(1) << queued.slot;
      end else if (cancel_answered || cancel_drop) begin
        cancel_pending <= 1'b0;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (load_slot[s])
          slot_state[s] <= length_ok ? SLOT_READY : SLOT_REJECTED;
        if (cancel_answered && cancel_target[s])
          slot_state[s] <= SLOT_EMPTY;
        if (reject_answered && reject_first[s])
          slot_state[s] <= SLOT_EMPTY;
        if (start_at[s])
          slot_state[s] <= SLOT_SENDING;
        if (done_free && mac_slot == SLOT_W'(s))
          slot_state[s] <= SLOT_EMPTY;

        // A core reset loses every frame that the core handed over, and the
        // time base they wait on restarts, so waiting frames are dropped. A
        // frame already on the wire finishes.
        if (!command_up && !slot_sending[s] && !start_at[s])
          slot_state[s] <= SLOT_EMPTY;
      end
      if (!command_up)
        cancel_pending <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_behind <= '0;
      cont_behind  <= '0;
    end else if (load) begin
      for (int s = 0; s < SLOTS; s++) begin
        first_behind[s] <= load_slot[s] ? first_waiting & ~(SLOTS'(1) << s) : first_behind[s] & ~load_slot;
        cont_behind[s]  <= load_slot[s] ? cont_waiting & ~(SLOTS'(1) << s) : cont_behind[s] & ~load_slot;
      end
    end

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (load_slot[s]) begin
        slot_desc[s]      <= queued;
        slot_bytes[s]     <= wire_bytes_of(queued.frame_len);
        slot_hold_need[s] <= {1'b0, wire_bytes_of(queued.frame_len)} + (LEN_W + 1)'(3);
      end

  always_ff @(posedge clk)
    if (load) begin
      slot_wire[queued.slot]    <= wire_bytes_of(queued.frame_len);
      slot_session[queued.slot] <= queued.session;
    end

  // earliest start, compared one cycle ahead
  // A slot loaded in this cycle or the one before is not yet eligible, which
  // also covers its hold test, computed from the old length in those cycles.
  logic [SLOTS-1:0] just_loaded;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      time_ok     <= '0;
      just_loaded <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        just_loaded[s] <= load_slot[s];
        time_ok[s]     <= !load_slot[s] && !just_loaded[s] &&
                          $signed(now_local - slot_desc[s].earliest_us) >= 0;
      end
    end

  // hold events, registered on entry
  // A release's session is compared with the table as the event enters (see
  // ends of holds), so it is not kept.
  typedef struct packed {
    logic                 release_valid;
    logic                 raise;
    logic                 fail;
    logic [SESSION_W-1:0] session;
  } held_t;

  logic  release_now;
  logic  fail_now;
  logic  held_valid;
  held_t held;

  always_ff @(posedge clk or negedge hold_up)
    if (!hold_up) held_valid <= 1'b0;
    else          held_valid <= hold_valid;

  always_ff @(posedge clk) begin
    held.release_valid <= hold_event.release_valid;
    held.raise         <= hold_event.raise;
    held.fail          <= hold_event.fail;
    held.session       <= hold_event.session;
  end

  assign raise_now   = held_valid && held.raise;
  assign release_now = held_valid && held.release_valid;
  assign fail_now    = held_valid && held.fail;

  // hold table
  // The hold crossing is out of service while either domain is in reset, and
  // its reset clears the table, because no request survives a core reset.
  // Each entry counts the cycles left to its deadline. A raise takes a free
  // entry. A release ends every hold of its session, and a failed request
  // frame ends the hold that it raised, which is always the newest.
  logic [HOLDS-1:0]                hold_live;
  logic [HOLDS-1:0][SESSION_W-1:0] hold_session;
  logic [HOLDS-1:0][LEN_W-1:0]     hold_left;
  logic [1:0]                      hold_newest;
  logic                            hold_full;
  logic [1:0]                      hold_write;
  logic [HOLDS-1:0]                hold_taken;
  logic [HOLDS-1:0]                hold_end;
  logic [SLOTS-1:0]                hold_clear;
  logic [SLOTS*HOLDS-1:0]          hold_fits;
  logic [SLOTS*HOLDS-1:0]          hold_same;
  logic                            first_started;
  logic [HOLDS-1:0]                first_started_hold;

  always_comb begin
    hold_write = hold_newest;
    hold_full  = 1'b1;
    for (int e = HOLDS - 1; e >= 0; e--)
      if (!hold_live[e]) begin
        hold_write = 2'(e);
        hold_full  = 1'b0;
      end
  end

  // hold clock
  // A hold lasts 10 us of the time that the 10 us rule counts. Its clock
  // stops while a first frame of this port is on the wire with its gap, while
  // one waits for the cap with the cap level negative, and for each hold while
  // the frame under way at its raise ends. A negative level alone does not stop
  // it, because the hold of a replaced request, which no first frame ends,
  // would then keep long continuations back for as long as the cap is busy.
  // The clock moves at most one cycle per cycle, so a continuation that fits
  // before a deadline still ends before it.
  logic             mac_busy;
  logic             mac_first;
  logic             cap_negative;
  logic             first_asking;
  logic             hold_counting;
  logic [HOLDS-1:0] hold_behind;

  assign mac_busy = mac_state != MAC_IDLE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mac_first     <= 1'b0;
      cap_negative  <= 1'b0;
      first_asking  <= 1'b0;
      hold_counting <= 1'b1;
    end else begin
      if (start)
        mac_first <= granted_first;
      else if (!mac_busy)
        mac_first <= 1'b0;
      cap_negative  <= cap_grant.negative;
      first_asking  <= |first_ready;
      hold_counting <= !(mac_first && mac_busy) && !(cap_negative && first_asking);
    end

  // overflow hold
  // A raise that finds all four entries live goes to one more entry, which
  // keeps back every continuation until the deadline of the latest such raise.
  // It has no session, so fails, releases and first frames leave it standing,
  // and the four entries keep their own sessions and deadlines.
  logic             overflow_live;
  logic [LEN_W-1:0] overflow_left;
  logic             overflow_behind;
  logic             newest_overflow;

  always_ff @(posedge clk or negedge hold_up)
    if (!hold_up) begin
      overflow_live   <= 1'b0;
      overflow_left   <= '0;
      overflow_behind <= 1'b0;
      newest_overflow <= 1'b0;
    end else begin
      if (hold_counting && !overflow_behind) begin
        overflow_left <= overflow_left - LEN_W'(1);
        if (overflow_left == '0)
          overflow_live <= 1'b0;
      end
      if (!mac_busy)
        overflow_behind <= 1'b0;
      if (raise_now && hold_full) begin
        overflow_live   <= 1'b1;
        overflow_left   <= LEN_W'(HOLD_CYCLES - 1);
        overflow_behind <= mac_busy;
      end
      if (raise_now)
        newest_overflow <= hold_full;
    end

  // ends of holds
  // The deadline and the session tests of the next hold event are made a
  // cycle ahead, against the entry as it will be when the event arrives.
  logic [HOLDS-1:0] hold_expired;
  logic [HOLDS-1:0] release_match;
  logic [HOLDS-1:0] fail_match;

  always_comb
    for (int e = 0; e < HOLDS; e++)
      hold_taken[e] = raise_now && !hold_full && hold_write == 2'(e);

  always_ff @(posedge clk)
    for (int e = 0; e < HOLDS; e++) begin
      release_match[e] <= hold_taken[e] ? hold_event.release_session == held.session :
                                          hold_event.release_session == hold_session[e];
      fail_match[e]    <= hold_taken[e] ? hold_event.session == held.session :
                                          hold_event.session == hold_session[e];
    end

  always_comb
    for (int e = 0; e < HOLDS; e++)
      hold_end[e] = hold_expired[e] ||
                    (release_now && release_match[e]) ||
                    (first_started && first_started_hold[e]) ||
                    (fail_now && !newest_overflow && hold_newest == 2'(e) && fail_match[e]);

  always_ff @(posedge clk or negedge hold_up)
    if (!hold_up) begin
      hold_live    <= '0;
      hold_left    <= '0;
      hold_expired <= '1;
      hold_behind  <= '0;
      hold_newest  <= '0;
      raise_recent <= '0;
    end else begin
      for (int e = 0; e < HOLDS; e++) begin
        if (hold_counting && !hold_behind[e]) begin
          hold_left[e]    <= hold_left[e] - LEN_W'(1);
          hold_expired[e] <= hold_left[e] == LEN_W'(1);
        end
        if (!mac_busy)
          hold_behind[e] <= 1'b0;
        if (hold_end[e])
          hold_live[e] <= 1'b0;
        if (hold_taken[e]) begin
          hold_live[e]    <= 1'b1;
          hold_left[e]    <= LEN_W'(HOLD_CYCLES - 1);
          hold_expired[e] <= 1'b0;
          hold_behind[e]  <= mac_busy;
        end
      end
      if (raise_now && !hold_full)
        hold_newest <= hold_write;
      raise_recent <= {raise_recent[0], raise_now};
    end

  assign hold_fresh = raise_recent != '0;

  // hold of a first frame
  // A first frame ends one hold, the oldest of its session among those raised
  // before its descriptor was taken. A later request of the session raises
  // its hold after that, unless it races the frame's hand-off, and the frame
  // then ends its own older hold, so a replacing request keeps its hold.
  logic [HOLDS-1:0][HOLDS-1:0] hold_before;
  logic [SLOTS-1:0][HOLDS-1:0] slot_holds;
  logic [HOLDS-1:0]            load_holds;
  logic [HOLDS-1:0]            start_holds;
  logic [HOLDS-1:0]            start_oldest;

  always_ff @(posedge clk or negedge hold_up)
    if (!hold_up)
      hold_before <= '0;
    else if (raise_now && !hold_full)
      for (int e = 0; e < HOLDS; e++)
        hold_before[e] <= hold_write == 2'(e) ? ~(HOLDS'(1) << e) : hold_before[e] & ~(HOLDS'(1) << hold_write);

  always_comb
    for (int e = 0; e < HOLDS; e++)
      load_holds[e] = hold_live[e] && hold_session[e] == queued.session && !hold_taken[e];

  always_ff @(posedge clk or negedge hold_up)
    if (!hold_up)
      slot_holds <= '0;
    else
      for (int s = 0; s < SLOTS; s++)
        if (load_slot[s])
          slot_holds[s] <= load_holds;
        else if (raise_now && !hold_full)
          slot_holds[s] <= slot_holds[s] & ~(HOLDS'(1) << hold_write);

  always_comb begin
    start_holds  = slot_holds[start_slot] & hold_live;
    start_oldest = '0;
    for (int e = 0; e < HOLDS; e++)
      start_oldest[e] = start_holds[e] && (hold_before[e] & start_holds) == '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_ok       <= '0;
      first_started <= 1'b0;
    end else begin
      hold_ok       <= hold_clear;
      first_started <= start && granted_first;
    end

  always_ff @(posedge clk)
    first_started_hold <= start_oldest;

  // hold test per slot
  // The comparisons are registered, so the test sees the table of two cycles
  // before, for a start two cycles later. A raise is kept out of that window
  // by hold_fresh, and a late end only makes the test stricter. A
  // continuation of a session with a hold is kept back whatever its length.
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      for (int e = 0; e < HOLDS; e++) begin
        hold_fits[s * HOLDS + e] <= {1'b0, hold_left[e]} > slot_hold_need[s];
        hold_same[s * HOLDS + e] <= hold_session[e] == slot_desc[s].session;
      end

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      hold_clear[s] = !overflow_live;
      for (int e = 0; e < HOLDS; e++)
        if (hold_live[e] && (!hold_fits[s * HOLDS + e] || hold_same[s * HOLDS + e]))
          hold_clear[s] = 1'b0;
    end

  always_ff @(posedge clk) begin
    for (int e = 0; e < HOLDS; e++)
      if (hold_taken[e])
        hold_session[e] <= held.session;
  end

  // mac
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mac_state    <= MAC_IDLE;
      mac_count    <= '0;
      mac_last     <= '0;
      mac_slot      <= '0;
      done_pending  <= 1'b0;
      mac_byte      <= '0;
      mac_valid     <= 1'b0;
      mac_asking    <= 1'b1;
      mac_free_soon <= 1'b1;
    end else begin
      mac_byte      <= '0;
      mac_valid     <= 1'b0;
      mac_asking    <= 1'b0;
      mac_free_soon <= 1'b0;
      if (done_free)
        done_pending <= 1'b0;

      case (mac_state)
        MAC_IDLE: begin
          mac_byte      <= 8'h55;
          mac_asking    <= !start;
          mac_free_soon <= !start;
          if (start) begin
            mac_state <= MAC_PREAMBLE;
            mac_count <= LEN_W'(1);
            mac_slot  <= start_slot;
            mac_last  <= slot_wire[start_slot] - LEN_W'(WIRE_EXTRA + 1);
            mac_valid <= 1'b1;
          end
        end
        MAC_PREAMBLE: begin
          mac_byte  <= mac_count == LEN_W'(7) ? 8'hD5 : 8'h55;
          mac_valid <= 1'b1;
          mac_count <= mac_count + LEN_W'(1);
          if (mac_count == LEN_W'(7)) begin
            mac_state <= MAC_DATA;
            mac_count <= '0;
          end
        end
        MAC_DATA: begin
          mac_byte  <= mac_word[63:56];
          mac_valid <= 1'b1;
          mac_count <= mac_count + LEN_W'(1);
          if (mac_count == mac_last) begin
            mac_state <= MAC_FCS;
            mac_count <= '0;
          end
        end
        MAC_FCS: begin
          mac_byte  <= ~mac_crc[7:0];
          mac_valid <= 1'b1;
          mac_count <= mac_count + LEN_W'(1);
          if (mac_count == LEN_W'(3)) begin
            mac_state    <= MAC_GAP;
            mac_count    <= '0;
            done_pending <= 1'b1;
          end
        end
        MAC_GAP: begin
          mac_count     <= mac_count + LEN_W'(1);
          mac_asking    <= at_least(16'(mac_count), 16'(11 - LEAD));
          mac_free_soon <= at_least(16'(mac_count), 16'(10));
          if (mac_count == LEN_W'(11))
            mac_state <= MAC_IDLE;
        end
        default: begin
          mac_state     <= MAC_IDLE;
          mac_asking    <= 1'b1;
          mac_free_soon <= 1'b1;
        end
      endcase
    end

  // The pins are driven from a register of their own, away from the start
  // logic, which delays every frame by one cycle. The byte of an idle cycle
  // is cleared here, so that the MAC loads its first byte without the start.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_byte   <= '0;
      tx_enable <= 1'b0;
    end else begin
      tx_byte   <= mac_valid ? mac_byte : '0;
      tx_enable <= mac_valid;
    end

  // Slot words are read two byte times ahead of their first byte, because
  // the slot RAM has its output register on.

  always_comb begin
    ram_read    = 1'b0;
    ram_address = {mac_slot, SLOT_ADDR_W'(0)};
    if (mac_state == MAC_PREAMBLE && mac_count == LEN_W'(5)) begin
      ram_read = 1'b1;
    end else if (mac_state == MAC_DATA && mac_count[2:0] == 3'd5) begin
      ram_read    = 1'b1;
      ram_address = {mac_slot, SLOT_ADDR_W'(mac_count[LEN_W-1:3] + 1'b1)};
    end
  end

  always_ff @(posedge clk)
    case (mac_state)
      MAC_PREAMBLE: begin
        mac_crc <= CRC32_INIT;
        if (mac_count == LEN_W'(7))
          mac_word <= ram_data;
      end
      MAC_DATA: begin
        mac_crc  <= crc32_byte(mac_crc, mac_word[63:56]);
        mac_word <= mac_count[2:0] == 3'd7 ? ram_data : {mac_word[55:0], 8'd0};
      end
      MAC_FCS:
        mac_crc <= {8'd0, mac_crc[31:8]};
      default: ;
    endcase

  // events
  // done and cancelled events are built ahead, when their slot becomes known
  tx_event_t done_event;
  tx_event_t cancel_event;
  tx_event_t reject_event;
  tx_event_t start_event;

  always_ff @(posedge clk) begin
    if (mac_state == MAC_FCS && mac_count == LEN_W'(3)) begin
      done_event.kind       <= TXE_DONE;
      done_event.slot       <= mac_slot;
      done_event.session    <= slot_session[mac_slot];
      done_event.wire_bytes <= slot_wire[mac_slot];
      done_event.start_us   <= '0;
    end
    if (cancel_take) begin
      cancel_event.kind       <= TXE_CANCELLED;
      cancel_event.slot       <= queued.slot;
      cancel_event.session    <= slot_session[queued.slot];
      cancel_event.wire_bytes <= slot_wire[queued.slot];
      cancel_event.start_us   <= '0;
    end
  end

  always_comb begin
    reject_event.kind       = TXE_CANCELLED;
    reject_event.slot       = reject_slot;
    reject_event.session    = slot_session[reject_slot];
    reject_event.wire_bytes = slot_wire[reject_slot];
    reject_event.start_us   = '0;
  end

  // The start event goes out from the cycle after the start, ahead of any other.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      start_pending <= 1'b0;
    else if (start)
      start_pending <= 1'b1;
    else if (event_take)
      start_pending <= 1'b0;

  always_ff @(posedge clk)
    if (start) begin
      start_event.kind       <= TXE_START;
      start_event.slot       <= start_slot;
      start_event.session    <= slot_session[start_slot];
      start_event.wire_bytes <= slot_wire[start_slot];
      start_event.start_us   <= now_local;
    end

  // Events leave through a register that takes one only when it is empty, so
  // that no handshake of the crossing reaches back into the slot logic.
  tx_event_t event_next;

  assign event_next = start_pending ? start_event :
                      done_pending  ? done_event :
                      cancel_answer ? cancel_event : reject_event;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      event_valid <= 1'b0;
    else if (event_valid)
      event_valid <= !event_ready;
    else
      event_valid <= start_pending || done_pending || cancel_answer || reject_answer;

  always_ff @(posedge clk)
    if (event_take)
      event_out <= event_next;

endmodule
