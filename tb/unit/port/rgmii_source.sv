`timescale 1ns / 1ps

// Drives one RGMII receive interface. Each symbol is {er, dv, byte}. The
// clock drifts linearly from ppm_start to ppm_end over span_ns, and edges are
// placed on an absolute schedule so that the drift accumulates.
module rgmii_source #(
  parameter real PPM_START = 0.0,
  parameter real PPM_END   = 0.0,
  parameter real SPAN_NS   = 1.0e6,
  parameter real PHASE_NS  = 0.0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  int  symbols[$];
  bit  stopped;
  int  sent;
  real edge_time;

  function automatic real period_now();
    real ppm;
    ppm = PPM_START + (PPM_END - PPM_START) * $realtime / SPAN_NS;
    return 8.0 * (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  initial begin
    int symbol;
    rxc       = 1'b0;
    rxd       = 4'd0;
    rx_ctl    = 1'b0;
    stopped   = 1'b0;
    sent      = 0;
    edge_time = PHASE_NS;
    forever begin
      if (stopped) begin
        rxc    = 1'b0;
        rxd    = 4'd0;
        rx_ctl = 1'b0;
        #8;
        edge_time = $realtime;
      end else begin
        real period;
        symbol = symbols.size() != 0 ? symbols.pop_front() : 0;
        period = period_now();

        // data changes a quarter period ahead of each edge
        rxd    = symbol[3:0];
        rx_ctl = symbol[8];
        edge_time = edge_time + period / 4.0;
        wait_until(edge_time);
        rxc = 1'b1;
        edge_time = edge_time + period / 4.0;
        wait_until(edge_time);
        rxd    = symbol[7:4];
        rx_ctl = symbol[8] ^ symbol[9];
        edge_time = edge_time + period / 4.0;
        wait_until(edge_time);
        rxc = 1'b0;
        edge_time = edge_time + period / 4.0;
        wait_until(edge_time);
        sent++;
      end
    end
  end

endmodule
