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

  // Written records, one per cycle. Their flags are kept in distributed RAM, which the bypass reads
  // at the nearest matching record.
  logic [HISTORY:1]     history_valid;
  logic [SESSION_W-1:0] history_session [1:HISTORY];
  logic [2:0]           history_pointer;
  session_flags_t       history_flags   [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid   <= '0;
      history_pointer <= '0;
    end else begin
      history_valid   <= {history_valid[HISTORY-1:1], write_valid && !init_write};
      history_pointer <= history_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    history_session[1]             <= write_session;
    history_flags[history_pointer] <= write_flags;
    for (int age = 2; age <= HISTORY; age++)
      history_session[age] <= history_session[age - 1];
  end

  // bypass, nearest first, with the match bits computed and resolved to one source one stage early
  logic [HISTORY:0] match_s5;
  logic [2:0]       age_s5;
  logic             nearest_s6;
  logic             none_s6;
  logic [2:0]       history_address;

  always_comb begin
    match_s5[0] = stage_valid[6] && stage_session[6] == stage_session[5];
    match_s5[1] = write_valid && write_session == stage_session[5];
    for (int age = 2; age <= HISTORY; age++)
      match_s5[age] = history_valid[age - 1] && history_session[age - 1] == stage_session[5];
  end

  always_comb begin
    age_s5 = '0;
    for (int age = HISTORY; age >= 1; age--)
      if (match_s5[age])
        age_s5 = 3'(age);
  end

  // the record of age a is read in S6, when the pointer has moved on by one
  always_ff @(posedge clk) begin
    nearest_s6      <= match_s5[0];
    none_s6         <= match_s5 == '0;
    history_address <= history_pointer + 3'd1 - age_s5;
  end

  always_comb begin
    if (nearest_s6)
      flags_s6 = write_flags;
    else if (none_s6)
      flags_s6 = stage_flags[6];
    else
      flags_s6 = history_flags[history_address];
  end

endmodule
