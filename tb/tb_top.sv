`timescale 1ns/1ps

module tb_top;
  import tb_pkg::*;

  // pins
  logic        reset_n;
  wire  [7:0]  usb_d;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_clkout;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire  [4:0]  led;
  wire  [5:0]  rgmii_rxc;
  wire  [5:0]  rgmii_rx_ctl;
  wire  [23:0] rgmii_rxd;
  wire  [5:0]  rgmii_txc;
  wire  [5:0]  rgmii_tx_ctl;
  wire  [23:0] rgmii_txd;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [5:0]  phy_reset_n;

  pullup (mdio[0]);
  pullup (mdio[1]);

  longint timeout_ns;
  string  out_dir;

  // run settings and logs
  task automatic read_clocks();
    int     file;
    int     index;
    int     port;
    string  kind;
    string  first;
    string  second;
    string  third;
    for (int p = 0; p < 6; p++) begin
      rx_ppm_start[p] = 0.0;
      rx_ppm_end[p] = 0.0;
    end
    osc_ppm = 0.0;
    usb_ppm = 0.0;
    file = $fopen($sformatf("%s/clocks.ev", ev_dir), "r");
    if (file == 0) begin
      error("tb", $sformatf("cannot open %s/clocks.ev", ev_dir));
      end_reached = 1;
      return;
    end
    index = 0;
    forever begin
      read_token(file, kind);
      if (kind == "") break;
      index++;
      if (kind == "RX") begin
        read_token(file, first);
        read_token(file, second);
        read_token(file, third);
        port = is_decimal(first) ? int'(decimal_value(first)) : -1;
        if (port < 0 || port > 5 || !is_real(second) || !is_real(third)) begin
          error("tb", $sformatf("clocks.ev event %0d: cannot parse RX %s %s %s", index, first, second, third));
          end_reached = 1;
          break;
        end
        rx_ppm_start[port] = second.atoreal();
        rx_ppm_end[port] = third.atoreal();
      end else if (kind == "OSC" || kind == "USB") begin
        read_token(file, first);
        if (!is_real(first)) begin
          error("tb", $sformatf("clocks.ev event %0d: cannot parse %s %s", index, kind, first));
          end_reached = 1;
          break;
        end
        if (kind == "OSC") osc_ppm = first.atoreal();
        else usb_ppm = first.atoreal();
      end else begin
        error("tb", $sformatf("clocks.ev event %0d: unknown event '%s'", index, kind));
        end_reached = 1;
        break;
      end
    end
    $fclose(file);
  endtask

  // the end time sets the span of the receive clock drift
  task automatic find_end();
    int     file;
    string  kind;
    string  token;
    int     fields;
    end_ns = 0;
    file = $fopen($sformatf("%s/host.ev", ev_dir), "r");
    if (file == 0) return;
    forever begin
      read_token(file, kind);
      if (kind == "") break;
      fields = (kind == "W" || kind == "A") ? 3 : (kind == "R" || kind == "U") ? 2 : 1;
      read_token(file, token);
      if (kind == "E" && is_decimal(token)) end_ns = decimal_value(token);
      for (int i = 1; i < fields; i++) read_token(file, token);
    end
    $fclose(file);
  endtask

  // planted bit errors, one history word each, at its word address maddr[21:3]
  task automatic flip_word(input logic [18:0] word, input logic [71:0] mask);
`ifdef TB_ASIC
    if (word[0]) u_dut.u_banks.g_bank[1].u_bank.memory[word[18:1]] ^= mask;
    else u_dut.u_banks.g_bank[0].u_bank.memory[word[18:1]] ^= mask;
