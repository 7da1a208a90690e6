// Frame feed of the captured channel in clk_pix.
// The selected channel's line timing and merged pixels are registered, each
// pixel is rounded to U5.11, and pairs are packed into words with the even
// pixel in the low half. Line and frame events keep their order with the
// pixels, so the ring sees every frame start ahead of that frame's first line.
module cap_feed #(
  parameter int WIDTH = 2048
) (
  input  logic               clk_pix,
  input  logic               rst_pix,
  input  logic [1:0]         channel,

  input  logic [3:0]         ch_lt_start,
  input  logic [3:0]         ch_lt_frame,
  input  logic [3:0]         ch_lt_active,
  input  logic [3:0][10:0]   ch_lt_line,
  input  logic [3:0]         ch_lt_blank,
  input  logic [3:0]         ch_m_valid,
  input  logic [3:0][17:0]   ch_m_x,
  input  logic [3:0]         ch_reset,
  input  logic [3:0][15:0]   ch_t_long,
  input  logic [3:0][15:0]   ch_t_short,

  output logic               frame_start,
  output logic               blank_start,   // a line slot outside the active lines begins
  output logic               loss,          // channel reset, or a blank active line
  output logic [31:0]        exposure,      // long time in bits 31 to 16
  output logic               line_begin,    // first pixel of an active line
  output logic [10:0]        line_index,
  output logic               word_valid,
  output logic [31:0]        word_data,
  output logic               word_last      // last word of the line
);
  localparam int X_BITS = $clog2(WIDTH + 1);

  // Channel select
  logic        sel_start;
  logic        sel_frame;
  logic        sel_active;
  logic [10:0] sel_line;
  logic        sel_valid;
  logic [17:0] sel_x;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      sel_start <= 1'b0;
      sel_valid <= 1'b0;
      loss      <= 1'b0;
    end else begin
      sel_start <= ch_lt_start[channel];
      sel_valid <= ch_m_valid[channel];
      loss      <= ch_reset[channel] || (ch_lt_active[channel] && ch_lt_blank[channel]);
    end
    sel_frame  <= ch_lt_frame[channel];
    sel_active <= ch_lt_active[channel];
    sel_line   <= ch_lt_line[channel];
    sel_x      <= ch_m_x[channel];
    exposure   <= {ch_t_long[channel], ch_t_short[channel]};
  end

  // Line tracking
  logic              in_line;
  logic [X_BITS-1:0] count;
  logic [10:0]       current_line;
  logic              take;

  assign take = sel_valid && in_line && count < X_BITS'(WIDTH);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      in_line <= 1'b0;
      count   <= '0;
    end else if (sel_start) begin
      in_line <= sel_active;
      count   <= '0;
    end else if (take) begin
      count <= count + 1'b1;
    end
    if (sel_start) current_line <= sel_line;
  end

  // Rounding to U5.11
  logic        pixel_valid;
  logic        pixel_odd;
  logic        pixel_first;
  logic        pixel_last;
  logic [15:0] pixel;
  logic [16:0] rounded;

  assign rounded = 17'((19'(sel_x) + 19'd2) >> 2);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) pixel_valid <= 1'b0;
    else         pixel_valid <= take;
    pixel_odd   <= count[0];
    pixel_first <= count == '0;
    pixel_last  <= count == X_BITS'(WIDTH - 1);
    pixel       <= rounded[16] ? 16'hFFFF : rounded[15:0];
  end

  // Events delayed to stay in step with the pixels
  logic [1:0] start_delay;
  logic [1:0] blank_delay;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      start_delay <= '0;
      blank_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], sel_start && sel_frame};
      blank_delay <= {blank_delay[0], sel_start && !sel_active};
    end
  end

  assign frame_start = start_delay[1];
  assign blank_start = blank_delay[1];

  // Pair packing
  logic [15:0] even_pixel;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      line_begin <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      line_begin <= pixel_valid && pixel_first;
      word_valid <= pixel_valid && pixel_odd;
    end
    if (pixel_valid && !pixel_odd) even_pixel <= pixel;
    word_data  <= {pixel, even_pixel};
    word_last  <= pixel_last;
    line_index <= current_line;
  end
endmodule
