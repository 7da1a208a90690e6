`timescale 1ns/1ps

// Top-level testbench of filefish_top
module tb_top;

`ifdef GEOMETRY_FULL
  localparam int WIDTH = 2048, HEIGHT = 1536, HTOTAL = 2200, VTOTAL = 1600;
  localparam int TILES_X = 16, TILES_Y = 12, TILE_QX_LOG2 = 6, TILE_QY_LOG2 = 6;
  localparam int MONITOR_WINDOW_LOG2 = 12;
  localparam int SENSOR_RESET_CYCLES = 131072;
  localparam int I2C_DIVIDER = 264;
  localparam int MAX_FRAMES = 9;
`elsif GEOMETRY_WIDE
  localparam int WIDTH = 2048, HEIGHT = 96, HTOTAL = 2200, VTOTAL = 120;
  localparam int TILES_X = 16, TILES_Y = 6, TILE_QX_LOG2 = 6, TILE_QY_LOG2 = 3;
  localparam int MONITOR_WINDOW_LOG2 = 12;
  localparam int SENSOR_RESET_CYCLES = 16384;
  localparam int I2C_DIVIDER = 8;
  localparam int MAX_FRAMES = 9;
`else
  localparam int WIDTH = 256, HEIGHT = 96, HTOTAL = 400, VTOTAL = 120;
  localparam int TILES_X = 8, TILES_Y = 6, TILE_QX_LOG2 = 4, TILE_QY_LOG2 = 3;
  // Two windows of 2.6 lines let a sensor that resumes in the vertical
  // blanking relock before its next frame.
  localparam int MONITOR_WINDOW_LOG2 = 10;
  // The short frame has 24 lines of blanking, so the I2C bus runs at
  // clk_pix / 8 and both exposure writes take about two lines. The sensor
  // reset is cut to 155 us.
  localparam int SENSOR_RESET_CYCLES = 16384;
  localparam int I2C_DIVIDER = 8;
  localparam int MAX_FRAMES = 16;
`endif

  localparam real PIX_NS     = 1000.0 / 105.6;
  localparam real OSC_HALF_NS = 1000.0 / 48.0;
  localparam real RELEASE_NS = 2000.0;
  localparam real I2C_PERIOD_NS = I2C_DIVIDER * PIX_NS;
  localparam real FRAME_NS = real'(HTOTAL * VTOTAL) * PIX_NS;

  // Sensors start after the curve fill (30,000 clk_pix) and after their reset
  localparam real START_NS = RELEASE_NS + 500.0 +
                             (SENSOR_RESET_CYCLES + 2000 > 30000 ? SENSOR_RESET_CYCLES + 2000 : 30000) * PIX_NS;

  // With +restart, rst_n is asserted again in the middle of frame 1, for
  // 10 us or for +restart_hold_us. restart_release_ns is the release of
  // either, and RESTART_RELEASE_NS only that of the 10 us reset.
  localparam real RESTART_NS = START_NS + (16.0 + 1.5 * VTOTAL) * real'(HTOTAL) * PIX_NS;
  localparam real RESTART_RELEASE_NS = RESTART_NS + 10000.0;

  function automatic real restart_hold_ns();
    real hold_us;
    if ($value$plusargs("restart_hold_us=%f", hold_us)) return hold_us * 1000.0;
    return RESTART_RELEASE_NS - RESTART_NS;
  endfunction

  real restart_release_ns = RESTART_NS + restart_hold_ns();

  // Pins
  logic        clk_osc = 1'b0;
  logic        rst_n = 1'b0;
  wire  [3:0]  sensor_clk;
  wire  [15:0] sensor_data;
  wire  [3:0]  tx_clk;
  wire  [11:0] tx_data;
  wire  [3:0]  sensor_reset_n;
  wire  [3:0]  sensor_fsync;
  wire  [3:0]  sensor_scl;
  wire  [3:0]  sensor_sda;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire         qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         trigger_in;
  wire         host_irq_n;
  wire  [3:0]  status_led;

  // Board pull-ups on the I2C and QSPI data lines
  pullup (sensor_scl[0]); pullup (sensor_scl[1]); pullup (sensor_scl[2]); pullup (sensor_scl[3]);
  pullup (sensor_sda[0]); pullup (sensor_sda[1]); pullup (sensor_sda[2]); pullup (sensor_sda[3]);
  pullup (qspi_io[0]); pullup (qspi_io[1]); pullup (qspi_io[2]); pullup (qspi_io[3]);

  // Frame sync comes from the DUT's pins, or with +fsync_tb from a pulse
  // train of the testbench's own that stands in for the design's frame timer
  logic [3:0] fsync_tb = 4'h0;
  wire  [3:0] fsync_to_sensor;
  bit         use_fsync_tb;

  initial use_fsync_tb = $test$plusargs("fsync_tb");

  assign fsync_to_sensor = use_fsync_tb ? fsync_tb : sensor_fsync;

  filefish_top #(
`ifndef OPEN_LOOP
    .I2C_DIVIDER         (I2C_DIVIDER),
    .SENSOR_RESET_CYCLES (SENSOR_RESET_CYCLES),
