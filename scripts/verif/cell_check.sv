// Cell shapes and modes of the design, RTL against its own netlist
`timescale 1ns/1ps

module cell_probe (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic        re,
  input  logic [13:0] waddr,
  input  logic [13:0] raddr,
  input  logic [35:0] wdata,
  input  logic [3:0]  wbyte,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic        q1,
  output logic [1:0]  q2,
  output logic [3:0]  q4,
  output logic [8:0]  q9,
  output logic [17:0] q18,
  output logic [35:0] q36,
  output logic [3:0]  q4_first,
  output logic [8:0]  q9_first,
  output logic [17:0] q18_first,
  output logic [3:0]  q_lut_ram,
  output logic [35:0] p_unsigned,
  output logic [35:0] p_signed,
  output logic [29:0] p_mixed,
  output logic [18:0] sum,
  output logic [17:0] difference,
  output logic [7:0]  held,
  output logic [7:0]  held_low,
  output logic [7:0]  preset,
  output logic [7:0]  marks,
  output logic [7:0]  flags,
  output logic [7:0]  tally,
  output logic [7:0]  cleared_low,
  output logic [8:0]  plain,
  output logic [7:0]  count,
  output logic [7:0]  shift,
  output logic [7:0]  fall_seen,
  output logic [2:0]  io_q,
  inout  wire         pad,
  output logic        pad_in
);
  // Simple dual-port RAMs of each width, loaded at start
  logic        m1  [16384];
  logic [1:0]  m2  [8192];
  logic [3:0]  m4  [4096];
  logic [8:0]  m9  [2048];
  logic [17:0] m18 [1024];
  logic [35:0] m36 [512];

  initial begin
    $readmemh("cell_probe_1.hex", m1);
    $readmemh("cell_probe_2.hex", m2);
    $readmemh("cell_probe_4.hex", m4);
    $readmemh("cell_probe_9.hex", m9);
    $readmemh("cell_probe_18.hex", m18);
    $readmemh("cell_probe_36.hex", m36);
  end

  always_ff @(posedge clk) begin
    if (we) begin
      m1[waddr]      <= wdata[0];
      m2[waddr[12:0]] <= wdata[1:0];
      m4[waddr[11:0]] <= wdata[3:0];
      m9[waddr[10:0]] <= wdata[8:0];
    end
    if (re) begin
      q1  <= m1[raddr];
      q2  <= m2[raddr[12:0]];
      q4  <= m4[raddr[11:0]];
      q9  <= m9[raddr[10:0]];
      q18 <= m18[raddr[9:0]];
      q36 <= m36[raddr[8:0]];
    end
  end

  // Byte enables
  always_ff @(posedge clk)
    if (we)
      for (int i = 0; i < 2; i++)
        if (wbyte[i]) m18[waddr[9:0]][9*i +: 9] <= wdata[9*i +: 9];

  always_ff @(posedge clk)
    if (we)
      for (int i = 0; i < 4; i++)
        if (wbyte[i]) m36[waddr[8:0]][9*i +: 9] <= wdata[9*i +: 9];

  // Read before write on one address
  logic [3:0]  m4_first  [4096];
  logic [8:0]  m9_first  [2048];
  logic [17:0] m18_first [1024];

  initial begin
    $readmemh("cell_probe_4.hex", m4_first);
    $readmemh("cell_probe_9.hex", m9_first);
    $readmemh("cell_probe_18.hex", m18_first);
  end

  always_ff @(posedge clk) begin
    if (we) m4_first[waddr[11:0]] <= wdata[3:0];
    q4_first <= m4_first[waddr[11:0]];
  end

  always_ff @(posedge clk) begin
    if (we) m9_first[waddr[10:0]] <= wdata[8:0];
    q9_first <= m9_first[waddr[10:0]];
  end

  always_ff @(posedge clk) begin
    if (we) m18_first[waddr[9:0]] <= wdata[17:0];
    q18_first <= m18_first[waddr[9:0]];
  end

  // Distributed RAM
  logic [3:0] lut_ram [16];

  initial
    for (int i = 0; i < 16; i++)
      lut_ram[i] = 4'(5 * i + 3);

  always_ff @(posedge clk)
    if (we) lut_ram[waddr[3:0]] <= wdata[3:0];

  assign q_lut_ram = lut_ram[raddr[3:0]];

  // Flops with every reset, enable and clock setting of the design
  always_ff @(posedge clk)
    if (rst)     sum <= '0;
    else if (ce) sum <= 19'(a) + 19'(b);

  always_ff @(posedge clk)
    if (rst)      difference <= '1;
    else if (!ce) difference <= a - b;

  always_ff @(posedge clk)
    if (ce) held <= a[7:0] ^ b[15:8];

  always_ff @(posedge clk)
    if (!ce) held_low <= b[7:0];

  // Power-up value and enable, no reset
  initial preset = 8'hff;

  always_ff @(posedge clk)
    if (ce) preset <= a[7:0];

  // Power-up value, cleared and set by data, no reset (a sync set with the
  // enable tied)
  initial marks = 8'hff;

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      if (ce && a[i])       marks[i] <= 1'b0;
      else if (rst && b[i]) marks[i] <= 1'b1;

  always_ff @(posedge clk)
    if (rst) flags <= 8'hc3;
    else     flags <= b[17:10];

  always_ff @(posedge clk)
    if (rst)     tally <= 8'h5a;
    else if (ce) tally <= tally ^ b[7:0];

  always_ff @(posedge clk)
    if (rst)      cleared_low <= '0;
    else if (!ce) cleared_low <= a[17:10];

  always_ff @(posedge clk)
    plain <= {a < b, a[17:10]};

  always_ff @(posedge clk or posedge rst)
    if (rst)     count <= 8'h0f;
    else if (ce) count <= count + 8'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) shift <= 8'h3c;
    else     shift <= {shift[6:0], a[0]};

  logic [7:0] fall;

  always_ff @(negedge clk or posedge rst)
    if (rst) fall <= 8'ha5;
    else     fall <= sum[7:0];

  // A falling-edge flop with no reset, as in the serializer's phase sample
  logic [7:0] fall_plain;

  always_ff @(negedge clk)
    fall_plain <= sum[15:8];

  always_ff @(posedge clk)
    fall_seen <= fall ^ fall_plain;

  // I/O cell flops and a pad
  OFS1P3IX u_out_clear (.CD(rst), .D(a[0]), .SP(ce), .SCLK(clk), .Q(io_q[0]));
  OFS1P3JX u_out_set   (.PD(rst), .D(a[1]), .SP(ce), .SCLK(clk), .Q(io_q[1]));
  IFS1P3IX u_in_clear  (.CD(rst), .D(a[2]), .SP(ce), .SCLK(clk), .Q(io_q[2]));

  BB u_pad (.I(sum[0]), .T(ce), .O(pad_in), .B(pad));

  // Multipliers
  assign p_unsigned = a * b;
  assign p_signed   = 36'($signed(a) * $signed(b));
  assign p_mixed    = 30'($signed(a[17:3]) * $signed({1'b0, b[13:0]}));
endmodule

module cell_check_tb;
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic        re = 1'b1;
  logic [13:0] waddr = '0;
  logic [13:0] raddr = '0;
  logic [35:0] wdata = '0;
  logic [3:0]  wbyte = '0;
  logic [17:0] a = '0;
  logic [17:0] b = '0;
  logic        pad_drive = 1'b0;

  wire        rtl_q1, net_q1;
  wire [1:0]  rtl_q2, net_q2;
  wire [3:0]  rtl_q4, net_q4, rtl_q4_first, net_q4_first, rtl_q_lut_ram, net_q_lut_ram;
  wire [8:0]  rtl_q9, net_q9, rtl_q9_first, net_q9_first, rtl_plain, net_plain;
  wire [17:0] rtl_q18, net_q18, rtl_q18_first, net_q18_first, rtl_difference, net_difference;
  wire [35:0] rtl_q36, net_q36, rtl_p_unsigned, net_p_unsigned, rtl_p_signed, net_p_signed;
  wire [29:0] rtl_p_mixed, net_p_mixed;
  wire [18:0] rtl_sum, net_sum;
  wire [7:0]  rtl_held, net_held, rtl_held_low, net_held_low, rtl_count, net_count;
  wire [7:0]  rtl_preset, net_preset;
  wire [7:0]  rtl_marks, net_marks;
  wire [7:0]  rtl_flags, net_flags, rtl_tally, net_tally, rtl_cleared_low, net_cleared_low;
  wire [7:0]  rtl_shift, net_shift, rtl_fall_seen, net_fall_seen;
  wire [2:0]  rtl_io_q, net_io_q;
  wire        rtl_pad, net_pad, rtl_pad_in, net_pad_in;

  // The pads are driven from outside while the buffers are off
  assign rtl_pad = ce ? pad_drive : 1'bz;
  assign net_pad = ce ? pad_drive : 1'bz;

  cell_probe rtl (
    .clk, .rst, .ce, .we, .re, .waddr, .raddr, .wdata, .wbyte, .a, .b,
    .q1 (rtl_q1), .q2 (rtl_q2), .q4 (rtl_q4), .q9 (rtl_q9), .q18 (rtl_q18), .q36 (rtl_q36),
    .q4_first (rtl_q4_first), .q9_first (rtl_q9_first), .q18_first (rtl_q18_first),
    .q_lut_ram (rtl_q_lut_ram), .p_unsigned (rtl_p_unsigned), .p_signed (rtl_p_signed),
    .p_mixed (rtl_p_mixed), .sum (rtl_sum), .difference (rtl_difference), .held (rtl_held),
    .held_low (rtl_held_low), .preset (rtl_preset), .marks (rtl_marks), .flags (rtl_flags), .tally (rtl_tally),
    .cleared_low (rtl_cleared_low), .plain (rtl_plain), .count (rtl_count), .shift (rtl_shift),
    .fall_seen (rtl_fall_seen), .io_q (rtl_io_q), .pad (rtl_pad), .pad_in (rtl_pad_in)
  );

  cell_probe_netlist netlist (
    .clk, .rst, .ce, .we, .re, .waddr, .raddr, .wdata, .wbyte, .a, .b,
    .q1 (net_q1), .q2 (net_q2), .q4 (net_q4), .q9 (net_q9), .q18 (net_q18), .q36 (net_q36),
    .q4_first (net_q4_first), .q9_first (net_q9_first), .q18_first (net_q18_first),
    .q_lut_ram (net_q_lut_ram), .p_unsigned (net_p_unsigned), .p_signed (net_p_signed),
    .p_mixed (net_p_mixed), .sum (net_sum), .difference (net_difference), .held (net_held),
    .held_low (net_held_low), .preset (net_preset), .marks (net_marks), .flags (net_flags), .tally (net_tally),
    .cleared_low (net_cleared_low), .plain (net_plain), .count (net_count), .shift (net_shift),
    .fall_seen (net_fall_seen), .io_q (net_io_q), .pad (net_pad), .pad_in (net_pad_in)
  );

  always #5 clk = ~clk;

  int errors = 0;

  task automatic compare(input string name, input logic [35:0] expected, input logic [35:0] actual);
    if (expected !== actual) begin
      errors++;
      if (errors <= 20)
        $display("[%0t] cell_check: %s RTL %h netlist %h", $time, name, expected, actual);
    end
  endtask

  // Read every initial entry, then mix writes and reads with frequent collisions.
  // Inputs change 1 ns after the falling edge, so that the falling-edge flops
  // and the asynchronous resets never race the stimulus.
  localparam int READ_CYCLES = 16384;
  localparam int MIXED_CYCLES = 40000;

  initial begin
    for (int cycle = 0; cycle < READ_CYCLES + MIXED_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        compare("q1", 36'(rtl_q1), 36'(net_q1));
        compare("q2", 36'(rtl_q2), 36'(net_q2));
        compare("q4", 36'(rtl_q4), 36'(net_q4));
        compare("q9", 36'(rtl_q9), 36'(net_q9));
        compare("q18", 36'(rtl_q18), 36'(net_q18));
        compare("q36", rtl_q36, net_q36);
        compare("q4_first", 36'(rtl_q4_first), 36'(net_q4_first));
        compare("q9_first", 36'(rtl_q9_first), 36'(net_q9_first));
        compare("q18_first", 36'(rtl_q18_first), 36'(net_q18_first));
      end
      compare("q_lut_ram", 36'(rtl_q_lut_ram), 36'(net_q_lut_ram));
      compare("p_unsigned", rtl_p_unsigned, net_p_unsigned);
      compare("p_signed", rtl_p_signed, net_p_signed);
      compare("p_mixed", 36'(rtl_p_mixed), 36'(net_p_mixed));
      compare("preset", 36'(rtl_preset), 36'(net_preset));
      compare("marks", 36'(rtl_marks), 36'(net_marks));
      if (cycle >= 4) begin
        compare("sum", 36'(rtl_sum), 36'(net_sum));
        compare("difference", 36'(rtl_difference), 36'(net_difference));
        compare("held", 36'(rtl_held), 36'(net_held));
        compare("held_low", 36'(rtl_held_low), 36'(net_held_low));
        compare("flags", 36'(rtl_flags), 36'(net_flags));
        compare("tally", 36'(rtl_tally), 36'(net_tally));
        compare("cleared_low", 36'(rtl_cleared_low), 36'(net_cleared_low));
        compare("plain", 36'(rtl_plain), 36'(net_plain));
        compare("count", 36'(rtl_count), 36'(net_count));
        compare("shift", 36'(rtl_shift), 36'(net_shift));
        compare("fall_seen", 36'(rtl_fall_seen), 36'(net_fall_seen));
        compare("io_q", 36'(rtl_io_q), 36'(net_io_q));
        compare("pad", 36'(rtl_pad), 36'(net_pad));
        compare("pad_in", 36'(rtl_pad_in), 36'(net_pad_in));
      end

      #1;
      a         = 18'($urandom);
      b         = 18'($urandom);
      // Reset first, and load the flops without a reset with both enable levels
      rst       = cycle < 2 || $urandom_range(0, 15) == 0;
      ce        = cycle < 4 ? cycle[0] : $urandom_range(0, 3) != 0;
      pad_drive = 1'($urandom);
      if (cycle < READ_CYCLES) begin
        raddr = 14'(cycle);
        waddr = 14'(cycle);
      end else begin
        we    = $urandom_range(0, 2) != 0;
        re    = $urandom_range(0, 4) != 0;
        wdata = {4'($urandom), 32'($urandom)};
        wbyte = 4'($urandom);
        waddr = 14'($urandom_range(0, 63));
        raddr = $urandom_range(0, 3) == 0 ? waddr : 14'($urandom_range(0, 63));
      end
    end
    if (errors == 0)
      $display("cell_check: PASS");
    else
      $display("cell_check: FAIL, %0d mismatches", errors);
    $finish;
  end
endmodule
