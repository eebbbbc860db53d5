module sram_2p #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);

  // A memory of 1,024 bits or more goes to block RAM even when it is shallow. Distributed RAM would take
  // a slice and a half for every 16 x 4 bits, and the fabric is the scarce resource, not block RAM.
  // A read of the word being written in the same cycle is undefined, as in the chip's macro. Simulation
  // returns X for it, and synthesis is told not to build logic that would return the old word.
  logic [BITS-1:0] array_data;

`ifdef SYNTHESIS
  localparam bit LANES_BUILT = OUTPUT_REGISTER && WORDS * BITS >= 1024;
`else
  localparam bit LANES_BUILT = 1'b0;
`endif

`ifdef SYNTHESIS
  // Synthesis does not use the block RAM's output register, so a memory with the output register is
  // built from DP16KD lanes of 1,024 x 18 with REGMODE_B set. The register then replaces a fabric
  // flip-flop behind the RAM, whose clock to output of over 4 ns left little of a 125 MHz cycle.
  if (LANES_BUILT) begin : g_lanes
    localparam int LANES = (BITS + 17) / 18;

    if (WORDS > 1024) begin : g_depth_check
      $error("sram_2p: the output register is built for 1,024 words at most");
    end

    logic [9:0]          write_address;
    logic [9:0]          read_address;
    logic [LANES*18-1:0] write_data;
    logic [LANES*18-1:0] read_data;

    assign write_address = 10'(waddr);
    assign read_address  = 10'(raddr);
    assign write_data    = (LANES * 18)'(wdata);
    assign rdata         = read_data[BITS-1:0];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [17:0] din;
      logic [17:0] dout;

      assign din = write_data[l * 18 +: 18];
      assign read_data[l * 18 +: 18] = dout;

      DP16KD #(
        .DATA_WIDTH_A (18), .DATA_WIDTH_B (18), .REGMODE_A ("NOREG"), .REGMODE_B ("OUTREG"), .GSR ("DISABLED")
      ) u_block (
        .CLKA (wclk), .CEA (1'b1), .OCEA (1'b1), .WEA (we), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (write_address[9]), .ADA12 (write_address[8]), .ADA11 (write_address[7]),
        .ADA10 (write_address[6]), .ADA9 (write_address[5]), .ADA8 (write_address[4]),
        .ADA7 (write_address[3]), .ADA6 (write_address[2]), .ADA5 (write_address[1]),
        .ADA4 (write_address[0]), .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
        .DIA17 (din[17]), .DIA16 (din[16]), .DIA15 (din[15]), .DIA14 (din[14]), .DIA13 (din[13]),
        .DIA12 (din[12]), .DIA11 (din[11]), .DIA10 (din[10]), .DIA9 (din[9]), .DIA8 (din[8]),
        .DIA7 (din[7]), .DIA6 (din[6]), .DIA5 (din[5]), .DIA4 (din[4]), .DIA3 (din[3]),
        .DIA2 (din[2]), .DIA1 (din[1]), .DIA0 (din[0]),
        .CLKB (rclk), .CEB (re), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (read_address[9]), .ADB12 (read_address[8]), .ADB11 (read_address[7]),
        .ADB10 (read_address[6]), .ADB9 (read_address[5]), .ADB8 (read_address[4]),
        .ADB7 (read_address[3]), .ADB6 (read_address[2]), .ADB5 (read_address[1]),
        .ADB4 (read_address[0]), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .DOB17 (dout[17]), .DOB16 (dout[16]), .DOB15 (dout[15]), .DOB14 (dout[14]),
        .DOB13 (dout[13]), .DOB12 (dout[12]), .DOB11 (dout[11]), .DOB10 (dout[10]),
        .DOB9 (dout[9]), .DOB8 (dout[8]), .DOB7 (dout[7]), .DOB6 (dout[6]), .DOB5 (dout[5]),
        .DOB4 (dout[4]), .DOB3 (dout[3]), .DOB2 (dout[2]), .DOB1 (dout[1]), .DOB0 (dout[0])
      );
    end
  end
`endif

  if (!LANES_BUILT && WORDS * BITS >= 1024) begin : g_block
    (* ram_style = "block", no_rw_check *) logic [BITS-1:0] memory [WORDS];

    always_ff @(posedge wclk)
      if (we)
        memory[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (re)
`ifdef SYNTHESIS
        array_data <= memory[raddr];
`else
        array_data <= we && waddr == raddr ? 'x : memory[raddr];
`endif
  end else if (!LANES_BUILT) begin : g_distributed
    (* no_rw_check *) logic [BITS-1:0] memory [WORDS];

    always_ff @(posedge wclk)
      if (we)
        memory[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (re)
`ifdef SYNTHESIS
        array_data <= memory[raddr];
`else
        array_data <= we && waddr == raddr ? 'x : memory[raddr];
`endif
  end

  // the output register of the chip's pipelined read option, loaded in every cycle
  if (!LANES_BUILT) begin : g_fabric_output
    if (OUTPUT_REGISTER) begin : g_output_register
      always_ff @(posedge rclk)
        rdata <= array_data;
    end else begin : g_direct
      assign rdata = array_data;
    end
  end

endmodule

`ifdef SYNTHESIS
// The ports and parameters of the ECP5 block RAM that sram_2p uses, so that the front end can elaborate
// the lanes. synth_ecp5 puts its own library cell in place of this blackbox.
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string GSR          = "ENABLED"
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
  input  logic DIA3, DIA2, DIA1, DIA0,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
  output logic DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
