module retx_fpga_top
  import retx_pkg::*;
  import history_pkg::*;
(
  input  logic        osc_25m,

  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  input  logic        usb_clkout,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  input  logic        reset_n,
  output logic [4:0]  led,

  input  logic [5:0]  rgmii_rxc,
  input  logic [5:0]  rgmii_rx_ctl,
  input  logic [23:0] rgmii_rxd,
  output logic [5:0]  rgmii_txc,
  output logic [5:0]  rgmii_tx_ctl,
  output logic [23:0] rgmii_txd,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [5:0]  phy_reset_n,

  output logic [18:0] sram_a,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  inout  wire  [35:0] sram0_dq,
  output logic [3:0]  sram0_bw_n,
  output logic        sram0_clk,
  inout  wire  [35:0] sram1_dq,
  output logic [3:0]  sram1_bw_n,
  output logic        sram1_clk
);

  // PLL A: core, SRAM and the SRAM pin clock 2.5 ns (135 degrees) later
  // Settings from ecppll for 25 MHz in, VCO 600 MHz. The feedback divider
  // counts CLKOP, so VCO = 25 x 2 x 12.
  logic clk_core;
  logic clk_sram;
  logic clk_sram_pin;
  logic clk_sram_pll;
  logic clk_sram_pin_pll;
  logic pll_a_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* FREQUENCY_PIN_CLKOS = "150" *)
  (* FREQUENCY_PIN_CLKOS2 = "150" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (12),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (5),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (4),
    .CLKOS2_CPHASE    (6),
    .CLKOS2_FPHASE    (4)
  ) u_pll_a (
    .CLKI         (osc_25m),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (clk_sram_pll),
    .CLKOS2       (clk_sram_pin_pll),
    .CLKOS3       (),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL B: transmit clock and its 90 degree copy for TXC
  // Settings from ecppll for 25 MHz in, VCO 625 MHz. The copy is 1.25 VCO
  // cycles later (CPHASE one step, FPHASE two eighths).
  logic clk_tx;
  logic clk_tx90;
  logic clk_tx90_pll;
  logic pll_b_lock;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (2)
  ) u_pll_b (
    .CLKI         (osc_25m),
    .CLKFB        (clk_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx90_pll),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // global buffers
  // The ECP5 has sixteen global lines, and only lines 0 to 7 reach fabric inputs, block RAM clocks among them.
  // nextpnr gives each global buffer that it inserts the lowest free line, smallest load first, and a buffer
  // that needs a fabric line finds none once lines 0 to 7 are taken; it then stays unrouted. clk_core, clk_tx
  // and the six receive clocks clock block RAMs and need the eight fabric lines. The four clocks below clock
  // flip-flops, distributed RAM and I/O cells only, and their buffers are instantiated here, because nextpnr
  // routes the buffers of the netlist after the ones that it inserts (run record Place and route 16).
  logic usb_clk;

  DCCA u_global_sram     (.CLKI(clk_sram_pll),     .CE(1'b1), .CLKO(clk_sram));
  DCCA u_global_sram_pin (.CLKI(clk_sram_pin_pll), .CE(1'b1), .CLKO(clk_sram_pin));
  DCCA u_global_tx90     (.CLKI(clk_tx90_pll),     .CE(1'b1), .CLKO(clk_tx90));
  DCCA u_global_usb      (.CLKI(usb_clkout),       .CE(1'b1), .CLKO(usb_clk));

  // bridge pins
  // The flags and read data are captured in the I/O cells on the falling CLKOUT
  // edge, which the bridge's own samples on the next rising edge then take. A
  // rising-edge capture would see the same values but miss its hold time against
  // the clock's insertion delay. The captures take the bridge's reset, because
  // the input, output and tristate flip-flops of a data pin's I/O cell share
  // one reset.
  logic       rst_usb_n;
  logic [7:0] usb_d_pad;
  logic [7:0] usb_d_out;
  logic       usb_d_oe_next_n;
  logic [7:0] usb_d_release;

  (* syn_useioff *) logic [7:0] usb_d_in;
  (* syn_useioff *) logic       usb_rxf_sample_n;
  (* syn_useioff *) logic       usb_txe_sample_n;

  // one tristate flip-flop per data pin, device cells so that synthesis keeps all eight
  for (genvar i = 0; i < 8; i++) begin : g_usb_d
    (* keep *) OFS1P3BX u_release_register (.PD(!rst_usb_n), .D(usb_d_oe_next_n), .SP(1'b1), .SCLK(usb_clk),
                                            .Q(usb_d_release[i]));
    BB u_pad (.I(usb_d_out[i]), .T(usb_d_release[i]), .O(usb_d_pad[i]), .B(usb_d[i]));
  end

  always_ff @(negedge usb_clk or negedge rst_usb_n)
    if (!rst_usb_n) begin
      usb_d_in         <= '0;
      usb_rxf_sample_n <= 1'b1;
      usb_txe_sample_n <= 1'b1;
    end else begin
      usb_d_in         <= usb_d_pad;
      usb_rxf_sample_n <= usb_rxf_n;
      usb_txe_sample_n <= usb_txe_n;
    end

  // management pins, one clk_core cycle behind the MDIO master
  logic [1:0] mdc_core;
  logic [1:0] mdio_pad;
  logic [1:0] mdio_out;
  logic [1:0] mdio_oe;
  logic [1:0] mdio_in;
  logic [1:0] mdio_out_pin;
  logic [1:0] mdio_release_pin;

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    OFS1P3DX u_mdc_register (.CD(1'b0), .D(mdc_core[b]), .SP(1'b1), .SCLK(clk_core), .Q(mdc[b]));
    OFS1P3DX u_out_register (.CD(1'b0), .D(mdio_out[b]), .SP(1'b1), .SCLK(clk_core), .Q(mdio_out_pin[b]));
    OFS1P3BX u_release_register (.PD(1'b0), .D(!mdio_oe[b]), .SP(1'b1), .SCLK(clk_core), .Q(mdio_release_pin[b]));
    IFS1P3DX u_in_register (.CD(1'b0), .D(mdio_pad[b]), .SP(1'b1), .SCLK(clk_core), .Q(mdio_in[b]));
    BB u_pad (.I(mdio_out_pin[b]), .T(mdio_release_pin[b]), .O(mdio_pad[b]), .B(mdio[b]));
  end

  // history bank interface
  logic                        rst_core_n;
  logic                        rst_sram_n;
  logic [1:0]                  bank_cmd_valid;
  logic [1:0]                  bank_cmd_ready;
  logic [1:0]                  bank_cmd_write;
  logic [1:0][BANK_ADDR_W-1:0] bank_cmd_addr;
  logic [1:0][ECC_W-1:0]       bank_cmd_data;
  logic [1:0][BANK_TAG_W-1:0]  bank_cmd_tag;
  logic [1:0]                  bank_rsp_valid;
  logic [1:0]                  bank_rsp_write;
  logic [1:0][BANK_TAG_W-1:0]  bank_rsp_tag;
  logic [1:0][ECC_W-1:0]       bank_rsp_data;
  logic [1:0]                  bank_rsp_error;
  logic [1:0]                  bank_up;

  retx_core u_core (
    .clk_core       (clk_core),
    .clk_sram       (clk_sram),
    .clk_tx         (clk_tx),
    .clk_tx90       (clk_tx90),
    .pll_a_lock     (pll_a_lock),
    .pll_b_lock     (pll_b_lock),
    .reset_n        (reset_n),
    .rst_core_n     (rst_core_n),
    .rst_sram_n     (rst_sram_n),
    .rst_usb_n      (rst_usb_n),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .usb_clkout     (usb_clk),
    .usb_d_in       (usb_d_in),
    .usb_d_out      (usb_d_out),
    /* verilator lint_off PINCONNECTEMPTY */
    .usb_d_oe_n     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .usb_d_oe_next_n (usb_d_oe_next_n),
    .usb_rxf_n      (usb_rxf_sample_n),
    .usb_txe_n      (usb_txe_sample_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_siwu_n     (usb_siwu_n),
    .mdc            (mdc_core),
    .mdio_in        (mdio_in),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .phy_reset_n    (phy_reset_n),
    .led            (led),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_ready (bank_cmd_ready),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_addr  (bank_cmd_addr),
    .bank_cmd_data  (bank_cmd_data),
    .bank_cmd_tag   (bank_cmd_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_write (bank_rsp_write),
    .bank_rsp_tag   (bank_rsp_tag),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_error (bank_rsp_error),
    .bank_up        (bank_up)
  );

  // external SRAM banks
  history_banks_fpga u_banks (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .clk_sram       (clk_sram),
    .clk_sram_pin   (clk_sram_pin),
    .rst_sram_n     (rst_sram_n),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_ready (bank_cmd_ready),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_addr  (bank_cmd_addr),
    .bank_cmd_data  (bank_cmd_data),
    .bank_cmd_tag   (bank_cmd_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_write (bank_rsp_write),
    .bank_rsp_tag   (bank_rsp_tag),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_error (bank_rsp_error),
    .bank_up        (bank_up),
    .sram_a         (sram_a),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram0_dq       (sram0_dq),
    .sram1_dq       (sram1_dq),
    .sram0_bw_n     (sram0_bw_n),
    .sram1_bw_n     (sram1_bw_n),
    .sram0_clk      (sram0_clk),
    .sram1_clk      (sram1_clk)
  );

endmodule
