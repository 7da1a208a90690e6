`timescale 1ns / 1fs

// align_merge testbench: receiver-side strobes in, merged pixels checked against the model
module tb_align_merge;
  parameter int WIDTH  = 256;
  parameter int HEIGHT = 96;
  parameter int HTOTAL = 400;
  parameter int VTOTAL = 120;

  localparam int WORDS        = WIDTH / 4;
  localparam int MAX_FRAMES   = 6;
  localparam int HALF_CYCLES  = HTOTAL * 5 / 8;
  localparam int RX_LATENCY   = 3;
  localparam int HEADER_CYCLE = 20 + RX_LATENCY;
  localparam int READ_DELAY   = HTOTAL / 2 + WIDTH / 2 + 132;
  localparam int PRE_SLOTS    = 6;
  localparam int RAW_SIZE     = MAX_FRAMES * 2 * HEIGHT * WIDTH;
  localparam int MERGED_SIZE  = MAX_FRAMES * HEIGHT * WIDTH;

  // Settings
  string vectors;
  string scenario;
  int    frames;
  int    shift;
  int    time_offset;
  real   ppm_word, ppm_pix, word_scale, phase_word, phase_pix;
  real   word_period, pix_period;
  int    errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // Clocks
  logic clk_word = 1'b0;
  logic clk_pix  = 1'b0;
  bit   clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    #(phase_word);
    forever #(word_period / 2.0) clk_word = ~clk_word;
  end

  initial begin
    wait (clocks_on);
    #(phase_pix);
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  // Device under test
  logic        rst_word = 1'b1;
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
  logic        lt_start, lt_active, lt_frame, lt_blank, lt_cut;
  logic [10:0] lt_line;
  logic        m_valid;
  logic [17:0] m_x;
  logic [9:0]  m_zl, m_zs;
  logic [15:0] pool_miss;
  logic [3:0]  pool_used;
  logic [15:0] frame_t_long, frame_t_short;
  logic        g_pending, g_active;

  align_merge #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL)
  ) dut (.*);

  int merge_lat;
  initial merge_lat = dut.MERGE_LAT;

  // Vectors
  logic [47:0] frame_words [MAX_FRAMES];
  logic [9:0]  raw [RAW_SIZE];
  logic [17:0] merged [MERGED_SIZE];
  logic [17:0] g_default_table [1024];
  logic [17:0] g_other_table [1024];

  function automatic int frame_offset(input int f);
    return int'(frame_words[f][47:40]);
  endfunction

  function automatic int frame_table(input int f);
    return int'(frame_words[f][39:32]);
  endfunction

  function automatic int raw_index(input int f, input int exposure, input int y, input int x);
    return ((f * 2 + exposure) * HEIGHT + y) * WIDTH + x;
  endfunction

  // Resets requested by the scenario, applied in their own clocks
  bit       chan_request = 1'b1;
  bit       lock_request = 1'b0;
  int       chan_pulses  = 0;
  int       chan_served  = 0;
  int       pix_pulses   = 0;
  int       pix_served   = 0;
  realtime  reset_begin  = -1.0;
  realtime  reset_end    = -1.0;
  bit       expect_closed = 1'b0;
  bit       clocks_started = 1'b0;

  always @(posedge clk_pix) begin
    rst_chan    <= chan_request;
    rst_sys_pix <= !clocks_started;
    if (chan_pulses != chan_served) begin
      rst_chan    <= 1'b1;
      chan_served <= chan_served + 1;
    end
    if (pix_pulses != pix_served) begin
      rst_sys_pix <= 1'b1;
      pix_served  <= pix_served + 1;
    end
    lock_pix <= lock_request;
  end

  // The write port must refuse everything while expect_closed is set
  always @(posedge clk_word) begin
    if (expect_closed && (dut.u_pool.port_open || dut.u_pool.slot_opened || dut.u_pool.line_event ||
                          dut.u_pool.word_written))
      fail("write port accepted a transfer before the frame start");
  end

  // Sensor side. An event counts once the write port has taken it.
  realtime sent_time   [VTOTAL];
  realtime event_time  [VTOTAL];
  bit      event_seen  [VTOTAL];
  bit      long_dropped [VTOTAL];
  int      line_frame  [VTOTAL];

  always @(posedge clk_word) begin
    if (dut.u_pool.line_event) begin
      event_time[dut.u_pool.event_line] = sent_time[dut.u_pool.event_line];
      event_seen[dut.u_pool.event_line] = 1'b1;
    end
  end

  // rstcut: a channel reset halfway through merged line HEIGHT / 2 of frame 1
  int cut_countdown = -1;

  always @(posedge clk_pix) begin
    if (scenario == "rstcut" && reset_begin < 0.0 && cut_countdown < 0 && lt_start &&
        int'(lt_line) == HEIGHT / 2 && line_frame[HEIGHT / 2] == 1)
      cut_countdown = merge_lat + WIDTH / 2;
    else if (cut_countdown > 0)
      cut_countdown--;
    else if (cut_countdown == 0) begin
      chan_pulses++;
      reset_begin   = $realtime;
      reset_end     = $realtime + 4 * pix_period;
      cut_countdown = -1;
    end
  end

  task automatic scenario_step(input int f, input int slot, input bit exposure, input int cycle);
    int middle;
    middle = HEIGHT / 2;
    if (scenario == "reset") begin
      if (f == 1 && slot == middle && !exposure && cycle == HEADER_CYCLE + 40) begin
        rst_word     = 1'b1;
        chan_request = 1'b1;
        lock_request = 1'b0;
        reset_begin  = $realtime;
      end
      // The first clk_word cycle after rst_word carries a long frame start,
      // refused because the reader is still in reset
      if (f == 2 && slot == 0 && !exposure && cycle == HEADER_CYCLE) begin
        rst_word      = 1'b0;
        expect_closed = 1'b1;
      end
      if (f == 2 && slot == 3 && !exposure && cycle == 0) begin
        chan_request = 1'b0;
        lock_request = 1'b1;
        reset_end    = $realtime;
      end
      if (f == 3 && slot == 0 && !exposure && cycle == HEADER_CYCLE) expect_closed = 1'b0;
    end else if (scenario == "rstword" || scenario == "rstword_strict") begin
      if (f == 1 && slot == middle && !exposure && cycle == HEADER_CYCLE + 40) begin
        rst_word    = 1'b1;
        reset_begin = $realtime;
      end
      // The first cycle after rst_word carries an active long header, refused
      // until the frame start
      if (f == 1 && slot == middle + 3 && !exposure && cycle == HEADER_CYCLE) begin
        rst_word      = 1'b0;
        expect_closed = 1'b1;
        reset_end     = $realtime;
      end
      if (f == 2 && slot == 0 && !exposure && cycle == HEADER_CYCLE && scenario == "rstword")
        expect_closed = 1'b0;
    end else if (scenario == "rstchan") begin
      if (f == 1 && slot == middle && !exposure && cycle == HEADER_CYCLE + 40) begin
        chan_pulses++;
        reset_begin = $realtime;
        reset_end   = $realtime + 4 * pix_period;
      end
    end else if (scenario == "rstpix") begin
      if (f == 1 && slot == middle && !exposure && cycle == HEADER_CYCLE + 40) begin
        pix_pulses++;
        reset_begin = $realtime;
        reset_end   = $realtime + 4 * pix_period;
      end
    end
  endtask

  // Long half lines whose start sync the receiver rejects in the skip
  // scenario: no event and no words reach the pool, and the lock holds
  function automatic bit dropped_slot(input int f, input int slot);
    if (scenario != "skip" || f != 1) return 1'b0;
    return slot == 4 || slot == HEIGHT / 2 - 4 || (slot >= HEIGHT - 8 && slot <= HEIGHT - 6) ||
           slot == HEIGHT + 1 || slot == HEIGHT + 6;
  endfunction

  function automatic int word_cycle(input int m);
    return (5 * (9 + m)) / 2 + RX_LATENCY;
  endfunction

  task automatic half_line(input int f, input int slot, input bit exposure, input int line,
                           input bit blank, input bit frame_flag, input int time_value,
                           input int data_frame);
    int word;
    bit dropped;
    word = 0;
    dropped = !exposure && dropped_slot(f, slot);
    if (!exposure) long_dropped[line] = dropped;
    for (int cycle = 0; cycle < HALF_CYCLES; cycle++) begin
      @(negedge clk_word);
      ev_valid = 1'b0;
      w_valid  = 1'b0;
      w_last   = 1'b0;
      if (dropped) begin
        if (cycle == HEADER_CYCLE) event_seen[line] = 1'b0;
      end else if (cycle == HEADER_CYCLE) begin
        ev_valid    = 1'b1;
        ev_exposure = exposure;
        ev_blank    = blank;
        ev_frame    = frame_flag;
        ev_line     = 11'(line);
        ev_time     = 16'(time_value);
        if (!exposure) begin
          sent_time[line]  = $realtime;
          event_seen[line] = 1'b0;
          line_frame[line] = data_frame;
        end
      end
      if (!dropped && !blank && word < WORDS && cycle == word_cycle(word)) begin
        logic [39:0] packed_word;
        for (int i = 0; i < 4; i++)
          packed_word[10*i +: 10] = raw[raw_index(data_frame, int'(exposure), line, 4 * word + i)];
        w_valid = 1'b1;
        w_data  = packed_word;
        w_last  = word == WORDS - 1;
        word++;
      end
      scenario_step(f, slot, exposure, cycle);
    end
  endtask

  task automatic send_slot(input int f, input int slot);
    int  k, short_line, short_frame;
    bit  pre;
    pre = f < 0;
    k   = pre ? frame_offset(0) : frame_offset(f);

    half_line(f, slot, 1'b0, slot, pre || slot >= HEIGHT, !pre && slot == 0,
              pre ? 0 : int'(frame_words[f][31:16]), pre ? 0 : f);

    short_line  = slot - k;
    short_frame = f;
    if (short_line < 0) begin
      short_line  += VTOTAL;
      short_frame -= 1;
    end

    half_line(f, slot, 1'b1, short_line, short_frame < 0 || short_line >= HEIGHT,
              short_frame >= 0 && short_line == 0,
              short_frame < 0 ? 0 : int'(frame_words[short_frame][15:0]),
              short_frame < 0 ? 0 : short_frame);
  endtask

  // Host writes of the next frame's g table into the idle bank, and the swap,
  // from each merged line 0 on. A blank line 0 of a rejoin belongs to no
  // sensor frame.
  int  active_table = 0;
  int  idle_table   = 0;
  int  table_pending = -1;
  int  g_count      = 0;

  always @(posedge clk_pix) begin
    g_we   <= 1'b0;
    g_swap <= 1'b0;
    if (lt_start && lt_frame && !lt_blank && !rst_sys_pix) begin
      int next;
      next = line_frame[0] + 1;
      if (next < frames && frame_table(next) != active_table) begin
        table_pending = frame_table(next);
        g_count   = 0;
      end
    end else if (table_pending >= 0) begin
      if (idle_table != table_pending) begin
        g_we   <= 1'b1;
        g_addr <= 10'(g_count);
        g_data <= (table_pending == 0) ? g_default_table[g_count] : g_other_table[g_count];
        g_count++;
        if (g_count == 1024) idle_table = table_pending;
      end else begin
        g_swap       <= 1'b1;
        idle_table    = active_table;
        active_table  = table_pending;
        table_pending = -1;
      end
    end
  end

  // Merged output checks
  typedef struct {
    longint  start;
    int      line;
    bit      blank;
    bit      followed;
    realtime begin_time;
  } window_t;

  window_t  windows [$];
  longint   pix_cycle = 0;
  int       lines_done [MAX_FRAMES];
  longint   pixels_checked = 0;
  longint   zero_pixels = 0;
  realtime  latency_min = 1.0e12, latency_max = -1.0e12;
  realtime  stood_min = 1.0e12, stood_max = -1.0e12;
  realtime  delay_min = 1.0e12, delay_max = -1.0e12;
  realtime  spacing_error = 0.0;
  realtime  previous_start = -1.0;
  realtime  previous_event = -1.0;
  int       previous_line = -1;
  bit       previous_following = 1'b0;
  bit       any_following = 1'b0;
  int       unfollowed = 0;
  int       blank_active = 0;
  int       blank_expected = 0;
  int       miss_expected = 0;
  longint   short_gap = 0;
  bit       line_ok;
  int       pixel_x;
  longint   open_cycles = 0;
  int       jumps = 0;
  int       flywheel_pairs = 0;
  longint   previous_cycle = 0;
  longint   longest_line = 0;
  int       used_max = 0;
  int       cut_lines = 0;
  bit       open_long;
  bit       live_seen = 1'b0;

  // Lines must follow the sensor once the port has been open for two lines and
  // the first live line 0 has gone out. Until then the scheduler may wrap
  // through lines 0 and 1 to rejoin a sensor behind its count.
  always @(posedge clk_pix) begin
    open_cycles <= dut.open_pix ? open_cycles + 1 : 0;
  end

  assign open_long = open_cycles > longint'(2 * HTOTAL);

  function automatic bit near_reset(input realtime from, input realtime to);
    realtime reset_stop;
    if (reset_begin < 0.0) return 1'b0;
    reset_stop = (reset_end < 0.0) ? 1.0e15 : reset_end + 40.0 * pix_period;
    return from <= reset_stop && to >= reset_begin;
  endfunction

  always @(posedge clk_pix) begin
    pix_cycle++;

    // Line timing
    if (lt_start && !rst_sys_pix) begin
      int      n;
      realtime delay;
      bit      following;
      if (lt_frame != (lt_line == 11'd0)) fail("lt_frame is not line 0");
      if (lt_active && int'(lt_line) >= HEIGHT) fail("lt_active on a blanking line");
      if (previous_line >= 0 && int'(lt_line) != (previous_line + 1) % VTOTAL) begin
        jumps++;
        if (open_long && live_seen && !near_reset(previous_start, $realtime)) fail("line count jumped");
      end
      n = (int'(lt_line) + 4) % VTOTAL;
      delay = $realtime - event_time[n];
      following = event_seen[n] && delay > (READ_DELAY - 30) * pix_period &&
                  delay < (READ_DELAY + 30) * pix_period;
      if (following) begin
        any_following = 1'b1;
        if (delay < delay_min) delay_min = delay;
        if (delay > delay_max) delay_max = delay;
        if (previous_following && int'(lt_line) == (previous_line + 1) % VTOTAL &&
            !near_reset(previous_start, $realtime)) begin
          realtime difference;
          difference = ($realtime - previous_start) - (event_time[n] - previous_event);
          if (difference < 0.0) difference = -difference;
          if (difference > spacing_error) spacing_error = difference;
        end
        previous_event = event_time[n];
      end else if (any_following && open_long && !near_reset($realtime - HTOTAL * pix_period, $realtime)) begin
        unfollowed++;
      end
      if (!following && previous_start >= 0.0 && !previous_following && live_seen &&
          !near_reset(previous_start, $realtime)) begin
        flywheel_pairs++;
        if (pix_cycle - previous_cycle != longint'(HTOTAL))
          fail($sformatf("free-running line of %0d clocks", pix_cycle - previous_cycle));
      end
      if (previous_start >= 0.0 && ($realtime - previous_start) < (WIDTH + 16) * pix_period &&
          !near_reset(previous_start, $realtime))
        short_gap++;
      if (previous_start >= 0.0 && pix_cycle - previous_cycle > longest_line)
        longest_line = pix_cycle - previous_cycle;
      previous_start     = $realtime;
      previous_cycle     = pix_cycle;
      previous_line      = int'(lt_line);
      previous_following = following;
      if (lt_frame && !lt_blank) live_seen = 1'b1;

      // Once the port has been open for two lines, a line of the frame is
      // blank exactly when its long half line never reached the pool
      if (int'(lt_line) < HEIGHT && open_long && live_seen &&
          !near_reset($realtime - HTOTAL * pix_period, $realtime)) begin
        bit expected;
        expected = long_dropped[lt_line];
        if (expected) blank_expected++;
        if (expected && lt_active) miss_expected++;
        if (lt_active && lt_blank) blank_active++;
        if (lt_active && lt_blank != expected)
          fail($sformatf("line %0d is %s, and its long half line was %s", lt_line,
                         lt_blank ? "blank" : "merged", long_dropped[lt_line] ? "dropped" : "sent"));
      end

      if (lt_active)
        windows.push_back('{pix_cycle + longint'(merge_lat), int'(lt_line), lt_blank, following, $realtime});
    end

    // Pixel window and data, nothing to check in the scheduler's own reset
    if (rst_sys_pix) begin
      windows.delete();
    end else if (windows.size() > 0 && pix_cycle >= windows[0].start) begin
      window_t w;
      int      f, index;
      bit      exempt;
      w = windows[0];
      pixel_x = int'(pix_cycle - w.start);
      f = line_frame[w.line];
      exempt = near_reset(w.begin_time, w.begin_time + (merge_lat + WIDTH) * pix_period);
      if (!m_valid) begin
        if (!exempt) fail($sformatf("m_valid low in line %0d pixel %0d", w.line, pixel_x));
      end else if (w.blank) begin
        if (m_x != '0 || m_zl != '0 || m_zs != '0)
          fail($sformatf("blank line %0d pixel %0d not zero", w.line, pixel_x));
      end else begin
        index = (f * HEIGHT + w.line) * WIDTH + pixel_x;
        if (pixel_x == 0) begin
          realtime latency;
          latency = $realtime - event_time[w.line];
          // A line that stands in for a missing event carries the drift of
          // the lines since the last event
          if (!exempt && w.followed) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end else if (!exempt) begin
            if (latency < stood_min) stood_min = latency;
            if (latency > stood_max) stood_max = latency;
          end
          line_ok = 1'b1;
          if (!exempt && (frame_t_long != 16'(frame_words[f][31:16] + time_offset) ||
                          frame_t_short != 16'(frame_words[f][15:0] + time_offset)))
            fail($sformatf("frame %0d line %0d: frame_t %04x %04x, expected %04x %04x", f, w.line,
                           frame_t_long, frame_t_short, 16'(frame_words[f][31:16] + time_offset),
                           16'(frame_words[f][15:0] + time_offset)));
        end
        if (exempt && m_x == '0 && m_zl == '0 && m_zs == '0) begin
          zero_pixels++;
          line_ok = 1'b0;
        end else if (m_x != merged[index] || m_zl != raw[raw_index(f, 0, w.line, pixel_x)] ||
                     m_zs != raw[raw_index(f, 1, w.line, pixel_x)]) begin
          fail($sformatf("frame %0d line %0d pixel %0d: x %05x zl %03x zs %03x, expected %05x %03x %03x",
                         f, w.line, pixel_x, m_x, m_zl, m_zs, merged[index],
                         raw[raw_index(f, 0, w.line, pixel_x)], raw[raw_index(f, 1, w.line, pixel_x)]));
          line_ok = 1'b0;
        end else begin
          pixels_checked++;
        end
        if (pixel_x == WIDTH - 1 && line_ok) lines_done[f]++;
      end

      // A line that a reset spoiled must be marked cut by its last pixel,
      // and only a reset can cut a line that was read
      if (pixel_x == WIDTH - 1) begin
        if (!w.blank && !line_ok && !lt_cut)
          fail($sformatf("line %0d has zero pixels from the reset and lt_cut is low", w.line));
        if (lt_cut && (w.blank || !exempt))
          fail($sformatf("lt_cut on line %0d, which %s", w.line, w.blank ? "was not read" : "no reset came near"));
        if (lt_cut) cut_lines++;
        void'(windows.pop_front());
      end
    end else if (m_valid) begin
      fail("m_valid outside a line window");
    end

    if (pool_used > 4'd13) fail("pool_used above 13");
    if (int'(pool_used) > used_max) used_max = int'(pool_used);
  end

  // A vector file that is missing or short stops the run
  task automatic require_lines(input string path, input int count);
    int    file, lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    lines = 0;
    while ($fgets(text, file) != 0)
      if (text.len() > 1 && text.substr(0, 1) != "//") lines++;
    $fclose(file);
    if (lines < count) $fatal(1, "%s holds %0d values, %0d needed", path, lines, count);
  endtask

  // Run
  initial begin
    int  complete [MAX_FRAMES];
    int  skipped, skipped_active;
    real merge_cycles;

    errors = 0;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "missing +vectors=DIR");
    if (!$value$plusargs("frames=%d", frames)) frames = 4;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "normal";
    if (!$value$plusargs("ppm_word=%f", ppm_word)) ppm_word = 0.0;
    if (!$value$plusargs("ppm_pix=%f", ppm_pix)) ppm_pix = 0.0;
    if (!$value$plusargs("word_scale=%f", word_scale)) word_scale = 1.0;
    if (!$value$plusargs("phase_word=%f", phase_word)) phase_word = 0.0;
    if (!$value$plusargs("phase_pix=%f", phase_pix)) phase_pix = 0.0;
    if (!$value$plusargs("shift=%d", shift)) shift = 0;
    if (!$value$plusargs("time_offset=%d", time_offset)) time_offset = 0;
    if (frames > MAX_FRAMES) $fatal(1, "at most %0d frames", MAX_FRAMES);

    word_period = 1000.0 / (132.0 * word_scale * (1.0 + ppm_word * 1.0e-6));
    pix_period  = 1000.0 / (105.6 * (1.0 + ppm_pix * 1.0e-6));

    require_lines({vectors, "/frames.hex"}, frames);
    require_lines({vectors, "/raw.hex"}, frames * 2 * HEIGHT * WIDTH);
    require_lines({vectors, "/merged.hex"}, frames * HEIGHT * WIDTH);
    require_lines({vectors, "/g_other.hex"}, 1024);
    require_lines("rtl/gen/g_default.hex", 1024);
    $readmemh({vectors, "/frames.hex"}, frame_words);
    $readmemh({vectors, "/raw.hex"}, raw);
    $readmemh({vectors, "/merged.hex"}, merged);
    $readmemh("rtl/gen/g_default.hex", g_default_table);
    $readmemh({vectors, "/g_other.hex"}, g_other_table);

    for (int n = 0; n < VTOTAL; n++) begin
      event_seen[n] = 1'b0;
      long_dropped[n] = 1'b0;
      line_frame[n] = 0;
      event_time[n] = 0.0;
      sent_time[n]  = 0.0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      lines_done[f] = 0;
      complete[f]   = 1;
    end
    skipped = 0;
    skipped_active = 0;
    for (int slot = 0; slot < VTOTAL; slot++)
      if (dropped_slot(1, slot)) begin
        skipped++;
        if (slot < HEIGHT) skipped_active++;
      end
    if (scenario == "reset") begin
      complete[1] = 0;
      complete[2] = 0;
    end else if (scenario != "normal") begin
      complete[1] = 0;
    end

    $display("scenario %s, %0d frames, WIDTH %0d HTOTAL %0d, clk_word %.6f ns, clk_pix %.6f ns, MERGE_LAT %0d",
             scenario, frames, WIDTH, HTOTAL, word_period, pix_period, merge_lat);

    clocks_on = 1'b1;
    repeat (20) @(posedge clk_pix);
    clocks_started = 1'b1;
    @(negedge clk_word) rst_word = 1'b0;
    chan_request = 1'b0;
    lock_request = 1'b1;

    // Sensor stream: the tail of a frame before frame 0, then the frames
    for (int slot = VTOTAL - PRE_SLOTS; slot < VTOTAL; slot++) send_slot(-1, slot);
    for (int f = 0; f < frames; f++)
      for (int slot = 0; slot < VTOTAL; slot++) begin
        // The sensor may come back from a loss at any phase
        if (shift > 0 && ((scenario == "reset" && f == 2 && slot == 1) ||
                          (scenario == "rstword" && f == 1 && slot == HEIGHT / 2 + 1)))
          repeat (shift) @(negedge clk_word);
        send_slot(f, slot);
      end

    // Let the last lines drain before the flywheel reaches line 0 again
    repeat (HTOTAL / 2) @(posedge clk_pix);
    if (windows.size() != 0) fail("merged lines still pending at the end");

    // Summary
    merge_cycles = latency_min / pix_period;
    $display("pixels checked %0d, zero pixels in reset lines %0d, lines cut %0d", pixels_checked, zero_pixels,
             cut_lines);
    $display("line count jumps %0d, free-running lines %0d, longest line %0d clk_pix, pool_used at most %0d",
             jumps, flywheel_pairs, longest_line, used_max);
    $display("lt_start delay from event %.3f .. %.3f clk_pix, spacing error max %.3f clk_pix",
             delay_min / pix_period, delay_max / pix_period, spacing_error / pix_period);
    $display("merge start after long event %.3f .. %.3f clk_pix (D + MERGE_LAT = %0d)",
             merge_cycles, latency_max / pix_period, 4 * HTOTAL + READ_DELAY + merge_lat);
    for (int f = 0; f < frames; f++) begin
      $display("frame %0d: k %0d table %0d, %0d of %0d lines merged", f, frame_offset(f), frame_table(f),
               lines_done[f], HEIGHT);
      if (complete[f] != 0 && lines_done[f] != HEIGHT) fail($sformatf("frame %0d incomplete", f));
    end

    if (pixels_checked == 0) fail("no pixel checked");
    if (scenario == "rstcut" && cut_lines == 0) fail("no line was cut");
    if (!any_following) fail("no line followed a sensor event");
    if (delay_max - delay_min > 1.01 * pix_period) fail("lt_start delay from the event varies");
    if (spacing_error > 1.01 * pix_period) fail("lt_start spacing differs from the event spacing");
    if (latency_max - latency_min > 1.01 * pix_period) fail("merge start after the long event varies");
    if (stood_max >= 0.0) begin
      $display("merge start after the long event of lines that stood in for an event %.3f .. %.3f clk_pix",
               stood_min / pix_period, stood_max / pix_period);
      if (stood_min < latency_min - 3.0 * pix_period || stood_max > latency_max + 3.0 * pix_period)
        fail("a line that stood in for an event starts more than 3 clk_pix off the others");
    end
    if (latency_min < (4 * HTOTAL + READ_DELAY + merge_lat) * pix_period ||
        latency_max > (4 * HTOTAL + READ_DELAY + merge_lat + 8) * pix_period)
      fail("merge start after the long event is not D + MERGE_LAT");
    if (unfollowed != skipped) fail($sformatf("%0d lines did not follow an event, %0d expected", unfollowed, skipped));
    if (short_gap != 0) fail($sformatf("%0d line starts closer than WIDTH + 16", short_gap));
    if (pool_miss != 16'(miss_expected)) fail($sformatf("pool_miss %0d, %0d expected", pool_miss, miss_expected));
    if (blank_active != miss_expected)
      fail($sformatf("%0d active lines blank, %0d expected", blank_active, miss_expected));
    if (scenario == "skip" && lines_done[1] != HEIGHT - blank_expected)
      fail($sformatf("frame 1 has %0d lines merged, %0d expected", lines_done[1], HEIGHT - blank_expected));
    if (scenario == "skip")
      $display("frame 1: %0d long half lines dropped, %0d of them active, %0d lines blank", skipped,
               skipped_active, blank_expected);

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e9);
    $fatal(1, "FAIL: time-out");
  end
endmodule
