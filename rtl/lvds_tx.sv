// Output link framing and 2:1 serializer
//
// Each line starts with o_line_start. The framer counts words from there and
// sends the start sync, the header, WIDTH pixel words from eight cycles on,
// the end sync and then idle words until the next line start. Each 12-bit
// word is held for a whole clk_pix period and clk_tx sends it as two nibble
// pairs per lane, most significant pair first, to the ODDRX1F cells.
module lvds_tx #(
  parameter int CHANNEL = 0,
  parameter int WIDTH   = 2048,
  parameter int HTOTAL  = 2200
) (
  input  logic        clk_pix,
  input  logic        rst_pix,
  input  logic        o_line_start,
  input  logic [10:0] o_line,
  input  logic        o_active,
  input  logic        o_frame,
  input  logic        o_blank,   // may rise within a line, for its end sync
  input  logic        o_valid,
  input  logic [11:0] o_pixel,
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic [3:0]  tx_d0,
  output logic [3:0]  tx_d1
);
  localparam int IDLE_FROM = WIDTH + 12;
  localparam int POS_BITS  = $clog2(IDLE_FROM + 1);

  localparam logic [POS_BITS-1:0] PIX_FIRST = POS_BITS'(8);
  localparam logic [POS_BITS-1:0] PIX_LAST  = POS_BITS'(WIDTH + 7);
  localparam logic [POS_BITS-1:0] EAV_FIRST = POS_BITS'(WIDTH + 8);
  localparam logic [POS_BITS-1:0] IDLE_POS  = POS_BITS'(IDLE_FROM);

  localparam logic [11:0] IDLE_WORD = 12'h040;

  initial begin
    if (HTOTAL < IDLE_FROM || CHANNEL < 0 || CHANNEL > 3)
      $fatal(1, "lvds_tx: line of %0d words cannot hold %0d pixels", HTOTAL, WIDTH);
  end

  // Word position in the line
  logic [POS_BITS-1:0] last_pos;
  logic [POS_BITS-1:0] pos;

  always_comb begin
    if (o_line_start)              pos = '0;
    else if (last_pos == IDLE_POS) pos = IDLE_POS;
    else                           pos = last_pos + 1'b1;
  end

  // Line flags, frame count and position decode
  // The decode is registered, so every word leaves one cycle after its
  // position and pixel arrive.
  logic        vblank;
  logic        blank;
  logic        end_blank;
  logic        frame;
  logic [10:0] line;
  logic [11:0] frame_count;
  logic [7:0]  head_slot;
  logic [3:0]  tail_slot;
  logic        pixel_slot;
  logic [11:0] pixel;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      last_pos    <= IDLE_POS;
      vblank      <= 1'b1;
      blank       <= 1'b1;
      end_blank   <= 1'b1;
      frame       <= 1'b0;
      line        <= '0;
      frame_count <= '0;
      head_slot   <= '0;
      tail_slot   <= '0;
      pixel_slot  <= 1'b0;
    end else begin
      last_pos <= pos;
      if (o_line_start) begin
        vblank <= !o_active;
        blank  <= o_blank;
        frame  <= o_frame;
        line   <= o_line;
        if (o_frame) frame_count <= frame_count + 12'd1;
      end
      if (o_line_start) end_blank <= o_blank;
      else if (o_blank) end_blank <= 1'b1;
      for (int k = 0; k < 8; k++) head_slot[k] <= pos == POS_BITS'(k);
      for (int k = 0; k < 4; k++) tail_slot[k] <= pos == EAV_FIRST + POS_BITS'(k);
      pixel_slot <= pos >= PIX_FIRST && pos <= PIX_LAST;
    end
    pixel <= o_pixel;
  end

  // Word select
  logic [11:0] header0, header1, header2, header3;
  logic [11:0] next_word;

  function automatic logic [11:0] xy_word(input logic v, input logic h, input logic b);
    return {1'b1, v, h, b, v ^ h, b ^ h, b ^ v, b ^ v ^ h, 4'b0000};
  endfunction

  assign header0 = {1'b0, 2'(CHANNEL), frame, vblank, blank, 6'b000000};
  assign header1 = {1'b0, line};
  assign header2 = frame_count;
  assign header3 = header0 ^ header1 ^ header2;

  always_comb begin
    next_word = IDLE_WORD;
    if (pixel_slot)                         next_word = vblank ? IDLE_WORD : blank ? 12'h000 : pixel;
    if (head_slot[0] || tail_slot[0])       next_word = 12'hFFF;
    if (|head_slot[2:1] || |tail_slot[2:1]) next_word = 12'h000;
    if (head_slot[3])                       next_word = xy_word(vblank, 1'b0, blank);
    if (tail_slot[3])                       next_word = xy_word(vblank, 1'b1, end_blank);
    if (head_slot[4])                       next_word = header0;
    if (head_slot[5])                       next_word = header1;
    if (head_slot[6])                       next_word = header2;
    if (head_slot[7])                       next_word = header3;
  end

  // Word register and phase toggle in clk_pix
  logic [11:0] word;
  logic        pix_toggle;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      word       <= IDLE_WORD;
      pix_toggle <= 1'b0;
    end else begin
      word       <= next_word;
      pix_toggle <= !pix_toggle;
    end
  end

  // Serializer in clk_tx
  // clk_tx runs at twice clk_pix from the same VCO with rising edges aligned.
  // The word is captured on the clk_tx edge in the middle of the clk_pix
  // period, a full clk_tx period after the clk_pix edge that launched it, and
  // the clk_tx edges that coincide with clk_pix edges never read it.
  // pix_toggle is sampled on the falling clk_tx edge, half a clk_tx period
  // from the clk_pix edges on either side, because a rising-edge sample would
  // race the clk_pix edge that flips it across two clock networks. The sample
  // passes through toggle_rise, a flop with no other load, so the placer can
  // keep the half-cycle path short wherever the falling-edge flop lands. The
  // extra stage delays the toggle by a clk_tx period, which the equality
  // below takes back.
  logic        toggle_fall;
  logic        toggle_rise;
  logic        toggle_seen;
  logic        second_half;
  logic [11:0] word_tx;

  always_ff @(negedge clk_tx)
    toggle_fall <= pix_toggle;

  always_ff @(posedge clk_tx) begin
    toggle_rise <= toggle_fall;
    toggle_seen <= toggle_rise;
    second_half <= toggle_rise == toggle_seen;
  end

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      word_tx    <= IDLE_WORD;
      tx_d0[2:0] <= '0;
      tx_d1[2:0] <= '0;
    end else if (!second_half) begin
      word_tx <= word;
      for (int lane = 0; lane < 3; lane++) begin
        tx_d0[lane] <= word[4*lane+3];
        tx_d1[lane] <= word[4*lane+2];
      end
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        tx_d0[lane] <= word_tx[4*lane+1];
        tx_d1[lane] <= word_tx[4*lane];
      end
    end
    tx_d0[3] <= 1'b1;
    tx_d1[3] <= 1'b0;
  end

  // Pixel slot check
`ifndef SYNTHESIS
  always @(posedge clk_pix) begin
    if (!rst_pix) begin
      assert (o_valid == (!vblank && pos >= PIX_FIRST && pos <= PIX_LAST))
        else $error("lvds_tx: o_valid %b does not match the pixel slots (line %0d, word %0d)", o_valid, line, pos);
    end
  end
`endif
endmodule
