module trace_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trace_valid,
  input  logic [107:0] trace_data,

  input  logic         clk_hk,
  input  logic         hk_enable,
  input  logic         rst_hk_n,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  localparam int ENTRIES = 4096;
  localparam int INDEX_W = 12;
  localparam int COUNT_W = 13;
  localparam int ENTRY_W = 108;

  localparam logic [6:0] REG_CONTROL       = 7'h00;
  localparam logic [6:0] REG_STATUS        = 7'h04;
  localparam logic [6:0] REG_PRE_TRIGGER   = 7'h08;
  localparam logic [6:0] REG_TRIGGER_INDEX = 7'h0C;
  localparam logic [6:0] REG_VALUE         = 7'h10;
  localparam logic [6:0] REG_MASK          = 7'h20;
  localparam logic [6:0] REG_READ_INDEX    = 7'h30;
  localparam logic [6:0] REG_DATA          = 7'h40;

  // host registers, on the housekeeping clock
  logic               arm_toggle;
  logic               stop_toggle;
  logic               trigger_toggle;
  logic [INDEX_W-1:0] pre_trigger;
  logic [ENTRY_W-1:0] value;
  logic [ENTRY_W-1:0] mask;
  logic [INDEX_W-1:0] read_index;
  logic               read_load;

  // capture state, on the core clock
  logic               running;
  logic               triggered;
  logic               finished;
  logic [INDEX_W-1:0] write_index;
  logic [COUNT_W-1:0] entries;
  logic [INDEX_W-1:0] trigger_index;
  logic [INDEX_W-1:0] post_left;

  logic [ENTRY_W-1:0] read_entry;
  logic [INDEX_W-1:0] read_address;
  logic [COUNT_W-1:0] trigger_position;

  // setup registers, clocked at host writes
  // A gate is open while its reset is asserted, so the flip-flops behind it
  // also take the reset at a clock edge, which a two-state simulation needs
  // when the reset starts low and shows no falling edge. The read strobe
  // stays on the ungated clock because it must fall after one cycle.
  logic clk_setup;
  logic setup_enable;

  assign setup_enable = reg_write || !rst_hk_n;

  clock_gate u_setup_gate (
    .clk         (clk_hk),
    .enable      (setup_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_setup)
  );

  always_ff @(posedge clk_setup or negedge rst_hk_n)
    if (!rst_hk_n) begin
      arm_toggle     <= 1'b0;
      stop_toggle    <= 1'b0;
      trigger_toggle <= 1'b0;
      pre_trigger    <= '0;
      value          <= '0;
      mask           <= '0;
      read_index     <= '0;
    end else if (hk_enable && setup_enable)
      case (reg_addr)
        REG_CONTROL: begin
          arm_toggle     <= arm_toggle ^ reg_wdata[0];
          stop_toggle    <= stop_toggle ^ reg_wdata[1];
          trigger_toggle <= trigger_toggle ^ reg_wdata[2];
        end
        REG_PRE_TRIGGER:  pre_trigger    <= reg_wdata[INDEX_W-1:0];
        REG_VALUE:        value[31:0]    <= reg_wdata;
        REG_VALUE + 7'h4: value[63:32]   <= reg_wdata;
        REG_VALUE + 7'h8: value[95:64]   <= reg_wdata;
        REG_VALUE + 7'hC: value[107:96]  <= reg_wdata[11:0];
        REG_MASK:         mask[31:0]     <= reg_wdata;
        REG_MASK + 7'h4:  mask[63:32]    <= reg_wdata;
        REG_MASK + 7'h8:  mask[95:64]    <= reg_wdata;
        REG_MASK + 7'hC:  mask[107:96]   <= reg_wdata[11:0];
        REG_READ_INDEX:   read_index     <= reg_wdata[INDEX_W-1:0];
        default: ;
      endcase

  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n)
      read_load <= 1'b0;
    else if (hk_enable)
      read_load <= reg_write && reg_addr == REG_READ_INDEX;

  // entries are numbered from the oldest one kept
  assign read_address     = write_index - INDEX_W'(entries) + read_index;
  assign trigger_position = {1'b0, trigger_index};

  always_comb
    case (reg_addr)
      REG_STATUS:        reg_rdata = {3'd0, entries, 13'd0, finished, triggered, running};
      REG_PRE_TRIGGER:   reg_rdata = 32'(pre_trigger);
      REG_TRIGGER_INDEX: reg_rdata = 32'(trigger_position);
      REG_VALUE:         reg_rdata = value[31:0];
      REG_VALUE + 7'h4:  reg_rdata = value[63:32];
      REG_VALUE + 7'h8:  reg_rdata = value[95:64];
      REG_VALUE + 7'hC:  reg_rdata = 32'(value[107:96]);
      REG_MASK:          reg_rdata = mask[31:0];
      REG_MASK + 7'h4:   reg_rdata = mask[63:32];
      REG_MASK + 7'h8:   reg_rdata = mask[95:64];
      REG_MASK + 7'hC:   reg_rdata = 32'(mask[107:96]);
      REG_READ_INDEX:    reg_rdata = 32'(read_index);
      REG_DATA:          reg_rdata = read_entry[31:0];
      REG_DATA + 7'h4:   reg_rdata = read_entry[63:32];
      REG_DATA + 7'h8:   reg_rdata = read_entry[95:64];
      REG_DATA + 7'hC:   reg_rdata = 32'(read_entry[107:96]);
      default:           reg_rdata = '0;
    endcase

  // control pulses from the housekeeping side
  // The toggles are compared only after the first cycle out of reset, because a
  // core reset alone would otherwise see a stale toggle as a new request.
  logic       primed;
  logic [2:0] toggle_seen;
  logic       arm_pulse;
  logic       stop_pulse;
  logic       trigger_pulse;

  assign arm_pulse     = primed && (arm_toggle != toggle_seen[0]);
  assign stop_pulse    = primed && (stop_toggle != toggle_seen[1]);
  assign trigger_pulse = primed && (trigger_toggle != toggle_seen[2]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      primed      <= 1'b0;
      toggle_seen <= '0;
    end else begin
      primed      <= 1'b1;
      toggle_seen <= {trigger_toggle, stop_toggle, arm_toggle};
    end

  // capture clock
  // Nothing behind this gate is read while no capture runs, and an arm
  // request opens it for the edge that clears the capture and loads the
  // first entry.
  logic clk_capture;
  logic capture_enable;

  assign capture_enable = running || arm_pulse || !rst_n;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_capture)
  );

  // input register and trigger match
  logic               entry_valid;
  logic [ENTRY_W-1:0] entry;
  logic               entry_match;
  logic               force_trigger;

  always_ff @(posedge clk_capture or negedge rst_n)
    if (!rst_n)
      entry_valid <= 1'b0;
    else if (capture_enable)
      entry_valid <= trace_valid;

  always_ff @(posedge clk_capture)
    if (capture_enable)
      entry <= trace_data;

  assign entry_match = ((entry ^ value) & mask) == '0;

  // capture
  logic entry_write;
  assign entry_write = running && entry_valid;

  always_ff @(posedge clk_capture or negedge rst_n)
    if (!rst_n) begin
      running       <= 1'b0;
      triggered     <= 1'b0;
      finished      <= 1'b0;
      write_index   <= '0;
      entries       <= '0;
      trigger_index <= '0;
      post_left     <= '0;
      force_trigger <= 1'b0;
    end else if (capture_enable) begin
      if (trigger_pulse)
        force_trigger <= 1'b1;

      if (entry_write) begin
        write_index <= write_index + 1'b1;
        if (!triggered) begin
          if (entry_match || force_trigger || trigger_pulse) begin
            logic [COUNT_W-1:0] kept;
            kept = (entries > COUNT_W'(pre_trigger)) ? COUNT_W'(pre_trigger) : entries;
            triggered     <= 1'b1;
            force_trigger <= 1'b0;
            trigger_index <= INDEX_W'(kept);
            entries       <= kept + 1'b1;
            post_left     <= ~pre_trigger;
            if (pre_trigger == '1) begin
              running  <= 1'b0;
              finished <= 1'b1;
            end
          end else if (entries != COUNT_W'(ENTRIES)) begin
            entries <= entries + 1'b1;
          end
        end else begin
          entries   <= entries + 1'b1;
          post_left <= post_left - 1'b1;
          if (post_left == INDEX_W'(1)) begin
            running  <= 1'b0;
            finished <= 1'b1;
          end
        end
      end

      if (stop_pulse && running) begin
        running  <= 1'b0;
        finished <= 1'b1;
      end

      if (arm_pulse) begin
        running       <= 1'b1;
        triggered     <= 1'b0;
        finished      <= 1'b0;
        write_index   <= '0;
        entries       <= '0;
        trigger_index <= '0;
        force_trigger <= 1'b0;
      end
    end

  sram_2p #(
    .WORDS (ENTRIES),
    .BITS  (ENTRY_W)
  ) u_buffer (
    .wclk  (clk),
    .we    (entry_write),
    .waddr (write_index),
    .wdata (entry),
    .rclk  (clk_hk),
    .re    (read_load && hk_enable),
    .raddr (read_address),
    .rdata (read_entry)
  );

endmodule
