`timescale 1ns/1ps

module cap_check #(
  parameter bit UNIT    = 1'b0,
  parameter int LATENCY = 5
) (
  input logic                clk_tx,
  input logic                rst_tx_n,
  input logic [5*28-1:0]     offered,
  input logic [5*16-1:0]     grant,
  input logic [4:0]          tx_enable
);
  import tb_pkg::error;

  // The top-level testbench compiles before the design's packages, so the
  // cap's request and grant fields are declared here again, as in port_pkg.
  localparam int CLIENT_PORTS = 5;

  typedef struct packed {
    logic        first_valid;
    logic        cont_valid;
    logic [1:0]  first_slot;
    logic [1:0]  cont_slot;
    logic [10:0] first_bytes;
    logic [10:0] cont_bytes;
  } cap_request_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic [1:0]  slot;
    logic [10:0] bytes;
    logic        negative;
  } cap_grant_t;

  localparam int WINDOW_CYCLES = 12_500;
  localparam int WINDOW_LIMIT  = 50_000 + 1_538;

  int     errors;
  int     starts;
  int     dropped;
  int     first_grants;
  int     cont_grants;
  int     worst_window;
  int     port_grants [CLIENT_PORTS];
  int     sent_bytes [CLIENT_PORTS];
  int     enable_cycles [CLIENT_PORTS];
  longint window_sum;
  int     window_bytes [WINDOW_CYCLES];
  longint cycle;

  task automatic report(input string check, input string message);
    errors++;
    if (UNIT)
      $display("ERROR [%s] %0t %s", check, $time, message);
    else if (errors <= 10)
      error("cap check", $sformatf("%s: %s", check, message));
  endtask

  // grants of the last LATENCY cycles, per port
  // Icarus cannot select a member of an array element, so elements are copied out whole
  logic [CLIENT_PORTS-1:0] granted_before [LATENCY];
  int                      bytes_before   [LATENCY][CLIENT_PORTS];
  cap_request_t            offered_before [CLIENT_PORTS];
  logic [CLIENT_PORTS-1:0] enable_before;
  bit                      running;

  initial begin
    errors = 0;
    starts = 0;
    dropped = 0;
    first_grants = 0;
    cont_grants = 0;
    worst_window = 0;
    window_sum = 0;
    cycle = 0;
    running = 1'b0;
    foreach (window_bytes[i])
      window_bytes[i] = 0;
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      port_grants[p] = 0;
      sent_bytes[p] = 0;
      enable_cycles[p] = 0;
    end
  end

  always @(posedge clk_tx) begin
    int started_bytes;
    int started_ports;
    int granted_ports;
    bit first_asked;
    cap_grant_t   one;
    cap_request_t asked;
    started_bytes = 0;
    started_ports = 0;
    granted_ports = 0;

    if (rst_tx_n !== 1'b1) begin
      running = 1'b0;
    end else if (!running) begin
      // from the first cycle out of reset, with nothing in flight
      running = 1'b1;
      for (int k = 0; k < LATENCY; k++)
        granted_before[k] = '0;
      for (int p = 0; p < CLIENT_PORTS; p++)
        offered_before[p] = offered[28*p +: 28];
      enable_before = tx_enable;
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        sent_bytes[p] = 0;
        enable_cycles[p] = 0;
      end
    end else begin
      // grants: one per cycle, each answering a request of the decision
      // cycle, and a continuation only when no first frame was asked for
      first_asked = 1'b0;
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        asked = offered_before[p];
        first_asked |= asked.first_valid;
      end
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        one   = grant[16*p +: 16];
        asked = offered_before[p];
        if (one.valid) begin
          granted_ports++;
          if (one.first ? !asked.first_valid : !asked.cont_valid)
            report("grant", $sformatf("port %0d granted without a request", p + 1));
          else if (one.slot != (one.first ? asked.first_slot : asked.cont_slot) ||
                   one.bytes != (one.first ? asked.first_bytes : asked.cont_bytes))
            report("echo", $sformatf("port %0d grant does not echo its request", p + 1));
          if (!one.first && first_asked)
            report("priority", $sformatf("continuation of port %0d granted while a first frame was asked for", p + 1));
          port_grants[p]++;
          if (one.first) first_grants++;
          else           cont_grants++;
        end
      end
      if (granted_ports > 1)
        report("one start", $sformatf("%0d grants in one cycle", granted_ports));

      // A start is the cycle in which a port's TX enable rises, exactly
      // LATENCY cycles after a grant of its own port.
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        if (tx_enable[p] && !enable_before[p]) begin
          started_ports++;
          if (!granted_before[LATENCY - 1][p]) begin
            report("latency", $sformatf("port %0d starts without a grant %0d cycles before", p + 1, LATENCY));
            sent_bytes[p] = 0;
          end else begin
            starts++;
            started_bytes += bytes_before[LATENCY - 1][p];
            sent_bytes[p] = bytes_before[LATENCY - 1][p];
          end
        end else if (granted_before[LATENCY - 1][p]) begin
          dropped++;
        end
      end

      // TX enable stays high for the preamble and the frame, 12 cycles fewer than the wire bytes charged
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        if (tx_enable[p])
          enable_cycles[p]++;
        if (enable_before[p] && !tx_enable[p]) begin
          if (sent_bytes[p] != 0 && enable_cycles[p] > sent_bytes[p] - 12)
            report("length", $sformatf("port %0d sends %0d cycles on a grant of %0d wire bytes", p + 1,
                                       enable_cycles[p], sent_bytes[p]));
          enable_cycles[p] = 0;
        end
      end
      if (started_ports > 1)
        report("one start", $sformatf("%0d ports start in one cycle", started_ports));

      for (int k = LATENCY - 1; k > 0; k--) begin
        granted_before[k] = granted_before[k - 1];
        for (int p = 0; p < CLIENT_PORTS; p++)
          bytes_before[k][p] = bytes_before[k - 1][p];
      end
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        one = grant[16*p +: 16];
        granted_before[0][p] = one.valid;
        bytes_before[0][p] = int'(one.bytes);
        offered_before[p] = offered[28*p +: 28];
      end
      enable_before = tx_enable;
    end

    // wire bytes started in the last 100 us, across resets as well
    window_sum -= window_bytes[cycle % WINDOW_CYCLES];
    window_bytes[cycle % WINDOW_CYCLES] = started_bytes;
    window_sum += started_bytes;
    if (window_sum > worst_window)
      worst_window = int'(window_sum);
    if (window_sum > WINDOW_LIMIT && started_bytes != 0)
      report("window", $sformatf("%0d wire bytes start in 100 us", window_sum));
    cycle++;
  end

  final
    $display("cap check: %0d starts at %0d cycles after their grants, %0d grants dropped, %0d first and %0d continuation grants, grants by port %0d %0d %0d %0d %0d, worst 100 us window %0d wire bytes, %0d errors",
             starts, LATENCY, dropped, first_grants, cont_grants, port_grants[0], port_grants[1], port_grants[2],
             port_grants[3], port_grants[4], worst_window, errors);

endmodule
