// Sensor clock monitor and restart sequencer
//
// A free-running Gray counter in clk_word is sampled in clk_pix, and the
// increments are summed over windows of 2**WINDOW_LOG2 clk_pix cycles. A
// window must read within 2% of 1.25 counts per cycle (132 / 105.6 MHz). Two
// good windows in a row start the restart of the sensor's edge clock (ECLKSYNCB
// stop and CLKDIVF reset) and then raise clk_good, and one bad window drops it
// at once.
module clk_monitor #(
  parameter int WINDOW_LOG2 = 12
) (
  input  logic clk_word,
  input  logic clk_pix,
  input  logic rst_pix,
  input  logic lock_word,
  output logic clk_good,
  output logic clk_lost,
  output logic eclk_stop,
  output logic cdiv_rst,
  output logic lock_pix,
  output logic live,
  output logic [15:0] window_total
);
  localparam int WINDOW    = 1 << WINDOW_LOG2;
  localparam int NOMINAL   = WINDOW * 5 / 4;
  localparam int TOLERANCE = NOMINAL / 50;
  localparam int SUM_BITS  = WINDOW_LOG2 + 4;

  localparam logic [SUM_BITS-1:0] COUNT_MIN = SUM_BITS'(NOMINAL - TOLERANCE);
  localparam logic [SUM_BITS-1:0] COUNT_MAX = SUM_BITS'(NOMINAL + TOLERANCE);

  // Restart timing in clk_pix cycles: stop for 16, CLKDIVF reset from 4 to
  // 11 inside it, then 8 cycles for the divided clock to settle before the
  // next window opens.
  localparam int STOP_END   = 16;
  localparam int RESET_FROM = 4;
  localparam int RESET_END  = 12;
  localparam int SETTLE_END = 24;

  if (WINDOW_LOG2 < 5) begin : g_window_check
    $error("clk_monitor: a window of 2**%0d cycles cannot time the restart", WINDOW_LOG2);
  end

  // Free-running counter in clk_word
  // No reset reaches it, so it counts whenever the clock runs. The initial
  // value is the power-up state of the flops. It counts in Gray code itself,
  // because each next bit is a function of the four bits and fits one LUT.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] word_gray = '0;
  /* verilator lint_on PROCASSINIT */

  function automatic logic [3:0] gray_next(input logic [3:0] gray);
    logic [3:0] count;
    count[3] = gray[3];
    for (int i = 2; i >= 0; i--) count[i] = count[i+1] ^ gray[i];
    count = count + 4'd1;
    return count ^ (count >> 1);
  endfunction

  always_ff @(posedge clk_word) word_gray <= gray_next(word_gray);

  // Increments seen in clk_pix
  logic [3:0] seen;
  logic [3:0] seen_last;
  logic [3:0] step;

  cdc_gray_sync #(.WIDTH(4)) u_count_sync (
    .dst_clk (clk_pix),
    .dst_rst (rst_pix),
    .src_gray(word_gray),
    .dst_bin (seen)
  );

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      seen_last <= '0;
      step      <= '0;
    end else begin
      seen_last <= seen;
      step      <= seen - seen_last;
    end
  end

  // Window measurement
  // The sum closes on the last cycle of a window and is judged on the next.
  typedef enum logic [1:0] {WATCH, RESTART, GOOD} state_t;
  state_t state;

  logic [WINDOW_LOG2-1:0] window_count;
  logic [SUM_BITS-1:0]    sum;
  logic [SUM_BITS-1:0]    total;
  logic                   window_done;
  logic                   discard;
  logic                   second_good;

  // The limits are constants, so a bit-serial compare maps to a few LUTs
  // where a subtractor would take a carry chain each.
  function automatic logic at_least(input logic [SUM_BITS-1:0] value, input logic [SUM_BITS-1:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < SUM_BITS; i++)
      if (value[i] != limit[i]) result = value[i];
    return result;
  endfunction

  // The restart is timed by the window counter, which starts it at 0 and
  // reads 1 in its first cycle, so restart cycle n has a count of n + 1.
  wire window_end  = window_count == '1;
  wire restart_end = window_count[4:0] == 5'(SETTLE_END);
  wire good_window = at_least(total, COUNT_MIN) && !at_least(total, COUNT_MAX + 1'b1);

  always_ff @(posedge clk_pix) begin
    if (rst_pix || (state == RESTART && restart_end)) window_count <= '0;
    else                                              window_count <= window_count + 1'b1;
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix || state == RESTART) begin
      sum         <= '0;
      window_done <= 1'b0;
      if (rst_pix) total <= '0;
    end else begin
      window_done <= window_end;
      if (window_end) begin
        total <= sum + SUM_BITS'(step);
        sum   <= '0;
      end else begin
        sum <= sum + SUM_BITS'(step);
      end
    end
  end

  // Restart sequencer
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      state         <= WATCH;
      discard       <= 1'b1;
      second_good   <= 1'b0;
      clk_good      <= 1'b0;
      clk_lost      <= 1'b0;
      eclk_stop     <= 1'b0;
      cdiv_rst      <= 1'b0;
    end else begin
      case (state)
        WATCH: begin
          if (window_done) begin
            discard <= 1'b0;
            if (discard) begin
              second_good <= 1'b0;
            end else if (!good_window) begin
              clk_lost    <= 1'b1;
              second_good <= 1'b0;
            end else if (second_good) begin
              state         <= RESTART;
              eclk_stop     <= 1'b1;
              second_good   <= 1'b0;
            end else begin
              second_good <= 1'b1;
            end
          end
        end

        RESTART: begin
          if (window_count[4:0] == 5'(STOP_END))   eclk_stop <= 1'b0;
          if (window_count[4:0] == 5'(RESET_FROM)) cdiv_rst  <= 1'b1;
          if (window_count[4:0] == 5'(RESET_END))  cdiv_rst  <= 1'b0;
          if (restart_end) begin
            state    <= GOOD;
            clk_good <= 1'b1;
            clk_lost <= 1'b0;
          end
        end

        default: begin
          if (window_done && !good_window) begin
            state    <= WATCH;
            clk_good <= 1'b0;
            clk_lost <= 1'b1;
          end
        end
      endcase
    end
  end

  // Receiver lock
  // The receiver's lock means nothing while its clock is bad, and it is
  // frozen at its last value while the clock is stopped, so we mask it.
  logic lock_synced;

  cdc_sync_bit u_lock_sync (
    .clk(clk_pix),
    .rst(rst_pix),
    .d  (lock_word),
    .q  (lock_synced)
  );

  assign lock_pix     = lock_synced && clk_good;
  assign window_total = 16'(total);
  assign live     = lock_pix;
endmodule
