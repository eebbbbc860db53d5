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

  localparam int VISIT_W  = $clog2(COUNTERS);
  localparam int PERIOD_W = $clog2(COUNTERS + 1);

  // visit order
  // One counter is visited per cycle, so a pending count collects at most COUNTERS steps before its visit,
  // which PERIOD_W bits above the widest step hold. The first pass after reset writes the pending counts
  // alone, which clears the RAM.
  logic [VISIT_W-1:0] turn;
  logic               clearing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn     <= '0;
      clearing <= 1'b1;
    end else begin
      turn <= int'(turn) == COUNTERS - 1 ? '0 : turn + 1'b1;
      if (int'(turn) == COUNTERS - 1)
        clearing <= 1'b0;
    end

  // pending counts
  logic [COUNTERS-1:0][31:0] pending_word;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_pending
    localparam int STEP_BITS = counter_step_bits(index);
    localparam int WIDTH     = STEP_BITS + PERIOD_W;

    logic [WIDTH-1:0] pending;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        pending <= '0;
      else
        pending <= (int'(turn) == index ? '0 : pending) + WIDTH'(steps[index][STEP_BITS-1:0]);

    assign pending_word[index] = 32'(pending);
  end

  // visit
  logic               visit_valid;
  logic               visit_clear;
  logic [VISIT_W-1:0] visit_index;
  logic [31:0]        visit_pending;
  logic [31:0]        stored;
  logic [31:0]        total;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_clear <= 1'b1;
    end else begin
      visit_valid <= 1'b1;
      visit_clear <= clearing;
    end

  always_ff @(posedge clk) begin
    visit_index   <= turn;
    visit_pending <= pending_word[turn];
  end

  sram_2p #(.WORDS(2 ** VISIT_W), .BITS(32)) u_counter_ram (
    .wclk  (clk),
    .we    (visit_valid),
    .waddr (visit_index),
    .wdata (total),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (turn),
    .rdata (stored)
  );

  assign total = (visit_clear ? 32'd0 : stored) + visit_pending;

  assign sample_valid = visit_valid;
  assign sample_index = visit_index;
  assign sample_value = total;

endmodule