`endif
    .WIDTH               (WIDTH),
    .HEIGHT              (HEIGHT),
    .HTOTAL              (HTOTAL),
    .VTOTAL              (VTOTAL),
    .TILES_X             (TILES_X),
    .TILES_Y             (TILES_Y),
    .TILE_QX_LOG2        (TILE_QX_LOG2),
    .TILE_QY_LOG2        (TILE_QY_LOG2),
    .MONITOR_WINDOW_LOG2 (MONITOR_WINDOW_LOG2)
  ) dut (
    .clk_osc        (clk_osc),
    .rst_n          (rst_n),
    .sensor_clk     (sensor_clk),
    .sensor_data    (sensor_data),
    .tx_clk         (tx_clk),
    .tx_data        (tx_data),
    .sensor_reset_n (sensor_reset_n),
    .sensor_fsync   (sensor_fsync),
    .sensor_scl     (sensor_scl),
    .sensor_sda     (sensor_sda),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dq       (sdram_dq),
    .sdram_dqm      (sdram_dqm),
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io        (qspi_io),
    .trigger_in     (trigger_in),
    .host_irq_n     (host_irq_n),
    .status_led     (status_led)
  );

  // Sensors: drift, start slot, lane skew (whole bits and 1/256 bit, lane 3 first)
  channel_bench #(
    .CHANNEL (0), .WIDTH (WIDTH), .HEIGHT (HEIGHT), .HTOTAL (HTOTAL), .VTOTAL (VTOTAL),
    .MAX_FRAMES (MAX_FRAMES), .START_NS (START_NS), .PPM (100.0), .PRE_SLOTS (16),
    .SKEW_BITS ({8'd29, 8'd11, 8'd3, 8'd0}), .SKEW_FRACTION ({8'd0, 8'd40, 8'd12, 8'd60}),
    .SEED (11), .I2C_PERIOD_NS (I2C_PERIOD_NS),
    .RELEASE_NS (RELEASE_NS), .RESTART_NS (RESTART_NS), .RESTART_RELEASE_NS (RESTART_RELEASE_NS)
  ) channel0 (
    .sensor_clk (sensor_clk[0]), .sensor_data (sensor_data[3:0]),
    .sensor_reset_n (sensor_reset_n[0]), .sensor_fsync (fsync_to_sensor[0]),
    .sensor_scl (sensor_scl[0]), .sensor_sda (sensor_sda[0]),
    .tx_clk (tx_clk[0]), .tx_data (tx_data[2:0]), .live_led (status_led[0])
  );

  channel_bench #(
    .CHANNEL (1), .WIDTH (WIDTH), .HEIGHT (HEIGHT), .HTOTAL (HTOTAL), .VTOTAL (VTOTAL),
    .MAX_FRAMES (MAX_FRAMES), .START_NS (START_NS + 1234.567), .PPM (-100.0), .PRE_SLOTS (12),
    .SKEW_BITS ({8'd6, 8'd27, 8'd0, 8'd14}), .SKEW_FRACTION ({8'd63, 8'd0, 8'd33, 8'd5}),
    .SEED (23), .I2C_PERIOD_NS (I2C_PERIOD_NS),
    .RELEASE_NS (RELEASE_NS), .RESTART_NS (RESTART_NS), .RESTART_RELEASE_NS (RESTART_RELEASE_NS)
  ) channel1 (
    .sensor_clk (sensor_clk[1]), .sensor_data (sensor_data[7:4]),
    .sensor_reset_n (sensor_reset_n[1]), .sensor_fsync (fsync_to_sensor[1]),
    .sensor_scl (sensor_scl[1]), .sensor_sda (sensor_sda[1]),
    .tx_clk (tx_clk[1]), .tx_data (tx_data[5:3]), .live_led (status_led[1])
  );

  channel_bench #(
    .CHANNEL (2), .WIDTH (WIDTH), .HEIGHT (HEIGHT), .HTOTAL (HTOTAL), .VTOTAL (VTOTAL),
    .MAX_FRAMES (MAX_FRAMES), .START_NS (START_NS + 377.003), .PPM (37.0), .PRE_SLOTS (10),
    .SKEW_BITS ({8'd9, 8'd0, 8'd29, 8'd22}), .SKEW_FRACTION ({8'd20, 8'd50, 8'd0, 8'd61}),
    .SEED (37), .I2C_PERIOD_NS (I2C_PERIOD_NS),
    .RELEASE_NS (RELEASE_NS), .RESTART_NS (RESTART_NS), .RESTART_RELEASE_NS (RESTART_RELEASE_NS)
  ) channel2 (
    .sensor_clk (sensor_clk[2]), .sensor_data (sensor_data[11:8]),
    .sensor_reset_n (sensor_reset_n[2]), .sensor_fsync (fsync_to_sensor[2]),
    .sensor_scl (sensor_scl[2]), .sensor_sda (sensor_sda[2]),
    .tx_clk (tx_clk[2]), .tx_data (tx_data[8:6]), .live_led (status_led[2])
  );

  channel_bench #(
    .CHANNEL (3), .WIDTH (WIDTH), .HEIGHT (HEIGHT), .HTOTAL (HTOTAL), .VTOTAL (VTOTAL),
    .MAX_FRAMES (MAX_FRAMES), .START_NS (START_NS + 2718.281), .PPM (-61.0), .PRE_SLOTS (14),
    .SKEW_BITS ({8'd0, 8'd2, 8'd17, 8'd5}), .SKEW_FRACTION ({8'd44, 8'd8, 8'd0, 8'd27}),
    .SEED (41), .I2C_PERIOD_NS (I2C_PERIOD_NS),
    .RELEASE_NS (RELEASE_NS), .RESTART_NS (RESTART_NS), .RESTART_RELEASE_NS (RESTART_RELEASE_NS)
  ) channel3 (
    .sensor_clk (sensor_clk[3]), .sensor_data (sensor_data[15:12]),
    .sensor_reset_n (sensor_reset_n[3]), .sensor_fsync (fsync_to_sensor[3]),
    .sensor_scl (sensor_scl[3]), .sensor_sda (sensor_sda[3]),
    .tx_clk (tx_clk[3]), .tx_data (tx_data[11:9]), .live_led (status_led[3])
  );

  // QSPI host, trigger pin and SDRAM
  host_bench #(
    .WIDTH (WIDTH), .HEIGHT (HEIGHT), .HTOTAL (HTOTAL), .VTOTAL (VTOTAL),
    .MAX_FRAMES (MAX_FRAMES), .MONITOR_WINDOW_LOG2 (MONITOR_WINDOW_LOG2)
  ) host (
    .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n), .qspi_io (qspi_io),
    .trigger_in (trigger_in), .host_irq_n (host_irq_n),
    .sdram_clk (sdram_clk), .sdram_cke (sdram_cke), .sdram_cs_n (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n), .sdram_we_n (sdram_we_n),
    .sdram_ba (sdram_ba), .sdram_a (sdram_a), .sdram_dqm (sdram_dqm), .sdram_dq (sdram_dq)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] tb error: %s", $time, message);
  endtask

  task automatic delay_until(input real t);
    if (t - $realtime >= 0.0005)
      #(t - $realtime);
  endtask

  // Oscillator and reset
  initial begin
    longint edge_index;
    edge_index = 0;
    forever begin
      edge_index++;
      delay_until(real'(edge_index) * OSC_HALF_NS);
      clk_osc = ~clk_osc;
    end
  end

  bit restart;

  initial begin
    restart = $test$plusargs("restart");
    delay_until(RELEASE_NS - 10.0);
    if (sensor_reset_n !== 4'h0)
      fail($sformatf("sensor_reset_n is %b during reset", sensor_reset_n));
    delay_until(RELEASE_NS);
    rst_n = 1'b1;

    if (restart) begin
      delay_until(RESTART_NS);
      $display("[%0t] tb_top: rst_n asserted", $time);
      rst_n = 1'b0;
      delay_until(restart_release_ns - 10.0);
      if (sensor_reset_n !== 4'h0)
        fail($sformatf("sensor_reset_n is %b during the second reset", sensor_reset_n));
      delay_until(restart_release_ns);
      rst_n = 1'b1;
      $display("[%0t] tb_top: rst_n released", $time);
    end
  end

  // sensor_reset_n rises SENSOR_RESET_CYCLES clk_pix after each release,
  // on all four pins together
  real sensor_release_ns[2] = '{-1.0, -1.0};
  int  sensor_releases = 0;

  always @(sensor_reset_n)
    if (sensor_reset_n === 4'hf && sensor_releases < 2) begin
      sensor_release_ns[sensor_releases] = $realtime;
      sensor_releases++;
    end else if ($realtime >= RELEASE_NS && sensor_reset_n !== 4'h0 && sensor_reset_n !== 4'hf && !host.sensor_held)
      fail($sformatf("sensor_reset_n is %b", sensor_reset_n));

  task automatic check_sensor_release(input int index, input real release_ns);
    real clocks;
    if (sensor_release_ns[index] < 0.0) begin
      fail($sformatf("sensor_reset_n never rose after the release at %0.3f us", release_ns / 1000.0));
      return;
    end
    clocks = (sensor_release_ns[index] - release_ns) / PIX_NS;
    $display("tb_top: sensor_reset_n rose %0.1f clk_pix after the release at %0.3f us", clocks,
             release_ns / 1000.0);
    if (clocks < real'(SENSOR_RESET_CYCLES) || clocks > real'(SENSOR_RESET_CYCLES + 64))
      fail($sformatf("sensor_reset_n rose %0.1f clk_pix after the release, %0d expected", clocks,
                     SENSOR_RESET_CYCLES));
  endtask

  // Control outputs must be known after reset, and idle where the host has not enabled them
  real  known_ns;
  bit   fsync_pins;
  logic cke_level;
  int   unknown_reports = 0;

  task automatic report_pin(input string message);
    unknown_reports++;
    if (unknown_reports <= 8)
      fail(message);
  endtask

  task automatic check_known(input string name, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        report_pin($sformatf("%s[%0d] is %b", name, i, value[i]));
        return;
      end
  endtask

  // Inouts may float but must never be driven unknown
  task automatic check_not_x(input string name, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bx) begin
        report_pin($sformatf("%s[%0d] is driven unknown", name, i));
        return;
      end
  endtask

  task automatic check_pins();
    check_known("sensor_reset_n", 32'(sensor_reset_n), 4);
    check_known("sensor_fsync", 32'(sensor_fsync), 4);
    check_known("sdram_clk", 32'(sdram_clk), 1);
    check_known("sdram_cke", 32'(sdram_cke), 1);
    check_known("sdram_cs_n", 32'(sdram_cs_n), 1);
    check_known("sdram_ras_n", 32'(sdram_ras_n), 1);
    check_known("sdram_cas_n", 32'(sdram_cas_n), 1);
    check_known("sdram_we_n", 32'(sdram_we_n), 1);
    check_known("sdram_ba", 32'(sdram_ba), 2);
    check_known("sdram_a", 32'(sdram_a), 13);
    check_known("sdram_dqm", 32'(sdram_dqm), 4);
    check_known("host_irq_n", 32'(host_irq_n), 1);
    check_known("status_led", 32'(status_led), 4);
    check_known("tx_clk", 32'(tx_clk), 4);
    check_known("tx_data", 32'(tx_data), 12);
    check_not_x("sdram_dq", sdram_dq, 32);
    check_not_x("sensor_scl", 32'(sensor_scl), 4);
    check_not_x("sensor_sda", 32'(sensor_sda), 4);
    check_not_x("qspi_io", 32'(qspi_io), 4);
    // With IRQ_ENABLE and SENSOR_CTRL at their reset values nothing may
    // raise the interrupt or the frame sync.
    if ((host_irq_n !== 1'b1 && !host.active) || (sensor_fsync !== 4'h0 && !fsync_pins))
      report_pin($sformatf("idle levels: host_irq_n %b sensor_fsync %b", host_irq_n, sensor_fsync));
    if (sdram_cke !== cke_level)
      report_pin($sformatf("sdram_cke moved from %b to %b", cke_level, sdram_cke));
  endtask

  initial begin
    real known_us;
    if (!$value$plusargs("known_after_us=%f", known_us))
      known_us = 20.0;
    known_ns = RELEASE_NS + known_us * 1000.0;
    #1;
    fsync_pins = $test$plusargs("fsync") && !use_fsync_tb && !host.fsync_by_host;
    delay_until(known_ns);
    cke_level = sdram_cke;
    forever begin
      check_pins();
      @(posedge clk_osc);
    end
  end

  // Fault injection on the idle pins
  initial begin
    #1;
    if ($test$plusargs("force_cs_low")) begin
      delay_until(known_ns + 10000.0);
      force sdram_cs_n = 1'b0;
    end
  end

  initial begin
    #1;
    if ($test$plusargs("force_x")) begin
      delay_until(known_ns + 10000.0);
      force status_led = 4'bxxxx;
    end
  end

  // Frame sync pulses. The testbench's own train starts shortly after the
  // reset release, as the design's frame timer does.
  initial begin
    real period_ns, offset_ns;
    int  period_error;
    #1;
    if (!$value$plusargs("fsync_period_error=%d", period_error))
      period_error = 0;
    period_ns = real'(HTOTAL * VTOTAL + period_error) * PIX_NS;
    offset_ns = RELEASE_NS + 8.0 * PIX_NS;
    for (int m = 0; use_fsync_tb; m++) begin
      delay_until(offset_ns + real'(m) * period_ns);
      fsync_tb = 4'hf;
      delay_until(offset_ns + real'(m) * period_ns + real'(HTOTAL) * PIX_NS);
      fsync_tb = 4'h0;
    end
  end

  // Period HTOTAL * VTOTAL and width HTOTAL clk_pix, the four pins together
  real fsync_rise_ns[4];
  int  fsync_pulses[4];

  always @(fsync_to_sensor)
    if ((fsync_pins || use_fsync_tb) && fsync_to_sensor !== 4'h0 && fsync_to_sensor !== 4'hf)
      fail($sformatf("sensor_fsync is %b", fsync_to_sensor));

  for (genvar c = 0; c < 4; c++) begin : fsync_check
    initial fsync_pulses[c] = 0;

    always @(fsync_to_sensor[c]) begin
      real now;
      now = $realtime;
      if (fsync_to_sensor[c] === 1'b1) begin
        if (fsync_pulses[c] > 0 && (now - fsync_rise_ns[c] < FRAME_NS - 0.5 * PIX_NS ||
                                    now - fsync_rise_ns[c] > FRAME_NS + 0.5 * PIX_NS))
          fail($sformatf("sensor_fsync[%0d] period %0.1f ns, %0.1f expected", c,
                         now - fsync_rise_ns[c], FRAME_NS));
        fsync_rise_ns[c] = now;
        fsync_pulses[c]++;
      end else if (fsync_pulses[c] > 0 && (now - fsync_rise_ns[c] < real'(HTOTAL - 0.5) * PIX_NS ||
                                           now - fsync_rise_ns[c] > real'(HTOTAL + 0.5) * PIX_NS))
        fail($sformatf("sensor_fsync[%0d] pulse %0.1f ns wide, %0.1f expected", c,
                       now - fsync_rise_ns[c], real'(HTOTAL) * PIX_NS));
    end
  end

  // Receiver counts in clk_pix
  // Every value of a count's clk_pix copy, each clk_pix cycle, and every
  // RX_ERRORS and RX_MOVES read must be a value that the receiver's own count
  // has held since it was last cleared. The record starts again when rst_n
  // falls and takes values only after the receiver has seen count_clear, so
  // a copy that still shows a count from before a board reset fails too. The
  // copy takes the reset at the first clk_pix edge after the fall, so the
  // record starts again at the second.
  function automatic bit count_held(input int c, input bit moves, input logic [15:0] value);
`ifndef HOST_PINS_ONLY
    case (c)
      0: return moves ? count_watch[0].moves_held[value] : count_watch[0].errors_held[value];
      1: return moves ? count_watch[1].moves_held[value] : count_watch[1].errors_held[value];
      2: return moves ? count_watch[2].moves_held[value] : count_watch[2].errors_held[value];
      default: return moves ? count_watch[3].moves_held[value] : count_watch[3].errors_held[value];
    endcase
