`timescale 1ns/1ps

// Sensor model and output checker of one channel
module channel_bench #(
  parameter int        CHANNEL       = 0,
  parameter int        WIDTH         = 256,
  parameter int        HEIGHT        = 96,
  parameter int        HTOTAL        = 400,
  parameter int        VTOTAL        = 120,
  parameter int        MAX_FRAMES    = 8,
  parameter real       START_NS      = 300000.0,
  parameter real       PPM           = 0.0,
  parameter int        PRE_SLOTS     = 12,
  parameter bit [31:0] SKEW_BITS     = 32'h0,
  parameter bit [31:0] SKEW_FRACTION = 32'h0,
  parameter int        SEED          = 1,
  parameter real       I2C_PERIOD_NS = 2500.0,
  parameter real       RELEASE_NS    = 2000.0,
  parameter real       RESTART_NS    = 1.0e30,
  parameter real       RESTART_RELEASE_NS = 1.0e30
) (
  output logic       sensor_clk,
  output logic [3:0] sensor_data,
  input  logic       tx_clk,
  input  logic [2:0] tx_data,
  input  logic       live_led,
  input  logic       sensor_reset_n,
  input  logic       sensor_fsync,
  inout  wire        sensor_scl,
  inout  wire        sensor_sda
);

  localparam real PIX_NS     = 1000.0 / 105.6;
  localparam real TX_NS      = 1000.0 / 211.2;
  localparam real LINE_NS    = HTOTAL * PIX_NS;
  localparam int  SLOT_WORDS = HTOTAL / 2;
  localparam int  HALF_WORDS = HTOTAL / 4;
  localparam int  LINE_PIXELS = HEIGHT * WIDTH;
  localparam int  PRINT_LIMIT = 8;

  // Frame states of the vectors
  localparam int LOST = 0, LIVE = 1, STOP = 2, UNLOCK = 3, BROKEN = 4;

  // With frame sync, frame f starts this many slots after fsync pulse f
  localparam int FSYNC_SLOTS = 20;

  real bit_ns;
  real word_ns;

  // Vectors
  int          frames;
  int          frame_k     [MAX_FRAMES];
  int          frame_tlong [MAX_FRAMES];
  int          frame_tshort[MAX_FRAMES];
  int          frame_state [MAX_FRAMES];
  logic [15:0] raw         [MAX_FRAMES*2*LINE_PIXELS];
  logic [15:0] expected    [MAX_FRAMES*LINE_PIXELS];
  bit          loaded;
  bit          planned;

  // Sensor timeline: segment s runs from segment_base[s]. Outage s starts at
  // stop_ns[s] and ends at resume_ns[s]. A stop outage halts clock and lanes
  // and starts a new segment, a lock outage corrupts the syncs on a running
  // clock and keeps the timeline.
  int  outages;
  int  sensor_outages;
  real segment_base  [MAX_FRAMES+1];
  real stop_ns       [MAX_FRAMES];
  real resume_ns     [MAX_FRAMES];
  bit  outage_stops  [MAX_FRAMES];
  bit  outage_no_sync[MAX_FRAMES];
  int  outage_frame  [MAX_FRAMES];
  int  outage_slot   [MAX_FRAMES];
  real line_ns       [MAX_FRAMES*HEIGHT];
  real frame_start_ns[MAX_FRAMES];
  real end_ns;

  // Restart after rst_n: the vectors' frames run again from frame 0 as
  // timeline frame restart_frame, and source_frame maps a timeline frame to
  // its frame in the vectors
  bit  restart_mode;
  int  restart_frame;
  int  vector_frames;
  int  source_frame[MAX_FRAMES];
  int  restart_writes;
  real reset_fall_ns;

  // Frame sync: first word of every frame in the lane 0 word count, and the
  // move of each frame start against the last one's line timing
  bit     fsync_mode;
  bit     fsync_jitter;
  int     fsync_frames;
  longint fsync_word[MAX_FRAMES];
  int     move_words[MAX_FRAMES];
  int     moves_early;
  int     moves_late;
  int     move_largest;
  int     moved_lines;
  int     wrong_move;

  // Broken end syncs: the long half lines of BAD_SYNCS blanking slots from
  // BAD_FIRST on, in every frame that is not cut. They start after the
  // frame's last active line has left the output.
  localparam int BAD_FIRST = HEIGHT + 8;
  localparam int BAD_SYNCS = 6;
  int     bad_mask;
  bit     bad_syncs;

  // Broken start sync: with +bad_start_slotC=S sensor C flips one bit of
  // lane C's start sync in the long half line of slot S of frame
  // +bad_start_frame, protection bit 2 of XY on even channels and bit 0 of the
  // 0x3FF word on odd ones. A broken frame must send the quad row of an
  // active slot S blank and every other line bit-exact.
  int     bad_start_frame;
  int     bad_start_slot;
  int     hole_first;
  int     hole_blank;

  // Bad half line pair: with +bad_pair_slotC=S sensor C spoils both half
  // lines of slot S of frame +bad_start_frame, each in the way that
  // pair_flip gives for the channel, so long line S and short line S - k
  // never reach the pool. Both quad rows must go out blank and every other
  // line bit-exact.
  int     bad_pair_slot;
  int     hole_second;

  // Bad XY bits: with +bad_xyC=LIST sensor C flips bits of start sync XY
  // words in frame +bad_start_frame. Each item of the comma-separated list
  // gives the slot, L or S for the long or short half line, the lane and the
  // bit, E (bit 8), V (bit 7) or Pn (protection bit n), as in 20L0E. A bad
  // active half line keeps its line out of the pool, so its quad row must go
  // out blank and every other line bit-exact. A bad half line in slot
  // VTOTAL - 1 followed by the moved frame start of +bound_move makes the
  // receiver drop lock at the start of that frame (dropped_frame), whose
  // lines must all go out blank.
  localparam int BAD_XY_MAX = 8;
  int         bad_xy_count;
  int         bad_xy_slot [BAD_XY_MAX];
  bit         bad_xy_short[BAD_XY_MAX];
  int         bad_xy_lane [BAD_XY_MAX];
  logic [9:0] bad_xy_mask [BAD_XY_MAX];
  int         xy_active;
  int         xy_row [BAD_XY_MAX];
  int         dropped_frame;

  // Channel cut: with +cut_line=N and channel C in +cut_mask, the host resets
  // the channel while the merge reads line N of the cut frame, with the
  // sensor sending on. Line N - 1 may be cut, line N and every later line
  // must be blank until the first live line 0.
  localparam int CUT_HOLD_LINES = 10;
  int     cut_line;
  int     cut_mask;
  bit     cut_channel;
  int     blank_from[MAX_FRAMES];
  int     cut_lines;

  // +lock_slot=N and +lock_phase=P place a lock outage P lines into slot N
  // instead of at a random point
  int     lock_slot;
  real    lock_phase;

  // Receiver cases around losses and resets. stopped_channel stops its
  // clock stopped_lines before a board reset and returns return_frames after
  // the other sensors. loss_syncs breaks the end syncs of the BAD_SYNCS long
  // half lines up to a stop. bound_move moves frame bound_move_frame of every
  // sensor on frame sync, and relock_slots ends a lock outage that many
  // slots before the next frame start.
  int     stopped_channel;
  real    stopped_lines;
  real    return_frames;
  bit     loss_syncs;
  int     bound_move;
  int     bound_move_frame;
  real    relock_slots;
  int     rejoin_moves;

  // Held sensor and refused writes (see plan_held)
  bit     held_sensor, refuse_sensor;
  int     held_channel, refuse_channel;
  real    held_fall_ns = -1.0, held_rise_ns = -1.0;
  int     refused_starts = 0;
  logic   refusing = 1'b0;

  task automatic read_case_options();
    if (!$value$plusargs("stopped_channel=%d", stopped_channel)) stopped_channel = -1;
    if (!$value$plusargs("stopped_lines=%f", stopped_lines)) stopped_lines = 30.0;
    if (!$value$plusargs("return_frames=%f", return_frames)) return_frames = 1.0;
    loss_syncs = $test$plusargs("loss_syncs");
    if (!$value$plusargs("bound_move=%d", bound_move)) bound_move = 0;
    if (!$value$plusargs("bound_move_frame=%d", bound_move_frame)) bound_move_frame = 3;
    if (!$value$plusargs("relock_slots=%f", relock_slots)) relock_slots = 0.0;
    rejoin_moves = 0;
    held_sensor = $value$plusargs("held_sensor=%d", held_channel) && held_channel == CHANNEL;
    refuse_sensor = $value$plusargs("refuse_sensor=%d", refuse_channel) && refuse_channel == CHANNEL;
    if (!$value$plusargs("bad_start_frame=%d", bad_start_frame)) bad_start_frame = 1;
    if (!$value$plusargs($sformatf("bad_start_slot%0d=%%d", CHANNEL), bad_start_slot)) bad_start_slot = -1;
    hole_first = bad_start_slot >= 0 && bad_start_slot < HEIGHT ? bad_start_slot & ~1 : -1;
    hole_second = -1;
    hole_blank = 0;
    if (!$value$plusargs($sformatf("bad_pair_slot%0d=%%d", CHANNEL), bad_pair_slot)) bad_pair_slot = -1;
    if (bad_pair_slot >= 0 && bad_pair_slot < HEIGHT) begin
      hole_first = bad_pair_slot & ~1;
      if (bad_pair_slot >= frame_k[clamp_frame(bad_start_frame)])
        hole_second = (bad_pair_slot - frame_k[clamp_frame(bad_start_frame)]) & ~1;
    end
    read_bad_xy();
    if (!$value$plusargs("cut_line=%d", cut_line)) cut_line = -1;
    if (!$value$plusargs("cut_mask=%h", cut_mask)) cut_mask = 0;
    cut_channel = cut_line >= 0 && cut_mask[CHANNEL];
    cut_lines = 0;
    if (!$value$plusargs("lock_slot=%d", lock_slot)) lock_slot = -1;
    if (!$value$plusargs("lock_phase=%f", lock_phase)) lock_phase = 0.0;
  endtask

  task automatic take_number(input string text, inout int at, output int value);
    value = -1;
    while (at < text.len() && text[at] >= "0" && text[at] <= "9") begin
      value = (value < 0 ? 0 : 10 * value) + int'(text[at]) - int'("0");
      at++;
    end
  endtask

  task automatic read_bad_xy();
    string text;
    int at, slot, lane, number, line;
    byte half, kind;
    logic [9:0] mask;

    bad_xy_count = 0;
    xy_active = 0;
    dropped_frame = -1;
    if (!$value$plusargs($sformatf("bad_xy%0d=%%s", CHANNEL), text))
      return;
    at = 0;
    forever begin
      take_number(text, at, slot);
      half = text[at];
      at++;
      take_number(text, at, lane);
      kind = text[at];
      at++;
      number = -1;
      if (kind == "P")
        take_number(text, at, number);
      mask = 10'h000;
      if (kind == "E") mask = 10'h100;
      if (kind == "V") mask = 10'h080;
      if (kind == "P" && number >= 2 && number <= 5) mask = 10'(1 << number);
      if (slot < 0 || slot >= VTOTAL || (half != "L" && half != "S") || lane < 0 || lane > 3 || mask == '0 ||
          bad_xy_count == BAD_XY_MAX || (at < text.len() && text[at] != ",")) begin
        fail($sformatf("+bad_xy%0d=%s does not parse at character %0d", CHANNEL, text, at));
        bad_xy_count = 0;
        return;
      end
      bad_xy_slot[bad_xy_count]  = slot;
      bad_xy_short[bad_xy_count] = half == "S";
      bad_xy_lane[bad_xy_count]  = lane;
      bad_xy_mask[bad_xy_count]  = mask;
      bad_xy_count++;
      if (at >= text.len())
        break;
      at++;
    end

    // Quad rows of the bad active half lines, and a dropped frame
    for (int i = 0; i < bad_xy_count; i++) begin
      line = bad_xy_slot[i] - (bad_xy_short[i] ? frame_k[clamp_frame(bad_start_frame)] : 0);
      if (line >= 0 && line < HEIGHT) begin
        xy_row[xy_active] = line & ~1;
        xy_active++;
      end
      if (bad_xy_slot[i] == VTOTAL - 1 && fsync_mode && bound_move != 0 && bound_move_frame == bad_start_frame + 1)
        dropped_frame = bound_move_frame;
    end
  endtask

  function automatic bit in_hole(input int line);
    if (line >> 1 == hole_first >> 1 || line >> 1 == hole_second >> 1)
      return 1'b1;
    for (int i = 0; i < xy_active; i++)
      if (line >> 1 == xy_row[i] >> 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // Bad XY bits for the host bench: items, active half lines and the first slot
  function automatic int bad_xy_info(input int field);
    int first;
    first = VTOTAL;
    for (int i = 0; i < bad_xy_count; i++)
      if (bad_xy_slot[i] < first) first = bad_xy_slot[i];
    case (field)
      0:       return bad_xy_count;
      1:       return xy_active;
      2:       return first;
      default: return dropped_frame;
    endcase
  endfunction

  // Exposure times the sensor applies to each frame
  logic [15:0] applied_long [MAX_FRAMES];
  logic [15:0] applied_short[MAX_FRAMES];
  bit          open_loop;

  // Results
  int  errors;
  int  lines_compared;
  int  pixel_mismatches;
  int  blank_lines;
  int  latency_count;
  real latency_min;
  real latency_max;
  real latency_sum;
  real output_start_ns[MAX_FRAMES];
  real relock_ns   [MAX_FRAMES];
  int  relock_line [MAX_FRAMES];
  int  outage_lines[MAX_FRAMES];
  int  outage_blank[MAX_FRAMES];
  int  lines_seen  [MAX_FRAMES*HEIGHT];
  int  live_before [MAX_FRAMES];
  int  led_errors;
  int  exposure_errors;

  // Fault injection and limits
  bit  bad_expected, flip_xy, flip_h3, flip_idle, skip_line, keep_sending, trace, bad_exposure;
  bit  muted;
  int  fsync_ignore;
  real clock_ppm;
  int  trace_channel;
  int  fault_margin;
  real max_latency_clocks;
  real max_relock_frames;
  real start_shift_ns;

  int unsigned random_state;
  bit          reporting;

  function automatic real uniform();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return real'(random_state >> 8) / 16777216.0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20 || reporting)
      $display("[%0t] tb error ch%0d: %s", $time, CHANNEL, message);
  endtask

  task automatic delay_until(input real t);
    if (t - $realtime >= 0.0005)
      #(t - $realtime);
  endtask

  // First word of frame f. Frames after the last known fsync pulse are
  // extrapolated at the nominal length, which only the blank frames after
  // the vectors ever use.
  function automatic longint frame_word(input int frame);
    int beyond;
    beyond = frame - fsync_frames + 1;
    if (!fsync_mode || fsync_frames == 0)
      return (longint'(frame) * VTOTAL + 64'(PRE_SLOTS)) * SLOT_WORDS;
    if (frame < fsync_frames)
      return fsync_word[frame < 0 ? 0 : frame] + (frame < 0 ? longint'(frame) * VTOTAL * SLOT_WORDS : 0);
    return fsync_word[fsync_frames-1] + 64'(beyond) * VTOTAL * SLOT_WORDS;
  endfunction

  function automatic real slot_ns(input int frame, input int slot, input int segment);
    return segment_base[segment] + real'(frame_word(frame) + longint'(slot) * SLOT_WORDS) * word_ns;
  endfunction

  // Load vectors
  task automatic load_vectors();
    string dir, name;
    int fd, count, k, tlong, tshort, state;

    if (!$value$plusargs("vectors=%s", dir)) begin
      fail("no +vectors directory given");
      return;
    end

    name = $sformatf("%s/ch%0d_frames.txt", dir, CHANNEL);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    frames = 0;
    forever begin
      count = $fscanf(fd, "%h %h %h %h\n", k, tlong, tshort, state);
      if (count == 4) begin
        if (frames == MAX_FRAMES) begin
          fail($sformatf("%s has more than %0d frames", name, MAX_FRAMES));
          break;
        end
        if (k < 0 || k > 4)
          fail($sformatf("%s frame %0d has k = %0d", name, frames, k));
        if (state < LOST || state > BROKEN)
          fail($sformatf("%s frame %0d has state %0d", name, frames, state));
        frame_k[frames]      = k;
        frame_tlong[frames]  = tlong;
        frame_tshort[frames] = tshort;
        frame_state[frames]  = state;
        frames++;
      end else begin
        if (count != -1 || !$feof(fd))
          fail($sformatf("%s line %0d does not parse", name, frames + 1));
        break;
      end
    end
    $fclose(fd);
    if (frames == 0) begin
      fail({name, " holds no frames"});
      return;
    end

    // Sentinels catch a short file
    foreach (raw[i]) raw[i] = 16'hffff;
    foreach (expected[i]) expected[i] = 16'hffff;

    name = $sformatf("%s/ch%0d_raw.hex", dir, CHANNEL);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    $fclose(fd);
    $readmemh(name, raw, 0, frames * 2 * LINE_PIXELS - 1);
    if (raw[frames*2*LINE_PIXELS-1] > 16'h3ff)
      fail({name, " is short or holds a value above 0x3ff"});

    name = $sformatf("%s/ch%0d_out.hex", dir, CHANNEL);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    $fclose(fd);
    $readmemh(name, expected, 0, frames * LINE_PIXELS - 1);
    if (expected[frames*LINE_PIXELS-1] > 16'hfff)
      fail({name, " is short or holds a value above 0xfff"});

    if (bad_expected && CHANNEL == 0)
      expected[WIDTH + 2] = expected[WIDTH + 2] ^ 16'h1;
    if (bad_exposure && CHANNEL == 0 && frames > 1)
      frame_tshort[1] = frame_tshort[1] + 1;

    vector_frames = frames;
    for (int f = 0; f < MAX_FRAMES; f++)
      source_frame[f] = f;
    if (restart_mode)
      expand_restart();
  endtask

  // Frames 0 to restart_frame - 1 run before the reset, and the reset cuts
  // the next one. Then every frame of the vectors runs again, because the
  // design restarts as from power-up. Copies go downwards, since a timeline
  // frame never comes before its source.
  task automatic expand_restart();
    int total;
    restart_frame = 2;
    total = restart_frame + vector_frames;
    if (vector_frames < 2 || total > MAX_FRAMES) begin
      fail($sformatf("a restart needs 2 to %0d frames in the vectors, %0d given", MAX_FRAMES - 2, vector_frames));
      return;
    end
    for (int f = total - 1; f >= 0; f--) begin
      int v;
      v = f < restart_frame ? f : f - restart_frame;
      source_frame[f] = v;
      frame_k[f]      = frame_k[v];
      frame_tlong[f]  = frame_tlong[v];
      frame_tshort[f] = frame_tshort[v];
      frame_state[f]  = f == restart_frame - 1 ? STOP : frame_state[v];
      if (v != f) begin
        for (int i = 0; i < 2 * LINE_PIXELS; i++)
          raw[f*2*LINE_PIXELS + i] = raw[v*2*LINE_PIXELS + i];
        for (int i = 0; i < LINE_PIXELS; i++)
          expected[f*LINE_PIXELS + i] = expected[v*LINE_PIXELS + i];
      end
    end
    frames = total;
  endtask

  // An outage starts in the first frame that is not live. A stop halts the
  // sensor inside the active words of a trailing half line, on a line between
  // HEIGHT / 4 and 3 HEIGHT / 4, and restarts it in the vertical blanking
  // before the next live frame. The restart moves the sensor's timeline by up
  // to two lines either way, so the output must rejoin it at a new line
  // phase. A lock outage breaks the syncs of every lane from a point of the
  // same lines for 10 to 20 lines, with the clock running.
  task automatic plan_timeline();
    int first, last, n;

    read_case_options();
    segment_base[0] = START_NS + start_shift_ns;
    outages = 0;
    if (restart_mode)
      plan_restart();
    for (int f = 0; f < frames && !restart_mode; f++) begin
      if (frame_state[f] == LIVE || frame_state[f] == BROKEN || (f > 0 && frame_state[f-1] != LIVE) ||
          f == dropped_frame)
        continue;
      first = f;
      last = f;
      while (last + 1 < frames && frame_state[last+1] == LOST)
        last++;
      n = HEIGHT / 4 + int'(uniform() * (HEIGHT / 2));
      outage_frame[outages] = first;
      outage_slot[outages] = n;
      outage_stops[outages] = frame_state[first] != UNLOCK;
      if (outage_stops[outages]) begin
        outage_no_sync[outages] = 1'b0;
        stop_ns[outages] = slot_ns(first, n, outages)
                           + (real'(HALF_WORDS + 9) + uniform() * real'(WIDTH / 4 - 2)) * word_ns;
        segment_base[outages+1] = segment_base[outages] + (uniform() - 0.5) * 4.0 * LINE_NS;
        if (last + 1 < frames)
          resume_ns[outages] = slot_ns(last, HEIGHT + 2, outages + 1) + uniform() * 4.0 * LINE_NS;
        else
          resume_ns[outages] = 1.0e30;
      end else if (cut_channel) begin
        outage_no_sync[outages] = 1'b0;
        outage_slot[outages] = cut_line;
        stop_ns[outages] = slot_ns(first, cut_line, outages) +
                           real'(4 * HTOTAL + HTOTAL / 2 + WIDTH / 2 + 132) * PIX_NS;
        segment_base[outages+1] = segment_base[outages];
        resume_ns[outages] = stop_ns[outages] + real'(CUT_HOLD_LINES) * LINE_NS;
      end else begin
        if (last != first)
          fail($sformatf("frame %0d loses lock and frame %0d is lost as well", first, last));
        outage_no_sync[outages] = uniform() < 0.5;
        stop_ns[outages] = slot_ns(first, n, outages) + uniform() * LINE_NS;
        segment_base[outages+1] = segment_base[outages];
        resume_ns[outages] = stop_ns[outages] + (10.0 + 10.0 * uniform()) * LINE_NS;
        if (relock_slots > 0.0)
          resume_ns[outages] = slot_ns(first, VTOTAL, outages) - relock_slots * SLOT_WORDS * word_ns;
        if (lock_slot >= 0) begin
          outage_slot[outages] = lock_slot;
          outage_no_sync[outages] = 1'b0;
          stop_ns[outages] = slot_ns(first, lock_slot, outages) + lock_phase * LINE_NS;
          resume_ns[outages] = stop_ns[outages] + 12.0 * LINE_NS;
        end
      end
      outages++;
    end
    if (held_sensor)
      plan_held();
    sensor_outages = keep_sending || cut_channel ? 0 : outages;
    if (fsync_mode && outages > 0 && relock_slots == 0.0)
      fail("frame sync runs without outages");

    // A line of a frame cut by a fault must be live when both lines of its
    // quad row were merged before the fault's slot, because the tone map
    // needs the odd line to send the even one
    for (int f = 0; f < frames; f++) begin
      live_before[f] = frame_state[f] == LIVE || frame_state[f] == BROKEN ? HEIGHT : 0;
      blank_from[f] = HEIGHT;
    end
    for (int s = 0; s < outages; s++)
      if (frame_state[outage_frame[s]] != LOST)
        live_before[outage_frame[s]] = (outage_slot[s] - fault_margin) & ~1;

    // A channel cut in line N: line N - 1 left before the cut
    for (int s = 0; s < outages && cut_channel; s++) begin
      live_before[outage_frame[s]] = cut_line - 1;
      blank_from[outage_frame[s]] = cut_line;
    end

    // The sensor sends on through a dropped frame, and the output must be
    // blank from its line 0 to the next live line 0
    if (dropped_frame >= 0) begin
      if (dropped_frame >= frames || frame_state[dropped_frame] != UNLOCK)
        fail($sformatf("frame %0d has state %0d, and the receiver must drop lock at its start",
                       dropped_frame, dropped_frame < frames ? frame_state[dropped_frame] : -1));
      else
        blank_from[dropped_frame] = 0;
    end

    // Only a frame broken in an active slot loses lines
    for (int f = 0; f < frames; f++)
      if ((frame_state[f] == BROKEN) != (f == bad_start_frame && (hole_first >= 0 || xy_active > 0)))
        fail($sformatf("frame %0d has state %0d, and the sensor spoils slot %0d in frame %0d",
                       f, frame_state[f], bad_pair_slot >= 0 ? bad_pair_slot : bad_start_slot,
                       bad_start_frame));

    // A board reset also loses the lines still in the pipeline, about 6.1
    // lines of latency plus the line being sent
    if (restart_mode && outages > 0)
      live_before[outage_frame[0]] = outage_slot[0] > 8 ? (outage_slot[0] - 8) & ~1 : 0;

    // First pixel of every long line at the lane 0 pin, and every frame start
    for (int f = 0; f < frames; f++)
      plan_frame(f);

    end_ns = slot_ns(frames - 1, HEIGHT + 10, sensor_outages);
  endtask

  // The sensor stops 20 ns after rst_n falls, when its own reset has
  // reached it, and starts again as at power-up, START_NS after the release
  // of rst_n, with timeline frame restart_frame PRE_SLOTS slots later
  task automatic plan_restart();
    real resume;
    outage_frame[0] = restart_frame - 1;
    outage_stops[0] = 1'b1;
    outage_no_sync[0] = 1'b0;
    stop_ns[0] = RESTART_NS + 20.0;
    if (CHANNEL == stopped_channel) stop_ns[0] = RESTART_NS - stopped_lines * LINE_NS;
    outage_slot[0] = int'($floor((stop_ns[0] - slot_ns(restart_frame - 1, 0, 0)) / LINE_NS));
    if (outage_slot[0] < 0 || outage_slot[0] >= HEIGHT)
      fail($sformatf("the restart falls in slot %0d of frame %0d, not in its active lines",
                     outage_slot[0], restart_frame - 1));
    resume = START_NS + start_shift_ns + tb_top.restart_release_ns - RELEASE_NS;
    if (CHANNEL == stopped_channel) resume += return_frames * VTOTAL * LINE_NS;
    resume_ns[0] = resume;
    segment_base[1] = resume - real'(longint'(restart_frame) * VTOTAL * SLOT_WORDS) * word_ns;
    outages = 1;
  endtask

  task automatic plan_frame(input int f);
    int segment;
    real t;

    for (int n = 0; n < HEIGHT; n++) begin
      segment = 0;
      forever begin
        t = slot_ns(f, n, segment);
        if (segment < sensor_outages && t >= stop_ns[segment]) begin
          if (outage_stops[segment] && slot_ns(f, n, segment + 1) < resume_ns[segment]) begin
            t = -1.0;
            break;
          end
          segment++;
        end else
          break;
      end
      if (n == 0)
        frame_start_ns[f] = t;
      if (t >= 0.0)
        t += real'(8 * 10 + SKEW_BITS[7:0]) * bit_ns + real'(SKEW_FRACTION[7:0]) / 256.0 * bit_ns;
      line_ns[f*HEIGHT+n] = t;
    end
  endtask

  // Broken end syncs that reach the lane pins from from_ns to to_ns
  function automatic int bad_syncs_sent(input real from_ns, input real to_ns);
    int sent, segment;
    real t;
    sent = 0;
    for (int f = 0; f < frames && bad_syncs; f++)
      for (int n = BAD_FIRST; n < BAD_FIRST + BAD_SYNCS && frame_state[f] != STOP; n++) begin
        segment = 0;
        t = slot_ns(f, n, 0);
        while (t >= 0.0 && segment < sensor_outages && t >= stop_ns[segment]) begin
          if (outage_stops[segment] && slot_ns(f, n, segment + 1) < resume_ns[segment])
            t = -1.0;
          else
            t = slot_ns(f, n, segment + 1);
          segment++;
        end
        if (t < 0.0)
          continue;
        t += real'(WIDTH / 4 + 11) * word_ns;
        if (t >= from_ns && t < to_ns)
          sent++;
      end
    return sent;
  endfunction

  // Broken end syncs ahead of a stop that reach the lane pins from from_ns to to_ns
  function automatic int loss_syncs_sent(input real from_ns, input real to_ns);
    int sent;
    real t;
    sent = 0;
    for (int n = outage_slot[0] - BAD_SYNCS + 1; loss_syncs && outages > 0 && n <= outage_slot[0]; n++) begin
      t = slot_ns(outage_frame[0], n, 0) + real'(WIDTH / 4 + 11) * word_ns;
      if (t >= from_ns && t < to_ns && t < stop_ns[0])
        sent++;
    end
    return sent;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    random_state = random_state * 32'd7919 + SEED;
    clock_ppm = $test$plusargs("matched_clocks") ? 0.0 : PPM;
    bit_ns = 1000.0 / 528.0 / (1.0 + clock_ppm * 1.0e-6);
    word_ns = 10.0 * bit_ns;
    bad_expected = $test$plusargs("bad_expected");
    bad_exposure = $test$plusargs("bad_exposure");
    flip_xy      = $test$plusargs("flip_xy");
    flip_h3      = $test$plusargs("flip_h3");
    flip_idle    = $test$plusargs("flip_idle");
    skip_line    = $test$plusargs("skip_line");
    keep_sending = $test$plusargs("keep_sending");
    restart_mode = $test$plusargs("restart");
    restart_frame = 0;
    muted = 1'b0;
    if (!$value$plusargs("fsync_ignore=%d", fsync_ignore))
      fsync_ignore = -1;
    fsync_mode   = $test$plusargs("fsync") && fsync_ignore != CHANNEL;
    fsync_jitter = fsync_mode && $test$plusargs("fsync_jitter");
    if (!$value$plusargs("wrong_move=%d", wrong_move))
      wrong_move = 0;
    if (!$value$plusargs("bad_syncs=%h", bad_mask))
      bad_mask = 0;
    bad_syncs = bad_mask[CHANNEL];
    trace = $value$plusargs("trace_channel=%d", trace_channel) && trace_channel == CHANNEL;
`ifdef OPEN_LOOP
    open_loop = 1'b1;
