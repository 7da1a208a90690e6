`timescale 1ns / 1fs

// align_merge loss and relock, with the sensor back at a chosen phase of the free-running scheduler
module tb_am_relock;
  parameter int WIDTH  = 256;
  parameter int HEIGHT = 96;
  parameter int HTOTAL = 400;
  parameter int VTOTAL = 120;

  localparam int WORDS        = WIDTH / 4;
  localparam int HALF_CYCLES  = HTOTAL * 5 / 8;
  localparam int HEADER_CYCLE = 23;
  localparam int READ_DELAY   = HTOTAL / 2 + WIDTH / 2 + 132;
  localparam int MIN_LINE     = WIDTH + 32;
  localparam int STOP_SLOT    = HEIGHT / 2 + 5;
  localparam int RESTART_SLOT = HEIGHT + 4;

  // Settings
  int    target_line;
  int    phase;
  int    k;
  string inject;
  real   loss_lines;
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
    #(1.7);
    forever #(word_period / 2.0) clk_word = ~clk_word;
  end

  initial begin
    wait (clocks_on);
    #(3.1);
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  // Device under test
  logic        rst_word = 1'b1;
  logic        ev_valid = 1'b0, ev_exposure = 1'b0, ev_blank = 1'b0, ev_frame = 1'b0;
  logic [10:0] ev_line = '0;
  logic [15:0] ev_time = 16'h0f00;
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

  // Resets in clk_pix, as the clock monitor drives them
  bit sys_request  = 1'b1;
  bit chan_request = 1'b1;
  bit lock_request = 1'b0;

  always @(posedge clk_pix) begin
    rst_sys_pix <= sys_request;
    rst_chan    <= chan_request;
    lock_pix    <= lock_request;
  end

  // Sensor, with the half lines of the running frame that went out whole
  realtime header_time [VTOTAL];
  bit      sent_whole [2][VTOTAL];
  bit      restarted      = 1'b0;
  realtime restart_header = -1.0;

  task automatic half_line(input bit exposure, input int line, input bit blank, input int cycles);
    int word;
    word = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_word);
      ev_valid = 1'b0;
      w_valid  = 1'b0;
      w_last   = 1'b0;
      if (cycle == HEADER_CYCLE) begin
        ev_valid    = 1'b1;
        ev_exposure = exposure;
        ev_blank    = blank;
        ev_frame    = line == 0;
        ev_line     = 11'(line);
        if (!exposure) header_time[line] = $realtime;
        if (!exposure && line == 0 && restarted && restart_header < 0.0) restart_header = $realtime;
        if (!exposure && line == 0) foreach (sent_whole[e, n]) sent_whole[e][n] = 1'b0;
        sent_whole[exposure][line] = 1'b0;
      end
      if (!blank && word < WORDS && cycle == (5 * (9 + word)) / 2 + 3) begin
        w_valid = 1'b1;
        w_data  = {4{10'(word * 7 + line)}};
        w_last  = word == WORDS - 1;
        if (w_last) sent_whole[exposure][line] = 1'b1;
        word++;
      end
    end
  endtask

  task automatic send_slot(input int slot);
    int short_line;
    short_line = (slot - k + VTOTAL) % VTOTAL;
    half_line(1'b0, slot, slot >= HEIGHT, HALF_CYCLES);
    half_line(1'b1, short_line, short_line >= HEIGHT, HALF_CYCLES);
  endtask

  // Line checks in clk_pix
  longint  cycle = 0;
  bit      have_previous = 1'b0;
  int      previous_line;
  longint  previous_cycle;
  realtime previous_time;
  bit      rejoining = 1'b1;
  int      odd_lines = 0;
  int      jumps = 0;
  int      rejoins = 0;
  realtime delay = -1.0;
  realtime stop_time = -1.0;
  longint  stop_cycle = -1;
  realtime restart_time = -1.0;
  realtime live_time = -1.0;
  int      live_lines = 0;
  int      window_lines = 0;
  bit      checking = 1'b1;
  bit      phase_taken = 1'b0;
  int      seen_line = -1;
  real     seen_phase = 0.0;
  string   trail = "";
  int      trail_count = 0;

  // Lines started between the stop and the restart
  longint  loss_cycle = -1;
  bit      open_valid = 1'b0;
  int      open_line;
  longint  open_cycle;
  bit      open_read;
  bit      open_cut;
  bit      open_merged;
  bit      open_stood;
  int      open_pixels;
  int      open_right;
  logic [15:0] miss_last = '0;
  bit      planted = 1'b0;
  int      stood_in = 0;
  string   stop_trail = "";

  always @(posedge clk_pix) begin
    cycle++;

    // The loss as the read side sees it
    if (stop_time >= 0.0 && loss_cycle < 0 && (rst_chan || !lock_pix)) loss_cycle = cycle;

    // Raw words of a line merged after the stop, as the sensor sent them.
    // Pixels that enter the merge after the cut come out as zeros.
    if (open_valid && open_merged && m_valid) begin
      logic [9:0] want;
      want = 10'((open_pixels / 4) * 7 + open_line);
      if (inject == "word" && open_stood && !planted && open_pixels == 8) begin
        want    = want + 10'd1;
        planted = 1'b1;
      end
      if (m_zl == want && m_zs == want)
        open_right++;
      else if (loss_cycle < 0 || m_zl != '0 || m_zs != '0 || m_x != '0)
        fail($sformatf("line %0d pixel %0d: zl %03x zs %03x, expected %03x", open_line, open_pixels,
                       m_zl, m_zs, want));
      open_pixels++;
    end
    if (open_valid && lt_cut) open_cut = 1'b1;

    if (!rst_sys_pix && lt_start && checking) begin
      int      line;
      bit      blank;
      longint  length;
      bit      forward;
      realtime from_event;

      line  = int'(lt_line);
      blank = lt_blank;
      from_event = $realtime - header_time[(line + 4) % VTOTAL];

      // The line before, if it started after the stop. lt_cut must be set
      // when the loss came while it was read, and only then. A loss in the
      // last two clocks before this start meets the next line start in the
      // read side, so either outcome is allowed there.
      if (open_valid) begin
        bit during, cut;
        during = loss_cycle >= open_cycle && loss_cycle < cycle;
        cut    = open_cut;
        if (inject == "cut" && open_stood && open_read && during && !planted) begin
          cut     = 1'b0;
          planted = 1'b1;
        end
        if (open_read && during && loss_cycle <= cycle - 3 && !cut)
          fail($sformatf("line %0d was read when the loss came and lt_cut is low", open_line));
        if (cut && !open_read)
          fail($sformatf("lt_cut on line %0d, which was not read", open_line));
        else if (cut && !during)
          fail($sformatf("lt_cut on line %0d, which the loss did not interrupt", open_line));
        if (open_merged && !cut && open_right != WIDTH)
          fail($sformatf("line %0d has %0d of %0d pixels right", open_line, open_right, WIDTH));
        if (open_cycle <= loss_cycle || loss_cycle < 0) begin
          string outcome;
          outcome = open_read ? "merged" : "blank";
          if (cut) outcome = {outcome, " and cut"};
          if (stop_trail != "") stop_trail = {stop_trail, ", "};
          stop_trail = {stop_trail, $sformatf("%0d ", open_line), outcome};
        end
        open_valid = 1'b0;
      end
      if (stop_time >= 0.0 && restart_time < 0.0) begin
        open_valid  = 1'b1;
        open_line   = line;
        open_cycle  = cycle;
        open_read   = !lt_blank && lt_active;
        open_cut    = 1'b0;
        open_merged = 1'b0;
        open_stood  = from_event > delay + HTOTAL / 2 * pix_period;
        open_pixels = 0;
        open_right  = 0;
      end

      // The free-running line that the sensor's first event after the restart cuts
      if (restart_header >= 0.0 && !phase_taken &&
          $realtime > restart_header + delay - 3.0 * pix_period) begin
        phase_taken = 1'b1;
        seen_line   = previous_line;
        seen_phase  = (restart_header + delay - previous_time) / pix_period;
        trail       = $sformatf("%0d", previous_line);
        trail_count = 1;
      end

      // Faults for the checks' own test, on the first line after the restart
      if (restart_header >= 0.0 && trail_count == 1) begin
        if (inject == "blank" && line != 0) blank = 1'b0;
        if (inject == "order" && have_previous) line = previous_line;
      end

      if (lt_frame != (lt_line == 11'd0)) fail("lt_frame is not line 0");
      if (lt_active && line >= HEIGHT) fail($sformatf("lt_active on blanking line %0d", line));

      if (have_previous) begin
        length = cycle - previous_cycle;
        if (inject == "length" && restart_header >= 0.0 && trail_count == 2) length = length - 60;

        // Forward only: line 0 opens a frame and line 1 follows it
        if (line == 0)               forward = previous_line != 0;
        else if (previous_line == 0) forward = line == 1;
        else                         forward = line > previous_line;
        if (!forward)
          fail($sformatf("line %0d follows line %0d", line, previous_line));
        else if (line != (previous_line + 1) % VTOTAL) begin
          jumps++;
          if (!rejoining) fail($sformatf("line %0d follows line %0d outside a rejoin", line, previous_line));
        end

        // Line length, one exception in a rejoin
        if (length < longint'(HTOTAL - 1) || length > longint'(HTOTAL + 1)) begin
          if (!rejoining)
            fail($sformatf("line %0d is %0d clocks long outside a rejoin", previous_line, length));
          else begin
            odd_lines++;
            if (odd_lines > 1)
              fail($sformatf("line %0d is the second line of another length (%0d clocks) in a rejoin",
                             previous_line, length));
            if (length < longint'(MIN_LINE) || length > longint'(2 * HTOTAL))
              fail($sformatf("line %0d is %0d clocks long", previous_line, length));
          end
        end
        if (trail_count > 0 && trail_count < 8) begin
          trail = $sformatf("%s (%0d), %0d", trail, length, line);
          trail_count++;
        end
      end

      if (rejoining) begin
        // Blank from the loss up to the first live line 0
        window_lines++;
        if (!blank && (line != 0 || !lt_frame || !lt_active)) begin
          fail($sformatf("line %0d is live before line 0", line));
        end else if (!blank) begin
          if (delay >= 0.0 && (from_event < delay - 2.5 * pix_period || from_event > delay + 2.5 * pix_period))
            fail($sformatf("live line 0 starts %.1f clk_pix after its event", from_event / pix_period));
          rejoining = 1'b0;
          odd_lines = 0;
          rejoins++;
          if (restart_time >= 0.0) live_time = $realtime;
        end
      end else begin
        // Live: every active line merged and following its event
        if (stop_time < 0.0 || restart_time >= 0.0) begin
          if (line < HEIGHT && (blank || !lt_active))
            fail($sformatf("line %0d of a live frame is blank", line));
          if (line < HEIGHT && !blank && restart_time >= 0.0) live_lines++;
          if (delay < 0.0 && !blank) delay = from_event;
          if (delay >= 0.0 && (from_event < delay - 2.5 * pix_period || from_event > delay + 2.5 * pix_period))
            fail($sformatf("line %0d starts %.1f clk_pix after its event", line, from_event / pix_period));
        end
        if (stop_time >= 0.0 && restart_time < 0.0) begin
          if (loss_cycle >= 0 && loss_cycle < cycle) begin
            // The loss begins with the first line that starts once the read side has seen it
            rejoining    = 1'b1;
            window_lines = 1;
            if (!blank) fail($sformatf("line %0d after the loss is not blank", line));
          end else if (line < HEIGHT) begin
            // Still live after the stop, so the line is read as usual. Events
            // that the stop took away are stood in for by the flywheel.
            bit          whole;
            logic [15:0] missed;
            whole  = sent_whole[0][line] && sent_whole[1][line];
            missed = pool_miss - miss_last;
            if (open_stood && !planted) begin
              if (inject == "whole" && whole) begin
                blank   = 1'b1;
                planted = 1'b1;
              end
              if (inject == "miss" && !whole) begin
                missed  = missed - 16'd1;
                planted = 1'b1;
              end
            end
            if (whole && (blank || !lt_active))
              fail($sformatf("line %0d was whole in the pool before the stop and is blank", line));
            if (!whole && !blank)
              fail($sformatf("line %0d was not whole in the pool before the stop and is merged", line));
            if (missed != (whole ? 16'd0 : 16'd1))
              fail($sformatf("line %0d is %s and pool_miss rose by %0d", line, whole ? "whole" : "not whole",
                             missed));
            open_merged = whole && !blank;
            if (open_stood) stood_in++;
          end
        end
      end

      have_previous  = 1'b1;
      previous_line  = line;
      previous_cycle = cycle;
      previous_time  = $realtime;
      miss_last      = pool_miss;
    end
  end

  // Restart the sensor so that its first event lands phase clk_pix after the
  // start of free-running line target_line
  task automatic plan_restart(output realtime first_cycle);
    realtime line_time, target_time, lead, slot_time, frame_time;
    int      line;

    @(posedge clk_pix iff lt_start);
    line_time   = $realtime;
    line        = int'(lt_line);
    slot_time   = 2 * HALF_CYCLES * word_period;
    frame_time  = VTOTAL * HTOTAL * pix_period;
    lead        = (VTOTAL - RESTART_SLOT) * slot_time + HEADER_CYCLE * word_period;
    target_time = line_time + ((target_line - line + VTOTAL) % VTOTAL) * HTOTAL * pix_period;
    first_cycle = target_time + phase * pix_period - delay - lead;
    while (first_cycle < $realtime + 3 * HTOTAL * pix_period)
      first_cycle += frame_time;
  endtask

  // Run
  initial begin
    realtime first_cycle;

    errors = 0;
    if (!$value$plusargs("target=%d", target_line)) $fatal(1, "missing +target=LINE");
    if (!$value$plusargs("phase=%d", phase)) $fatal(1, "missing +phase=CLOCKS");
    if (!$value$plusargs("k=%d", k)) k = 2;
    if (!$value$plusargs("inject=%s", inject)) inject = "none";
    if (!$value$plusargs("loss_lines=%f", loss_lines)) loss_lines = 2.0;
    if (!$value$plusargs("ppm_word=%f", ppm_word)) ppm_word = 0.0;
    if (!$value$plusargs("ppm_pix=%f", ppm_pix)) ppm_pix = 0.0;
    if (target_line < 0 || target_line >= VTOTAL || phase < 0 || phase > 2 * HTOTAL || k < 0 || k > 4)
      $fatal(1, "target %0d phase %0d k %0d out of range", target_line, phase, k);
    if (loss_lines <= 0.0 || loss_lines > 4.0) $fatal(1, "loss_lines %.2f out of range", loss_lines);

    word_period = 1000.0 / (132.0 * (1.0 + ppm_word * 1.0e-6));
    pix_period  = 1000.0 / (105.6 * (1.0 + ppm_pix * 1.0e-6));
    for (int n = 0; n < VTOTAL; n++) header_time[n] = -1.0e9;
    $display("relock at line %0d + %0d clk_pix, k %0d, clk_word %.6f ns, clk_pix %.6f ns",
             target_line, phase, k, word_period, pix_period);

    // Start and lock
    clocks_on = 1'b1;
    repeat (20) @(posedge clk_pix);
    sys_request = 1'b0;
    @(negedge clk_word) rst_word = 1'b0;
    chan_request = 1'b0;
    lock_request = 1'b1;

    // The tail of a frame, frame 0, then frame 1 up to the stop in a long half line
    for (int slot = VTOTAL - 10; slot < VTOTAL; slot++) send_slot(slot);
    for (int slot = 0; slot < VTOTAL; slot++) send_slot(slot);
    for (int slot = 0; slot < STOP_SLOT; slot++) send_slot(slot);
    half_line(1'b0, STOP_SLOT, 1'b0, HALF_CYCLES * 2 / 5);
    @(negedge clk_word);
    ev_valid  = 1'b0;
    w_valid   = 1'b0;
    w_last    = 1'b0;
    stop_time  = $realtime;
    stop_cycle = cycle;
    if (rejoins != 1 || delay < 0.0) $fatal(1, "FAIL: no live frame before the stop");

    // Loss two lines later unless set otherwise
    #(loss_lines * HTOTAL * pix_period);
    @(negedge clk_word) rst_word = 1'b1;
    chan_request = 1'b1;
    lock_request = 1'b0;

    // Restart, lock three lines later
    plan_restart(first_cycle);
    #(first_cycle - $realtime - word_period / 2.0);
    rst_word     = 1'b0;
    restarted    = 1'b1;
    restart_time = $realtime;
    fork
      begin
        #(3 * HTOTAL * pix_period);
        chan_request = 1'b0;
        lock_request = 1'b1;
      end
    join_none
    for (int slot = RESTART_SLOT; slot < VTOTAL; slot++) send_slot(slot);
    for (int slot = 0; slot < VTOTAL; slot++) send_slot(slot);
    for (int slot = 0; slot < 10; slot++) send_slot(slot);
    repeat (HTOTAL / 4) @(posedge clk_pix);
    checking = 1'b0;

    // Summary
    $display("rejoin at line %0d + %.1f clk_pix: %s", seen_line, seen_phase, trail);
    $display("after the stop: %s (%0d stand-in starts, loss %0d clk_pix after the stop)",
             stop_trail, stood_in, loss_cycle - stop_cycle);
    $display("%0d lines in the loss, %0d line count jumps, live again %.3f frames after the restart",
             window_lines, jumps, (live_time - restart_time) / (VTOTAL * HTOTAL * pix_period));
    if ((inject == "whole" || inject == "word" || inject == "cut" || inject == "miss") && !planted)
      fail($sformatf("no line to plant the %s fault on", inject));
    if (!phase_taken || seen_line != target_line || seen_phase < phase - 4.0 || seen_phase > phase + 4.0)
      fail($sformatf("the sensor came back at line %0d + %.1f, not at the planned phase", seen_line, seen_phase));
    if (live_time < 0.0) fail("no live line 0 after the restart");
    else if (live_time - restart_time > 2.0 * VTOTAL * HTOTAL * pix_period) fail("relock took more than two frames");
    if (live_lines < HEIGHT) fail($sformatf("only %0d live lines after the restart", live_lines));

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e7);
    $fatal(1, "FAIL: time-out");
  end
endmodule