`else
    return 1'b1;
`endif
  endfunction

`ifndef HOST_PINS_ONLY
  for (genvar c = 0; c < 4; c++) begin : count_watch
    bit         errors_held[65536];
    bit         moves_held[65536];
    bit         cleared;
    int         cycles = 0;
    int         copy_faults = 0;
    wire [15:0] err_count   = dut.g_chan[c].u_rx.err_count;
    wire [15:0] move_count  = dut.g_chan[c].u_rx.move_count;
    wire        count_clear = dut.g_chan[c].u_rx.count_clear;
    wire [15:0] errors_pix  = dut.rx_errors_pix[c];
    wire [15:0] moves_pix   = dut.rx_moves_pix[c];

    task automatic forget();
      foreach (errors_held[i]) errors_held[i] = 1'b0;
      foreach (moves_held[i]) moves_held[i] = 1'b0;
      errors_held[0] = 1'b1;
      moves_held[0] = 1'b1;
      cleared = 1'b0;
    endtask

    initial forget();

    always @(negedge rst_n) begin
      repeat (3) @(posedge dut.clk_pix);
      forget();
    end

    always @(posedge count_clear)
      cleared = 1'b1;

    always @(err_count)
      if (cleared) errors_held[err_count] = 1'b1;

    always @(move_count)
      if (cleared) moves_held[move_count] = 1'b1;

    always @(posedge dut.clk_pix) begin
      cycles++;
      if (!errors_held[errors_pix]) begin
        copy_faults++;
        if (copy_faults <= 4)
          fail($sformatf("rx_errors_pix[%0d] is %0d, which err_count has not held since it was cleared", c,
                         errors_pix));
      end
      if (!moves_held[moves_pix]) begin
        copy_faults++;
        if (copy_faults <= 4)
          fail($sformatf("rx_moves_pix[%0d] is %0d, which move_count has not held since it was cleared", c,
                         moves_pix));
      end
    end
  end

  // With +count_fault a value that err_count never held stands on the clk_pix
  // copy of channel 1 for one cycle, in the middle of frame 0
  initial begin
    #1;
    if ($test$plusargs("count_fault")) begin
      wait (channel1.planned);
      delay_until(channel1.frame_start_ns[0] + 0.5 * FRAME_NS);
      @(negedge dut.clk_pix);
      force dut.rx_errors_pix[1] = 16'h5a5a;
      @(negedge dut.clk_pix);
      release dut.rx_errors_pix[1];
    end
  end
`endif

  // A run cut short with +stop_us only shows that the case starts. It
  // prints the counts so far and never passes.
  initial begin
    real stop_us;
    if ($value$plusargs("stop_us=%f", stop_us)) begin
      delay_until(stop_us * 1000.0);
      $display("tb_top: stopped at %0.1f us, ch0 to ch3 compared %0d %0d %0d %0d lines with %0d %0d %0d %0d errors",
               stop_us, channel0.lines_compared, channel1.lines_compared, channel2.lines_compared,
               channel3.lines_compared, channel0.errors, channel1.errors, channel2.errors, channel3.errors);
      $display("tb_top: FAIL stopped early, %0d testbench errors", errors);
      $finish;
    end
  end

  // Run to the end of the last frame of every sensor
  initial begin
    string case_name;
    real end_ns, lowest, highest, max_spread;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "unnamed";
    if (!$value$plusargs("max_spread_clocks=%f", max_spread))
      max_spread = 16.0;

    #1;
    wait (channel0.planned && channel1.planned && channel2.planned && channel3.planned);
    end_ns = channel0.end_ns;
    if (channel1.end_ns > end_ns) end_ns = channel1.end_ns;
    if (channel2.end_ns > end_ns) end_ns = channel2.end_ns;
    if (channel3.end_ns > end_ns) end_ns = channel3.end_ns;
    if (end_ns < START_NS)
      end_ns = START_NS;
    $display("tb_top: case %s, %0d x %0d, line %0d, end at %0.1f us", case_name, WIDTH, HEIGHT,
             HTOTAL, end_ns / 1000.0);
    delay_until(end_ns);
    wait (host.done);

    check_pins();
    channel0.report();
    channel1.report();
    channel2.report();
    channel3.report();

    // Latency spread between channels, over every compared line
    lowest = channel0.latency_min;
    highest = channel0.latency_max;
    if (channel1.latency_min < lowest) lowest = channel1.latency_min;
    if (channel2.latency_min < lowest) lowest = channel2.latency_min;
    if (channel3.latency_min < lowest) lowest = channel3.latency_min;
    if (channel1.latency_max > highest) highest = channel1.latency_max;
    if (channel2.latency_max > highest) highest = channel2.latency_max;
    if (channel3.latency_max > highest) highest = channel3.latency_max;
    if (channel0.latency_count == 0 || channel1.latency_count == 0 ||
        channel2.latency_count == 0 || channel3.latency_count == 0)
      fail("a channel compared no line");
    else begin
      $display("tb_top: latency %0.1f to %0.1f clk_pix (%0.2f lines), spread %0.1f clk_pix",
               lowest, highest, highest / HTOTAL, highest - lowest);
      if (highest - lowest > max_spread)
        fail($sformatf("latency spread %0.1f clk_pix above %0.1f", highest - lowest, max_spread));
    end

    // With frame sync every frame starts at the four sensor pins together
    if ($test$plusargs("fsync")) begin
      real start_spread, first, last;
      if (!$value$plusargs("max_start_spread_clocks=%f", start_spread))
        start_spread = max_spread;
      for (int f = 0; f < channel0.frames; f++) begin
        first = channel0.frame_start_ns[f];
        last = first;
        if (channel1.frame_start_ns[f] < first) first = channel1.frame_start_ns[f];
        if (channel2.frame_start_ns[f] < first) first = channel2.frame_start_ns[f];
        if (channel3.frame_start_ns[f] < first) first = channel3.frame_start_ns[f];
        if (channel1.frame_start_ns[f] > last) last = channel1.frame_start_ns[f];
        if (channel2.frame_start_ns[f] > last) last = channel2.frame_start_ns[f];
        if (channel3.frame_start_ns[f] > last) last = channel3.frame_start_ns[f];
        $display("tb_top: frame %0d starts at %0.3f us, spread %0.1f clk_pix", f, first / 1000.0,
                 (last - first) / PIX_NS);
        if (first < 0.0)
          fail($sformatf("frame %0d did not start on every sensor", f));
        else if ((last - first) / PIX_NS > start_spread)
          fail($sformatf("frame %0d starts spread over %0.1f clk_pix, above %0.1f", f,
                         (last - first) / PIX_NS, start_spread));
      end
      if (fsync_pulses[0] < channel0.frames)
        fail($sformatf("%0d fsync pulses for %0d frames", fsync_pulses[0], channel0.frames));

      // and line 0 of every frame leaves the four outputs together, except
      // on a channel whose receiver dropped the frame
      for (int f = 0; f < channel0.frames; f++) begin
        real starts[4];
        bit  dropped[4], missing;
        starts = '{channel0.output_start_ns[f], channel1.output_start_ns[f], channel2.output_start_ns[f],
                   channel3.output_start_ns[f]};
        dropped = '{channel0.dropped_frame == f, channel1.dropped_frame == f, channel2.dropped_frame == f,
                    channel3.dropped_frame == f};
        first = 1.0e30;
        last = -1.0e30;
        missing = 1'b0;
        for (int c = 0; c < 4; c++)
          if (!dropped[c]) begin
            if (starts[c] < 0.0) missing = 1'b1;
            if (starts[c] < first) first = starts[c];
            if (starts[c] > last) last = starts[c];
          end
        if (missing) begin
          fail($sformatf("line 0 of frame %0d did not come out on every channel", f));
          continue;
        end
        $display("tb_top: frame %0d leaves the outputs at %0.3f us, spread %0.1f clk_pix", f,
                 first / 1000.0, (last - first) / PIX_NS);
        if ((last - first) / PIX_NS > max_spread)
          fail($sformatf("frame %0d leaves the outputs spread over %0.1f clk_pix, above %0.1f", f,
                         (last - first) / PIX_NS, max_spread));
      end
    end

`ifndef OPEN_LOOP
    check_sensor_release(0, RELEASE_NS);
    if (restart)
      check_sensor_release(1, restart_release_ns);
`endif

`ifndef HOST_PINS_ONLY
    $display("count monitor: err_count %0d %0d %0d %0d, move_count %0d %0d %0d %0d at the end, copies checked in %0d clk_pix cycles",
             count_watch[0].err_count, count_watch[1].err_count, count_watch[2].err_count, count_watch[3].err_count,
             count_watch[0].move_count, count_watch[1].move_count, count_watch[2].move_count,
             count_watch[3].move_count,
             count_watch[0].cycles);
`endif

    host.report();
    errors += host.errors + channel0.errors + channel1.errors + channel2.errors + channel3.errors;
    if (errors == 0)
      $display("tb_top: PASS %s", case_name);
    else
      $display("tb_top: FAIL %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
