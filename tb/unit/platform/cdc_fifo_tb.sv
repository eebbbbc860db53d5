`timescale 1ps/1ps

module cdc_fifo_tb;

  parameter bit RAM = 1'b0;
  parameter int DEPTH_LOG2 = 3;

  localparam int WIDTH = 32;

  logic             wclk = 1'b0;
  logic             rclk = 1'b0;
  logic             wrst_n = 1'b0;
  logic             rrst_n = 1'b0;
  logic             w_valid;
  logic             w_ready;
  logic [WIDTH-1:0] w_data;
  logic             r_valid;
  logic             r_ready;
  logic [WIDTH-1:0] r_data;
  logic             w_up;
  logic             r_up;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .RAM(RAM)) u_dut (.*);

  // unrelated clocks
  int wclk_half_ps = 3650;
  int rclk_half_ps = 6550;

  initial begin
    void'($value$plusargs("whalf=%d", wclk_half_ps));
    void'($value$plusargs("rhalf=%d", rclk_half_ps));
    forever #(wclk_half_ps) wclk = !wclk;
  end

  initial begin
    #1733;
    forever #(rclk_half_ps) rclk = !rclk;
  end

  // writer
  // Each word carries the writer's epoch and its position in the epoch. The
  // epoch advances whenever the writer sees the FIFO out of service.
  int  write_percent = 70;
  int  read_percent  = 60;
  bit  writing = 1'b1;
  logic [7:0]  write_epoch = '0;
  logic [23:0] write_seq = '0;
  bit          write_down = 1'b1;
  int unsigned words_written;

  assign w_data = {write_epoch, write_seq};

  always @(posedge wclk) begin
    if (!w_up) begin
      if (!write_down)
        write_epoch <= write_epoch + 1'b1;
      write_down <= 1'b1;
      write_seq <= '0;
    end else begin
      write_down <= 1'b0;
      if (w_valid && w_ready) begin
        write_seq <= write_seq + 1'b1;
        words_written++;
      end
    end
    w_valid <= writing && ($urandom_range(99) < write_percent);
  end

  initial w_valid = 1'b0;

  // reader
  int unsigned errors;
  int unsigned words_read;
  bit          read_fresh = 1'b1;
  logic [7:0]  last_epoch = 8'hff;
  logic [23:0] last_seq;
  logic [WIDTH-1:0] held_data;
  bit          held = 1'b0;

  initial r_ready = 1'b0;

  task automatic fail(input string text);
    $display("ERROR %0t %s", $time, text);
    errors++;
  endtask

  always @(posedge rclk) begin
    if (!r_up) begin
      read_fresh = 1'b1;
      held = 1'b0;
    end else begin
      if (held && !(r_valid && r_data == held_data))
        fail($sformatf("output changed while stalled: %h to %h", held_data, r_data));
      held = 1'b0;
      if (r_valid && r_ready) begin
        words_read++;
        if (read_fresh) begin
          if (r_data[23:0] != 0 || r_data[31:24] == last_epoch)
            fail($sformatf("stale or out-of-order word %h after reset (last epoch %h)", r_data, last_epoch));
        end else if (r_data[31:24] != last_epoch || r_data[23:0] != last_seq + 1'b1) begin
          fail($sformatf("word %h follows %h_%h", r_data, last_epoch, last_seq));
        end
        last_epoch = r_data[31:24];
        last_seq = r_data[23:0];
        read_fresh = 1'b0;
      end else if (r_valid) begin
        held = 1'b1;
        held_data = r_data;
      end
    end
    r_ready <= $urandom_range(99) < read_percent;
  end

  // no transfer while either side is in reset
  always @(posedge wclk)
    if ((!wrst_n || !rrst_n) && (w_ready || w_up))
      fail("write side in service during a reset");

  always @(posedge rclk)
    if ((!wrst_n || !rrst_n) && (r_valid || r_up))
      fail("read side in service during a reset");

  // scenario
  task automatic run_for(input int ns);
    #(ns * 1000);
  endtask

  initial begin
    run_for(50);
    wrst_n = 1'b1;
    run_for(37);
    rrst_n = 1'b1;
    run_for(3000);

    // write side reset alone
    #1311 wrst_n = 1'b0;
    run_for(20);
    wrst_n = 1'b1;
    run_for(3000);

    // read side reset alone, short
    #877 rrst_n = 1'b0;
    #2100 rrst_n = 1'b1;
    run_for(3000);

    // read side held while the write side is busy
    read_percent = 100;
    write_percent = 100;
    #523 rrst_n = 1'b0;
    run_for(400);
    rrst_n = 1'b1;
    run_for(2000);

    // write side reset with the reader stalled and the FIFO full
    read_percent = 0;
    run_for(500);
    #219 wrst_n = 1'b0;
    run_for(40);
    wrst_n = 1'b1;
    read_percent = 100;
    run_for(3000);

    // overlapping resets
    read_percent = 60;
    write_percent = 70;
    #413 wrst_n = 1'b0;
    run_for(30);
    rrst_n = 1'b0;
    run_for(30);
    wrst_n = 1'b1;
    run_for(30);
    rrst_n = 1'b1;
    run_for(3000);

    // drain
    writing = 1'b0;
    read_percent = 100;
    run_for(1000);
    if (r_valid)
      fail("words left in the FIFO");
    if (last_epoch != write_epoch || last_seq + 1'b1 != write_seq)
      fail($sformatf("last word read %h_%h, last written %h_%h", last_epoch, last_seq, write_epoch, write_seq - 1'b1));
    if (words_read < 200)
      fail($sformatf("only %0d words read", words_read));
    $display("cdc_fifo_tb RAM=%0d whalf=%0d rhalf=%0d: %0d written, %0d read, %0d errors",
             RAM, wclk_half_ps, rclk_half_ps, words_written, words_read, errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR time-out");
    $finish;
  end

endmodule
