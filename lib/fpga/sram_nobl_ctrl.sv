module sram_nobl_ctrl
  import retx_pkg::*;
#(
  parameter int CAPTURE_CYCLES = 3,
  parameter int DQ_DELAY       = 0
) (
  input  logic                        clk_sram,
  input  logic                        clk_sram_pin,
  input  logic                        rst_sram_n,

  input  logic [1:0]                  cmd_valid,
  output logic [1:0]                  cmd_ready,
  input  logic [1:0][BANK_ADDR_W:0]   cmd_head,
  input  logic [1:0][ECC_W-1:0]       cmd_data,
  input  logic [1:0]                  cmd_up,

  output logic [1:0]                  rsp_valid,
  output logic [ECC_W-1:0]            rsp_data,
  input  logic [1:0]                  rsp_room,
  input  logic [1:0]                  rsp_up,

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

  // The part drives read data after the clock edge that follows the address, so
  // the data is in the input registers CAPTURE_CYCLES after the command leaves its
  // output register. Then one register near each part and one for the FIFO.
  localparam int TRACK = CAPTURE_CYCLES + 3;

  // the crossings are in service, registered because a late start or stop by one cycle is harmless
  logic link_up;
  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n)
      link_up <= 1'b0;
    else
      link_up <= &cmd_up && &rsp_up;

  // the next pair is taken from the command FIFOs while the current pair is issued,
  // cmd_head is {write, bank address}
  logic [1:0]                  next_valid;
  logic [1:0]                  next_write;
  logic [1:0][BANK_ADDR_W-1:0] next_addr;
  logic [1:0][ECC_W-1:0]       next_data;

  // current pair and its plan: todo[0] an idle cycle, todo[1] the first command, todo[2] the second
  logic [1:0]                  slot_write;
  logic [1:0][BANK_ADDR_W-1:0] slot_addr;
  logic [1:0][ECC_W-1:0]       slot_data;
  logic [2:0]                  todo;
  logic                        first_select;

  logic                        issue_valid;
  logic                        issue_write;
  logic                        issue_bank;
  logic [BANK_ADDR_W-1:0]      issue_addr;
  logic [ECC_W-1:0]            issue_data;

  // this cycle's step, decoded from registers only
  logic issue;
  logic issue_select;
  logic issue_is_write;
  logic pair_done;
  logic load;
  logic room;

  // A bank has at most 16 commands open against 32 response entries, so a
  // room flag one cycle old is enough.
  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n)
      room <= 1'b0;
    else
      room <= &rsp_room;

  assign issue          = link_up && !todo[0] && todo[2:1] != 2'b00;
  assign issue_select   = todo[1] ? first_select : !first_select;
  assign issue_is_write = issue_select ? slot_write[1] : slot_write[0];
  assign pair_done      = (todo & (todo - 3'd1)) == 3'd0;
  assign load           = pair_done && link_up && room;

  // Writes go first within a pair, and a write right after a read waits one cycle
  // for the read data to leave the DQ bus. Without that cycle the release would
  // overlap the first write data by up to 0.73 ns at the worst assumed figures.
  // A read right after a write still meets the write data on the bus, which the
  // interface budget lists as a risk.
  logic new_first;
  logic new_first_write;
  logic new_idle;

  assign new_first       = next_valid == 2'b10 || (next_valid == 2'b11 && !next_write[0] && next_write[1]);
  assign new_first_write = new_first ? next_write[1] : next_write[0];
  assign new_idle        = next_valid != 2'b00 && new_first_write && issue && !issue_is_write;

  for (genvar b = 0; b < 2; b++) begin : g_next
    // The pop is a flip-flop of its own, equal to link_up && !next_valid, so it
    // reaches the FIFO's pointer logic without a gate. The next pair refills
    // while the current one issues.
    logic valid_next;
    logic pop;

    always_comb
      if (!link_up)
        valid_next = 1'b0;
      else if (cmd_ready[b])
        valid_next = cmd_valid[b];
      else if (load)
        valid_next = 1'b0;
      else
        valid_next = next_valid[b];

    always_ff @(posedge clk_sram or negedge rst_sram_n)
      if (!rst_sram_n) begin
        next_valid[b] <= 1'b0;
        pop           <= 1'b0;
      end else begin
        next_valid[b] <= valid_next;
        pop           <= &cmd_up && &rsp_up && !valid_next;
      end

    assign cmd_ready[b] = pop;

    always_ff @(posedge clk_sram) begin
      if (cmd_ready[b]) begin
        next_write[b] <= cmd_head[b][BANK_ADDR_W];
        next_addr[b]  <= cmd_head[b][BANK_ADDR_W-1:0];
        next_data[b]  <= cmd_data[b];
      end
      if (load) begin
        slot_write[b] <= next_write[b];
        slot_addr[b]  <= next_addr[b];
        slot_data[b]  <= next_data[b];
      end
    end
  end

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n) begin
      todo         <= '0;
      first_select <= 1'b0;
      issue_valid  <= 1'b0;
    end else begin
      if (!link_up)
        todo <= '0;
      else if (load) begin
        todo         <= {next_valid == 2'b11, next_valid != 2'b00, new_idle};
        first_select <= new_first;
      end else if (todo[0])
        todo[0] <= 1'b0;
      else if (todo[1])
        todo[1] <= 1'b0;
      else
        todo[2] <= 1'b0;
      issue_valid <= issue;
    end

  always_ff @(posedge clk_sram) begin
    issue_write <= issue_is_write;
    issue_bank  <= issue_select;
    issue_addr  <= issue_select ? slot_addr[1] : slot_addr[0];
    issue_data  <= issue_select ? slot_data[1] : slot_data[0];
  end

  // write data and drive enable follow the command by two cycles. The two parts
  // sit on opposite edges of the die, so the drive enable is copied once per part
  // and then once per pin to keep each hop short.
  // The copies are device flip-flops because synthesis merges equal registers.
  logic                  drive;
  logic [1:0]            hold_part;
  logic [71:0]           hold_pin;
  logic [1:0][ECC_W-1:0] write_data;

  assign drive = issue_valid && issue_write;

  for (genvar p = 0; p < 2; p++) begin : g_hold_part
    (* keep *) FD1S3BX u_copy (.PD(!rst_sram_n), .D(!drive), .CK(clk_sram), .Q(hold_part[p]));
  end

  for (genvar i = 0; i < 72; i++) begin : g_hold_pin
    (* keep *) FD1S3BX u_copy (.PD(!rst_sram_n), .D(hold_part[i / 36]), .CK(clk_sram), .Q(hold_pin[i]));
  end

  always_ff @(posedge clk_sram)
    write_data <= {write_data[0], issue_data};

  // responses leave in issue order, a write answers with its completion
  logic [TRACK-1:0]  track_valid;
  logic [TRACK-1:0]  track_bank;
  logic [ECC_W-1:0]  pin_data;
  logic [71:0]       read_pins;
  logic [71:0]       capture;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n)
      track_valid <= '0;
    else if (!link_up)
      track_valid <= '0;
    else
      track_valid <= {track_valid[TRACK-2:0], issue_valid};

  always_ff @(posedge clk_sram) begin
    track_bank <= {track_bank[TRACK-2:0], issue_bank};
    capture    <= read_pins;
    rsp_data   <= pin_data;
  end

  assign rsp_valid = {track_valid[TRACK-1] && track_bank[TRACK-1], track_valid[TRACK-1] && !track_bank[TRACK-1]};

  // address and control pins, registered in their I/O cells
  logic [WADDR_W-1:0] address_out;
  assign address_out = {issue_addr, issue_bank};

  for (genvar i = 0; i < WADDR_W; i++) begin : g_address
    OFS1P3DX u_register (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(address_out[i]), .Q(sram_a[i]));
  end

  OFS1P3BX u_ce_register  (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(!issue_valid), .Q(sram_ce_n));
  OFS1P3BX u_we_register  (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(!(issue_valid && issue_write)), .Q(sram_we_n));
  OFS1P3DX u_adv_register (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(1'b0), .Q(sram_adv_ld_n));
  // output enable and byte writes are held high in reset, from a flip-flop next to each pin
  logic [8:0] idle_pin;
  for (genvar i = 0; i < 9; i++) begin : g_idle_pin
    (* keep *) FD1S3BX u_copy (.PD(!rst_sram_n), .D(1'b0), .CK(clk_sram), .Q(idle_pin[i]));
  end

  OFS1P3BX u_oe_register  (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(idle_pin[8]), .Q(sram_oe_n));

  for (genvar i = 0; i < 4; i++) begin : g_byte_write
    OFS1P3BX u_register0 (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(idle_pin[i]), .Q(sram0_bw_n[i]));
    OFS1P3BX u_register1 (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(idle_pin[4 + i]), .Q(sram1_bw_n[i]));
  end

  // data pins, output, tristate and input registers in each I/O cell
  logic [71:0] write_pins;

  assign write_pins = {write_data[1][71:68], write_data[1][63:32], write_data[1][67:64], write_data[1][31:0]};
  assign pin_data   = {capture[71:68], capture[35:32], capture[67:36], capture[31:0]};

  for (genvar i = 0; i < 72; i++) begin : g_dq
    logic out_bit;
    logic hold_bit;
    logic pad_bit;
    logic delayed_bit;

    OFS1P3DX u_out   (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(write_pins[i]), .Q(out_bit));
    OFS1P3BX u_hold  (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(hold_pin[i]), .Q(hold_bit));
    if (i < 36) begin : g_part0
      BB u_pad (.I(out_bit), .T(hold_bit), .O(pad_bit), .B(sram0_dq[i]));
    end else begin : g_part1
      BB u_pad (.I(out_bit), .T(hold_bit), .O(pad_bit), .B(sram1_dq[i - 36]));
    end
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY)) u_delay (.A(pad_bit), .Z(delayed_bit));
    IFS1P3DX u_in    (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(delayed_bit), .Q(read_pins[i]));
  end

  // sram clocks from the phase-shifted copy
  ODDRX1F u_clock0 (.SCLK(clk_sram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram0_clk));
  ODDRX1F u_clock1 (.SCLK(clk_sram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram1_clk));

endmodule
