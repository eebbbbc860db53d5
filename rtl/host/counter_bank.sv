module counter_bank
  import retx_pkg::*;
#(
  parameter int COUNTERS = NUM_COUNTERS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [COUNTERS-1:0][COUNTER_STEP_W-1:0] steps,

  output logic                                    sample_valid,
  output logic [$clog2(COUNTERS)-1:0]             sample_index,
  output logic [31:0]                             sample_value
);

  localparam int         VISIT_W = $clog2(COUNTERS);
  localparam int         LOW_W   = COUNTER_STEP_W;
  localparam int         VALUE_W = LOW_W + 8;
  localparam logic [7:0] SEED    = 8'h01;

  // Steps are counted in an 8-bit LFSR, which takes one LUT, and a counter with wider steps counts there the
  // carries out of low bits as wide as its step. Nothing is cleared at a visit. The RAM keeps the LFSR place and
  // low bits of the last visit, and the visit adds the difference to the total. A counter carries at most once a
  // cycle, so the 144 carries between two visits fit in the 255 states of the LFSR.
  function automatic int low_bits(input int index);
    return counter_step_bits(index) == 1 ? 0 : counter_step_bits(index);
  endfunction

  function automatic logic [7:0] lfsr_next(input logic [7:0] state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
  endfunction

  function automatic logic [COUNTERS-1:0] low_mask(input int width);
    for (int index = 0; index < COUNTERS; index++)
      low_mask[index] = low_bits(index) == width;
  endfunction

  // visit ring
  // The ring is held inverted, a zero marking the visited counter, because it drives the synchronous clear of
  // the captures below directly and an active-high ring would need an inverter for every counter.
  logic [COUNTERS-1:0] ring_n;
  logic [VISIT_W-1:0]  turn;
  logic                starting;
  logic                clearing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_n   <= ~COUNTERS'(1);
      turn     <= '0;
      starting <= 1'b1;
      clearing <= 1'b1;
    end else begin
      ring_n   <= {ring_n[COUNTERS-2:0], ring_n[COUNTERS-1]};
      turn     <= int'(turn) == COUNTERS - 1 ? '0 : turn + 1'b1;
      starting <= 1'b0;
      if (int'(turn) == COUNTERS - 1)
        clearing <= 1'b0;
    end

  // counters
  // The carry count is captured a cycle ahead of the visit, with that cycle's carry, so that the log table
  // is read in time. The low bits are captured at the visit, with the carry of the visit cycle. A capture
  // holds zero outside its cycle, so the captures of all counters are merged by OR alone.
  logic [COUNTERS-1:0][7:0]       captured_count;
  logic [COUNTERS-1:0]            captured_early;
  logic [COUNTERS-1:0]            captured_late;
  logic [COUNTERS-1:0][LOW_W-1:0] captured_low;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int LOW   = low_bits(index);
    localparam int AHEAD = (index + COUNTERS - 1) % COUNTERS;

    logic       carry;
    logic [7:0] count;
    logic [7:0] count_held;
    logic       early_held;
    logic       late_held;

    if (LOW == 0) begin : g_single
      assign carry               = steps[index][0];
      assign captured_low[index] = '0;
    end else begin : g_low
      logic [LOW-1:0] low;
      logic [LOW-1:0] low_next;
      logic [LOW-1:0] low_held;

      assign {carry, low_next} = {1'b0, low} + {1'b0, steps[index][LOW-1:0]};

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          low <= '0;
        else
          low <= low_next;

      always_ff @(posedge clk)
        if (ring_n[index])
          low_held <= '0;
        else
          low_held <= low_next;

      assign captured_low[index] = LOW_W'(low_held);
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        count <= SEED;
      else if (carry)
        count <= lfsr_next(count);

    always_ff @(posedge clk) begin
      if (ring_n[AHEAD]) begin
        count_held <= '0;
        early_held <= 1'b0;
      end else begin
        count_held <= count;
        early_held <= carry;
      end

      if (ring_n[index])
        late_held <= 1'b0;
      else
        late_held <= carry;
    end

    assign captured_count[index] = count_held;
    assign captured_early[index] = early_held;
    assign captured_late[index]  = late_held;
  end

  // merge the captures
  logic [7:0]       visit_count;
  logic             visit_early;
  logic             visit_late;
  logic [LOW_W-1:0] visit_low;
  logic [LOW_W:1]   visit_width;

  always_comb begin
    visit_count = '0;
    visit_early = 1'b0;
    visit_late  = 1'b0;
    visit_low   = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      visit_count |= captured_count[index];
      visit_early |= captured_early[index];
      visit_late  |= captured_late[index];
      visit_low   |= captured_low[index];
    end
  end

  for (genvar width = 1; width <= LOW_W; width++) begin : g_width
    assign visit_width[width] = |(~ring_n & low_mask(width));
  end

  // log table
  // The table gives the place of an LFSR state in the sequence from SEED, and the place of its successor.
  // The first cycle after a reset has no capture ahead of it, and its counter still holds SEED.
  function automatic logic [256*16-1:0] log_table();
    logic [7:0] state;
    log_table = '0;
    state     = SEED;
    for (int place = 0; place < 255; place++) begin
      log_table[16*state+:16] = {8'(place), 8'((place + 1) % 255)};
      state                   = lfsr_next(state);
    end
  endfunction

  localparam logic [256*16-1:0] LOG_TABLE = log_table();

  logic [7:0]  log_address;
  logic [15:0] carry_log;

  assign log_address = starting ? SEED : visit_early ? lfsr_next(visit_count) : visit_count;

  always_ff @(posedge clk)
    carry_log <= LOG_TABLE[16*log_address+:16];

  // stage one: carries since the last visit
  // The first pass after a reset takes the stored word as zero, which clears the RAM.
  logic                  valid_one;
  logic                  clear_one;
  logic [VISIT_W-1:0]    index_one;
  logic [LOW_W:1]        width_one;
  logic [32+8+LOW_W-1:0] stored;
  logic [31:0]           last_total;
  logic [7:0]            last_count;
  logic [LOW_W-1:0]      last_low;
  logic [7:0]            count_now;
  logic [8:0]            count_rise;
  logic [7:0]            count_delta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_one <= 1'b0;
      clear_one <= 1'b1;
    end else begin
      valid_one <= 1'b1;
      clear_one <= clearing;
    end

  always_ff @(posedge clk) begin
    index_one <= turn;
    width_one <= visit_width;
  end

  assign {last_total, last_count, last_low} = clear_one ? '0 : stored;

  // A place below the last one has wrapped, and the sum with the complement is the difference plus 255.
  assign count_now   = visit_late ? carry_log[7:0] : carry_log[15:8];
  assign count_rise  = {1'b0, count_now} - {1'b0, last_count};
  assign count_delta = count_rise[8] ? count_now + ~last_count : count_rise[7:0];

  // stage two: update and sample
  logic                  valid_two;
  logic [VISIT_W-1:0]    index_two;
  logic [LOW_W:1]        width_two;
  logic [7:0]            count_two;
  logic [7:0]            delta_two;
  logic [LOW_W-1:0]      low_two;
  logic [31:0]           base_two;
  logic [VALUE_W-1:0]    scaled;
  logic [31:0]           total;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_two <= 1'b0;
    else
      valid_two <= valid_one;

  always_ff @(posedge clk) begin
    index_two <= index_one;
    width_two <= width_one;
    count_two <= count_now;
    delta_two <= count_delta;
    low_two   <= visit_low;
    base_two  <= last_total - 32'(last_low);
  end

  // the carries go above the low bits
  always_comb begin
    scaled = VALUE_W'(delta_two);
    for (int width = 1; width <= LOW_W; width++)
      if (width_two[width])
        scaled = VALUE_W'(delta_two) << width;
  end

  assign total = base_two + 32'(scaled | VALUE_W'(low_two));

  sram_2p #(.WORDS(2 ** VISIT_W), .BITS(32 + 8 + LOW_W)) u_counter_ram (
    .wclk  (clk),
    .we    (valid_two),
    .waddr (index_two),
    .wdata ({total, count_two, low_two}),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (turn),
    .rdata (stored)
  );

  assign sample_valid = valid_two;
  assign sample_index = index_two;
  assign sample_value = total;

endmodule
