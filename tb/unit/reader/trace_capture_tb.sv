`timescale 1ns / 1ps

module trace_capture_tb;

  localparam int ENTRIES = 4096;

  string  break_mode;
  int     divided;
  longint seed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_hk_n = 1'b0;
  always #5 clk = !clk;

  // housekeeping clock, either a phase enable on clk or a divided clock
  logic clk_divided = 1'b0;
  logic phase = 1'b0;
  logic clk_hk;
  logic hk_enable;

  always @(posedge clk) begin
    clk_divided <= !clk_divided;
    phase       <= !phase;
  end

  assign clk_hk    = divided ? clk_divided : clk;
  assign hk_enable = divided ? 1'b1 : phase;

  logic         trace_valid = 1'b0;
  logic [107:0] trace_data = '0;
  logic         reg_write = 1'b0;
  logic [6:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  trace_capture dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .clk_hk      (clk_hk),
    .hk_enable   (hk_enable),
    .rst_hk_n    (rst_hk_n),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  int errors = 0;

  task automatic fail(input string check, input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %s: %s (time %0t)", check, text, $time);
  endtask

  // entry n of the stream
  function automatic logic [107:0] pattern(input int n);
    logic [31:0] count;
    count = 32'(n);
    return {12'hA5A ^ count[11:0], ~count, count * 32'd2654435761, count};
  endfunction

  // stream source, entry number counts valid cycles only
  logic stream_on = 1'b0;
  int   stream_count = 0;

  always @(posedge clk) begin
    if (stream_on && random32() % 4 != 0) begin
      trace_valid  <= 1'b1;
      trace_data   <= pattern(stream_count);
      stream_count <= stream_count + 1;
    end else begin
      trace_valid <= 1'b0;
      trace_data  <= 108'(random32());
    end
  end

  // register access, held across one enabled housekeeping edge
  task automatic hk_cycle();
    do @(negedge clk_hk); while (!hk_enable);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    hk_cycle();
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    hk_cycle();
    reg_write = 1'b0;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    hk_cycle();
    reg_addr = address;
    #1;
    data = reg_rdata;
  endtask

  task automatic set_trigger(input int n, input logic never);
    logic [107:0] value;
    logic [107:0] mask;
    value = pattern(n);
    mask  = {76'd0, 32'hFFFF_FFFF};
    if (never)
      value[31:0] = 32'hFFFF_FFFF;
    write_register(7'h10, value[31:0]);
    write_register(7'h14, value[63:32]);
    write_register(7'h18, value[95:64]);
    write_register(7'h1C, 32'(value[107:96]));
    write_register(7'h20, mask[31:0]);
    write_register(7'h24, mask[63:32]);
    write_register(7'h28, mask[95:64]);
    write_register(7'h2C, 32'(mask[107:96]));
  endtask

  int expected_trigger_entry;

  // read every entry and check that they are consecutive from first_entry
  task automatic check_buffer(input string name, input int expect_entries, input int expect_trigger,
                              input logic expect_triggered);
    logic [31:0]  status;
    logic [31:0]  word;
    logic [107:0] entry;
    int           entries;
    int           first_entry;
    read_register(7'h04, status);
    if (status[2:0] != {1'b1, expect_triggered ^ (break_mode == "status"), 1'b0})
      fail("status", $sformatf("%s status %h", name, status));
    entries = int'(status[28:16]);
    if (break_mode == "count")
      expect_entries++;
    if (expect_entries >= 0 && entries != expect_entries)
      fail("entries", $sformatf("%s holds %0d entries, expected %0d", name, entries, expect_entries));
    read_register(7'h0C, word);
    if (expect_trigger >= 0 && int'(word) != expect_trigger)
      fail("trigger_index", $sformatf("%s trigger index %0d, expected %0d", name, word, expect_trigger));
    first_entry = -1;
    for (int i = 0; i < entries; i++) begin
      write_register(7'h30, 32'(i));
      hk_cycle();
      for (int w = 0; w < 4; w++) begin
        read_register(7'(8'h40 + 4 * w), word);
        if (w < 3)
          entry[32 * w +: 32] = word;
        else
          entry[107:96] = word[11:0];
      end
      if (i == 0)
        first_entry = int'(entry[31:0]);
      if (break_mode == "data" && i == 7)
        entry[40] = !entry[40];
      if (entry != pattern(first_entry + i)) begin
        fail("entry", $sformatf("%s entry %0d is %h, expected %h", name, i, entry, pattern(first_entry + i)));
        break;
      end
    end
    if (expect_triggered && expected_trigger_entry >= 0) begin
      if (break_mode == "trigger")
        expected_trigger_entry++;
      write_register(7'h30, 32'(expect_trigger));
      hk_cycle();
      read_register(7'h40, word);
      if (word != 32'(expected_trigger_entry))
        fail("trigger_entry", $sformatf("%s trigger entry %0d, expected %0d", name, word, expected_trigger_entry));
    end
    $display("%s: %0d entries from %0d, trigger index %0d", name, entries, first_entry, expect_trigger);
  endtask

  task automatic capture(input string name, input int pre, input int trigger_at, input int expect_entries,
                         input int expect_trigger);
    logic [31:0] status;
    int          waited;
    stream_on = 1'b0;
    repeat (4) @(negedge clk);
    stream_count = 0;
    write_register(7'h08, 32'(pre));
    set_trigger(trigger_at, 1'b0);
    expected_trigger_entry = trigger_at;
    write_register(7'h00, 32'h1);
    repeat (4) @(negedge clk);
    stream_on = (break_mode != "stream");
    waited = 0;
    do begin
      read_register(7'h04, status);
      waited++;
    end while (!status[2] && waited < 20000);
    stream_on = 1'b0;
    if (!status[2])
      fail("finish", $sformatf("%s never finished", name));
    check_buffer(name, expect_entries, expect_trigger, 1'b1);
  endtask

  logic [31:0] status;

  initial begin
    if (!$value$plusargs("break=%s", break_mode))
      break_mode = "none";
    if (!$value$plusargs("divided=%d", divided))
      divided = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    seed = seed * 64'd2654435761 + 64'd12345;
    repeat (4) @(negedge clk);
    rst_n    = 1'b1;
    rst_hk_n = 1'b1;
    repeat (4) @(negedge clk);

    // trigger after more entries than kept before it
    capture("pre 100", 100, 5000, ENTRIES, 100);
    // trigger before the pre-trigger count is reached
    capture("pre 1000 early", 1000, 300, 300 + 1 + 4095 - 1000, 300);
    capture("pre 0", 0, 20, ENTRIES, 0);
    capture("pre 4095", 4095, 6000, ENTRIES, 4095);
    capture("trigger on first", 2000, 0, 1 + 4095 - 2000, 0);

    // manual trigger, then a stop before any trigger
    stream_on = 1'b0;
    repeat (4) @(negedge clk);
    stream_count = 0;
    write_register(7'h08, 32'd50);
    set_trigger(0, 1'b1);
    expected_trigger_entry = -1;
    write_register(7'h00, 32'h1);
    stream_on = 1'b1;
    repeat (400) @(negedge clk);
    write_register(7'h00, 32'h4);
    repeat (ENTRIES * 2) @(negedge clk);
    stream_on = 1'b0;
    read_register(7'h04, status);
    if (!status[2])
      fail("finish", "manual trigger never finished");
    check_buffer("manual", 50 + 1 + 4095 - 50, 50, 1'b1);

    stream_on = 1'b0;
    repeat (4) @(negedge clk);
    stream_count = 0;
    set_trigger(0, 1'b1);
    write_register(7'h00, 32'h1);
    stream_on = 1'b1;
    repeat (300) @(negedge clk);
    stream_on = 1'b0;
    repeat (4) @(negedge clk);
    write_register(7'h00, 32'h2);
    check_buffer("stop", stream_count, -1, 1'b0);

    // core reset alone in a running capture, with the arm toggle left set
    // after an odd number of arm requests
    write_register(7'h00, 32'h1);
    write_register(7'h00, 32'h1);
    stream_on = 1'b1;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    read_register(7'h04, status);
    if ((status[2:0] != 3'b000) != (break_mode == "reset"))
      fail("reset_state", $sformatf("status %h after a core reset", status));
    capture("after reset", 300, 2000, ENTRIES, 300);

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

endmodule
