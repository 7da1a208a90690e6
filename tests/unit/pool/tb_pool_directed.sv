`timescale 1ns / 1fs

// Line-pool directed tests, one per counterexample of the line_pool protocol model
module tb_pool_directed;
  parameter int WIDTH  = 256;
  parameter int HEIGHT = 96;
  parameter int HTOTAL = 400;
  parameter int VTOTAL = 120;

  localparam int WORDS        = WIDTH / 4;
  localparam int SLOTS        = 16;
  localparam int HALF_CYCLES  = HTOTAL * 5 / 8;
  localparam int HEADER_CYCLE = 23;
  localparam int PRE_SLOTS    = 6;
  localparam int MAX_FRAMES   = 8;

  // Settings
  string scenario;
  int    frames;
  int    k;
  int    offset;
  int    chan_lag;
  int    trigger_line;
  int    slots;
  bit    word_reset;
  bit    chan_first;
  real   relock_limit;
  real   ppm_word, ppm_pix;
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
    #(1.3);
    forever #(word_period / 2.0) clk_word = ~clk_word;
  end

  initial begin
    wait (clocks_on);
    #(2.9);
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
  logic        lt_start, lt_active, lt_frame, lt_blank, lt_cut;
  logic [10:0] lt_line;
  logic        m_valid;
  logic [17:0] m_x;
  logic [9:0]  m_zl, m_zs;
  logic [15:0] pool_miss;
  logic [3:0]  pool_used;
  logic [15:0] frame_t_long, frame_t_short;
  logic        g_pending, g_active;
  logic        n_we = 1'b0, ghost_want = 1'b0;
  logic [9:0]  n_addr = '0;
  logic [17:0] n_data = '0;
  logic        ghost_on;
  logic [21:0] ghost_count;

  align_merge #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL)
  ) dut (.*);

  // Channel resets in clk_pix, as the clock monitor drives them
  bit sys_request  = 1'b1;
  bit chan_request = 1'b1;
  bit lock_request = 1'b0;

  always @(posedge clk_pix) begin
    rst_sys_pix <= sys_request;
    rst_chan    <= chan_request;
    lock_pix    <= lock_request;
  end

  // Pixel values carry frame, exposure, line and position
  function automatic logic [9:0] pixel(input int f, input int exposure, input int line, input int x);
    return 10'((f * 263 + line * 41 + x * 7 + exposure * 512 + 5) % 1024);
  endfunction

  // Sensor, as the receiver delivers it. While mute the receiver has no lock
  // and sends nothing.
  bit      mute = 1'b0;
  int      sensor_frame = -1;
  int      sensor_slot = 0;
  bit      sensor_exposure = 1'b0;
  int      sensor_cycle = 0;
  int      sent_frame [2][VTOTAL];
  realtime long_header [MAX_FRAMES + 1];
  realtime frame_time;
  int      short_lag = 0;

  task automatic half_line(input int f, input bit exposure, input int line, input bit blank);
    int word, first;
    word  = 0;
    first = exposure ? short_lag : 0;
    for (int cycle = 0; cycle < HALF_CYCLES; cycle++) begin
      @(negedge clk_word);
      sensor_cycle = cycle;
      ev_valid = 1'b0;
      w_valid  = 1'b0;
      w_last   = 1'b0;
      if (cycle == HEADER_CYCLE && !mute) begin
        ev_valid    = 1'b1;
        ev_exposure = exposure;
        ev_blank    = blank;
        ev_frame    = line == 0;
        ev_line     = 11'(line);
        ev_time     = exposure ? 16'h0030 : 16'h0f00;
        if (!blank) sent_frame[exposure][line] = f;
        if (!exposure && line == 0 && f >= 0) long_header[f] = $realtime;
      end
      if (!blank && !mute && word < WORDS && cycle == (5 * (9 + word)) / 2 + 3 + first) begin
        for (int i = 0; i < 4; i++) w_data[10*i +: 10] = pixel(f, int'(exposure), line, 4 * word + i);
        w_valid = 1'b1;
        w_last  = word == WORDS - 1;
        word++;
      end
    end
  endtask

  task automatic send_slot(input int f, input int slot);
    int short_line, short_frame;
    sensor_frame    = f;
    sensor_slot     = slot;
    sensor_exposure = 1'b0;
    half_line(f, 1'b0, slot, f < 0 || slot >= HEIGHT);
    short_line  = slot - k;
    short_frame = f;
    if (short_line < 0) begin
      short_line  += VTOTAL;
      short_frame -= 1;
    end
    sensor_exposure = 1'b1;
    half_line(short_frame, 1'b1, short_line, short_frame < 0 || short_line >= HEIGHT);
  endtask

  // Pool monitor
  // ------------
  // The checks of the protocol model, on the RTL's own state. Writer events
  // are time-stamped in clk_word, and every directory copy and lookup is
  // judged against the writer's history at the clk_pix edge where it takes
  // effect, a few clocks later, so the order of the two clocks is exact.
  typedef enum {EV_OPEN, EV_PUBLISH, EV_CLEAR} writer_kind_t;
  typedef struct {
    realtime      at;
    writer_kind_t kind;
    logic [29:0]  descriptor;
    int           order;
  } writer_event_t;

  writer_event_t history [SLOTS][$];
  realtime       word_edge = 0.0, pix_edge = 0.0;
  int            published = 0;
  int            clears = 0;
  logic [3:0]    count_last = '0;
  bit            open_last = 1'b0;
  logic          toggle_last = 1'b0;
  bit            event_last = 1'b0;
  int            write_ring = 0;
  typedef struct {
    bit      fake;
    realtime at;
  } flip_t;

  flip_t         in_flight [$];
  event          published_event, line_event_seen;
  int            fake_edges = 0;
  int            phantoms = 0;
  int            events_taken = 0;
  realtime       loss_time = -1.0;
  realtime       reopen_time = -1.0;
  int            events_after_loss = 0;

  always @(posedge clk_word) word_edge = $realtime;
  always @(posedge clk_pix)  pix_edge  = $realtime;

  function automatic writer_event_t last_event(input int slot, input realtime at);
    writer_event_t found;
    found.kind = EV_CLEAR;
    found.at   = -1.0;
    found.order = -1;
    for (int i = history[slot].size() - 1; i >= 0; i--)
      if (history[slot][i].at < at) begin
        found = history[slot][i];
        break;
      end
    return found;
  endfunction

  // Writer, sampled between its edges
  always @(negedge clk_word) begin
    logic [3:0] count;
    count = dut.u_pool.count;
    if (dut.u_pool.slot_opened && !rst_word) begin
      history[dut.u_pool.open_slot].push_back('{word_edge + word_period, EV_OPEN, '0, -1});
      if (dut.reading && (dut.line_slot_long == dut.u_pool.open_slot || dut.line_slot_short == dut.u_pool.open_slot))
        fail($sformatf("writer reopened slot %0d, which is being read", dut.u_pool.open_slot));
    end
    if (open_last && !dut.u_pool.port_open) begin
      $display("%0t: port closed at count %0d, reader at count %0d", $realtime, count_last, dut.u_directory.count_seen);
      clears++;
      for (int s = 0; s < slots; s++) history[s].push_back('{word_edge, EV_CLEAR, '0, -1});
      write_ring = 0;
    end else if (count != count_last) begin
      if (count == 4'(count_last + 1)) begin
        int slot;
        slot = int'(dut.u_pool.ended_slot);
        if (!open_last) fail("slot published while the port is closed");
        if (slot != write_ring) fail($sformatf("writer published slot %0d, slot %0d of its ring expected", slot, write_ring));
        history[slot].push_back('{word_edge, EV_PUBLISH, dut.u_pool.descriptors[slot], published});
        published++;
        write_ring = (slot + 1) % slots;
        -> published_event;
      end else begin
        fail($sformatf("writer count moved from %0d to %0d", count_last, count));
      end
    end
    if (open_last && !dut.u_pool.port_open && (count != 4'd0 || dut.u_pool.next_slot != 4'd0))
      fail($sformatf("port closed with slot %0d and count %0d", dut.u_pool.next_slot, count));
    if (dut.u_pool.port_open && !open_last && loss_time >= 0.0 && reopen_time < 0.0) reopen_time = word_edge;
    count_last = count;
    open_last  = dut.u_pool.port_open;

    // Event toggle: a flip without a line event is a false edge
    if (dut.u_event_sync.src_toggle !== toggle_last) begin
      in_flight.push_back('{!event_last, word_edge});
      if (!event_last) fake_edges++;
    end
    toggle_last = dut.u_event_sync.src_toggle;
    event_last  = dut.u_pool.line_event;
    if (event_last) -> line_event_seen;
  end

  // Reader, sampled between its edges
  typedef struct {
    realtime     at;
    int          ring;
    logic [29:0] staged;
  } copy_t;

  copy_t      copies [$];
  int         copied = 0;
  int         copy_sequence = -1;
  logic [3:0] seen_last = '0;
  int         step_back = 0;
  flip_t      flip_delay [3];
  realtime    scan_time = 0.0;
  bit         reset_last = 1'b1;
  int         last_read = -1;
  int         lookups = 0;
  realtime    copy_time [SLOTS];
  real        lookup_margin = 1.0e9;
  real        reopen_margin = 1.0e9;
  realtime    free_time [SLOTS];

  task automatic judge_copy(input copy_t c);
    writer_event_t e;
    e = last_event(c.ring, c.at);
    if (e.kind != EV_PUBLISH)
      fail($sformatf("directory copied slot %0d, which the writer did not publish (last %s at %0t)",
                     c.ring, e.kind.name(), e.at));
    else if (c.staged !== e.descriptor)
      fail($sformatf("directory entry of slot %0d differs from the writer's descriptor: %08x, %08x", c.ring,
                     c.staged, e.descriptor));
    else if (copy_sequence >= 0 && e.order != copy_sequence + 1)
      fail($sformatf("reader ring out of step with the writer: slot %0d is publication %0d after %0d", c.ring,
                     e.order, copy_sequence));
    if (e.kind == EV_PUBLISH) copy_sequence = e.order;
    copy_time[c.ring] = c.at;
    copied++;
  endtask

  always @(negedge clk_pix) begin
    bit taken, reset_now;
    reset_now = dut.read_reset;

    // Copies are judged once the writer's history has passed their edge
    while (copies.size() > 0 && copies[0].at + pix_period < $realtime) judge_copy(copies.pop_front());
    if (dut.u_directory.commit && !reset_now)
      copies.push_back('{pix_edge + pix_period, int'(dut.u_directory.ring), dut.u_directory.staged});

    // The count may only step back to zero with the reader's reset one clock behind
    if (reset_now) begin
      step_back = 0;
      copy_sequence = -1;
    end else if (dut.slot_count != seen_last && dut.slot_count != 4'(seen_last + 1)) begin
      step_back++;
    end else if (step_back > 0) begin
      step_back++;
    end
    if (step_back > 2)
      fail($sformatf("slot count moved from %0d to %0d and the reader stayed out of reset", seen_last,
                     dut.slot_count));
    if (!reset_now && step_back == 0) seen_last = dut.slot_count;
    if (reset_now) seen_last = '0;

    // Line events: a false toggle edge must never reach the scheduler
    taken = dut.event_taken;
    if (taken) begin
      events_taken++;
      if (flip_delay[2].fake) begin
        phantoms++;
        fail("phantom line event reached the scheduler");
      end
      if (loss_time >= 0.0 && reopen_time < 0.0 && flip_delay[2].at > loss_time) events_after_loss++;
    end
    flip_delay[2] = flip_delay[1];
    flip_delay[1] = flip_delay[0];
    flip_delay[0] = '{1'b0, -1.0};
    if (dut.event_pix) begin
      if (in_flight.size() == 0) flip_delay[0] = '{1'b1, pix_edge};
      else flip_delay[0] = in_flight.pop_front();
    end
    if (dut.request && dut.request_wanted) scan_time = pix_edge + pix_period;

    // Lookups: both slots as published, copied, and in line order
    if (dut.begin_line && dut.read_line && !reset_now) begin
      int line;
      line = int'(dut.next_line);
      lookups++;
      check_lookup(int'(dut.slot_long), 1'b0, line);
      check_lookup(int'(dut.slot_short), 1'b1, line);
      if (!(line == 0 ? last_read == -1 || last_read == HEIGHT - 1 : last_read == line - 1))
        fail($sformatf("line %0d read after line %0d", line, last_read));
      last_read = line;
    end
    if (reset_now && !reset_last) last_read = -1;
    if (dut.read_done) begin
      if (dut.u_directory.full[dut.line_slot_long] !== 1'b1 || dut.u_directory.full[dut.line_slot_short] !== 1'b1)
        fail("slot freed while it was read");
    end
    for (int s = 0; s < slots; s++) if (dut.cleared[s]) free_time[s] = pix_edge;
    reset_last = reset_now;
  end

  task automatic check_lookup(input int slot, input bit exposure, input int line);
    writer_event_t e;
    int            holders;
    e = last_event(slot, pix_edge + pix_period);
    if (e.kind != EV_PUBLISH)
      fail($sformatf("line %0d: reader looked up slot %0d, which the writer has %s", line, slot,
                     e.kind == EV_OPEN ? "reopened" : "cleared"));
    else if (e.descriptor[28] != exposure || int'(e.descriptor[26:16]) != line || e.descriptor[27] != (line == 0))
      fail($sformatf("line %0d: slot %0d holds exposure %0d line %0d", line, slot, e.descriptor[28],
                     e.descriptor[26:16]));
    holders = 0;
    for (int s = 0; s < slots; s++)
      if (dut.u_directory.full[s] && int'(dut.u_directory.entry_line[s]) == line &&
          dut.u_directory.entry_exposure[s] == exposure && dut.u_directory.entry_frame[s] == (line == 0))
        holders++;
    if (holders > 1) fail($sformatf("%0d slots hold %s line %0d", holders, exposure ? "short" : "long", line));
    if (exposure && scan_time - copy_time[slot] < lookup_margin) lookup_margin = scan_time - copy_time[slot];
  endtask

  // A slot opens again only after its last line was read or dropped
  always @(negedge clk_word) begin
    if (dut.u_pool.slot_opened && !rst_word && free_time[dut.u_pool.open_slot] > 0.0 &&
        word_edge + word_period - free_time[dut.u_pool.open_slot] < reopen_margin)
      reopen_margin = word_edge + word_period - free_time[dut.u_pool.open_slot];
  end

  // Merged lines
  // ------------
  typedef struct {
    longint start;
    int     line;
    bit     blank;
    int     frame_long, frame_short;
  } window_t;

  window_t windows [$];
  longint  cycle = 0;
  int      lines_live [MAX_FRAMES];
  bit      line_ok;
  realtime lock_time = -1.0;
  realtime live_time = -1.0;

  always @(posedge clk_pix) begin
    cycle++;
    if (lt_start && lt_active && !rst_sys_pix) begin
      windows.push_back('{cycle + longint'(dut.MERGE_LAT), int'(lt_line), lt_blank,
                          sent_frame[0][lt_line], sent_frame[1][lt_line]});
      if (!lt_blank && lt_line == 11'd0 && lock_time >= 0.0 && live_time < 0.0) live_time = $realtime;
    end
    if (windows.size() > 0 && cycle >= windows[0].start) begin
      window_t w;
      int      x;
      w = windows[0];
      x = int'(cycle - w.start);
      if (x == 0) line_ok = 1'b1;
      if (dut.read_reset || rst_chan) begin
        line_ok = 1'b0;
      end else if (!m_valid) begin
        fail($sformatf("m_valid low in line %0d pixel %0d", w.line, x));
        line_ok = 1'b0;
      end else if (w.blank) begin
        line_ok = 1'b0;
        if (m_zl != '0 || m_zs != '0) fail($sformatf("blank line %0d pixel %0d not zero", w.line, x));
      end else if (m_zl != pixel(w.frame_long, 0, w.line, x) || m_zs != pixel(w.frame_short, 1, w.line, x)) begin
        if (line_ok)
          fail($sformatf("frame %0d line %0d pixel %0d: zl %03x zs %03x, expected %03x %03x", w.frame_long, w.line,
                         x, m_zl, m_zs, pixel(w.frame_long, 0, w.line, x), pixel(w.frame_short, 1, w.line, x)));
        line_ok = 1'b0;
      end
      if (x == WIDTH - 1) begin
        if (line_ok && w.frame_long >= 0 && w.frame_long < MAX_FRAMES) lines_live[w.frame_long]++;
        void'(windows.pop_front());
      end
    end else if (m_valid) begin
      fail("m_valid outside a line window");
    end
  end

  // Scenarios
  // ---------
  task automatic lose_lock();
    mute         = 1'b1;
    chan_request = 1'b1;
    lock_request = 1'b0;
    loss_time    = $realtime;
  endtask

  task automatic report_lock();
    mute         = 1'b0;
    chan_request = 1'b0;
    lock_request = 1'b1;
    lock_time    = $realtime;
  endtask

  task automatic wait_publication(input int f, input int line, input bit exposure);
    forever begin
      writer_event_t e;
      @(published_event);
      e = history[(write_ring + slots - 1) % slots][$];
      if (sensor_frame == f && e.descriptor[28] == exposure && int'(e.descriptor[26:16]) == line) break;
    end
  endtask

  task automatic wait_word_cycles(input int cycles);
    repeat (cycles) @(negedge clk_word);
  endtask

  // pool_clear_at_open: lock lost right after the port's first publication,
  // back one line later, with rst_word low throughout
  task automatic lane_lock_flap();
    wait_publication(0, 0, 1'b0);
    wait_word_cycles(offset);
    lose_lock();
    #(HTOTAL * pix_period);
    @(negedge clk_word) report_lock();
  endtask

  // pool_toggle_reset: lock lost while the event toggle is 1, with rst_word
  // as for a stopped clock or a host reset when asked
  task automatic lock_loss_toggle();
    forever begin
      @(line_event_seen);
      if (sensor_frame == 1 && sensor_slot >= 10 && !dut.u_event_sync.src_toggle) break;
    end
    wait_word_cycles(offset);
    lose_lock();
    if (word_reset) rst_word = 1'b1;
    #(2 * HTOTAL * pix_period);
    @(negedge clk_word) rst_word = 1'b0;
    #(HTOTAL * pix_period);
    @(negedge clk_word) report_lock();
  endtask

  // pool_word_reset_clears: RESET_CTRL.chan with rst_word chan_lag clk_word
  // ahead of rst_chan (or behind it), after a publication and before its
  // count has crossed
  task automatic host_reset_order();
    wait_publication(1, trigger_line, 1'b0);
    wait_word_cycles(offset);
    if (chan_first) begin
      lose_lock();
      wait_word_cycles(chan_lag);
      rst_word = 1'b1;
    end else begin
      rst_word = 1'b1;
      mute     = 1'b1;
      wait_word_cycles(chan_lag);
      lose_lock();
    end
    #(3 * HTOTAL * pix_period);
    @(negedge clk_word) rst_word = 1'b0;
    #(2 * HTOTAL * pix_period);
    @(negedge clk_word) report_lock();
  endtask

  // pool_one_frame: lock reported offset clk_word before a long frame start header
  task automatic relock_at_frame_start();
    realtime header_due;
    forever begin
      @(negedge clk_word);
      if (sensor_frame == 1 && sensor_slot == HEIGHT / 2) break;
    end
    lose_lock();
    forever begin
      @(negedge clk_word);
      if (sensor_frame == 1 && sensor_slot == VTOTAL - 1 && sensor_exposure &&
          sensor_cycle == HALF_CYCLES + HEADER_CYCLE - offset)
        break;
      if (sensor_frame == 2 && sensor_slot == 0 && !sensor_exposure && sensor_cycle == HEADER_CYCLE - offset)
        break;
    end
    report_lock();
  endtask

  // Run
  // ---
  initial begin
    int required_from;
    errors = 0;
    if (!$value$plusargs("scenario=%s", scenario)) $fatal(1, "missing +scenario=NAME");
    if (!$value$plusargs("frames=%d", frames)) frames = 4;
    if (!$value$plusargs("k=%d", k)) k = 2;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("short_lag=%d", short_lag)) short_lag = 0;
    if (!$value$plusargs("chan_lag=%d", chan_lag)) chan_lag = 2;
    if (!$value$plusargs("trigger_line=%d", trigger_line)) trigger_line = HEIGHT / 2 + 3;
    slots = dut.SLOTS;
    if (!$value$plusargs("relock_limit=%f", relock_limit)) relock_limit = 2.0;
    if (!$value$plusargs("ppm_word=%f", ppm_word)) ppm_word = 0.0;
    if (!$value$plusargs("ppm_pix=%f", ppm_pix)) ppm_pix = 0.0;
    word_reset = $test$plusargs("word_reset");
    chan_first = $test$plusargs("chan_first");
    if (frames > MAX_FRAMES - 1 || k < 0 || k > 4) $fatal(1, "frames %0d or k %0d out of range", frames, k);

    word_period = 1000.0 / (132.0 * (1.0 + ppm_word * 1.0e-6));
    pix_period  = 1000.0 / (105.6 * (1.0 + ppm_pix * 1.0e-6));
    for (int n = 0; n < VTOTAL; n++) begin
      sent_frame[0][n] = -1;
      sent_frame[1][n] = -1;
    end
    frame_time = VTOTAL * HTOTAL * pix_period;
    for (int f = 0; f < MAX_FRAMES; f++) lines_live[f] = 0;
    for (int f = 0; f <= MAX_FRAMES; f++) long_header[f] = -1.0;
    for (int i = 0; i < 3; i++) flip_delay[i] = '{1'b0, -1.0};
    for (int s = 0; s < slots; s++) begin
      copy_time[s] = 0.0;
      free_time[s] = 0.0;
    end
    $display("scenario %s, offset %0d, k %0d, %0d frames, WIDTH %0d HTOTAL %0d%s%s", scenario, offset, k, frames,
             WIDTH, HTOTAL, word_reset ? ", rst_word" : "", chan_first ? ", rst_chan first" : "");

    clocks_on = 1'b1;
    repeat (20) @(posedge clk_pix);
    sys_request = 1'b0;
    @(negedge clk_word) rst_word = 1'b0;
    chan_request = 1'b0;
    lock_request = 1'b1;

    fork
      case (scenario)
        "lane_lock_flap":        lane_lock_flap();
        "lock_loss_toggle":      lock_loss_toggle();
        "host_reset_order":      host_reset_order();
        "relock_at_frame_start": relock_at_frame_start();
        "ring_full_k0", "short_line_at_delay": ;
        default: $fatal(1, "unknown scenario %s", scenario);
      endcase
    join_none

    for (int slot = VTOTAL - PRE_SLOTS; slot < VTOTAL; slot++) send_slot(-1, slot);
    for (int f = 0; f < frames; f++)
      for (int slot = 0; slot < VTOTAL; slot++) send_slot(f, slot);
    repeat (HTOTAL / 2) @(posedge clk_pix);
    while (copies.size() > 0) judge_copy(copies.pop_front());

    // Frames that must be whole: every frame read out before the loss, and
    // every frame from the first frame start after the reopening
    required_from = MAX_FRAMES;
    for (int f = frames - 1; f >= 0; f--)
      if (loss_time < 0.0 || reopen_time >= 0.0 && long_header[f] >= reopen_time - 3.0 * word_period)
        required_from = f;
    $display("%0d publications, %0d clears, %0d copies, %0d lookups, %0d events taken, %0d false toggle edges",
             published, clears, copied, lookups, events_taken, fake_edges);
    for (int f = 0; f < frames; f++) begin
      $display("frame %0d: %0d of %0d lines live and bit-exact", f, lines_live[f], HEIGHT);
      if ((f >= required_from || long_header[f] >= 0.0 && long_header[f] + frame_time < loss_time) &&
          lines_live[f] != HEIGHT)
        fail($sformatf("frame %0d has %0d live lines, %0d expected", f, lines_live[f], HEIGHT));
    end
    if (loss_time >= 0.0) begin
      if (reopen_time < 0.0) fail("the write port did not open again");
      else $display("port open again %.1f clk_pix after the loss, at frame %0d", (reopen_time - loss_time) / pix_period,
                    required_from);
      $display("%0d line events sent before the loss taken after it", events_after_loss);
    end
    if (scenario == "lock_loss_toggle" && word_reset && fake_edges == 0)
      fail("rst_word made no false toggle edge, so the event gate was not exercised");
    if (lock_time >= 0.0) begin
      real after;
      if (live_time < 0.0) fail("no live line 0 after the lock");
      after = (live_time - lock_time) / frame_time;
      $display("first live line 0 %.3f frames after the lock", after);
      if (after > relock_limit) fail($sformatf("no line read within the relock limit of %.1f frames", relock_limit));
    end
    if (lookup_margin < 1.0e8) $display("short slot copied at least %.1f clk_pix before its lookup", lookup_margin / pix_period);
    if (reopen_margin < 1.0e8) $display("slot reopened at least %.1f clk_pix after it was freed", reopen_margin / pix_period);
    if (pool_miss != 16'd0 && loss_time < 0.0) fail($sformatf("pool_miss %0d, active line missed while the sensor is live", pool_miss));
    if (lookups == 0) fail("no line looked up");

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e7);
    $fatal(1, "FAIL: time-out");
  end
endmodule
