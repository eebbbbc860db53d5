`timescale 1ns/1ps

// Observers for the full-length runs. They are bound into the session engine and the history store,
// read only the ports of those units and write monitor.log in the output directory.

module session_monitor
  import retx_pkg::*;
  import session_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [TIME_W-1:0]             now_us,
  input logic [7:0]                    job_valid,
  input logic [7:0]                    job_ready,
  input job_t [7:0]                    job,
  input logic [4:0]                    txd_valid,
  input logic [4:0]                    txd_ready,
  input tx_desc_t [4:0]                txd,
  input logic [4:0]                    txe_valid,
  input logic [4:0]                    txe_ready,
  input tx_event_t [4:0]               txe,
  input slot_state_e                   slot_state [SLOT_ENTRIES],
  input logic                          slot_first [SLOT_ENTRIES]
);

  localparam int BINS = 40;

  string  out_dir;
  integer log_file;

  // dispatch time of each session's frame in flight
  real    dispatched_ns [SESSIONS];
  bit     dispatched    [SESSIONS];
  real    handed_ns     [SESSIONS];
  bit     handed_first  [SESSIONS];

  // port state from the TX events
  bit     port_busy      [5];
  real    port_free_ns   [5];

  longint handed        [2];
  real    build_max_ns  [2];
  real    build_sum_ns  [2];
  longint build_bins    [2][BINS];
  longint started       [2];
  real    start_max_ns  [2];
  real    start_sum_ns  [2];
  longint late_count;
  longint late_free_count;
  real    late_free_ns;
  real    late_free_max_ns;
  longint late_free_max_session;
  real    late_free_max_at;
  real    now_ns;
  real    us_start_ns;
  logic [TIME_W-1:0] last_us;

  // what an idle port's slots hold, one line a change
  typedef enum int {
    IDLE_NONE,
    IDLE_CONTINUATION_READY,
    IDLE_CONTINUATION_BUILD,
    IDLE_FIRST_ONLY,
    IDLE_NOTHING
  } idle_e;

  idle_e  idle_state [5];
  real    idle_since [5];

  initial begin
    if (!$value$plusargs("out=%s", out_dir))
      out_dir = ".";
    log_file = $fopen({out_dir, "/monitor.log"}, "w");
    for (int session = 0; session < SESSIONS; session++) begin
      dispatched[session] = 0;
      handed_ns[session]  = -1.0;
    end
    for (int port = 0; port < 5; port++) begin
      port_busy[port]    = 0;
      port_free_ns[port] = 0.0;
      idle_state[port]   = IDLE_NONE;
      idle_since[port]   = 0.0;
    end
    for (int kind = 0; kind < 2; kind++) begin
      started[kind]      = 0;
      start_max_ns[kind] = 0.0;
      start_sum_ns[kind] = 0.0;
      handed[kind]       = 0;
      build_max_ns[kind] = 0.0;
      build_sum_ns[kind] = 0.0;
      for (int bin = 0; bin < BINS; bin++)
        build_bins[kind][bin] = 0;
    end
    late_count            = 0;
    late_free_count       = 0;
    late_free_ns          = 0.0;
    late_free_max_ns      = 0.0;
    late_free_max_session = -1;
    late_free_max_at      = 0.0;
    us_start_ns           = 0.0;
    last_us               = '0;
  end

  always @(posedge clk) begin
    now_ns = $realtime;
    if (now_us != last_us) begin
      last_us     = now_us;
      us_start_ns = now_ns;
    end
    if (!rst_n) begin
      for (int session = 0; session < SESSIONS; session++)
        dispatched[session] = 0;
    end else begin
      // dispatch, the job taken by a reader
      for (int reader = 0; reader < 8; reader++)
        if (job_valid[reader] && job_ready[reader]) begin
          dispatched_ns[job[reader].session] = now_ns;
          dispatched[job[reader].session]    = 1;
        end

      // hand-off to the port, with the earliest conforming start
      for (int port = 0; port < 5; port++)
        if (txd_valid[port] && txd_ready[port] && dispatched[txd[port].session]) begin
          int  kind;
          int  bin;
          int  late_us;
          real build_ns;
          real earliest_ns;
          real lost_ns;
          kind     = txd[port].first ? 1 : 0;
          build_ns = now_ns - dispatched_ns[txd[port].session];
          dispatched[txd[port].session]   = 0;
          handed_ns[txd[port].session]    = build_ns;
          handed_first[txd[port].session] = txd[port].first;
          handed[kind]++;
          build_sum_ns[kind] += build_ns;
          if (build_ns > build_max_ns[kind])
            build_max_ns[kind] = build_ns;
          bin = int'(build_ns / 500.0);
          build_bins[kind][bin < BINS ? bin : BINS - 1]++;

          // a continuation handed after its earliest start, while its port had nothing on the wire
          late_us = int'($signed(now_us - txd[port].earliest_us));
          if (kind == 0 && late_us > 0 && late_us < 1000) begin
            late_count++;
            earliest_ns = us_start_ns - 1000.0 * late_us;
            if (!port_busy[port]) begin
              lost_ns = now_ns - (port_free_ns[port] > earliest_ns ? port_free_ns[port] : earliest_ns);
              if (lost_ns > 0.0) begin
                late_free_count++;
                late_free_ns += lost_ns;
                if (lost_ns > late_free_max_ns) begin
                  late_free_max_ns      = lost_ns;
                  late_free_max_session = txd[port].session;
                  late_free_max_at      = now_ns;
                end
              end
            end
          end
        end

      // slots of each idle port
      // Lines give the port, the start and end in ns and the state: a continuation ready (r), one being built
      // (b), a first frame alone (f), or nothing dispatched (n).
      for (int port = 0; port < 5; port++) begin
        idle_e state;
        bit    ready;
        bit    build;
        bit    first;
        ready = 0;
        build = 0;
        first = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_state_e entry;
          entry = slot_state[port * SLOTS + slot];
          if (slot_first[port * SLOTS + slot])
            first |= entry == SLOT_BUILD || entry == SLOT_READY;
          else begin
            ready |= entry == SLOT_READY;
            build |= entry == SLOT_BUILD;
          end
        end
        state = port_busy[port] ? IDLE_NONE : ready ? IDLE_CONTINUATION_READY : build ? IDLE_CONTINUATION_BUILD :
                first ? IDLE_FIRST_ONLY : IDLE_NOTHING;
        if (state != idle_state[port]) begin
          if (idle_state[port] != IDLE_NONE)
            $fdisplay(log_file, "idle %0d %0.0f %0.0f %s", port + 1, idle_since[port], now_ns,
                      idle_state[port] == IDLE_CONTINUATION_READY ? "r" :
                      idle_state[port] == IDLE_CONTINUATION_BUILD ? "b" :
                      idle_state[port] == IDLE_FIRST_ONLY ? "f" : "n");
          idle_state[port] = state;
          idle_since[port] = now_ns;
        end
      end

      // frames on the wire
      for (int port = 0; port < 5; port++)
        if (txe_valid[port] && txe_ready[port]) begin
          if (txe[port].kind == TXE_START) begin
            port_busy[port] = 1;
            if (handed_ns[txe[port].session] >= 0.0) begin
              int  kind;
              real start_ns;
              kind     = handed_first[txe[port].session] ? 1 : 0;
              start_ns = now_ns - dispatched_ns[txe[port].session];
              started[kind]++;
              start_sum_ns[kind] += start_ns;
              if (start_ns > start_max_ns[kind])
                start_max_ns[kind] = start_ns;
              handed_ns[txe[port].session] = -1.0;
            end
          end
          else if (txe[port].kind == TXE_DONE || txe[port].kind == TXE_CANCELLED) begin
            port_busy[port]    = 0;
            port_free_ns[port] = now_ns;
          end
        end
    end
  end

  final begin
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      name = kind ? "first" : "continuation";
      $fdisplay(log_file, "build %s handed %0d mean_ns %0.0f max_ns %0.0f", name, handed[kind],
                handed[kind] > 0 ? build_sum_ns[kind] / handed[kind] : 0.0, build_max_ns[kind]);
      for (int bin = 0; bin < BINS; bin++)
        if (build_bins[kind][bin] > 0)
          $fdisplay(log_file, "build_bin %s %0d %0d", name, bin * 500, build_bins[kind][bin]);
      $fdisplay(log_file, "start %s started %0d mean_ns %0.0f max_ns %0.0f", name, started[kind],
                started[kind] > 0 ? start_sum_ns[kind] / started[kind] : 0.0, start_max_ns[kind]);
    end
    $fdisplay(log_file, "late handed %0d port_free %0d lost_ns %0.0f max_ns %0.0f session %0d at_ns %0.0f",
              late_count, late_free_count, late_free_ns, late_free_max_ns, late_free_max_session,
              late_free_max_at);
    $fclose(log_file);
  end

endmodule

module bank_monitor
  import retx_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [READERS-1:0][1:0]       rd_valid,
  input logic [READERS-1:0][1:0]       rd_ready,
  input logic [READERS-1:0]            rd_first,
  input logic                          write_valid,
  input logic                          write_grant,
  input logic [1:0]                    bank_cmd_valid,
  input logic [1:0]                    bank_cmd_ready,
  input logic [1:0]                    bank_cmd_write
);

  localparam real INTERVAL_NS = 100000.0;

  string  out_dir;
  integer log_file;

  longint reads [2];
  longint writes [2];
  longint interval_reads;
  longint interval_writes;
  longint logger_words;
  real    interval_start;

  // wait of each reader request from its first cycle of valid to its grant
  int     waiting [READERS][2];
  int     wait_max [2];
  int     wait_max_reader [2];
  int     wait_max_bank [2];
  real    wait_max_at [2];
  longint grants [2];
  real    now_ns;

  initial begin
    if (!$value$plusargs("out=%s", out_dir))
      out_dir = ".";
    log_file = $fopen({out_dir, "/bank_monitor.log"}, "w");
    for (int bank = 0; bank < 2; bank++) begin
      reads[bank]           = 0;
      writes[bank]          = 0;
      wait_max[bank]        = 0;
      wait_max_reader[bank] = -1;
      wait_max_bank[bank]   = -1;
      wait_max_at[bank]     = 0.0;
      grants[bank]          = 0;
    end
    for (int reader = 0; reader < READERS; reader++)
      for (int bank = 0; bank < 2; bank++)
        waiting[reader][bank] = 0;
    interval_reads  = 0;
    interval_writes = 0;
    logger_words    = 0;
    interval_start  = 0.0;
  end

  always @(posedge clk) begin
    now_ns = $realtime;
    if (now_ns - interval_start >= INTERVAL_NS) begin
      $fdisplay(log_file, "interval %0.0f %0.0f reads %0d writes %0d", interval_start, now_ns, interval_reads,
                interval_writes);
      $fflush(log_file);
      interval_start  = now_ns;
      interval_reads  = 0;
      interval_writes = 0;
    end
    if (!rst_n) begin
      for (int reader = 0; reader < READERS; reader++)
        for (int bank = 0; bank < 2; bank++)
          waiting[reader][bank] = 0;
    end else begin
      for (int bank = 0; bank < 2; bank++)
        if (bank_cmd_valid[bank] && bank_cmd_ready[bank]) begin
          if (bank_cmd_write[bank]) begin
            writes[bank]++;
            interval_writes++;
          end else begin
            reads[bank]++;
            interval_reads++;
          end
        end
      if (write_valid && write_grant)
        logger_words++;

      // the kind index is 1 for a reader with first-frame priority
      for (int reader = 0; reader < READERS; reader++)
        for (int bank = 0; bank < 2; bank++)
          if (rd_valid[reader][bank]) begin
            int kind;
            kind = rd_first[reader] ? 1 : 0;
            waiting[reader][bank]++;
            if (rd_ready[reader][bank]) begin
              grants[kind]++;
              if (waiting[reader][bank] > wait_max[kind]) begin
                wait_max[kind]        = waiting[reader][bank];
                wait_max_reader[kind] = reader;
                wait_max_bank[kind]   = bank;
                wait_max_at[kind]     = now_ns;
              end
              waiting[reader][bank] = 0;
            end
          end else begin
            waiting[reader][bank] = 0;
          end
    end
  end

  final begin
    $fdisplay(log_file, "bank 0 reads %0d writes %0d", reads[0], writes[0]);
    $fdisplay(log_file, "bank 1 reads %0d writes %0d", reads[1], writes[1]);
    $fdisplay(log_file, "logger words %0d", logger_words);
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      name = kind ? "first" : "continuation";
      $fdisplay(log_file, "reader_wait %s grants %0d max_cycles %0d reader %0d bank %0d at_ns %0.0f", name,
                grants[kind], wait_max[kind], wait_max_reader[kind], wait_max_bank[kind], wait_max_at[kind]);
    end
    $fclose(log_file);
  end

endmodule

bind session_engine session_monitor u_session_monitor (.*);
bind history_store bank_monitor u_bank_monitor (.*);
