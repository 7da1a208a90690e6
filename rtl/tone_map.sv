// Local tone map of one channel
//
// During an odd merged line we form the quad luma from the green of the even
// line (held in the line buffer) and the green of the odd line, blend the four
// neighboring tile curves per quad in two lanes of two neighbors each, divide,
// and output the even line above. The odd line leaves its d = x - L in the line
// buffer and its Lout in the quad memory, and goes out during the next slot,
// so output line m is sent during merged line m + 1, TM_LAT cycles after its
// lt_start.
module tone_map #(
  parameter int WIDTH        = 2048,
  parameter int HEIGHT       = 1536,
  parameter int HTOTAL       = 2200,
  parameter int VTOTAL       = 1600,
  parameter int TILES_X      = 16,
  parameter int TILES_Y      = 12,
  parameter int TILE_QX_LOG2 = 6,
  parameter int TILE_QY_LOG2 = 6,
  parameter int MERGE_LAT    = 24,
  parameter     EXP_FILE     = "rtl/gen/exp_tbl.hex"
) (
  input  logic        clk_pix,
  input  logic        rst,

  // Merged stream and line timing
  input  logic        lt_start,
  input  logic [10:0] lt_line,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        lt_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lt_frame,
  input  logic        lt_blank,
  input  logic        lt_cut,
  input  logic        m_valid,
  input  logic [17:0] m_x,

  // Builder port
  input  logic        cw_we,
  input  logic [7:0]  cw_tile,
  input  logic [5:0]  cw_index,
  input  logic [17:0] cw_data,
  input  logic        cw_param_we,
  input  logic [17:0] cw_base,
  input  logic [3:0]  cw_shift,
  input  logic        cw_commit,
  input  logic        stats_ready,
  output logic        bank_pending,

  // Registers, copied at each frame start unless reg_hold is set
  input  logic        reg_hold,
  input  logic        local_mode,
  input  logic [17:0] iw_knee,
  input  logic [15:0] iw_slope,
  input  logic [8:0]  iw_min,

  // Quad luma for the statistics
  output logic        q_valid,
  output logic [17:0] q_luma,
  output logic [9:0]  q_x,
  output logic [9:0]  q_y,

  // Output stream
  output logic        o_line_start,
  output logic [10:0] o_line,
  output logic        o_active,
  output logic        o_frame,
  output logic        o_blank,
  output logic        o_valid,
  output logic [11:0] o_pixel,
  output logic [21:0] clamp_count,
  output logic [15:0] late_swaps
);
  // Pipeline depths. T_q is the first cycle that holds the luma of quad q,
  // five cycles after pixel 2q arrives. The lanes take the first neighbor's
  // mean at T_q + 8, the pair sums close at SUM_AT, and Lout leaves the
  // divider QUAD_LAT cycles after T_q. The delay line spans exactly that, so
  // the late side reads Lout[q] one cycle after it is written.
  localparam int LANE_LAT   = 12;
  localparam int SUM_AT     = 8 + LANE_LAT + 2;
  localparam int QUAD_LAT   = SUM_AT + 16;
  localparam int DELAY      = QUAD_LAT;
  localparam int LATE_START = MERGE_LAT + 6 + DELAY;
  localparam int GAIN_LAT   = 16;
  localparam int TM_LAT     = LATE_START + GAIN_LAT;

  localparam int XW       = $clog2(WIDTH);
  localparam int TQX      = 1 << TILE_QX_LOG2;
  localparam int TQY      = 1 << TILE_QY_LOG2;
  localparam int HALF_TX  = TILES_X / 2;
  localparam int TILES    = TILES_X * TILES_Y;
  localparam int MEAN_BASE = 1536;

  localparam logic [7:0]  HALF_TX_8  = 8'(HALF_TX);
  localparam logic [11:0] TQX_MASK   = 12'(TQX - 1);
  localparam logic [11:0] TQY_MASK   = 12'(TQY - 1);
  localparam int          WX_SCALE   = 6 - TILE_QX_LOG2;
  localparam int          WY_SCALE   = 6 - TILE_QY_LOG2;

  if ((TILES_X << (TILE_QX_LOG2 + 1)) != WIDTH || (TILES_Y << (TILE_QY_LOG2 + 1)) != HEIGHT) begin : g_check_grid
    $error("tile grid does not cover the frame");
  end
  if (TILE_QX_LOG2 > 6 || TILE_QY_LOG2 > 6) begin : g_check_tile_size
    $error("tiles wider than 64 quads need another weight scale");
  end
  if ((TILES_X % 2) != 0 || (TILES_Y % 2) != 0 || TILES / 4 > 48 || TILES > 256) begin : g_check_layout
    $error("tile grid does not fit the curve bank layout");
  end
  if (WIDTH > 2048 || HEIGHT > 2048) begin : g_check_frame
    $error("frame too large for the 11-bit line index");
  end
  if (MERGE_LAT < 4) begin : g_check_merge_lat
    $error("MERGE_LAT must leave four cycles for the row geometry");
  end
  if (TM_LAT - 8 >= HTOTAL - 1) begin : g_check_line_start
    $error("o_line_start would fall into the next line slot");
  end
  if (DELAY + WIDTH + 6 > HTOTAL - 1) begin : g_check_overlap
    $error("late line buffer accesses would overlap the next line");
  end

  //--------------------------------------------------------------------------
  // Line slot
  //--------------------------------------------------------------------------
  logic [10:0] slot_line;
  logic        slot_blank;
  logic        blank_prev;
  logic        blank_prev2;
  logic [11:0] phase;

  // The flags start set, so the first output line after a reset is blank
  // like the ones after it. A cut marks the merged line blank.
  always_ff @(posedge clk_pix) begin
    if (rst) begin
      slot_line   <= '0;
      slot_blank  <= 1'b1;
      blank_prev  <= 1'b1;
      blank_prev2 <= 1'b1;
      phase       <= '1;
    end else begin
      if (lt_start) begin
        slot_line   <= lt_line;
        slot_blank  <= lt_blank;
        blank_prev  <= slot_blank;
        blank_prev2 <= blank_prev;
      end else if (lt_cut) begin
        slot_blank  <= 1'b1;
      end
      if (lt_start)       phase <= 12'd1;
      else if (~&phase)   phase <= phase + 12'd1;
    end
  end

  // Output line n - 1; an even output line pairs with the current slot, an
  // odd one with the two slots before it
  logic [10:0] out_line;
  logic        out_blank;
  logic        out_active;
  logic        out_first;
  logic        late_go;
  logic        line_go;

  always_ff @(posedge clk_pix) begin
    out_line   <= (slot_line == 11'd0) ? 11'(VTOTAL - 1) : slot_line - 11'd1;
    out_blank  <= slot_line[0] ? (blank_prev | slot_blank) : (blank_prev2 | blank_prev);
    out_active <= out_line < 11'(HEIGHT);
    out_first  <= out_line == 11'd0;
  end

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      late_go <= 1'b0;
      line_go <= 1'b0;
    end else begin
      late_go <= phase == 12'(LATE_START - 2);
      line_go <= phase == 12'(TM_LAT - 10);
    end
  end

  //--------------------------------------------------------------------------
  // Curve banks: swap, late swaps, builder writes
  //--------------------------------------------------------------------------
  logic        front;
  logic        pending;
  logic        due;
  logic [1:0]  commit_trail;
  logic [17:0] base_reg  [2];
  logic [3:0]  shift_reg [2];

  assign bank_pending = pending;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      front        <= 1'b0;
      pending      <= 1'b0;
      due          <= 1'b0;
      commit_trail <= '0;
      late_swaps   <= '0;
      base_reg[0]  <= '0;
      base_reg[1]  <= '0;
      shift_reg[0] <= 4'd8;
      shift_reg[1] <= 4'd8;
    end else begin
      commit_trail <= {commit_trail[0], cw_commit && !pending};

      if (cw_param_we && !pending) begin
        base_reg[!front]  <= cw_base;
        shift_reg[!front] <= cw_shift;
      end

      if (cw_commit && !pending) pending <= 1'b1;

      // Curves are owed from the offer of a frame's statistics to their
      // commit. Only a frame start that finds curves owed and none to swap
      // counts as late, so the starts before the default fill and after an
      // incomplete frame count nothing.
      if (cw_commit && !pending) due <= 1'b0;
      else if (stats_ready)      due <= 1'b1;

      // Writes issued just before the commit still have to pass the bank
      // select, so a commit younger than three cycles waits for the next frame.
      if (lt_start && lt_frame) begin
        if (pending && commit_trail == 2'b00) begin
          front   <= !front;
          pending <= 1'b0;
        end else if ((due || pending) && ~&late_swaps) begin
          late_swaps <= late_swaps + 16'd1;
        end
      end
    end
  end

  // Write address: knot j at (tile_in_group << 5) + j, mean at 1536 + tile_in_group
  logic        wr_go_1;
  logic [7:0]  wr_tile_1;
  logic [5:0]  wr_index_1;
  logic [17:0] wr_data_1;
  logic [3:0]  wr_group_2;
  logic [10:0] wr_addr_2;
  logic [17:0] wr_data_2;
  logic [7:0]  wr_tx;
  logic [7:0]  wr_ty;
  logic [5:0]  wr_tig;

  always_ff @(posedge clk_pix) begin
    if (rst) wr_go_1 <= 1'b0;
    else     wr_go_1 <= cw_we && !pending;
    wr_tile_1  <= cw_tile;
    wr_index_1 <= cw_index;
    wr_data_1  <= cw_data;
  end

  assign wr_tx  = wr_tile_1 % 8'(TILES_X);
  assign wr_ty  = wr_tile_1 / 8'(TILES_X);
  assign wr_tig = 6'((wr_ty >> 1) * HALF_TX_8 + (wr_tx >> 1));

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      wr_group_2 <= '0;
    end else begin
      wr_group_2 <= '0;
      if (wr_go_1 && wr_tile_1 < 8'(TILES) && wr_index_1 <= 6'd32)
        wr_group_2[{wr_ty[0], wr_tx[0]}] <= 1'b1;
    end
    wr_addr_2 <= wr_index_1[5] ? 11'(MEAN_BASE) + 11'(wr_tig) : {wr_tig, wr_index_1[4:0]};
    wr_data_2 <= wr_data_1;
  end

  //--------------------------------------------------------------------------
  // Merged pixels: column count, line buffer early port, quad luma
  //--------------------------------------------------------------------------
  logic          in_odd;
  logic [9:0]    in_qy;
  logic          v_1, v_2, v_3, v_4, v_5, v_6;
  logic [XW-1:0] x_1, x_2, x_3, x_4, x_5, x_6;
  logic [17:0]   p_1, p_2, p_3, p_4, p_5;
  logic [17:0]   even_3, even_4, even_5;
  logic [17:0]   line_q;

  // Row geometry follows slot_line and is taken into the input line at its
  // first pixel, so it stays put while the line drains through the pipeline.
  logic              row_first;
  logic signed [11:0] uy_r1;
  logic [7:0]        ty0_r2, ty1_r2;
  logic [7:0]        wy1_r2;
  logic [1:0]        sely_r3;
  logic [1:0][5:0]   rowbase_r3;
  logic [7:0]        wy1_r3, wy0_r3;
  logic [1:0]        in_sely;
  logic [1:0][5:0]   in_rowbase;
  logic [7:0]        in_wy1, in_wy0;

  assign row_first = m_valid && !v_1;

  always_ff @(posedge clk_pix) begin
    uy_r1 <= 12'(signed'({2'b0, slot_line[10:1]})) - 12'(TQY / 2);

    if (uy_r1 < 0) begin
      ty0_r2 <= '0;
      ty1_r2 <= '0;
      wy1_r2 <= '0;
    end else if ((uy_r1 >>> TILE_QY_LOG2) >= 12'(TILES_Y - 1)) begin
      ty0_r2 <= 8'(TILES_Y - 1);
      ty1_r2 <= 8'(TILES_Y - 1);
      wy1_r2 <= '0;
    end else begin
      ty0_r2 <= 8'(uy_r1 >>> TILE_QY_LOG2);
      ty1_r2 <= 8'(uy_r1 >>> TILE_QY_LOG2) + 8'd1;
      wy1_r2 <= 8'({uy_r1[6:0] & TQY_MASK[6:0], 1'b1} << WY_SCALE);
    end

    for (int py = 0; py < 2; py++) begin
      sely_r3[py]    <= ty0_r2[0] != 1'(py);
      rowbase_r3[py] <= 6'(((ty0_r2[0] != 1'(py)) ? ty1_r2 >> 1 : ty0_r2 >> 1) * HALF_TX_8);
    end
    wy1_r3 <= wy1_r2;
    wy0_r3 <= 8'd128 - wy1_r2;

    if (row_first) begin
      in_odd        <= slot_line[0];
      in_qy         <= slot_line[10:1];
      in_sely       <= sely_r3;
      in_rowbase    <= rowbase_r3;
      in_wy1        <= wy1_r3;
      in_wy0        <= wy0_r3;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      {v_1, v_2, v_3, v_4, v_5, v_6} <= '0;
    end else begin
      {v_1, v_2, v_3, v_4, v_5, v_6} <= {m_valid, v_1, v_2, v_3, v_4, v_5};
    end
    x_1 <= (m_valid && v_1) ? x_1 + 1'b1 : '0;
    {x_2, x_3, x_4, x_5, x_6} <= {x_1, x_2, x_3, x_4, x_5};
    {p_1, p_2, p_3, p_4, p_5} <= {m_x, p_1, p_2, p_3, p_4};
    even_3 <= line_q;
    even_4 <= even_3;
    even_5 <= even_4;
  end

  // Quad luma from Gr (even line, column 2q+1) and Gb (odd line, column 2q)
  logic        quad_go;
  logic [17:0] luma;

  assign quad_go = v_3 && in_odd && x_3[0];

  always_ff @(posedge clk_pix) begin
    if (quad_go) luma <= 18'(({1'b0, even_3} + {1'b0, p_4} + 19'd1) >> 1);
  end

  // d = x - L for the quad's four pixels, within +-16 stops
  function automatic logic signed [17:0] clamp_d(input logic [17:0] x, input logic [17:0] l);
    logic [18:0] d;
    d = {1'b0, x} - {1'b0, l};
    if (d[18] == d[17]) return d[17:0];
    else                return {d[18], {17{d[17]}}};
  endfunction

  logic signed [17:0] d_odd_6;
  logic [17:0]        delay_in_6;

  always_ff @(posedge clk_pix) begin
    d_odd_6    <= clamp_d(p_5, luma);
    delay_in_6 <= in_odd ? 18'(clamp_d(even_5, luma)) : p_5;
  end

  //--------------------------------------------------------------------------
  // Line buffer: even log radiance, then the odd line's d
  //--------------------------------------------------------------------------
  // One read and one write port. In an odd line the read port fetches the
  // even line early (Gr and the even pixels' own d) and the write port stores
  // d a few columns behind. In an even slot the read port fetches the odd
  // line's d for output and the write port stores the new even pixel at the
  // same column one cycle later, so the two ports never meet on an address.
  (* no_rw_check *) logic [17:0] line_mem [0:WIDTH-1];
  logic          late_run;
  logic          late_even;
  logic [XW-1:0] late_x;
  logic          late_read;
  logic          late_write;
  logic [XW-1:0] late_x_1;
  logic [XW-1:0] read_addr;
  logic [XW-1:0] write_addr;
  logic          write_en;
  logic [17:0]   write_data;
  logic [18:0]   delay_out;
  logic [18:0]   delay_1;

  assign late_read  = late_run && late_even;
  assign read_addr  = late_read ? late_x : x_1;
  assign write_addr = late_write ? late_x_1 : x_6;
  assign write_en   = late_write ? delay_1[18] : (v_6 && in_odd);
  assign write_data = late_write ? delay_1[17:0] : d_odd_6;

  always_ff @(posedge clk_pix) begin
    if (rst) late_write <= 1'b0;
    else     late_write <= late_read;
    late_x_1 <= late_x;
    delay_1  <= delay_out;
  end

  always_ff @(posedge clk_pix) begin
    if (write_en) line_mem[write_addr] <= write_data;
    line_q <= line_mem[read_addr];
  end

  tm_delay #(.WIDTH(19), .DELAY(DELAY)) u_delay (
    .clk      (clk_pix),
    .rst      (rst),
    .in_data  ({v_6, delay_in_6}),
    .out_data (delay_out)
  );

  //--------------------------------------------------------------------------
  // Per-quad pulse train
  //--------------------------------------------------------------------------
  logic [QUAD_LAT:0] pulse;
  logic [QUAD_LAT:0] first;
  logic [9:0]        qx_m2, qx_m1, qx_0;

  always_ff @(posedge clk_pix) begin
    if (rst) pulse <= '0;
    else     pulse <= {pulse[QUAD_LAT-1:0], quad_go};
    first <= {first[QUAD_LAT-1:0], qx_m1 == 10'd0};
  end

  //--------------------------------------------------------------------------
  // Neighbors and distance weights (stages relative to T_q)
  //--------------------------------------------------------------------------
  // Group g = 2 * py + px holds the neighbor whose tile row has parity py and
  // column parity px. At a frame edge tx1 = tx0 and the group of the other
  // parity gets wx1 = 0, so whatever it reads is weighted out.
  logic signed [11:0] ux_m1;
  logic [7:0]         tx0_0, tx1_0;
  logic [7:0]         wx1_0;
  logic [1:0]         selx_1, selx_2, selx_3, selx_4, selx_5, selx_6;
  logic [1:0][5:0]    colhalf_1;
  logic [7:0]         wx1_1, wx1_2, wx1_3, wx1_4;
  logic [13:0]        corner_3, corner_4;
  logic [14:0]        w11_5, w10_5, w01_5;
  logic [14:0]        w11_6, w10_6, w01_6, w00_6;
  logic [3:0][5:0]    tig_2;
  logic [3:0][5:0]    tig_3;
  logic [3:0][5:0]    tig_4;
  logic [3:0][14:0]   wd_7;

  always_ff @(posedge clk_pix) begin
    if (v_1 && x_1[0]) qx_m2 <= 10'(x_1 >> 1);
    qx_m1 <= qx_m2;
    qx_0  <= qx_m1;
    ux_m1 <= 12'(signed'({2'b0, qx_m2})) - 12'(TQX / 2);

    if (ux_m1 < 0) begin
      tx0_0 <= '0;
      tx1_0 <= '0;
      wx1_0 <= '0;
    end else if ((ux_m1 >>> TILE_QX_LOG2) >= 12'(TILES_X - 1)) begin
      tx0_0 <= 8'(TILES_X - 1);
      tx1_0 <= 8'(TILES_X - 1);
      wx1_0 <= '0;
    end else begin
      tx0_0 <= 8'(ux_m1 >>> TILE_QX_LOG2);
      tx1_0 <= 8'(ux_m1 >>> TILE_QX_LOG2) + 8'd1;
      wx1_0 <= 8'({ux_m1[6:0] & TQX_MASK[6:0], 1'b1} << WX_SCALE);
    end

    for (int px = 0; px < 2; px++) begin
      selx_1[px]    <= tx0_0[0] != 1'(px);
      colhalf_1[px] <= 6'(((tx0_0[0] != 1'(px)) ? tx1_0 : tx0_0) >> 1);
    end
    wx1_1 <= wx1_0;

    for (int g = 0; g < 4; g++) tig_2[g] <= in_rowbase[g / 2] + colhalf_1[g % 2];
    tig_3 <= tig_2;
    tig_4 <= tig_3;
    {selx_2, selx_3, selx_4, selx_5, selx_6} <= {selx_1, selx_2, selx_3, selx_4, selx_5};
    {wx1_3, wx1_4} <= {wx1_2, wx1_3};
  end

  // wx1 * wy1, the other three products follow from wx0 + wx1 = 128
  logic [7:0] wy1_2;

  (* keep *) always_ff @(posedge clk_pix) begin
    wx1_2 <= wx1_1;
    wy1_2 <= in_wy1;
  end

  (* keep *) always_ff @(posedge clk_pix) corner_3 <= 14'(wx1_2 * wy1_2);

  always_ff @(posedge clk_pix) begin
    corner_4 <= corner_3;

    w11_5 <= 15'(corner_4);
    w10_5 <= 15'({wx1_4, 7'b0}) - 15'(corner_4);
    w01_5 <= 15'({in_wy1, 7'b0}) - 15'(corner_4);

    w11_6 <= w11_5;
    w10_6 <= w10_5;
    w01_6 <= w01_5;
    w00_6 <= 15'({in_wy0, 7'b0}) - w10_5;

    for (int g = 0; g < 4; g++) begin
      case ({in_sely[g / 2], selx_6[g % 2]})
        2'b00:   wd_7[g] <= w00_6;
        2'b01:   wd_7[g] <= w10_6;
        2'b10:   wd_7[g] <= w01_6;
        default: wd_7[g] <= w11_6;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Knot index j and fraction, scaled to a 15-bit fraction
  //--------------------------------------------------------------------------
  // f << (15 - s) against a fixed shift of 15 rounds exactly like f against a
  // shift of s, and keeps the variable shifter out of the multiplier path.
  logic [17:0]        base_front;
  logic [3:0]         shift_gap;
  logic               local_q;
  logic [17:0]        knee_q;
  logic [15:0]        slope_q;
  logic [8:0]         min_q;
  logic [17:0]        u_1;
  logic               below_1, below_2, below_3;
  logic [32:0]        scaled_2, scaled_3;
  logic [4:0]         j_4;
  logic [14:0]        frac_4, frac_5, frac_6, frac_7, frac_8, frac_9, frac_10;
  logic               over_3;
  logic [17:0]        luma_1, luma_2, luma_3, luma_4, luma_5, luma_6, luma_7, luma_8;
  logic signed [19:0] luma_below_8;
  logic [19:0]        luma_above_8;

  always_ff @(posedge clk_pix) begin
    base_front <= base_reg[front];
    shift_gap  <= 4'd15 - shift_reg[front];
  end

  // The copies follow the registers through reset, so the first frame has defined weights.
  always_ff @(posedge clk_pix) begin
    if (rst || (lt_start && lt_frame && !reg_hold)) begin
      local_q <= local_mode;
      knee_q  <= iw_knee;
      slope_q <= iw_slope;
      min_q   <= iw_min;
    end
  end

  assign over_3 = (|scaled_3[32:20]) || (&scaled_3[19:15]);

  always_ff @(posedge clk_pix) begin
    u_1      <= luma - base_front;
    below_1  <= luma <= base_front;
    scaled_2 <= 33'(u_1) << {shift_gap[3:2], 2'b00};
    below_2  <= below_1;
    scaled_3 <= scaled_2 << shift_gap[1:0];
    below_3  <= below_2;
    j_4      <= below_3 ? 5'd0  : over_3 ? 5'd31 : scaled_3[19:15];
    frac_4   <= (below_3 || over_3) ? 15'd0 : scaled_3[14:0];
    {frac_5, frac_6, frac_7, frac_8, frac_9, frac_10} <= {frac_4, frac_5, frac_6, frac_7, frac_8, frac_9};

    {luma_1, luma_2, luma_3, luma_4, luma_5, luma_6, luma_7, luma_8} <=
      {luma, luma_1, luma_2, luma_3, luma_4, luma_5, luma_6, luma_7};
    luma_below_8 <= signed'({2'b0, luma_7}) - signed'({2'b0, knee_q});
    luma_above_8 <= {2'b0, luma_7} + {2'b0, knee_q};
  end

  //--------------------------------------------------------------------------
  // Curve banks and lanes
  //--------------------------------------------------------------------------
  // Port A of groups with px = 0 reads the mean at T_q+3 and K[j] at T_q+4,
  // groups with px = 1 one cycle later; port B reads K[j+1]. Data come out
  // four cycles after the address.
  logic [3:0][17:0] bank_a;
  logic [3:0][13:0] bank_b;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [10:0] read_a;
    logic        mean_slot;

    assign mean_slot = (g % 2 == 0) ? pulse[3] : pulse[4];
    assign read_a    = mean_slot ? 11'(MEAN_BASE) + 11'(tig_3[g]) : {tig_4[g], j_4};

    tm_curve_bank u_bank (
      .clk         (clk_pix),
      .front       (front),
      .read_addr_a (read_a),
      .read_addr_b ({tig_4[g], j_4 + 5'd1}),
      .write_en    (wr_group_2[g]),
      .write_addr  (wr_addr_2),
      .write_data  (wr_data_2),
      .data_a      (bank_a[g]),
      .data_b      (bank_b[g])
    );
  end

  logic [1:0][29:0] lane_product;
  logic [1:0][15:0] lane_weight;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    tm_lane u_lane (
      .clk         (clk_pix),
      .mean        (pulse[7] ? bank_a[2*lane] : bank_a[2*lane+1]),
      .dist_weight (pulse[7] ? wd_7[2*lane]   : wd_7[2*lane+1]),
      .knot_lo     (pulse[8] ? bank_a[2*lane][13:0] : bank_a[2*lane+1][13:0]),
      .knot_hi     (pulse[8] ? bank_b[2*lane] : bank_b[2*lane+1]),
      .luma        (luma_8),
      .luma_below  (luma_below_8),
      .luma_above  (luma_above_8),
      .frac        (frac_10),
      .local_mode  (local_q),
      .iw_slope    (slope_q),
      .iw_min      (min_q),
      .product     (lane_product[lane]),
      .weight      (lane_weight[lane])
    );
  end

  //--------------------------------------------------------------------------
  // Normalization: N, S over both lanes and both cycles, then Lout
  //--------------------------------------------------------------------------
  logic [30:0] pair_n, pair_n_prev;
  logic [16:0] pair_s, pair_s_prev;
  logic [31:0] sum_n;
  logic [17:0] sum_s;
  logic [13:0] lout;

  always_ff @(posedge clk_pix) begin
    pair_n      <= 31'(lane_product[0]) + 31'(lane_product[1]);
    pair_s      <= 17'(lane_weight[0]) + 17'(lane_weight[1]);
    pair_n_prev <= pair_n;
    pair_s_prev <= pair_s;
    if (pulse[SUM_AT]) begin
      sum_n <= 32'(pair_n) + 32'(pair_n_prev);
      sum_s <= 18'(pair_s) + 18'(pair_s_prev);
    end
  end

  tm_divider #(.NUM_W(32), .DEN_W(18), .QUO_W(14)) u_divider (
    .clk         (clk_pix),
    .numerator   (sum_n + 32'(sum_s >> 1)),
    .denominator (sum_s),
    .quotient    (lout)
  );

  // Quad memory: Lout of the current odd line
  (* no_rw_check *) logic [13:0] lout_mem [0:WIDTH/2-1];
  logic [XW-2:0] lout_addr;
  logic [13:0]   lout_q;
  logic [13:0]   lout_held;

  always_ff @(posedge clk_pix) begin
    if (pulse[QUAD_LAT-1]) lout_addr <= first[QUAD_LAT-1] ? '0 : lout_addr + 1'b1;
    if (pulse[QUAD_LAT])   lout_mem[lout_addr] <= lout;
    lout_q    <= lout_mem[late_x[XW-1:1]];
    lout_held <= lout_q;
  end

  //--------------------------------------------------------------------------
  // Late side: one output line per slot, gain, output
  //--------------------------------------------------------------------------
  logic late_active;
  logic late_blank;
  logic [1:0] run_trail, even_trail, active_trail, blank_trail;
  logic [17:0] line_held;
  logic [17:0] delay_2;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      late_run <= 1'b0;
    end else if (late_go) begin
      late_run <= 1'b1;
    end else if (late_run && late_x == XW'(WIDTH - 1)) begin
      late_run <= 1'b0;
    end
    if (late_go) begin
      late_x      <= '0;
      late_even   <= !slot_line[0];
      late_active <= out_active;
      late_blank  <= out_blank;
    end else if (late_run) begin
      late_x <= late_x + 1'b1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst) run_trail <= '0;
    else     run_trail <= {run_trail[0], late_run};
    even_trail   <= {even_trail[0], late_even};
    active_trail <= {active_trail[0], late_active};
    blank_trail  <= {blank_trail[0], late_blank};
    line_held    <= line_q;
    delay_2      <= delay_1[17:0];
  end

  logic gain_clamped;

  tm_gain #(.EXP_FILE(EXP_FILE)) u_gain (
    .clk         (clk_pix),
    .rst         (rst),
    .in_valid    (run_trail[1] && active_trail[1]),
    .in_blank    (blank_trail[1]),
    .in_d        (even_trail[1] ? line_held : delay_2),
    .in_lout     (lout_held),
    .out_valid   (o_valid),
    .out_pixel   (o_pixel),
    .out_clamped (gain_clamped)
  );

  // Output line timing and the clamp count of the last whole output frame
  logic [21:0] clamp_run;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      o_line_start <= 1'b0;
      o_line       <= '0;
      o_active     <= 1'b0;
      o_frame      <= 1'b0;
      o_blank      <= 1'b1;
      clamp_run    <= '0;
      clamp_count  <= '0;
    end else begin
      o_line_start <= line_go;
      if (line_go) begin
        o_line   <= out_line;
        o_active <= out_active;
        o_frame  <= out_first;
      end

      // An even output line goes out while its odd partner is merged, so a
      // cut of that line can come after the flag was taken. o_blank then
      // rises within the line and the link sets B in the end sync.
      if (line_go)                     o_blank <= late_blank;
      else if (lt_cut && slot_line[0]) o_blank <= 1'b1;
      if (line_go && out_first) begin
        clamp_count <= clamp_run;
        clamp_run   <= '0;
      end else if (gain_clamped && ~&clamp_run) begin
        clamp_run <= clamp_run + 22'd1;
      end
    end
  end

  // Quad luma to the statistics
  always_ff @(posedge clk_pix) begin
    if (rst) q_valid <= 1'b0;
    else     q_valid <= pulse[0];
    q_luma <= luma;
    q_x    <= qx_0;
    q_y    <= in_qy;
  end
endmodule
