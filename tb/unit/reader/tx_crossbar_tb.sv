`timescale 1ns / 1ps

module tx_crossbar_tb;
  import retx_pkg::*;

  localparam int CYCLES = 20000;

  string  break_mode;
  longint seed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  cfg_t                                     cfg;
  logic [TX_SOURCES-1:0]                    txw_valid;
  logic [TX_SOURCES-1:0]                    txw_ready;
  logic [TX_SOURCES-1:0]                    txw_first;
  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0]  txw_port_select;
  logic [TX_SOURCES-1:0][PORT_W-1:0]        txw_port;
  logic [TX_SOURCES-1:0][SLOT_W-1:0]        txw_slot;
  logic [TX_SOURCES-1:0][SLOT_ADDR_W-1:0]   txw_addr;
  logic [TX_SOURCES-1:0][63:0]              txw_data;
  logic [CLIENT_PORTS-1:0]                  port_txw_valid;
  logic [CLIENT_PORTS-1:0][SLOT_W-1:0]      port_txw_slot;
  logic [CLIENT_PORTS-1:0][SLOT_ADDR_W-1:0] port_txw_addr;
  logic [CLIENT_PORTS-1:0][63:0]            port_txw_data;

  tx_crossbar dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .txw_valid       (txw_valid),
    .txw_ready       (txw_ready),
    .txw_first       (txw_first),
    .txw_port_select (txw_port_select),
    .txw_slot        (txw_slot),
    .txw_addr        (txw_addr),
    .txw_data        (txw_data),
    .port_txw_valid  (port_txw_valid),
    .port_txw_slot   (port_txw_slot),
    .port_txw_addr   (port_txw_addr),
    .port_txw_data   (port_txw_data)
  );

  for (genvar r = 0; r < TX_SOURCES; r++) begin : g_select
    assign txw_port_select[r] = CLIENT_PORTS'(1) << (txw_port[r] - PORT_W'(1));
  end

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  int errors = 0;

  // The sources leave the source MAC address zero and the crossbar puts in the
  // address of the port that it writes to, as it stands in the write cycle.
  function automatic logic [63:0] source_bytes(input int p, input logic [SLOT_ADDR_W-1:0] address);
    logic [PORTS-1:0][47:0] macs;
    logic [47:0]            mac;
    macs = cfg.port_mac;
    mac  = macs[(break_mode == "mac") ? (p + 2) % PORTS : p + 1];
    if (address == SLOT_ADDR_W'(0))
      return {48'h0, mac[47:32]};
    if (address == SLOT_ADDR_W'(1))
      return {mac[31:0], 32'h0};
    return '0;
  endfunction

  function automatic logic [63:0] source_data(input logic [SLOT_ADDR_W-1:0] address);
    logic [63:0] data;
    data = {random32(), random32()};
    if (address == SLOT_ADDR_W'(0))
      data[15:0] = '0;
    if (address == SLOT_ADDR_W'(1))
      data[63:32] = '0;
    return data;
  endfunction

  task automatic fail(input string check, input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %s: %s (time %0t)", check, text, $time);
  endtask

  // each source holds its request until granted, then moves on
  logic [CLIENT_PORTS-1:0]       expect_valid;
  logic [CLIENT_PORTS-1:0][73:0] expect_write;
  int                            waiting [TX_SOURCES];
  logic [TX_SOURCES-1:0]         passed [TX_SOURCES];
  logic [TX_SOURCES-1:0]         waiting_first;
  int                            writes = 0;
  int                            first_writes = 0;
  int                            first_conflicts = 0;
  int                            header_writes = 0;
  int                            writer_writes = 0;
  int                            worst_wait = 0;

  always @(posedge clk) begin
    logic [PORT_W-1:0]       port;
    logic [CLIENT_PORTS-1:0] granted_port;
    logic [TX_SOURCES-1:0]   requesting;

    // outputs of the previous cycle, none after a reset
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      logic [73:0] written;
      logic [73:0] expected;
      written  = expect_write[p];
      expected = written | 74'(source_bytes(p, written[71:64]));
      if (!rst_n)
        ;
      else if (port_txw_valid[p] != expect_valid[p])
        fail("port_valid", $sformatf("port %0d valid %0d, expected %0d", p + 1, port_txw_valid[p], expect_valid[p]));
      else if (expect_valid[p] && {port_txw_slot[p], port_txw_addr[p], port_txw_data[p]} != expected)
        fail("port_write", $sformatf("port %0d wrote %h, expected %h", p + 1,
                                     {port_txw_slot[p], port_txw_addr[p], port_txw_data[p]}, expected));
      if (rst_n && expect_valid[p] && written[71:65] == '0)
        header_writes++;
    end

    // grants of this cycle
    if (!rst_n && (txw_ready != '0) != (break_mode == "reset"))
      fail("reset_grant", "grant while in reset");
    granted_port = '0;
    expect_valid <= '0;
    for (int r = 0; r < TX_SOURCES; r++) begin
      port = txw_port[r];
      if (txw_ready[r] && (!txw_valid[r] || (break_mode == "grant" && r == 0)))
        fail("grant", $sformatf("source %0d granted without a request", r));
      if (txw_valid[r] && txw_ready[r]) begin
        if (port < 1 || port > CLIENT_PORTS)
          fail("grant", $sformatf("source %0d granted for port %0d", r, port));
        else if (granted_port[port - 1])
          fail("grant", $sformatf("two grants for port %0d", port));
        else begin
          granted_port[port - 1] = 1'b1;
          expect_valid[port - 1] <= 1'b1;
          expect_write[port - 1] <= {txw_slot[r], txw_addr[r], txw_data[r]};
          if (break_mode == "write" && writes == 100)
            expect_write[port - 1] <= {txw_slot[r], txw_addr[r], ~txw_data[r]};
        end
        writes++;
        if (r == READERS)
          writer_writes++;
      end
    end

    // a write of a first frame wins over every other write of its port
    for (int r = 0; r < TX_SOURCES; r++)
      if (rst_n && txw_valid[r] && txw_ready[r]) begin
        if (txw_first[r])
          first_writes++;
        for (int other = 0; other < TX_SOURCES; other++)
          if (other != r && txw_valid[other] && txw_port[other] == txw_port[r]
              && (txw_first[other] ^ (break_mode == "priority" && other == 1)) && !txw_first[r]) begin
            fail("priority", $sformatf("source %0d granted port %0d ahead of first-frame source %0d",
                                       r, txw_port[r], other));
          end
      end
    for (int r = 0; r < TX_SOURCES; r++)
      if (rst_n && txw_valid[r] && txw_first[r])
        for (int other = 0; other < TX_SOURCES; other++)
          if (other != r && txw_valid[other] && txw_port[other] == txw_port[r] && !txw_first[other])
            first_conflicts++;

    // a waiting source is passed over at most once by each other source of its class and port
    requesting = '0;
    for (int r = 0; r < TX_SOURCES; r++)
      if (rst_n && txw_valid[r] && !txw_ready[r] && (waiting[r] == 0 || waiting_first[r] == txw_first[r])) begin
        waiting[r]++;
        waiting_first[r] = txw_first[r];
        if (waiting[r] > worst_wait)
          worst_wait = waiting[r];
        for (int other = 0; other < TX_SOURCES; other++)
          if (txw_valid[other] && txw_ready[other] && txw_port[other] == txw_port[r]
              && txw_first[other] == txw_first[r]) begin
            if (passed[r][other] || (break_mode == "fair" && waiting[r] > 2))
              fail("fairness", $sformatf("source %0d passed twice by source %0d", r, other));
            passed[r][other] = 1'b1;
          end
      end else begin
        waiting[r] = (rst_n && txw_valid[r] && !txw_ready[r]) ? 1 : 0;
        waiting_first[r] = txw_first[r];
        passed[r] = '0;
      end
    if (break_mode == "valid" && writes > 100 && writes < 110)
      expect_valid[0] <= !granted_port[0];
  end

  // Requests of a reader go one in eight to a header word that holds source
  // address bytes. The header writer, the last source, writes words 0 to 7.
  always @(posedge clk)
    for (int r = 0; r < TX_SOURCES; r++)
      if (!txw_valid[r] || txw_ready[r]) begin
        logic [SLOT_ADDR_W-1:0] address;
        if (r == READERS)
          address = SLOT_ADDR_W'(random32() % 8);
        else
          address = (random32() % 8 == 0) ? SLOT_ADDR_W'(random32() % 2) : SLOT_ADDR_W'(random32());
        txw_valid[r] <= rst_n && (random32() % 4 != 0) && !(break_mode == "silent" && r == READERS);
        txw_port[r]  <= PORT_W'(1 + random32() % ((r < 4) ? 2 : 5));
        txw_first[r] <= random32() % 4 == 0;
        txw_slot[r]  <= SLOT_W'(random32());
        txw_addr[r]  <= address;
        txw_data[r]  <= source_data(address);
      end else if (txw_first[r] && random32() % 16 == 0) begin
        // a first frame that outgrows its budget drops to ordinary priority
        txw_first[r] <= 1'b0;
      end

  // port addresses change now and then, as register writes do
  always @(negedge clk)
    if (random32() % 512 == 0) begin
      logic [PORTS-1:0][47:0] macs;
      for (int p = 0; p < PORTS; p++)
        macs[p] = {random32(), random32()};
      cfg.port_mac <= macs;
    end

  logic [PORTS-1:0][47:0] macs;

  initial begin
    if (!$value$plusargs("break=%s", break_mode))
      break_mode = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    seed = seed * 64'd2654435761 + 64'd12345;
    cfg          = '0;
    for (int p = 0; p < PORTS; p++)
      macs[p] = {random32(), random32()};
    cfg.port_mac = macs;
    txw_valid    = '0;
    txw_port     = '0;
    txw_first    = '0;
    waiting_first = '0;
    txw_slot     = '0;
    txw_addr     = '0;
    txw_data     = '0;
    expect_valid = '0;
    expect_write = '0;
    for (int r = 0; r < TX_SOURCES; r++) begin
      waiting[r] = 0;
      passed[r]  = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES / 2) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES / 2) @(negedge clk);
    $display("%0d writes, %0d of first frames, %0d to header words 0 and 1, %0d by the header writer, %0d cycles of a first frame meeting another, longest wait %0d cycles, %0d errors",
             writes, first_writes, header_writes, writer_writes, first_conflicts, worst_wait, errors);
    if (writes < CYCLES)
      fail("traffic", "too few writes");
    if (header_writes < 1000)
      fail("coverage", "too few writes to header words 0 and 1");
    if (writer_writes < 1000)
      fail("coverage", "too few writes by the header writer");
    if (first_conflicts < 1000)
      fail("coverage", "too few first-frame writes meeting other writes");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

endmodule
