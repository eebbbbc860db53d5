module counter_bank
  import retx_pkg::*;
#(
  parameter int COUNTERS = NUM_COUNTERS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [COUNTERS-1:0][COUNTER_STEP_W-1:0] steps,

  output logic                                    sample_valid,
  output logic [$clog2(COUNTERS)-1:0]             sample_index,
  output logic [31:0]                             sample_value
);

  localparam int         VISIT_W = $clog2(COUNTERS);
  localparam int         LOW_W   = COUNTER_STEP_W;
  localparam int         VALUE_W = LOW_W + 8;
  localparam logic [7:0] SEED    = 8'h01;

  // Steps are counted in an 8-bit LFSR, which takes one LUT, and a counter with wider steps counts there the
  // carries out of low bits as wide as its step. Nothing is cleared at a visit. The RAM keeps the LFSR place and
  // low bits of the last visit, and the visit adds the difference to the total. A counter carries at most once a
  // cycle, so the 144 carries between two visits fit in the 255 states of the LFSR.
  function automatic int low_bits(input int index);
    return counter_step_bits(index) == 1 ? 0 : counter_step_bits(index);
  endfunction

  function automatic logic [7:0] lfsr_next(input logic [7:0] state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
  endfunction

  function automatic logic [COUNTERS-1:0] low_mask(input int width);
    for (int index = 0; index < COUNTERS; index++)
      low_mask[index] = low_bits(index) == width;
  endfunction

  // visit ring
  // The ring is held inverted, a zero marking the visited counter, because it drives the synchronous clear of
  // the captures below directly and an active-high ring would need an inverter for every counter.
  logic [COUNTERS-1:0] ring_n;
  logic [VISIT_W-1:0]  turn;
  logic                starting;
  logic                clearing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_n   <= ~COUNTERS'(1);
      turn     <= '0;
      starting <= 1'b1;
      clearing <= 1'b1;
    end else begin
      ring_n   <= {ring_n[COUNTERS-2:0], ring_n[COUNTERS-1]};
      turn     <= int'(turn) == COUNTERS - 1 ? '0 : turn + 1'b1;
      starting <= 1'b0;
      if (int'(turn) == COUNTERS - 1)
        clearing <= 1'b0;
    end

  // counters
  // The carry count is captured a cycle ahead of the visit, with that cycle's carry, so that the log table
  // is read in time. The low bits are captured at the visit, with the carry of the visit cycle. A capture
  // holds zero outside its cycle, so the captures of all counters are merged by OR alone.
  logic [COUNTERS-1:0][7:0]       captured_count;
  logic [COUNTERS-1:0]            captured_early;
  logic [COUNTERS-1:0]            captured_late;
  logic [COUNTERS-1:0][LOW_W-1:0] captured_low;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int LOW   = low_bits(index);
    localparam int AHEAD = (index + COUNTERS - 1) % COUNTERS;

    logic       carry;
    logic [7:0] count;
    logic [7:0] count_held;
    logic       early_held;
    logic       late_held;

    if (LOW == 0) begin : g_single
      assign carry               = steps[index][0];
      assign captured_low[index] = '0;
    end else begin : g_low
      logic [LOW-1:0] low;
      logic [LOW-1:0] low_next;
      logic [LOW-1:0] low_held;

      assign {carry, low_next} = {1'b0, low} + {1'b0, steps[index][LOW-1:0]};

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          low <= '0;
        else
          low <= low_next;

      always_ff @(posedge clk)
        if (ring_n[index])
          low_held <= '0;
        else
          low_held <= low_next;

      assign captured_low[index] = LOW_W'(low_held);
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        count <= SEED;
      else if (carry)
        count <= lfsr_next(count);

    always_ff @(posedge clk) begin
      if (ring_n[AHEAD]) begin
        count_held <= '0;
        early_held <= 1'b0;
      end else begin
        count_held <= count;
        early_held <= carry;
      end

      if (ring_n[index])
        late_held <= 1'b0;
      else
        late_held <= carry;
    end

    assign captured_count[index] = count_held;
    assign captured_early[index] = early_held;
    assign captured_late[index]  = late_held;
  end

  // merge the captures
  logic [7:0]       visit_count;
  logic             visit_early;
  logic             visit_late;
  logic [LOW_W-1:0] visit_low;
  logic [LOW_W:1]   visit_width;

  always_comb begin
    visit_count = '0;
    visit_early = 1'b0;
    visit_late  = 1'b0;
    visit_low   = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      visit_count |= captured_count[index];
      visit_early |= captured_early[index];
      visit_late  |= captured_late[index];
      visit_low   |= captured_low[index];
    end
  end

  for (genvar width = 1; width <= LOW_W; width++) begin : g_width
    assign visit_width[width] = |(~ring_n & low_mask(width));
  end

  // log table
  // The table gives the place of an LFSR state in the sequence from SEED, and the place of its successor.
  // The first cycle after a reset has no capture ahead of it, and its counter still holds SEED.
  logic [7:0]  log_address;
  logic [15:0] carry_log;

  assign log_address = starting ? SEED : visit_early ? lfsr_next(visit_count) : visit_count;

  always_ff @(posedge clk)
    (* rom_style = "block" *)
    case (log_address)
      8'h01: carry_log <= 16'h0001; 8'h02: carry_log <= 16'h0102; 8'h03: carry_log <= 16'h191a;
      8'h04: carry_log <= 16'h0203; 8'h05: carry_log <= 16'h3233; 8'h06: carry_log <= 16'h1a1b;
      8'h07: carry_log <= 16'hc6c7; 8'h08: carry_log <= 16'h0304; 8'h09: carry_log <= 16'hdfe0;
      8'h0a: carry_log <= 16'h3334; 8'h0b: carry_log <= 16'heeef; 8'h0c: carry_log <= 16'h1b1c;
      8'h0d: carry_log <= 16'h6869; 8'h0e: carry_log <= 16'hc7c8; 8'h0f: carry_log <= 16'h4b4c;
      8'h10: carry_log <= 16'h6465; 8'h11: carry_log <= 16'h0405; 8'h12: carry_log <= 16'h0e0f;
      8'h13: carry_log <= 16'he0e1; 8'h14: carry_log <= 16'h8d8e; 8'h15: carry_log <= 16'h3435;
      8'h16: carry_log <= 16'h8182; 8'h17: carry_log <= 16'heff0; 8'h18: carry_log <= 16'hc1c2;
      8'h19: carry_log <= 16'h1c1d; 8'h1a: carry_log <= 16'hf8f9; 8'h1b: carry_log <= 16'h696a;
      8'h1c: carry_log <= 16'h0809; 8'h1d: carry_log <= 16'hc8c9; 8'h1e: carry_log <= 16'h7172;
      8'h1f: carry_log <= 16'h4c4d; 8'h20: carry_log <= 16'h2f30; 8'h21: carry_log <= 16'h6566;
      8'h22: carry_log <= 16'h8a8b; 8'h23: carry_log <= 16'h0506; 8'h24: carry_log <= 16'h2122;
      8'h25: carry_log <= 16'h0f10; 8'h26: carry_log <= 16'h2425; 8'h27: carry_log <= 16'he1e2;
      8'h28: carry_log <= 16'hdadb; 8'h29: carry_log <= 16'h8e8f; 8'h2a: carry_log <= 16'h9394;
      8'h2b: carry_log <= 16'h3536; 8'h2c: carry_log <= 16'h4546; 8'h2d: carry_log <= 16'h8283;
      8'h2e: carry_log <= 16'h1213; 8'h2f: carry_log <= 16'hf0f1; 8'h30: carry_log <= 16'hc2c3;
      8'h31: carry_log <= 16'h7d7e; 8'h32: carry_log <= 16'h1d1e; 8'h33: carry_log <= 16'hb5b6;
      8'h34: carry_log <= 16'hf9fa; 8'h35: carry_log <= 16'hb9ba; 8'h36: carry_log <= 16'h6a6b;
      8'h37: carry_log <= 16'h2728; 8'h38: carry_log <= 16'h090a; 8'h39: carry_log <= 16'h7879;
      8'h3a: carry_log <= 16'hc9ca; 8'h3b: carry_log <= 16'h9a9b; 8'h3c: carry_log <= 16'h7273;
      8'h3d: carry_log <= 16'ha6a7; 8'h3e: carry_log <= 16'h4d4e; 8'h3f: carry_log <= 16'he4e5;
      8'h40: carry_log <= 16'hfdfe; 8'h41: carry_log <= 16'h3031; 8'h42: carry_log <= 16'hddde;
      8'h43: carry_log <= 16'h6667; 8'h44: carry_log <= 16'h6263; 8'h45: carry_log <= 16'h8b8c;
      8'h46: carry_log <= 16'hbfc0; 8'h47: carry_log <= 16'h0607; 8'h48: carry_log <= 16'h8889;
      8'h49: carry_log <= 16'h2223; 8'h4a: carry_log <= 16'h9192; 8'h4b: carry_log <= 16'h1011;
      8'h4c: carry_log <= 16'hb3b4; 8'h4d: carry_log <= 16'h2526; 8'h4e: carry_log <= 16'h9899;
      8'h4f: carry_log <= 16'he2e3; 8'h50: carry_log <= 16'hdbdc; 8'h51: carry_log <= 16'hbdbe;
      8'h52: carry_log <= 16'h8f90; 8'h53: carry_log <= 16'h9697; 8'h54: carry_log <= 16'h9495;
      8'h55: carry_log <= 16'hcecf; 8'h56: carry_log <= 16'h3637; 8'h57: carry_log <= 16'hd0d1;
      8'h58: carry_log <= 16'h4647; 8'h59: carry_log <= 16'h4041; 8'h5a: carry_log <= 16'h8384;
      8'h5b: carry_log <= 16'h3839; 8'h5c: carry_log <= 16'h1314; 8'h5d: carry_log <= 16'h5c5d;
      8'h5e: carry_log <= 16'hf1f2; 8'h5f: carry_log <= 16'hd2d3; 8'h60: carry_log <= 16'hc3c4;
      8'h61: carry_log <= 16'h4849; 8'h62: carry_log <= 16'h7e7f; 8'h63: carry_log <= 16'h6e6f;
      8'h64: carry_log <= 16'h1e1f; 8'h65: carry_log <= 16'h4243; 8'h66: carry_log <= 16'hb6b7;
      8'h67: carry_log <= 16'ha3a4; 8'h68: carry_log <= 16'hfafb; 8'h69: carry_log <= 16'h8586;
      8'h6a: carry_log <= 16'hbabb; 8'h6b: carry_log <= 16'h3d3e; 8'h6c: carry_log <= 16'h6b6c;
      8'h6d: carry_log <= 16'h3a3b; 8'h6e: carry_log <= 16'h2829; 8'h6f: carry_log <= 16'h5455;
      8'h70: carry_log <= 16'h1516; 8'h71: carry_log <= 16'h0a0b; 8'h72: carry_log <= 16'h2b2c;
      8'h73: carry_log <= 16'h797a; 8'h74: carry_log <= 16'h5e5f; 8'h75: carry_log <= 16'hcacb;
      8'h76: carry_log <= 16'h9fa0; 8'h77: carry_log <= 16'h9b9c; 8'h78: carry_log <= 16'hf3f4;
      8'h79: carry_log <= 16'h7374; 8'h7a: carry_log <= 16'h5758; 8'h7b: carry_log <= 16'ha7a8;
      8'h7c: carry_log <= 16'hd4d5; 8'h7d: carry_log <= 16'h4e4f; 8'h7e: carry_log <= 16'hacad;
      8'h7f: carry_log <= 16'he5e6; 8'h80: carry_log <= 16'hfe00; 8'h81: carry_log <= 16'h1819;
      8'h82: carry_log <= 16'h3132; 8'h83: carry_log <= 16'hc5c6; 8'h84: carry_log <= 16'hdedf;
      8'h85: carry_log <= 16'hedee; 8'h86: carry_log <= 16'h6768; 8'h87: carry_log <= 16'h4a4b;
      8'h88: carry_log <= 16'h6364; 8'h89: carry_log <= 16'h0d0e; 8'h8a: carry_log <= 16'h8c8d;
      8'h8b: carry_log <= 16'h8081; 8'h8c: carry_log <= 16'hc0c1; 8'h8d: carry_log <= 16'hf7f8;
      8'h8e: carry_log <= 16'h0708; 8'h8f: carry_log <= 16'h7071; 8'h90: carry_log <= 16'h2e2f;
      8'h91: carry_log <= 16'h898a; 8'h92: carry_log <= 16'h2021; 8'h93: carry_log <= 16'h2324;
      8'h94: carry_log <= 16'hd9da; 8'h95: carry_log <= 16'h9293; 8'h96: carry_log <= 16'h4445;
      8'h97: carry_log <= 16'h1112; 8'h98: carry_log <= 16'h7c7d; 8'h99: carry_log <= 16'hb4b5;
      8'h9a: carry_log <= 16'hb8b9; 8'h9b: carry_log <= 16'h2627; 8'h9c: carry_log <= 16'h7778;
      8'h9d: carry_log <= 16'h999a; 8'h9e: carry_log <= 16'ha5a6; 8'h9f: carry_log <= 16'he3e4;
      8'ha0: carry_log <= 16'hfcfd; 8'ha1: carry_log <= 16'hdcdd; 8'ha2: carry_log <= 16'h6162;
      8'ha3: carry_log <= 16'hbebf; 8'ha4: carry_log <= 16'h8788; 8'ha5: carry_log <= 16'h9091;
      8'ha6: carry_log <= 16'hb2b3; 8'ha7: carry_log <= 16'h9798; 8'ha8: carry_log <= 16'hbcbd;
      8'ha9: carry_log <= 16'h9596; 8'haa: carry_log <= 16'hcdce; 8'hab: carry_log <= 16'hcfd0;
      8'hac: carry_log <= 16'h3f40; 8'had: carry_log <= 16'h3738; 8'hae: carry_log <= 16'h5b5c;
      8'haf: carry_log <= 16'hd1d2; 8'hb0: carry_log <= 16'h4748; 8'hb1: carry_log <= 16'h6d6e;
      8'hb2: carry_log <= 16'h4142; 8'hb3: carry_log <= 16'ha2a3; 8'hb4: carry_log <= 16'h8485;
      8'hb5: carry_log <= 16'h3c3d; 8'hb6: carry_log <= 16'h393a; 8'hb7: carry_log <= 16'h5354;
      8'hb8: carry_log <= 16'h1415; 8'hb9: carry_log <= 16'h2a2b; 8'hba: carry_log <= 16'h5d5e;
      8'hbb: carry_log <= 16'h9e9f; 8'hbc: carry_log <= 16'hf2f3; 8'hbd: carry_log <= 16'h5657;
      8'hbe: carry_log <= 16'hd3d4; 8'hbf: carry_log <= 16'habac; 8'hc0: carry_log <= 16'h1718;
      8'hc1: carry_log <= 16'hc4c5; 8'hc2: carry_log <= 16'heced; 8'hc3: carry_log <= 16'h494a;
      8'hc4: carry_log <= 16'h0c0d; 8'hc5: carry_log <= 16'h7f80; 8'hc6: carry_log <= 16'hf6f7;
      8'hc7: carry_log <= 16'h6f70; 8'hc8: carry_log <= 16'h2d2e; 8'hc9: carry_log <= 16'h1f20;
      8'hca: carry_log <= 16'hd8d9; 8'hcb: carry_log <= 16'h4344; 8'hcc: carry_log <= 16'h7b7c;
      8'hcd: carry_log <= 16'hb7b8; 8'hce: carry_log <= 16'h7677; 8'hcf: carry_log <= 16'ha4a5;
      8'hd0: carry_log <= 16'hfbfc; 8'hd1: carry_log <= 16'h6061; 8'hd2: carry_log <= 16'h8687;
      8'hd3: carry_log <= 16'hb1b2; 8'hd4: carry_log <= 16'hbbbc; 8'hd5: carry_log <= 16'hcccd;
      8'hd6: carry_log <= 16'h3e3f; 8'hd7: carry_log <= 16'h5a5b; 8'hd8: carry_log <= 16'h6c6d;
      8'hd9: carry_log <= 16'ha1a2; 8'hda: carry_log <= 16'h3b3c; 8'hdb: carry_log <= 16'h5253;
      8'hdc: carry_log <= 16'h292a; 8'hdd: carry_log <= 16'h9d9e; 8'hde: carry_log <= 16'h5556;
      8'hdf: carry_log <= 16'haaab; 8'he0: carry_log <= 16'h1617; 8'he1: carry_log <= 16'hebec;
      8'he2: carry_log <= 16'h0b0c; 8'he3: carry_log <= 16'hf5f6; 8'he4: carry_log <= 16'h2c2d;
      8'he5: carry_log <= 16'hd7d8; 8'he6: carry_log <= 16'h7a7b; 8'he7: carry_log <= 16'h7576;
      8'he8: carry_log <= 16'h5f60; 8'he9: carry_log <= 16'hb0b1; 8'hea: carry_log <= 16'hcbcc;
      8'heb: carry_log <= 16'h595a; 8'hec: carry_log <= 16'ha0a1; 8'hed: carry_log <= 16'h5152;
      8'hee: carry_log <= 16'h9c9d; 8'hef: carry_log <= 16'ha9aa; 8'hf0: carry_log <= 16'heaeb;
      8'hf1: carry_log <= 16'hf4f5; 8'hf2: carry_log <= 16'hd6d7; 8'hf3: carry_log <= 16'h7475;
      8'hf4: carry_log <= 16'hafb0; 8'hf5: carry_log <= 16'h5859; 8'hf6: carry_log <= 16'h5051;
      8'hf7: carry_log <= 16'ha8a9; 8'hf8: carry_log <= 16'he9ea; 8'hf9: carry_log <= 16'hd5d6;
      8'hfa: carry_log <= 16'haeaf; 8'hfb: carry_log <= 16'h4f50; 8'hfc: carry_log <= 16'he8e9;
      8'hfd: carry_log <= 16'hadae; 8'hfe: carry_log <= 16'he7e8; 8'hff: carry_log <= 16'he6e7;
      default: carry_log <= '0;
    endcase

  // stage one: carries since the last visit
  // The first pass after a reset takes the stored word as zero, which clears the RAM.
  logic                       valid_one;
  logic                       clear_one;
  logic [VISIT_W-1:0]         index_one;
  logic [LOW_W:1]             width_one;
  logic [32+8+LOW_W-1:0]      stored;
  logic [31:0]                last_total;
  logic [7:0]                 last_count;
  logic [LOW_W-1:0]           last_low;
  logic [7:0]                 count_now;
  logic [8:0]                 count_rise;
  logic [7:0]                 count_delta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_one <= 1'b0;
      clear_one <= 1'b1;
    end else begin
      valid_one <= 1'b1;
      clear_one <= clearing;
    end

  always_ff @(posedge clk) begin
    index_one <= turn;
    width_one <= visit_width;
  end

  assign {last_total, last_count, last_low} = clear_one ? '0 : stored;

  assign count_now   = visit_late ? carry_log[7:0] : carry_log[15:8];
  assign count_rise  = {1'b0, count_now} - {1'b0, last_count};
  assign count_delta = count_rise[8] ? count_now + ~last_count : count_rise[7:0];

  // stage two: update and sample
  logic                 valid_two;
  logic [VISIT_W-1:0]   index_two;
  logic [LOW_W:1]       width_two;
  logic [7:0]           count_two;
  logic [7:0]           delta_two;
  logic [LOW_W-1:0]     low_two;
  logic [31:0]          base_two;
  logic [VALUE_W-1:0]   scaled;
  logic [31:0]          total;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_two <= 1'b0;
    else
      valid_two <= valid_one;

  always_ff @(posedge clk) begin
    index_two <= index_one;
    width_two <= width_one;
    count_two <= count_now;
    delta_two <= count_delta;
    low_two   <= visit_low;
    base_two  <= last_total - 32'(last_low);
  end

  always_comb begin
    scaled = VALUE_W'(delta_two);
    for (int width = 1; width <= LOW_W; width++)
      if (width_two[width])
        scaled = VALUE_W'(delta_two) << width;
  end

  assign total = base_two + 32'(scaled | VALUE_W'(low_two));

  sram_2p #(.WORDS(2 ** VISIT_W), .BITS(32 + 8 + LOW_W)) u_counter_ram (
    .wclk  (clk),
    .we    (valid_two),
    .waddr (index_two),
    .wdata ({total, count_two, low_two}),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (turn),
    .rdata (stored)
  );

  assign sample_valid = valid_two;
  assign sample_index = index_two;
  assign sample_value = total;

endmodule
