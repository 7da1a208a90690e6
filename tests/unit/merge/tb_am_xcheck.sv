`timescale 1ns / 1ps

// Four-state run: no unknown control output from reset release on
module tb_am_xcheck;
  localparam int WIDTH  = 256;
  localparam int HEIGHT = 96;
  localparam int HTOTAL = 400;
  localparam int VTOTAL = 120;
  localparam int HALF_CYCLES = HTOTAL * 5 / 8;

  logic        clk_word = 1'b0, clk_pix = 1'b0;
  logic        rst_word = 1'b1, rst_sys_pix = 1'b1, rst_chan = 1'b1, lock_pix = 1'b0;
  logic        ev_valid = 1'b0, ev_exposure = 1'b0, ev_blank = 1'b0, ev_frame = 1'b0;
  logic [10:0] ev_line = '0;
  logic [15:0] ev_time = 16'h0f00;
  logic        w_valid = 1'b0, w_last = 1'b0;
  logic [39:0] w_data = '0;
  logic        g_we = 1'b0, g_swap = 1'b0;
  logic [9:0]  g_addr = '0;
  logic [17:0] g_data = '0;
  logic        n_we = 1'b0, ghost_want = 1'b0, ghost_on;
  logic [9:0]  n_addr = '0;
  logic [17:0] n_data = '0;
  logic [21:0] ghost_count;
  logic        lt_start, lt_active, lt_frame, lt_blank, lt_cut, m_valid;
  logic [10:0] lt_line;
  logic [17:0] m_x;
  logic [9:0]  m_zl, m_zs;
  logic [15:0] pool_miss;
  logic [3:0]  pool_used;
  logic [15:0] frame_t_long, frame_t_short;
  logic        g_pending, g_active;
  bit          watching = 1'b0;
  int          unknown = 0;
  int          merged = 0;

  align_merge #(.WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL)) dut (.*);

  always #3.788 clk_word = ~clk_word;
  always #4.735 clk_pix = ~clk_pix;

  always @(posedge clk_pix) begin
    if (watching) begin
      // XOR reduction turns any unknown bit into x
      if ((^{lt_start, lt_line, lt_active, lt_frame, lt_blank, lt_cut, m_valid, pool_miss, pool_used,
             g_pending, g_active}) === 1'bx ||
          (m_valid && (^{m_x, m_zl, m_zs}) === 1'bx)) begin
        unknown++;
        if (unknown <= 5) $display("unknown output at %0t", $realtime);
      end
      if (m_valid && !lt_blank) merged++;
    end
  end

  // One half line in the sensor's timing, pixel words only when active
  task automatic half_line(input bit exposure, input int line, input bit blank);
    int word;
    word = 0;
    for (int cycle = 0; cycle < HALF_CYCLES; cycle++) begin
      @(negedge clk_word);
      ev_valid = cycle == 23;
      ev_exposure = exposure;
      ev_blank = blank;
      ev_frame = line == 0;
      ev_line = 11'(line);
      w_valid = 1'b0;
      w_last = 1'b0;
      if (!blank && word < WIDTH / 4 && cycle == (5 * (9 + word)) / 2 + 3) begin
        w_valid = 1'b1;
        w_data = {4{10'(word * 7 + line)}};
        w_last = word == WIDTH / 4 - 1;
        word++;
      end
    end
  endtask

  initial begin
    repeat (10) @(posedge clk_pix);
    rst_word = 1'b0;
    @(posedge clk_pix);
    rst_sys_pix <= 1'b0;
    rst_chan <= 1'b0;
    lock_pix <= $test$plusargs("unknown_lock") ? 1'bx : 1'b1;
    repeat (4) @(posedge clk_pix);
    watching = 1'b1;

    for (int slot = VTOTAL - 2; slot < VTOTAL; slot++) begin
      half_line(1'b0, slot, 1'b1);
      half_line(1'b1, slot - 2, 1'b1);
    end
    for (int slot = 0; slot < 10; slot++) begin
      half_line(1'b0, slot, 1'b0);
      half_line(1'b1, (slot + VTOTAL - 2) % VTOTAL, slot < 2);
    end

    if (unknown != 0) begin
      $fatal(1, "FAIL: %0d cycles with unknown outputs", unknown);
    end
    if (merged == 0) begin
      $fatal(1, "FAIL: no merged pixel seen");
    end
    $display("PASS: %0d merged pixels, no unknown output", merged);
    $finish;
  end
endmodule
