// filefish-hdr top level
//
// Four sensor channels (receiver, line pool and merge, tone map, statistics,
// output transmitter), one shared curve and exposure builder, the trigger
// capture ring in SDRAM, the QSPI host port with the register file, and the
// sensor control. Each sensor's lanes are captured by IDDRX2F on its own
// forwarded clock; the pixel path runs on clk_pix and the output serializers on
// clk_tx from the same PLL, the SDRAM on clk_sdr and the host port on qspi_sck.
module filefish_top #(
  parameter int WIDTH               = 2048,
  parameter int HEIGHT              = 1536,
  parameter int HTOTAL              = 2200,
  parameter int VTOTAL              = 1600,
  parameter int TILES_X             = 16,
  parameter int TILES_Y             = 12,
  parameter int TILE_QX_LOG2        = 6,
  parameter int TILE_QY_LOG2        = 6,
  parameter int MONITOR_WINDOW_LOG2 = 12,
  parameter int I2C_DIVIDER         = 264,
  parameter int SENSOR_RESET_CYCLES = 131072,
  parameter int SDRAM_INIT_WAIT     = 24000
) (
  (* noglobal *)
  input  logic        clk_osc,
  input  logic        rst_n,

  input  logic [3:0]  sensor_clk,
  input  logic [15:0] sensor_data,
  output logic [3:0]  tx_clk,
  output logic [11:0] tx_data,

  output logic [3:0]  sensor_reset_n,
  output logic [3:0]  sensor_fsync,
  inout  wire  [3:0]  sensor_scl,
  inout  wire  [3:0]  sensor_sda,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  input  logic        trigger_in,
  output logic        host_irq_n,
  output logic [3:0]  status_led
);
  // Cycles from lt_start to the first merged pixel; align_merge asserts it in simulation
  localparam int MERGE_LAT = 28;

  // Clocks and system reset
  logic clk_pix, clk_tx, clk_sdr, clk_sdr_shift;
  logic rst_sys_async;
  logic rst_pix, rst_sdr;

  clock_gen u_clock_gen (
    .clk_osc, .rst_n,
    .clk_pix, .clk_tx, .clk_sdr, .clk_sdr_shift,
    .rst_sys(rst_sys_async)
  );

  cdc_reset_sync u_rst_pix (.clk(clk_pix), .rst_in(rst_sys_async), .rst_out(rst_pix));

  // SDRAM resets: rst_sys alone, and rst_sys or the host's RESET_CTRL.sdr in both
  // clocks of the capture FIFO
  logic host_reset_sdr;
  logic rst_sys_sdr, rst_sdr_pix;

  cdc_reset_sync u_rst_sys_sdr (.clk(clk_sdr), .rst_in(rst_sys_async), .rst_out(rst_sys_sdr));
  cdc_reset_sync u_rst_sdr     (.clk(clk_sdr), .rst_in(rst_sys_async | host_reset_sdr), .rst_out(rst_sdr));
  cdc_reset_sync u_rst_sdr_pix (.clk(clk_pix), .rst_in(rst_sys_async | host_reset_sdr), .rst_out(rst_sdr_pix));

  // Register bus from the QSPI port
  logic        reg_we, reg_re;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] regs_rdata, sensor_rdata, capture_rdata;
  logic        stream_underrun;

  // Host registers
  logic [3:0] live, ch_lock, ch_clock_good, ch_loss, ch_late_swap;
  logic        reg_local;
  logic [17:0] reg_iw_knee;
  logic [15:0] reg_iw_slope;
  logic [8:0]  reg_iw_min;
  logic [18:0] reg_tau_log;
  logic [13:0] reg_out_min, reg_out_max;
  logic [18:0] reg_knee_lo, reg_knee_hi, reg_delta_lo, reg_delta_hi, reg_delta_slope;
  logic [15:0] reg_exp_thresh;
  logic        reg_hold;
  logic [3:0][15:0] clk_count, rx_errors_pix, rx_moves_pix, pool_miss, late_swaps;
  logic [3:0][21:0] clamp_count;
  logic [3:0]  g_we, g_swap, g_pending, g_active;
  logic [9:0]  g_addr;
  logic [17:0] g_data;
  logic [3:0]  n_we, ghost_want, ghost_on;
  logic [9:0]  n_addr;
  logic [17:0] n_data;
  logic [3:0][21:0] ghost_count;
  logic [3:0]  ch_reset;
  logic [3:0]  host_reset_chan;
  logic        cap_irq_frozen, cap_irq_error;

  // Channel status and counters reach the host registers through two register
  // stages, because the channels sit at the die edges and the registers in the
  // middle. Every bit of a counter is delayed alike.
  typedef struct packed {
    logic [3:0] live, lock, clock_good, loss, late_swap;
  } status_t;

  typedef struct packed {
    logic [3:0][15:0] clk_count, rx_errors, rx_moves, pool_miss, late_swaps;
    logic [3:0][21:0] clamp_count, ghost_count;
  } counts_t;

  status_t     status_far;
  counts_t     counts_far;
  logic [3:0]  g_pending_far, g_active_far, ghost_on_far;

  pipe_delay #(.WIDTH($bits(status_t)), .RESET(1'b1)) u_status_pipe (
    .clk(clk_pix), .rst(rst_pix),
    .d({live, ch_lock, ch_clock_good, ch_loss, ch_late_swap}), .q(status_far)
  );

  pipe_delay #(.WIDTH($bits(counts_t)), .RESET(1'b1)) u_counts_pipe (
    .clk(clk_pix), .rst(rst_pix),
    .d({clk_count, rx_errors_pix, rx_moves_pix, pool_miss, late_swaps, clamp_count, ghost_count}), .q(counts_far)
  );

  pipe_delay #(.WIDTH(12), .RESET(1'b1)) u_g_state_pipe (
    .clk(clk_pix), .rst(rst_pix),
    .d({g_pending, g_active, ghost_on}), .q({g_pending_far, g_active_far, ghost_on_far})
  );

  host_regs u_host_regs (
    .clk_pix, .rst(rst_pix),
    .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata(regs_rdata),
    .ch_live(status_far.live), .ch_lock(status_far.lock), .ch_clock_good(status_far.clock_good),
    .ch_loss(status_far.loss), .ch_late_swap(status_far.late_swap),
    .tone_local(reg_local),
    .iw_knee(reg_iw_knee), .iw_slope(reg_iw_slope), .iw_min(reg_iw_min),
    .tau_log(reg_tau_log), .out_min(reg_out_min), .out_max(reg_out_max),
    .knee_lo(reg_knee_lo), .knee_hi(reg_knee_hi),
    .delta_lo(reg_delta_lo), .delta_hi(reg_delta_hi), .delta_slope(reg_delta_slope),
    .exp_thresh(reg_exp_thresh),
    .clk_count(counts_far.clk_count), .rx_errors(counts_far.rx_errors), .rx_moves(counts_far.rx_moves),
    .pool_miss(counts_far.pool_miss),
    .late_swaps(counts_far.late_swaps), .clamp_count(counts_far.clamp_count),
    .g_we, .g_addr, .g_data, .g_swap, .g_pending(g_pending_far), .g_active(g_active_far),
    .n_we, .n_addr, .n_data, .ghost_want, .ghost_on(ghost_on_far), .ghost_count(counts_far.ghost_count),
    .chan_reset(ch_reset),
    .reset_chan(host_reset_chan), .reset_sdr(host_reset_sdr), .reg_hold,
    .cap_irq_frozen, .cap_irq_error,
    .host_irq_n
  );

  // Curve builder, shared by the four channels
  logic [3:0]        st_ready, st_done;
  logic [9:0]        st_addr;
  logic [3:0][23:0]  st_data;
  logic [3:0]        cw_we, cw_param_we, cw_commit, bank_pending;
  logic              cw_both;
  logic [7:0]        cw_tile;
  logic [5:0]        cw_index;
  logic [17:0]       cw_data;
  logic [17:0]       cw_base;
  logic [3:0]        cw_shift;
  logic              init_done;
  logic [3:0][15:0]  frame_t_long, frame_t_short, frame_t_far_long, frame_t_far_short;
  logic [3:0]        ch_live_far;
  logic [3:0]        exp_we;
  logic [15:0]       exp_long, exp_short;
  logic [3:0]        ch_lt_start, ch_lt_frame, ch_lt_active, ch_m_valid;
  logic [3:0][10:0]  ch_lt_line;
  logic [3:0]        ch_lt_blank;
  logic [3:0][17:0]  ch_m_x;

  curve_builder #(
    .TILES_X(TILES_X), .TILES_Y(TILES_Y), .WIDTH(WIDTH), .HEIGHT(HEIGHT), .VTOTAL(VTOTAL)
  ) u_builder (
    .clk_pix, .rst(rst_pix),
    .st_ready, .st_addr, .st_data, .st_done,
    .cw_we, .cw_tile, .cw_index, .cw_data,
    .cw_param_we, .cw_base, .cw_shift, .cw_commit, .cw_both,
    .bank_pending,
    .local_mode(reg_local), .tau_log(reg_tau_log),
    .out_min(reg_out_min), .out_max(reg_out_max),
    .knee_lo(reg_knee_lo), .knee_hi(reg_knee_hi),
    .delta_lo(reg_delta_lo), .delta_hi(reg_delta_hi), .delta_slope(reg_delta_slope),
    .st_t_long(frame_t_far_long), .st_t_short(frame_t_far_short), .exp_thresh(reg_exp_thresh),
    .exp_we, .exp_long, .exp_short, .reg_hold,
    .init_done
  );

  // Channels
  for (genvar c = 0; c < 4; c++) begin : g_chan
    // Sensor clock: edge clock, divided word clock, lane capture
    logic eclk, clk_word;
    logic eclk_stop, cdiv_rst;
    logic [15:0] rx_bits;

    ECLKSYNCB u_eclksync (.ECLKI(sensor_clk[c]), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(cdiv_rst), .ALIGNWD(1'b0), .CDIVX(clk_word));

    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic lane_delayed;

      // The input delay matches the data path to the edge clock insertion, as
      // the centered receive mode needs. DEL_VALUE must stay a "DELAYn" string
      // because read_slang writes the default 0 into the netlist, and nextpnr
      // lets an integer DEL_VALUE override the mode with zero delay.
      DELAYG #(.DEL_MODE("ECLK_CENTERED"), .DEL_VALUE("DELAY0")) u_delay (
        .A(sensor_data[4*c+i]), .Z(lane_delayed)
      );

      IDDRX2F u_iddr (
        .D(lane_delayed), .ECLK(eclk), .SCLK(clk_word), .RST(cdiv_rst), .ALIGNWD(1'b0),
        .Q0(rx_bits[4*i]), .Q1(rx_bits[4*i+1]), .Q2(rx_bits[4*i+2]), .Q3(rx_bits[4*i+3])
      );
    end

    // Clock monitor, lock and channel resets
    // Each channel synchronizes the system reset on its own, so the release
    // fans out locally instead of across the die.
    logic rst_pix_chan, rst_tx_chan;
    logic clk_good, lock_word, lock_pix, rst_chan;

    cdc_reset_sync u_rst_pix_chan (.clk(clk_pix), .rst_in(rst_sys_async), .rst_out(rst_pix_chan));
    cdc_reset_sync u_rst_tx_chan  (.clk(clk_tx),  .rst_in(rst_sys_async), .rst_out(rst_tx_chan));

    logic clk_lost;

    // RESET_CTRL.chan holds the monitor in reset, which takes the channel
    // through an ordinary loss and, on release, the whole recovery.
    logic monitor_reset;

    always_ff @(posedge clk_pix) monitor_reset <= rst_pix_chan | host_reset_chan[c];

    clk_monitor #(.WINDOW_LOG2(MONITOR_WINDOW_LOG2)) u_monitor (
      .clk_word, .clk_pix, .rst_pix(monitor_reset),
      .lock_word,
      .clk_good, .clk_lost, .lock_pix, .live(live[c]),
      .eclk_stop, .cdiv_rst, .window_total(clk_count[c])
    );

    // The receiver and the pool write port take their own copies of the reset
    // from one more flop each, placed by their loads instead of at the
    // synchronizer. Both power up in reset, as the synchronizer does.
    logic rst_word_sync;
    /* verilator lint_off PROCASSINIT */
    logic rst_word_rx = 1'b1;
    logic rst_word    = 1'b1;
    /* verilator lint_on PROCASSINIT */

    cdc_reset_sync u_rst_word (.clk(clk_word), .rst_in(rst_sys_async | ~clk_good), .rst_out(rst_word_sync));

    (* keep *)
    always_ff @(posedge clk_word) begin
      rst_word_rx <= rst_word_sync;
      rst_word    <= rst_word_sync;
    end

    // The monitor sits by the sensor pins and the merge and statistics spread
    // over the channel's half of the die, so they take the live flag from a
    // register of their own, in step with rst_chan.
    logic live_chan;

    always_ff @(posedge clk_pix) begin
      rst_chan  <= rst_pix_chan | ~live[c] | ~init_done;
      live_chan <= live[c];
    end

    // Receiver
    logic        ev_valid, ev_exposure, ev_blank, ev_frame;
    logic [10:0] ev_line;
    logic [15:0] ev_time;
    logic        w_valid, w_last;
    logic [39:0] w_data;
    logic [15:0] rx_errors, rx_moves;
    logic        count_clear_word;

    sensor_rx #(.WIDTH(WIDTH), .HTOTAL(HTOTAL)) u_rx (
      .clk_word, .rst_word(rst_word_rx), .rx_bits, .count_clear(count_clear_word),
      .lock(lock_word),
      .ev_valid, .ev_exposure, .ev_blank, .ev_frame, .ev_line, .ev_time,
      .w_valid, .w_data, .w_last,
      .err_count(rx_errors), .move_count(rx_moves)
    );

    // Line pool and merge
    logic        g_we_near, g_swap_near, n_we_near, ghost_want_near;
    logic [9:0]  g_addr_near, n_addr_near;
    logic [17:0] g_data_near, n_data_near;
    logic        lt_start, lt_active, lt_frame, lt_blank, lt_cut;
    logic [10:0] lt_line;
    logic        m_valid;
    logic [17:0] m_x;
    logic [9:0]  m_zl, m_zs;
    logic [3:0]  pool_used;

    align_merge #(
      .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL)
    ) u_merge (
      .clk_word, .rst_word,
      .ev_valid, .ev_exposure, .ev_blank, .ev_frame, .ev_line, .ev_time,
      .w_valid, .w_data, .w_last,
      .clk_pix, .rst_sys_pix(rst_pix_chan), .rst_chan, .lock_pix(live_chan),
      .g_we(g_we_near), .g_addr(g_addr_near), .g_data(g_data_near), .g_swap(g_swap_near),
      .n_we(n_we_near), .n_addr(n_addr_near), .n_data(n_data_near), .ghost_want(ghost_want_near),
      .lt_start, .lt_line, .lt_active, .lt_frame, .lt_blank, .lt_cut,
      .m_valid, .m_x, .m_zl, .m_zs,
      .pool_miss(pool_miss[c]), .pool_used,
      .frame_t_long(frame_t_long[c]), .frame_t_short(frame_t_short[c]),
      .g_pending(g_pending[c]), .g_active(g_active[c]),
      .ghost_on(ghost_on[c]), .ghost_count(ghost_count[c])
    );

    // Feeds of the shared units and the host's g and N table writes, two
    // register stages each way across the die. Host writes come at least 35
    // clk_pix apart, so the delay of g_pending, ghost_on and rst_chan seen by
    // the host hides no write. ghost_want takes the same stages as the N
    // writes, so a commit can never overtake the last entry of a load.
    pipe_delay #(.WIDTH(36), .RESET(1'b1)) u_feed_pipe (
      .clk(clk_pix), .rst(rst_pix_chan),
      .d({lt_start, lt_frame, lt_active, lt_line, lt_blank, m_valid, m_x, rst_chan, live[c]}),
      .q({ch_lt_start[c], ch_lt_frame[c], ch_lt_active[c], ch_lt_line[c], ch_lt_blank[c], ch_m_valid[c],
          ch_m_x[c], ch_reset[c], ch_live_far[c]})
    );

    pipe_delay #(.WIDTH(32)) u_time_pipe (
      .clk(clk_pix), .rst(1'b0),
      .d({frame_t_long[c], frame_t_short[c]}), .q({frame_t_far_long[c], frame_t_far_short[c]})
    );

    pipe_delay #(.WIDTH(30), .RESET(1'b1)) u_g_pipe (
      .clk(clk_pix), .rst(rst_pix_chan),
      .d({g_we[c], g_swap[c], g_addr, g_data}), .q({g_we_near, g_swap_near, g_addr_near, g_data_near})
    );

    pipe_delay #(.WIDTH(30), .RESET(1'b1)) u_n_pipe (
      .clk(clk_pix), .rst(rst_pix_chan),
      .d({n_we[c], ghost_want[c], n_addr, n_data}), .q({n_we_near, ghost_want_near, n_addr_near, n_data_near})
    );

    // Receiver error and move counts into clk_pix
    // Both counts only step up by one, so their Gray codes cross bit by bit.
    // Their drop to zero is a handshake: from rst_sys, clk_pix holds
    // count_clear until clk_word answers that it holds the counts at zero,
    // and shows zero until the answer has gone again, so every value seen in
    // clk_pix is one the counts held. A channel reset keeps the counts. While
    // clk_word stands still the clear waits for it and clk_pix shows zero.
    logic        count_clear_pix, count_ack_pix, count_shown;
    logic [15:0] rx_errors_gray, rx_moves_gray, rx_errors_bin, rx_moves_bin;

    always_ff @(posedge clk_pix) begin
      if (rst_pix_chan)       count_clear_pix <= 1'b1;
      else if (count_ack_pix) count_clear_pix <= 1'b0;
      count_shown <= !rst_pix_chan && !count_clear_pix && !count_ack_pix;
    end

    cdc_sync_bit u_count_clear_sync (
      .clk(clk_word), .rst(1'b0), .d(count_clear_pix), .q(count_clear_word)
    );

    cdc_sync_bit u_count_ack_sync (
      .clk(clk_pix), .rst(rst_pix_chan), .d(count_clear_word), .q(count_ack_pix)
    );

    always_ff @(posedge clk_word) begin
      rx_errors_gray <= rx_errors ^ (rx_errors >> 1);
      rx_moves_gray  <= rx_moves ^ (rx_moves >> 1);
    end

    cdc_gray_sync #(.WIDTH(16)) u_rx_errors_sync (
      .dst_clk(clk_pix), .dst_rst(rst_pix_chan), .src_gray(rx_errors_gray), .dst_bin(rx_errors_bin)
    );

    cdc_gray_sync #(.WIDTH(16)) u_rx_moves_sync (
      .dst_clk(clk_pix), .dst_rst(rst_pix_chan), .src_gray(rx_moves_gray), .dst_bin(rx_moves_bin)
    );

    assign rx_errors_pix[c] = count_shown ? rx_errors_bin : 16'd0;
    assign rx_moves_pix[c]  = count_shown ? rx_moves_bin : 16'd0;

    // Tone map
    logic        q_valid;
    logic [17:0] q_luma;
    logic [9:0]  q_x, q_y;
    logic        o_line_start, o_active, o_frame, o_blank, o_valid;
    logic [10:0] o_line;
    logic [11:0] o_pixel;

    tone_map #(
      .WIDTH(WIDTH), .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL),
      .TILES_X(TILES_X), .TILES_Y(TILES_Y),
      .TILE_QX_LOG2(TILE_QX_LOG2), .TILE_QY_LOG2(TILE_QY_LOG2),
      .MERGE_LAT(MERGE_LAT)
    ) u_tone (
      .clk_pix, .rst(rst_pix_chan),
      .lt_start, .lt_line, .lt_active, .lt_frame, .lt_blank, .lt_cut,
      .m_valid, .m_x,
      .cw_we(cw_we[c]), .cw_tile, .cw_index, .cw_data,
      .cw_param_we(cw_param_we[c]), .cw_base, .cw_shift,
      .cw_commit(cw_commit[c]), .stats_ready(st_ready[c]),
      .bank_pending(bank_pending[c]),
      .reg_hold, .local_mode(reg_local), .iw_knee(reg_iw_knee), .iw_slope(reg_iw_slope), .iw_min(reg_iw_min),
      .q_valid, .q_luma, .q_x, .q_y,
      .o_line_start, .o_line, .o_active, .o_frame, .o_blank,
      .o_valid, .o_pixel,
      .clamp_count(clamp_count[c]), .late_swaps(late_swaps[c])
    );

    // Statistics
    logic [15:0] st_drops;

    tile_stats #(
      .WIDTH(WIDTH), .HEIGHT(HEIGHT),
      .TILES_X(TILES_X), .TILES_Y(TILES_Y),
      .TILE_QX_LOG2(TILE_QX_LOG2), .TILE_QY_LOG2(TILE_QY_LOG2)
    ) u_stats (
      .clk_pix, .rst_sys(rst_pix_chan), .rst(rst_chan), .live(live_chan),
      .q_valid, .q_luma, .q_x, .q_y,
      .m_valid, .m_zl, .m_zs,
      .lt_start, .lt_line, .lt_active, .lt_frame, .lt_blank,
      .st_ready(st_ready[c]), .st_addr, .st_data(st_data[c]), .st_done(st_done[c]),
      .st_drops
    );

    // Output link
    logic [3:0] tx_d0, tx_d1;

    lvds_tx #(.CHANNEL(c), .WIDTH(WIDTH), .HTOTAL(HTOTAL)) u_tx (
      .clk_pix, .rst_pix(rst_pix_chan), .clk_tx, .rst_tx(rst_tx_chan),
      .o_line_start, .o_line, .o_active, .o_frame, .o_blank,
      .o_valid, .o_pixel,
      .tx_d0, .tx_d1
    );

    for (genvar i = 0; i < 3; i++) begin : g_out
      ODDRX1F u_oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_d0[i]), .D1(tx_d1[i]), .Q(tx_data[3*c+i]));
    end
    ODDRX1F u_oddr_clk (.SCLK(clk_tx), .RST(1'b0), .D0(tx_d0[3]), .D1(tx_d1[3]), .Q(tx_clk[c]));

    // Status
    logic [15:0] late_swaps_seen;
    logic        live_seen;

    always_ff @(posedge clk_pix) begin
      if (rst_pix_chan) begin
        late_swaps_seen <= '0;
        live_seen       <= 1'b0;
      end else begin
        late_swaps_seen <= late_swaps[c];
        live_seen       <= live[c];
      end
    end

    assign ch_lock[c]       = lock_pix;
    assign ch_clock_good[c] = clk_good;
    assign ch_loss[c]       = live_seen && !live[c];
    assign ch_late_swap[c]  = late_swaps[c] != late_swaps_seen;
    assign status_led[c] = live[c];

    logic status_unused;
    assign status_unused = ^{clk_lost, pool_used, st_drops};
  end

  // Sensor control
  logic [3:0] scl_oe, sda_oe, scl_in, sda_in;

  sensor_ctrl #(
    .HTOTAL(HTOTAL), .VTOTAL(VTOTAL), .HEIGHT(HEIGHT),
    .I2C_DIVIDER(I2C_DIVIDER), .RESET_CYCLES(SENSOR_RESET_CYCLES)
  ) u_sensor_ctrl (
    .clk_pix, .rst_pix,
    .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata(sensor_rdata),
    .exp_we, .exp_long, .exp_short,
    .ch_live(ch_live_far), .ch_lt_start, .ch_lt_line,
    .scl_oe, .sda_oe, .scl_in, .sda_in,
    .sensor_reset_n, .sensor_fsync
  );

  for (genvar i = 0; i < 4; i++) begin : g_i2c_pins
    BB u_scl (.I(1'b0), .T(~scl_oe[i]), .O(scl_in[i]), .B(sensor_scl[i]));
    BB u_sda (.I(1'b0), .T(~sda_oe[i]), .O(sda_in[i]), .B(sensor_sda[i]));
  end

  // QSPI host port
  logic [3:0]  qspi_in, qspi_out, qspi_tristate;
  logic        st_flush, st_we;
  logic [23:0] st_flush_addr;
  logic [9:0]  st_free;
  logic [31:0] st_wdata;

  // The register bus passes one register stage each way, because the host
  // registers, sensor control and capture spread over the top of the die. The
  // port takes read data two cycles after its strobe.
  logic        port_we, port_re;
  logic [11:0] port_addr;
  logic [31:0] port_wdata, port_rdata;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      reg_we <= 1'b0;
      reg_re <= 1'b0;
    end else begin
      reg_we <= port_we;
      reg_re <= port_re;
    end
    reg_addr   <= port_addr;
    reg_wdata  <= port_wdata;
    port_rdata <= regs_rdata | sensor_rdata | capture_rdata;
  end

  qspi_port #(.READ_LATENCY(2)) u_qspi (
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_in), .qspi_io_out(qspi_out), .qspi_io_tristate(qspi_tristate),
    .rst_sys_async,
    .clk_pix, .rst_pix,
    .reg_we(port_we), .reg_re(port_re), .reg_addr(port_addr), .reg_wdata(port_wdata),
    .reg_rdata(port_rdata),
    .underrun(stream_underrun),
    .clk_sdr, .rst_sys_sdr,
    .st_flush, .st_flush_addr, .st_free, .st_we, .st_wdata
  );

  // The data and tristate flops sit in the I/O cells, so nothing may stand
  // between them and the buffers.
  for (genvar i = 0; i < 4; i++) begin : g_qspi_pins
    BB u_qspi (.I(qspi_out[i]), .T(qspi_tristate[i]), .O(qspi_in[i]), .B(qspi_io[i]));
  end

  // Trigger capture and SDRAM
  logic [31:0] dq_out, dq_in;
  logic        dq_oe;
  logic [9:0]  capture_fifo_peak;

  capture_sdram #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .INIT_WAIT(SDRAM_INIT_WAIT), .IO_REGISTERS(1'b1)
  ) u_capture (
    .clk_pix, .rst_pix, .rst_sdr_pix,
    .clk_sdr, .rst_sys_sdr, .rst_sdr,
    .ch_lt_start, .ch_lt_frame, .ch_lt_active, .ch_lt_line, .ch_lt_blank,
    .ch_m_valid, .ch_m_x, .ch_reset,
    .ch_t_long(frame_t_far_long), .ch_t_short(frame_t_far_short),
    .trigger_in,
    .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata(capture_rdata),
    .underrun(stream_underrun),
    .irq_frozen(cap_irq_frozen), .irq_error(cap_irq_error),
    .st_flush, .st_flush_addr, .st_free, .st_we, .st_wdata,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm,
    .dq_out, .dq_oe, .dq_in,
    .fifo_peak(capture_fifo_peak)
  );

  for (genvar i = 0; i < 32; i++) begin : g_dq_pins
    BB u_dq (.I(dq_out[i]), .T(~dq_oe), .O(dq_in[i]), .B(sdram_dq[i]));
  end

  // The pin clock runs through every reset, because the SDRAM must see NOPs
  // while the controller is held.
  ODDRX1F u_oddr_sdram_clk (.SCLK(clk_sdr_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  logic unused;
  assign unused = ^{cw_both, capture_fifo_peak,
                    g_chan[0].status_unused, g_chan[1].status_unused,
                    g_chan[2].status_unused, g_chan[3].status_unused};
endmodule
