`timescale 1ps/1fs

// The installed library declares DP16KD as a blackbox, so netlist runs list this model ahead of it.
// It covers the modes that synthesis uses for this design: ports of 9, 18 and 36 bits, byte enables on the
// low address bits, a 36-bit write on port A with its read on port B, and the output register of port B.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
  output DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
  output DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                     DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                     DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire        select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  reg [17:0] memory [0:1023];
  reg [17:0] out_a;
  reg [17:0] out_b;
  reg [17:0] out_wide;
  reg [17:0] held_b;

  function [2:0] decode(input [39:0] text);
    decode = {text[16], text[8], text[0]};
  endfunction

  function [319:0] initval(input integer index);
    case (index)
      'h00: initval = INITVAL_00; 'h01: initval = INITVAL_01; 'h02: initval = INITVAL_02; 'h03: initval = INITVAL_03;
      'h04: initval = INITVAL_04; 'h05: initval = INITVAL_05; 'h06: initval = INITVAL_06; 'h07: initval = INITVAL_07;
      'h08: initval = INITVAL_08; 'h09: initval = INITVAL_09; 'h0A: initval = INITVAL_0A; 'h0B: initval = INITVAL_0B;
      'h0C: initval = INITVAL_0C; 'h0D: initval = INITVAL_0D; 'h0E: initval = INITVAL_0E; 'h0F: initval = INITVAL_0F;
      'h10: initval = INITVAL_10; 'h11: initval = INITVAL_11; 'h12: initval = INITVAL_12; 'h13: initval = INITVAL_13;
      'h14: initval = INITVAL_14; 'h15: initval = INITVAL_15; 'h16: initval = INITVAL_16; 'h17: initval = INITVAL_17;
      'h18: initval = INITVAL_18; 'h19: initval = INITVAL_19; 'h1A: initval = INITVAL_1A; 'h1B: initval = INITVAL_1B;
      'h1C: initval = INITVAL_1C; 'h1D: initval = INITVAL_1D; 'h1E: initval = INITVAL_1E; 'h1F: initval = INITVAL_1F;
      'h20: initval = INITVAL_20; 'h21: initval = INITVAL_21; 'h22: initval = INITVAL_22; 'h23: initval = INITVAL_23;
      'h24: initval = INITVAL_24; 'h25: initval = INITVAL_25; 'h26: initval = INITVAL_26; 'h27: initval = INITVAL_27;
      'h28: initval = INITVAL_28; 'h29: initval = INITVAL_29; 'h2A: initval = INITVAL_2A; 'h2B: initval = INITVAL_2B;
      'h2C: initval = INITVAL_2C; 'h2D: initval = INITVAL_2D; 'h2E: initval = INITVAL_2E; 'h2F: initval = INITVAL_2F;
      'h30: initval = INITVAL_30; 'h31: initval = INITVAL_31; 'h32: initval = INITVAL_32; 'h33: initval = INITVAL_33;
      'h34: initval = INITVAL_34; 'h35: initval = INITVAL_35; 'h36: initval = INITVAL_36; 'h37: initval = INITVAL_37;
      'h38: initval = INITVAL_38; 'h39: initval = INITVAL_39; 'h3A: initval = INITVAL_3A; 'h3B: initval = INITVAL_3B;
      'h3C: initval = INITVAL_3C; 'h3D: initval = INITVAL_3D; 'h3E: initval = INITVAL_3E; default: initval = INITVAL_3F;
    endcase
  endfunction

  // Each INITVAL holds 16 words of 18 bits in 20-bit fields, and a narrower port sees the words as one row
  // of bits, so 9-bit entry k is bits 9k to 9k + 8.
  integer word;
  reg [319:0] row;
  initial begin
    if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) &&
          (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) &&
          REGMODE_A == "NOREG" && (REGMODE_B == "NOREG" || (REGMODE_B == "OUTREG" && DATA_WIDTH_B != 36)))) begin
      $display("ERROR - DP16KD model: width %0d and %0d or output registers not modelled", DATA_WIDTH_A,
               DATA_WIDTH_B);
      $finish;
    end
    for (word = 0; word < 1024; word = word + 1) begin
      row = initval(word / 16);
      memory[word] = row[(word % 16) * 20 +: 18];
    end
    out_a    = 18'd0;
    out_b    = 18'd0;
    out_wide = 18'd0;
    held_b   = 18'd0;
  end

  // port A
  // the output resets are tied off in the netlist and taken as asynchronous here
  reg [17:0] old_a;
  always @(posedge clock_a or posedge RSTA)
    if (RSTA) begin
      out_a <= 18'd0;
    end else if (CEA && select_a) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA) begin
          if (ada[0]) memory[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
          if (ada[1]) memory[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
          if (ada[2]) memory[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
          if (ada[3]) memory[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
        end
      end else if (DATA_WIDTH_A == 18) begin
        old_a = memory[ada[13:4]];
        if (WEA) begin
          if (ada[0]) memory[ada[13:4]][8:0]  <= dia[8:0];
          if (ada[1]) memory[ada[13:4]][17:9] <= dia[17:9];
          if (WRITEMODE_A == "WRITETHROUGH") out_a <= dia;
          else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= old_a;
        end else begin
          out_a <= old_a;
        end
      end else begin
        old_a = {9'd0, ada[3] ? memory[ada[13:4]][17:9] : memory[ada[13:4]][8:0]};
        if (WEA) begin
          if (ada[3]) memory[ada[13:4]][17:9] <= dia[8:0];
          else        memory[ada[13:4]][8:0]  <= dia[8:0];
          if (WRITEMODE_A == "WRITETHROUGH") out_a <= {9'd0, dia[8:0]};
          else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= old_a;
        end else begin
          out_a <= old_a;
        end
      end
    end

  // port B, which drives DOA as well when it reads 36 bits
  reg [17:0] old_b;
  always @(posedge clock_b or posedge RSTB)
    if (RSTB) begin
      out_b    <= 18'd0;
      out_wide <= 18'd0;
    end else if (CEB && select_b) begin
      if (DATA_WIDTH_B == 36) begin
        out_wide <= memory[{adb[13:5], 1'b0}];
        out_b    <= memory[{adb[13:5], 1'b1}];
      end else if (DATA_WIDTH_B == 18) begin
        old_b = memory[adb[13:4]];
        if (WEB) begin
          if (adb[0]) memory[adb[13:4]][8:0]  <= dib[8:0];
          if (adb[1]) memory[adb[13:4]][17:9] <= dib[17:9];
          if (WRITEMODE_B == "WRITETHROUGH") out_b <= dib;
          else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= old_b;
        end else begin
          out_b <= old_b;
        end
      end else begin
        old_b = {9'd0, adb[3] ? memory[adb[13:4]][17:9] : memory[adb[13:4]][8:0]};
        if (WEB) begin
          if (adb[3]) memory[adb[13:4]][17:9] <= dib[8:0];
          else        memory[adb[13:4]][8:0]  <= dib[8:0];
          if (WRITEMODE_B == "WRITETHROUGH") out_b <= {9'd0, dib[8:0]};
          else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= old_b;
        end else begin
          out_b <= old_b;
        end
      end
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_wide : out_a;

  // port B output register
  always @(posedge clock_b or posedge RSTB)
    if (RSTB)
      held_b <= 18'd0;
    else if (OCEB)
      held_b <= out_b;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = REGMODE_B == "OUTREG" ? held_b : out_b;

endmodule