`else
    u_sram0.flip(word, {mask[67:64], mask[31:0]});
    u_sram1.flip(word, {mask[71:68], mask[63:32]});
`endif
  endtask

  task automatic plant_errors();
    int          file;
    int          index;
    string       kind;
    string       fields [4];
    longint      when;
    logic [71:0] mask;
    file = $fopen($sformatf("%s/memory.ev", ev_dir), "r");
    if (file == 0) begin
      error("tb", $sformatf("cannot open %s/memory.ev", ev_dir));
      end_reached = 1;
      return;
    end
    index = 0;
    forever begin
      read_token(file, kind);
      if (kind == "") break;
      index++;
      for (int i = 0; i < 4; i++) read_token(file, fields[i]);
      if (kind != "X" || !is_decimal(fields[0]) || !is_hex(fields[1], 5) || !is_hex(fields[2], 2) ||
          !is_hex(fields[3], 16)) begin
        error("tb", $sformatf("memory.ev event %0d: cannot parse %s %s %s %s %s", index, kind, fields[0], fields[1],
                              fields[2], fields[3]));
        end_reached = 1;
        break;
      end
      when = decimal_value(fields[0]);
      if (when > $time) #(when - $time);
      mask = {8'(hex_value(fields[2])), 64'(hex_value(fields[3]))};
      flip_word(19'(hex_value(fields[1])), mask);
    end
    $fclose(file);
  endtask

  initial begin
    wait (ready);
    plant_errors();
  end

  function automatic int open_log(input string name);
    int file;
    file = $fopen($sformatf("%s/%s", out_dir, name), "w");
    if (file == 0) $display("ERROR 0 tb: cannot create %s/%s", out_dir, name);
    return file;
  endfunction

  task automatic finish_run(input string reason);
    $display("tb_top: %s at %0d ns, %0d errors", reason, $time, errors);
    $fclose(tx_log);
    $fclose(rx_log);
    $fclose(host_log);
    $fclose(tb_log);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    tb_log = open_log("tb.log");
    tx_log = open_log("tx.log");
    rx_log = open_log("rx.log");
    host_log = open_log("host.log");
    if (tb_log == 0 || tx_log == 0 || rx_log == 0 || host_log == 0) $finish;
    if (!$value$plusargs("ev=%s", ev_dir)) begin
      error("tb", "no +ev=DIR given");
      finish_run("stopped");
    end
    read_clocks();
    find_end();
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 1000;
    if (!$value$plusargs("check_ns=%d", check_from_ns)) check_from_ns = reset_ns + 20000;
    if (!$value$plusargs("timeout_ns=%d", timeout_ns)) timeout_ns = end_ns + 1000000;
    $display("tb_top: events %s, end %0d ns, timeout %0d ns, checks from %0d ns", ev_dir, end_ns, timeout_ns,
             check_from_ns);
    ready = 1;
  end

  // end of the host sequence, or time-out
  initial begin
    wait (ready);
    wait (end_reached);
    finish_run("end");
  end

  initial begin
    wait (ready);
    #(timeout_ns);
    error("tb", $sformatf("time-out at %0d ns before the end event", timeout_ns));
    finish_run("time-out");
  end

  // board reset button
  initial begin
    reset_n = 1'b0;
    wait (ready);
    #(reset_ns);
    reset_n = 1'b1;
  end

`ifdef TB_ASIC

  // core and transmit clocks, with the oscillator's drift
  wire clk_core;
  wire clk_tx;
  wire clk_tx90;

  tb_clock #(.PERIOD_NS(20.0), .OFFSET_NS(1.0)) u_clk_core (.clock(clk_core));
  tb_clock #(.PERIOD_NS(8.0), .OFFSET_NS(1.0)) u_clk_tx (.clock(clk_tx));
  tb_clock #(.PERIOD_NS(8.0), .OFFSET_NS(3.0)) u_clk_tx90 (.clock(clk_tx90));

  retx_asic_top u_dut (
    .clk_core     (clk_core),
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .usb_d        (usb_d),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_clkout   (usb_clkout),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .reset_n      (reset_n),
    .led          (led),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n)
  );

`else

  // board oscillator
  wire osc_25m;

  tb_clock #(.PERIOD_NS(40.0), .OFFSET_NS(1.0)) u_osc (.clock(osc_25m));

  // external SRAMs on shared address and control
  wire [18:0] sram_a;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_adv_ld_n;
  wire        sram_oe_n;
  wire [35:0] sram0_dq;
  wire [3:0]  sram0_bw_n;
  wire        sram0_clk;
  wire [35:0] sram1_dq;
  wire [3:0]  sram1_bw_n;
  wire        sram1_clk;

  retx_fpga_top u_dut (
    .osc_25m       (osc_25m),
    .usb_d         (usb_d),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_clkout    (usb_clkout),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .reset_n       (reset_n),
    .led           (led),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .sram_a        (sram_a),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram0_dq      (sram0_dq),
    .sram0_bw_n    (sram0_bw_n),
    .sram0_clk     (sram0_clk),
    .sram1_dq      (sram1_dq),
    .sram1_bw_n    (sram1_bw_n),
    .sram1_clk     (sram1_clk)
  );

  zbt_sram #(.INDEX(0)) u_sram0 (
    .clk      (sram0_clk),
    .address  (sram_a),
    .ce_n     (sram_ce_n),
    .we_n     (sram_we_n),
    .adv_ld_n (sram_adv_ld_n),
    .oe_n     (sram_oe_n),
    .bw_n     (sram0_bw_n),
    .dq       (sram0_dq)
  );

  zbt_sram #(.INDEX(1)) u_sram1 (
    .clk      (sram1_clk),
    .address  (sram_a),
    .ce_n     (sram_ce_n),
    .we_n     (sram_we_n),
    .adv_ld_n (sram_adv_ld_n),
    .oe_n     (sram_oe_n),
    .bw_n     (sram1_bw_n),
    .dq       (sram1_dq)
  );

  x_watch #(.NAME("sram_ce_n")) u_x_sram_ce_n (.value(sram_ce_n));
  x_watch #(.NAME("sram_we_n")) u_x_sram_we_n (.value(sram_we_n));
  x_watch #(.NAME("sram_adv_ld_n")) u_x_sram_adv_ld_n (.value(sram_adv_ld_n));
  x_watch #(.NAME("sram_oe_n")) u_x_sram_oe_n (.value(sram_oe_n));
  x_watch #(.NAME("sram0_bw_n"), .WIDTH(4)) u_x_sram0_bw_n (.value(sram0_bw_n));
  x_watch #(.NAME("sram1_bw_n"), .WIDTH(4)) u_x_sram1_bw_n (.value(sram1_bw_n));
  x_watch #(.NAME("sram0_clk")) u_x_sram0_clk (.value(sram0_clk));
  x_watch #(.NAME("sram1_clk")) u_x_sram1_clk (.value(sram1_clk));

