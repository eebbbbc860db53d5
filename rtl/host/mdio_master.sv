module mdio_master #(
  parameter int MDC_DIVIDE = 10
) (
  input  logic        clk_hk,
  input  logic        hk_enable,
  input  logic        rst_hk_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe,
  input  logic [1:0]  mdio_in,
  output logic [5:0]  phy_hold
);

  localparam logic [7:0] REG_COMMAND   = 8'h00;
  localparam logic [7:0] REG_PHY_RESET = 8'h04;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam int PHASE_W = $clog2(MDC_DIVIDE);
  localparam int RISE    = MDC_DIVIDE / 2;

  // frame bits: 32 preamble, start, op, phy, register, turnaround, data
  localparam int FRAME_BITS  = 64;
  localparam int DRIVE_READ  = 46;
  localparam int DATA_FIRST  = 48;

  logic               busy;
  logic               bus;
  logic               reading;
  logic [FRAME_BITS-1:0] frame;
  logic [5:0]         bit_index;
  logic [PHASE_W-1:0] phase;
  logic [15:0]        read_data;
  logic               clock_high;
  logic               drive;
  logic [1:0]         mdio_sync;
  logic               frame_bit;

  assign frame_bit = frame[FRAME_BITS-1];

  cdc_sync #(.WIDTH(2)) u_cdc_mdio (
    .clk   (clk_hk),
    .rst_n (rst_hk_n),
    .d     (mdio_in),
    .q     (mdio_sync)
  );

  // command and bit timing
  logic start;
  logic bit_end;

  assign start   = !busy && reg_write && reg_addr == REG_COMMAND &&
                   (reg_wdata[27:26] == OP_WRITE || reg_wdata[27:26] == OP_READ);
  assign bit_end = busy && phase == PHASE_W'(MDC_DIVIDE - 1);

  // MDIO changes with the falling MDC edge. Read data is sampled at the
  // rising edge through the synchronizer, so the sample is the pin's value
  // one or two cycles earlier, after the PHY's 300 ns output delay.
  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n) begin
      phase      <= '0;
      read_data  <= '0;
      clock_high <= 1'b0;
      phy_hold   <= '0;
    end else if (hk_enable) begin
      if (reg_write && reg_addr == REG_PHY_RESET)
        phy_hold <= reg_wdata[5:0];

      phase <= bit_end || !busy ? '0 : phase + 1'b1;
      if (busy && phase == PHASE_W'(RISE)) begin
        clock_high <= 1'b1;
        if (reading && bit_index >= 6'(DATA_FIRST))
          read_data <= {read_data[14:0], mdio_sync[bus]};
      end
      if (bit_end)
        clock_high <= 1'b0;
    end

  // frame shifter, clocked at a start and at the end of each bit
  // The gate is open while the reset is asserted, so the flip-flops behind it
  // also take the reset at a clock edge, which a two-state simulation needs
  // when the reset starts low and shows no falling edge.
  logic clk_shift;
  logic shift_enable;

  assign shift_enable = start || bit_end || !rst_hk_n;

  clock_gate u_shift_gate (
    .clk         (clk_hk),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_shift or negedge rst_hk_n)
    if (!rst_hk_n) begin
      busy      <= 1'b0;
      bus       <= 1'b0;
      reading   <= 1'b0;
      frame     <= '0;
      bit_index <= '0;
      drive     <= 1'b0;
    end else if (hk_enable && shift_enable) begin
      if (!busy) begin
        busy      <= 1'b1;
        bus       <= reg_wdata[28];
        reading   <= reg_wdata[27:26] == OP_READ;
        frame     <= {32'hffff_ffff, 2'b01, reg_wdata[27:16], 2'b10, reg_wdata[15:0]};
        bit_index <= '0;
        drive     <= 1'b1;
      end else begin
        frame     <= {frame[FRAME_BITS-2:0], 1'b1};
        bit_index <= bit_index + 1'b1;
        drive     <= !reading || bit_index + 1'b1 < 6'(DRIVE_READ);
        if (bit_index == 6'(FRAME_BITS - 1)) begin
          busy  <= 1'b0;
          drive <= 1'b0;
        end
      end
    end

  // pins
  always_comb begin
    mdc      = '0;
    mdio_oe  = '0;
    mdio_out = '0;
    mdc[bus]      = busy && clock_high;
    mdio_oe[bus]  = busy && drive;
    mdio_out[bus] = frame_bit;
  end

  // register reads
  always_comb
    case (reg_addr)
      REG_COMMAND:   reg_rdata = {busy, 15'd0, read_data};
      REG_PHY_RESET: reg_rdata = {26'd0, phy_hold};
      default:       reg_rdata = '0;
    endcase

endmodule
