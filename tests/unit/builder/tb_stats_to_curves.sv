// Four tile_stats into one curve_builder, curves checked against build_curves of frame_stats
`timescale 1ns / 1ps

module tb_stats_to_curves;

  localparam int WIDTH      = 256;
  localparam int HEIGHT     = 96;
  localparam int HTOTAL     = 400;
  localparam int VTOTAL     = 120;
  localparam int TILES_X    = 8;
  localparam int TILES_Y    = 6;
  localparam int TILES      = TILES_X * TILES_Y;
  localparam int WORDS      = TILES * 33;
  localparam int PIXELS     = WIDTH * HEIGHT;
  localparam int QUADS      = PIXELS / 4;
  localparam int ROUNDS     = 2;
  localparam int MERGE_LAT  = 24;
  localparam int QUAD_START = MERGE_LAT + 16;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst_sys;
  logic             rst_chan;
  logic             lt_start, lt_active, lt_frame, lt_blank;
  logic [10:0]      lt_line;
  logic             m_valid, q_valid;
  logic [3:0][9:0]  m_zl, m_zs;
  logic [3:0][17:0] q_luma;
  logic [9:0]       q_x, q_y;
  logic [3:0]       st_ready, st_done;
  logic [9:0]       st_addr;
  logic [3:0][23:0] st_data;
  logic [3:0]       cw_we, cw_param_we, cw_commit;
  logic [7:0]       cw_tile;
  logic [5:0]       cw_index;
  logic [17:0]      cw_data, cw_base;
  logic [3:0]       cw_shift;
  logic             cw_both;
  logic [3:0]       bank_pending;
  logic             init_done;

  for (genvar c = 0; c < 4; c++) begin : g_stats
    logic [15:0] drops;

    tile_stats #(
      .WIDTH(WIDTH), .HEIGHT(HEIGHT), .TILES_X(TILES_X), .TILES_Y(TILES_Y),
      .TILE_QX_LOG2(4), .TILE_QY_LOG2(3)
    ) u_stats (
      .clk_pix(clk), .rst_sys, .rst(rst_chan), .live(1'b1), .lt_start, .lt_line, .lt_active,
      .lt_frame, .lt_blank, .m_valid, .m_zl(m_zl[c]), .m_zs(m_zs[c]), .q_valid,
      .q_luma(q_luma[c]), .q_x, .q_y, .st_ready(st_ready[c]), .st_addr, .st_data(st_data[c]),
      .st_done(st_done[c]), .st_drops(drops)
    );
  end

  curve_builder #(.TILES_X(TILES_X), .TILES_Y(TILES_Y)) u_builder (
    .clk_pix(clk), .rst(rst_sys), .st_ready, .st_addr, .st_data, .st_done, .cw_we, .cw_tile,
    .cw_index, .cw_data, .cw_param_we, .cw_base, .cw_shift, .cw_commit, .cw_both, .bank_pending,
    .st_t_long('0), .st_t_short('0), .exp_thresh(16'd512), .exp_we(), .exp_long(), .exp_short(),
    .reg_hold(1'b0), .local_mode(1'b1), .tau_log(19'(-35405)), .out_min(14'd0),
    .out_max(14'd16380), .knee_lo(19'(-24576)), .knee_hi(19'd24576), .delta_lo(19'd8192),
    .delta_hi(19'(-4096)), .delta_slope(19'(-16384)), .init_done
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, what);
  endtask

  logic [19:0] pix  [ROUNDS * 4 * PIXELS];
  logic [17:0] quad [ROUNDS * 4 * QUADS];
  int expect_words [1 + ROUNDS * 4][WORDS + 2];

  // Tone map banks: a commit is swapped in at the next frame start
  int curve [4][WORDS + 2];
  int writes [4];
  int commits [4];
  int round_now;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      int slot;
      if (cw_we[c]) begin
        if (bank_pending[c]) fail($sformatf("write to channel %0d while pending", c));
        curve[c][2 + int'(cw_tile) * 33 + int'(cw_index)] = int'(cw_data);
        writes[c]++;
      end
      if (cw_param_we[c]) begin
        curve[c][0] = int'(cw_base);
        curve[c][1] = int'(cw_shift);
      end
      if (cw_commit[c]) begin
        slot = (commits[c] == 0) ? 0 : 1 + (commits[c] - 1) * 4 + c;
        if (writes[c] != WORDS) fail($sformatf("channel %0d committed after %0d writes", c, writes[c]));
        for (int w = 0; w < WORDS + 2; w++) begin
          if (curve[c][w] != expect_words[slot][w]) begin
            fail($sformatf("channel %0d commit %0d word %0d: %0d, expected %0d", c, commits[c], w,
                           curve[c][w], expect_words[slot][w]));
            break;
          end
        end
        writes[c] = 0;
        for (int w = 0; w < WORDS + 2; w++) curve[c][w] = -1;
        commits[c]++;
        bank_pending[c] <= 1'b1;
      end else if (lt_start && lt_frame) begin
        bank_pending[c] <= 1'b0;
      end
    end
  end

  task automatic line_slot(input int r, input int n);
    bit active;
    active = n < HEIGHT;
    for (int cyc = 0; cyc < HTOTAL; cyc++) begin
      @(negedge clk);
      lt_start  = cyc == 0;
      lt_line   = 11'(n);
      lt_active = active;
      lt_frame  = n == 0;
      lt_blank  = 1'b0;
      m_valid   = active && cyc >= MERGE_LAT && cyc < MERGE_LAT + WIDTH;
      q_valid   = active && n % 2 == 1 && cyc >= QUAD_START && cyc < QUAD_START + WIDTH
               && (cyc - QUAD_START) % 2 == 0;
      q_x = 10'((cyc - QUAD_START) / 2);
      q_y = 10'(n / 2);
      for (int c = 0; c < 4; c++) begin
        if (m_valid) {m_zl[c], m_zs[c]} = pix[(r * 4 + c) * PIXELS + n * WIDTH + cyc - MERGE_LAT];
        if (q_valid) q_luma[c] = quad[(r * 4 + c) * QUADS + (n / 2) * (WIDTH / 2) + (cyc - QUAD_START) / 2];
      end
    end
  endtask

  initial begin
    int fd;
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/builder/unit/vectors";
    $readmemh({dir, "/chain_pix.hex"}, pix);
    $readmemh({dir, "/chain_quad.hex"}, quad);
    fd = $fopen({dir, "/chain_expect.txt"}, "r");
    if (fd == 0) $fatal(1, "no chain_expect.txt");
    for (int s = 0; s < 1 + ROUNDS * 4; s++)
      for (int w = 0; w < WORDS + 2; w++)
        if ($fscanf(fd, "%d", expect_words[s][w]) != 1) $fatal(1, "chain_expect.txt ends early");

    for (int c = 0; c < 4; c++) begin
      writes[c]  = 0;
      commits[c] = 0;
      for (int w = 0; w < WORDS + 2; w++) curve[c][w] = -1;
    end
    bank_pending = '0;
    rst_sys   = 1'b1;
    rst_chan  = 1'b1;
    lt_start  = 1'b0;
    lt_line   = '0;
    lt_active = 1'b0;
    lt_frame  = 1'b0;
    lt_blank  = 1'b0;
    m_valid   = 1'b0;
    q_valid   = 1'b0;
    repeat (5) @(negedge clk);
    rst_sys = 1'b0;

    // Channels stay in reset until the default curves are in
    wait (init_done);
    @(negedge clk);
    rst_chan = 1'b0;
    for (int n = HEIGHT; n < VTOTAL; n++) line_slot(0, n);
    for (int r = 0; r < ROUNDS; r++) begin
      round_now = r;
      for (int n = 0; n < VTOTAL; n++) line_slot(r, n);
    end

    for (int c = 0; c < 4; c++)
      if (commits[c] != 1 + ROUNDS) fail($sformatf("channel %0d saw %0d commits", c, commits[c]));
    if (errors == 0) $display("PASS tb_stats_to_curves %0d rounds", ROUNDS);
    else             $display("FAIL tb_stats_to_curves %0d errors", errors);
    $finish;
  end

endmodule
