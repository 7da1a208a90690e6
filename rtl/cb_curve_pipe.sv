// Global curve G at one calibrated position y = cal(x) per cycle. The pipe forms h(y) from the SP
// table, taps it halfway for the frame setup, clamps and normalizes it against the frame's hmin and
// den, and scales it to the display range. A tag word travels beside every position. Every
// multiplier input is a plain copy register, so the placer can put it next to the multiplier, and
// the last stage is left to the caller's output register.
module cb_curve_pipe #(
  parameter int    TAG_W       = 16,
  parameter SP_TBL_FILE = "rtl/gen/sp_tbl.hex"
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic signed [25:0] in_y,

  input  logic signed [18:0] tau,
  input  logic signed [25:0] hmin,
  input  logic signed [25:0] htop,
  input  logic [18:0]        den,
  input  logic [23:0]        reciprocal,
  input  logic [13:0]        out_min,
  input  logic signed [14:0] out_span,

  output logic               tap_valid,
  output logic [TAG_W-1:0]   tap_tag,
  output logic signed [25:0] tap_h,

  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [17:0] out_knot
);

  localparam int STAGES = 13;
  localparam int TAP    = 7;

  logic             valid [1:STAGES];
  logic [TAG_W-1:0] tag   [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) valid[k] <= 1'b0;
    end
    else begin
      valid[1] <= in_valid;
      for (int k = 2; k <= STAGES; k++) valid[k] <= valid[k-1];
    end
    tag[1] <= in_tag;
    for (int k = 2; k <= STAGES; k++) tag[k] <= tag[k-1];
  end

  assign tap_valid = valid[TAP];
  assign tap_tag   = tag[TAP];
  assign out_valid = valid[STAGES];
  assign out_tag   = tag[STAGES];

  // Distance from tau, both differences at once
  logic signed [26:0] above_tau;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] below_tau;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]        distance1;
  logic signed [25:0] top1;

  assign above_tau = 27'(in_y) - 27'(tau);
  assign below_tau = 27'(tau) - 27'(in_y);

  always_ff @(posedge clk) begin
    distance1 <= above_tau[26] ? 26'(below_tau) : 26'(above_tau);
    top1      <= above_tau[26] ? 26'(tau) : in_y;
  end

  // SP table, both neighbors of the segment
  logic [13:0]        sp_rom [512];
  logic [13:0]        sp_low2;
  logic [13:0]        sp_high2;
  logic [8:0]         fraction2;
  logic               far2;
  logic signed [25:0] top2;

  initial $readmemh(SP_TBL_FILE, sp_rom, 0, 256);

  always_ff @(posedge clk) begin
    sp_low2   <= sp_rom[{1'b0, distance1[16:9]}];
    sp_high2  <= sp_rom[9'(distance1[16:9]) + 9'd1];
    fraction2 <= distance1[8:0];
    far2      <= |distance1[25:17];
    top2      <= top1;
  end

  // The table outputs go straight into flops because the block RAM's clock-to-out is slow.

  logic [13:0]        sp_low3;
  logic [13:0]        sp_high3;
  logic [8:0]         fraction3;
  logic               far3;
  logic signed [25:0] top3;

  always_ff @(posedge clk) begin
    sp_low3   <= sp_low2;
    sp_high3  <= sp_high2;
    fraction3 <= fraction2;
    far3      <= far2;
    top3      <= top2;
  end

  logic signed [14:0] slope4;
  logic [13:0]        sp_low4;
  logic [8:0]         fraction4;
  logic               far4;
  logic signed [25:0] top4;

  always_ff @(posedge clk) begin
    slope4    <= $signed({1'b0, sp_high3}) - $signed({1'b0, sp_low3});
    sp_low4   <= sp_low3;
    fraction4 <= fraction3;
    far4      <= far3;
    top4      <= top3;
  end

  // Interpolation
  logic signed [14:0] slope5;
  logic [8:0]         fraction5;
  logic [13:0]        sp_low5;
  logic               far5;
  logic signed [25:0] top5;

  always_ff @(posedge clk) begin
    slope5    <= slope4;
    fraction5 <= fraction4;
    sp_low5   <= sp_low4;
    far5      <= far4;
    top5      <= top4;
  end

  logic signed [24:0] step6;
  logic [13:0]        sp_low6;
  logic               far6;
  logic signed [25:0] top6;

  always_ff @(posedge clk) begin
    step6   <= slope5 * $signed({1'b0, fraction5});
    sp_low6 <= sp_low5;
    far6    <= far5;
    top6    <= top5;
  end

  logic signed [14:0] sp6;
  logic signed [25:0] h7;

  assign sp6 = far6 ? 15'sd0 : $signed({1'b0, sp_low6}) + 15'(step6 >>> 9);

  always_ff @(posedge clk) h7 <= top6 + 26'(sp6);

  assign tap_h = h7;

  // Clamp to the frame's range
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] above_min;
  logic signed [26:0] below_top;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]        level8;

  assign above_min = 27'(h7) - 27'(hmin);
  assign below_top = 27'(htop) - 27'(h7);

  always_ff @(posedge clk) begin
    if (above_min[26])      level8 <= '0;
    else if (below_top[26]) level8 <= den;
    else                    level8 <= above_min[18:0];
  end

  // Normalize, level * reciprocal >> 18 in three partial products
  logic [18:0] level9;

  always_ff @(posedge clk) level9 <= level8;

  // The product never exceeds 2^34, so the upper bits of the parts are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] part_low10;
  logic [23:0] part_mid10;
  logic [23:0] part_top10;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    part_low10 <= level9[17:0] * reciprocal[17:0];
    part_mid10 <= level9[17:0] * reciprocal[23:18];
    part_top10 <= level9[18] ? reciprocal : '0;
  end

  logic [16:0] norm11;

  always_ff @(posedge clk) norm11 <= 17'(part_low10[35:18]) + 17'(part_mid10) + 17'(part_top10);

  // Scale to the display range, with OUT_MIN and the rounding half in one addend
  logic [16:0] norm12;

  always_ff @(posedge clk) norm12 <= norm11;

  logic signed [31:0] scaled13;

  always_ff @(posedge clk) scaled13 <= $signed({1'b0, norm12}) * out_span;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] offset13;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] knot13;

  assign offset13 = 33'(scaled13) + $signed({3'b000, out_min, 16'h8000});
  assign knot13   = offset13[32:16];
  assign out_knot = (!knot13[16] && knot13[15:14] != '0) ? 18'sd16383 : 18'(knot13);

endmodule
