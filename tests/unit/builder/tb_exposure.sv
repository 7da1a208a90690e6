// curve_builder exposure pairs against the model's exposure_update
`timescale 1ns / 1ps

module tb_exposure;

  parameter int    TILES_X = 8;
  parameter int    TILES_Y = 6;
  parameter int    WIDTH   = 256;
  parameter int    HEIGHT  = 96;
  parameter int    VTOTAL  = 120;
  parameter string NAME    = "exposure_short";

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst;
  logic [3:0]       st_ready;
  logic [9:0]       st_addr;
  logic [3:0][23:0] st_data;
  logic [3:0]       st_done;
  logic [3:0][15:0] st_t_long, st_t_short;
  logic [15:0]      exp_thresh;
  logic [3:0]       exp_we;
  logic [15:0]      exp_long, exp_short;
  logic [3:0]       cw_we, cw_param_we, cw_commit;
  logic [7:0]       cw_tile;
  logic [5:0]       cw_index;
  logic [17:0]      cw_data, cw_base;
  logic [3:0]       cw_shift;
  logic             cw_both;
  logic [3:0]       bank_pending;
  logic             init_done;

  curve_builder #(
    .TILES_X(TILES_X), .TILES_Y(TILES_Y), .WIDTH(WIDTH), .HEIGHT(HEIGHT), .VTOTAL(VTOTAL)
  ) dut (
    .clk_pix(clk), .rst, .st_ready, .st_addr, .st_data, .st_done, .st_t_long, .st_t_short,
    .cw_we, .cw_tile, .cw_index, .cw_data, .cw_param_we, .cw_base, .cw_shift, .cw_commit,
    .cw_both, .bank_pending, .exp_we, .exp_long, .exp_short,
    .reg_hold(1'b0), .local_mode(1'b1), .tau_log(19'(-35405)), .out_min(14'd0), .out_max(14'd16380),
    .knee_lo(19'(-24576)), .knee_hi(19'd24576), .delta_lo(19'd8192), .delta_hi(19'(-4096)),
    .delta_slope(19'(-16384)), .exp_thresh, .init_done
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Statistics banks, two cycles from st_addr to st_data like tile_stats
  logic [23:0] stats_bank [4][1024];
  logic [23:0] stats_read [4];

  always @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      stats_read[c] <= stats_bank[c][st_addr];
      st_data[c]    <= stats_read[c];
    end

  // Tone maps take a committed bank eight cycles later
  int swap_left [4];

  always @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (rst) begin
        bank_pending[c] <= 1'b0;
        swap_left[c] = 0;
      end else if (cw_commit[c]) begin
        bank_pending[c] <= 1'b1;
        swap_left[c] = 8;
      end else if (swap_left[c] > 0) begin
        swap_left[c]--;
        if (swap_left[c] == 0) bank_pending[c] <= 1'b0;
      end

  // Pairs as they come out
  int       pair_count [4];
  bit [15:0] pair_long [4];
  bit [15:0] pair_short [4];

  always @(posedge clk)
    if (!rst)
      for (int c = 0; c < 4; c++)
        if (exp_we[c]) begin
          if (!init_done) fail($sformatf("exp_we[%0d] during the init fill", c));
          if ($countones(exp_we) != 1) fail($sformatf("exp_we is %b", exp_we));
          pair_count[c]++;
          pair_long[c]  = exp_long;
          pair_short[c] = exp_short;
        end

  // Cases
  int    fd, cases, words, address, value, channel;
  int    t_long, t_short, threshold, want_long, want_short;
  int    served, held;
  string dir;

  task automatic read_int(output int v);
    if ($fscanf(fd, "%d", v) != 1) begin
      $display("ERROR: %s.txt ends early", NAME);
      $finish;
    end
  endtask

  initial begin
    rst        = 1'b1;
    st_ready   = '0;
    st_t_long  = '0;
    st_t_short = '0;
    exp_thresh = 16'd512;
    foreach (pair_count[c]) pair_count[c] = 0;

    if (!$value$plusargs("vectors=%s", dir)) dir = "build/builder/unit/vectors";
    fd = $fopen({dir, "/", NAME, ".txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s.txt", dir, NAME);
    read_int(cases);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    fork
      wait (init_done);
      begin
        repeat (50000) @(posedge clk);
        fail("init_done timeout");
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);

    served = 0;
    held = 0;
    for (int n = 0; n < cases; n++) begin
      channel = n % 4;
      read_int(t_long);
      read_int(t_short);
      read_int(threshold);
      read_int(want_long);
      read_int(want_short);
      read_int(words);

      // Words the builder must not read hold a pattern that fails any step
      for (int a = 0; a < 1024; a++) stats_bank[channel][a] = 24'hA5A5A5 ^ 24'(a * 40503);
      for (int w = 0; w < words; w++) begin
        read_int(address);
        read_int(value);
        stats_bank[channel][address] = 24'(value);
      end

      @(negedge clk);
      st_t_long[channel]  = 16'(t_long);
      st_t_short[channel] = 16'(t_short);
      exp_thresh          = 16'(threshold);
      st_ready[channel]   = 1'b1;
      fork
        begin
          wait (st_done[channel]);
          @(negedge clk);
          st_ready[channel] = 1'b0;
          wait (pair_count[channel] > 0);
        end
        begin
          repeat (400000) @(posedge clk);
          fail($sformatf("case %0d: no st_done and pair on channel %0d", n, channel));
        end
      join_any
      disable fork;

      // The pair is taken at the build start, so the inputs may move now
      st_t_long[channel]  = 16'hdead;
      st_t_short[channel] = 16'hbeef;
      exp_thresh          = 16'h0;
      repeat (30) @(negedge clk);

      if (pair_count[channel] != 1)
        fail($sformatf("case %0d: %0d pairs on channel %0d", n, pair_count[channel], channel));
      else if (pair_long[channel] != 16'(want_long) || pair_short[channel] != 16'(want_short))
        fail($sformatf("case %0d: T %0d / %0d with threshold %0d gives %0d / %0d, model %0d / %0d", n,
                       t_long, t_short, threshold, pair_long[channel], pair_short[channel],
                       want_long, want_short));
      for (int c = 0; c < 4; c++)
        if (c != channel && pair_count[c] != 0)
          fail($sformatf("case %0d: pair on channel %0d, channel %0d was served", n, c, channel));
      if (want_long == t_long && want_short == t_short)
        held++;
      pair_count[channel] = 0;
      served++;
    end

    if (errors == 0) $display("PASS tb_exposure %s, %0d pairs bit-exact, %0d keep both times", NAME, served, held);
    else             $display("FAIL tb_exposure %s, %0d errors", NAME, errors);
    $finish;
  end

endmodule
