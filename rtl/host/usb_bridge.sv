module usb_bridge (
  input  logic        clk_usb,
  input  logic        rst_usb_n,

  input  logic [7:0]  usb_d_in,
  (* syn_useioff *) output logic [7:0] usb_d_out,
  output logic        usb_d_oe_n,
  output logic        usb_d_oe_next_n,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  (* syn_useioff *) output logic       usb_rd_n,
  (* syn_useioff *) output logic       usb_wr_n,
  (* syn_useioff *) output logic       usb_oe_n,
  (* syn_useioff *) output logic       usb_siwu_n,

  input  logic        clk_hk,
  input  logic        hk_enable,
  input  logic        rst_hk_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_data,
  output logic        rsp_up
);

  localparam logic [7:0] OPCODE_WRITE = 8'h57;
  localparam logic [7:0] OPCODE_READ  = 8'h52;

  // pin samples
  // A byte moves at a rising CLKOUT edge when the strobe and the flag were
  // both low before it. The samples and the strobe's previous value tell,
  // one cycle later, whether it did. The strobes are taken from the bus
  // state rather than read back, so the pin registers drive only their pads
  // and can sit in the I/O cells.
  logic [7:0] d_sample;
  logic       rxf_sample_n;
  logic       txe_sample_n;
  logic       rd_previous_n;
  logic       wr_previous_n;
  logic       read_strobe;
  logic       write_strobe;
  logic       received;
  logic       sent;

  always_ff @(posedge clk_usb)
    d_sample <= usb_d_in;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      rxf_sample_n  <= 1'b1;
      txe_sample_n  <= 1'b1;
      rd_previous_n <= 1'b1;
      wr_previous_n <= 1'b1;
    end else begin
      rxf_sample_n  <= usb_rxf_n;
      txe_sample_n  <= usb_txe_n;
      rd_previous_n <= !read_strobe;
      wr_previous_n <= !write_strobe;
    end

  assign received = !rd_previous_n && !rxf_sample_n;
  assign sent     = !wr_previous_n && !txe_sample_n;

  // received bytes
  // RD# is released one cycle after the decision, so up to three bytes can
  // still arrive after the buffer last showed room.
  logic [3:0][7:0] byte_buffer;
  logic [1:0]      byte_head;
  logic [1:0]      byte_tail;
  logic [2:0]      byte_count;
  logic            byte_pop;
  logic [7:0]      byte_next;

  assign byte_next = byte_buffer[byte_head];

  always_ff @(posedge clk_usb)
    if (received)
      byte_buffer[byte_tail] <= d_sample;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      byte_head  <= '0;
      byte_tail  <= '0;
      byte_count <= '0;
    end else begin
      byte_tail  <= byte_tail + 2'(received);
      byte_head  <= byte_head + 2'(byte_pop);
      byte_count <= byte_count + 3'(received) - 3'(byte_pop);
    end

  // command parser
  logic        command_write;
  logic [2:0]  command_left;
  logic [47:0] command_fields;
  logic        command_full;
  logic        command_push;
  logic        command_room;
  logic        parsing;

  assign byte_pop = byte_count != '0 && !command_full;
  assign command_push = command_full && command_room;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      parsing        <= 1'b0;
      command_write  <= 1'b0;
      command_left   <= '0;
      command_fields <= '0;
      command_full   <= 1'b0;
    end else begin
      if (command_push)
        command_full <= 1'b0;
      if (byte_pop) begin
        if (!parsing) begin
          if (byte_next == OPCODE_WRITE || byte_next == OPCODE_READ) begin
            parsing       <= 1'b1;
            command_write <= byte_next == OPCODE_WRITE;
            command_left  <= byte_next == OPCODE_WRITE ? 3'd6 : 3'd2;
          end
        end else begin
          command_fields <= {command_fields[39:0], byte_next};
          command_left   <= command_left - 1'b1;
          if (command_left == 3'd1) begin
            parsing      <= 1'b0;
            command_full <= 1'b1;
          end
        end
      end
    end

  // a read carries only its address, which then sits in the low 16 bits
  logic [15:0] command_addr;
  logic [31:0] command_data;

  assign command_addr = command_write ? command_fields[47:32] : command_fields[15:0];
  assign command_data = command_write ? command_fields[31:0] : 32'd0;

  logic cmd_pop;
  logic command_usb_up;
  logic command_hk_up;

  assign cmd_pop = cmd_ready && hk_enable;

  cdc_fifo #(.WIDTH(49), .DEPTH_LOG2(2)) u_xfifo_command (
    .wclk    (clk_usb),
    .wrst_n  (rst_usb_n),
    .w_valid (command_full),
    .w_ready (command_room),
    .w_data  ({command_write, command_addr, command_data}),
    .rclk    (clk_hk),
    .rrst_n  (rst_hk_n),
    .r_valid (cmd_valid),
    .r_ready (cmd_pop),
    .r_data  ({cmd_write, cmd_addr, cmd_data}),
    .w_up    (command_usb_up),
    .r_up    (command_hk_up)
  );

  // answers
  logic        answer_valid;
  logic        answer_pop;
  logic [31:0] answer_word;
  logic        rsp_push;
  logic        rsp_room;
  logic        answer_hk_up;
  logic        answer_usb_up;

  assign rsp_push = rsp_valid && hk_enable;
  assign rsp_ready = rsp_room;

  cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_xfifo_answer (
    .wclk    (clk_hk),
    .wrst_n  (rst_hk_n),
    .w_valid (rsp_push),
    .w_ready (rsp_room),
    .w_data  (rsp_data),
    .rclk    (clk_usb),
    .rrst_n  (rst_usb_n),
    .r_valid (answer_valid),
    .r_ready (answer_pop),
    .r_data  (answer_word),
    .w_up    (answer_hk_up),
    .r_up    (answer_usb_up)
  );

  // host link in service on each side
  assign rsp_up = answer_hk_up && command_hk_up;

  // bus sequencer
  // OE# leads RD# by a cycle so the bridge can turn the bus round. A written
  // byte is followed by a cycle with WR# high, so the sampled TXE# always
  // tells whether the strobe moved the byte, and a refused byte is sent again.
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_TURN,
    BUS_READ,
    BUS_WRITE,
    BUS_WRITE_CHECK,
    BUS_RELEASE
  } bus_state_e;

  bus_state_e bus_state;
  bus_state_e bus_next;
  logic [1:0] answer_byte;
  logic [1:0] answer_byte_next;
  logic [1:0] answer_next;
  logic       read_room;

  function automatic logic [7:0] byte_of(input logic [31:0] word, input logic [1:0] index);
    return word[8 * (3 - 32'(index)) +: 8];
  endfunction

  assign read_strobe  = bus_state == BUS_READ;
  assign write_strobe = bus_state == BUS_WRITE;

  assign read_room = byte_count + 3'(received) <= 3'd2 && command_usb_up && answer_usb_up;
  assign answer_next = answer_byte + 1'b1;
  assign answer_pop = bus_state == BUS_WRITE_CHECK && sent && answer_byte == 2'd3;

  always_comb begin
    bus_next         = bus_state;
    answer_byte_next = answer_byte;
    case (bus_state)
      BUS_IDLE:
        if (answer_valid && !txe_sample_n)
          bus_next = BUS_WRITE;
        else if (!rxf_sample_n && read_room)
          bus_next = BUS_READ_TURN;

      BUS_READ_TURN:
        bus_next = BUS_READ;

      BUS_READ:
        if (rxf_sample_n || !read_room)
          bus_next = BUS_RELEASE;

      BUS_WRITE:
        bus_next = BUS_WRITE_CHECK;

      BUS_WRITE_CHECK:
        if (!sent)
          bus_next = BUS_WRITE;
        else if (answer_byte == 2'd3) begin
          bus_next         = BUS_RELEASE;
          answer_byte_next = '0;
        end else begin
          bus_next         = BUS_WRITE;
          answer_byte_next = answer_next;
        end

      BUS_RELEASE:
        bus_next = BUS_IDLE;

      default:
        bus_next = BUS_IDLE;
    endcase
  end

  // pin registers
  // Every pin register is loaded from the next state in every cycle, with no
  // enable, because the output and tristate flip-flops of one I/O cell share
  // a single clock enable. The data follows the answer word's selected byte,
  // which the bus sees only while it is driven. The FPGA form loads one
  // tristate flip-flop per data pin from the enable's next state, because
  // synthesis would merge eight equal registers here.
  assign usb_d_oe_next_n = bus_next != BUS_WRITE && bus_next != BUS_WRITE_CHECK;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      bus_state   <= BUS_IDLE;
      answer_byte <= '0;
      usb_rd_n    <= 1'b1;
      usb_oe_n    <= 1'b1;
      usb_wr_n    <= 1'b1;
      usb_d_oe_n  <= 1'b1;
      usb_d_out   <= '0;
      usb_siwu_n  <= 1'b1;
    end else begin
      bus_state   <= bus_next;
      answer_byte <= answer_byte_next;
      usb_rd_n    <= bus_next != BUS_READ;
      usb_oe_n    <= bus_next != BUS_READ_TURN && bus_next != BUS_READ;
      usb_wr_n    <= bus_next != BUS_WRITE;
      usb_d_oe_n  <= usb_d_oe_next_n;
      usb_d_out   <= byte_of(answer_word, answer_byte_next);
      usb_siwu_n  <= !(bus_state == BUS_WRITE_CHECK && bus_next == BUS_RELEASE);
    end

endmodule
