module clock_reset #(
  parameter int LOCK_SETTLE_CYCLES = 64,
  parameter int REQUEST_CYCLES     = 32,
  parameter int USB_LOSS_CYCLES    = 100
) (
  input  logic       clk_core,
  input  logic       clk_sram,
  input  logic       clk_tx,
  input  logic       clk_usb,
  input  logic       button_n,
  input  logic       pll_a_lock,
  input  logic       pll_b_lock,

  input  logic       request_core,
  input  logic       request_sram,
  input  logic       request_tx,
  input  logic [5:0] request_rx,

  output logic       clk_hk,
  output logic       hk_enable,

  output logic       rst_core_n,
  output logic       rst_hk_n,
  output logic       rst_sram_n,
  output logic       rst_tx_n,
  output logic       rst_usb_n,
  output logic [5:0] rx_arst_n,

  output logic       pll_a_ready,
  output logic       pll_b_ready,
  output logic       usb_clock_up
);

  // button resets
  // Housekeeping resets are released on the core clock. Its edges include
  // every housekeeping edge, and it runs while the divider is held.
  logic button_core_n;
  logic button_usb_n;

  reset_sync u_button_core (
    .clk    (clk_core),
    .arst_n (button_n),
    .rst_n  (button_core_n)
  );

  // housekeeping clock
  clock_div2 u_hk_divider (
    .clk        (clk_core),
    .rst_n      (button_core_n),
    .clk_div    (clk_hk),
    .div_enable (hk_enable)
  );

  // lock settling
  // A domain behind a PLL leaves reset only after its lock has been seen
  // for LOCK_SETTLE_CYCLES housekeeping cycles without a break.
  logic pll_a_lock_hk;
  logic pll_b_lock_hk;

  cdc_sync #(.WIDTH(2)) u_cdc_lock (
    .clk   (clk_hk),
    .rst_n (button_core_n),
    .d     ({pll_b_lock, pll_a_lock}),
    .q     ({pll_b_lock_hk, pll_a_lock_hk})
  );

  localparam int SETTLE_W = $clog2(LOCK_SETTLE_CYCLES + 1);

  logic [SETTLE_W-1:0] settle_a;
  logic [SETTLE_W-1:0] settle_b;

  always_ff @(posedge clk_hk or negedge button_core_n)
    if (!button_core_n) begin
      settle_a    <= '0;
      settle_b    <= '0;
      pll_a_ready <= 1'b0;
      pll_b_ready <= 1'b0;
    end else if (hk_enable) begin
      if (!pll_a_lock_hk)
        settle_a <= '0;
      else if (settle_a != SETTLE_W'(LOCK_SETTLE_CYCLES))
        settle_a <= settle_a + 1'b1;
      if (!pll_b_lock_hk)
        settle_b <= '0;
      else if (settle_b != SETTLE_W'(LOCK_SETTLE_CYCLES))
        settle_b <= settle_b + 1'b1;
      pll_a_ready <= pll_a_lock_hk && settle_a == SETTLE_W'(LOCK_SETTLE_CYCLES);
      pll_b_ready <= pll_b_lock_hk && settle_b == SETTLE_W'(LOCK_SETTLE_CYCLES);
    end

  // register requests
  // Each request is held for REQUEST_CYCLES housekeeping cycles (1.28 us),
  // longer than three cycles of the slowest clock that can observe a
  // domain reset, so every side of the domain's crossings sees it.
  localparam int HOLD_W = $clog2(REQUEST_CYCLES + 1);

  logic [8:0]             request;
  logic [8:0][HOLD_W-1:0] hold;
  logic [8:0]             held;

  assign request = {request_rx, request_tx, request_sram, request_core};

  always_ff @(posedge clk_hk or negedge button_core_n)
    if (!button_core_n) begin
      hold <= '0;
      held <= '0;
    end else if (hk_enable) begin
      for (int i = 0; i < 9; i++) begin
        if (request[i])
          hold[i] <= HOLD_W'(REQUEST_CYCLES);
        else if (hold[i] != '0)
          hold[i] <= hold[i] - 1'b1;
        held[i] <= request[i] || hold[i] > HOLD_W'(1);
      end
    end

  // usb clock monitor
  // The usb side runs a divide-by-four whose top bit the core samples; its
  // changes are slower than the core clock, so none is lost between samples.
  logic [1:0] usb_divider;
  logic       usb_activity_core;
  logic       usb_activity_previous;
  logic       usb_lost;

  localparam int LOSS_W = $clog2(USB_LOSS_CYCLES + 1);

  logic [LOSS_W-1:0] usb_quiet;

  reset_sync u_button_usb (
    .clk    (clk_usb),
    .arst_n (button_n),
    .rst_n  (button_usb_n)
  );

  always_ff @(posedge clk_usb or negedge button_usb_n)
    if (!button_usb_n)
      usb_divider <= '0;
    else
      usb_divider <= {usb_divider[0], !usb_divider[1]};

  cdc_sync u_cdc_usb_activity (
    .clk   (clk_core),
    .rst_n (button_core_n),
    .d     (usb_divider[1]),
    .q     (usb_activity_core)
  );

  always_ff @(posedge clk_core or negedge button_core_n)
    if (!button_core_n) begin
      usb_activity_previous <= 1'b0;
      usb_quiet             <= '0;
      usb_lost              <= 1'b1;
    end else begin
      usb_activity_previous <= usb_activity_core;
      if (usb_activity_core != usb_activity_previous) begin
        usb_quiet <= '0;
        usb_lost  <= 1'b0;
      end else if (usb_quiet != LOSS_W'(USB_LOSS_CYCLES)) begin
        usb_quiet <= usb_quiet + 1'b1;
      end else begin
        usb_lost  <= 1'b1;
      end
    end

  assign usb_clock_up = !usb_lost;

  // domain resets
  logic a_domains_n;

  assign a_domains_n = button_n && pll_a_lock && pll_a_ready;

  reset_sync u_reset_core (
    .clk    (clk_core),
    .arst_n (a_domains_n && !held[0]),
    .rst_n  (rst_core_n)
  );

  reset_sync u_reset_hk (
    .clk    (clk_core),
    .arst_n (a_domains_n),
    .rst_n  (rst_hk_n)
  );

  // The SRAM and TX synchronizers take their asynchronous input from one core flip-flop each, never from a
  // gate: pll_a_ready and held[1] change on the same edge, and a gate of the two can pulse low between them. A
  // lost lock or the button sets both flip-flops of a domain at once. They run on the core clock, not the
  // housekeeping clock, which stands still while the button is held; the core clock's edges include every
  // housekeeping edge. The second flip-flop has no gate before it and holds the request high-true, so that the
  // synchronizer's set/reset input is its output with no inverter between them. On the FPGA form the two then
  // stand at fixed sites side by side, because a core source reached the SRAM synchronizer through a gate 6.90
  // to 8.99 ns after its edge, against the crossing check's 6.67 ns (run record Place and route 18).
  logic a_lock_n;
  logic b_lock_n;
  logic sram_down;
  logic tx_down;
  logic sram_reset;
  logic tx_reset;

  assign a_lock_n = button_n && pll_a_lock;
  assign b_lock_n = button_n && pll_b_lock;

  always_ff @(posedge clk_core or negedge a_lock_n)
    if (!a_lock_n) begin
      sram_down  <= 1'b1;
      sram_reset <= 1'b1;
    end else begin
      sram_down  <= !pll_a_ready || held[1];
      sram_reset <= sram_down;
    end

  always_ff @(posedge clk_core or negedge b_lock_n)
    if (!b_lock_n) begin
      tx_down  <= 1'b1;
      tx_reset <= 1'b1;
    end else begin
      tx_down  <= !pll_b_ready || held[2];
      tx_reset <= tx_down;
    end

  reset_sync u_reset_sram (
    .clk    (clk_sram),
    .arst_n (!sram_reset),
    .rst_n  (rst_sram_n)
  );

  reset_sync u_reset_tx (
    .clk    (clk_tx),
    .arst_n (!tx_reset),
    .rst_n  (rst_tx_n)
  );

  reset_sync u_reset_usb (
    .clk    (clk_usb),
    .arst_n (button_n && !usb_lost),
    .rst_n  (rst_usb_n)
  );

  // receive domains are synchronized inside each port, on its own RXC
  always_comb
    for (int p = 0; p < 6; p++)
      rx_arst_n[p] = button_n && !held[3 + p];

endmodule
