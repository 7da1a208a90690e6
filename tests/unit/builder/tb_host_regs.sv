// host_regs: reset values, read-back, sticky status and the cycles around reset
`timescale 1ns / 1ps

module tb_host_regs;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [3:0]  ch_live, ch_lock, ch_clock_good, ch_loss, ch_late_swap;
  logic        tone_local;
  logic [17:0] iw_knee;
  logic [15:0] iw_slope, exp_thresh;
  logic [8:0]  iw_min;
  logic [18:0] tau_log, knee_lo, knee_hi, delta_lo, delta_hi, delta_slope;
  logic [13:0] out_min, out_max;

  logic [3:0]  g_we, g_swap, reset_chan;
  logic [9:0]  g_addr;
  logic [17:0] g_data;
  logic        reset_sdr, reg_hold, host_irq_n;

  host_regs dut (
    .clk_pix(clk), .rst, .reg_we, .reg_re(1'b0), .reg_addr, .reg_wdata, .reg_rdata, .ch_live, .ch_lock,
    .ch_clock_good, .ch_loss, .ch_late_swap,
    .clk_count('0), .rx_errors('0), .rx_moves('0), .pool_miss('0), .late_swaps('0), .clamp_count('0),
    .g_we, .g_addr, .g_data, .g_swap, .g_pending(4'b0000), .g_active(4'b0000),
    .n_we(), .n_addr(), .n_data(), .ghost_want(), .ghost_on(4'b0000), .ghost_count('0), .chan_reset(4'b0000),
    .reset_chan, .reset_sdr, .reg_hold, .cap_irq_frozen(1'b0), .cap_irq_error(1'b0), .host_irq_n,
    .tone_local, .iw_knee, .iw_slope, .iw_min, .tau_log,
    .out_min, .out_max, .knee_lo, .knee_hi, .delta_lo, .delta_hi, .delta_slope, .exp_thresh
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %s: 0x%08x, expected 0x%08x", what, got, want);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_we = 1'b0;
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] want);
    reg_addr = address;
    #1;
    check(what, reg_rdata, want);
  endtask

  function automatic logic [31:0] port_value(input logic [11:0] address);
    case (address)
      12'h010: return 32'(tone_local);
      12'h014: return 32'(iw_knee);
      12'h018: return 32'(iw_slope);
      12'h01C: return 32'(iw_min);
      12'h020: return 32'($signed(tau_log));
      12'h024: return 32'(out_min);
      12'h028: return 32'(out_max);
      12'h02C: return 32'($signed(knee_lo));
      12'h030: return 32'($signed(knee_hi));
      12'h034: return 32'($signed(delta_lo));
      12'h038: return 32'($signed(delta_hi));
      12'h03C: return 32'($signed(delta_slope));
      12'h04C: return 32'(exp_thresh);
      default: return 32'hdead_beef;
    endcase
  endfunction

  function automatic logic [31:0] stored(input logic [31:0] data, input int width, input int signed_flag);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : (32'd1 << width) - 32'd1;
    stored = data & mask;
    if (signed_flag != 0 && data[width - 1]) stored = stored | ~mask;
  endfunction

  int fd, count;
  string dir;
  int address [32];
  int width [32];
  int signed_flag [32];
  int reset_value [32];
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/builder/unit/vectors";
    fd = $fopen({dir, "/host_regs.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d", count) != 1) $fatal(1, "cannot read %s/host_regs.txt", dir);
    for (int r = 0; r < count; r++)
      if ($fscanf(fd, "%d %d %d %d", address[r], width[r], signed_flag[r], reset_value[r]) != 4)
        $fatal(1, "register list ends early");

    rst           = 1'b1;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    ch_live       = 4'b0101;
    ch_lock       = 4'b0011;
    ch_clock_good = 4'b1110;
    ch_loss       = 4'b1111;
    ch_late_swap  = 4'b1111;
    repeat (3) @(negedge clk);

    // Writes are refused in reset
    write(12'h024, 32'h1234);
    ch_loss      = '0;
    ch_late_swap = '0;

    // Reset values
    @(negedge clk);
    rst = 1'b0;
    expect_read("ID", 12'h000, 32'h4646_0001);
    expect_read("CH_STATUS after reset", 12'h004, 32'h0405_0603);
    for (int r = 0; r < count; r++) begin
      value = stored(32'(reset_value[r]), width[r], signed_flag[r]);
      expect_read($sformatf("reset value at 0x%03x", address[r]), 12'(address[r]), value);
      check($sformatf("reset port at 0x%03x", address[r]), port_value(12'(address[r])), value);
    end

    // Every register with all ones, then with a walking pattern
    foreach (address[r]) begin
      if (r >= count) break;
      write(12'(address[r]), 32'hffff_ffff);
      value = stored(32'hffff_ffff, width[r], signed_flag[r]);
      expect_read($sformatf("all ones at 0x%03x", address[r]), 12'(address[r]), value);
      @(negedge clk);
      check($sformatf("all ones port at 0x%03x", address[r]), port_value(12'(address[r])), value);
      write(12'(address[r]), 32'h0002_a5a5 ^ 32'(r));
      value = stored(32'h0002_a5a5 ^ 32'(r), width[r], signed_flag[r]);
      if (address[r] == 32'h01C && value == 0) value = 1;
      expect_read($sformatf("pattern at 0x%03x", address[r]), 12'(address[r]), value);
    end

    // Odd cases: a zero IW_MIN, a write to ID, a hole in the map
    write(12'h01C, 32'h0);
    expect_read("IW_MIN floor", 12'h01C, 32'd1);
    write(12'h000, 32'h0);
    expect_read("ID after a write", 12'h000, 32'h4646_0001);
    write(12'h008, 32'hffff_ffff);
    expect_read("unmapped address", 12'h008, 32'h0);
    for (int a = 'h040; a <= 'h048; a += 4) begin
      write(12'(a), 32'hffff_ffff);
      expect_read($sformatf("former default statistics register 0x%03x", a), 12'(a), 32'h0);
    end

    // Sticky bits: set by a pulse, kept by a zero write, cleared by a one
    ch_live       = 4'b1111;
    ch_lock       = 4'b1111;
    ch_clock_good = 4'b1111;
    @(negedge clk);
    ch_loss = 4'b0100;
    @(negedge clk);
    ch_loss = 4'b0000;
    ch_late_swap = 4'b1000;
    @(negedge clk);
    ch_late_swap = 4'b0000;
    expect_read("sticky set", 12'h004, 32'h170f_0707);
    write(12'h004, 32'h0000_0000);
    expect_read("sticky kept", 12'h004, 32'h170f_0707);
    write(12'h004, 32'h1000_0000);
    expect_read("late swap cleared", 12'h004, 32'h070f_0707);

    // A set in the cycle of a clearing write wins
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = 12'h004;
    reg_wdata = 32'h0008_0000;
    ch_loss   = 4'b0100;
    @(negedge clk);
    reg_we  = 1'b0;
    ch_loss = 4'b0000;
    expect_read("set beats clear", 12'h004, 32'h070f_0707);
    write(12'h004, 32'h0008_0000);
    expect_read("loss cleared", 12'h004, 32'h0707_0707);

    // Reset in mid-traffic, then a write in the first cycle after it ends
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = 12'h028;
    reg_wdata = 32'h0123;
    rst       = 1'b1;
    @(negedge clk);
    reg_we = 1'b0;
    expect_read("read during reset", 12'h028, 32'd0);
    rst = 1'b0;
    expect_read("write during reset refused", 12'h028, 32'd16380);
    reg_we    = 1'b1;
    reg_addr  = 12'h028;
    reg_wdata = 32'h0321;
    @(negedge clk);
    reg_we = 1'b0;
    expect_read("first write after reset", 12'h028, 32'h0321);

    if (errors == 0) $display("PASS tb_host_regs");
    else             $display("FAIL tb_host_regs %0d errors", errors);
    $finish;
  end

endmodule
