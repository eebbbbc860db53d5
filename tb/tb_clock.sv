`timescale 1ns/1ps

module tb_clock #(
  parameter real PERIOD_NS = 20.0,
  parameter real OFFSET_NS = 1.0
) (
  output logic clock
);
  import tb_pkg::*;

  // edges on an absolute schedule, so rounding to the time precision never accumulates
  initial begin
    real edge_time;
    clock = 1'b0;
    wait (ready);
    edge_time = $realtime + OFFSET_NS;
    forever begin
      #(edge_time - $realtime);
      clock = ~clock;
      edge_time = edge_time + PERIOD_NS / 2.0 / (1.0 + 1.0e-6 * osc_ppm);
    end
  end

endmodule
