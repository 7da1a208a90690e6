// host_regs against a register model built from the register tables
`timescale 1ns / 1ps

module tb_host_registers;

  localparam logic [31:0] ID_VALUE = 32'h4646_0001;

  logic clk = 1'b0;
  always #(1000.0 / 105.6 / 2.0) clk = ~clk;

  logic              rst = 1'b1;
  logic              reg_we = 1'b0, reg_re = 1'b0;
  logic [11:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic [3:0]        ch_live = '0, ch_lock = '0, ch_clock_good = '0, ch_loss = '0, ch_late_swap = '0;
  logic [3:0][15:0]  clk_count, rx_errors, rx_moves, pool_miss, late_swaps;
  logic [3:0][21:0]  clamp_count;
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

  host_regs dut (
    .clk_pix(clk), .rst, .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata, .ch_live, .ch_lock,
    .ch_clock_good, .ch_loss, .ch_late_swap, .clk_count, .rx_errors, .rx_moves, .pool_miss, .late_swaps,
    .clamp_count, .g_we, .g_addr, .g_data, .g_swap, .g_pending, .g_active,
    .n_we(), .n_addr(), .n_data(), .ghost_want(), .ghost_on(4'b0000), .ghost_count('0), .chan_reset(4'b0000),
    .reset_chan, .reset_sdr,
    .reg_hold, .cap_irq_frozen, .cap_irq_error, .host_irq_n, .tone_local, .iw_knee, .iw_slope,
    .iw_min, .tau_log, .out_min, .out_max, .knee_lo, .knee_hi, .delta_lo, .delta_hi, .delta_slope,
    .exp_thresh
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: 0x%08x, expected 0x%08x", what, got, want));
  endtask

  // Read-only inputs
  initial
    for (int c = 0; c < 4; c++) begin
      clk_count[c]   = 16'h1400 + 16'(c);
      rx_errors[c]   = 16'hE000 + 16'(c);
      rx_moves[c]    = 16'h6D00 + 16'(c);
      pool_miss[c]   = 16'hB100 + 16'(c);
      late_swaps[c]  = 16'h5A00 + 16'(c);
      clamp_count[c] = 22'h3C_0000 + 22'(c);
    end

  // Register tables
  //
  // kind: 0 reads 0, 1 read/write, 2 constant, 3 input, 4 special, 5 N table block (not checked here)
  function automatic int kind(input logic [11:0] address);
    if (address[11:6] == 6'h06) return 5;
    case (address)
      12'h000: return 2;
      12'h004, 12'h068, 12'h100, 12'h108, 12'h110, 12'h118, 12'h120, 12'h128, 12'h130, 12'h138: return 4;
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
      12'h038, 12'h03C, 12'h04C, 12'h050, 12'h060, 12'h06C: return 1;
      default: return (address >= 12'h080 && address < 12'h0E0) ? 3 : 0;
    endcase
  endfunction

  function automatic int width(input logic [11:0] address);
    case (address)
      12'h010, 12'h050: return 1;
      12'h014: return 18;
      12'h018, 12'h04C: return 16;
      12'h01C: return 9;
      12'h020, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: return 19;
      12'h024, 12'h028: return 14;
      12'h060: return 5;
      12'h06C: return 7;
      default: return 32;
    endcase
  endfunction

  function automatic bit is_signed(input logic [11:0] address);
    case (address)
      12'h020, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      12'h010: return 32'd1;
      12'h014: return 32'd8192;
      12'h018: return 32'd960;
      12'h01C: return 32'd16;
      12'h020: return -32'sd35405;
      12'h028: return 32'd16380;
      12'h02C: return -32'sd24576;
      12'h030: return 32'd24576;
      12'h034: return 32'd8192;
      12'h038: return -32'sd4096;
      12'h03C: return -32'sd16384;
      12'h04C: return 32'd512;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] stored(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] mask;
    mask = width(address) == 32 ? '1 : (32'd1 << width(address)) - 32'd1;
    stored = data & mask;
    if (is_signed(address) && data[width(address) - 1]) stored = stored | ~mask;
  endfunction

  function automatic logic [31:0] input_value(input logic [11:0] address);
    int c;
    c = address[3:2];
    case (address[11:4])
      8'h08: return 32'(clk_count[c]);
      8'h09: return 32'(rx_errors[c]);
      8'h0A: return 32'(pool_miss[c]);
      8'h0B: return 32'(late_swaps[c]);
      8'h0D: return 32'(rx_moves[c]);
      default: return 32'(clamp_count[c]);
    endcase
  endfunction

  // Model state
  logic [31:0] shadow [1024];
  logic [3:0]  loss_seen = '0, late_seen = '0;
  logic [6:0]  irq_status = '0;
  logic [9:0]  g_address [4];
  logic [3:0]  g_refused = '0;

  task automatic model_reset();
    for (int n = 0; n < 1024; n++) shadow[n] = reset_value(12'(4 * n));
    loss_seen  = '0;
    late_seen  = '0;
    irq_status = '0;
    g_refused  = '0;
    for (int c = 0; c < 4; c++) g_address[c] = '0;
  endtask

  function automatic logic [31:0] expected(input logic [11:0] address);
    int c;
    c = address[5:4];
    case (kind(address))
      1: return shadow[address[11:2]];
      2: return ID_VALUE;
      3: return input_value(address);
      4: begin
        if (address == 12'h004) begin
          for (int k = 0; k < 4; k++)
            expected[8*k +: 8] = {3'b000, late_seen[k], loss_seen[k], ch_clock_good[k], ch_lock[k], ch_live[k]};
          return expected;
        end
        if (address == 12'h068) return 32'(irq_status);
        if (address[3:2] == 2'd0) return 32'(g_address[c]);
        return {29'd0, g_active[c], g_refused[c], g_pending[c]};
      end
      default: return 32'd0;
    endcase
  endfunction

  // Bus access, driven and checked away from the clock edge
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_we = 1'b0;
    if (!rst) begin
      if (kind(address) == 1) shadow[address[11:2]] = stored(address, data);
      if (address == 12'h004) begin
        for (int k = 0; k < 4; k++) begin
          if (data[8*k + 3]) loss_seen[k] = 1'b0;
          if (data[8*k + 4]) late_seen[k] = 1'b0;
        end
      end
      if (address == 12'h068) irq_status = irq_status & ~data[6:0];
      if (address[11:6] == 6'h04 && address[3:2] == 2'd0) g_address[address[5:4]] = data[9:0];
      if (address[11:6] == 6'h04 && address[3:2] == 2'd2)
        for (int c = 0; c < 4; c++) if (c == address[5:4] && data[1]) g_refused[c] = 1'b0;
    end
  endtask

  task automatic expect_read(input string what, input logic [11:0] address);
    @(negedge clk);
    reg_re   = 1'b1;
    reg_addr = address;
    #1;
    if (kind(address) != 5) check($sformatf("%s at 0x%03x", what, address), reg_rdata, expected(address));
    @(negedge clk);
    reg_re = 1'b0;
  endtask

  task automatic read_all(input string what);
    for (int n = 0; n < 1024; n++) expect_read(what, 12'(4 * n));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Interrupt output against the model, up to three cycles late
  logic [3:0] irq_history = '1;
  logic [6:0] irq_enable_model;

  always @(negedge clk) begin
    irq_enable_model = shadow[12'h06C >> 2][6:0];
    irq_history = {irq_history[2:0], (irq_status & irq_enable_model) == '0};
    if (!rst && host_irq_n !== irq_history[0] && host_irq_n !== irq_history[1] &&
        host_irq_n !== irq_history[2] && host_irq_n !== irq_history[3])
      fail($sformatf("host_irq_n %b, status 0x%02x enable 0x%02x", host_irq_n, irq_status, irq_enable_model));
  end

  // Sticky sources, set by one-cycle pulses from the testbench
  task automatic pulse_loss(input int c);
    @(negedge clk);
    ch_loss[c] = 1'b1;
    @(negedge clk);
    ch_loss[c] = 1'b0;
    loss_seen[c] = 1'b1;
    irq_status[1 + c] = 1'b1;
  endtask

  // g port: accepted writes with their expected address and data
  logic [1:0]  g_expect_channel [$];
  logic [9:0]  g_expect_address [$];
  logic [17:0] g_expect_data [$];
  int          g_writes = 0, swaps = 0;

  always @(posedge clk) begin
    if (g_we != '0) begin
      g_writes++;
      if ($countones(g_we) != 1) fail($sformatf("g_we 0x%x", g_we));
      if (g_expect_channel.size() == 0) fail($sformatf("unexpected g_we 0x%x", g_we));
      else begin
        check("g_we channel", 32'(g_we), 32'(4'b0001 << g_expect_channel.pop_front()));
        check("g_addr", 32'(g_addr), 32'(g_expect_address.pop_front()));
        check("g_data", 32'(g_data), 32'(g_expect_data.pop_front()));
      end
    end
    if (g_swap != '0) swaps++;
  end

  // A G_DATA write while the swap is pending is refused, and so is one in the swap cycle
  task automatic g_write(input int c, input logic [31:0] data, input bit refused);
    if (!refused) begin
      g_expect_channel.push_back(2'(c));
      g_expect_address.push_back(g_address[c]);
      g_expect_data.push_back(data[17:0]);
      g_address[c] = g_address[c] + 10'd1;
    end
    write(12'(12'h104 + 16 * c), data);
    if (refused) begin
      g_refused[c] = 1'b1;
      irq_status[5] = 1'b1;
    end
  endtask

  // Align_merge side of a swap: pending after the request, cleared with the bank change.
  // The change comes a little after the clock edge, like a flop output, so that
  // a write in the swap cycle sees the swap still pending in every simulator.
  task automatic merge_swap(input int c);
    #0.5;
    g_active[c]  = ~g_active[c];
    g_pending[c] = 1'b0;
  endtask

  always @(posedge clk)
    for (int c = 0; c < 4; c++) if (g_swap[c]) g_pending[c] <= 1'b1;

  // Pixel-path copies
  function automatic logic [31:0] copy(input logic [11:0] address);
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
      default: return 32'(exp_thresh);
    endcase
  endfunction

  task automatic check_copies(input string what);
    logic [11:0] address;
    for (int n = 0; n < 13; n++) begin
      address = n == 12 ? 12'h04C : 12'(12'h010 + 4 * n);
      check($sformatf("%s %03x", what, address), copy(address), shadow[address[11:2]]);
    end
  endtask

  // Group of three under REG_HOLD: every cycle shows all old or all new
  logic [31:0] group_old [3], group_new [3];
  bit          group_watch = 1'b0;
  int          group_mixed = 0, group_new_cycles = 0;
  logic [11:0] group [3];

  initial begin
    group[0] = 12'h02C;
    group[1] = 12'h030;
    group[2] = 12'h03C;
  end

  always @(negedge clk)
    if (group_watch) begin
      int old_count, new_count;
      old_count = 0;
      new_count = 0;
      for (int n = 0; n < 3; n++) begin
        if (copy(group[n]) === group_old[n]) old_count++;
        if (copy(group[n]) === group_new[n]) new_count++;
      end
      if (new_count == 3) group_new_cycles++;
      else if (old_count != 3) group_mixed++;
    end

  initial begin
    logic [11:0] address;
    logic [31:0] data;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $timeformat(-9, 1, " ns", 0);
    model_reset();

    // Writes during reset are ignored
    cycles(4);
    write(12'h010, 32'h0);
    write(12'h014, 32'h3FFFF);
    write(12'h06C, 32'h7F);
    write(12'h060, 32'h1F);
    write(12'h100, 32'h155);

    // Release, then a write in the first cycle after it
    @(posedge clk);
    rst <= 1'b0;
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = 12'h018;
    reg_wdata = 32'h0000_1234;
    @(negedge clk);
    reg_we = 1'b0;
    shadow[12'h018 >> 2] = 32'h1234;
    expect_read("write in the first cycle after reset", 12'h018);
    write(12'h018, 32'd960);

    // Reset values of every address
    read_all("reset value");
    check("reset_chan after reset", 32'(reset_chan), 32'h0);
    check("reset_sdr after reset", 32'(reset_sdr), 32'h0);
    check("reg_hold after reset", 32'(reg_hold), 32'h0);
    check_copies("copy after reset");

    // Widths: all ones, then all zeros, then random values
    for (int n = 0; n < 1024; n++) begin
      address = 12'(4 * n);
      if (address[11:6] == 6'h04 && address[3:2] == 2'd1) continue;
      if (kind(address) == 5) continue;
      write(address, 32'hFFFF_FFFF);
      expect_read("all ones", address);
    end
    for (int n = 0; n < 1024; n++) begin
      address = 12'(4 * n);
      if (address[11:6] == 6'h04 && address[3:2] == 2'd1) continue;
      if (kind(address) == 5) continue;
      if (address == 12'h01C) continue;
      write(address, 32'h0);
      expect_read("all zeros", address);
    end
    write(12'h060, 32'h0);
    cycles(2);
    for (int c = 0; c < 4; c++) merge_swap(c);
    for (int n = 0; n < 400; n++) begin
      address = 12'(4 * ($unsigned($random(seed)) % 64));
      data = $random(seed);
      if (address == 12'h01C && data[8:0] == '0) data[0] = 1'b1;
      if (address == 12'h060) data[4:0] = '0;
      write(address, data);
      expect_read("random write", address);
      expect_read("random read", 12'(4 * ($unsigned($random(seed)) % 64)));
    end
    write(12'h050, 32'h0);
    cycles(2);
    check_copies("copy after writes");

    // DEF_LAV, DEF_LMIN and DEF_LMAX have left the map (R18)
    for (int n = 0; n < 3; n++) begin
      write(12'(12'h040 + 4 * n), 32'h0003_FFFF);
      expect_read("DEF register after a write", 12'(12'h040 + 4 * n));
    end

    // Channel status inputs and sticky bits
    ch_live = 4'b1010;
    ch_lock = 4'b1100;
    ch_clock_good = 4'b0111;
    cycles(2);
    expect_read("CH_STATUS levels", 12'h004);
    for (int c = 0; c < 4; c++) pulse_loss(c);
    @(negedge clk);
    ch_late_swap = 4'b0101;
    @(negedge clk);
    ch_late_swap = 4'b0000;
    late_seen = 4'b0101;
    cycles(2);
    expect_read("CH_STATUS sticky", 12'h004);
    expect_read("IRQ_STATUS losses", 12'h068);
    write(12'h004, 32'h0000_0818);
    cycles(2);
    expect_read("CH_STATUS cleared", 12'h004);

    // Set and clear in one cycle keeps the bit
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = 12'h004;
    reg_wdata = 32'h1818_1818;
    ch_loss   = 4'b0100;
    ch_late_swap = 4'b0100;
    @(negedge clk);
    reg_we  = 1'b0;
    ch_loss = 4'b0000;
    ch_late_swap = 4'b0000;
    loss_seen = 4'b0100;
    late_seen = 4'b0100;
    irq_status[3] = 1'b1;
    cycles(2);
    expect_read("CH_STATUS set and cleared in one cycle", 12'h004);

    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = 12'h068;
    reg_wdata = 32'h7F;
    cap_irq_frozen = 1'b1;
    cap_irq_error  = 1'b1;
    @(negedge clk);
    reg_we = 1'b0;
    cap_irq_frozen = 1'b0;
    cap_irq_error  = 1'b0;
    irq_status = 7'b100_0001;
    cycles(2);
    expect_read("IRQ_STATUS set and cleared in one cycle", 12'h068);

    // Interrupt output for every source and enable
    write(12'h068, 32'h7F);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write(12'h06C, 32'(1 << bit_index));
      cycles(3);
      case (bit_index)
        0: begin
          @(negedge clk) cap_irq_frozen = 1'b1;
          @(negedge clk) cap_irq_frozen = 1'b0;
          irq_status[0] = 1'b1;
        end
        5: begin
          @(negedge clk) g_pending[3] = 1'b1;
          g_write(3, 32'h1, 1'b1);
          g_pending[3] = 1'b0;
        end
        6: begin
          @(negedge clk) cap_irq_error = 1'b1;
          @(negedge clk) cap_irq_error = 1'b0;
          irq_status[6] = 1'b1;
        end
        default: pulse_loss(bit_index - 1);
      endcase
      cycles(3);
      if (host_irq_n !== 1'b0) fail($sformatf("host_irq_n high with IRQ bit %0d enabled and set", bit_index));
      expect_read("IRQ_STATUS source", 12'h068);
      write(12'h06C, 32'(~(1 << bit_index) & 7'h7F));
      cycles(3);
      if (host_irq_n !== 1'b1) fail($sformatf("host_irq_n low with only IRQ bit %0d set, disabled", bit_index));
      write(12'h06C, 32'(1 << bit_index));
      cycles(3);
      write(12'h068, 32'(1 << bit_index));
      cycles(3);
      if (host_irq_n !== 1'b1) fail($sformatf("host_irq_n low after IRQ bit %0d was cleared", bit_index));
    end
    write(12'h06C, 32'h0);
    write(12'h108, 32'h2);
    write(12'h138, 32'h2);
    expect_read("G_CTRL refused cleared", 12'h138);

    // g table: auto-increment, refusal while pending and in the swap cycle, swap pulse
    swaps = 0;
    for (int c = 0; c < 4; c++) begin
      write(12'(12'h100 + 16 * c), 32'h3FE);
      for (int n = 0; n < 5; n++) g_write(c, $random(seed), 1'b0);
      expect_read("G_ADDR after five writes and a wrap", 12'(12'h100 + 16 * c));
      expect_read("G_DATA reads 0", 12'(12'h104 + 16 * c));

      write(12'(12'h108 + 16 * c), 32'h1);
      cycles(2);
      expect_read("G_CTRL with the swap pending", 12'(12'h108 + 16 * c));
      g_write(c, $random(seed), 1'b1);
      cycles(2);
      expect_read("G_CTRL refused", 12'(12'h108 + 16 * c));
      expect_read("G_ADDR after a refused write", 12'(12'h100 + 16 * c));
      expect_read("IRQ_STATUS refused", 12'h068);

      // G_DATA in the cycle of the swap
      @(negedge clk);
      reg_we    = 1'b1;
      reg_addr  = 12'(12'h104 + 16 * c);
      reg_wdata = 32'h2_AAAA;
      @(posedge clk);
      merge_swap(c);
      @(negedge clk);
      reg_we = 1'b0;
      g_refused[c] = 1'b1;
      irq_status[5] = 1'b1;
      cycles(2);
      expect_read("G_CTRL after a write in the swap cycle", 12'(12'h108 + 16 * c));
      expect_read("G_ADDR after a write in the swap cycle", 12'(12'h100 + 16 * c));

      g_write(c, $random(seed), 1'b0);
      write(12'(12'h108 + 16 * c), 32'h2);
      write(12'h068, 32'h20);
      expect_read("G_CTRL refused cleared", 12'(12'h108 + 16 * c));
      expect_read("G_CTRL active bank", 12'(12'h108 + 16 * c));
    end
    cycles(4);
    check("g swap pulses", 32'(swaps), 32'd4);
    if (g_expect_channel.size() != 0) fail($sformatf("%0d g writes missing", g_expect_channel.size()));

    // Swap request is one cycle wide
    fork
      write(12'h118, 32'h1);
      begin
        int high;
        high = 0;
        repeat (6) begin
          @(posedge clk);
          if (g_swap[1]) high++;
        end
        check("g_swap width", 32'(high), 32'd1);
      end
    join
    cycles(4);
    merge_swap(1);

    // Reset control outputs
    for (int n = 0; n < 32; n++) begin
      write(12'h060, 32'(n));
      cycles(2);
      check("reset_chan", 32'(reset_chan), 32'(n & 15));
      check("reset_sdr", 32'(reset_sdr), 32'(n >> 4));
    end
    write(12'h060, 32'h0);

    // REG_HOLD: a group written under it appears at once when it clears
    for (int n = 0; n < 3; n++) group_old[n] = shadow[group[n][11:2]];
    group_watch = 1'b1;
    write(12'h050, 32'h1);
    cycles(2);
    check("reg_hold", 32'(reg_hold), 32'h1);
    write(group[0], 32'h7_0000 | 32'd1001);
    cycles(3);
    write(group[1], 32'd2002);
    cycles(5);
    write(group[2], 32'd3003);
    for (int n = 0; n < 3; n++) group_new[n] = shadow[group[n][11:2]];
    for (int n = 0; n < 3; n++) expect_read("group register under REG_HOLD", group[n]);
    cycles(20);
    check("group cycles with new copies under REG_HOLD", 32'(group_new_cycles), 32'd0);
    write(12'h050, 32'h0);
    cycles(4);
    group_watch = 1'b0;
    check("group cycles with mixed copies", 32'(group_mixed), 32'd0);
    if (group_new_cycles == 0) fail("group copies never renewed after REG_HOLD cleared");
    check_copies("copy after REG_HOLD");

    // Copies follow writes while REG_HOLD is 0
    write(12'h014, 32'h2_0000);
    cycles(2);
    check_copies("copy with REG_HOLD clear");

    $display("host_regs: %0d g writes, %0d swap requests", g_writes, swaps);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
