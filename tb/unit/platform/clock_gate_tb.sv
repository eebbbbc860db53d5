// files: lib/asic/clock_gate.sv lib/asic/clock_div2.sv lib/asic/cdc_sync.sv lib/asic/sram_2p.sv rtl/host/mdio_master.sv rtl/host/trace_capture.sv
// forms: asic fpga
// simulators: icarus verilator
`timescale 1ps/1ps

module clock_gate_tb;

  localparam int CYCLES = 300000;

  // Every random stream is kept by one process, so that both simulators draw the same numbers whatever
  // order they run the processes of one edge in.
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    return state ^ (state << 17);
  endfunction

  string form;
  string trace_file;
  int    trace_out;
  int    errors = 0;

  task automatic fail(input string text);
    if (errors < 20)
      $display("ERROR %0t %s", $time, text);
    errors++;
  endtask

  // clocks and resets
  logic clk_core = 1'b0;
  logic divider_rst_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hk_n = 1'b0;
  logic clk_hk;
  logic hk_enable;

  always #10000 clk_core = !clk_core;

  clock_div2 u_divider (
    .clk        (clk_core),
    .rst_n      (divider_rst_n),
    .clk_div    (clk_hk),
    .div_enable (hk_enable)
  );

  // Each domain is reset alone every few tens of thousands of cycles, asserted in mid-cycle and released at a
  // core edge, so that resets find every gate both open and closed.
  int          cycle = 0;
  logic        counting = 1'b0;
  logic [63:0] reset_random = 64'h0123_4567_89ab_cdef;
  int          core_reset_at = 40;
  int          hk_reset_at = 40;

  always @(negedge clk_core) begin
    if (cycle == 20)
      divider_rst_n = 1'b1;
    if (cycle == core_reset_at)
      rst_core_n = 1'b0;
    if (cycle == hk_reset_at)
      rst_hk_n = 1'b0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle == core_reset_at + 4) begin
      rst_core_n    <= 1'b1;
      reset_random   = xorshift(reset_random);
      core_reset_at <= cycle + 20000 + int'(reset_random[15:0]);
    end
    if (cycle == hk_reset_at + 6) begin
      rst_hk_n    <= 1'b1;
      reset_random = xorshift(reset_random);
      hk_reset_at <= cycle + 30000 + int'(reset_random[15:0]);
    end
  end

  // core inputs
  // MDIO read data changes at the falling MDC edge, as a PHY drives it, because the master's synchronizer
  // samples at every housekeeping edge in the chip form and at every core edge in the FPGA form.
  logic         trace_valid = 1'b0;
  logic [107:0] trace_data = '0;
  logic [1:0]   mdio_in = 2'b11;
  logic [1:0]   mdc;
  logic [1:0]   mdc_before = '0;
  logic [63:0]  core_random = 64'h5eed_0000_0000_0001;

  always @(posedge clk_core) begin
    core_random  = xorshift(core_random);
    trace_valid <= core_random[1:0] != 2'b00;
    trace_data  <= {core_random[43:0], core_random};
    mdc_before  <= mdc;
    if (|(mdc_before & ~mdc))
      mdio_in <= core_random[3:2];
  end

  // register bus
  // One access in every housekeeping cycle, a write in one of eight, at random addresses of the MDIO and
  // trace registers and with random data, so that a register written outside its write strobe shows.
  // READ_INDEX is written only while no capture runs and no CONTROL write is near, because a read of the
  // word being written, or of a word never written, is undefined. DATA is read only once it has been loaded.
  logic        bus_write = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_data = '0;
  logic [63:0] bus_random = 64'h00c0_ffee_0000_0007;
  int          control_quiet = 0;
  int          read_quiet = 0;
  logic        data_loaded = 1'b0;

  always @(posedge clk_hk)
    if (!rst_hk_n) begin
      bus_write     <= 1'b0;
      control_quiet <= 8;
      read_quiet    <= 0;
    end else if (hk_enable) begin
      logic [15:0] addr;
      logic [31:0] data;
      logic        write;

      bus_random = xorshift(bus_random);
      write      = bus_random[2:0] == 3'd0;
      data       = bus_random[63:32];
      if (bus_random[5:3] < 3'd2)
        addr = bus_random[6] ? 16'h0204 : 16'h0200;
      else
        addr = 16'h0400 + 16'({bus_random[12:8] % 5'd20, 2'b00});

      // arms and stops are rare, so that a capture mostly runs until it ends by itself
      if (addr == 16'h0400)
        data[2:0] = {bus_random[15:14] == 2'd0, bus_random[19:16] == 4'd0, bus_random[22:20] == 3'd0};
      // a long pre-trigger, so that captures end soon after their trigger
      if (addr == 16'h0408)
        data[11:0] = 12'hfff - 12'(data[7:0]);
      // no mask or a small one, so that triggers match
      if (addr >= 16'h0420 && addr < 16'h0430)
        data = data & {32{bus_random[23]}} & 32'h0000_0003;

      if (addr >= 16'h0440 && !data_loaded)
        addr = 16'h0404;
      if (write && addr == 16'h0400 && read_quiet != 0)
        write = 1'b0;
      if (write && addr == 16'h0430) begin
        if (u_trace.running || control_quiet != 0 || u_trace.entries == '0)
          write = 1'b0;
        else
          data = 32'(int'(data[15:0]) % int'(u_trace.entries));
      end

      bus_write     <= write;
      bus_addr      <= addr;
      bus_data      <= data;
      control_quiet <= write && addr == 16'h0400 ? 8 : (control_quiet != 0 ? control_quiet - 1 : 0);
      read_quiet    <= write && addr == 16'h0430 ? 8 : (read_quiet != 0 ? read_quiet - 1 : 0);
      if (read_quiet == 1)
        data_loaded <= 1'b1;
    end

  // designs behind the gates
  logic [31:0] trace_rdata;
  logic [31:0] mdio_rdata;
  logic [1:0]  mdio_out;
  logic [1:0]  mdio_oe;
  logic [5:0]  phy_hold;

  trace_capture u_trace (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .clk_hk      (clk_hk),
    .hk_enable   (hk_enable),
    .rst_hk_n    (rst_hk_n),
    .reg_write   (bus_write && bus_addr[15:7] == 9'b0000_0100_0),
    .reg_addr    (bus_addr[6:0]),
    .reg_wdata   (bus_data),
    .reg_rdata   (trace_rdata)
  );

  mdio_master u_mdio (
    .clk_hk    (clk_hk),
    .hk_enable (hk_enable),
    .rst_hk_n  (rst_hk_n),
    .reg_write (bus_write && bus_addr[15:8] == 8'h02),
    .reg_addr  (bus_addr[7:0]),
    .reg_wdata (bus_data),
    .reg_rdata (mdio_rdata),
    .mdc       (mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in),
    .phy_hold  (phy_hold)
  );

  // outputs, once a core cycle
  always @(negedge clk_core)
    if (trace_out != 0 && counting && cycle < CYCLES)
      $fdisplay(trace_out, "%0d %h %h %b %b %b %h", cycle, trace_rdata, mdio_rdata, mdc, mdio_out, mdio_oe,
                phy_hold);

  // gate edges
  // In the ASIC form a gate passes exactly the edges at which its enable was high, and in the FPGA form
  // every edge of its clock. Counting and the output log start once the divider runs.
  localparam int GATES = 3;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_root;
  logic [GATES-1:0] gate_clock;
  int               root_edges [GATES];
  int               enabled_edges [GATES];
  int               gated_edges [GATES];
  int               switches [GATES];
  logic [GATES-1:0] enable_before = '0;

  assign gate_enable = {u_mdio.shift_enable, u_trace.setup_enable, u_trace.capture_enable};
  assign gate_root   = {clk_hk, clk_hk, clk_core};
  assign gate_clock  = {u_mdio.clk_shift, u_trace.clk_setup, u_trace.clk_capture};

  always @(negedge clk_core)
    if (cycle == 30)
      counting = 1'b1;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    always @(posedge gate_root[g])
      if (counting) begin
        root_edges[g]++;
        if (gate_enable[g]) enabled_edges[g]++;
        if (gate_enable[g] != enable_before[g]) switches[g]++;
        enable_before[g] <= gate_enable[g];
      end

    always @(posedge gate_clock[g])
      if (counting)
        gated_edges[g]++;
  end

  // activity
  int mdio_frames = 0;
  int mdio_reads = 0;
  int arms = 0;
  int captures_done = 0;
  logic busy_before = 1'b0;
  logic finished_before = 1'b0;

  always @(posedge clk_core) begin
    busy_before     <= u_mdio.busy;
    finished_before <= u_trace.finished;
    if (counting) begin
      if (u_mdio.busy && !busy_before) begin
        mdio_frames++;
        if (u_mdio.reading) mdio_reads++;
      end
      if (u_trace.arm_pulse) arms++;
      if (u_trace.finished && !finished_before) captures_done++;
    end
  end

  initial begin
    if (!$value$plusargs("form=%s", form))
      form = "";
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace_out = $fopen(trace_file, "w");
      if (trace_out == 0)
        fail($sformatf("cannot write %s", trace_file));
    end

    wait (cycle == CYCLES);
    @(negedge clk_core);

    $display("mdio frames %0d (%0d reads), trace arms %0d, captures done %0d", mdio_frames, mdio_reads, arms,
             captures_done);
    for (int g = 0; g < GATES; g++)
      $display("gate %0d: %0d edges, %0d enabled, %0d passed, %0d switches", g, root_edges[g],
               enabled_edges[g], gated_edges[g], switches[g]);

    if (mdio_frames < 20 || mdio_reads < 5)
      fail("too few MDIO frames");
    if (arms < 10 || captures_done < 5)
      fail("too few captures");
    for (int g = 0; g < GATES; g++) begin
      if (switches[g] < 100 || enabled_edges[g] < root_edges[g] / 50 || enabled_edges[g] > root_edges[g] * 4 / 5)
        fail($sformatf("gate %0d: enable too seldom switched, open or closed", g));
      if (form == "asic" && gated_edges[g] != enabled_edges[g])
        fail($sformatf("gate %0d passed %0d edges with its enable high at %0d", g, gated_edges[g],
                       enabled_edges[g]));
      if (form == "fpga" && gated_edges[g] != root_edges[g])
        fail($sformatf("gate %0d passed %0d edges of %0d", g, gated_edges[g], root_edges[g]));
    end
    if (form != "asic" && form != "fpga")
      fail("no +form=asic or +form=fpga");

    if (trace_out != 0)
      $fclose(trace_out);
    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
