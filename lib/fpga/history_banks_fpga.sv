// The 72-bit word {ecc[7:0], data[63:0]} is split over the two parts:
//   sram0_dq[31:0] = data[31:0]    sram0_dq[35:32] = ecc[3:0]
//   sram1_dq[31:0] = data[63:32]   sram1_dq[35:32] = ecc[7:4]
// so each part's four 9-bit byte lanes hold eight data bits and one check bit.
// Bank b is SRAM A[0] = b and the bank address is A[18:1].
module history_banks_fpga
  import retx_pkg::*;
  import history_pkg::*;
#(
  parameter int CAPTURE_CYCLES = 3,
  parameter int DQ_DELAY       = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clk_sram,
  input  logic                        clk_sram_pin,
  input  logic                        rst_sram_n,

  input  logic [1:0]                  bank_cmd_valid,
  output logic [1:0]                  bank_cmd_ready,
  input  logic [1:0]                  bank_cmd_write,
  input  logic [1:0][BANK_ADDR_W-1:0] bank_cmd_addr,
  input  logic [1:0][ECC_W-1:0]       bank_cmd_data,
  input  logic [1:0][BANK_TAG_W-1:0]  bank_cmd_tag,
  output logic [1:0]                  bank_rsp_valid,
  output logic [1:0]                  bank_rsp_write,
  output logic [1:0][BANK_TAG_W-1:0]  bank_rsp_tag,
  output logic [1:0][ECC_W-1:0]       bank_rsp_data,
  output logic [1:0]                  bank_rsp_error,
  output logic [1:0]                  bank_up,

  output logic [WADDR_W-1:0]          sram_a,
  output logic                        sram_ce_n,
  output logic                        sram_we_n,
  output logic                        sram_adv_ld_n,
  output logic                        sram_oe_n,
  inout  wire  [35:0]                 sram0_dq,
  inout  wire  [35:0]                 sram1_dq,
  output logic [3:0]                  sram0_bw_n,
  output logic [3:0]                  sram1_bw_n,
  output logic                        sram0_clk,
  output logic                        sram1_clk
);

  localparam int COMMAND_W   = 1 + BANK_ADDR_W + ECC_W;
  localparam int OPEN_LOG2   = 4;

  logic [1:0]                  sram_cmd_valid;
  logic [1:0]                  sram_cmd_ready;
  logic [1:0][BANK_ADDR_W:0]   sram_cmd_head;
  logic [1:0][ECC_W-1:0]       sram_cmd_data;
  logic [1:0]                  sram_cmd_up;
  logic [1:0]                  sram_rsp_valid;
  logic [ECC_W-1:0]            sram_rsp_data;
  logic [1:0]                  sram_rsp_room;
  logic [1:0]                  sram_rsp_up;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 command_ready;
    logic                 command_up;
    logic                 response_valid;
    logic                 response_up;
    logic                 link_up;
    logic                 draining;
    logic                 push;
    logic                 pop;

    // crossings
    cdc_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(4)) u_xfifo_command (
      .wclk    (clk),
      .wrst_n  (rst_n),
      .w_valid (push),
      .w_ready (command_ready),
      .w_data  ({bank_cmd_write[b], bank_cmd_addr[b], bank_cmd_data[b]}),
      .rclk    (clk_sram),
      .rrst_n  (rst_sram_n),
      .r_valid (sram_cmd_valid[b]),
      .r_ready (sram_cmd_ready[b]),
      .r_data  ({sram_cmd_head[b], sram_cmd_data[b]}),
      .w_up    (command_up),
      .r_up    (sram_cmd_up[b])
    );

    // Responses are never held back in the core, and a bank has at most
    // 2 ** OPEN_LOG2 commands open, so this FIFO never fills.
    cdc_fifo #(.WIDTH(ECC_W), .DEPTH_LOG2(OPEN_LOG2 + 1)) u_xfifo_response (
      .wclk    (clk_sram),
      .wrst_n  (rst_sram_n),
      .w_valid (sram_rsp_valid[b]),
      .w_ready (sram_rsp_room[b]),
      .w_data  (sram_rsp_data),
      .rclk    (clk),
      .rrst_n  (rst_n),
      .r_valid (response_valid),
      .r_ready (1'b1),
      .r_data  (bank_rsp_data[b]),
      .w_up    (sram_rsp_up[b]),
      .r_up    (response_up)
    );

    assign link_up = command_up && response_up;

    // open commands, in order, so that responses get their tags back
    logic [OPEN_LOG2:0] open_head;
    logic [OPEN_LOG2:0] open_tail;
    logic [OPEN_LOG2:0] open_head_next;
    logic               open_empty;
    logic               open_full;

    logic               drained;

    assign open_empty = open_head == open_tail;
    assign drained    = open_tail + (OPEN_LOG2 + 1)'(push) == open_head + (OPEN_LOG2 + 1)'(pop);
    assign open_full  = (open_tail - open_head) == (OPEN_LOG2 + 1)'(2 ** OPEN_LOG2);

    assign bank_cmd_ready[b] = link_up && !draining && command_ready && !open_full;
    assign push = bank_cmd_valid[b] && bank_cmd_ready[b];

    // a reset of the sram side returns every open command with an error
    assign pop = response_valid || (draining && !open_empty);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        open_head <= '0;
        open_tail <= '0;
        draining  <= 1'b0;
      end else begin
        open_tail <= open_tail + (OPEN_LOG2 + 1)'(push);
        open_head <= open_head_next;
        draining  <= (draining || !link_up) && !drained;
      end

    // The entry at the next head is read one cycle ahead. A command pushed in
    // one cycle returns two cycles later at the earliest, so the read never
    // needs the word being written.
    assign open_head_next = open_head + (OPEN_LOG2 + 1)'(pop);

    sram_2p #(.WORDS(2 ** OPEN_LOG2), .BITS(1 + BANK_TAG_W)) u_open (
      .wclk  (clk),
      .we    (push),
      .waddr (open_tail[OPEN_LOG2-1:0]),
      .wdata ({bank_cmd_write[b], bank_cmd_tag[b]}),
      .rclk  (clk),
      .re    (1'b1),
      .raddr (open_head_next[OPEN_LOG2-1:0]),
      .rdata ({bank_rsp_write[b], bank_rsp_tag[b]})
    );

    assign bank_rsp_valid[b] = pop;
    assign bank_rsp_error[b] = !response_valid;
    assign bank_up[b]        = link_up && !draining;
  end

  sram_nobl_ctrl #(.CAPTURE_CYCLES(CAPTURE_CYCLES), .DQ_DELAY(DQ_DELAY)) u_controller (
    .clk_sram      (clk_sram),
    .clk_sram_pin  (clk_sram_pin),
    .rst_sram_n    (rst_sram_n),
    .cmd_valid     (sram_cmd_valid),
    .cmd_ready     (sram_cmd_ready),
    .cmd_head      (sram_cmd_head),
    .cmd_data      (sram_cmd_data),
    .cmd_up        (sram_cmd_up),
    .rsp_valid     (sram_rsp_valid),
    .rsp_data      (sram_rsp_data),
    .rsp_room      (sram_rsp_room),
    .rsp_up        (sram_rsp_up),
    .sram_a        (sram_a),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram0_dq      (sram0_dq),
    .sram1_dq      (sram1_dq),
    .sram0_bw_n    (sram0_bw_n),
    .sram1_bw_n    (sram1_bw_n),
    .sram0_clk     (sram0_clk),
    .sram1_clk     (sram1_clk)
  );

endmodule
