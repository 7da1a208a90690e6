// Behavioural ECP5 fabric cells for netlist simulation only
`timescale 1ps/1ps
// String parameters are compared with literals of other lengths
/* verilator lint_off WIDTHEXPAND */
// A netlist vector that feeds a LUT and takes its output looks like a loop to Verilator
/* verilator lint_off UNOPTFLAT */

// Look-up tables
//
// The select tree is kept as a chain of conditionals, so that a pin which
// Yosys leaves open (z in Icarus) gives a known output when the table does
// not depend on it.
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Z
);
  wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
  wire [3:0] by_c = C ? by_d[7:4] : by_d[3:0];
  wire [1:0] by_b = B ? by_c[3:2] : by_c[1:0];

  assign Z = A ? by_b[1] : by_b[0];
endmodule

module LUT2 #(
  parameter [3:0] INIT = 4'h0
) (
  input  wire A,
  input  wire B,
  output wire Z
);
  wire [1:0] by_b = B ? INIT[3:2] : INIT[1:0];

  assign Z = A ? by_b[1] : by_b[0];
endmodule

// Carry cell, two LUT4 halves on the fast carry chain
//
// Each half propagates when its LUT4 output is high and otherwise generates
// the LUT2 value that INIT[3:0] gives on A and B. The sum is the LUT4 output
// XOR the carry in. Only INJECT1 "NO" is modelled, which is all that
// synth_ecp5 writes.
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  wire CIN,
  input  wire A0, B0, C0, D0,
  input  wire A1, B1, C1, D1,
  output wire S0,
  output wire S1,
  output wire COUT
);
  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $fatal(1, "CCU2C %m: only INJECT1 \"NO\" is modelled");

  wire propagate_0, propagate_1, generate_0, generate_1, carry_0;

  LUT4 #(.INIT(INIT0))      lut4_0 (.A(A0), .B(B0), .C(C0), .D(D0), .Z(propagate_0));
  LUT2 #(.INIT(INIT0[3:0])) lut2_0 (.A(A0), .B(B0), .Z(generate_0));
  LUT4 #(.INIT(INIT1))      lut4_1 (.A(A1), .B(B1), .C(C1), .D(D1), .Z(propagate_1));
  LUT2 #(.INIT(INIT1[3:0])) lut2_1 (.A(A1), .B(B1), .Z(generate_1));

  assign S0      = propagate_0 ^ CIN;
  assign carry_0 = propagate_0 ? CIN : generate_0;
  assign S1      = propagate_1 ^ carry_0;
  assign COUT    = propagate_1 ? carry_0 : generate_1;
endmodule

// Slice flip-flop
//
// GSR sets Q to the REGSET value at configuration, so every flop starts known.
// LSR loads the REGSET value, synchronously over the clock enable or, with
// SRMODE "ASYNC", at once. LSRMODE "PRLD" (load from M) is not modelled.
module TRELLIS_FF #(
  parameter GSR     = "ENABLED",
  parameter CEMUX   = "1",
  parameter CLKMUX  = "CLK",
  parameter LSRMUX  = "LSR",
  parameter SRMODE  = "LSR_OVER_CE",
  parameter REGSET  = "RESET",
  parameter LSRMODE = "LSR"
) (
  input  wire CLK,
  input  wire LSR,
  input  wire CE,
  input  wire DI,
  input  wire M,
  output reg  Q
);
  localparam bit SET_VALUE = REGSET == "SET";

  initial begin
    if (LSRMODE != "LSR")
      $fatal(1, "TRELLIS_FF %m: LSRMODE %s is not modelled", LSRMODE);
    if (CEMUX != "1" && CEMUX != "0" && CEMUX != "CE" && CEMUX != "INV")
      $fatal(1, "TRELLIS_FF %m: CEMUX %s is not modelled", CEMUX);
    if (SRMODE != "ASYNC" && SRMODE != "LSR_OVER_CE")
      $fatal(1, "TRELLIS_FF %m: SRMODE %s is not modelled", SRMODE);
  end

  initial Q = SET_VALUE;

  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire clear  = LSRMUX == "INV" ? ~LSR : LSR;

  generate
    if (SRMODE == "ASYNC" && CLKMUX == "INV") begin : async_fall
      always @(negedge CLK or posedge clear)
        if (clear)       Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else if (SRMODE == "ASYNC") begin : async_rise
      always @(posedge CLK or posedge clear)
        if (clear)       Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else if (CLKMUX == "INV") begin : sync_fall
      always @(negedge CLK)
        if (clear)       Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else begin : sync_rise
      always @(posedge CLK)
        if (clear)       Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end
  endgenerate
endmodule

// Distributed RAM, 16 entries of 4 bits
//
// The write is synchronous and the read is combinational, so a read of the
// entry being written shows the new data after the write edge.
module TRELLIS_DPR16X4 #(
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE",
  parameter [63:0] INITVAL = 64'h0
) (
  input  wire [3:0] DI,
  input  wire [3:0] WAD,
  input  wire       WRE,
  input  wire       WCK,
  input  wire [3:0] RAD,
  output wire [3:0] DO
);
  reg [3:0] entry [0:15];

  initial begin : load
    integer n;
    for (n = 0; n < 16; n = n + 1)
      entry[n] = INITVAL[4*n +: 4];
  end

  initial
    if (WREMUX != "WRE" && WREMUX != "INV" && WREMUX != "1" && WREMUX != "0")
      $fatal(1, "TRELLIS_DPR16X4 %m: WREMUX %s is not modelled", WREMUX);

  wire write = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? ~WRE : WRE;

  generate
    if (WCKMUX == "INV") begin : write_fall
      always @(negedge WCK) if (write) entry[WAD] <= DI;
    end else begin : write_rise
      always @(posedge WCK) if (write) entry[WAD] <= DI;
    end
  endgenerate

  assign DO = entry[RAD];
endmodule

// Block RAM, 1024 entries of 18 bits
//
// Entry n is held in bits 20*(n%16) +: 18 of INITVAL_(n/16), which is how
// Yosys writes the contents. A port of width 9, 4, 2 or 1 reaches its field
// of entry AD[13:4] through AD[3:0], and below width 9 the fields skip the
// ninth bit of each byte. Width 36 joins entries 2k and 2k+1: port A writes
// DIB:DIA and port B reads onto DOB:DOA. In widths 18 and 36 the low address
// bits are byte write enables.
//
// Only REGMODE "NOREG" is modelled. A port that reads an entry which the other
// port writes on the same edge gets the old data. Two ports writing one entry
// on the same edge are not modelled. A write while RST is high is dropped.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter WID                 = 0,
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
              DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
              ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
              DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
              DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
              ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
              DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam [20479:0] CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39,
    INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32,
    INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B,
    INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
    INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D,
    INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16,
    INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F,
    INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01,
    INITVAL_00
  };

  reg [17:0] entry [0:1023];

  initial begin : load
    integer n;
    for (n = 0; n < 1024; n = n + 1)
      entry[n] = CONTENTS[20*n +: 18];
  end

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: only REGMODE \"NOREG\" is modelled");
    if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 &&
        DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: DATA_WIDTH_A %0d is not a port width", DATA_WIDTH_A);
    if (DATA_WIDTH_B != 1 && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 4 && DATA_WIDTH_B != 9 &&
        DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36)
      $fatal(1, "DP16KD %m: DATA_WIDTH_B %0d is not a port width", DATA_WIDTH_B);
  end

  // Field of a port
  function automatic integer field_offset(input [13:0] address, input integer width);
    case (width)
      9:       field_offset = 9 * address[3];
      4:       field_offset = 9 * address[3] + 4 * address[2];
      2:       field_offset = 9 * address[3] + 2 * address[2:1];
      1:       field_offset = 9 * address[3] + address[2:0];
      default: field_offset = 0;
    endcase
  endfunction

  function automatic [17:0] field_mask(input integer width);
    case (width)
      9:       field_mask = 18'h001ff;
      4:       field_mask = 18'h0000f;
      2:       field_mask = 18'h00003;
      1:       field_mask = 18'h00001;
      default: field_mask = 18'h3ffff;
    endcase
  endfunction

  function automatic [35:0] read_word(input [13:0] address, input integer width);
    if (width == 36)
      read_word = {entry[{address[13:5], 1'b1}], entry[{address[13:5], 1'b0}]};
    else
      read_word = {18'h0, (entry[address[13:4]] >> field_offset(address, width)) &
                          field_mask(width)};
  endfunction

  function automatic [2:0] chip_code(input [39:0] text);
    chip_code = {text[16], text[8], text[0]};
  endfunction

  // Word after a write, with byte enables in widths 18 and 36
  function automatic [35:0] merge(input [13:0] address, input integer width, input [35:0] word,
                                  input [35:0] data);
    reg [35:0] enable;
    case (width)
      36:      enable = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
      18:      enable = {18'h0, {9{address[1]}}, {9{address[0]}}};
      default: enable = {18'h0, field_mask(width)};
    endcase
    merge = (word & ~enable) | (data & enable);
  endfunction

  // Entry with a narrow field replaced
  function automatic [17:0] place(input [13:0] address, input integer width, input [17:0] old,
                                  input [17:0] field);
    reg [17:0] mask;
    mask = field_mask(width) << field_offset(address, width);
    place = (old & ~mask) | ((field << field_offset(address, width)) & mask);
  endfunction

  // Port A
  wire        clock_a   = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
                           ADA2, ADA1, ADA0};
  wire [35:0] data_in_a = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                           DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                           DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                           DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire        select_a  = {CSA2, CSA1, CSA0} == chip_code(CSDECODE_A);
  wire        reset_a   = RESETMODE == "ASYNC" && RSTA;
  reg  [17:0] data_out_a = 18'h0;

  always @(posedge clock_a or posedge reset_a) begin : port_a
    reg [35:0] word;
    reg [35:0] written;
    if (reset_a || RSTA) begin
      data_out_a <= 18'h0;
    end else if (CEA && select_a) begin
      word = read_word(address_a, DATA_WIDTH_A);
      if (WEA) begin
        written = merge(address_a, DATA_WIDTH_A, word, data_in_a);
        if (DATA_WIDTH_A == 36) begin
          entry[{address_a[13:5], 1'b0}] <= written[17:0];
          entry[{address_a[13:5], 1'b1}] <= written[35:18];
        end else begin
          entry[address_a[13:4]] <= place(address_a, DATA_WIDTH_A, entry[address_a[13:4]],
                                             written[17:0]);
        end
        if (WRITEMODE_A == "WRITETHROUGH")         data_out_a <= written[17:0];
        else if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= word[17:0];
      end else begin
        data_out_a <= word[17:0];
      end
    end
  end

  // Port B
  wire        clock_b   = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
                           ADB2, ADB1, ADB0};
  wire [35:0] data_in_b = {18'h0,
                           DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                           DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        select_b  = {CSB2, CSB1, CSB0} == chip_code(CSDECODE_B);
  wire        reset_b   = RESETMODE == "ASYNC" && RSTB;
  reg  [35:0] data_out_b = 36'h0;

  always @(posedge clock_b or posedge reset_b) begin : port_b
    reg [35:0] word;
    reg [35:0] written;
    if (reset_b || RSTB) begin
      data_out_b <= 36'h0;
    end else if (CEB && select_b) begin
      word = read_word(address_b, DATA_WIDTH_B);
      if (WEB) begin
        if (DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36)
          $error("DP16KD %m: port B writes in width 36 mode");
        written = merge(address_b, DATA_WIDTH_B, word, data_in_b);
        if (DATA_WIDTH_B == 36) begin
          entry[{address_b[13:5], 1'b0}] <= written[17:0];
          entry[{address_b[13:5], 1'b1}] <= written[35:18];
        end else begin
          entry[address_b[13:4]] <= place(address_b, DATA_WIDTH_B, entry[address_b[13:4]],
                                             written[17:0]);
        end
        if (WRITEMODE_B == "WRITETHROUGH")         data_out_b <= written;
        else if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= word;
      end else begin
        data_out_b <= word;
      end
    end
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? data_out_b[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? data_out_b[35:18] : data_out_b[17:0];
endmodule

// Multiplier, 18 x 18 bits
//
// Yosys leaves every REG_* clock of its multipliers at "NONE", so only the
// combinational product is modelled and any register setting stops the
// simulation. SIGNEDA and SIGNEDB make their operand two's complement. The C
// input, the shift chains and the register outputs are not modelled and are
// held low.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
              SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
              SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
              SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
              SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
              ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
              ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
              ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22,
              P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7,
              P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);
  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: only unregistered operation is modelled");

  wire        [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2,
                          A1, A0};
  wire        [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2,
                          B1, B0};
  wire signed [18:0] a_extended = {SIGNEDA & a[17], a};
  wire signed [18:0] b_extended = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_extended * b_extended;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
          P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3,
          P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
          SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'h0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
          SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'h0;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
          ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = 18'h0;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
          ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = 18'h0;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
          ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'h0;
endmodule

// I/O buffer
//
// Yosys turns every BB into this cell. The model in its library compares T
// with z, and a pin compared with z cannot be simulated in Verilator. Here an
// unconnected T is not modelled and the pad is driven whenever T is low.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  generate
    if (DIR == "INPUT") begin : input_only
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_only
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : bidirectional
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
endmodule
/* verilator lint_on UNOPTFLAT */
/* verilator lint_on WIDTHEXPAND */