`endif

  // PHYs and transmit monitors
  for (genvar p = 0; p < 6; p++) begin : g_port
    rgmii_phy #(.PORT(p)) u_phy (
      .rxc    (rgmii_rxc[p]),
      .rxd    (rgmii_rxd[4*p +: 4]),
      .rx_ctl (rgmii_rx_ctl[p])
    );

    rgmii_monitor #(.PORT(p)) u_monitor (
      .txc    (rgmii_txc[p]),
      .txd    (rgmii_txd[4*p +: 4]),
      .tx_ctl (rgmii_tx_ctl[p])
    );
  end

  // PHY management, ports 0 to 2 on MDIO 0 and ports 3 to 5 on MDIO 1, each PHY at its port number
  mdio_phy #(.BUS(0), .FIRST_ADDRESS(0)) u_mdio_phy0 (
    .mdc     (mdc[0]),
    .mdio    (mdio[0]),
    .reset_n (phy_reset_n[2:0])
  );

  mdio_phy #(.BUS(1), .FIRST_ADDRESS(3)) u_mdio_phy1 (
    .mdc     (mdc[1]),
    .mdio    (mdio[1]),
    .reset_n (phy_reset_n[5:3])
  );

  // host behind the USB FIFO bridge
  ft_host u_host (
    .usb_clkout (usb_clkout),
    .rxf_n      (usb_rxf_n),
    .txe_n      (usb_txe_n),
    .rd_n       (usb_rd_n),
    .wr_n       (usb_wr_n),
    .oe_n       (usb_oe_n),
    .usb_d      (usb_d)
  );

  // control outputs after reset
  x_watch #(.NAME("rgmii_txc"), .WIDTH(6)) u_x_txc (.value(rgmii_txc));
  x_watch #(.NAME("rgmii_tx_ctl"), .WIDTH(6)) u_x_tx_ctl (.value(rgmii_tx_ctl));
  x_watch #(.NAME("usb_rd_n")) u_x_usb_rd_n (.value(usb_rd_n));
  x_watch #(.NAME("usb_wr_n")) u_x_usb_wr_n (.value(usb_wr_n));
  x_watch #(.NAME("usb_oe_n")) u_x_usb_oe_n (.value(usb_oe_n));
  x_watch #(.NAME("usb_siwu_n")) u_x_usb_siwu_n (.value(usb_siwu_n));
  x_watch #(.NAME("mdc"), .WIDTH(2)) u_x_mdc (.value(mdc));
  x_watch #(.NAME("phy_reset_n"), .WIDTH(6)) u_x_phy_reset_n (.value(phy_reset_n));

  // Probes into the design's hierarchy, which a synthesized netlist no longer has. A netlist run leaves them
  // out, so a scenario timed to a domain reset cannot run on it.
`ifndef TB_NETLIST
  // egress cap round trip and grant-to-start latency
  cap_check u_cap_check (
    .clk_tx    (u_dut.u_core.u_datapath.u_egress_cap.clk_tx),
    .rst_tx_n  (u_dut.u_core.u_datapath.u_egress_cap.rst_tx_n),
    .offered   (u_dut.u_core.u_datapath.u_egress_cap.offered),
    .grant     (u_dut.u_core.u_datapath.u_egress_cap.grant),
    .tx_enable ({u_dut.u_core.u_datapath.g_port[5].u_port.g_tx.u_tx.tx_enable,
                 u_dut.u_core.u_datapath.g_port[4].u_port.g_tx.u_tx.tx_enable,
                 u_dut.u_core.u_datapath.g_port[3].u_port.g_tx.u_tx.tx_enable,
                 u_dut.u_core.u_datapath.g_port[2].u_port.g_tx.u_tx.tx_enable,
                 u_dut.u_core.u_datapath.g_port[1].u_port.g_tx.u_tx.tx_enable})
  );

  // domain resets, for stimuli timed to a reset or its release
  domain_watch #(.DOMAIN(0)) u_watch_core (.rst_n(u_dut.u_core.rst_core_n));
  domain_watch #(.DOMAIN(1)) u_watch_sram (.rst_n(u_dut.u_core.rst_sram_n));
  domain_watch #(.DOMAIN(2)) u_watch_tx (.rst_n(u_dut.u_core.rst_tx_n));
  domain_watch #(.DOMAIN(3)) u_watch_usb (.rst_n(u_dut.u_core.rst_usb_n));
  for (genvar p = 0; p < 6; p++) begin : g_watch_rx
    domain_watch #(.DOMAIN(4 + p)) u_watch (.rst_n(u_dut.u_core.u_datapath.g_port[p].u_port.u_receive.rx_rst_n));
  end

  // bank arbiter wait bound; Icarus has no bind, so it runs in the Verilator builds only
`ifndef __ICARUS__
  bind history_store history_arbiter_check u_arbiter_check (.*, .log_file(tb_pkg::tb_log));
`endif
`endif

endmodule
