// files: rtl/retx_pkg.sv lib/asic/sram_2p.sv rtl/host/counter_bank.sv
// forms: asic fpga
`timescale 1ns/1ps

module counter_bank_tb;
  import retx_pkg::*;

  localparam int COUNTERS = NUM_COUNTERS;
  localparam int CYCLES   = 8000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [COUNTERS-1:0][COUNTER_STEP_W-1:0] steps;
  logic                                    sample_valid;
  logic [$clog2(COUNTERS)-1:0]             sample_index;
  logic [31:0]                             sample_value;

  counter_bank #(.COUNTERS(COUNTERS)) u_dut (
    .clk, .rst_n, .steps, .sample_valid, .sample_index, .sample_value
  );

  int errors = 0;
  int samples = 0;
  int cycle = 0;
  int phase = 0;
  int seed = 7;

  task automatic fail(input string text);
    if (errors < 20)
      $display("ERROR %0t %s", $time, text);
    errors++;
  endtask

  // stimulus
  // Phases run every counter at its largest step in every cycle, at random steps, at rare steps and idle.
  function automatic logic [COUNTER_STEP_W-1:0] step_of(input int index);
    logic [COUNTER_STEP_W-1:0] largest;
    largest = COUNTER_STEP_W'((1 << counter_step_bits(index)) - 1);
    case (phase)
      0: return largest;
      1: return COUNTER_STEP_W'($urandom) & largest;
      2: return $urandom_range(15) == 0 ? COUNTER_STEP_W'($urandom) & largest : '0;
      default: return '0;
    endcase
  endfunction

  // A sample holds every step presented up to two cycles before it, which is the total before the last cycle.
  logic [31:0] presented [COUNTERS];
  logic [31:0] expected  [COUNTERS];
  int          last_seen [COUNTERS];
  int          next_index;

  always @(posedge clk) begin
    if (rst_n && sample_valid) begin
      samples++;
      if (int'(sample_index) != next_index)
        fail($sformatf("sample of counter %0d, expected counter %0d", sample_index, next_index));
      if (sample_value !== expected[sample_index])
        fail($sformatf("counter %0d sampled as %0d, expected %0d", sample_index, sample_value,
                       expected[sample_index]));
      if (last_seen[sample_index] >= 0 && cycle - last_seen[sample_index] != COUNTERS)
        fail($sformatf("counter %0d sampled %0d cycles after its last sample", sample_index,
                       cycle - last_seen[sample_index]));
      last_seen[sample_index] = cycle;
      next_index = (int'(sample_index) + 1) % COUNTERS;
    end

    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = presented[index];
      if (rst_n)
        presented[index] = presented[index] + 32'(steps[index]);
    end

    cycle++;
    if (cycle % 1000 == 0)
      phase = (phase + 1) % 4;
    for (int index = 0; index < COUNTERS; index++)
      steps[index] <= rst_n ? step_of(index) : '0;
  end

  task automatic restart();
    rst_n = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      presented[index] = '0;
      expected[index]  = '0;
      last_seen[index] = -1;
    end
    next_index = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($urandom(seed));
    steps = '0;
    restart();
    repeat (CYCLES / 2) @(posedge clk);

    // reset in mid-traffic
    @(negedge clk);
    restart();
    repeat (CYCLES / 2) @(posedge clk);

    if (samples < CYCLES - 20)
      fail($sformatf("%0d samples", samples));
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
