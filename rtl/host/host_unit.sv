module host_unit
  import retx_pkg::*;
#(
  parameter int COUNTERS = 64
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_hk,
  input  logic                      hk_enable,
  input  logic                      rst_hk_n,
  input  logic                      clk_usb,
  input  logic                      rst_usb_n,

  input  logic [7:0]                usb_d_in,
  output logic [7:0]                usb_d_out,
  output logic                      usb_d_oe_n,
  output logic                      usb_d_oe_next_n,
  input  logic                      usb_rxf_n,
  input  logic                      usb_txe_n,
  output logic                      usb_rd_n,
  output logic                      usb_wr_n,
  output logic                      usb_oe_n,
  output logic                      usb_siwu_n,

  output logic [1:0]                mdc,
  output logic [1:0]                mdio_out,
  output logic [1:0]                mdio_oe,
  input  logic [1:0]                mdio_in,
  output logic [5:0]                phy_reset_n,
  output logic [4:0]                led,

  output cfg_t                      cfg,

  output logic                      prov_valid,
  input  logic                      prov_ready,
  output logic [SESSION_W-1:0]      prov_session,
  output logic [2:0]                prov_port,
  output logic                      prov_enable,
  output logic [10:0]               prov_size_limit,
  output logic [15:0]               prov_rate,
  output logic [19:0]               prov_depth,
  input  logic                      prov_done,
  input  logic [2:0]                prov_result,

  output logic                      request_core,
  output logic                      request_sram,
  output logic                      request_tx,
  output logic [5:0]                request_rx,

  input  logic [5:0]                port_up,
  input  logic                      tx_up,
  input  logic                      sram_up,
  input  logic                      pll_a_ready,
  input  logic                      pll_b_ready,

  input  logic [COUNTERS-1:0][COUNTER_STEP_W-1:0] counter_steps,

  output logic                      trace_write,
  output logic [6:0]                trace_addr,
  output logic [31:0]               trace_wdata,
  input  logic [31:0]               trace_rdata
);

  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [31:0] rsp_data;
  logic        rsp_up;

  logic        mdio_write;
  logic [7:0]  mdio_addr;
  logic [31:0] mdio_wdata;
  logic [31:0] mdio_rdata;
  logic [5:0]  phy_hold;

  usb_bridge u_usb_bridge (
    .clk_usb    (clk_usb),
    .rst_usb_n  (rst_usb_n),
    .usb_d_in   (usb_d_in),
    .usb_d_out  (usb_d_out),
    .usb_d_oe_n (usb_d_oe_n),
    .usb_d_oe_next_n (usb_d_oe_next_n),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n),
    .clk_hk     (clk_hk),
    .hk_enable  (hk_enable),
    .rst_hk_n   (rst_hk_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_up     (rsp_up)
  );

  // counters
  logic                        sample_valid;
  logic [$clog2(COUNTERS)-1:0] sample_index;
  logic [31:0]                 sample_value;

  counter_bank #(.COUNTERS(COUNTERS)) u_counter_bank (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .steps        (counter_steps),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_value (sample_value)
  );

  reg_bank #(.COUNTERS(COUNTERS)) u_reg_bank (
    .clk_hk          (clk_hk),
    .hk_enable       (hk_enable),
    .rst_hk_n        (rst_hk_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_up          (rsp_up),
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
    .sram_up         (sram_up),
    .pll_a_ready     (pll_a_ready),
    .pll_b_ready     (pll_b_ready),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample_value    (sample_value),
    .mdio_write      (mdio_write),
    .mdio_addr       (mdio_addr),
    .mdio_wdata      (mdio_wdata),
    .mdio_rdata      (mdio_rdata),
    .trace_write     (trace_write),
    .trace_addr      (trace_addr),
    .trace_wdata     (trace_wdata),
    .trace_rdata     (trace_rdata),
    .led             (led)
  );

  mdio_master u_mdio_master (
    .clk_hk    (clk_hk),
    .hk_enable (hk_enable),
    .rst_hk_n  (rst_hk_n),
    .reg_write (mdio_write),
    .reg_addr  (mdio_addr),
    .reg_wdata (mdio_wdata),
    .reg_rdata (mdio_rdata),
    .mdc       (mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in),
    .phy_hold  (phy_hold)
  );

  // PHY resets follow the housekeeping reset and the host's hold bits
  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n)
      phy_reset_n <= '0;
    else if (hk_enable)
      phy_reset_n <= ~phy_hold;

endmodule
