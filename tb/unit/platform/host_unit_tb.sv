// files: rtl/retx_pkg.sv lib/asic/reset_sync.sv lib/asic/cdc_sync.sv lib/asic/clock_div2.sv lib/asic/clock_gate.sv lib/asic/sram_2p.sv rtl/common/cdc_fifo.sv rtl/common/clock_reset.sv rtl/host/usb_bridge.sv rtl/host/reg_bank.sv rtl/host/mdio_master.sv rtl/host/counter_bank.sv rtl/host/host_unit.sv
// forms: asic fpga
`timescale 1ps/1ps

module host_unit_tb;
  import retx_pkg::*;

  localparam int COUNTERS = 12;

  logic clk_core = 1'b0;
  logic clk_sram = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_usb = 1'b0;
  logic usb_running = 1'b1;
  logic button_n = 1'b1;

  always #10000 clk_core = !clk_core;
  always #3333 clk_sram = !clk_sram;
  always #4000 clk_tx = !clk_tx;
  always #8330 if (usb_running) clk_usb = !clk_usb; else clk_usb = 1'b0;

  initial begin
    #1000 button_n = 1'b0;
    #400000 button_n = 1'b1;
  end

  // clocks and resets
  logic       request_core, request_sram, request_tx;
  logic [5:0] request_rx;
  logic       clk_hk, hk_enable;
  logic       rst_core_n, rst_hk_n, rst_sram_n, rst_tx_n, rst_usb_n;
  logic [5:0] rx_arst_n;
  logic       pll_a_ready, pll_b_ready, usb_clock_up;

  clock_reset u_clock_reset (
    .clk_core, .clk_sram, .clk_tx, .clk_usb, .button_n,
    .pll_a_lock (1'b1), .pll_b_lock (1'b1),
    .request_core, .request_sram, .request_tx, .request_rx,
    .clk_hk, .hk_enable, .rst_core_n, .rst_hk_n, .rst_sram_n, .rst_tx_n, .rst_usb_n, .rx_arst_n,
    .pll_a_ready, .pll_b_ready, .usb_clock_up
  );

  // design
  logic [7:0]  usb_d_in, usb_d_out;
  logic        usb_d_oe_n, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [1:0]  mdc, mdio_out, mdio_oe, mdio_in;
  logic [5:0]  phy_reset_n;
  logic [4:0]  led;
  cfg_t        cfg;
  logic        prov_valid, prov_ready, prov_enable, prov_done;
  logic [9:0]  prov_session;
  logic [2:0]  prov_port, prov_result;
  logic [10:0] prov_size_limit;
  logic [15:0] prov_rate;
  logic [19:0] prov_depth;
  logic [COUNTERS-1:0][COUNTER_STEP_W-1:0] counter_steps;
  logic        trace_write;
  logic [6:0]  trace_addr;
  logic [31:0] trace_wdata;
  logic [31:0] trace_rdata;

  assign trace_rdata = {25'h0a5a5a5, trace_addr};

  host_unit #(.COUNTERS(COUNTERS)) u_dut (
    .clk_core, .rst_core_n, .clk_hk, .hk_enable, .rst_hk_n, .clk_usb, .rst_usb_n,
    .usb_d_in, .usb_d_out, .usb_d_oe_n, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n, .led, .cfg,
    .prov_valid, .prov_ready, .prov_session, .prov_port, .prov_enable, .prov_size_limit, .prov_rate,
    .prov_depth, .prov_done, .prov_result,
    .request_core, .request_sram, .request_tx, .request_rx,
    .port_up (6'b100101), .tx_up (1'b1), .sram_up (1'b0), .pll_a_ready, .pll_b_ready,
    .counter_steps, .trace_write, .trace_addr, .trace_wdata, .trace_rdata
  );

  int errors;

  task automatic fail(input string text);
    $display("ERROR %0t %s", $time, text);
    errors++;
  endtask

  // counter steps: counter i steps for 10 (i + 1) cycles after each core reset, counter 6 by 37 at a time
  logic [15:0] core_count;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_count <= '0;
    else if (core_count != 16'hffff) core_count <= core_count + 1'b1;

  function automatic int counter_step(input int index);
    return index == 6 ? 37 : 1;
  endfunction

  function automatic logic [31:0] counter_total(input int index);
    return 32'(counter_step(index) * 10 * (index + 1));
  endfunction

  always_comb
    for (int i = 0; i < COUNTERS; i++)
      counter_steps[i] = int'(core_count) < 10 * (i + 1) ? COUNTER_STEP_W'(counter_step(i)) : '0;

  // session engine stand-in: accepts an offer after 60 cycles, answers a cycle later
  int provisions;
  logic [9:0] last_session;
  int offer_age;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      prov_ready <= 1'b0;
      prov_done <= 1'b0;
      prov_result <= '0;
      offer_age <= 0;
    end else begin
      prov_done <= 1'b0;
      offer_age <= prov_valid && !prov_ready ? offer_age + 1 : 0;
      prov_ready <= prov_valid && !prov_ready && offer_age >= 60;
      if (prov_valid && prov_ready) begin
        provisions++;
        last_session <= prov_session;
        prov_done <= 1'b1;
        prov_result <= prov_port == 3'd0 ? 3'd1 : 3'd0;
      end
      if (prov_done && prov_valid)
        fail("offer held after acceptance");
    end

  // bridge chip model
  // A byte moves at a rising CLKOUT edge when the strobe and the flag were
  // low before it. Flags and read data change 7 ns after the edge.
  logic [7:0] to_design [$];
  logic [7:0] from_design [$];
  logic       oe_previous_n = 1'b1;
  int         stall_percent = 20;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  logic [7:0] bridge_byte;

  assign usb_d_in = !usb_oe_n ? bridge_byte : (!usb_d_oe_n ? usb_d_out : 8'hzz);

  always @(posedge clk_usb) begin
    if (!usb_rd_n && !usb_rxf_n) begin
      if (oe_previous_n) fail("RD# without OE# at the edge before");
      void'(to_design.pop_front());
    end
    if (!usb_wr_n && !usb_txe_n) begin
      if ($isunknown(usb_d_out) || usb_d_oe_n) fail("write strobe without data");
      from_design.push_back(usb_d_out);
    end
    if (!usb_wr_n && !usb_oe_n) fail("WR# low while OE# low");
    if (!usb_d_oe_n && !usb_oe_n) fail("bus driven by both sides");
    oe_previous_n = usb_oe_n;
    #7000;
    usb_rxf_n = to_design.size() == 0 || $urandom_range(99) < stall_percent;
    bridge_byte = to_design.size() != 0 ? to_design[0] : 8'hxx;
    usb_txe_n = $urandom_range(99) < stall_percent;
  end

  // host operations
  task automatic host_write(input logic [15:0] addr, input logic [31:0] value);
    to_design.push_back(8'h57);
    to_design.push_back(addr[15:8]);
    to_design.push_back(addr[7:0]);
    for (int i = 3; i >= 0; i--) to_design.push_back(value[8 * i +: 8]);
    while (to_design.size() != 0) #(10ns);
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] value);
    realtime start;
    from_design.delete();
    to_design.push_back(8'h52);
    to_design.push_back(addr[15:8]);
    to_design.push_back(addr[7:0]);
    start = $realtime;
    while (from_design.size() < 4 && $realtime - start < 100us) #(10ns);
    if (from_design.size() < 4) begin
      fail($sformatf("read of %h not answered", addr));
      value = 'x;
    end else begin
      value = {from_design[0], from_design[1], from_design[2], from_design[3]};
    end
    #(100ns);
    if (from_design.size() > 4) fail($sformatf("read of %h answered with %0d bytes", addr, from_design.size()));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    host_read(addr, value);
    if (value !== expected) fail($sformatf("read %h gave %h, expected %h", addr, value, expected));
  endtask

  // MDIO PHY stand-in on bus 1: decodes frames, answers reads with a fixed word
  logic [63:0] mdio_bits;
  int          mdio_count;
  logic        phy_drive;
  logic        phy_bit;
  logic [15:0] phy_answer = 16'hbeef;
  logic [31:0] last_frame;

  assign mdio_in[0] = mdio_oe[0] ? mdio_out[0] : 1'b1;
  assign mdio_in[1] = mdio_oe[1] ? mdio_out[1] : (phy_drive ? phy_bit : 1'b1);

  initial begin
    phy_drive = 1'b0;
    mdio_count = 0;
  end

  always @(posedge mdc[1]) begin
    mdio_bits = {mdio_bits[62:0], mdio_in[1]};
    mdio_count++;
    if (mdio_count >= 46 && mdio_bits[11:10] == 2'b10 && mdio_bits[45:14] == 32'hffffffff) begin
      if (mdio_count == 46) phy_drive <= #100ns 1'b1;
    end
    if (mdio_count >= 47 && mdio_count < 64 && phy_drive) phy_bit <= #100ns (mdio_count == 47 ? 1'b0 : phy_answer[63 - mdio_count]);
    if (mdio_count == 46) phy_bit <= #100ns 1'b0;
    if (mdio_count == 64) begin
      last_frame = mdio_bits[31:0];
      phy_drive <= #100ns 1'b0;
      mdio_count = 0;
    end
  end

  always @(posedge mdc[0]) fail("MDC on the bus not selected");

  // reset requests seen
  int core_resets;
  always @(negedge rst_core_n) core_resets++;

  logic [31:0] value;

  initial begin
    wait (rst_hk_n && rst_usb_n);
    #(2us);

    expect_read(16'h0000, 32'h52545831);
    expect_read(16'h0004, {22'd0, 1'b1, 1'b1, 1'b0, 1'b1, 6'b100101});

    host_write(16'h0010, 32'hc0a80a01);
    expect_read(16'h0010, 32'hc0a80a01);
    if (cfg.server_ip !== 32'hc0a80a01) fail("server_ip not in cfg");
    host_write(16'h0014, 32'h1234abcd);
    #(1us);
    if (cfg.server_udp !== 16'habcd || cfg.feed_udp !== 16'h1234) fail("udp ports not in cfg");

    expect_read(16'h0018, 32'd1450);
    host_write(16'h0018, 32'd2000);
    expect_read(16'h0018, 32'd1450);
    host_write(16'h0018, 32'd1000);
    expect_read(16'h0018, 32'd1000);

    host_write(16'h0048, 32'h00000a0b);
    host_write(16'h004c, 32'h0c0d0e0f);
    expect_read(16'h0048, 32'h00000a0b);
    expect_read(16'h004c, 32'h0c0d0e0f);
    if (cfg.port_mac[5] !== 48'h0a0b0c0d0e0f) fail($sformatf("port 5 MAC not in cfg: %h", cfg.port_mac));
    if (cfg.port_mac[4] !== 48'h0) fail("port 4 MAC written");

    // counters
    wait (core_count > 16'(10 * COUNTERS + COUNTERS + 2));
    for (int i = 0; i < COUNTERS; i++) begin
      host_read(16'h1000 + 16'(4 * i), value);
      if (value !== counter_total(i)) fail($sformatf("counter %0d read as %0d, expected %0d", i, value, counter_total(i)));
    end
    expect_read(16'h1000 + 16'(4 * COUNTERS), 32'd0);
    expect_read(16'h0402, 32'd0);
    expect_read(16'h0444, {25'h0a5a5a5, 7'h44});

    // provisioning, two commits back to back
    host_write(16'h0100, 32'd77);
    host_write(16'h0104, 32'h83000200);
    host_write(16'h0108, 32'd100);
    host_write(16'h010c, 32'd5000);
    host_write(16'h0110, 32'd1);
    host_write(16'h0100, 32'd78);
    host_write(16'h0104, 32'h80000200);
    host_write(16'h0110, 32'd1);
    #(2us);
    expect_read(16'h0110, 32'd1);
    if (provisions != 2 || last_session != 10'd78) fail($sformatf("%0d provisions, last session %0d", provisions, last_session));

    // core reset: counter reads answer 0xDEADDEAD, a commit waits for the core
    host_write(16'h0008, 32'h1);
    #(1us);
    if (rst_core_n) fail("core reset not requested");
    expect_read(16'h1004, 32'hdeaddead);
    expect_read(16'h0000, 32'h52545831);
    host_write(16'h0104, 32'h83000300);
    host_write(16'h0110, 32'd1);
    wait (rst_core_n);
    #(3us);
    expect_read(16'h0110, 32'd0);
    if (provisions != 3) fail($sformatf("commit in core reset not applied (%0d)", provisions));
    host_read(16'h1000, value);
    if (value !== counter_total(0)) fail($sformatf("counter 0 after reset read as %0d", value));
    host_read(16'h1000 + 16'(4 * 6), value);
    if (value !== counter_total(6)) fail($sformatf("counter 6 after reset read as %0d", value));

    // MDIO write and read on bus 1
    host_write(16'h0200, {3'b0, 1'b1, 2'b01, 5'd3, 5'd9, 16'h1234});
    #(30us);
    if (last_frame !== {2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234}) fail($sformatf("MDIO write frame %h", last_frame));
    host_write(16'h0200, {3'b0, 1'b1, 2'b10, 5'd4, 5'd2, 16'h0});
    #(30us);
    expect_read(16'h0200, {16'h0000, 16'hbeef});
    host_write(16'h0204, 32'h21);
    #(1us);
    if (phy_reset_n !== 6'b011110) fail($sformatf("PHY resets %b", phy_reset_n));

    // bridge clock stop
    usb_running = 1'b0;
    #(4us);
    if (rst_usb_n) fail("usb reset not asserted after a clock stop");
    usb_running = 1'b1;
    #(3us);
    expect_read(16'h0010, 32'hc0a80a01);

    $display("host_unit_tb: %0d errors", errors);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

  initial begin
    #(2ms);
    fail("time-out");
    $finish;
  end

endmodule
