// clk_monitor at its full window: drift limits, off-frequency and stopped clocks
`timescale 1ps/1ps

module tb_clk_monitor;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // clk_pix nominal
  logic clk_pix = 1'b0;

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += 1.0e6 / 105.6 / 2.0;
      #(edge_time - $realtime);
      clk_pix = ~clk_pix;
    end
  end

  // clk_word with a settable offset in ppm, gated by eclk_stop like ECLKSYNCB
  real  word_ppm = 100.0;
  bit   word_run = 1'b1;
  logic clk_word = 1'b0;
  wire  eclk_stop, cdiv_rst;

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += 1.0e6 / (132.0 * (1.0 + word_ppm * 1.0e-6)) / 2.0;
      #(edge_time - $realtime);
      if (word_run && !eclk_stop && !cdiv_rst) clk_word = ~clk_word;
      else clk_word = 1'b0;
    end
  end

  logic rst_pix = 1'b1;
  logic lock_word = 1'b0;
  wire  clk_good, clk_lost, lock_pix, live;

  clk_monitor u_monitor (
    .clk_word, .clk_pix, .rst_pix, .lock_word, .clk_good, .clk_lost, .eclk_stop, .cdiv_rst, .lock_pix, .live,
    .window_total()
  );

  // Pulse widths and flag history
  int  stop_cycles = 0, reset_cycles = 0, stop_pulses = 0;
  int  good_falls = 0, lost_rises = 0;
  bit  good_last = 1'b0, lost_last = 1'b0;

  always @(posedge clk_pix) begin
    if (eclk_stop) stop_cycles++;
    if (cdiv_rst) reset_cycles++;
    if (!eclk_stop && stop_cycles != 0) begin
      stop_pulses++;
      if (stop_cycles != 16 || reset_cycles != 8)
        fail($sformatf("restart pulses of %0d and %0d cycles, expected 16 and 8", stop_cycles, reset_cycles));
      stop_cycles  = 0;
      reset_cycles = 0;
    end
    if (good_last && !clk_good) good_falls++;
    if (!lost_last && clk_lost) lost_rises++;
    good_last = clk_good;
    lost_last = clk_lost;
  end

  real window_time = 4096 * 1.0e6 / 105.6;

  task automatic expect_state(input bit good, input bit lost, input string what);
    if (clk_good !== good || clk_lost !== lost)
      fail($sformatf("%s: clk_good %b clk_lost %b, expected %b %b", what, clk_good, clk_lost, good, lost));
    else $display("%s: clk_good %b clk_lost %b at %.1f us", what, good, lost, $realtime / 1.0e6);
  endtask

  initial begin
    int falls_before;
    #(100000);
    @(posedge clk_pix);
    #(500);
    rst_pix = 1'b0;

    // One discarded window, two good ones, then the restart
    #(window_time * 3.0 + 1.0e6);
    expect_state(1'b1, 1'b0, "start at +100 ppm");
    if (stop_pulses != 1) fail("no restart pulse before clk_good");

    // Drift limits never flag
    falls_before = good_falls;
`ifdef BREAK_CLOCK
    word_ppm = 30000.0;
`endif
    #(window_time * 4.0);
    word_ppm = -100.0;
    #(window_time * 4.0);
    word_ppm = 15000.0;
    #(window_time * 4.0);
    word_ppm = -15000.0;
    #(window_time * 4.0);
    if (good_falls != falls_before) fail("clk_good dropped at a frequency within 2%");
    expect_state(1'b1, 1'b0, "within 2%");

    // 3% fast flags at the first full window
    word_ppm = 30000.0;
    #(window_time * 2.0 + 1.0e5);
    expect_state(1'b0, 1'b1, "3% fast");

    // Back to nominal: two windows, restart, good
    word_ppm = 0.0;
    #(window_time * 3.0 + 1.0e6);
    expect_state(1'b1, 1'b0, "recovered");
    if (stop_pulses != 2) fail($sformatf("%0d restart pulses, expected 2", stop_pulses));

    // 3% slow
    word_ppm = -30000.0;
    #(window_time * 2.0 + 1.0e5);
    expect_state(1'b0, 1'b1, "3% slow");
    word_ppm = 0.0;
    #(window_time * 3.0 + 1.0e6);
    expect_state(1'b1, 1'b0, "recovered");

    // Stopped clock
    word_run = 1'b0;
    #(window_time * 2.0 + 1.0e5);
    expect_state(1'b0, 1'b1, "stopped");
    #(window_time * 3.0);
    expect_state(1'b0, 1'b1, "still stopped");
    word_run = 1'b1;
    #(window_time * 3.0 + 1.0e6);
    expect_state(1'b1, 1'b0, "restarted");
    if (stop_pulses != 4) fail($sformatf("%0d restart pulses, expected 4", stop_pulses));

    // Lock crossing and live
    @(posedge clk_word);
    #(500);
    lock_word = 1'b1;
    repeat (4) @(posedge clk_pix);
    if (!lock_pix || !live) fail("lock_pix or live not high four clk_pix cycles after lock");
    @(posedge clk_word);
    #(500);
    lock_word = 1'b0;
    repeat (4) @(posedge clk_pix);
    if (lock_pix || live) fail("lock_pix or live still high after lock fell");
    @(posedge clk_word);
    #(500);
    lock_word = 1'b1;
    word_run  = 1'b0;
    #(window_time * 2.0 + 1.0e5);
    if (live) fail("live high with a stopped clock");

    if (errors == 0) begin
      $display("PASS tb_clk_monitor");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_clk_monitor: %0d errors", errors);
    end
  end
endmodule
