// sensor_ctrl with one I2C target per sensor on open-drain buses
`timescale 1ns / 1ps

module tb_sensor_ctrl #(
  parameter int HTOTAL = 400, VTOTAL = 120, HEIGHT = 96,
  parameter int I2C_DIVIDER  = 8,
  parameter int RESET_CYCLES = 2000,
  parameter bit FULL = 1'b0,             // one pair at the full divider only
  parameter int LAG_LINES = 6            // merge timing behind the sensor
);

  localparam real PIX_NS = 1000.0 / 105.6;
  localparam int  SENSOR_START = VTOTAL - LAG_LINES;   // sensor line 0 in merge lines

  logic clk = 1'b0;
  always #(PIX_NS / 2.0) clk = ~clk;

  logic              rst = 1'b1;
  logic              reg_we = 1'b0, reg_re = 1'b0;
  logic [11:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic [3:0]        exp_we = '0;
  logic [15:0]       exp_long = '0, exp_short = '0;
  logic [3:0]        ch_live = '0;
  logic [3:0]        lt_start = '0;
  logic [3:0][10:0]  lt_line;
  logic [3:0]        scl_oe, sda_oe, scl_in, sda_in;
  logic [3:0]        sensor_reset_n, sensor_fsync;

  sensor_ctrl #(
    .HTOTAL(HTOTAL), .VTOTAL(VTOTAL), .HEIGHT(HEIGHT), .I2C_DIVIDER(I2C_DIVIDER),
    .RESET_CYCLES(RESET_CYCLES)
  ) dut (
    .clk_pix(clk), .rst_pix(rst), .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata, .exp_we,
    .exp_long, .exp_short, .ch_live, .ch_lt_start(lt_start), .ch_lt_line(lt_line), .scl_oe,
    .sda_oe, .scl_in, .sda_in, .sensor_reset_n, .sensor_fsync
  );

  int errors = 0;

  // Planted-fault runs end at the first error to save time
  bit first_error_ends = 1'b0;
  initial first_error_ends = $test$plusargs("first_error");

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
    if (first_error_ends) begin
      $display("FAIL at the first error");
      $finish;
    end
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: 0x%08x, expected 0x%08x", what, got, want));
  endtask

  // Merge timing of each channel, at its own phase, and the clk_pix edge at
  // which lt_line last became HEIGHT
  int column [4], line [4];
  logic [3:0] frame_start = '0;
  int edges = 0;
  int height_edge [4] = '{-1, -1, -1, -1};

  initial
    for (int c = 0; c < 4; c++) begin
      column[c] = (c * 97) % HTOTAL;
      line[c]   = FULL ? HEIGHT - 3 + c : (c * 29) % VTOTAL;
      lt_line[c] = 11'(line[c]);
    end

  always @(posedge clk) begin
    edges++;
    for (int c = 0; c < 4; c++) begin
      lt_start[c]    <= 1'b0;
      frame_start[c] <= 1'b0;
      if (column[c] == HTOTAL - 1) begin
        column[c] = 0;
        line[c]   = line[c] == VTOTAL - 1 ? 0 : line[c] + 1;
        lt_start[c]    <= 1'b1;
        lt_line[c]     <= 11'(line[c]);
        frame_start[c] <= line[c] == SENSOR_START;
        if (line[c] == HEIGHT) height_edge[c] = edges;
      end else begin
        column[c]++;
      end
    end
  end

  // Buses and targets
  wire  [3:0] scl, sda;
  logic [3:0] nack = '0, hold_sda = '0;
  logic [3:0][15:0] t_long, t_short, last_register, last_value;
  int   writes [4], target_errors [4];

  for (genvar c = 0; c < 4; c++) begin : bus
    pullup (scl[c]);
    pullup (sda[c]);
    assign scl[c] = scl_oe[c] ? 1'b0 : 1'bz;
    assign sda[c] = sda_oe[c] ? 1'b0 : 1'bz;
    assign scl_in[c] = scl[c];
    assign sda_in[c] = sda[c];

    i2c_target #(
      .MIN_PERIOD_NS(I2C_DIVIDER * PIX_NS), .LONG_INIT(16'd4000 + 16'(c)), .SHORT_INIT(16'd400 + 16'(c))
    ) target (
      .scl(scl[c]), .sda(sda[c]), .frame_start(frame_start[c]), .nack(nack[c]),
      .hold_sda(hold_sda[c]), .t_long(t_long[c]), .t_short(t_short[c]),
      .last_register(last_register[c]), .last_value(last_value[c]), .writes(writes[c]),
      .errors(target_errors[c])
    );
  end

  // First byte after each START, the device address with R/W as sent
  logic [3:0][7:0] bus_device = '0;

  for (genvar c = 0; c < 4; c++) begin : monitor
    int bits = 8;
    logic [7:0] shift;

    always @(negedge sda[c]) if (scl[c] !== 1'b0) bits = 0;

    always @(posedge scl[c])
      if (bits < 8) begin
        shift = {shift[6:0], sda[c] !== 1'b0};
        bits++;
        if (bits == 8) bus_device[c] = shift;
      end
  end

  // Expected writes per channel
  //
  // Exposure traffic is allowed only from lt_line = HEIGHT until the sensor's
  // next line 0. A raw write may come at any time.
  logic [15:0] expect_register [4][$];
  logic [15:0] expect_value [4][$];
  bit          expect_raw [4][$];
  bit [3:0]    raw_active = '0;
  int          seen [4] = '{0, 0, 0, 0};
  int          pairs [4] = '{0, 0, 0, 0};
  logic [15:0] pair_long [4], pair_short [4], sent_long [4];
  bit [3:0]    apply_due = '0, apply_check = '0;
  realtime     pair_end [4], sensor_start_time [4];

  function automatic bit in_blanking(input int c);
    return lt_line[c] >= 11'(HEIGHT) && lt_line[c] < 11'(SENSOR_START);
  endfunction

  task automatic expect_pair(input int c, input logic [15:0] long_time, input logic [15:0] short_time);
    expect_register[c].push_back(16'h0202);
    expect_value[c].push_back(long_time);
    expect_raw[c].push_back(1'b0);
    expect_register[c].push_back(16'h0204);
    expect_value[c].push_back(short_time);
    expect_raw[c].push_back(1'b0);
  endtask

  always @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      if ((scl_oe[c] || sda_oe[c]) && !raw_active[c] && !in_blanking(c))
        fail($sformatf("channel %0d: exposure traffic on line %0d", c, lt_line[c]));

      if (writes[c] != seen[c]) begin
        seen[c] = writes[c];
        if (expect_register[c].size() == 0)
          fail($sformatf("channel %0d: unexpected write 0x%04x = %0d", c, last_register[c], last_value[c]));
        else begin
          check($sformatf("channel %0d register", c), 32'(last_register[c]), 32'(expect_register[c][0]));
          check($sformatf("channel %0d value", c), 32'(last_value[c]), 32'(expect_value[c][0]));
          if (expect_raw[c][0]) raw_active[c] = 1'b0;
          else if (!in_blanking(c)) fail($sformatf("channel %0d: exposure write ended on line %0d", c, lt_line[c]));
          if (!expect_raw[c][0] && expect_register[c][0] == 16'h0202) sent_long[c] = last_value[c];
          if (!expect_raw[c][0] && expect_register[c][0] == 16'h0204) begin
            pairs[c]++;
            pair_long[c]  = sent_long[c];
            pair_short[c] = expect_value[c][0];
            apply_due[c]  = 1'b1;
            pair_end[c]   = $realtime;
          end
          void'(expect_register[c].pop_front());
          void'(expect_value[c].pop_front());
          void'(expect_raw[c].pop_front());
        end
      end

      // Applied at the sensor's next frame start, checked one cycle later
      if (apply_check[c]) begin
        apply_check[c] = 1'b0;
        check($sformatf("channel %0d applied long time", c), 32'(t_long[c]), 32'(pair_long[c]));
        check($sformatf("channel %0d applied short time", c), 32'(t_short[c]), 32'(pair_short[c]));
      end
      if (frame_start[c]) begin
        sensor_start_time[c] = $realtime;
        apply_check[c] = apply_due[c];
        apply_due[c] = 1'b0;
      end
    end

  // Register bus
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_we = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_re   = 1'b1;
    reg_addr = address;
    #1 data = reg_rdata;
    @(negedge clk);
    reg_re = 1'b0;
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] want,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    check(what, data & mask, want);
  endtask

  task automatic builder_pair(input int c, input logic [15:0] long_time, input logic [15:0] short_time);
    @(negedge clk);
    exp_we[c] = 1'b1;
    exp_long  = long_time;
    exp_short = short_time;
    @(negedge clk);
    exp_we = '0;
  endtask

  task automatic wait_line(input int c, input int target_line);
    while (lt_line[c] != 11'(target_line)) @(negedge clk);
  endtask

  task automatic wait_frames(input int c, input int count);
    repeat (count) begin
      wait_line(c, 1);
      wait_line(c, 0);
    end
  endtask

  // Sensor reset: low from time 0 through reset, then RESET_CYCLES more
  int reset_released_at = -1, reset_high_at [4] = '{-1, -1, -1, -1};
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && reset_released_at < 0) reset_released_at = cycle;
    for (int c = 0; c < 4; c++) begin
      if ((rst || reset_released_at < 0 || cycle - reset_released_at < RESET_CYCLES) &&
          sensor_reset_n[c] !== 1'b0)
        fail($sformatf("sensor_reset_n[%0d] %b during reset", c, sensor_reset_n[c]));
      if (sensor_reset_n[c] === 1'b1 && reset_high_at[c] < 0) reset_high_at[c] = cycle;
    end
  end

  initial #1 if (sensor_reset_n !== 4'b0000) fail($sformatf("sensor_reset_n %b at time 0", sensor_reset_n));

  // Frame sync: phase, period and width of every pulse, measured in cycles.
  // Enabling or disabling the sync inside a pulse may cut that one pulse.
  int fsync_rise [4] = '{-1, -1, -1, -1};
  int fsync_pulses [4] = '{0, 0, 0, 0};
  logic [3:0] fsync_last = '0, fsync_cut = '0, fsync_enabled = '0;

  always @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      if (sensor_fsync[c] && !fsync_last[c]) begin
        if (!fsync_enabled[c]) fail($sformatf("fsync[%0d] not enabled", c));
        if ((cycle - reset_released_at) % (HTOTAL * VTOTAL) > 2) begin
          if (fsync_pulses[c] == 0) fsync_cut[c] = 1'b1;
          else fail($sformatf("fsync[%0d] %0d cycles into the frame timer", c,
                              (cycle - reset_released_at) % (HTOTAL * VTOTAL)));
        end else begin
          if (fsync_rise[c] >= 0 && !fsync_cut[c] && cycle - fsync_rise[c] != HTOTAL * VTOTAL)
            fail($sformatf("fsync[%0d] period %0d", c, cycle - fsync_rise[c]));
          fsync_cut[c] = 1'b0;
          fsync_pulses[c]++;
        end
        fsync_rise[c] = cycle;
      end
      if (!sensor_fsync[c] && fsync_last[c] && !fsync_cut[c] && fsync_enabled[c] &&
          cycle - fsync_rise[c] != HTOTAL)
        fail($sformatf("fsync[%0d] width %0d", c, cycle - fsync_rise[c]));
      fsync_last[c] = sensor_fsync[c];
    end

  // Register write taken at the given clk_pix edge
  task automatic write_at_edge(input int target, input logic [11:0] address, input logic [31:0] data);
    if (edges >= target) fail($sformatf("edge %0d for the write to 0x%03x already passed", target, address));
    while (edges < target - 1) @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_we = 1'b0;
  endtask

  task automatic expect_raw_write(input int c, input logic [15:0] register, input logic [15:0] value);
    expect_register[c].push_back(register);
    expect_value[c].push_back(value);
    expect_raw[c].push_back(1'b1);
    raw_active[c] = 1'b1;
  endtask

  task automatic wait_writes(input int c, input int limit);
    for (int n = 0; n < limit && expect_register[c].size() != 0; n++) @(negedge clk);
    if (expect_register[c].size() != 0) fail($sformatf("channel %0d: %0d writes still missing", c, expect_register[c].size()));
  endtask

  // Poll I2C_STATUS until the busy bit of channel c reads as wanted
  task automatic wait_busy(input int c, input bit value, input int limit);
    logic [31:0] data;
    for (int n = 0; n < limit; n++) begin
      read(12'h14C, data);
      if (data[c] == value) return;
    end
    fail($sformatf("channel %0d busy never read %0d", c, value));
  endtask

  initial begin
    logic [31:0] data;
    $timeformat(-9, 1, " ns", 0);

    repeat (20) @(negedge clk);
    rst = 1'b0;
    ch_live = 4'b1111;

    // Reset values
    expect_read("I2C_DEV", 12'h140, 32'h36);
    expect_read("I2C_REG_EXP", 12'h144, 32'h0202_0204);
    expect_read("SENSOR_CTRL", 12'h064, 32'h0);
    expect_read("EXP_CTRL", 12'h148, 32'h0);
    expect_read("I2C_STATUS", 12'h14C, 32'h0);

    if (FULL) begin
      // One builder pair at 400 kHz
      builder_pair(0, 16'd12345, 16'd678);
      expect_pair(0, 16'd12345, 16'd678);
      wait_line(0, HEIGHT);
      wait_busy(0, 1'b1, 100);
      wait_busy(0, 1'b0, 100000);
      wait_line(0, SENSOR_START + 1);
      check("channel 0 pairs", 32'(pairs[0]), 32'd1);
      $display("sensor_ctrl: pair ended %0.1f us before the sensor's line 0",
               (sensor_start_time[0] - pair_end[0]) / 1000.0);
      wait (reset_high_at[0] >= 0);
    end else begin
      // Builder pairs on every channel, each sent in its next blanking
      for (int c = 0; c < 4; c++) begin
        wait_line(c, 10);
        builder_pair(c, 16'd1000 + 16'(c), 16'd100 + 16'(c));
        expect_pair(c, 16'd1000 + 16'(c), 16'd100 + 16'(c));
      end
      wait_frames(3, 2);
      for (int c = 0; c < 4; c++) check($sformatf("channel %0d pairs", c), 32'(pairs[c]), 32'd1);

      // Only the newest of two waiting pairs goes out
      wait_line(0, 20);
      builder_pair(0, 16'd2000, 16'd200);
      builder_pair(0, 16'd2001, 16'd201);
      expect_pair(0, 16'd2001, 16'd201);

      // Channel not live: the pair waits until it is
      wait_line(1, 20);
      ch_live[1] = 1'b0;
      builder_pair(1, 16'd3001, 16'd301);
      wait_frames(1, 2);
      check("channel 1 pairs while not live", 32'(pairs[1]), 32'd1);
      wait_line(1, 30);
      expect_pair(1, 16'd3001, 16'd301);
      ch_live[1] = 1'b1;
      wait_frames(1, 1);
      wait_line(1, 10);
      check("channel 1 pairs once live", 32'(pairs[1]), 32'd2);

      // Manual pairs on channel 2, builder pairs ignored meanwhile
      wait_line(2, 10);
      write(12'h158, {16'd5000, 16'd500});
      write(12'h148, 32'h4);
      builder_pair(2, 16'd9999, 16'd999);
      write(12'h158, {16'd5002, 16'd502});
      expect_pair(2, 16'd5002, 16'd502);
      expect_read("EXP_CTRL", 12'h148, 32'h4);
      expect_read("EXP_MANUAL[2]", 12'h158, {16'd5002, 16'd502});
      wait_frames(2, 1);
      wait_line(2, 10);
      check("channel 2 manual pairs", 32'(pairs[2]), 32'd2);
      builder_pair(2, 16'd9998, 16'd998);
      wait_frames(2, 1);
      wait_line(2, 10);
      check("channel 2 builder pair in manual mode", 32'(pairs[2]), 32'd2);
      write(12'h148, 32'h0);
      builder_pair(2, 16'd6002, 16'd602);
      expect_pair(2, 16'd6002, 16'd602);
      wait_frames(2, 1);
      wait_line(2, 10);
      check("channel 2 builder pair after manual", 32'(pairs[2]), 32'd3);

      // No acknowledge on channel 3: sticky bit, then the pair again next blanking
      wait_line(3, 10);
      nack[3] = 1'b1;
      builder_pair(3, 16'd7003, 16'd703);
      wait_line(3, SENSOR_START);
      expect_read("I2C_STATUS after a refused address", 12'h14C, 32'h0000_0080, 32'h0000_8888);
      check("channel 3 pairs without acknowledge", 32'(pairs[3]), 32'd1);
      nack[3] = 1'b0;
      expect_pair(3, 16'd7003, 16'd703);
      wait_frames(3, 1);
      wait_line(3, 10);
      check("channel 3 pairs after the retry", 32'(pairs[3]), 32'd2);
      write(12'h14C, 32'h0000_0080);
      expect_read("I2C_STATUS cleared", 12'h14C, 32'h0);

      // Held bus on channel 0: flagged, then the pair again once released
      wait_line(0, 10);
      hold_sda[0] = 1'b1;
      builder_pair(0, 16'd8000, 16'd800);
      wait_line(0, SENSOR_START);
      expect_read("I2C_STATUS with a held bus", 12'h14C, 32'h0000_1000, 32'h0000_1111);
      check("channel 0 pairs on a held bus", 32'(pairs[0]), 32'd2);
      hold_sda[0] = 1'b0;
      expect_pair(0, 16'd8000, 16'd800);
      wait_frames(0, 1);
      wait_line(0, 10);
      check("channel 0 pairs after the release", 32'(pairs[0]), 32'd3);
      write(12'h14C, 32'h0000_1000);
      expect_read("I2C_STATUS cleared", 12'h14C, 32'h0);

      // Raw write on channel 1 during active lines
      wait_line(1, 10);
      write(12'h160, {14'd0, 2'd1, 16'h0204});
      expect_register[1].push_back(16'h0204);
      expect_value[1].push_back(16'h0777);
      expect_raw[1].push_back(1'b1);
      raw_active[1] = 1'b1;
      write(12'h164, 32'h0777);
      expect_read("I2C_STATUS busy with a raw write", 12'h14C, 32'h0000_0002, 32'h0000_2222);
      expect_read("I2C_RAW_ADDR", 12'h160, {14'd0, 2'd1, 16'h0204});
      expect_read("I2C_RAW_DATA", 12'h164, 32'h0777);
      wait_busy(1, 1'b0, 1000);
      repeat (4) @(negedge clk);
      if (raw_active[1]) fail("raw write did not reach the target");

      // Raw write refused while an exposure pair is being sent
      builder_pair(1, 16'd3111, 16'd311);
      expect_pair(1, 16'd3111, 16'd311);
      wait_line(1, HEIGHT);
      wait_busy(1, 1'b1, 100);
      write(12'h164, 32'h0555);
      expect_read("I2C_STATUS with a refused raw write", 12'h14C, 32'h0000_0202, 32'h0000_2222);
      wait_busy(1, 1'b0, 10000);
      write(12'h14C, 32'h0000_0200);
      expect_read("I2C_STATUS cleared", 12'h14C, 32'h0);

      // A pair that arrives too late in the blanking waits for the next one
      wait_line(2, SENSOR_START - 1);
      builder_pair(2, 16'd6100, 16'd610);
      expect_pair(2, 16'd6100, 16'd610);
      wait_frames(2, 1);
      wait_line(2, 10);
      check("channel 2 late pair", 32'(pairs[2]), 32'd4);

      // No pair while I2C_DEV is 0
      write(12'h140, 32'h0);
      wait_line(3, 10);
      builder_pair(3, 16'd7300, 16'd730);
      wait_frames(3, 1);
      wait_line(3, 10);
      check("channel 3 pairs with I2C_DEV 0", 32'(pairs[3]), 32'd2);
      expect_pair(3, 16'd7300, 16'd730);
      write(12'h140, 32'h36);
      wait_frames(3, 1);
      wait_line(3, 10);
      check("channel 3 pairs with I2C_DEV set again", 32'(pairs[3]), 32'd3);

      // A raw write in the cycle a pair would start wins, and the pair follows
      // it (R28). A probe pair gives that cycle, counted in clk_pix edges from
      // the edge that brings lt_line HEIGHT, and in the next frames the raw
      // write comes one edge before, at and one edge after it.
      begin
        int offset, limit;
        wait_line(1, 10);
        builder_pair(1, 16'd3200, 16'd320);
        expect_pair(1, 16'd3200, 16'd320);
        @(negedge clk);
        reg_addr = 12'h14C;
        wait_line(1, HEIGHT);
        limit = edges + HTOTAL;
        while (!reg_rdata[1] && edges < limit) @(negedge clk);
        offset = edges - height_edge[1];
        if (!reg_rdata[1]) fail("channel 1: the probe pair never started");
        $display("sensor_ctrl: a pair starts %0d clk_pix edges after lt_line reaches %0d", offset, HEIGHT);
        wait_writes(1, 10 * HTOTAL);
        write(12'h160, {14'd0, 2'd1, 16'h0204});

        for (int d = -1; d <= 1; d++) begin
          logic [15:0] raw_value;
          raw_value = 16'h0701 + 16'(d);
          wait_line(1, 10);
          builder_pair(1, 16'd3301 + 16'(d), 16'd331 + 16'(d));
          if (d <= 0) expect_raw_write(1, 16'h0204, raw_value);
          expect_pair(1, 16'd3301 + 16'(d), 16'd331 + 16'(d));
          write_at_edge(height_edge[1] + HTOTAL * VTOTAL + offset + d, 12'h164, 32'(raw_value));
          wait_writes(1, 10 * HTOTAL);
          wait_busy(1, 1'b0, 1000);
          expect_read($sformatf("I2C_STATUS after a raw write %0d edges from a pair start", d), 12'h14C,
                      d > 0 ? 32'h0000_0200 : 32'h0, 32'h0000_2222);
          if (d > 0) write(12'h14C, 32'h0000_0200);
        end
      end

      // The master copies device, register and value at START, so writes
      // during the raw write change only the next one
      wait_line(1, 20);
      expect_raw_write(1, 16'h0204, 16'h0abc);
      write(12'h164, 32'h0abc);
      write(12'h140, 32'h12);
      write(12'h160, {14'd0, 2'd1, 16'h0202});
      wait_busy(1, 1'b0, 1000);
      check("channel 1 device byte on the bus after I2C_DEV changed at START", 32'(bus_device[1]), 32'h6c);
      wait_writes(1, 10);
      expect_read("I2C_STATUS after registers changed during a raw write", 12'h14C, 32'h0, 32'h0000_2222);
      expect_read("I2C_RAW_ADDR written during the raw write", 12'h160, {14'd0, 2'd1, 16'h0202});
      write(12'h140, 32'h36);

      // A pair left from the blanking before, refused or held back because
      // the channel was not live, starts as the next window opens. A builder
      // pair that arrives during that write, or after it, follows in the same
      // blanking and is the one applied.
      for (int variant = 0; variant < 3; variant++) begin
        int    sent;
        string what;
        case (variant)
          0:       what = "refused pair, the new one during the write";
          1:       what = "refused pair, the new one after the write";
          default: what = "pair held back while not live";
        endcase
        wait_line(3, 10);
        if (variant < 2) nack[3] = 1'b1;
        else             ch_live[3] = 1'b0;
        builder_pair(3, 16'd7400 + 16'(variant), 16'd740 + 16'(variant));
        wait_line(3, SENSOR_START);
        nack[3] = 1'b0;
        ch_live[3] = 1'b1;
        write(12'h14C, 32'h0000_0080);
        sent = pairs[3];
        expect_pair(3, 16'd7400 + 16'(variant), 16'd740 + 16'(variant));
        wait_line(3, HEIGHT);
        wait_busy(3, 1'b1, 100);
        if (variant == 1) wait_busy(3, 1'b0, 10 * HTOTAL);
        builder_pair(3, 16'd7500 + 16'(variant), 16'd750 + 16'(variant));
        expect_pair(3, 16'd7500 + 16'(variant), 16'd750 + 16'(variant));
        wait_line(3, 10);
        check($sformatf("channel 3 pairs in the blanking after a %s", what), 32'(pairs[3]), 32'(sent + 2));
      end

      // Sensor reset from SENSOR_CTRL, then frame sync on channels 0 and 2
      wait (reset_high_at[3] >= 0);
      write(12'h064, 32'h0000_0005);
      repeat (3) @(negedge clk);
      check("sensor_reset_n with SENSOR_CTRL bits 0 and 2", 32'(sensor_reset_n), 32'b1010);
      fsync_enabled = 4'b0101;
      write(12'h064, 32'h0000_0050);
      repeat (3) @(negedge clk);
      check("sensor_reset_n released", 32'(sensor_reset_n), 32'b1111);
      repeat (4 * HTOTAL * VTOTAL) @(negedge clk);
      write(12'h064, 32'h0);
      repeat (3) @(negedge clk);
      fsync_enabled = 4'b0000;
      check("fsync pulses of channel 0", 32'(fsync_pulses[0] >= 3), 32'd1);
      check("fsync pulses of channel 2", 32'(fsync_pulses[2] >= 3), 32'd1);
      check("fsync pulses of channels 1 and 3", 32'(fsync_pulses[1] + fsync_pulses[3]), 32'd0);
      wait_frames(0, 1);
    end

    for (int c = 0; c < 4; c++) begin
      if (reset_high_at[c] < 0) fail($sformatf("sensor_reset_n[%0d] never rose", c));
      else if (reset_high_at[c] - reset_released_at < RESET_CYCLES ||
               reset_high_at[c] - reset_released_at > RESET_CYCLES + 2)
        fail($sformatf("sensor_reset_n[%0d] rose %0d cycles after reset", c, reset_high_at[c] - reset_released_at));
      if (expect_register[c].size() != 0) fail($sformatf("channel %0d: %0d writes missing", c, expect_register[c].size()));
      if (target_errors[c] != 0) fail($sformatf("channel %0d: %0d target errors", c, target_errors[c]));
    end
    $display("sensor_ctrl: divider %0d, pairs %0d %0d %0d %0d, writes %0d %0d %0d %0d", I2C_DIVIDER,
             pairs[0], pairs[1], pairs[2], pairs[3], writes[0], writes[1], writes[2], writes[3]);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
