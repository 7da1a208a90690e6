`timescale 1ns/1ps

// Self-checking testbench of tone_map against the bit-exact model's vectors
module tb_tone_map #(
  parameter int WIDTH        = 256,
  parameter int HEIGHT       = 96,
  parameter int HTOTAL       = 400,
  parameter int VTOTAL       = 120,
  parameter int TILES_X      = 8,
  parameter int TILES_Y      = 6,
  parameter int TILE_QX_LOG2 = 4,
  parameter int TILE_QY_LOG2 = 3,
  parameter int MERGE_LAT    = 24,
  parameter int FRAMES       = 4,
  parameter bit JITTER       = 1'b0,
  parameter     EXP_FILE     = "rtl/gen/exp_tbl.hex"
);
  localparam int PRE_SLOTS   = 8;
  localparam int POST_SLOTS  = 3;
  localparam int FRAME_PIX   = WIDTH * HEIGHT;
  localparam int FRAME_QUADS = FRAME_PIX / 4;
  int print_limit = 10;

  logic clk = 1'b0;
  always #4.7 clk = ~clk;

  logic        rst;
  logic        lt_start;
  logic [10:0] lt_line;
  logic        lt_active, lt_frame, lt_blank, lt_cut;
  logic        m_valid;
  logic [17:0] m_x;
  logic        cw_we;
  logic [7:0]  cw_tile;
  logic [5:0]  cw_index;
  logic [17:0] cw_data;
  logic        cw_param_we;
  logic [17:0] cw_base;
  logic [3:0]  cw_shift;
  logic        cw_commit;
  logic        bank_pending;
  logic        reg_hold = 1'b0;
  logic        local_mode;
  logic [17:0] iw_knee;
  logic [15:0] iw_slope;
  logic [8:0]  iw_min;
  logic        q_valid;
  logic [17:0] q_luma;
  logic [9:0]  q_x, q_y;
  logic        o_line_start;
  logic [10:0] o_line;
  logic        o_active, o_frame, o_blank;
  logic        o_valid;
  logic [11:0] o_pixel;
  logic [21:0] clamp_count;
  logic [15:0] late_swaps;

  // Curves always owed, so every frame start without a swap counts as late
  logic        stats_ready = 1'b1;

  tone_map #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL),
    .TILES_X(TILES_X), .TILES_Y(TILES_Y),
    .TILE_QX_LOG2(TILE_QX_LOG2), .TILE_QY_LOG2(TILE_QY_LOG2),
    .MERGE_LAT(MERGE_LAT), .EXP_FILE(EXP_FILE)
  ) dut (.*, .clk_pix(clk));

  // Vectors
  logic [17:0] pixels   [FRAMES*FRAME_PIX];
  logic [11:0] expect_o [FRAMES*FRAME_PIX];
  logic [17:0] expect_q [FRAMES*FRAME_QUADS];
  logic [23:0] expect_c [FRAMES];
  logic [3:0]  blank    [FRAMES*VTOTAL];
  logic [11:0] cut_at   [FRAMES*VTOTAL];
  string       dir;
  int          expect_swaps;
  int          expect_pending;
  int          expect_fd;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string msg);
    errors++;
    if (errors <= print_limit) $display("ERROR at cycle %0d: %s", cycle, msg);
  endtask

  // Line slots: PRE_SLOTS of the frame before 0, FRAMES frames, POST_SLOTS after
  int slot_frame;
  int slot_lt_cycle;
  bit stim_done = 0;

  // Line kinds: 0 live, 1 blank, 2 cut before the even line's flag is
  // taken, 3 odd line cut after that
  function automatic int line_kind(int frame, int line);
    if (frame < 0 || frame >= FRAMES || line >= VTOTAL) return 0;
    return int'(blank[frame*VTOTAL + line]);
  endfunction

  // With JITTER the slot length wanders by one clock either way, as the
  // sensor's line period does under clock drift. The last slot of a frame
  // keeps its length because the script times a commit against its end.
  task automatic run_slot(int frame, int line);
    bit active;
    bit blanked;
    bit cut;
    int cut_from;
    int length;
    active   = line < HEIGHT;
    blanked  = line_kind(frame, line) == 1;
    cut      = line_kind(frame, line) >= 2;
    cut_from = cut ? int'(cut_at[frame*VTOTAL + line]) : WIDTH;
    length  = (JITTER && line != VTOTAL - 1) ? HTOTAL + (line * 7 + frame + 9) % 3 - 1 : HTOTAL;
    for (int c = 0; c < length; c++) begin
      lt_start  <= c == 0;
      lt_line   <= 11'(line);
      lt_active <= active;
      lt_frame  <= line == 0;
      lt_blank  <= blanked;
      lt_cut    <= cut && c >= MERGE_LAT + cut_from;
      if (active && c >= MERGE_LAT && c < MERGE_LAT + WIDTH) begin
        m_valid <= 1'b1;
        if (frame >= 0 && frame < FRAMES && !blanked && c < MERGE_LAT + cut_from)
          m_x <= pixels[frame*FRAME_PIX + line*WIDTH + (c - MERGE_LAT)];
        else
          m_x <= '0;
      end else begin
        m_valid <= 1'b0;
        m_x     <= 18'h2aaaa;
      end
      if (c == 0) slot_frame = frame;
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("vec=%s", dir)) $fatal(1, "no +vec=DIR");
    void'($value$plusargs("print=%d", print_limit));
    $readmemh({dir, "/pixels.hex"}, pixels);
    $readmemh({dir, "/out.hex"},    expect_o);
    $readmemh({dir, "/quad.hex"},   expect_q);
    $readmemh({dir, "/clamp.hex"},  expect_c);
    $readmemh({dir, "/blank.hex"},  blank);
    $readmemh({dir, "/cut.hex"},    cut_at);
    expect_fd = $fopen({dir, "/expect.txt"}, "r");
    if (expect_fd == 0 || $fscanf(expect_fd, "%d %d", expect_swaps, expect_pending) != 2)
      $fatal(1, "cannot read expect.txt");
    $fclose(expect_fd);

    if (dut.u_gain.rom[0] !== 18'h20000 || dut.u_gain.rom[255] !== 18'h3fd3b)
      $fatal(1, "EXP_TBL not loaded from %s", EXP_FILE);

    rst = 1'b1;
    lt_start = 0; lt_line = 0; lt_active = 0; lt_frame = 0; lt_blank = 0; lt_cut = 0;
    m_valid = 0; m_x = 0;
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    for (int s = 0; s < PRE_SLOTS; s++) run_slot(-1, VTOTAL - PRE_SLOTS + s);
    for (int f = 0; f < FRAMES; f++)
      for (int line = 0; line < VTOTAL; line++) run_slot(f, line);
    for (int s = 0; s < POST_SLOTS; s++) run_slot(FRAMES, s);
    stim_done = 1;
  end

  // Builder and register script
  initial begin
    int    fd;
    string op;
    int    a, b, c, d;
    int    gap;

    gap = 0;
    cw_we = 0; cw_tile = 0; cw_index = 0; cw_data = 0;
    cw_param_we = 0; cw_base = 0; cw_shift = 0; cw_commit = 0;
    local_mode = 1; iw_knee = 8192; iw_slope = 960; iw_min = 16;
    wait (dir != "");
    fd = $fopen({dir, "/script.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open script.txt");
    @(negedge rst);

    forever begin
      if ($fscanf(fd, "%s", op) != 1) $fatal(1, "script ends without 'end'");
      if (op == "end") break;
      if (op == "at") begin
        if ($fscanf(fd, "%d %d %d", a, b, c) != 3) $fatal(1, "bad 'at'");
        do @(posedge clk); while (!(lt_start && slot_frame == a && lt_line == 11'(b)));
        repeat (c) @(posedge clk);
      end else if (op == "gap") begin
        if ($fscanf(fd, "%d", gap) != 1) $fatal(1, "bad 'gap'");
      end else if (op == "reg") begin
        if ($fscanf(fd, "%d %d %d %d", a, b, c, d) != 4) $fatal(1, "bad 'reg'");
        local_mode <= a[0];
        iw_knee    <= 18'(b);
        iw_slope   <= 16'(c);
        iw_min     <= 9'(d);
        @(posedge clk);
      end else if (op == "w") begin
        if ($fscanf(fd, "%d %d %d", a, b, c) != 3) $fatal(1, "bad 'w'");
        cw_we <= 1; cw_tile <= 8'(a); cw_index <= 6'(b); cw_data <= 18'(c);
        @(posedge clk);
        cw_we <= 0;
        repeat (gap) @(posedge clk);
      end else if (op == "p") begin
        if ($fscanf(fd, "%d %d", a, b) != 2) $fatal(1, "bad 'p'");
        cw_param_we <= 1; cw_base <= 18'(a); cw_shift <= 4'(b);
        @(posedge clk);
        cw_param_we <= 0;
      end else if (op == "c") begin
        cw_commit <= 1;
        @(posedge clk);
        cw_commit <= 0;
      end else if (op == "pend") begin
        if ($fscanf(fd, "%d", a) != 1) $fatal(1, "bad 'pend'");
        repeat (2) @(posedge clk);
        if (bank_pending !== a[0]) fail($sformatf("bank_pending %b, expected %0d", bank_pending, a));
      end else begin
        $fatal(1, "unknown script command '%s'", op);
      end
    end
  end

  always @(posedge clk) if (lt_start) slot_lt_cycle <= cycle;

  // Output checker
  int out_frame = -1;
  int line_start_cycle = -1;
  int line_expected = -1;
  int pixel_index;
  int pixels_checked = 0;
  int lines_checked = 0;
  int clamps_checked = 0;
  int latency_checked = 0;
  bit line_is_active;
  bit head_blank;
  bit end_blank;
  bit end_checked;
  int kind_even, kind_odd;
  int ends_checked = 0;
  logic [11:0] want;

  always @(posedge clk) begin
    if (!rst) begin
      if (o_line_start) begin
        if (line_start_cycle >= 0 && line_is_active && pixel_index != WIDTH)
          fail($sformatf("line %0d had %0d pixels", o_line, pixel_index));
        if (line_expected >= 0 && o_line != 11'(line_expected))
          fail($sformatf("o_line %0d, expected %0d", o_line, line_expected));
        if (line_expected < 0 && !o_blank)
          fail($sformatf("first line %0d after reset is not blank", o_line));
        if (o_line == 11'd0) out_frame++;
        if (o_frame != (o_line == 11'd0) || o_active != (int'(o_line) < HEIGHT))
          fail($sformatf("o_frame %b o_active %b on line %0d", o_frame, o_active, o_line));
        // A late cut of the odd partner flags an even line at its end only
        end_checked = !(out_frame >= 0 && out_frame < FRAMES && int'(o_line) < HEIGHT);
        if (!end_checked) begin
          kind_even  = line_kind(out_frame, int'(o_line) & ~1);
          kind_odd   = line_kind(out_frame, int'(o_line) | 1);
          head_blank = kind_even != 0 || kind_odd == 1 || kind_odd == 2 || (o_line[0] && kind_odd == 3);
          end_blank  = kind_even != 0 || kind_odd != 0;
          if (o_blank != head_blank)
            fail($sformatf("o_blank %b on frame %0d line %0d", o_blank, out_frame, o_line));
        end
        line_expected   = (int'(o_line) + 1) % VTOTAL;
        line_start_cycle = cycle;
        line_is_active  = o_active;
        pixel_index     = 0;
      end

      if (line_start_cycle >= 0 && cycle == line_start_cycle + 8 + WIDTH && !end_checked) begin
        if (o_blank != end_blank)
          fail($sformatf("o_blank %b at the end of frame %0d line %0d", o_blank, out_frame, o_line));
        end_checked = 1'b1;
        ends_checked++;
      end

      if (o_valid) begin
        if (!line_is_active)
          fail($sformatf("o_valid on inactive line %0d", o_line));
        else if (cycle - line_start_cycle != 8 + pixel_index)
          fail($sformatf("pixel %0d of line %0d at offset %0d", pixel_index, o_line,
                         cycle - line_start_cycle));
        if (pixel_index == 0) begin
          if (cycle - slot_lt_cycle != dut.TM_LAT)
            fail($sformatf("first pixel %0d cycles after lt_start, TM_LAT %0d",
                           cycle - slot_lt_cycle, dut.TM_LAT));
          latency_checked++;
        end
        if (out_frame >= 0 && out_frame < FRAMES && pixel_index < WIDTH) begin
          want = expect_o[out_frame*FRAME_PIX + int'(o_line)*WIDTH + pixel_index];
          if (o_pixel !== want)
            fail($sformatf("frame %0d line %0d x %0d: pixel %0d, expected %0d", out_frame,
                           o_line, pixel_index, o_pixel, want));
          pixels_checked++;
        end
        pixel_index++;
      end

      // clamp_count of the finished frame, a few cycles into the next one
      if (line_start_cycle >= 0 && cycle == line_start_cycle + 4 && o_line == 11'd0 &&
          out_frame >= 1 && out_frame <= FRAMES) begin
        if (24'(clamp_count) != expect_c[out_frame-1])
          fail($sformatf("clamp_count %0d for frame %0d, expected %0d", clamp_count,
                         out_frame - 1, expect_c[out_frame-1]));
        clamps_checked++;
      end
    end
  end

  // No unknown control output once reset is released. Reduction XOR is used
  // because Icarus misreports $isunknown on wide concatenations.
  always @(posedge clk) begin
    if (!rst && (^{o_line_start, o_valid, o_active, o_frame, o_blank, o_line, q_valid,
                   bank_pending, clamp_count, late_swaps}) === 1'bx)
      fail("unknown control output");
    if (!rst && o_valid && (^o_pixel) === 1'bx) fail("unknown pixel");
    if (!rst && q_valid && (^{q_luma, q_x, q_y}) === 1'bx) fail("unknown quad luma");
  end

  // Quad luma checker
  int quad_index = 0;
  int quads_checked = 0;
  int qf, qx, qy;

  always @(posedge clk) begin
    if (!rst && q_valid) begin
      if (quad_index < FRAMES * FRAME_QUADS) begin
        qf = quad_index / FRAME_QUADS;
        qy = (quad_index % FRAME_QUADS) / (WIDTH / 2);
        qx = quad_index % (WIDTH / 2);
        if (q_luma !== expect_q[quad_index] || q_x != 10'(qx) || q_y != 10'(qy))
          fail($sformatf("quad %0d (frame %0d): L %0d at (%0d,%0d), expected %0d at (%0d,%0d)",
                         quad_index, qf, q_luma, q_x, q_y, expect_q[quad_index], qx, qy));
        quads_checked++;
      end
      quad_index++;
    end
  end

  initial begin
    wait (stim_done);
    repeat (10) @(posedge clk);
    if (late_swaps != 16'(expect_swaps))
      fail($sformatf("late_swaps %0d, expected %0d", late_swaps, expect_swaps));
    if (bank_pending != expect_pending[0])
      fail($sformatf("bank_pending %b at the end, expected %0d", bank_pending, expect_pending));
    if (pixels_checked != FRAMES * FRAME_PIX)
      fail($sformatf("%0d pixels checked, expected %0d", pixels_checked, FRAMES * FRAME_PIX));
    if (quads_checked != FRAMES * FRAME_QUADS)
      fail($sformatf("%0d quads checked, expected %0d", quads_checked, FRAMES * FRAME_QUADS));
    if (clamps_checked != FRAMES)
      fail($sformatf("%0d clamp counts checked, expected %0d", clamps_checked, FRAMES));
    if (ends_checked != FRAMES * HEIGHT)
      fail($sformatf("o_blank checked at the end of %0d lines, expected %0d", ends_checked, FRAMES * HEIGHT));
    if (latency_checked < FRAMES * HEIGHT)
      fail($sformatf("latency seen on %0d lines only", latency_checked));
    $display("tone_map %0dx%0d: %0d pixels, %0d quads, %0d clamp counts, %0d late swaps, TM_LAT %0d",
             WIDTH, HEIGHT, pixels_checked, quads_checked, clamps_checked, late_swaps, dut.TM_LAT);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end
endmodule
