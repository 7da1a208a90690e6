// host_regs N table ports and ghost rejection registers against a model of their rules
`timescale 1ns / 1ps

module tb_host_ghost;

  logic clk = 1'b0;
  always #(1000.0 / 105.6 / 2.0) clk = ~clk;

  logic              rst = 1'b1;
  logic              reg_we = 1'b0, reg_re = 1'b0;
  logic [11:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic [3:0]        ch_live = '0, ch_lock = '0, ch_clock_good = '0, ch_loss = '0, ch_late_swap = '0;
  logic [3:0][15:0]  clk_count = '0, rx_errors = '0, rx_moves = '0, pool_miss = '0, late_swaps = '0;
  logic [3:0][21:0]  clamp_count = '0;
  logic [3:0]        g_we, g_swap;
  logic [9:0]        g_addr;
  logic [17:0]       g_data;
  logic [3:0]        g_pending = '0, g_active = '0;
  logic [3:0]        reset_chan;
  logic              reset_sdr, reg_hold;
  logic              cap_irq_frozen = 1'b0, cap_irq_error = 1'b0;
  logic              host_irq_n;
  logic              tone_local;
  logic [17:0]       iw_knee;
  logic [15:0]       iw_slope, exp_thresh;
  logic [8:0]        iw_min;
  logic [18:0]       tau_log, knee_lo, knee_hi, delta_lo, delta_hi, delta_slope;
  logic [13:0]       out_min, out_max;
  logic [3:0]        n_we;
  logic [9:0]        n_addr;
  logic [17:0]       n_data;
  logic [3:0]        ghost_want;
  logic [3:0]        ghost_on = '0;
  logic [3:0][21:0]  ghost_count = '0;
  logic [3:0]        chan_reset = '0;

  host_regs dut (
    .clk_pix(clk), .rst, .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata, .ch_live, .ch_lock,
    .ch_clock_good, .ch_loss, .ch_late_swap, .clk_count, .rx_errors, .rx_moves, .pool_miss, .late_swaps,
    .clamp_count, .g_we, .g_addr, .g_data, .g_swap, .g_pending, .g_active, .reset_chan, .reset_sdr,
    .reg_hold, .cap_irq_frozen, .cap_irq_error, .host_irq_n, .tone_local, .iw_knee, .iw_slope,
    .iw_min, .tau_log, .out_min, .out_max, .knee_lo, .knee_hi, .delta_lo, .delta_hi, .delta_slope,
    .exp_thresh, .n_we, .n_addr, .n_data, .ghost_want, .ghost_on, .ghost_count, .chan_reset
  );

  localparam logic [11:0] IRQ_STATUS = 12'h068;

  function automatic logic [11:0] n_register(input int c, input int word);
    return 12'(12'h180 + 16 * c + 4 * word);
  endfunction

  int errors = 0;
  string model_fault = "";

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $realtime, what);
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: 0x%08x, expected 0x%08x", what, got, want));
  endtask

  // Register model. A model fault changes one rule, so that the run must fail.
  logic [9:0] next_address [4];
  logic [3:0] enable = '1, complete = '1, refused = '0;
  logic [3:0] loading = '0, whole = '0;
  logic       irq_refused = 1'b0;

  function automatic bit fault(input string name);
    return model_fault == name;
  endfunction

  function automatic logic [3:0] want_model();
    return fault("want_enable_only") ? enable : enable & complete;
  endfunction

  function automatic logic [31:0] ctrl_model(input int c);
    logic active;
    active = fault("active_zero") ? 1'b0 : ghost_on[c];
    return {27'd0, active, refused[c], 1'b0, complete[c], enable[c]};
  endfunction

  task automatic model_rst();
    for (int c = 0; c < 4; c++) next_address[c] = '0;
    enable      = fault("enable_reset_0") ? 4'b0000 : 4'b1111;
    refused     = '0;
    loading     = '0;
    whole       = '0;
    irq_refused = 1'b0;
    if (fault("rst_sets_complete")) complete = '1;
  endtask

  // n port: every accepted write with its address and data, within three cycles
  logic [1:0]  expect_channel [$];
  logic [9:0]  expect_address [$];
  logic [17:0] expect_data [$];
  int          n_writes = 0, n_refusals = 0;

  always @(posedge clk) begin
    if (n_we != '0) begin
      n_writes++;
      if ($countones(n_we) != 1) fail($sformatf("n_we 0x%x", n_we));
      if (expect_channel.size() == 0) begin
        fail($sformatf("unexpected n_we 0x%x (n_addr 0x%03x)", n_we, n_addr));
      end else begin
        check("n_we channel", 32'(n_we), 32'(4'b0001 << expect_channel.pop_front()));
        check("n_addr", 32'(n_addr), 32'(expect_address.pop_front()));
        check("n_data", 32'(n_data), 32'(expect_data.pop_front()));
      end
    end
  end

  // ghost_want follows enable & complete, up to three cycles late
  logic [3:0] want_history [4];
  bit         watch_want = 1'b0;

  always @(negedge clk) begin
    want_history[3] = want_history[2];
    want_history[2] = want_history[1];
    want_history[1] = want_history[0];
    want_history[0] = want_model();
    if (watch_want && !rst && ghost_want !== want_history[0] && ghost_want !== want_history[1] &&
        ghost_want !== want_history[2] && ghost_want !== want_history[3])
      fail($sformatf("ghost_want %b, enable %b complete %b", ghost_want, enable, complete));
  end

  // Bus access, driven and checked away from the clock edge
  // With now set the write goes out at the present falling edge, so that it
  // can land in the first cycle after a reset input falls.
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input bit now = 1'b0);
    if (!now) @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_we = 1'b0;
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] want);
    @(negedge clk);
    reg_re   = 1'b1;
    reg_addr = address;
    #1;
    check($sformatf("%s at 0x%03x", what, address), reg_rdata, want);
    @(negedge clk);
    reg_re = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_address(input int c, input logic [31:0] data);
    bus_write(n_register(c, 0), data);
    next_address[c] = data[9:0];
    loading[c]      = data[9:0] == 10'd0;
    whole[c]        = 1'b0;
  endtask

  // The model changes ahead of the write, so that ghost_want may only lag it
  task automatic write_ctrl(input int c, input logic [31:0] data);
    enable[c] = data[0];
    if (data[2] && ((whole[c] && next_address[c] == 10'd0) || fault("commit_any"))) complete[c] = 1'b1;
    if (data[3] && !fault("refused_not_w1c")) refused[c] = 1'b0;
    bus_write(n_register(c, 2), data);
  endtask

  // N_DATA with the model's own decision
  task automatic write_data(input int c, input logic [31:0] data, input bit now = 1'b0);
    bit refuse;
    refuse = (chan_reset[c] && !fault("accept_in_chan_reset")) ||
             (enable[c] && complete[c] && !fault("accept_when_pending")) ||
             (ghost_on[c] && !fault("accept_when_active"));
    if (!refuse) begin
      expect_channel.push_back(2'(c));
      expect_address.push_back(next_address[c]);
      expect_data.push_back(data[17:0]);
      if (loading[c] && next_address[c] == 10'd1023) whole[c] = 1'b1;
      if (!fault("no_increment")) next_address[c] = next_address[c] + 10'd1;
    end else begin
      n_refusals++;
      loading[c] = 1'b0;
      whole[c]   = 1'b0;
      refused[c] = 1'b1;
      if (!fault("no_irq")) irq_refused = 1'b1;
    end
    if (!fault("keep_complete")) complete[c] = 1'b0;
    bus_write(n_register(c, 1), data, now);
  endtask

  task automatic expect_no_pending_writes(input string what);
    cycles(3);
    if (expect_channel.size() != 0) begin
      fail($sformatf("%s: %0d accepted N_DATA writes never reached n_we", what, expect_channel.size()));
      expect_channel.delete();
      expect_address.delete();
      expect_data.delete();
    end
  endtask

  task automatic expect_channel_state(input string what, input int c);
    logic [21:0] count;
    count = ghost_count[c];
    expect_no_pending_writes(what);
    expect_read($sformatf("%s: N_ADDR[%0d]", what, c), n_register(c, 0), 32'(next_address[c]));
    expect_read($sformatf("%s: N_CTRL[%0d]", what, c), n_register(c, 2), ctrl_model(c));
    expect_read($sformatf("%s: GHOST_COUNT[%0d]", what, c), n_register(c, 3),
                fault("count_20_bits") ? 32'(count[19:0]) : 32'(count));
  endtask

  task automatic expect_all(input string what);
    for (int c = 0; c < 4; c++) expect_channel_state(what, c);
    expect_read($sformatf("%s: IRQ_STATUS", what), IRQ_STATUS, {26'd0, irq_refused, 5'd0});
    if (ghost_want !== want_model()) fail($sformatf("%s: ghost_want %b, expected %b", what, ghost_want, want_model()));
  endtask

  task automatic clear_refused(input int c);
    write_ctrl(c, {28'd0, 1'b1, 2'b00, enable[c]});
    bus_write(IRQ_STATUS, 32'h20);
    irq_refused = 1'b0;
  endtask

  int seed = 7;

  initial begin
    void'($value$plusargs("model_fault=%s", model_fault));
    $timeformat(-9, 1, " ns", 0);
    for (int c = 0; c < 4; c++) begin
      next_address[c]   = '0;
      ghost_count[c]    = 22'h20_0000 | 22'(22'h0_1357 * (c + 1));
      want_history[c]   = 4'b1111;
    end

    // An N_DATA write in rst_sys goes nowhere
    cycles(4);
    bus_write(n_register(0, 0), 32'h155);
    bus_write(n_register(0, 1), 32'h3_0303);
    expect_no_pending_writes("N_DATA in rst_sys");

    // Release, and an N_DATA write in the first cycle after it. The test is
    // pending after reset (enable and complete), so it is refused.
    @(posedge clk);
    rst <= 1'b0;
    model_rst();
    write_data(1, 32'h1_2345);

    // Channel 0 saw a write during reset. Whether that counts as a write to N
    // is not ruled, so its complete bit is taken as read.
    @(negedge clk);
    reg_re   = 1'b1;
    reg_addr = n_register(0, 2);
    #1;
    $display("host_regs: N_CTRL[0] after an N_DATA write in rst_sys reads 0x%02x", reg_rdata[4:0]);
    complete[0] = reg_rdata[1];
    @(negedge clk);
    reg_re = 1'b0;
    watch_want = 1'b1;
    expect_all("after rst_sys");

    // Refused bit and IRQ_STATUS bit 5 clear by writing 1
    clear_refused(1);
    expect_all("refused cleared");

    // Active reads the merge's state, and GHOST_COUNT its count
    ghost_on = 4'b1010;
    for (int c = 0; c < 4; c++) ghost_count[c] = 22'($random(seed)) | 22'h20_0001;
    cycles(2);
    expect_all("active and counts");
    ghost_on = 4'b0101;
    for (int c = 0; c < 4; c++) ghost_count[c] = ~ghost_count[c];
    cycles(2);
    expect_all("active and counts inverted");
    ghost_on = 4'b1111;

    // Load of every channel: enable off, refused while still active, then
    // accepted once active falls, with N_ADDR wrapping at 1,023
    for (int c = 0; c < 4; c++) begin
      write_ctrl(c, 32'h0);
      expect_all($sformatf("channel %0d enable off", c));
      write_data(c, 32'h0_0001);
      expect_all($sformatf("channel %0d N_DATA while active", c));
      clear_refused(c);

      ghost_on[c] = 1'b0;
      write_address(c, 32'hFFFF_FFFD);
      for (int n = 0; n < 5; n++) write_data(c, $random(seed));
      expect_all($sformatf("channel %0d five writes across the wrap", c));

      // Enable back on without a commit: still off, and writes still taken
      write_ctrl(c, 32'h1);
      write_data(c, 32'h3_FFFF);
      expect_all($sformatf("channel %0d enable without commit", c));

      // Commit, which reads back as 0
      write_ctrl(c, 32'h5);
      expect_all($sformatf("channel %0d commit", c));

      // Pending: enable and complete with the merge not yet on
      write_data(c, 32'h2_AAAA);
      expect_all($sformatf("channel %0d N_DATA while pending", c));
      clear_refused(c);
      write_ctrl(c, 32'h5);
      ghost_on[c] = 1'b1;
      cycles(2);
      expect_all($sformatf("channel %0d on", c));
    end

    // Channel reset in the middle of a load. Writes in the reset are refused
    // and clear complete, the first write after it is taken, and the commit
    // after the load is ignored.
    write_ctrl(2, 32'h0);
    ghost_on[2] = 1'b0;
    write_address(2, 32'd0);
    for (int n = 0; n < 3; n++) write_data(2, $random(seed));
    chan_reset[2] = 1'b1;
    cycles(2);
    write_data(2, 32'h1_1111);
    write_data(2, 32'h1_2222);
    expect_all("N_DATA in chan_reset");
    write_ctrl(2, 32'h1);
    expect_all("enable on in chan_reset");
    chan_reset[2] = 1'b0;
    write_data(2, 32'h1_3333, 1'b1);
    expect_all("N_DATA in the first cycle after chan_reset");
    clear_refused(2);
    write_ctrl(2, 32'h5);
    expect_all("commit after chan_reset");

    // A whole table on channel 3, so that the reset below meets a set
    // complete bit that it must keep
    ghost_on[3] = 1'b0;
    write_ctrl(3, 32'h0);
    write_address(3, 32'd0);
    for (int n = 0; n < 1024; n++) write_data(3, 32'(n));
    write_ctrl(3, 32'h5);
    expect_all("channel 3 whole load before rst_sys");

    // rst_sys in the middle of a load: enable returns, complete stays 0, and
    // the commit after the rest of the load is ignored. Channel 3 keeps its
    // complete bit.
    write_ctrl(1, 32'h0);
    ghost_on[1] = 1'b0;
    write_address(1, 32'd600);
    for (int n = 0; n < 4; n++) write_data(1, $random(seed));
    expect_all("before rst_sys in a load");
    @(negedge clk);
    rst = 1'b1;
    cycles(3);
    @(negedge clk);
    rst = 1'b0;
    model_rst();
    if (fault("rst_clears_complete")) complete = '0;
    expect_all("after rst_sys in a load");
    write_address(1, 32'd604);
    write_data(1, 32'h0_0604);
    expect_all("load resumed after rst_sys");
    write_ctrl(1, 32'h5);
    expect_all("commit after rst_sys");

    // Whole loads from entry 0: the commit takes, and a commit one entry
    // short, or after a refusal in the load, is ignored
    for (int c = 0; c < 4; c++) begin
      ghost_on[c] = 1'b0;
      write_ctrl(c, 32'h0);
      clear_refused(c);
      write_address(c, 32'd0);
      for (int n = 0; n < 1024; n++) write_data(c, 32'(n * 37 + c));
      write_ctrl(c, 32'h5);
      expect_all($sformatf("channel %0d whole load and commit", c));
      write_data(c, 32'h2_AAAA);
      expect_all($sformatf("channel %0d N_DATA while pending after a whole load", c));
      clear_refused(c);
      write_ctrl(c, 32'h0);
      ghost_on[c] = 1'b0;
      cycles(2);
      write_address(c, 32'd0);
      for (int n = 0; n < 1023; n++) write_data(c, 32'(n));
      write_ctrl(c, 32'h5);
      expect_all($sformatf("channel %0d commit one entry short", c));
      write_data(c, 32'h0_03FF);
      write_ctrl(c, 32'h5);
      expect_all($sformatf("channel %0d commit after the last entry", c));
      write_ctrl(c, 32'h0);
      write_address(c, 32'd0);
      for (int n = 0; n < 500; n++) write_data(c, 32'(n));
      chan_reset[c] = 1'b1;
      cycles(2);
      for (int n = 500; n < 510; n++) write_data(c, 32'(n));
      chan_reset[c] = 1'b0;
      cycles(2);
      for (int n = 510; n < 1024; n++) write_data(c, 32'(n));
      write_ctrl(c, 32'h5);
      expect_all($sformatf("channel %0d commit after a load cut by chan_reset", c));
      clear_refused(c);
    end

    // Channels stay apart: a refusal on one leaves the others alone
    ghost_on = 4'b0000;
    write_ctrl(0, 32'h0);
    write_address(0, 32'd10);
    write_address(3, 32'd20);
    write_data(3, 32'h0_0020);
    write_data(0, 32'h0_0010);
    write_data(0, 32'h0_0011);
    expect_all("channels apart");
    write_ctrl(0, 32'h5);
    write_ctrl(3, 32'hD);
    bus_write(IRQ_STATUS, 32'h20);
    irq_refused = 1'b0;
    expect_all("end");

    expect_no_pending_writes("end");
    $display("host_regs: %0d N table writes, %0d refusals", n_writes, n_refusals);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
