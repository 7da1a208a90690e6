// Curve builder shared by the four channels. After reset it writes the curves of the default
// statistics into both banks of every tone map at once, then serves the channels in the order their
// statistics banks are offered. Per frame it reads Lav, Lmin and Lmax, derives the knot spacing and
// the global curve constants with one sequential divider, and streams the 32 knots and the mean of
// every tile through the curve pipe at one word per cycle while the next tile's shift is prepared.
// The histogram words for the exposure pair are read in the cycles the port is otherwise idle.
module curve_builder #(
  parameter int TILES_X  = 16,
  parameter int TILES_Y  = 12,
  parameter int WIDTH    = 2048,
  parameter int HEIGHT   = 1536,
  parameter int VTOTAL   = 1600,
  parameter int DEF_LAV  = 131072,
  parameter int DEF_LMIN = 65536,
  parameter int DEF_LMAX = 196608,
  parameter SP_TBL_FILE  = "rtl/gen/sp_tbl.hex",
  parameter LOG_FILE     = "rtl/gen/log_tbl.hex",
  parameter EXP_FILE     = "rtl/gen/exp_tbl.hex"
) (
  input  logic             clk_pix,
  input  logic             rst,

  input  logic [3:0]       st_ready,
  output logic [9:0]       st_addr,
  input  logic [3:0][23:0] st_data,
  output logic [3:0]       st_done,
  input  logic [3:0][15:0] st_t_long,
  input  logic [3:0][15:0] st_t_short,

  output logic [3:0]       cw_we,
  output logic [7:0]       cw_tile,
  output logic [5:0]       cw_index,
  output logic [17:0]      cw_data,
  output logic [3:0]       cw_param_we,
  output logic [17:0]      cw_base,
  output logic [3:0]       cw_shift,
  output logic [3:0]       cw_commit,
  output logic             cw_both,
  input  logic [3:0]       bank_pending,

  output logic [3:0]       exp_we,
  output logic [15:0]      exp_long,
  output logic [15:0]      exp_short,

  input  logic             reg_hold,
  input  logic             local_mode,
  input  logic [18:0]      tau_log,
  input  logic [13:0]      out_min,
  input  logic [13:0]      out_max,
  input  logic [18:0]      knee_lo,
  input  logic [18:0]      knee_hi,
  input  logic [18:0]      delta_lo,
  input  logic [18:0]      delta_hi,
  input  logic [18:0]      delta_slope,
  input  logic [15:0]      exp_thresh,

  output logic             init_done
);

  localparam int TILES    = TILES_X * TILES_Y;
  localparam int LOG2_018 = -20266;
  localparam int TAG_W    = 34;

  typedef struct packed {
    logic        setup;
    logic        mean;
    logic [5:0]  index;
    logic [7:0]  tile;
    logic [17:0] value;
  } tag_t;

  typedef enum logic [4:0] {
    S_INIT, S_IDLE, S_READ, S_RANGE, S_SPAN, S_TILT, S_F2, S_F2_WAIT, S_OFFSET, S_HMIN, S_HMAX,
    S_H_WAIT, S_DEN, S_RECIP, S_RECIP_WAIT, S_PENDING, S_TILES, S_PARAM, S_COMMIT
  } state_t;

  state_t state;

  // Request queue in order of arrival, lower channel first within a cycle
  logic [3:0] queued;
  logic [1:0] queue [4];
  logic [2:0] queue_count;
  logic [3:0] arrivals;
  logic       pop;

  assign arrivals = st_ready & ~queued;
  assign pop      = state == S_IDLE && queue_count != '0;

  always_ff @(posedge clk_pix) begin
    logic [2:0] tail;

    tail = queue_count - 3'(pop);
    if (pop) for (int k = 0; k < 3; k++) queue[k] <= queue[k+1];
    for (int c = 0; c < 4; c++) begin
      if (arrivals[c]) begin
        queue[tail[1:0]] <= 2'(c);
        tail = tail + 3'd1;
      end
    end

    if (rst) begin
      queued      <= '0;
      queue_count <= '0;
    end else begin
      queued      <= (queued & ~st_done) | arrivals;
      queue_count <= tail;
    end
  end

  // Register copies, renewed at the start of every build unless the host holds them
  logic               sample;
  logic               tile_local;
  logic signed [18:0] tau_copy;
  logic [13:0]        out_min_copy;
  logic [13:0]        out_max_copy;
  logic signed [18:0] knee_lo_copy;
  logic signed [18:0] knee_hi_copy;
  logic signed [18:0] delta_lo_copy;
  logic signed [18:0] delta_hi_copy;
  logic signed [18:0] delta_slope_copy;
  logic [15:0]        exp_thresh_copy;

  assign sample = state == S_INIT || (pop && !reg_hold);

  always_ff @(posedge clk_pix) begin
    if (sample) begin
      tile_local       <= local_mode;
      tau_copy         <= tau_log;
      out_min_copy     <= out_min;
      out_max_copy     <= out_max;
      knee_lo_copy     <= knee_lo;
      knee_hi_copy     <= knee_hi;
      delta_lo_copy    <= delta_lo;
      delta_hi_copy    <= delta_hi;
      delta_slope_copy <= delta_slope;
      exp_thresh_copy  <= exp_thresh;
    end
  end

  // Frame constants
  logic                filling;
  logic [1:0]          channel;
  logic [3:0]          targets;
  logic [17:0]         lav;
  logic [17:0]         lmin;
  logic [17:0]         lmax;
  logic signed [19:0]  spread;
  logic signed [19:0]  lav_above;
  logic signed [19:0]  knee_lo_at;
  logic signed [19:0]  knee_hi_at;
  logic [17:0]         span;
  logic [3:0]          shift;
  logic signed [20:0]  tilt;
  logic [19:0]         tilt_magnitude;
  logic signed [25:0]  y_min;
  logic signed [25:0]  y_max;
  logic signed [25:0]  hmin;
  logic signed [25:0]  htop;
  logic signed [26:0]  hspan;
  logic [18:0]         den;
  logic [23:0]         reciprocal;
  logic signed [14:0]  out_span;

  // Smallest s in 8..14 with (31 << s) >= range. For range >= 1 that is ((range - 1) >> s) <= 30,
  // so every candidate is a bit test on one decremented value instead of a comparator.
  function automatic logic [3:0] knot_shift(input logic [17:0] range);
    logic [19:0] below;
    below      = 20'(range) - 20'd1;
    knot_shift = 4'd14;
    for (int s = 14; s >= 8; s--)
      if ((below >> (s + 5)) == '0 && below[s +: 5] != 5'b11111) knot_shift = 4'(s);
  endfunction

  assign tilt_magnitude = tilt[20] ? 20'(-tilt) : 20'(tilt);

  // Display span. It is registered to keep its carry chain off the multiplier input, which
  // is safe because the copies change only at a sample, long before the tiles.
  always_ff @(posedge clk_pix) out_span <= 15'(out_max_copy) - 15'(out_min_copy);

  // Divider for f2 and for the reciprocal of den
  logic               divide_start;
  logic [34:0]        dividend;
  logic [18:0]        divisor;
  logic               divide_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0]        quotient;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               exact;
  logic signed [22:0] f2;

  cb_divider #(.NW(35), .DW(19)) u_divider (
    .clk       (clk_pix),
    .rst       (rst),
    .start     (divide_start),
    .dividend  (dividend),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient),
    .exact     (exact)
  );

  // f2 is a floor division, so a negative numerator with a remainder rounds one further down.
  always_ff @(posedge clk_pix)
    f2 <= tilt[20] ? -23'(quotient[21:0]) - 23'(!exact) : 23'(quotient[21:0]);

  // Statistics reads, each word captured three cycles after its st_addr
  typedef enum logic [2:0] {W_LAV, W_LMIN, W_LMAX, W_MEAN, W_HIST} word_t;

  logic        read_issue;
  logic [9:0]  read_addr;
  word_t       read_word;
  logic [3:1]  read_valid;
  word_t       read_kind [1:3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  read_count;
  logic        prepare_fetch;
  logic [7:0]  prepare_tile;
  logic        mean_arrived;
  logic        hist_reading;
  logic [6:0]  hist_count;
  logic [9:0]  hist_addr;
  logic        hist_issue;

  assign read_data    = st_data[channel];
  assign mean_arrived = read_valid[3] && read_kind[3] == W_MEAN;

  // Exposure words: long bins 32 to 63 and short bins 0 to 31 (544 to 607), short dark (641),
  // long saturated (642)
  always_comb begin
    if (hist_count < 7'd64)       hist_addr = 10'd544 + 10'(hist_count);
    else if (hist_count == 7'd64) hist_addr = 10'd641;
    else                          hist_addr = 10'd642;
  end

  always_comb begin
    read_issue = 1'b0;
    read_addr  = 10'd64 + 10'(prepare_tile);
    read_word  = W_MEAN;
    if (state == S_READ && read_count < 3'd3) begin
      read_issue = 1'b1;
      read_addr  = 10'(read_count);
      read_word  = word_t'({1'b0, read_count[1:0]});
    end else if (prepare_fetch && !filling) begin
      read_issue = 1'b1;
    end else if (hist_reading) begin
      read_issue = 1'b1;
      read_addr  = hist_addr;
      read_word  = W_HIST;
    end
  end

  assign hist_issue = read_issue && read_word == W_HIST;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      hist_reading <= 1'b0;
    end else if (pop) begin
      hist_reading <= 1'b1;
      hist_count   <= '0;
    end else if (hist_issue) begin
      hist_count <= hist_count + 7'd1;
      if (hist_count == 7'd65) hist_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst) read_valid <= '0;
    else     read_valid <= {read_valid[2:1], read_issue};
    if (read_issue) st_addr <= read_addr;
    read_kind[1] <= read_word;
    read_kind[2] <= read_kind[1];
    read_kind[3] <= read_kind[2];
  end

  // Curve pipe
  logic               pipe_in_valid;
  tag_t               pipe_in_tag;
  logic signed [25:0] pipe_in_y;
  logic               tap_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t               tap_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [25:0] tap_h;
  logic               out_valid;
  tag_t               out_tag;
  logic signed [17:0] out_knot;
  logic [5:0]         inflight;

  cb_curve_pipe #(.TAG_W(TAG_W), .SP_TBL_FILE(SP_TBL_FILE)) u_pipe (
    .clk        (clk_pix),
    .rst        (rst),
    .in_valid   (pipe_in_valid),
    .in_tag     (pipe_in_tag),
    .in_y       (pipe_in_y),
    .tau        (tau_copy),
    .hmin       (hmin),
    .htop       (htop),
    .den        (den),
    .reciprocal (reciprocal),
    .out_min    (out_min_copy),
    .out_span   (out_span),
    .tap_valid  (tap_valid),
    .tap_tag    (tap_tag),
    .tap_h      (tap_h),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_knot   (out_knot)
  );

  // Exposure pair
  logic        exposure_busy;
  logic        exposure_done;
  logic [15:0] next_long;
  logic [15:0] next_short;

  cb_exposure #(
    .WIDTH(WIDTH), .HEIGHT(HEIGHT), .VTOTAL(VTOTAL), .LOG_FILE(LOG_FILE), .EXP_FILE(EXP_FILE)
  ) u_exposure (
    .clk        (clk_pix),
    .rst        (rst),
    .start      (pop),
    .t_long     (st_t_long[queue[0]]),
    .t_short    (st_t_short[queue[0]]),
    .threshold  (exp_thresh_copy),
    .word_valid (read_valid[3] && read_kind[3] == W_HIST),
    .word_data  (read_data),
    .busy       (exposure_busy),
    .done       (exposure_done),
    .next_long,
    .next_short
  );

  always_ff @(posedge clk_pix) begin
    if (rst) exp_we <= '0;
    else     exp_we <= exposure_done ? 4'b0001 << channel : 4'b0000;
    if (exposure_done) begin
      exp_long  <= next_long;
      exp_short <= next_short;
    end
  end

  // Tile preparation: mean, curve shift D and the position of knot 0. The knees are moved
  // by Lav once per build, so each tile compares its mean with one subtraction per knee.
  typedef enum logic [2:0] {P_IDLE, P_FETCH, P_WAIT, P_LEVEL, P_SHIFT, P_MULT, P_READY} prepare_t;

  prepare_t            prepare_state;
  logic [17:0]         prepare_mean;
  logic signed [25:0]  prepare_y0;
  logic signed [24:0]  prepare_delta;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0]  level_beyond;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0]  level_above;
  logic                level_low;
  logic                level_high;
  logic [19:0]         multiplier;
  logic signed [19:0]  product_high;
  logic signed [20:0]  partial;
  logic [4:0]          product_steps;
  logic                prepare_take;
  logic                prepare_start;

  assign prepare_fetch = prepare_state == P_FETCH;
  assign level_above   = 20'(prepare_mean) - knee_lo_at;
  assign level_beyond  = 20'(prepare_mean) - knee_hi_at;

  // Shift-add product of the slope, low bits leaving through the multiplier register
  assign partial = 21'(product_high) + (multiplier[0] ? 21'(delta_slope_copy) : 21'sd0);

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      prepare_state <= P_IDLE;
    end else begin
      case (prepare_state)
        P_IDLE:
          if (prepare_start) begin
            prepare_tile  <= '0;
            prepare_state <= P_FETCH;
          end

        P_FETCH: begin
          prepare_mean  <= 18'(DEF_LAV);
          if (filling) prepare_state <= P_LEVEL; else prepare_state <= P_WAIT;
        end

        P_WAIT:
          if (mean_arrived) begin
            prepare_mean  <= read_data[17:0];
            prepare_state <= P_LEVEL;
          end

        P_LEVEL: begin
          level_low     <= level_above[19] || level_above == '0;
          level_high    <= !level_beyond[19];
          multiplier    <= 20'(level_above);
          prepare_state <= P_SHIFT;
        end

        P_SHIFT: begin
          prepare_state <= P_READY;
          if (!tile_local)
            prepare_delta <= '0;
          else if (level_low)
            prepare_delta <= 25'(delta_lo_copy);
          else if (level_high)
            prepare_delta <= 25'(delta_hi_copy);
          else begin
            product_high  <= '0;
            product_steps <= 5'd20;
            prepare_state <= P_MULT;
          end
        end

        P_MULT: begin
          if (product_steps == 5'd0) begin
            prepare_delta <= 25'(delta_lo_copy) + 25'($signed({product_high, multiplier[19:16]}));
            prepare_state <= P_READY;
          end else begin
            product_high  <= partial[20:1];
            multiplier    <= {partial[0], multiplier[19:1]};
            product_steps <= product_steps - 5'd1;
          end
        end

        P_READY:
          if (prepare_take) begin
            if (prepare_tile == 8'(TILES - 1)) begin
              prepare_state <= P_IDLE;
            end else begin
              prepare_tile  <= prepare_tile + 8'd1;
              prepare_state <= P_FETCH;
            end
          end

        default:
          prepare_state <= P_IDLE;
      endcase
    end
  end

  assign prepare_y0 = y_min + 26'(prepare_delta);

  // Knot stream, 32 knots and the mean per tile
  logic               stream_active;
  logic [5:0]         stream_index;
  logic               stream_at_mean;
  logic signed [25:0] stream_y;
  logic [7:0]         stream_tile;
  logic [17:0]        stream_mean;
  logic               stream_last;
  logic               tiles_done;

  assign prepare_take = prepare_state == P_READY && state == S_TILES
                     && (!stream_active || stream_at_mean);

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      stream_active <= 1'b0;
      tiles_done    <= 1'b0;
    end else begin
      if (state != S_TILES) tiles_done <= 1'b0;
      if (prepare_take) begin
        stream_active  <= 1'b1;
        stream_index   <= '0;
        stream_at_mean <= 1'b0;
        stream_y       <= prepare_y0;
        stream_tile    <= prepare_tile;
        stream_mean    <= prepare_mean;
        stream_last    <= prepare_tile == 8'(TILES - 1);
      end else if (stream_active) begin
        stream_index   <= stream_index + 6'd1;
        stream_at_mean <= stream_index == 6'd31;
        stream_y       <= stream_y + (26'sd1 <<< shift);
        if (stream_at_mean) begin
          stream_active <= 1'b0;
          if (stream_last) tiles_done <= 1'b1;
        end
      end
    end
  end

  // Pipe input: setup positions or the stream
  always_comb begin
    pipe_in_valid = 1'b0;
    pipe_in_tag   = '0;
    pipe_in_y     = stream_y;
    if (state == S_HMIN || state == S_HMAX) begin
      pipe_in_valid     = 1'b1;
      pipe_in_tag.setup = 1'b1;
      pipe_in_tag.index = (state == S_HMAX) ? 6'd1 : 6'd0;
      pipe_in_y         = (state == S_HMAX) ? y_max : y_min;
    end else if (stream_active) begin
      pipe_in_valid     = 1'b1;
      pipe_in_tag.mean  = stream_at_mean;
      pipe_in_tag.index = stream_index;
      pipe_in_tag.tile  = stream_tile;
      pipe_in_tag.value = stream_mean;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst) inflight <= '0;
    else     inflight <= inflight + 6'(pipe_in_valid) - 6'(out_valid);
  end

  // Curve write port
  always_ff @(posedge clk_pix) begin
    if (rst) begin
      cw_we <= '0;
    end else begin
      cw_we <= (out_valid && !out_tag.setup) ? targets : 4'b0000;
    end
    cw_tile  <= out_tag.tile;
    cw_index <= out_tag.index;
    cw_data  <= out_tag.mean ? out_tag.value : out_knot;
  end

  // Frame sequence
  always_ff @(posedge clk_pix) begin
    if (rst) begin
      state         <= S_INIT;
      filling       <= 1'b1;
      init_done     <= 1'b0;
      st_done       <= '0;
      cw_param_we   <= '0;
      cw_commit     <= '0;
      divide_start  <= 1'b0;
      prepare_start <= 1'b0;
    end else begin
      st_done       <= '0;
      cw_param_we   <= '0;
      cw_commit     <= '0;
      divide_start  <= 1'b0;
      prepare_start <= 1'b0;

      if (read_valid[3]) begin
        case (read_kind[3])
          W_LAV:   lav  <= read_data[17:0];
          W_LMIN:  lmin <= read_data[17:0];
          W_LMAX:  lmax <= read_data[17:0];
          default: ;
        endcase
      end

      if (tap_valid && tap_tag.setup) begin
        if (tap_tag.index[0]) hspan <= 27'(tap_h) - 27'(hmin);
        else                  hmin <= tap_h;
      end

      case (state)
        S_INIT: begin
          targets    <= 4'b1111;
          lav        <= 18'(DEF_LAV);
          lmin       <= 18'(DEF_LMIN);
          lmax       <= 18'(DEF_LMAX);
          state      <= S_RANGE;
        end

        S_IDLE: begin
          filling <= 1'b0;
          if (pop) begin
            channel    <= queue[0];
            targets    <= 4'b0001 << queue[0];
            read_count <= '0;
            state      <= S_READ;
          end
        end

        S_READ: begin
          read_count <= read_count + 3'd1;
          if (read_count == 3'd5) state <= S_RANGE;
        end

        // Knot spacing and the calibration offset. Lmax is raised to Lmin + 8192 through the
        // span, which replaces Lmax from here on.
        S_RANGE: begin
          spread     <= 20'(lmax) - 20'(lmin);
          lav_above  <= 20'(lav) - 20'(lmin);
          knee_lo_at <= 20'(lav) + 20'(knee_lo_copy);
          knee_hi_at <= 20'(lav) + 20'(knee_hi_copy);
          state      <= S_SPAN;
        end

        S_SPAN: begin
          span  <= (spread[19] || spread[18:13] == '0) ? 18'd8192 : spread[17:0];
          state <= S_TILT;
        end

        S_TILT: begin
          tilt  <= 21'(lav_above) + 21'(lav_above) - 21'(span);
          state <= S_F2;
        end

        S_F2: begin
          shift        <= knot_shift(span);
          divide_start <= 1'b1;
          dividend     <= {1'b0, tilt_magnitude, 14'd0};
          divisor      <= 19'(span);
          state        <= S_F2_WAIT;
        end

        S_F2_WAIT:
          if (divide_done) state <= S_OFFSET;

        S_OFFSET: begin
          y_min <= 26'(f2) + 26'(LOG2_018) - 26'(lav_above);
          state <= S_HMIN;
        end

        // h at Lmin and Lmax through the pipe
        S_HMIN: begin
          y_max <= y_min + 26'(span);
          state <= S_HMAX;
        end

        S_HMAX:
          state <= S_H_WAIT;

        S_H_WAIT:
          if (tap_valid && tap_tag.setup && tap_tag.index[0]) state <= S_DEN;

        S_DEN: begin
          den   <= (hspan[26] || hspan[25:11] == '0) ? 19'd2048 : 19'(hspan);
          state <= S_RECIP;
        end

        S_RECIP: begin
          htop         <= hmin + 26'(den);
          divide_start <= 1'b1;
          dividend     <= 35'h4_0000_0000;
          divisor      <= den;
          state        <= S_RECIP_WAIT;
        end

        S_RECIP_WAIT:
          if (divide_done) begin
            reciprocal <= quotient[23:0];
            state      <= S_PENDING;
          end

        // Tiles, once the tone map has swapped in the last commit
        S_PENDING:
          if ((bank_pending & targets) == '0) begin
            prepare_start <= 1'b1;
            state         <= S_TILES;
          end

        S_TILES:
          if (tiles_done && inflight == '0 && cw_we == '0 && !exposure_busy) state <= S_PARAM;

        S_PARAM: begin
          cw_param_we <= targets;
          state       <= S_COMMIT;
        end

        S_COMMIT: begin
          cw_commit <= targets;
          if (filling) init_done <= 1'b1;
          else         st_done   <= targets;
          state <= S_IDLE;
        end

        default:
          state <= S_IDLE;
      endcase
    end
  end

  assign cw_both  = filling;
  assign cw_base  = lmin;
  assign cw_shift = shift;

endmodule
