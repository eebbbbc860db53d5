module retx_core
  import retx_pkg::*;
  import history_pkg::*;
(
  // clocks and board reset
  input  logic                        clk_core,
  input  logic                        clk_sram,
  input  logic                        clk_tx,
  input  logic                        clk_tx90,
  input  logic                        usb_clkout,
  input  logic                        reset_n,
  input  logic                        pll_a_lock,
  input  logic                        pll_b_lock,
  output logic                        rst_core_n,
  output logic                        rst_sram_n,
  output logic                        rst_usb_n,

  // rgmii pins
  input  logic [PORTS-1:0]            rgmii_rxc,
  input  logic [4*PORTS-1:0]          rgmii_rxd,
  input  logic [PORTS-1:0]            rgmii_rx_ctl,
  output logic [PORTS-1:0]            rgmii_txc,
  output logic [4*PORTS-1:0]          rgmii_txd,
  output logic [PORTS-1:0]            rgmii_tx_ctl,

  // management pins
  output logic [1:0]                  mdc,
  output logic [1:0]                  mdio_out,
  output logic [1:0]                  mdio_oe,
  input  logic [1:0]                  mdio_in,
  output logic [PORTS-1:0]            phy_reset_n,
  output logic [4:0]                  led,

  // usb bridge pins
  input  logic [7:0]                  usb_d_in,
  output logic [7:0]                  usb_d_out,
  output logic                        usb_d_oe_n,
  output logic                        usb_d_oe_next_n,
  input  logic                        usb_rxf_n,
  input  logic                        usb_txe_n,
  output logic                        usb_rd_n,
  output logic                        usb_wr_n,
  output logic                        usb_oe_n,
  output logic                        usb_siwu_n,

  // history banks
  output logic [1:0]                  bank_cmd_valid,
  input  logic [1:0]                  bank_cmd_ready,
  output logic [1:0]                  bank_cmd_write,
  output logic [1:0][BANK_ADDR_W-1:0] bank_cmd_addr,
  output logic [1:0][ECC_W-1:0]       bank_cmd_data,
  output logic [1:0][BANK_TAG_W-1:0]  bank_cmd_tag,
  input  logic [1:0]                  bank_rsp_valid,
  input  logic [1:0]                  bank_rsp_write,
  input  logic [1:0][BANK_TAG_W-1:0]  bank_rsp_tag,
  input  logic [1:0][ECC_W-1:0]       bank_rsp_data,
  input  logic [1:0]                  bank_rsp_error,
  input  logic [1:0]                  bank_up
);

  // clocks and resets
  logic             clk_hk;
  logic             hk_enable;
  logic             rst_hk_n;
  logic             rst_tx_n;
  logic [PORTS-1:0] rx_arst_n;
  logic             pll_a_ready;
  logic             pll_b_ready;
  logic             usb_clock_up;
  logic             request_core;
  logic             request_sram;
  logic             request_tx;
  logic [PORTS-1:0] request_rx;

  clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .clk_sram     (clk_sram),
    .clk_tx       (clk_tx),
    .clk_usb      (usb_clkout),
    .button_n     (reset_n),
    .pll_a_lock   (pll_a_lock),
    .pll_b_lock   (pll_b_lock),
    .request_core (request_core),
    .request_sram (request_sram),
    .request_tx   (request_tx),
    .request_rx   (request_rx),
    .clk_hk       (clk_hk),
    .hk_enable    (hk_enable),
    .rst_core_n   (rst_core_n),
    .rst_hk_n     (rst_hk_n),
    .rst_sram_n   (rst_sram_n),
    .rst_tx_n     (rst_tx_n),
    .rst_usb_n    (rst_usb_n),
    .rx_arst_n    (rx_arst_n),
    .pll_a_ready  (pll_a_ready),
    .pll_b_ready  (pll_b_ready),
    .usb_clock_up (usb_clock_up)
  );

  // server data path
  cfg_t                          cfg;
  logic                          prov_valid;
  logic                          prov_ready;
  logic [SESSION_W-1:0]          prov_session;
  logic [2:0]                    prov_port;
  logic                          prov_enable;
  logic [10:0]                   prov_size_limit;
  logic [15:0]                   prov_rate;
  logic [19:0]                   prov_depth;
  logic                          prov_done;
  logic [2:0]                    prov_result;
  logic [PORTS-1:0]              port_up;
  logic                          tx_up;
  logic [NUM_COUNTERS-1:0][COUNTER_STEP_W-1:0] counter_steps;
  logic                          trace_valid;
  logic [107:0]                  trace_data;

  retx_datapath u_datapath (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_tx          (clk_tx),
    .clk_tx90        (clk_tx90),
    .rst_tx_n        (rst_tx_n),
    .rx_arst_n       (rx_arst_n),
    .cfg             (cfg),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .prov_valid      (prov_valid),
    .prov_ready      (prov_ready),
    .prov_session    (prov_session),
    .prov_port       (prov_port),
    .prov_enable     (prov_enable),
    .prov_size_limit (prov_size_limit),
    .prov_rate       (prov_rate),
    .prov_depth      (prov_depth),
    .prov_done       (prov_done),
    .prov_result     (prov_result),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_ready  (bank_cmd_ready),
    .bank_cmd_write  (bank_cmd_write),
    .bank_cmd_addr   (bank_cmd_addr),
    .bank_cmd_data   (bank_cmd_data),
    .bank_cmd_tag    (bank_cmd_tag),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_write  (bank_rsp_write),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_error  (bank_rsp_error),
    .bank_up         (bank_up),
    .port_up         (port_up),
    .tx_up           (tx_up),
    .counter_steps   (counter_steps),
    .trace_valid     (trace_valid),
    .trace_data      (trace_data)
  );

  // host side
  logic        trace_write;
  logic [6:0]  trace_addr;
  logic [31:0] trace_wdata;
  logic [31:0] trace_rdata;

  host_unit #(.COUNTERS(NUM_COUNTERS)) u_host (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_hk          (clk_hk),
    .hk_enable       (hk_enable),
    .rst_hk_n        (rst_hk_n),
    .clk_usb         (usb_clkout),
    .rst_usb_n       (rst_usb_n),
    .usb_d_in        (usb_d_in),
    .usb_d_out       (usb_d_out),
    .usb_d_oe_n      (usb_d_oe_n),
    .usb_d_oe_next_n (usb_d_oe_next_n),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio_in),
    .phy_reset_n     (phy_reset_n),
    .led             (led),
    .cfg             (cfg),
    .prov_valid      (prov_valid),
    .prov_ready      (prov_ready),
    .prov_session    (prov_session),
    .prov_port       (prov_port),
    .prov_enable     (prov_enable),
    .prov_size_limit (prov_size_limit),
    .prov_rate       (prov_rate),
    .prov_depth      (prov_depth),
    .prov_done       (prov_done),
    .prov_result     (prov_result),
    .request_core    (request_core),
    .request_sram    (request_sram),
    .request_tx      (request_tx),
    .request_rx      (request_rx),
    .port_up         (port_up),
    .tx_up           (tx_up),
    .sram_up         (&bank_up),
    .pll_a_ready     (pll_a_ready),
    .pll_b_ready     (pll_b_ready),
    .counter_steps   (counter_steps),
    .trace_write     (trace_write),
    .trace_addr      (trace_addr),
    .trace_wdata     (trace_wdata),
    .trace_rdata     (trace_rdata)
  );

  trace_capture u_trace (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .clk_hk      (clk_hk),
    .hk_enable   (hk_enable),
    .rst_hk_n    (rst_hk_n),
    .reg_write   (trace_write),
    .reg_addr    (trace_addr),
    .reg_wdata   (trace_wdata),
    .reg_rdata   (trace_rdata)
  );

endmodule
