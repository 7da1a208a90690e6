`timescale 1ns / 1ps

// Frame starts after rst_sys against the builder's default fill, with no sensor
module tb_am_first_frame;
  parameter int WIDTH        = 256;
  parameter int HEIGHT       = 96;
  parameter int HTOTAL       = 400;
  parameter int VTOTAL       = 120;
  parameter int TILES_X      = 8;
  parameter int TILES_Y      = 6;
  parameter int TILE_QX_LOG2 = 4;
  parameter int TILE_QY_LOG2 = 3;

  // The builder's reset ends this many clocks after the channel's, as its own
  // synchronizer may
  localparam int BUILDER_LAG = 2;

  logic clk_pix = 1'b0;
  always #4.735 clk_pix = ~clk_pix;

  // Merge of one channel, idle and in rst_chan as before a lock
  logic        clk_word = 1'b0, rst_word = 1'b1;
  logic        ev_valid = 1'b0, ev_exposure = 1'b0, ev_blank = 1'b0, ev_frame = 1'b0;
  logic [10:0] ev_line = '0;
  logic [15:0] ev_time = '0;
  logic        w_valid = 1'b0, w_last = 1'b0;
  logic [39:0] w_data = '0;
  logic        rst_sys_pix = 1'b1, rst_chan = 1'b1, lock_pix = 1'b0;
  logic        g_we = 1'b0, g_swap = 1'b0;
  logic [9:0]  g_addr = '0;
  logic [17:0] g_data = '0;
  logic        n_we = 1'b0, ghost_want = 1'b0, ghost_on;
  logic [9:0]  n_addr = '0;
  logic [17:0] n_data = '0;
  logic [21:0] ghost_count;
  logic        lt_start, lt_active, lt_frame, lt_blank;
  logic [10:0] lt_line;
  logic        m_valid;
  logic [17:0] m_x;
  logic [9:0]  m_zl, m_zs;
  logic [15:0] pool_miss;
  logic [3:0]  pool_used;
  logic [15:0] frame_t_long, frame_t_short;
  logic        g_pending, g_active;
  logic        lt_cut;

  always #3.788 clk_word = ~clk_word;

  align_merge #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL)
  ) u_merge (.*);

  // Builder, with no statistics offered
  logic             rst_builder = 1'b1;
  logic [3:0]       st_done;
  logic [9:0]       st_addr;
  logic [3:0]       cw_we, cw_param_we, cw_commit, exp_we;
  logic [7:0]       cw_tile;
  logic [5:0]       cw_index;
  logic [17:0]      cw_data, cw_base;
  logic [3:0]       cw_shift;
  logic             cw_both, init_done;
  logic [15:0]      exp_long, exp_short;
  logic [3:0]       bank_pending;

  curve_builder #(
    .TILES_X(TILES_X), .TILES_Y(TILES_Y), .WIDTH(WIDTH), .HEIGHT(HEIGHT), .VTOTAL(VTOTAL)
  ) u_builder (
    .clk_pix, .rst(rst_builder),
    .st_ready(4'b0000), .st_addr, .st_data('0), .st_done, .st_t_long('0), .st_t_short('0),
    .cw_we, .cw_tile, .cw_index, .cw_data, .cw_param_we, .cw_base, .cw_shift, .cw_commit, .cw_both,
    .bank_pending,
    .exp_we, .exp_long, .exp_short,
    .reg_hold(1'b0), .local_mode(1'b1), .tau_log(19'sd0), .out_min(14'd0), .out_max(14'h3fff),
    .knee_lo(-19'sd8192), .knee_hi(19'sd8192), .delta_lo(19'sd0), .delta_hi(19'sd0),
    .delta_slope(19'sd0), .exp_thresh(16'd0),
    .init_done
  );

  // Tone map of the channel
  logic        q_valid, o_line_start, o_active, o_frame, o_blank, o_valid;
  logic [17:0] q_luma;
  logic [9:0]  q_x, q_y;
  logic [10:0] o_line;
  logic [11:0] o_pixel;
  logic [21:0] clamp_count;
  logic [15:0] late_swaps;

  tone_map #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL),
    .TILES_X(TILES_X), .TILES_Y(TILES_Y), .TILE_QX_LOG2(TILE_QX_LOG2), .TILE_QY_LOG2(TILE_QY_LOG2),
    .MERGE_LAT(28)
  ) u_tone (
    .clk_pix, .rst(rst_sys_pix),
    .lt_start, .lt_line, .lt_active, .lt_frame, .lt_blank, .lt_cut, .m_valid, .m_x,
    .cw_we(cw_we[0]), .cw_tile, .cw_index, .cw_data, .cw_param_we(cw_param_we[0]), .cw_base, .cw_shift,
    .cw_commit(cw_commit[0]), .stats_ready(1'b0), .bank_pending(bank_pending[0]),
    .reg_hold(1'b0), .local_mode(1'b1), .iw_knee(18'd0), .iw_slope(16'd0), .iw_min(9'd0),
    .q_valid, .q_luma, .q_x, .q_y,
    .o_line_start, .o_line, .o_active, .o_frame, .o_blank, .o_valid, .o_pixel,
    .clamp_count, .late_swaps
  );

  assign bank_pending[3:1] = '0;

  // Run
  longint cycle = 0;
  longint commit_cycle = -1;
  longint frame_cycle = -1;
  int     early_starts = 0;
  int     errors = 0;

  always @(posedge clk_pix) begin
    cycle <= cycle + 1;
    if (!rst_builder && cw_commit[0] && commit_cycle < 0) commit_cycle = cycle;
    if (!rst_sys_pix && lt_start && lt_frame && commit_cycle < 0) early_starts++;
    if (!rst_sys_pix && lt_start && lt_frame && commit_cycle >= 0 && frame_cycle < 0) frame_cycle = cycle;
  end

  initial begin
    $display("first frame start, %0d x %0d, line %0d, %0d x %0d tiles", WIDTH, HEIGHT, HTOTAL, TILES_X, TILES_Y);
    repeat (10) @(posedge clk_pix);
    rst_sys_pix <= 1'b0;
    repeat (BUILDER_LAG) @(posedge clk_pix);
    rst_builder <= 1'b0;

    wait (frame_cycle >= 0 && commit_cycle >= 0);
    repeat (HTOTAL) @(posedge clk_pix);
    $display("%0d frame start(s) before the default fill committed at clock %0d, next frame start at clock %0d",
             early_starts, commit_cycle, frame_cycle);
    if (frame_cycle < commit_cycle + 3) begin
      $display("ERROR: the first frame start comes before the commit has passed the bank select");
      errors++;
    end
    if (late_swaps != 16'd0) begin
      $display("ERROR: late_swaps reads %0d after the first frame start that follows the fill", late_swaps);
      errors++;
    end
    if (bank_pending[0]) begin
      $display("ERROR: the frame start after the fill left the default curves pending");
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(20.0 * VTOTAL * HTOTAL * 9.47);
    $fatal(1, "FAIL: time-out");
  end
endmodule
