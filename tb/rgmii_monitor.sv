`timescale 1ns/1ps

module rgmii_monitor #(
  parameter int  PORT = 0,
  parameter real SETUP_NS = 1.0,
  parameter real HOLD_NS = 1.0
) (
  input logic       txc,
  input logic [3:0] txd,
  input logic       tx_ctl
);
  import tb_pkg::*;

  string  source;
  logic [7:0] bytes [0:16383];
  int     count;
  bit     in_frame;
  bit     frame_fault;
  bit     frame_unknown;
  real    start_time;
  real    last_fall;
  real    last_rise;
  real    previous_rise;
  real    last_edge;
  real    last_change;
  longint idle_bytes;
  longint frames;
  logic [3:0] low_nibble;
  logic   valid;
  int     reported [0:7];

  // error kinds, each printed a limited number of times
  localparam int PREAMBLE = 0, FCS = 1, FAULT = 2, GAP = 3, TIMING = 4, UNKNOWN = 5, PERIOD = 6, LENGTH = 7;

  task automatic report(input int kind, input string message);
    reported[kind]++;
    if (reported[kind] <= PRINT_LIMIT) error(source, message);
    else errors++;
  endtask

  // setup and hold of data around both TXC edges
  always begin
    @(txd or tx_ctl);
    last_change = $realtime;
    if (checking() && $realtime - last_edge < HOLD_NS)
      report(TIMING, $sformatf("TXD/TX_CTL changed %.3f ns after a TXC edge (hold %.1f ns)",
                               $realtime - last_edge, HOLD_NS));
  end

  task automatic check_setup();
    if (checking() && $realtime - last_change < SETUP_NS)
      report(TIMING, $sformatf("TXD/TX_CTL changed %.3f ns before a TXC edge (setup %.1f ns)",
                               $realtime - last_change, SETUP_NS));
    last_edge = $realtime;
  endtask

  always @(posedge txc) begin
    check_setup();
    previous_rise = last_rise;
    last_rise = $realtime;
    low_nibble = txd;
    valid = (tx_ctl === 1'b1);
    if (in_frame && valid && (last_rise - previous_rise < 7.9 || last_rise - previous_rise > 8.1))
      report(PERIOD, $sformatf("TXC period %.3f ns inside a frame", last_rise - previous_rise));
    if (valid && ($isunknown(txd) || $isunknown(tx_ctl))) frame_unknown = 1;
  end

  always @(negedge txc) begin
    check_setup();
    if ((tx_ctl === 1'b1) != valid) begin
      if (valid) frame_fault = 1;
      else if (checking()) report(FAULT, "TX_ER asserted outside a frame");
    end
    if (valid && $isunknown(txd)) frame_unknown = 1;
    if (valid) begin
      if (!in_frame) begin
        in_frame = 1;
        start_time = last_rise;
        count = 0;
        if (frames > 0 && idle_bytes < 12 && !near_reset(tx_reset_from, $realtime, $realtime))
          report(GAP, $sformatf("inter-frame gap of %0d byte times", idle_bytes));
      end
      if (count < 16384) bytes[count] = {txd, low_nibble};
      count++;
      last_fall = $realtime;
      idle_bytes = 0;
    end else begin
      idle_bytes++;
      if (in_frame) finish_frame();
    end
  end

  task automatic check_fcs(input int first);
    logic [31:0] crc;
    if (count - first < 5) begin
      report(FCS, $sformatf("frame at %0d ns is too short for an FCS", longint'(start_time)));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = first; i < count - 4; i++) crc = crc32_byte(crc, bytes[i]);
    crc = ~crc;
    if ({bytes[count-1], bytes[count-2], bytes[count-3], bytes[count-4]} !== crc)
      report(FCS, $sformatf("frame at %0d ns has a bad FCS", longint'(start_time)));
  endtask

  task automatic finish_frame();
    int first;
    bit exempt;
    in_frame = 0;

    // TX_CTL high before the board reset ends is the pins' power-up state under random initial values
    if (start_time < real'(reset_ns)) begin
      frame_fault = 0;
      frame_unknown = 0;
      return;
    end

    frames++;
    exempt = near_reset(tx_reset_from, start_time, last_fall);
    if (count > 16384) begin
      report(LENGTH, $sformatf("frame at %0d ns is %0d bytes long", longint'(start_time), count));
      count = 16384;
    end

    // bytes after the SFD, or the whole frame when there is none
    first = 8;
    for (int i = 0; i < 8; i++)
      if (i >= count || bytes[i] !== (i == 7 ? 8'hD5 : 8'h55)) first = 0;
    if (first == 0) begin
      for (int i = 0; i < count; i++)
        if (bytes[i] == 8'hD5) begin
          first = i + 1;
          break;
        end
      if (!exempt && first == 0) report(PREAMBLE, $sformatf("frame at %0d ns has no SFD", longint'(start_time)));
      else if (!exempt) report(PREAMBLE, $sformatf("frame at %0d ns has a bad preamble (%0d bytes before the SFD)",
                                      longint'(start_time), first - 1));
    end

    if (frame_fault) report(FAULT, $sformatf("TX_ER asserted in the frame at %0d ns", longint'(start_time)));
    if (frame_unknown) report(UNKNOWN, $sformatf("unknown TXD or TX_CTL in the frame at %0d ns", longint'(start_time)));
    if (!exempt) check_fcs(first);
    write_line(first);
    frame_fault = 0;
    frame_unknown = 0;
  endtask

  task automatic write_line(input int first);
    $fwrite(tx_log, "F %0d %0d %0d %0d", PORT, longint'(start_time), longint'(last_fall), count - first);
    for (int i = first; i < count; i++) $fwrite(tx_log, " %02x", bytes[i]);
    $fwrite(tx_log, "\n");
  endtask

  initial begin
    source = $sformatf("port%0d tx", PORT);
    last_edge = -100.0;
    last_change = -100.0;
    idle_bytes = 12;
  end

endmodule
