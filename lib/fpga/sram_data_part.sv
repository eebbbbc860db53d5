module sram_data_part
  import retx_pkg::*;
#(
  parameter int CAPTURE_CYCLES = 3,
  parameter int DQ_DELAY       = 0,
  parameter int DEPTH_LOG2     = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_sram,
  input  logic             clk_sram_pin,
  input  logic             rst_sram_n,

  input  logic [1:0]       write_valid,
  input  logic [1:0][35:0] write_data,
  output logic [1:0]       write_up,
  output logic [1:0]       read_valid,
  input  logic [1:0]       read_ready,
  output logic [1:0][35:0] read_data,
  output logic [1:0]       read_up,

  input  logic             strobe_valid,
  input  logic             strobe_write,
  input  logic             strobe_bank,
  output logic             part_up,

  inout  wire  [35:0]      dq,
  output logic [3:0]       bw_n,
  output logic             sram_clk
);

  // crossings, one pair per bank
  logic [1:0]       head_valid;
  logic [1:0][35:0] head_data;
  logic [1:0]       head_pop;
  logic [1:0]       head_up;
  logic [1:0]       capture_push;
  logic [1:0]       capture_room;
  logic [1:0]       capture_up;
  logic [1:0]       write_ready;
  logic [35:0]      capture;

  // The FIFOs take the SRAM reset through a flip-flop of this part, so that
  // synthesis cannot merge their reset synchronizers with those of the other
  // parts across the die. It releases them one cycle after the part's own
  // reset, which comes through the link stages' reset copies.
  logic fifo_rst_n;

  (* keep *) FD1S3DX u_reset (.CD(!rst_sram_n), .D(1'b1), .CK(clk_sram), .Q(fifo_rst_n));

  // The FIFOs' core sides take the core reset through a flip-flop of this part as well, released one core cycle
  // after the core's. Each FIFO combines its two sides' resets into the asynchronous input of both of its reset
  // synchronizers, and with the core reset arriving from the middle of the die that input reached the SRAM
  // side's synchronizer 7.5 to 8.6 ns after the core reset's edge, against the 6.67 ns bound of the crossing
  // check (run record Place and route 18). With both copies here, the combined reset stays inside the part.
  logic core_rst_n;

  (* keep *) FD1S3DX u_core_reset (.CD(!rst_n), .D(1'b1), .CK(clk), .Q(core_rst_n));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) u_xfifo_write (
      .wclk    (clk),
      .wrst_n  (core_rst_n),
      .w_valid (write_valid[b]),
      .w_ready (write_ready[b]),
      .w_data  (write_data[b]),
      .rclk    (clk_sram),
      .rrst_n  (fifo_rst_n),
      .r_valid (head_valid[b]),
      .r_ready (head_pop[b]),
      .r_data  (head_data[b]),
      .w_up    (write_up[b]),
      .r_up    (head_up[b])
    );

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) u_xfifo_read (
      .wclk    (clk_sram),
      .wrst_n  (fifo_rst_n),
      .w_valid (capture_push[b]),
      .w_ready (capture_room[b]),
      .w_data  (capture),
      .rclk    (clk),
      .rrst_n  (core_rst_n),
      .r_valid (read_valid[b]),
      .r_ready (read_ready[b]),
      .r_data  (read_data[b]),
      .w_up    (capture_up[b]),
      .r_up    (read_up[b])
    );
  end

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n)
      part_up <= 1'b0;
    else
      part_up <= &head_up && &capture_up;

  // strobe from the controller, two cycles ahead of the bus cycle
  logic strobe_in_valid;
  logic strobe_in_write;
  logic strobe_in_bank;
  logic drive;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n) begin
      strobe_in_valid <= 1'b0;
      strobe_in_write <= 1'b0;
      strobe_in_bank  <= 1'b0;
    end else begin
      strobe_in_valid <= strobe_valid;
      strobe_in_write <= strobe_write;
      strobe_in_bank  <= strobe_bank;
    end

  assign drive = strobe_in_valid && strobe_in_write;

  // write data and drive enable, one copy of the enable per pin
  // The head is taken in the strobe's cycle and popped in the next, which
  // keeps the strobe out of the FIFO's pointer logic. The head is renewed in
  // time because the controller issues a bank at most every second cycle.
  // The copies are device flip-flops because synthesis merges equal registers.
  logic [35:0] write_word;
  logic [35:0] hold_pin;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n)
      head_pop <= '0;
    else
      head_pop <= {drive && strobe_in_bank, drive && !strobe_in_bank};

  always_ff @(posedge clk_sram)
    write_word <= head_data[strobe_in_bank];

  for (genvar i = 0; i < 36; i++) begin : g_hold_pin
    (* keep *) FD1S3BX u_copy (.PD(!rst_sram_n), .D(!drive), .CK(clk_sram), .Q(hold_pin[i]));
  end

  // capture and completion, in strobe order
  // A write is answered at the point where a read's data enters its FIFO, after both of its bus cycles.
  logic [CAPTURE_CYCLES-1:0] track_valid;
  logic [CAPTURE_CYCLES-1:0] track_bank;
  logic [35:0]               read_pins;

  always_ff @(posedge clk_sram or negedge rst_sram_n)
    if (!rst_sram_n) begin
      track_valid  <= '0;
      capture_push <= '0;
    end else if (!part_up) begin
      track_valid  <= '0;
      capture_push <= '0;
    end else begin
      track_valid  <= {track_valid[CAPTURE_CYCLES-2:0], strobe_in_valid};
      capture_push <= {track_valid[CAPTURE_CYCLES-1] && track_bank[CAPTURE_CYCLES-1],
                       track_valid[CAPTURE_CYCLES-1] && !track_bank[CAPTURE_CYCLES-1]};
    end

  always_ff @(posedge clk_sram) begin
    track_bank <= {track_bank[CAPTURE_CYCLES-2:0], strobe_in_bank};
    capture    <= read_pins;
  end

  // synthesis translate_off
  always_ff @(posedge clk_sram)
    if (&head_up && &capture_up) begin
      if (drive && !head_valid[strobe_in_bank])
        $error("%m: write strobe for bank %0d without write data", strobe_in_bank);
      if (|(capture_push & ~capture_room))
        $error("%m: read FIFO full");
    end

  always_ff @(posedge clk)
    if (|(write_valid & ~write_ready) && &write_up)
      $error("%m: write FIFO full");
  // synthesis translate_on

  // byte writes held high in reset, from a flip-flop next to each pin
  logic [3:0] idle_pin;

  for (genvar i = 0; i < 4; i++) begin : g_byte_write
    (* keep *) FD1S3BX u_copy (.PD(!rst_sram_n), .D(1'b0), .CK(clk_sram), .Q(idle_pin[i]));
    OFS1P3BX u_register (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(idle_pin[i]), .Q(bw_n[i]));
  end

  // data pins, output, tristate and input registers in each I/O cell
  for (genvar i = 0; i < 36; i++) begin : g_dq
    logic out_bit;
    logic hold_bit;
    logic pad_bit;
    logic delayed_bit;

    OFS1P3DX u_out  (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(write_word[i]), .Q(out_bit));
    OFS1P3BX u_hold (.PD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(hold_pin[i]), .Q(hold_bit));
    BB u_pad (.I(out_bit), .T(hold_bit), .O(pad_bit), .B(dq[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY)) u_delay (.A(pad_bit), .Z(delayed_bit));
    IFS1P3DX u_in   (.CD(1'b0), .SP(1'b1), .SCLK(clk_sram), .D(delayed_bit), .Q(read_pins[i]));
  end

  // sram clock from the phase-shifted copy
  ODDRX1F u_clock (.SCLK(clk_sram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

endmodule
