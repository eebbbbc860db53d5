// Steps the TX copy of the time base through every Gray value once. The
// synchronizer is replaced by a counter on the TX clock, so its output walks
// the whole code in 2^24 cycles, and the two registered decode steps are
// compared with the count of two cycles before.
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic [WIDTH-1:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count <= '0;
    else        count <= count + 1'b1;

  assign q = count ^ (count >> 1);

  logic unused;
  assign unused = ^{d, STAGES};
endmodule

module tb_timebase;
  import retx_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              tick_us;
  logic [TIME_W-1:0] now_us;
  logic [TIME_W-1:0] now_us_tx;

  timebase dut (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .tick_us    (tick_us),
    .now_us     (now_us),
    .clk_tx     (clk),
    .rst_tx_n   (rst_n),
    .now_us_tx  (now_us_tx)
  );

  always #4 clk = ~clk;

  logic [TIME_W-1:0] expected [2];
  longint            cycles = 0;
  longint            errors = 0;

  always_ff @(posedge clk)
    if (rst_n) begin
      expected[0] <= dut.u_cdc_now_us.count;
      expected[1] <= expected[0];
      cycles      <= cycles + 1;
      if (cycles >= 2 && now_us_tx !== expected[1]) begin
        if (errors < 5)
          $display("cycle %0d: now_us_tx %h, expected %h", cycles, now_us_tx, expected[1]);
        errors <= errors + 1;
      end
    end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (cycles == (longint'(1) << TIME_W) + 4);
    if (errors == 0)
      $display("PASS tb_timebase: %0d cycles, every Gray value decoded", cycles);
    else
      $display("FAIL tb_timebase: %0d of %0d cycles decoded wrong", errors, cycles);
    $finish;
  end
endmodule
