// Sensor control in clk_pix: exposure writes over I2C, resets and frame sync
//
// Each sensor has an I2C master and a small sequencer. A new exposure pair
// waits until its channel is live and its merge timing is early enough in the
// vertical blanking, then goes out as two register writes, the long time
// first. A failed pair stays waiting for the next blanking, and a newer pair
// that arrives after a start still goes out in the same one. Raw writes from
// the host start at once on an idle master and are refused on a busy one.
// The masters load their writes from one shared start path, one channel per
// cycle, so a start can wait a few cycles for the other channels.
module sensor_ctrl #(
  parameter int HTOTAL       = 2200,
  parameter int VTOTAL       = 1600,
  parameter int HEIGHT       = 1536,
  parameter int I2C_DIVIDER  = 264,
  parameter int RESET_CYCLES = 131072
) (
  input  logic             clk_pix,
  input  logic             rst_pix,

  input  logic             reg_we,
  input  logic             reg_re,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  input  logic [3:0]       exp_we,
  input  logic [15:0]      exp_long,
  input  logic [15:0]      exp_short,
  input  logic [3:0]       ch_live,
  input  logic [3:0]       ch_lt_start,
  input  logic [3:0][10:0] ch_lt_line,

  output logic [3:0]       scl_oe,
  output logic [3:0]       sda_oe,
  input  logic [3:0]       scl_in,
  input  logic [3:0]       sda_in,

  output logic [3:0]       sensor_reset_n,
  output logic [3:0]       sensor_fsync
);

  localparam logic [11:0] A_SENSOR_CTRL  = 12'h064;
  localparam logic [11:0] A_I2C_DEV      = 12'h140;
  localparam logic [11:0] A_I2C_REG_EXP  = 12'h144;
  localparam logic [11:0] A_EXP_CTRL     = 12'h148;
  localparam logic [11:0] A_I2C_STATUS   = 12'h14C;
  localparam logic [11:0] A_I2C_RAW_ADDR = 12'h160;
  localparam logic [11:0] A_I2C_RAW_DATA = 12'h164;
  localparam logic [7:0]  B_EXP_MANUAL   = 8'h15;

  // Start window of an exposure pair
  //
  // A pair takes two writes of 48 SCL periods each. The merge timing runs
  // 4.6 lines behind the sensor, so we allow six lines for that lag and stop
  // starting pairs early enough that both writes end before the sensor's
  // next line 0.
  localparam int PAIR_LINES = (2 * 48 * I2C_DIVIDER + HTOTAL - 1) / HTOTAL;
  localparam int LAG_LINES  = 6;
  localparam int LAST_START = VTOTAL - PAIR_LINES - LAG_LINES;

  if (LAST_START <= HEIGHT) begin : g_window_check
    $error("sensor_ctrl: an exposure pair of %0d lines does not fit the vertical blanking", PAIR_LINES);
  end

  // Reads have no side effects
  logic read_unused;
  assign read_unused = reg_re;

  // The bus is passed in, because an event-driven simulator would not
  // re-evaluate a continuous assignment on signals the function reads itself.
  function automatic logic write_to(input logic we, input logic [11:0] bus_address,
                                    input logic [11:0] address);
    return we && bus_address == address;
  endfunction

  // Host registers
  logic [7:0]       sensor_ctrl_reg;
  logic [6:0]       i2c_dev;
  logic [31:0]      i2c_reg_exp;
  logic [3:0]       exp_ctrl;
  logic [17:0]      raw_addr;
  logic             aligned, manual_block, write_manual;
  logic [1:0]       manual_channel;

  assign aligned        = reg_addr[1:0] == 2'b00;
  assign manual_block   = reg_addr[11:4] == B_EXP_MANUAL;
  assign manual_channel = reg_addr[3:2];
  assign write_manual   = reg_we && manual_block && aligned;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      sensor_ctrl_reg <= '0;
      i2c_dev         <= 7'h36;
      i2c_reg_exp     <= 32'h0202_0204;
      exp_ctrl        <= '0;
      raw_addr        <= '0;
    end else begin
      if (write_to(reg_we, reg_addr, A_SENSOR_CTRL))  sensor_ctrl_reg <= reg_wdata[7:0];
      if (write_to(reg_we, reg_addr, A_I2C_DEV))      i2c_dev         <= reg_wdata[6:0];
      if (write_to(reg_we, reg_addr, A_I2C_REG_EXP))  i2c_reg_exp     <= reg_wdata;
      if (write_to(reg_we, reg_addr, A_EXP_CTRL))     exp_ctrl        <= reg_wdata[3:0];
      if (write_to(reg_we, reg_addr, A_I2C_RAW_ADDR)) raw_addr        <= reg_wdata[17:0];
    end
  end

  // Pair sources
  //
  // EXP_MANUAL and the builder's last pair of each channel are kept in
  // distributed RAM, read at the start of a pair for the granted channel only.
  // EXP_MANUAL must read 0 after rst_pix, so its entries carry written flags.
  logic [31:0] manual [4];
  logic [31:0] builder [4];
  logic [15:0] short_time [4];
  logic [3:0]  manual_written;
  logic [1:0]  builder_channel;

  always_comb begin
    builder_channel = 2'd0;
    for (int c = 0; c < 4; c++)
      if (exp_we[c]) builder_channel = 2'(c);
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_pix && write_manual) manual[manual_channel] <= reg_wdata;
    if (exp_we != '0)             builder[builder_channel] <= {exp_long, exp_short};
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix)           manual_written                 <= '0;
    else if (write_manual) manual_written[manual_channel] <= 1'b1;
  end

  // Channel sequencers
  typedef enum logic [1:0] {IDLE, LONG, SHORT, RAW} job_t;

  logic [3:0] busy, nack_seen, refused_seen, held_seen;
  logic [3:0] status_clear_nack, status_clear_refused, status_clear_held;
  logic [3:0] raw_want, pair_want, short_want, grant;

  assign status_clear_nack    = write_to(reg_we, reg_addr, A_I2C_STATUS) ? reg_wdata[7:4]   : 4'd0;
  assign status_clear_refused = write_to(reg_we, reg_addr, A_I2C_STATUS) ? reg_wdata[11:8]  : 4'd0;
  assign status_clear_held    = write_to(reg_we, reg_addr, A_I2C_STATUS) ? reg_wdata[15:12] : 4'd0;

  // Shared start path
  logic [3:0]  load;
  logic [15:0] start_register, start_value;

  for (genvar c = 0; c < 4; c++) begin : g_sensor
    job_t        job;
    logic        raw_request, mode_rise, mode_fall, new_pair, in_window, send;
    logic        pending, ready, short_due;
    logic        done, nack, held, master_busy;

    assign raw_request = write_to(reg_we, reg_addr, A_I2C_RAW_DATA) && raw_addr[17:16] == 2'(c);

    assign mode_rise = write_to(reg_we, reg_addr, A_EXP_CTRL) && reg_wdata[c] && !exp_ctrl[c];
    assign mode_fall = write_to(reg_we, reg_addr, A_EXP_CTRL) && !reg_wdata[c] && exp_ctrl[c];

    // Switching to manual makes a pair of EXP_MANUAL[c] as it stands
    assign new_pair = mode_rise || (exp_ctrl[c] ? write_manual && manual_channel == 2'(c) : exp_we[c]);

    // The line timing comes from the channel at the die edge, so the window
    // compare is registered here before it steers the sequencer.
    logic live_now, active_start;

    always_ff @(posedge clk_pix) begin
      in_window    <= ch_lt_line[c] >= 11'(HEIGHT) && ch_lt_line[c] < 11'(LAST_START);
      active_start <= ch_lt_start[c] && ch_lt_line[c] < 11'(HEIGHT);
      live_now     <= ch_live[c];
    end

    assign send = job == IDLE && pending && ready && live_now && in_window && i2c_dev != '0;

    // Start requests, of which a raw write always gets the cycle
    assign raw_want[c]   = job == IDLE && raw_request;
    assign pair_want[c]  = send && !raw_request;
    assign short_want[c] = (job == LONG && done && !nack && !held) || short_due;

    always_ff @(posedge clk_pix) begin
      if (rst_pix) begin
        job            <= IDLE;
        pending        <= 1'b0;
        ready          <= 1'b0;
        short_due      <= 1'b0;
        nack_seen[c]    <= 1'b0;
        refused_seen[c] <= 1'b0;
        held_seen[c]    <= 1'b0;
      end else begin
        // Pair bookkeeping
        if (active_start) ready <= 1'b1;

        if (mode_fall) pending <= 1'b0;

        short_due <= short_want[c] && !grant[c];

        // Sequencer
        case (job)
          IDLE: begin
            if (raw_request) begin
              job <= RAW;
            end else if (send && grant[c]) begin
              job   <= LONG;
              ready <= 1'b0;
            end
          end

          LONG: begin
            if (done && (nack || held)) job <= IDLE;
            else if (done)              job <= SHORT;
          end

          SHORT: begin
            if (done) begin
              job <= IDLE;
              if (!nack && !held && !ready) pending <= 1'b0;
            end
          end

          RAW: begin
            if (done) job <= IDLE;
          end
        endcase

        // A waiting pair starts once per blanking, and again for a new pair
        // that arrives after that start. A pair left from an earlier blanking
        // starts as the window opens, ahead of the pair of the frame just
        // ended, which must then follow it.
        if (new_pair) begin
          pending <= 1'b1;
          ready   <= 1'b1;
        end

        // Sticky status, set wins over a clearing write
        nack_seen[c]    <= (nack_seen[c] && !status_clear_nack[c]) || (done && nack);
        held_seen[c]    <= (held_seen[c] && !status_clear_held[c]) || (done && held);
        refused_seen[c] <= (refused_seen[c] && !status_clear_refused[c]) ||
                           (raw_request && job != IDLE);
      end
    end

    assign busy[c] = job != IDLE || master_busy;

    i2c_master #(.DIVIDER(I2C_DIVIDER)) u_master (
      .clk(clk_pix), .rst(rst_pix),
      .start(load[c]), .device(i2c_dev), .register_address(start_register), .value(start_value),
      .busy(master_busy), .done, .nack, .held,
      .scl_oe(scl_oe[c]), .sda_oe(sda_oe[c]), .scl_in(scl_in[c]), .sda_in(sda_in[c])
    );
  end

  // Start grant
  //
  // A raw write comes from the register bus and cannot wait, and only one
  // channel can have one in a cycle. Otherwise the lowest channel that wants
  // to start gets the cycle, but not in a cycle with a register write or a
  // builder pair. The granted master loads its write in the next cycle, and
  // that keeps every register and pair source it copies as it was in the
  // cycle of the grant.
  logic [3:0] want;
  logic       quiet;

  assign want  = pair_want | short_want;
  assign quiet = !reg_we && exp_we == '0;

  always_comb begin
    grant = raw_want;
    if (raw_want == '0 && quiet)
      for (int c = 3; c >= 0; c--)
        if (want[c]) grant = 4'b0001 << c;
  end

  // The load runs from registered selects, because the pair sources are RAM
  // read at the granted channel.
  logic [1:0]  load_channel;
  logic        load_raw, load_long;
  logic [15:0] raw_value;
  logic [31:0] pair_time;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) load <= '0;
    else         load <= grant;
    load_raw  <= raw_want != '0;
    load_long <= raw_want == '0 && (pair_want & grant) != '0;
    for (int c = 0; c < 4; c++)
      if (grant[c]) load_channel <= 2'(c);
    if (raw_want != '0) raw_value <= reg_wdata[15:0];
  end

  // The pair of the loading channel, as its mode selects it at the start
  assign pair_time = exp_ctrl[load_channel] ? (manual_written[load_channel] ? manual[load_channel] : 32'd0)
                                            : builder[load_channel];

  // The short time is kept from the start of the pair, so a newer pair can
  // never pair its short time with the long time already sent.
  always_ff @(posedge clk_pix) begin
    if (load_long && load != '0) short_time[load_channel] <= pair_time[15:0];
  end

  assign start_register = load_raw  ? raw_addr[15:0]     :
                          load_long ? i2c_reg_exp[31:16] : i2c_reg_exp[15:0];
  assign start_value    = load_raw  ? raw_value          :
                          load_long ? pair_time[31:16]   : short_time[load_channel];

  // Frame timer
  localparam int COLUMN_BITS = $clog2(HTOTAL);
  localparam int LINE_BITS   = $clog2(VTOTAL);

  logic [COLUMN_BITS-1:0] timer_column;
  logic [LINE_BITS-1:0]   timer_line;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      timer_column <= '0;
      timer_line   <= '0;
      sensor_fsync <= '0;
    end else begin
      if (timer_column == COLUMN_BITS'(HTOTAL - 1)) begin
        timer_column <= '0;
        timer_line   <= (timer_line == LINE_BITS'(VTOTAL - 1)) ? '0 : timer_line + 1'b1;
      end else begin
        timer_column <= timer_column + 1'b1;
      end
      sensor_fsync <= (timer_line == '0) ? sensor_ctrl_reg[7:4] : 4'd0;
    end
  end

  // Sensor reset
  //
  // The release is timed by the frame timer, which also starts at the end of
  // rst_pix, and a flag holds it once the timer has passed RESET_CYCLES.
  localparam int RESET_LINE   = RESET_CYCLES / HTOTAL;
  localparam int RESET_COLUMN = RESET_CYCLES % HTOTAL;

  if (RESET_CYCLES >= HTOTAL * VTOTAL) begin : g_reset_check
    $error("sensor_ctrl: RESET_CYCLES must be shorter than a frame");
  end

  logic reset_at, reset_done;

  // The sensors must stay in reset from configuration on, before rst_pix
  // reaches this clock, so the output flops start at 0.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_out = '0;
  /* verilator lint_on PROCASSINIT */

  assign reset_at = timer_line == LINE_BITS'(RESET_LINE) && timer_column == COLUMN_BITS'(RESET_COLUMN);

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      reset_done <= 1'b0;
      reset_out  <= '0;
    end else begin
      reset_done <= reset_done || reset_at;
      reset_out  <= (reset_done || reset_at) ? ~sensor_ctrl_reg[3:0] : 4'd0;
    end
  end

  assign sensor_reset_n = reset_out;

  // Read-back copy of the registers at 0x140
  //
  // The sequencers read the registers in parallel, so reads take a second
  // copy from a 16 x 32 distributed RAM instead of a wide multiplexer. The
  // RAM has no reset, so an entry reads its reset value until its first
  // write after rst_pix. I2C_DEV, EXP_CTRL and I2C_STATUS are read from
  // their flops.
  function automatic logic [31:0] field_mask(input logic [3:0] field);
    case (field)
      4'd1, 4'd4, 4'd5, 4'd6, 4'd7: return 32'hFFFF_FFFF;
      4'd8:                   return 32'h0003_FFFF;
      4'd9:                   return 32'h0000_FFFF;
      default:                return 32'h0000_0000;
    endcase
  endfunction

  logic [31:0] readback [16];
  logic [15:0] written;
  logic [3:0]  field;
  logic        i2c_block, field_stored, field_write;
  logic [31:0] readback_word;
  logic [31:0] field_rdata;

  assign field        = reg_addr[5:2];
  assign i2c_block    = reg_addr[11:6] == A_I2C_DEV[11:6];
  assign field_stored = field_mask(field) != '0;
  assign field_write  = reg_we && i2c_block && aligned && field_stored;

  always_ff @(posedge clk_pix) begin
    if (field_write) readback[field] <= reg_wdata;
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix)          written        <= '0;
    else if (field_write) written[field] <= 1'b1;
  end

  always_comb begin
    readback_word = readback[field] & field_mask(field);
    if (written[field])   field_rdata = readback_word;
    else if (field == 4'd1) field_rdata = 32'h0202_0204;
    else                    field_rdata = '0;
  end

  // Read
  always_comb begin
    reg_rdata = '0;
    if (reg_addr == A_SENSOR_CTRL) reg_rdata = 32'(sensor_ctrl_reg);
    if (reg_addr == A_I2C_DEV)     reg_rdata = 32'(i2c_dev);
    if (reg_addr == A_EXP_CTRL)    reg_rdata = 32'(exp_ctrl);
    if (reg_addr == A_I2C_STATUS)  reg_rdata = 32'({held_seen, refused_seen, nack_seen, busy});
    else if (i2c_block && field_stored) reg_rdata = field_rdata;

    if (rst_pix || !aligned) reg_rdata = '0;
  end

endmodule
