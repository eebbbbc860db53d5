`timescale 1ps/1fs

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // reference periods of stable input before lock
  parameter LOCK_PERIODS = 16;

  // The model follows the reference frequency and keeps every output edge
  // in a fixed relation to the reference edge. The feedback input is not
  // used, and the feedback path must be CLKOP through CLKFB.
  localparam integer VCO_TICKS = CLKFB_DIV * CLKOP_DIV;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  reg [3:0] clocks;

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clocks;

  initial begin
    clocks = 4'b0000;
    LOCK = 1'b0;
    if (FEEDBK_PATH != "CLKOP" || DPHASE_SOURCE != "DISABLED" ||
        OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" ||
        OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD" ||
        VCO_TICKS % CLKOP_DIV != 0 ||
        CLKOS_ENABLE == "ENABLED" && VCO_TICKS % CLKOS_DIV != 0 ||
        CLKOS2_ENABLE == "ENABLED" && VCO_TICKS % CLKOS2_DIV != 0 ||
        CLKOS3_ENABLE == "ENABLED" && VCO_TICKS % CLKOS3_DIV != 0) begin
      $display("ERROR EHXPLLL %m: configuration is not modelled");
      $finish;
    end
  end

  // reference edges and lock
  real    last_edge;
  real    period;
  real    vco_period;
  integer reference_count;
  integer stable_count;

  event   reference_edge;

  initial begin
    last_edge = -1.0;
    period = 0.0;
    reference_count = 0;
    stable_count = 0;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      LOCK <= 1'b0;
      stable_count = 0;
      last_edge = -1.0;
      reference_count = 0;
    end else begin
      reference_count = reference_count + 1;
      if (reference_count == CLKI_DIV) begin
        reference_count = 0;
        if (last_edge >= 0.0) begin
          if (period > 0.0 && ($realtime - last_edge) > 0.99 * period && ($realtime - last_edge) < 1.01 * period) begin
            if (stable_count < LOCK_PERIODS)
              stable_count = stable_count + 1;
          end else begin
            stable_count = 0;
          end
          period = $realtime - last_edge;
        end
        last_edge = $realtime;
        LOCK <= stable_count == LOCK_PERIODS;
        if (stable_count == LOCK_PERIODS)
          -> reference_edge;
      end
    end

  // loss of reference
  always begin
    if (period > 0.0)
      #(period);
    else
      #(1000.0);
    if (last_edge >= 0.0 && period > 0.0 && $realtime - last_edge > 1.5 * period) begin
      LOCK <= 1'b0;
      stable_count = 0;
    end
  end

  // output edges for one reference period
  function real offset(input integer cphase, input integer fphase, input integer divider);
    real shift;
    real output_period;
    begin
      output_period = vco_period * divider;
      shift = vco_period * ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0);
      while (shift < 0.0)
        shift = shift + output_period;
      while (shift >= output_period)
        shift = shift - output_period;
      offset = shift;
    end
  endfunction

  // Each reference edge starts one process per output for the edges of the
  // coming reference period, so a period that ends late never drops an edge.
  task automatic run(input integer index, input real start, input real output_period, input integer cycles);
    integer cycle;
    begin
      // a zero delay is left out, because Verilator delays it by one unit
      if (start > 0.0)
        #(start);
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        clocks[index] = 1'b1;
        #(output_period / 2.0);
        clocks[index] = 1'b0;
        if (cycle < cycles - 1)
          #(output_period / 2.0);
      end
    end
  endtask

  always @(reference_edge) begin
    vco_period = period / VCO_TICKS;
    fork
      run(0, offset(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV), CLKOP_DIV * vco_period, VCO_TICKS / CLKOP_DIV);
    join_none
    if (CLKOS_ENABLE == "ENABLED")
      fork
        run(1, offset(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV), CLKOS_DIV * vco_period, VCO_TICKS / CLKOS_DIV);
      join_none
    if (CLKOS2_ENABLE == "ENABLED")
      fork
        run(2, offset(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV), CLKOS2_DIV * vco_period, VCO_TICKS / CLKOS2_DIV);
      join_none
    if (CLKOS3_ENABLE == "ENABLED")
      fork
        run(3, offset(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV), CLKOS3_DIV * vco_period, VCO_TICKS / CLKOS3_DIV);
      join_none
  end

endmodule
