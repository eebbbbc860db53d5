module sram_nobl_ctrl
  import retx_pkg::*;
#(
  parameter int DEPTH_LOG2   = 5,
  parameter int LINK_STAGES  = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clk_sram,
  input  logic                        rst_sram_n,

  input  logic [1:0]                  cmd_valid,
  input  logic [1:0]                  cmd_write,
  input  logic [1:0][BANK_ADDR_W-1:0] cmd_addr,
  output logic [1:0]                  cmd_up,

  input  logic [1:0]                  part_up,
  output logic [1:0]                  strobe_valid,
  output logic [1:0]                  strobe_write,
  output logic [1:0]                  strobe_bank,

  output logic [WADDR_W-1:0]          sram_a,
  output logic                        sram_ce_n,
  output logic                        sram_we_n,
  output logic                        sram_adv_ld_n,
  output logic                        sram_oe_n
);

  // command crossings, {write, bank address}
  logic [1:0]                  head_valid;
  logic [1:0]                  head_pop;
  logic [1:0][BANK_ADDR_W:0]   head_data;
  logic [1:0]                  head_up;
  logic [1:0]                  cmd_ready;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cdc_fifo #(.WIDTH(1 + BANK_ADDR_W), .DEPTH_LOG2(DEPTH_LOG2)) u_xfifo_command (
      .wclk    (clk),
      .wrst_n  (rst_n),
      .w_valid (cmd_valid[b]),
      .w_ready (cmd_ready[b]),
      .w_data  ({cmd_write[b], cmd_addr[b]}),
      .rclk    (clk_sram),
      .rrst_n  (rst_sram_n),
      .r_valid (head_valid[b]),
      .r_ready (head_pop[b]),
      .r_data  (head_data[b]),
      .w_up    (cmd_up[b]),
      .r_up    (head_up[b])
    );
  end

  // synthesis translate_off
  always_ff @(posedge clk)
    if (|(cmd_valid & ~cmd_ready) && &cmd_up)
      $error("%m: command FIFO full");
  // synthesis translate_on

  // Every crossing of both banks is in service. The data parts' flags arrive
  // two cycles late, which only delays the start after a reset, because a
  // reset of either domain also takes down the command FIFOs here.
  logic [1:0] part_seen;
  logic       link_up;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n) begin
      part_seen <= '0;
      link_up   <= 1'b0;
    end else begin
      part_seen <= part_up;
      link_up   <= &head_up && &part_seen;
    end

  // one waiting command per bank, in bank order
  logic [1:0]                  next_valid;
  logic [1:0]                  next_write;
  logic [1:0][BANK_ADDR_W-1:0] next_addr;

  // choice
  // A command goes out when it keeps the bus direction of the last command
  // or follows an idle cycle, so every change of direction has one idle
  // cycle. After an idle cycle the command that changes the direction goes
  // first, and otherwise the banks alternate. A bank issues at most every
  // second cycle, because its next command is fetched after the last one
  // leaves, so a command that waits for a turn sees an idle cycle within two.
  // A waiting command is cleared in the cycle after the link goes down, and
  // one issued in that cycle is harmless, because a reset of either domain
  // also resets the core's view of the history.
  logic       quiet;
  logic       last_write;
  logic       last_bank;
  logic [1:0] fit;
  logic [1:0] take;
  logic       issue;
  logic       select;
  logic       tie_select;

  for (genvar b = 0; b < 2; b++) begin : g_fit
    assign fit[b] = next_valid[b] && (quiet || next_write[b] == last_write);
  end

  assign tie_select = (quiet && next_write[0] != next_write[1]) ? next_write[1] != last_write : !last_bank;
  assign take       = {fit[1] && (!fit[0] || tie_select), fit[0] && (!fit[1] || !tie_select)};
  assign issue      = |fit;
  assign select     = take[1];

  for (genvar b = 0; b < 2; b++) begin : g_next
    // The pop is a flip-flop of its own, equal to up && !next_valid, so it
    // reaches the FIFO's pointer logic without a gate.
    logic valid_next;
    logic pop;

    always_comb
      if (!link_up)
        valid_next = 1'b0;
      else if (pop)
        valid_next = head_valid[b];
      else
        valid_next = next_valid[b] && !take[b];

    always_ff @(posedge clk_sram or negedge rst_sram_n)
      if (!rst_sram_n) begin
        next_valid[b] <= 1'b0;
        pop           <= 1'b0;
      end else begin
        next_valid[b] <= valid_next;
        pop           <= &head_up && &part_seen && !valid_next;
      end

    assign head_pop[b] = pop;

    always_ff @(posedge clk_sram)
      if (pop) begin
        next_write[b] <= head_data[b][BANK_ADDR_W];
        next_addr[b]  <= head_data[b][BANK_ADDR_W-1:0];
      end
  end

  // issued command
  logic                   issue_valid;
  logic                   issue_write;
  logic                   issue_bank;
  logic [BANK_ADDR_W-1:0] issue_addr;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n) begin
      issue_valid <= 1'b0;
      quiet       <= 1'b1;
      last_write  <= 1'b0;
      last_bank   <= 1'b0;
    end else begin
      issue_valid <= issue;
      quiet       <= !issue;
      if (issue) begin
        last_write <= next_write[select];
        last_bank  <= select;
      end
    end

  always_ff @(posedge clk_sram) begin
    issue_write <= next_write[select];
    issue_bank  <= select;
    issue_addr  <= next_addr[select];
  end

  // strobes to the data parts, one copy for each
  // The copies are device flip-flops because synthesis merges equal registers.
  for (genvar p = 0; p < 2; p++) begin : g_strobe
    (* keep *) FD1S3DX u_valid (.CD(!rst_sram_n), .D(issue), .CK(clk_sram), .Q(strobe_valid[p]));
    (* keep *) FD1S3DX u_write (.CD(!rst_sram_n), .D(next_write[select]), .CK(clk_sram), .Q(strobe_write[p]));
    (* keep *) FD1S3DX u_bank  (.CD(!rst_sram_n), .D(select), .CK(clk_sram), .Q(strobe_bank[p]));
  end

  // The pins wait as many cycles as the strobes take through their link
  // stages to the far data part.
  logic [LINK_STAGES-1:0][WADDR_W-1:0] address_delay;
  logic [LINK_STAGES-1:0]              valid_delay;
  logic [LINK_STAGES-1:0]              write_delay;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[LINK_STAGES-2:0], issue_valid};

  always_ff @(posedge clk_sram) begin
    address_delay <= {address_delay[LINK_STAGES-2:0], {issue_addr, issue_bank}};
    write_delay   <= {write_delay[LINK_STAGES-2:0], issue_write};
  end

  // address and control pins, registered in their I/O cells
  logic [WADDR_W-1:0] address_out;
  logic               valid_out;
  logic               write_out;

  assign address_out = address_delay[LINK_STAGES-1];
  assign valid_out   = valid_delay[LINK_STAGES-1];
  assign write_out   = write_delay[LINK_STAGES-1];

  for (genvar i = 0; i < WADDR_W; i++) begin : g_address
    OFS1P3DX u_register (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(address_out[i]), .Q(sram_a[i]));
  end

  OFS1P3BX u_ce_register  (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(!valid_out), .Q(sram_ce_n));
  OFS1P3BX u_we_register  (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(!(valid_out && write_out)), .Q(sram_we_n));
  OFS1P3DX u_adv_register (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(1'b0), .Q(sram_adv_ld_n));

  // output enable held high in reset, from a flip-flop next to its pin
  logic idle_pin;
  (* keep *) FD1S3BX u_idle (.PD(!rst_sram_n), .D(1'b0), .CK(clk_sram), .Q(idle_pin));
  OFS1P3BX u_oe_register (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(idle_pin), .Q(sram_oe_n));

endmodule
