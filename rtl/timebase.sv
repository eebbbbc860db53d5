module timebase
  import retx_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  output logic              tick_us,
  output logic [TIME_W-1:0] now_us,

  input  logic              clk_tx,
  input  logic              rst_tx_n,
  output logic [TIME_W-1:0] now_us_tx
);

  // microsecond tick
  logic [5:0] divider;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider <= '0;
      tick_us <= 1'b0;
      now_us  <= '0;
    end else begin
      tick_us <= 1'b0;
      if (divider == 6'(CORE_CYCLES_PER_US - 1)) begin
        divider <= '0;
        tick_us <= 1'b1;
        now_us  <= now_us + 1'b1;
      end else begin
        divider <= divider + 1'b1;
      end
    end
  end

  // gray copy for the tx domain
  logic [TIME_W-1:0] now_gray;
  logic [TIME_W-1:0] now_gray_tx;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) now_gray <= '0;
    else             now_gray <= now_us ^ (now_us >> 1);
  end

  cdc_sync #(.WIDTH(TIME_W), .STAGES(2)) u_cdc_now_us (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (now_gray),
    .q     (now_gray_tx)
  );

  // The decoded count is registered, and every port keeps its own registered
  // copy, so no path runs from the decoder to a port's start test.
  logic [TIME_W-1:0] now_binary_tx;

  // Each bit is the parity of the gray bits above it, written as its own
  // reduction, because the chained form was mapped into a chain of 16 LUTs.
  always_comb
    for (int bit_index = 0; bit_index < TIME_W; bit_index++)
      now_binary_tx[bit_index] = ^(now_gray_tx >> bit_index);

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) now_us_tx <= '0;
    else           now_us_tx <= now_binary_tx;

endmodule
