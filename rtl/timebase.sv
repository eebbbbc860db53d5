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

  // Decoded in two registered steps, because ABC maps any single-cycle form of
  // the 24 parities into a chain (14 cells in a placed design). The first step
  // takes each bit's parity within its group of four, the second adds the
  // parities of the groups above. Every port keeps its own registered copy, so
  // no path runs from the decoder to a port's start test.
  localparam int GROUPS = (TIME_W + 3) / 4;

  logic [4*GROUPS-1:0] now_gray_wide;
  logic [4*GROUPS-1:0] within_group;
  logic [TIME_W-1:0]   now_binary_tx;

  assign now_gray_wide = (4*GROUPS)'(now_gray_tx);

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n)
      within_group <= '0;
    else
      for (int bit_index = 0; bit_index < 4*GROUPS; bit_index++)
        within_group[bit_index] <= ^(now_gray_wide[4*(bit_index/4) +: 4] >> (bit_index % 4));

  always_comb
    for (int bit_index = 0; bit_index < TIME_W; bit_index++) begin
      now_binary_tx[bit_index] = within_group[bit_index];
      for (int group = 0; group < GROUPS; group++)
        if (group > bit_index/4)
          now_binary_tx[bit_index] ^= within_group[4*group];
    end

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) now_us_tx <= '0;
    else           now_us_tx <= now_binary_tx;

endmodule
