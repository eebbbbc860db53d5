// files: lib/fpga/sim/EHXPLLL.v
// simulators: icarus verilator
`timescale 1ps/1fs

module pll_model_tb;

  logic osc = 1'b0;
  logic run = 1'b1;
  real  osc_half_ps = 20000.0;

  always begin
    #(osc_half_ps);
    if (run)
      osc = !osc;
  end

  logic clk_core, clk_sram, clk_sram_shifted, lock_a;
  logic clk_tx, clk_tx90, lock_b;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(0)
  ) u_pll_a (
    .CLKI(osc), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sram), .CLKOS2(clk_sram_shifted), .CLKOS3(),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
  ) u_pll_b (
    .CLKI(osc), .CLKFB(clk_tx), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx), .CLKOS(clk_tx90), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge times
  real core_rise, sram_rise, tx_rise;
  real core_period, sram_period, tx_period;
  int  core_edges;
  int  errors;

  always @(posedge clk_core) begin
    if (core_rise > 0) core_period = $realtime - core_rise;
    core_rise = $realtime;
    core_edges++;
  end
  always @(posedge clk_sram) begin
    if (sram_rise > 0) sram_period = $realtime - sram_rise;
    sram_rise = $realtime;
  end
  always @(posedge clk_tx) begin
    if (tx_rise > 0) tx_period = $realtime - tx_rise;
    tx_rise = $realtime;
  end

  task automatic expect_near(input string name, input real value, input real target);
    if (value < target - 1.0 || value > target + 1.0) begin
      $display("ERROR %s is %0.3f ps, expected %0.3f ps", name, value, target);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("osc_half=%f", osc_half_ps));
    #(2us);
    if (!lock_a || !lock_b) begin
      $display("ERROR no lock");
      errors++;
    end
    expect_near("core period", core_period, osc_half_ps * 2.0 / 2.0);
    expect_near("sram period", sram_period, osc_half_ps * 2.0 / 6.0);
    expect_near("tx period", tx_period, osc_half_ps * 2.0 / 5.0);
    @(posedge clk_sram_shifted);
    expect_near("sram copy shift", $realtime - sram_rise, sram_period / 4.0);
    @(posedge clk_tx90);
    expect_near("tx copy shift", $realtime - tx_rise, tx_period / 4.0);

    // reference loss drops lock and stops the outputs
    run = 1'b0;
    #(1us);
    if (lock_a || lock_b) begin
      $display("ERROR lock held without a reference");
      errors++;
    end
    core_edges = 0;
    #(1us);
    if (core_edges != 0) begin
      $display("ERROR outputs run without a reference");
      errors++;
    end
    run = 1'b1;
    #(2us);
    if (!lock_a || !lock_b) begin
      $display("ERROR no lock after the reference returned");
      errors++;
    end
    $display("pll_model_tb: core %0.1f ps, sram %0.1f ps, tx %0.1f ps, %0d errors", core_period, sram_period, tx_period, errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