`else
    open_loop = 1'b0;
`endif
    if (!$value$plusargs("max_latency_clocks=%f", max_latency_clocks))
      max_latency_clocks = 8.0 * HTOTAL;
    if (!$value$plusargs("max_relock_frames=%f", max_relock_frames))
      max_relock_frames = 2.0;
    if (!$value$plusargs("fault_margin_lines=%d", fault_margin))
      fault_margin = 4;
    if ($value$plusargs("start_shift_us=%f", start_shift_ns))
      start_shift_ns *= 1000.0;
    else
      start_shift_ns = 0.0;
    foreach (lines_seen[i]) lines_seen[i] = 0;
    foreach (relock_ns[i]) relock_ns[i] = -1.0;
    foreach (outage_lines[i]) outage_lines[i] = 0;
    foreach (outage_blank[i]) outage_blank[i] = 0;
    foreach (frame_start_ns[i]) frame_start_ns[i] = -1.0;
    foreach (output_start_ns[i]) output_start_ns[i] = -1.0;
    foreach (line_ns[i]) line_ns[i] = -1.0;
    foreach (move_words[i]) move_words[i] = 0;
    moves_early = 0;
    moves_late = 0;
    move_largest = 0;
    moved_lines = 0;
    latency_min = 1.0e30;
    latency_max = -1.0e30;
    frames = 0;
    fsync_frames = 0;
    end_ns = 0.0;

    load_vectors();
    if (frames == 0)
      planned = 1'b1;
    else begin
      for (int f = 0; f < frames; f++) begin
        applied_long[f]  = open_loop ? frame_tlong[f][15:0] : frame_tlong[0][15:0];
        applied_short[f] = open_loop ? frame_tshort[f][15:0] : frame_tshort[0][15:0];
      end
