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

  // A bank has at most 2 ** OPEN_LOG2 commands open and each of its FIFOs
  // holds twice that, so none of them fills even with its far pointer late.
  localparam int OPEN_LOG2 = 4;
  localparam int FIFO_LOG2 = OPEN_LOG2 + 1;
  localparam int LINK_STAGES = 2;

  logic [1:0]                  held_valid;
  logic [1:0]                  held_write;
  logic [1:0][BANK_ADDR_W-1:0] held_addr;
  logic [1:0]                  command_up;
  logic [1:0][1:0]             write_valid;
  logic [1:0][1:0][35:0]       write_half;
  logic [1:0][1:0]             write_up;
  logic [1:0][1:0]             read_valid;
  logic [1:0][1:0]             read_ready;
  logic [1:0][1:0][35:0]       read_half;
  logic [1:0][1:0]             read_up;
  logic [1:0]                  part_up;
  logic [1:0]                  part_seen;
  logic [1:0]                  link_valid;
  logic [1:0]                  link_write;
  logic [1:0]                  link_bank;
  logic [1:0]                  strobe_valid;
  logic [1:0]                  strobe_write;
  logic [1:0]                  strobe_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic link_up;
    logic draining;
    logic push;
    logic pop;
    logic response_valid;

    // The five crossings of a bank share one joint reset, and the bank is in
    // service once all of them are up on this side.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        link_up <= 1'b0;
      else
        link_up <= command_up[b] && &write_up[b] && &read_up[b];

    // open commands, in order, so that responses get their tags back
    logic [OPEN_LOG2:0] open_head;
    logic [OPEN_LOG2:0] open_tail;
    logic [OPEN_LOG2:0] open_head_next;
    logic               open_empty;
    logic               open_full;
    logic               drained;

    logic [OPEN_LOG2:0] open_tail_next;

    assign open_empty     = open_head == open_tail;
    assign open_tail_next = open_tail + (OPEN_LOG2 + 1)'(push);
    assign drained        = open_tail_next == open_head_next;

    // The full flag is registered, so that the ready and the write strobes of
    // the data parts at both edges of the die come straight from registers.
    assign bank_cmd_ready[b] = link_up && !draining && !open_full;
    assign push = bank_cmd_valid[b] && bank_cmd_ready[b];

    // Write data enters the data parts' FIFOs at once and the command enters
    // the controller's a cycle later, so the data is there before the
    // controller can see the command, whatever the synchronizers do.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        held_valid[b] <= 1'b0;
      else
        held_valid[b] <= push;

    always_ff @(posedge clk)
      if (push) begin
        held_write[b] <= bank_cmd_write[b];
        held_addr[b]  <= bank_cmd_addr[b];
      end

    assign write_valid[b] = {2{push && bank_cmd_write[b]}};
    assign write_half[b]  = {{bank_cmd_data[b][71:68], bank_cmd_data[b][63:32]},
                             {bank_cmd_data[b][67:64], bank_cmd_data[b][31:0]}};

    // Both halves and the tag leave together, and a write is answered only
    // once both parts have driven its data.
    assign response_valid = &read_valid[b] && !open_empty;
    assign read_ready[b]  = {2{response_valid}};
    assign bank_rsp_data[b] = {read_half[b][1][35:32], read_half[b][0][35:32],
                               read_half[b][1][31:0], read_half[b][0][31:0]};

    // a reset of the sram side returns every open command with an error
    assign pop = response_valid || (draining && !open_empty);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        open_head <= '0;
        open_tail <= '0;
        open_full <= 1'b0;
        draining  <= 1'b0;
      end else begin
        open_tail <= open_tail_next;
        open_head <= open_head_next;
        open_full <= (open_tail_next - open_head_next) == (OPEN_LOG2 + 1)'(2 ** OPEN_LOG2);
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

  // SRAM reset distribution
  // The domain reset reaches the controller and each data part through flip-flops of their own: one for the
  // controller and one per link stage on the way to each data part, which the placer puts beside their loads.
  // A copy is cleared together with the one before it and released one clk_sram cycle after it, so no reset
  // net has to cross the die within one cycle (run record Place and route 17, where the direct net from the
  // synchronizer to a data part took 7.2 ns of routing against the 6.67 ns period). The controller leaves reset
  // one cycle after the domain's synchronizer and a data part LINK_STAGES cycles after it. The controller
  // issues nothing until both parts' up flags have come back through the links, so the later release of a
  // part is never seen by a command.
  logic                  controller_rst_n;
  logic [1:0]            part_rst_n;

  (* keep *) FD1S3DX u_reset_controller (.CD(!rst_sram_n), .D(1'b1), .CK(clk_sram), .Q(controller_rst_n));

  // The controller's command FIFOs take the core reset through a core flip-flop beside the controller for the
  // same reason as the data parts' FIFOs (sram_data_part.sv).
  logic controller_core_rst_n;

  (* keep *) FD1S3DX u_core_reset_controller (.CD(!rst_n), .D(1'b1), .CK(clk), .Q(controller_core_rst_n));

  // controller, address and control pins (bank 4)
  sram_nobl_ctrl #(.DEPTH_LOG2(FIFO_LOG2), .LINK_STAGES(LINK_STAGES)) u_controller (
    .clk           (clk),
    .rst_n         (controller_core_rst_n),
    .clk_sram      (clk_sram),
    .rst_sram_n    (controller_rst_n),
    .cmd_valid     (held_valid),
    .cmd_write     (held_write),
    .cmd_addr      (held_addr),
    .cmd_up        (command_up),
    .part_up       (part_seen),
    .strobe_valid  (strobe_valid),
    .strobe_write  (strobe_write),
    .strobe_bank   (strobe_bank),
    .sram_a        (sram_a),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n)
  );

  // strobe and service links
  // SRAM 0's data part lies across the die from the controller, so its
  // strobes and its service flag pass LINK_STAGES registers on the way, which
  // the placer spreads along the route. SRAM 1 gets the same stages to keep
  // both parts in step. The copies are device flip-flops because synthesis
  // merges equal registers.
  for (genvar p = 0; p < 2; p++) begin : g_link
    logic [LINK_STAGES:0] valid_stage;
    logic [LINK_STAGES:0] write_stage;
    logic [LINK_STAGES:0] bank_stage;
    logic [LINK_STAGES:0] up_stage;
    logic [LINK_STAGES:0] reset_stage;

    assign reset_stage[0] = rst_sram_n;
    assign valid_stage[0] = strobe_valid[p];
    assign write_stage[0] = strobe_write[p];
    assign bank_stage[0]  = strobe_bank[p];
    assign up_stage[0]    = part_up[p];

    for (genvar k = 1; k <= LINK_STAGES; k++) begin : g_stage
      (* keep *) FD1S3DX u_reset (.CD(!reset_stage[k-1]), .D(1'b1), .CK(clk_sram), .Q(reset_stage[k]));
      (* keep *) FD1S3DX u_valid (.CD(!reset_stage[k]), .D(valid_stage[k-1]), .CK(clk_sram), .Q(valid_stage[k]));
      (* keep *) FD1S3DX u_write (.CD(!reset_stage[k]), .D(write_stage[k-1]), .CK(clk_sram), .Q(write_stage[k]));
      (* keep *) FD1S3DX u_bank  (.CD(!reset_stage[k]), .D(bank_stage[k-1]),  .CK(clk_sram), .Q(bank_stage[k]));
      // The service flag runs the other way, and its stage k shares a slice with the strobes' stage
      // LINK_STAGES + 1 - k at the fixed sites of the floorplan, so it takes that stage's reset: the two
      // flip-flops of a slice share one set/reset. Every link register holds 0 and is fed 0 when it is
      // released, so the order of the releases does not matter.
      (* keep *) FD1S3DX u_up    (.CD(!reset_stage[LINK_STAGES + 1 - k]), .D(up_stage[k-1]), .CK(clk_sram),
                                  .Q(up_stage[k]));
    end

    assign part_rst_n[p] = reset_stage[LINK_STAGES];

    assign link_valid[p] = valid_stage[LINK_STAGES];
    assign link_write[p] = write_stage[LINK_STAGES];
    assign link_bank[p]  = bank_stage[LINK_STAGES];
    assign part_seen[p]  = up_stage[LINK_STAGES];
  end

  // data parts, SRAM 0 (bank 6) and SRAM 1 (bank 3)
  sram_data_part #(.CAPTURE_CYCLES(CAPTURE_CYCLES), .DQ_DELAY(DQ_DELAY), .DEPTH_LOG2(FIFO_LOG2)) u_data0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_sram     (clk_sram),
    .clk_sram_pin (clk_sram_pin),
    .rst_sram_n   (part_rst_n[0]),
    .write_valid  ({write_valid[1][0], write_valid[0][0]}),
    .write_data   ({write_half[1][0], write_half[0][0]}),
    .write_up     ({write_up[1][0], write_up[0][0]}),
    .read_valid   ({read_valid[1][0], read_valid[0][0]}),
    .read_ready   ({read_ready[1][0], read_ready[0][0]}),
    .read_data    ({read_half[1][0], read_half[0][0]}),
    .read_up      ({read_up[1][0], read_up[0][0]}),
    .strobe_valid (link_valid[0]),
    .strobe_write (link_write[0]),
    .strobe_bank  (link_bank[0]),
    .part_up      (part_up[0]),
    .dq           (sram0_dq),
    .bw_n         (sram0_bw_n),
    .sram_clk     (sram0_clk)
  );

  sram_data_part #(.CAPTURE_CYCLES(CAPTURE_CYCLES), .DQ_DELAY(DQ_DELAY), .DEPTH_LOG2(FIFO_LOG2)) u_data1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_sram     (clk_sram),
    .clk_sram_pin (clk_sram_pin),
    .rst_sram_n   (part_rst_n[1]),
    .write_valid  ({write_valid[1][1], write_valid[0][1]}),
    .write_data   ({write_half[1][1], write_half[0][1]}),
    .write_up     ({write_up[1][1], write_up[0][1]}),
    .read_valid   ({read_valid[1][1], read_valid[0][1]}),
    .read_ready   ({read_ready[1][1], read_ready[0][1]}),
    .read_data    ({read_half[1][1], read_half[0][1]}),
    .read_up      ({read_up[1][1], read_up[0][1]}),
    .strobe_valid (link_valid[1]),
    .strobe_write (link_write[1]),
    .strobe_bank  (link_bank[1]),
    .part_up      (part_up[1]),
    .dq           (sram1_dq),
    .bw_n         (sram1_bw_n),
    .sram_clk     (sram1_clk)
  );

endmodule
