// files: lib/asic/reset_sync.sv lib/asic/cdc_sync.sv lib/asic/clock_div2.sv rtl/common/clock_reset.sv
// forms: asic fpga
`timescale 1ps/1ps

module clock_reset_tb;

  logic clk_core = 1'b0;
  logic clk_sram = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_usb = 1'b0;
  logic button_n = 1'b0;
  logic pll_a_lock = 1'b0;
  logic pll_b_lock = 1'b0;
  logic usb_running = 1'b1;

  always #10000 clk_core = !clk_core;
  always #3333 clk_sram = !clk_sram;
  always #4000 clk_tx = !clk_tx;
  always #8333 if (usb_running) clk_usb = !clk_usb; else clk_usb = 1'b0;

  logic       request_core = 1'b0;
  logic       request_sram = 1'b0;
  logic       request_tx = 1'b0;
  logic [5:0] request_rx = '0;
  logic       clk_hk, hk_enable;
  logic       rst_core_n, rst_hk_n, rst_sram_n, rst_tx_n, rst_usb_n;
  logic [5:0] rx_arst_n;
  logic       pll_a_ready, pll_b_ready, usb_clock_up;

  clock_reset u_dut (.*);

  int errors;

  task automatic fail(input string text);
    $display("ERROR %0t %s", $time, text);
    errors++;
  endtask

  // one housekeeping cycle per request
  logic [8:0] pending = '0;

  always @(posedge clk_hk)
    if (hk_enable) begin
      {request_rx, request_tx, request_sram, request_core} <= pending;
      pending <= '0;
    end

  function automatic logic [10:0] resets();
    return {rx_arst_n, rst_usb_n, rst_tx_n, rst_sram_n, rst_hk_n, rst_core_n};
  endfunction

  // low time of each reset output
  realtime fall_time [11];
  realtime low_time [11];
  logic [10:0] previous;

  initial previous = '0;

  logic [10:0] current;

  assign current = {rx_arst_n, rst_usb_n, rst_tx_n, rst_sram_n, rst_hk_n, rst_core_n};

  always @(current) begin
    for (int i = 0; i < 11; i++) begin
      if (previous[i] && !current[i]) fall_time[i] = $realtime;
      if (!previous[i] && current[i]) low_time[i] = $realtime - fall_time[i];
    end
    previous = current;
  end

  task automatic expect_resets(input logic [10:0] expected, input string when);
    if (resets() !== expected)
      fail($sformatf("%s: resets %b, expected %b", when, resets(), expected));
  endtask

  task automatic request(input int index, input logic [10:0] affected, input string name);
    pending[index] = 1'b1;
    #(200ns);
    expect_resets(~affected, {name, " request"});
    #(3us);
    expect_resets('1, {name, " request over"});
    for (int i = 0; i < 11; i++)
      if (affected[i] && low_time[i] < 1.2us)
        fail($sformatf("%s request held output %0d low for %0t only", name, i, low_time[i]));
  endtask

  localparam logic [10:0] CORE = 11'b1, HK = 11'b10, SRAM = 11'b100, TX = 11'b1000, USB = 11'b10000;

  initial begin
    #(500ns);
    expect_resets(11'b0, "button held");
    button_n = 1'b1;
    #(1us);
    pll_a_lock = 1'b1;
    pll_b_lock = 1'b1;
    #(200ns);
    expect_resets({6'h3f, 1'b1, 4'b0}, "lock settling");
    #(5us);
    expect_resets('1, "after lock");

    request(0, CORE, "core");
    request(1, SRAM, "sram");
    request(2, TX, "tx");
    request(3 + 4, 11'b1 << (5 + 4), "rx 4");

    // usb clock loss
    usb_running = 1'b0;
    #(1.8us);
    expect_resets('1, "usb clock stopped for 1.8 us");
    #(0.5us);
    expect_resets(~USB, "usb clock stopped for 2.3 us");
    usb_running = 1'b1;
    #(1us);
    expect_resets('1, "usb clock back");

    // pll b loss
    pll_b_lock = 1'b0;
    #(1ns);
    expect_resets(~TX, "pll b unlocked");
    #(1us);
    pll_b_lock = 1'b1;
    #(1us);
    expect_resets(~TX, "pll b settling");
    #(3us);
    expect_resets('1, "pll b settled");

    // pll a loss
    pll_a_lock = 1'b0;
    #(1ns);
    expect_resets(~(CORE | HK | SRAM), "pll a unlocked");
    #(1us);
    pll_a_lock = 1'b1;
    #(1us);
    expect_resets(~(CORE | HK | SRAM), "pll a settling");
    #(5us);
    expect_resets('1, "pll a settled");

    // button
    button_n = 1'b0;
    #(1ns);
    expect_resets('0, "button");
    button_n = 1'b1;
    #(6us);
    expect_resets('1, "button released");

    $display("clock_reset_tb: %0d errors", errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
