module session_table
  import retx_pkg::*;
  import session_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 init_write,
  input  logic [SESSION_W-1:0] init_session,

  input  logic                 read_valid,
  input  logic [SESSION_W-1:0] read_session,
  output session_cfg_t         cfg_s1,
  output session_flags_t       flags_s6,

  input  logic                 write_valid,
  input  logic [SESSION_W-1:0] write_session,
  input  session_flags_t       write_flags,
  input  logic                 cfg_write,
  input  session_cfg_t         write_cfg,
  input  logic                 request_write,
  input  session_request_t     write_request,
  input  logic                 next_write,
  input  logic [63:0]          write_next_seq,

  input  logic                 job_read,
  input  logic [SESSION_W-1:0] job_session,
  output session_request_t     request_s6,
  output logic [63:0]          next_seq_s6
);

  localparam int HISTORY = 6;

  // configuration
  sram_2p #(.WORDS(SESSIONS), .BITS($bits(session_cfg_t))) u_cfg_ram (
    .wclk  (clk),
    .we    (init_write || cfg_write),
    .waddr (init_write ? init_session : write_session),
    .wdata (init_write ? '0 : write_cfg),
    .rclk  (clk),
    .re    (read_valid),
    .raddr (read_session),
    .rdata (cfg_s1)
  );

  // flags
  session_flags_t flags_s1;

  sram_2p #(.WORDS(SESSIONS), .BITS($bits(session_flags_t))) u_flags_ram (
    .wclk  (clk),
    .we    (init_write || write_valid),
    .waddr (init_write ? init_session : write_session),
    .wdata (init_write ? '0 : write_flags),
    .rclk  (clk),
    .re    (read_valid),
    .raddr (read_session),
    .rdata (flags_s1)
  );

  // request and range position, read for dispatch only
  sram_2p #(.WORDS(SESSIONS), .BITS($bits(session_request_t))) u_request_ram (
    .wclk  (clk),
    .we    (request_write),
    .waddr (write_session),
    .wdata (write_request),
    .rclk  (clk),
    .re    (job_read),
    .raddr (job_session),
    .rdata (request_s6)
  );

  sram_2p #(.WORDS(SESSIONS), .BITS(64)) u_next_ram (
    .wclk  (clk),
    .we    (next_write),
    .waddr (write_session),
    .wdata (write_next_seq),
    .rclk  (clk),
    .re    (job_read),
    .raddr (job_session),
    .rdata (next_seq_s6)
  );

  // stage tracking for the flag bypass
  logic [6:1]           stage_valid;
  logic [SESSION_W-1:0] stage_session [1:6];
  session_flags_t       stage_flags   [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= '0;
    else        stage_valid <= {stage_valid[5:1], read_valid};
  end

  always_ff @(posedge clk) begin
    stage_session[1] <= read_session;
    for (int stage = 2; stage <= 6; stage++)
      stage_session[stage] <= stage_session[stage - 1];
    stage_flags[2] <= flags_s1;
    for (int stage = 3; stage <= 6; stage++)
      stage_flags[stage] <= stage_flags[stage - 1];
  end

  // written records, one per cycle
  logic [HISTORY:1]     history_valid;
  logic [SESSION_W-1:0] history_session [1:HISTORY];
  session_flags_t       history_flags   [1:HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) history_valid <= '0;
    else        history_valid <= {history_valid[HISTORY-1:1], write_valid && !init_write};
  end

  always_ff @(posedge clk) begin
    history_session[1] <= write_session;
    history_flags[1]   <= write_flags;
    for (int age = 2; age <= HISTORY; age++) begin
      history_session[age] <= history_session[age - 1];
      history_flags[age]   <= history_flags[age - 1];
    end
  end

  // bypass, nearest first, with the match bits computed and resolved to one source one stage early
  logic [HISTORY:0] match_s5;
  logic [HISTORY:0] select_s6;
  logic             none_s6;

  always_comb begin
    match_s5[0] = stage_valid[6] && stage_session[6] == stage_session[5];
    match_s5[1] = write_valid && write_session == stage_session[5];
    for (int age = 2; age <= HISTORY; age++)
      match_s5[age] = history_valid[age - 1] && history_session[age - 1] == stage_session[5];
  end

  always_ff @(posedge clk) begin
    select_s6 <= match_s5 & ~(match_s5 - 1'b1);
    none_s6   <= match_s5 == '0;
  end

  always_comb begin
    flags_s6 = none_s6 ? stage_flags[6] : '0;
    for (int age = 1; age <= HISTORY; age++)
      if (select_s6[age])
        flags_s6 = flags_s6 | history_flags[age];
    if (select_s6[0])
      flags_s6 = flags_s6 | write_flags;
  end

endmodule