`ifndef OPEN_LOOP
      target.preset(frame_tlong[0][15:0], frame_tshort[0][15:0]);
`endif
      if (fsync_mode)
        wait_first_fsync();
      plan_timeline();
      loaded = 1'b1;
      planned = 1'b1;
      $display("ch%0d: %0d frames, %0.0f ppm, start %0.1f us, %0d slots before frame 0, %0d outages",
                 CHANNEL, frames, clock_ppm, segment_base[0] / 1000.0, PRE_SLOTS, outages);
      if (open_loop)
        $display("ch%0d: exposure times from the vectors", CHANNEL);
      for (int s = 0; s < outages; s++) begin
        string what;
        what = restart_mode && CHANNEL != stopped_channel ? "sensor reset" : "sensor stops";
        if (!outage_stops[s])
          what = outage_no_sync[s] ? "sync words stop" : "XY words broken";
        $display("ch%0d: %s at %0.3f us in frame %0d line %0d, resumes at %0.3f us", CHANNEL, what,
                 stop_ns[s] / 1000.0, outage_frame[s], outage_slot[s], resume_ns[s] / 1000.0);
      end
    end
  end

  // Frame sync. The sensor stays silent until the first pulse after its own
  // start time and then begins FSYNC_SLOTS slots after each pulse, at a word
  // boundary of its own clock. The last blanking slot of a frame is cut or
  // stretched with idle words to make up the clock offset. The word clock of
  // each sensor has its own fixed phase to the pulse, a fifth to four fifths
  // of a word, so that a matched clock never puts a pulse on a word boundary,
  // where the picosecond rounding of the clocks would pick either word.
  //
  // With +fsync_jitter a word boundary sits exactly on the pulse instead, and
  // the sensor samples each pulse 0.05 to 0.3 word early or late at random.
  // A late sample starts the frame one word later, so a frame start moves by
  // one word whenever the sample falls on the other side of the boundary
  // from the last one.
  function automatic real sample_jitter();
    real offset;
    offset = (0.05 + 0.25 * uniform()) * word_ns;
    return uniform() < 0.5 ? -offset : offset;
  endfunction

  task automatic wait_first_fsync();
    real edge_ns, phase;
    forever begin
      @(posedge sensor_fsync);
      if ($realtime >= START_NS)
        break;
    end
    edge_ns = $realtime;
    phase = 0.2 * real'(CHANNEL + 1) * word_ns;
    if (fsync_jitter)
      phase = sample_jitter() > 0.0 ? word_ns : 0.0;
    start_shift_ns = edge_ns + real'(FSYNC_SLOTS - PRE_SLOTS) * SLOT_WORDS * word_ns - START_NS + phase;
    fsync_word[0] = longint'(PRE_SLOTS) * SLOT_WORDS;
    fsync_frames = 1;
  endtask

  initial begin
    real sample_ns;
    int move;
    wait (planned);
    if (fsync_mode)
      while (fsync_frames < frames) begin
        @(posedge sensor_fsync);
        sample_ns = $realtime + (fsync_jitter ? sample_jitter() : 0.0);
        fsync_word[fsync_frames] = longint'($ceil((sample_ns + real'(FSYNC_SLOTS * SLOT_WORDS) * word_ns
                                                   - segment_base[0]) / word_ns));
        if (fsync_frames == bound_move_frame)
          fsync_word[fsync_frames] += longint'(bound_move);
        move = int'(fsync_word[fsync_frames] - fsync_word[fsync_frames-1] - longint'(VTOTAL) * SLOT_WORDS);
        move_words[fsync_frames] = move;
        if (move < 0) moves_early++;
        if (move > 0) moves_late++;
        if (move > move_largest) move_largest = move;
        if (-move > move_largest) move_largest = -move;
        fsync_frames++;
        plan_frame(fsync_frames - 1);
      end
  end

  // Sensor reset. The sensor must be out of reset from its first bit to its
  // last.
  initial begin
    wait (planned);
    delay_until(segment_base[0]);
    if (frames > 0 && sensor_reset_n !== 1'b1)
      fail($sformatf("sensor_reset_n is %b when the sensor starts", sensor_reset_n));
  end

  always @(sensor_reset_n)
    if (frames > 0 && planned && $realtime >= segment_base[0] && $realtime < end_ns && sensor_reset_n !== 1'b1 &&
        !(restart_mode && $realtime >= RESTART_NS && $realtime < resume_ns[0]) && !held_in_time())
      fail($sformatf("sensor_reset_n is %b while the sensor sends", sensor_reset_n));

  // Exposure control. The target applies its pending pair at each frame
  // start, and that pair goes into the frame's headers.
  logic        frame_start = 1'b0;
  logic [15:0] target_long, target_short;
  int          target_writes, target_errors;

`ifndef OPEN_LOOP
  i2c_target #(.MIN_PERIOD_NS(I2C_PERIOD_NS)) target (
    .scl (sensor_scl), .sda (sensor_sda),
    .frame_start (frame_start), .nack (refusing), .hold_sda (1'b0),
    .t_long (target_long), .t_short (target_short),
    .last_register (), .last_value (),
    .writes (target_writes), .errors (target_errors)
  );

  initial begin
    wait (planned);
    for (int f = 0; f < frames; f++) begin
      if (fsync_mode)
        wait (fsync_frames > f);
      if (frame_start_ns[f] < 0.0)
        continue;
      delay_until(frame_start_ns[f]);
      frame_start = 1'b1;
      #1;
      frame_start = 1'b0;
      applied_long[f] = target_long;
      applied_short[f] = target_short;
      for (int g = f + 1; g < frames; g++) begin
        applied_long[g] = target_long;
        applied_short[g] = target_short;
      end
      if ((target_long !== frame_tlong[f][15:0] || target_short !== frame_tshort[f][15:0]) &&
          !older_pair_allowed(f)) begin
        exposure_errors++;
        fail($sformatf("frame %0d starts with T %0d / %0d, the model predicts %0d / %0d", f,
                       target_long, target_short, frame_tlong[f], frame_tshort[f]));
      end
    end
  end
`else
  assign target_long = 16'd0;
  assign target_short = 16'd0;
  assign target_writes = 0;
  assign target_errors = 0;
`endif

  // After a restart the reset must reach the sensor before it stops and end
  // before it starts again. The sensor's registers return to their power-up
  // values, which the testbench takes as the vectors' first pair.
  initial begin
    wait (planned);
    if (restart_mode && outages > 0) begin
      // In four-state simulation the pin falls from unknown to 0 at power-up,
      // which would pass for the restart, so we wait until it is high first.
      wait (sensor_reset_n === 1'b1);
      @(negedge sensor_reset_n);
      reset_fall_ns = $realtime;
      if (reset_fall_ns < RESTART_NS || reset_fall_ns > RESTART_NS + 20.0)
        fail($sformatf("sensor_reset_n fell at %0.3f us, rst_n at %0.3f us", reset_fall_ns / 1000.0,
                       RESTART_NS / 1000.0));
`ifndef OPEN_LOOP
      if (!$test$plusargs("sensor_keeps_registers"))
        target.preset(frame_tlong[restart_frame][15:0], frame_tshort[restart_frame][15:0]);
`endif
      delay_until(resume_ns[0]);
      restart_writes = target_writes;
      if (sensor_reset_n !== 1'b1)
        fail($sformatf("sensor_reset_n is %b when the sensor starts again", sensor_reset_n));
    end
  end

  // Held sensor and refused writes
  // With +held_sensor=c the host holds sensor c in reset through SENSOR_CTRL
  // from slot HEIGHT + HELD_SLOT of frame 0 for 0.2 frames. The sensor stops
  // there and acknowledges no write while its reset is low. It resumes 2,000
  // clk_pix after the release, as at power-up, with its registers at their
  // power-up values, and starts frame 2 HELD_LEAD slots later, so frame 1 is
  // lost. With +refuse_sensor=c the target acknowledges no write from the
  // middle of frame 0 to slot VTOTAL - 2, after the start window of that
  // blanking has closed.
  //
  // The blanking after the first frame that follows the event may still
  // carry an older pair, so the two frame starts after the event may show
  // the pair of an earlier frame. Such a frame runs with the model's pair in
  // its headers, so that the run stays on the model's path, and every later
  // frame must start with the model's pair.
  localparam int  HELD_SLOT   = 9;
  localparam real HELD_FRAMES = 0.2;
  localparam int  HELD_LEAD   = 20;

  task automatic plan_held();
    if (outages != 1 || outage_frame[0] != 1 || frame_state[1] != LOST || frames < 7)
      fail("a held sensor needs vectors with frame 1 lost and at least seven frames");
    outage_frame[0] = 1;
    outage_slot[0] = 0;
    outage_stops[0] = 1'b1;
    outage_no_sync[0] = 1'b0;
    stop_ns[0] = slot_ns(0, HEIGHT + HELD_SLOT, 0);
    resume_ns[0] = stop_ns[0] + HELD_FRAMES * VTOTAL * LINE_NS + 2000.0 * PIX_NS;
    segment_base[1] = resume_ns[0] - real'((2 * VTOTAL + PRE_SLOTS - HELD_LEAD) * SLOT_WORDS) * word_ns;
  endtask

  // From slot HEIGHT + 6 of frame 0 the pin may be low until the sensor resumes
  function automatic bit held_in_time();
    return held_sensor && $realtime >= slot_ns(0, HEIGHT + 6, 0) && $realtime < resume_ns[0];
  endfunction

  always @(sensor_reset_n)
    if (held_sensor && planned && $realtime > segment_base[0]) begin
      if (sensor_reset_n === 1'b0 && held_fall_ns < 0.0)
        held_fall_ns = $realtime;
      else if (sensor_reset_n === 1'b1 && held_fall_ns >= 0.0 && held_rise_ns < 0.0) begin
        held_rise_ns = $realtime;
`ifndef OPEN_LOOP
        target.preset(frame_tlong[0][15:0], frame_tshort[0][15:0]);
`endif
      end
    end

  initial begin
    wait (planned);
    if (held_sensor) begin
      delay_until(resume_ns[0]);
      $display("ch%0d: sensor_reset_n low from slot %0.2f of frame 0 for %0.3f frames, the sensor resumes at %0.3f us",
               CHANNEL, (held_fall_ns - slot_ns(0, 0, 0)) / LINE_NS, (held_rise_ns - held_fall_ns) / (VTOTAL * LINE_NS),
               resume_ns[0] / 1000.0);
      if (held_fall_ns < slot_ns(0, HEIGHT + 6, 0) || held_fall_ns > stop_ns[0])
        fail($sformatf("sensor_reset_n fell at %0.3f us, not from slot %0d of frame 0 to the stop at %0.3f us",
                       held_fall_ns / 1000.0, HEIGHT + 6, stop_ns[0] / 1000.0));
      if (held_rise_ns < 0.0 || held_rise_ns - held_fall_ns < (HELD_FRAMES * VTOTAL - 1.0) * LINE_NS ||
          held_rise_ns - held_fall_ns > (HELD_FRAMES * VTOTAL + 1.0) * LINE_NS)
        fail($sformatf("sensor_reset_n held low from %0.3f us to %0.3f us, not for %0.1f frames",
                       held_fall_ns / 1000.0, held_rise_ns / 1000.0, HELD_FRAMES));
    end
  end

  initial begin
    wait (planned);
    if (refuse_sensor) begin
      delay_until(slot_ns(0, VTOTAL / 2, 0));
      refusing = 1'b1;
      delay_until(slot_ns(0, VTOTAL - 2, 0));
      refusing = 1'b0;
      $display("ch%0d: writes refused from slot %0d to slot %0d of frame 0, %0d of them started", CHANNEL,
               VTOTAL / 2, VTOTAL - 2, refused_starts);
      if (refused_starts == 0)
        fail("no write started while the target refused them");
    end
  end

  // START: SDA falls while SCL is high
  always @(negedge sensor_sda)
    if (refusing && sensor_scl !== 1'b0)
      refused_starts++;

  // A sensor in reset acknowledges no write
  always @(held_fall_ns or held_rise_ns)
    if (held_sensor)
      refusing = held_fall_ns >= 0.0 && held_rise_ns < 0.0;

  // The two frame starts after the event, frames 2 and 3 of a held sensor
  // and 1 and 2 otherwise
  function automatic bit older_pair_allowed(input int f);
    int first;
    first = held_sensor ? 2 : 1;
    if (!(held_sensor || refuse_sensor) || f < first || f > first + 1)
      return 1'b0;
    for (int g = 0; g < f; g++)
      if (target_long === frame_tlong[g][15:0] && target_short === frame_tshort[g][15:0]) begin
        $display("ch%0d: frame %0d starts with T %0d / %0d, the pair of frame %0d, and runs with the model's %0d / %0d",
                 CHANNEL, f, target_long, target_short, g, frame_tlong[f], frame_tshort[f]);
        for (int h = f; h < frames; h++) begin
          applied_long[h] = frame_tlong[f][15:0];
          applied_short[h] = frame_tshort[f][15:0];
        end
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Sensor words
  function automatic logic [9:0] sensor_xy(input bit e, input bit v, input bit h);
    return {1'b1, e, v, h, v ^ h, e ^ h, e ^ v, e ^ v ^ h, 2'b00};
  endfunction

  function automatic int clamp_frame(input int f);
    return f < 0 ? 0 : (f >= frames ? frames - 1 : f);
  endfunction

  // Bits that a bad half line pair flips in word 3 (XY) to 7 (H3) of a lane.
  // Each channel spoils its two half lines in two of these ways:
  //   XY protection bit on one lane   long of channel 0, short of channel 2
  //   H1 or H3 bit shown as 0 set     short of channel 0, short of channel 3
  //   H0 E against the start sync     long of channel 1
  //   H0 V against the start sync     long of channel 2
  //   one lane's H1 or H2 differs     short of channel 1, long of channel 3
  function automatic logic [9:0] pair_flip(input int lane, input bit exposure, input int offset);
    case ({2'(CHANNEL), exposure})
      3'b000:  return offset == 3 && lane == 0 ? 10'h004 : 10'h000;
      3'b001:  return offset == 5 ? 10'h200 : 10'h000;
      3'b010:  return offset == 4 ? 10'h080 : 10'h000;
      3'b011:  return offset == 6 && lane == 1 ? 10'h001 : 10'h000;
      3'b100:  return offset == 4 ? 10'h040 : 10'h000;
      3'b101:  return offset == 3 && lane == 2 ? 10'h010 : 10'h000;
      3'b110:  return offset == 5 && lane == 3 ? 10'h001 : 10'h000;
      default: return offset == 7 ? 10'h100 : 10'h000;
    endcase
  endfunction

  // Frame of a word: the last one that starts at or before it
  function automatic int word_frame(input longint word_index);
    int frame;
    frame = -1;
    while (frame + 1 < frames + 4 && frame_word(frame + 1) <= word_index)
      frame++;
    return frame;
  endfunction

  function automatic logic [9:0] lane_word(input int lane, input longint word_index, input int broken);
    longint from_start;
    int position, slot, frame, owner, line, offset, pixel;
    bit exposure, blank, first;
    logic [15:0] time_value;
    logic [9:0] flip;

    frame = word_frame(word_index);
    from_start = word_index - frame_word(frame);
    if (from_start >= longint'(VTOTAL) * SLOT_WORDS)
      return 10'h040;
    slot = int'(from_start / longint'(SLOT_WORDS));
    position = int'(from_start % longint'(SLOT_WORDS));
    exposure = position >= HALF_WORDS;
    offset = exposure ? position - HALF_WORDS : position;

    owner = frame;
    line = slot;
    if (exposure) begin
      line = slot - frame_k[clamp_frame(frame)];
      if (line < 0) begin
        line += VTOTAL;
        owner = frame - 1;
      end
    end
    blank = line >= HEIGHT || owner < 0 || owner >= frames;
    first = line == 0;
    time_value = exposure ? applied_short[clamp_frame(owner)] : applied_long[clamp_frame(owner)];

    // Lock outage: no sync sequence at all, or syncs whose XY fails its protection
    if (broken == 2 && (offset == 0 || offset == WIDTH / 4 + 8))
      return 10'h040;
    if (broken == 1 && offset == 3)
      return sensor_xy(exposure, blank, 1'b0) ^ 10'h004;
    if (broken == 1 && offset == WIDTH / 4 + 11)
      return sensor_xy(exposure, blank, 1'b1) ^ 10'h004;
    if (bad_syncs && offset == WIDTH / 4 + 11 && !exposure && slot >= BAD_FIRST && slot < BAD_FIRST + BAD_SYNCS &&
        frame >= 0 && frame < frames && frame_state[frame] != STOP)
      return sensor_xy(exposure, blank, 1'b1) ^ 10'h004;
    if (loss_syncs && offset == WIDTH / 4 + 11 && !exposure && outages > 0 && frame == outage_frame[0] &&
        slot > outage_slot[0] - BAD_SYNCS && slot <= outage_slot[0])
      return sensor_xy(exposure, blank, 1'b1) ^ 10'h004;

    if (lane == CHANNEL && frame == bad_start_frame && slot == bad_start_slot && !exposure) begin
      if (offset == 0 && CHANNEL % 2 == 1)
        return 10'h3fe;
      if (offset == 3 && CHANNEL % 2 == 0)
        return sensor_xy(1'b0, blank, 1'b0) ^ 10'h004;
    end

    flip = 10'h000;
    if (frame == bad_start_frame && slot == bad_pair_slot)
      flip = pair_flip(lane, exposure, offset);
    if (frame == bad_start_frame && offset == 3)
      for (int i = 0; i < bad_xy_count; i++)
        if (bad_xy_slot[i] == slot && bad_xy_short[i] == exposure && bad_xy_lane[i] == lane)
          flip ^= bad_xy_mask[i];

    if (offset == 0 || offset == WIDTH / 4 + 8)
      return 10'h3ff;
    if (offset == 1 || offset == 2 || offset == WIDTH / 4 + 9 || offset == WIDTH / 4 + 10)
      return 10'h000;
    if (offset == 3)
      return sensor_xy(exposure, blank, 1'b0) ^ flip;
    if (offset == WIDTH / 4 + 11)
      return sensor_xy(exposure, blank, 1'b1);
    if (offset == 4)
      return {1'b0, first, exposure, blank, 6'(line >> 5)} ^ flip;
    if (offset == 5)
      return {5'b00000, 5'(line)} ^ flip;
    if (offset == 6)
      return {2'b00, time_value[15:8]} ^ flip;
    if (offset == 7)
      return {2'b00, time_value[7:0]} ^ flip;
    if (offset < WIDTH / 4 + 8 && !blank) begin
      pixel = 4 * (offset - 8) + lane;
      return raw[((owner * 2 + int'(exposure)) * HEIGHT + line) * WIDTH + pixel][9:0];
    end
    return 10'h040;
  endfunction

  // Sensor lanes. Each lane only wakes where its level changes.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
    logic level = 1'b0;

    assign sensor_data[lane] = level;

    initial begin
      real skew_ns, t, word_start;
      longint bit_index, word_index;
      logic [9:0] word;
      int segment, broken;
      logic value;

      wait (loaded);
      skew_ns = (real'(SKEW_BITS[8*lane +: 8]) + real'(SKEW_FRACTION[8*lane +: 8]) / 256.0) * bit_ns;
      segment = 0;
      bit_index = 0;
      word_index = -1;
      word = 10'h040;
      forever begin
        t = segment_base[segment] + skew_ns + real'(bit_index) * bit_ns;
        if (segment < sensor_outages && t >= stop_ns[segment]) begin
          segment++;
          if (outage_stops[segment-1]) begin
            delay_until(stop_ns[segment-1]);
            level = 1'b0;
            bit_index = longint'($ceil((resume_ns[segment-1] - segment_base[segment] - skew_ns) / bit_ns));
          end
          continue;
        end
        if (bit_index / 10 != word_index) begin
          word_index = bit_index / 10;
          word_start = segment_base[segment] + skew_ns + real'(word_index) * word_ns;
          broken = 0;
          if (segment > 0 && !outage_stops[segment-1] && word_start < resume_ns[segment-1])
            broken = outage_no_sync[segment-1] ? 2 : 1;
          word = lane_word(lane, word_index, broken);
        end
        value = word[9 - int'(bit_index % 10)];
        if (value !== level) begin
          delay_until(t);
          level = value;
        end
        bit_index++;
      end
    end
  end

  // Forwarded clock, rising edge in the centre of even bits
  initial begin
    real t;
    longint bit_index;
    int segment;

    sensor_clk = 1'b0;
    wait (loaded);
    segment = 0;
    bit_index = 0;
    forever begin
      t = segment_base[segment] + (real'(bit_index) + 0.5) * bit_ns;
      if (segment < sensor_outages && t >= stop_ns[segment]) begin
        segment++;
        if (outage_stops[segment-1]) begin
          delay_until(stop_ns[segment-1]);
          sensor_clk = 1'b0;
          bit_index = longint'($ceil((resume_ns[segment-1] - segment_base[segment]) / bit_ns - 0.5));
        end
        continue;
      end
      delay_until(t);
      sensor_clk = bit_index % 2 == 0;
      bit_index++;
    end
  end

  // Output sampling, a quarter period after each clock edge
  logic [47:0] samples;
  real         sample_edge_ns[4];
  int          sample_count;
  bit          aligned;
  int          position;
  int          line_words;
  int          lines_parsed;
  bit          line_v, line_b, line_cut;
  logic [11:0] header[4];
  logic [11:0] pixels[WIDTH];
  real         pixel_ns;
  bit          steady;
  bit          have_previous;
  int          rejoin_allowance;
  int          rejoin_steps;
  int          previous_line;
  logic [11:0] previous_count;
  int          previous_words;

  // Lengths of the vertical-blanking lines of a frame-sync run, held until
  // line 0 shows which frame start they absorb
  int          blank_run;
  int          blank_run_line [VTOTAL];
  int          blank_run_words[VTOTAL];

  // From power-up, a board reset or a channel cut to the first live line 0
  // every line must carry B = 1 in both syncs and the header
  bit await_live_zero = 1'b1;
  int reset_lines = 0;
  int power_up_lines = -1;
  int restart_reset_lines = -1;

  function automatic logic [11:0] output_xy(input bit v, input bit h, input bit b);
    return {1'b1, v, h, b, v ^ h, b ^ h, b ^ v, b ^ v ^ h, 4'b0000};
  endfunction

  function automatic logic [11:0] assemble(input logic [11:0] four);
    logic [11:0] word;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 4; j++)
        word[4*i+3-j] = four[3*(3-j)+i];
    return word;
  endfunction

  initial begin
    aligned = 1'b0;
    sample_count = 0;
    samples = '0;
    position = -1;
    lines_parsed = 0;
    steady = 1'b0;
    have_previous = 1'b0;
    rejoin_allowance = 2;
    blank_run = 0;
  end

  always @(tx_clk) begin
    real edge_ns;
    edge_ns = $realtime;
    #(TX_NS / 4.0);
    if (!muted)
      take_sample(tx_data, edge_ns);
  end

  // The output is not checked while rst_n is low. The checker looks for the
  // word boundary again from the release, before the design can start a
  // line, so that it sees the first line after the reset.
  initial begin
    wait (planned);
    if (restart_mode) begin
      delay_until(RESTART_NS);
      muted = 1'b1;
      await_live_zero = 1'b1;
      restart_reset_lines = reset_lines;
      aligned = 1'b0;
      position = -1;
      steady = 1'b0;
      have_previous = 1'b0;
      delay_until(tb_top.restart_release_ns);
      muted = 1'b0;
    end
  end

  task automatic take_sample(input logic [2:0] sample, input real edge_ns);
    logic [11:0] xy;

    samples = {samples[44:0], sample};
    sample_edge_ns[0] = sample_edge_ns[1];
    sample_edge_ns[1] = sample_edge_ns[2];
    sample_edge_ns[2] = sample_edge_ns[3];
    sample_edge_ns[3] = edge_ns;
    sample_count++;

    if (!aligned) begin
      xy = assemble(samples[11:0]);
      if (assemble(samples[47:36]) === 12'hfff && assemble(samples[35:24]) === 12'h000 &&
          assemble(samples[23:12]) === 12'h000 && xy === output_xy(xy[10], 1'b0, xy[8])) begin
        aligned = 1'b1;
        sample_count = 0;
        position = 4;
        line_words = 4;
        line_v = xy[10];
        line_b = xy[8];
        $display("[%0t] ch%0d: output word boundary found", $time, CHANNEL);
      end
      return;
    end

    if (sample_count == 4) begin
      sample_count = 0;
      parse_word(assemble(samples[11:0]), sample_edge_ns[0]);
    end
  endtask

  task automatic lose_alignment(input string message);
    fail(message);
    aligned = 1'b0;
    position = -1;
    steady = 1'b0;
    have_previous = 1'b0;
  endtask

  task automatic parse_word(input logic [11:0] word, input real start_ns);
    line_words++;

    if (position == 3 && flip_xy && CHANNEL == 0 && lines_parsed == 10)
      word = word ^ 12'h010;
    if (position == 7 && flip_h3 && CHANNEL == 0 && lines_parsed == 12)
      word = word ^ 12'h001;
    if (position == -1 && flip_idle && CHANNEL == 0 && lines_parsed == 14 && line_words == WIDTH + 14)
      word = word ^ 12'h001;

    if (position < 0) begin
      if (word === 12'hfff) begin
        previous_words = line_words - 1;
        line_words = 1;
        position = 1;
      end else if (word !== 12'h040)
        fail($sformatf("idle word %03x after line %0d", word, previous_line));
      return;
    end

    case (position)
      1, 2: if (word !== 12'h000) begin
        lose_alignment($sformatf("start sync word %0d is %03x", position, word));
        return;
      end
      3: begin
        line_v = word[10];
        line_b = word[8];
        if (word !== output_xy(line_v, 1'b0, line_b)) begin
          lose_alignment($sformatf("start XY %03x fails its protection", word));
          return;
        end
      end
      4, 5, 6, 7: header[position-4] = word;
      WIDTH + 8: if (word !== 12'hfff) begin
        lose_alignment($sformatf("end sync word 0 is %03x", word));
        return;
      end
      WIDTH + 9, WIDTH + 10: if (word !== 12'h000) begin
        lose_alignment($sformatf("end sync word %0d is %03x", position - WIDTH - 8, word));
        return;
      end
      WIDTH + 11: begin
        line_cut = !line_b && word === output_xy(line_v, 1'b1, 1'b1);
        if (word !== output_xy(line_v, 1'b1, line_b) && !line_cut)
          fail($sformatf("end XY %03x does not match start XY of V %0d B %0d", word, line_v, line_b));
        lines_parsed++;
        finish_line();
        position = -1;
        return;
      end
      default: begin
        if (position == 8)
          pixel_ns = start_ns;
        pixels[position-8] = word;
      end
    endcase
    position++;
  endtask

  // Sensor frame of an output line: the latest one within half a frame. A
  // sensor on frame sync has no timeline before the first pulse.
  function automatic int sensor_frame(input int line, input real at_ns);
    int frame;
    frame = -1;
    for (int f = 0; f < frames && planned; f++)
      if (line_ns[f*HEIGHT+line] >= 0.0 && at_ns > line_ns[f*HEIGHT+line] &&
          at_ns - line_ns[f*HEIGHT+line] < 0.5 * VTOTAL * LINE_NS)
        frame = f;
    return frame;
  endfunction

  function automatic string word_count(input int words);
    if (words == 1)
      return "1 word";
    return $sformatf("%0d words", words);
  endfunction

  function automatic string move_text(input int move);
    string way;
    way = "late";
    if (move < 0) way = "early";
    return $sformatf("%s %s", word_count(move < 0 ? -move : move), way);
  endfunction

  // A frame start that moved by m words must show in exactly one of the
  // blanking lines ahead of line 0, which is 2m words longer than HTOTAL.
  // Like every other line it may be a word longer or shorter, because line
  // events cross into clk_pix and drift, so with a move of one word the line
  // may also come out within a word of HTOTAL.
  task automatic check_blank_run(input int frame);
    int move, odd, fits, shown;
    bit normal, absorbs;
    move = frame >= 0 ? move_words[frame] : 0;
    if (frame == 1 && CHANNEL == 0)
      move += wrong_move;
    odd = 0;
    fits = 0;
    shown = -1;
    for (int i = 0; i < blank_run; i++) begin
      normal = blank_run_words[i] >= HTOTAL - 1 && blank_run_words[i] <= HTOTAL + 1;
      absorbs = move != 0 && blank_run_words[i] >= HTOTAL + 2 * move - 1 &&
                blank_run_words[i] <= HTOTAL + 2 * move + 1;
      if (absorbs && (shown < 0 || !normal))
        shown = i;
      fits += int'(absorbs);
      odd += int'(!normal);
      if (!normal && !absorbs && move == 0)
        fail($sformatf("line %0d is %0d words long", blank_run_line[i], blank_run_words[i]));
      else if (!normal && !absorbs)
        fail($sformatf("line %0d is %0d words long, and frame %0d starts %s", blank_run_line[i],
                       blank_run_words[i], frame, move_text(move)));
    end
    if (move != 0 && (odd > 1 || fits == 0))
      fail($sformatf("frame %0d starts %s, and %0d blanking lines ahead of its line 0 are off HTOTAL, %0d of them by %0d",
                     frame, move_text(move), odd, fits, 2 * move));
    else if (move != 0) begin
      moved_lines++;
      $display("ch%0d: frame %0d starts %s, and output line %0d ahead of its line 0 is %0d words long",
               CHANNEL, frame, move_text(move), blank_run_line[shown], blank_run_words[shown]);
    end
    blank_run = 0;
  endtask

  int cut_exact[MAX_FRAMES];
  int cut_blank[MAX_FRAMES];

  initial begin
    foreach (cut_exact[i]) cut_exact[i] = 0;
    foreach (cut_blank[i]) cut_blank[i] = 0;
  end

  task automatic finish_line();
    int line, frame, index, mismatches;
    logic [11:0] count;
    bit flag_f, flag_v, flag_b, checked_blank;
    real latency, outage_end;

    line = int'(header[1][10:0]);
    flag_f = header[0][8];
    flag_v = header[0][7];
    flag_b = header[0][6];
    count = header[2];
    if (trace)
      $display("[%0t] ch%0d line %0d F %0d V %0d B %0d count %0d, previous %0d words, led %b", $time,
               CHANNEL, line, flag_f, flag_v, flag_b, count, previous_words, live_led);

    // Header fields
    if (header[0][11] !== 1'b0 || header[0][5:0] !== 6'd0 || header[1][11] !== 1'b0)
      fail($sformatf("header H0 %03x H1 %03x has reserved bits set", header[0], header[1]));
    if (header[0][10:9] !== 2'(CHANNEL))
      fail($sformatf("header carries channel %0d", header[0][10:9]));
    if (header[3] !== (header[0] ^ header[1] ^ header[2]))
      fail($sformatf("line %0d H3 %03x is not H0 ^ H1 ^ H2", line, header[3]));
    if (flag_v !== line_v || flag_b !== line_b)
      fail($sformatf("line %0d header V %0d B %0d differ from XY", line, flag_v, flag_b));
    if (line >= VTOTAL)
      fail($sformatf("line index %0d", line));
    if (flag_f !== (line == 0) || (flag_v !== (line >= HEIGHT) && !(flag_b && flag_v)))
      fail($sformatf("line %0d has F %0d V %0d B %0d", line, flag_f, flag_v, flag_b));

    if (await_live_zero && line == 0 && !flag_b && !line_cut) begin
      await_live_zero = 1'b0;
      if (power_up_lines < 0)
        power_up_lines = reset_lines;
    end else if (await_live_zero) begin
      reset_lines++;
      if (!flag_b)
        fail($sformatf("line %0d has B = 0 in its start sync and header%s before the first live line 0 after a reset or loss",
                       line, line_cut ? "" : " and end sync"));
    end

    // A line cut after its header left has B = 1 in its end sync alone, and
    // its pixels are not valid
    if (line_cut) begin
      cut_lines++;
      flag_b = 1'b1;
    end

    // Sequence, frame count and line length. While the output rejoins its
    // sensor, the frame that was running may be cut short or stretched with
    // vertical-blanking lines, and the line at the loss and the one at the
    // rejoin may have any length that holds a line. A frame never holds two
    // line 0s, and a line that is neither blank nor vertical blanking always
    // follows its predecessor.
    if (have_previous) begin
      if (line == 0) begin
        if (previous_line < HEIGHT)
          fail($sformatf("line 0 follows active line %0d", previous_line));
      end else if (line != previous_line + 1) begin
        if ((steady && !flag_b) || !(flag_v || flag_b) || (line < previous_line && !flag_v))
          fail($sformatf("line %0d follows line %0d", line, previous_line));
        else
          rejoin_steps++;
      end
      if (count !== (line == 0 ? previous_count + 12'd1 : previous_count))
        fail($sformatf("line %0d frame count %0d after %0d", line, count, previous_count));
      if (fsync_mode && steady && !flag_b && previous_line >= HEIGHT && blank_run < VTOTAL) begin
        blank_run_line[blank_run] = previous_line;
        blank_run_words[blank_run] = previous_words;
        blank_run++;
      end else if (previous_words < HTOTAL - 1 || previous_words > HTOTAL + 1) begin
        if (steady && !flag_b)
          fail($sformatf("line %0d is %0d words long", previous_line, previous_words));
        else if (rejoin_allowance == 0 || previous_words < WIDTH + 12 || previous_words > 2 * HTOTAL + 1)
          fail($sformatf("line %0d is %0d words long while rejoining", previous_line, previous_words));
        rejoin_allowance--;
      end
    end
    if (blank_run > 0 && (!flag_v || flag_b))
      check_blank_run(line == 0 && !flag_b ? sensor_frame(0, pixel_ns) : -1);
    have_previous = 1'b1;
    if (flag_b) begin
      if (steady)
        rejoin_allowance = 2;
      steady = 1'b0;
    end else if (line == 0)
      steady = 1'b1;
    previous_line = line;
    previous_count = count;

    // Outage bookkeeping
    for (int s = 0; s < outages; s++) begin
      outage_end = resume_ns[s] < end_ns ? resume_ns[s] : end_ns;
      if (pixel_ns > stop_ns[s] + 8.0 * LINE_NS && pixel_ns < outage_end) begin
        outage_lines[s]++;
        if (flag_b && !flag_v)
          outage_blank[s]++;
        if (live_led !== 1'b0) begin
          led_errors++;
          if (led_errors == 1)
            fail("status_led shows the channel live during the outage");
        end
      end
    end

    if (flag_v)
      return;

    // Blank lines carry zero pixels
    if (flag_b && !line_cut) begin
      blank_lines++;
      checked_blank = 1'b1;
      for (int p = 0; p < WIDTH; p++)
        if (pixels[p] !== 12'h000 && checked_blank) begin
          fail($sformatf("blank line %0d has pixel %0d = %03x", line, p, pixels[p]));
          checked_blank = 1'b0;
        end
    end

    // Blank lines between a sensor's restart and the first live line belong
    // to the rejoin, not to a sensor frame
    for (int s = 0; s < outages; s++)
      if (flag_b && pixel_ns > resume_ns[s] && relock_ns[s] < 0.0)
        return;

    frame = sensor_frame(line, pixel_ns);
    if (frame < 0) begin
      if (!flag_b)
        fail($sformatf("live output line %0d at %0.3f us has no sensor line", line, pixel_ns / 1000.0));
      return;
    end

    if (skip_line && CHANNEL == 0 && frame == 0 && line == 3)
      return;

    index = frame * HEIGHT + line;
    if (trace)
      $display("[%0t] ch%0d line %0d belongs to frame %0d, %0.1f us after its sensor line", $time, CHANNEL,
               line, frame, (pixel_ns - line_ns[index]) / 1000.0);
    lines_seen[index]++;
    if (lines_seen[index] > 1)
      fail($sformatf("frame %0d line %0d sent twice", frame, line));

    if (frame_state[frame] == LOST)
      return;

    // The quad rows of a broken start sync or a bad pair
    if (frame_state[frame] == BROKEN && in_hole(line)) begin
      if (flag_b)
        hole_blank++;
      else if (xy_active > 0)
        fail($sformatf("frame %0d line %0d is not flagged blank, and a half line of its quad row had a bad XY",
                       frame, line));
      else if (bad_pair_slot >= 0)
        fail($sformatf("frame %0d line %0d is not flagged blank, and both half lines of slot %0d were bad",
                       frame, line, bad_pair_slot));
      else
        fail($sformatf("frame %0d line %0d is not flagged blank, and the long half line of slot %0d had a broken start sync",
                       frame, line, bad_start_slot));
      return;
    end

    // Every line from the one merged when the channel was cut
    if (line >= blank_from[frame]) begin
      if (!flag_b && frame == dropped_frame)
        fail($sformatf("frame %0d line %0d is not flagged blank, and the receiver had to drop lock at its start",
                       frame, line));
      else if (!flag_b)
        fail($sformatf("frame %0d line %0d is not flagged blank, and the channel was cut in line %0d",
                       frame, line, blank_from[frame]));
      await_live_zero = 1'b1;
    end

    // A frame cut by a fault may blank any line from the fault on, but a
    // line that comes out unflagged must match the model
    if (flag_b) begin
      if (line < live_before[frame])
        fail($sformatf("frame %0d line %0d is blank", frame, line));
      else
        cut_blank[frame]++;
      return;
    end

    if (live_led !== 1'b1 && frame_state[frame] == LIVE) begin
      led_errors++;
      if (led_errors == 1)
        fail($sformatf("status_led is %b on frame %0d line %0d", live_led, frame, line));
    end

    if (line == 0)
      output_start_ns[frame] = pixel_ns;

    // The rejoin after a dropped frame absorbs the move of the next one
    if (line == 0 && dropped_frame >= 0 && frame == dropped_frame + 1 && fsync_mode && move_words[frame] != 0) begin
      rejoin_moves++;
      $display("ch%0d: frame %0d starts %s, and its line 0 is the first live line after the dropped frame",
               CHANNEL, frame, move_text(move_words[frame]));
    end

    // Pixels
    lines_compared++;
    mismatches = 0;
    for (int p = 0; p < WIDTH; p++)
      if (pixels[p] !== expected[index*WIDTH+p][11:0]) begin
        mismatches++;
        pixel_mismatches++;
        if (pixel_mismatches <= PRINT_LIMIT)
          $display("[%0t] ch%0d mismatch: frame %0d line %0d pixel %0d expected %03x got %03x",
                   $time, CHANNEL, frame, line, p, expected[index*WIDTH+p][11:0], pixels[p]);
      end
    if (mismatches > 0)
      fail($sformatf("frame %0d line %0d is not flagged blank and %0d pixels differ from the model",
                     frame, line, mismatches));
    else if (frame_state[frame] != LIVE)
      cut_exact[frame]++;

    // Latency
    latency = (pixel_ns - line_ns[index]) / PIX_NS;
    latency_count++;
    latency_sum += latency;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency > max_latency_clocks)
      fail($sformatf("frame %0d line %0d latency %0.1f clk_pix above %0.0f",
                     frame, line, latency, max_latency_clocks));

    // Relock
    for (int s = 0; s < outages; s++)
      if (pixel_ns > resume_ns[s] && relock_ns[s] < 0.0) begin
        relock_ns[s] = pixel_ns - resume_ns[s];
        relock_line[s] = line;
        // A frame start that moved right after a relock is absorbed by the rejoin
        if (fsync_mode && move_words[frame] != 0) begin
          rejoin_moves++;
          $display("ch%0d: frame %0d starts %s, and its line 0 is the first live line after the relock",
                   CHANNEL, frame, move_text(move_words[frame]));
        end
      end
  endtask

  function automatic int outage_line(input int f);
    for (int s = 0; s < outages; s++)
      if (outage_frame[s] == f)
        return outage_slot[s];
    return -1;
  endfunction

  // Final checks, called once by the top level
  task automatic report();
    int missing, lost_moves;
    real frame_ns;

    reporting = 1'b1;
    missing = 0;
    for (int f = 0; f < frames; f++)
      for (int n = 0; n < live_before[f]; n++)
        if (lines_seen[f*HEIGHT+n] == 0) begin
          missing++;
          if (missing <= PRINT_LIMIT)
            fail($sformatf("frame %0d line %0d never came out", f, n));
        end
    if (missing > PRINT_LIMIT)
      fail($sformatf("%0d live lines never came out", missing));

    frame_ns = VTOTAL * LINE_NS;
    for (int s = 0; s < outages; s++) begin
      real counted_ns;
      // The output is not sampled while rst_n is low, and a line is lost on
      // each side while the checker drops the line in progress and finds the
      // word boundary again
      counted_ns = resume_ns[s] - stop_ns[s];
      if (restart_mode && s == 0) counted_ns -= tb_top.restart_release_ns - RESTART_NS + 2.0 * LINE_NS;
      $display("ch%0d: %0d lines sent during the outage, %0d of them active and blank", CHANNEL,
               outage_lines[s], outage_blank[s]);
      if (outage_lines[s] < int'(counted_ns / LINE_NS) - 10 && resume_ns[s] < end_ns)
        fail($sformatf("output sent %0d lines during the outage", outage_lines[s]));
      if (outage_blank[s] == 0)
        fail("no blank line during the outage");
      if (resume_ns[s] < end_ns) begin
        if (relock_ns[s] < 0.0)
          fail("no live line after the sensor resumed");
        else begin
          $display("ch%0d: live again %0.1f us (%0.2f frames) after the sensor resumed, at line %0d",
                   CHANNEL, relock_ns[s] / 1000.0, relock_ns[s] / frame_ns, relock_line[s]);
          if (relock_ns[s] > max_relock_frames * frame_ns)
            fail($sformatf("relock took %0.2f frames", relock_ns[s] / frame_ns));
          if (relock_line[s] != 0)
            fail($sformatf("first live line after relock is line %0d", relock_line[s]));
        end
      end
    end

    for (int f = 0; f < frames; f++)
      if ((frame_state[f] == STOP || frame_state[f] == UNLOCK) && f != dropped_frame)
        $display("ch%0d: frame %0d cut at line %0d, %0d lines bit-exact, %0d blank, %0d must be live",
                 CHANNEL, f, outage_line(f), cut_exact[f], cut_blank[f],
                 live_before[f] > 0 ? live_before[f] : 0);

    if (bad_start_slot >= 0)
      $display("ch%0d: start sync of slot %0d broken in frame %0d, %0d lines of its quad row blank", CHANNEL,
               bad_start_slot, bad_start_frame, hole_blank);
    if (bad_pair_slot >= 0)
      $display("ch%0d: both half lines of slot %0d bad in frame %0d, %0d of lines %0d, %0d, %0d and %0d blank",
               CHANNEL, bad_pair_slot, bad_start_frame, hole_blank, hole_first, hole_first + 1, hole_second,
               hole_second + 1);
    if (bad_xy_count > 0)
      $display("ch%0d: %0d bad XY words in frame %0d, %0d of them in active half lines, %0d lines of their quad rows blank",
               CHANNEL, bad_xy_count, bad_start_frame, xy_active, hole_blank);
    if (dropped_frame >= 0)
      $display("ch%0d: frame %0d dropped, %0d lines blank", CHANNEL, dropped_frame, cut_blank[dropped_frame]);
    if (dropped_frame >= 0 && move_words[dropped_frame] == 0)
      fail($sformatf("frame %0d did not move, and the receiver was to drop lock at its start", dropped_frame));
    for (int f = 0; f < frames; f++)
      if (blank_from[f] < HEIGHT && lines_seen[f*HEIGHT+blank_from[f]] == 0)
        fail($sformatf("frame %0d line %0d never came out after the %s", f, blank_from[f],
                       f == dropped_frame ? "receiver dropped lock" : "channel was cut"));
    $display("ch%0d: %0d lines before a live line 0 after a reset or loss, %0d lines cut after their header",
             CHANNEL, reset_lines, cut_lines);
    if (power_up_lines <= 0)
      fail("no line checked for B = 1 between power-up and the first live line 0");
    if (restart_mode && reset_lines == restart_reset_lines)
      fail("no line checked for B = 1 between the board reset and the first live line 0");

    if (!open_loop) begin
      $display("ch%0d: I2C target took %0d writes, %0d errors, %0d frames started with another pair",
               CHANNEL, target_writes, target_errors, exposure_errors);
      if (target_errors > 0)
        fail($sformatf("I2C target counted %0d errors", target_errors));
      if (restart_mode) begin
        $display("ch%0d: sensor reset at %0.3f us, %0d I2C writes after the restart", CHANNEL,
                 reset_fall_ns / 1000.0, target_writes - restart_writes);
        if (target_writes - restart_writes < 2)
          fail("no exposure pair written after the restart");
      end
    end

    // Every moved frame start must have been checked at the output, and a
    // jitter run must move them both ways
    if (fsync_mode) begin
      $display("ch%0d: %0d frame starts moved, %0d early and %0d late, the largest by %s", CHANNEL,
               moves_early + moves_late, moves_early, moves_late, word_count(move_largest));
      lost_moves = dropped_frame >= 0 && move_words[dropped_frame] != 0 ? 1 : 0;
      if (moved_lines + rejoin_moves + lost_moves != moves_early + moves_late)
        fail($sformatf("%0d of %0d moved frame starts checked at the output", moved_lines + rejoin_moves + lost_moves,
                       moves_early + moves_late));
      if (fsync_jitter && (moves_early < 2 || moves_late < 2))
        fail($sformatf("the sampling jitter moved %0d frame starts early and %0d late, fewer than two each way",
                       moves_early, moves_late));
    end

    if (rejoin_steps > 0)
      $display("ch%0d: %0d line index jumps while rejoining the sensor", CHANNEL, rejoin_steps);
    if (pixel_mismatches > 0)
      $display("ch%0d: %0d pixel mismatches", CHANNEL, pixel_mismatches);
    if (latency_count > 0)
      $display("ch%0d: %0d lines compared, %0d blank, latency %0.1f / %0.1f / %0.1f clk_pix (min / mean / max), %0d errors",
               CHANNEL, lines_compared, blank_lines, latency_min, latency_sum / latency_count,
               latency_max, errors);
    else
      $display("ch%0d: %0d lines compared, %0d blank, %0d errors", CHANNEL, lines_compared,
               blank_lines, errors);
  endtask

endmodule
