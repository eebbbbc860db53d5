module retx_asic_top
  import retx_pkg::*;
  import history_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_tx90,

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
  output logic [5:0]  phy_reset_n
);

  // The chip's clocks arrive from its own PLLs, locked before reset ends.
  // The history banks are on-chip macros in the core domain, so the SRAM
  // domain of the core runs on the core clock and has no logic behind it.

  // bridge and management buses
  logic [7:0] usb_d_in;
  logic [7:0] usb_d_out;
  logic       usb_d_oe_n;
  logic [1:0] mdio_in;
  logic [1:0] mdio_out;
  logic [1:0] mdio_oe;

  assign usb_d = usb_d_oe_n ? 8'hzz : usb_d_out;
  assign usb_d_in = usb_d;

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    assign mdio[b] = mdio_oe[b] ? mdio_out[b] : 1'bz;
    assign mdio_in[b] = mdio[b];
  end

  // history bank interface
  logic                        rst_core_n;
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
    .clk_sram       (clk_core),
    .clk_tx         (clk_tx),
    .clk_tx90       (clk_tx90),
    .pll_a_lock     (1'b1),
    .pll_b_lock     (1'b1),
    .reset_n        (reset_n),
    .rst_core_n     (rst_core_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_sram_n     (),
    .rst_usb_n      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .usb_clkout     (usb_clkout),
    .usb_d_in       (usb_d_in),
    .usb_d_out      (usb_d_out),
    .usb_d_oe_n     (usb_d_oe_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .usb_d_oe_next_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_siwu_n     (usb_siwu_n),
    .mdc            (mdc),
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

  // on-chip banks
  history_banks_asic u_banks (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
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

endmodule
