// Exposure pair of one build. The builder feeds us the two watched histogram halves and the
// dark and saturated counts in a fixed order while it sets up the curves. We then take six
// logs, one after the other, form the two clamped steps and raise the stepped log times back
// to times. Normalization shifts one bit per cycle and one shift-add multiplier serves every
// interpolation, so the unit is small and each step is short. The pair is ready about 250
// cycles after the build starts.
module cb_exposure #(
  parameter int WIDTH    = 2048,
  parameter int HEIGHT   = 1536,
  parameter int VTOTAL   = 1600,
  parameter     LOG_FILE = "rtl/gen/log_tbl.hex",
  parameter     EXP_FILE = "rtl/gen/exp_tbl.hex"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [15:0] t_long,
  input  logic [15:0] t_short,
  input  logic [15:0] threshold,        // held by the builder for the whole build

  // Words in order: long bins 32 to 63, short bins 0 to 31, short dark, long saturated
  input  logic        word_valid,
  input  logic [23:0] word_data,

  output logic        busy,
  output logic        done,
  output logic [15:0] next_long,
  output logic [15:0] next_short
);
  localparam int PIXELS   = WIDTH * HEIGHT;
  localparam int LIMIT    = (16 * VTOTAL < 65535) ? 16 * VTOTAL : 65535;
  localparam int ONE_STOP = 8192;
  localparam int LOG2_08  = -2637;
  localparam int WORDS    = 66;

  typedef enum logic [4:0] {
    IDLE, COLLECT, LOG_LOAD, LOG_NORM, LOG_LOW, LOG_HIGH, LOG_MUL, LOG_SUM, STEP_DIFF, STEP,
    EXP_BEGIN, EXP_CHOOSE, EXP_LOW, EXP_HIGH, EXP_BASE, EXP_DIFF, EXP_MUL, EXP_SUM, EXP_SCALE, EXP_CLAMP,
    FINISH
  } state_t;

  state_t state;

  // Tables. The exponent file stops at entry 255, so entry 256 (2^18) is supplied here. The
  // block RAM output goes straight into a flop because its clock-to-out is slow.
  logic [13:0] log_table [0:64];
  logic [17:0] exp_table [0:255];

  initial $readmemh(LOG_FILE, log_table);
  initial $readmemh(EXP_FILE, exp_table);

  logic [6:0]  log_index;
  logic [13:0] log_word;
  logic [8:0]  exp_index;
  logic [17:0] exp_read;
  logic        exp_top;
  logic [18:0] exp_word;

  assign log_word = log_table[log_index];

  always_ff @(posedge clk) begin
    exp_read <= exp_table[exp_index[7:0]];
    exp_top  <= exp_index[8];
    exp_word <= exp_top ? 19'h40000 : {1'b0, exp_read};
  end

  // Sums and counts of the watched halves
  logic [15:0]        time_long, time_short;
  logic [6:0]         word_count;
  logic [23:0]        sum_long, sum_short;
  logic signed [24:0] den_long, den_short;

  always_ff @(posedge clk) begin
    if (start) begin
      time_long       <= t_long;
      time_short      <= t_short;
      word_count      <= '0;
      sum_long        <= '0;
      sum_short       <= '0;
    end else if (word_valid && state == COLLECT) begin
      word_count <= word_count + 7'd1;
      if (word_count < 7'd32)       sum_long  <= sum_long + 24'(word_data[21:0]);
      else if (word_count < 7'd64)  sum_short <= sum_short + 24'(word_data[21:0]);
      else if (word_count == 7'd64) den_short <= 25'(PIXELS) - 25'(word_data);
      else                          den_long  <= 25'(PIXELS) - 25'(word_data);
    end
  end

  // Log operands: sum and denominator of each half, then the two times (0 read as 1)
  logic [2:0]         operand;
  logic [23:0]        log_value;
  logic [23:0]        log_input;
  logic [23:0]        shifter;
  logic [17:0]        logs [6];

  always_comb begin
    case (operand)
      3'd0:    log_value = sum_long;
      3'd1:    log_value = 24'(den_long);
      3'd2:    log_value = sum_short;
      3'd3:    log_value = 24'(den_short);
      3'd4:    log_value = 24'(time_long);
      default: log_value = 24'(time_short);
    endcase
  end

  // A zero or negative operand is never used, so it is replaced by 1 to keep the
  // normalization defined.
  assign log_input = (log_value == '0 || (operand == 3'd1 && den_long <= 0) ||
                      (operand == 3'd3 && den_short <= 0)) ? 24'd1 : log_value;

  // Shared shift-add multiplier, multiplier bits from the top
  logic [9:0]  mul_a;
  logic [8:0]  mul_b;
  logic [3:0]  mul_left;
  logic [18:0] product;

  // Steps and results
  logic [4:0]         exponent;
  logic [8:0]         fraction;
  logic [13:0]        log_base;
  logic signed [19:0] raw_long, raw_short;
  logic signed [19:0] stepped_held;
  logic               keep;
  logic [17:0]        raised_held;
  logic signed [14:0] step_long, step_short;
  logic               which;
  logic signed [14:0] step;
  logic signed [19:0] stepped;
  logic [18:0]        exp_base;
  logic [18:0]        mantissa;
  logic [4:0]         whole;
  logic [17:0]        raised;

  function automatic logic signed [14:0] clamp_stop(input logic signed [19:0] value);
    if (value > 20'sd8192)       return 15'sd8192;
    else if (value < -20'sd8192) return -15'sd8192;
    else                         return 15'(value);
  endfunction

  function automatic logic [15:0] clamp_time(input logic [17:0] value);
    if (value > 18'(LIMIT))  return 16'(LIMIT);
    else if (value == '0)    return 16'd1;
    else                     return 16'(value);
  endfunction

  function automatic logic [14:0] magnitude(input logic signed [14:0] value);
    return value[14] ? 15'(-value) : 15'(value);
  endfunction

  assign step      = which ? step_short : step_long;
  assign stepped   = 20'(which ? logs[5] : logs[4]) + 20'(step);
  assign raised    = 18'(((36'(mantissa) << whole) + 36'd65536) >> 17);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            busy  <= 1'b1;
            state <= COLLECT;
          end

        COLLECT:
          if (word_valid && word_count == 7'(WORDS - 1)) begin
            operand <= '0;
            state   <= LOG_LOAD;
          end

        // log2 of the operand, as log2_int of the model. Once the leading one sits
        // in bit 23, the 15 bits below it are the table index and the fraction.
        LOG_LOAD: begin
          shifter  <= log_input;
          exponent <= 5'd23;
          state    <= LOG_NORM;
        end

        LOG_NORM:
          if (shifter[23]) begin
            log_index <= {1'b0, shifter[22:17]};
            fraction  <= shifter[16:8];
            state     <= LOG_LOW;
          end else begin
            shifter  <= shifter << 1;
            exponent <= exponent - 5'd1;
          end

        LOG_LOW: begin
          log_base  <= log_word;
          log_index <= log_index + 7'd1;
          state     <= LOG_HIGH;
        end

        LOG_HIGH: begin
          mul_a    <= 10'(log_word - log_base);
          mul_b    <= fraction;
          mul_left <= 4'd9;
          product  <= '0;
          state    <= LOG_MUL;
        end

        LOG_MUL: begin
          product  <= (product << 1) + (mul_b[8] ? 19'(mul_a) : 19'd0);
          mul_b    <= mul_b << 1;
          mul_left <= mul_left - 4'd1;
          if (mul_left == 4'd1) state <= LOG_SUM;
        end

        LOG_SUM: begin
          logs[operand] <= {exponent, 13'd0} + 18'(log_base) + 18'(product >> 9);
          operand       <= operand + 3'd1;
          if (operand == 3'd5) state <= STEP_DIFF;
          else                 state <= LOG_LOAD;
        end

        STEP_DIFF: begin
          raw_long  <= 20'(logs[0]) - 20'(logs[1]) - 20'(LOG2_08);
          raw_short <= 20'(logs[2]) - 20'(logs[3]) - 20'(LOG2_08);
          state     <= STEP;
        end

        // Signed steps, short towards more pixels in its lower half, long the other way
        STEP: begin
          if (den_long <= 0)         step_long <= '0;
          else if (sum_long == '0)   step_long <= 15'(ONE_STOP);
          else                       step_long <= clamp_stop(-raw_long);
          if (den_short <= 0)        step_short <= '0;
          else if (sum_short == '0)  step_short <= -15'(ONE_STOP);
          else                       step_short <= clamp_stop(raw_short);
          which <= 1'b0;
          state <= EXP_BEGIN;
        end

        // 2^stepped per exposure, or the old time when the step is below the threshold
        EXP_BEGIN: begin
          stepped_held <= stepped;
          keep         <= 16'(magnitude(step)) < threshold;
          state        <= EXP_CHOOSE;
        end

        EXP_CHOOSE: begin
          if (keep) begin
            if (which) next_short <= time_short;
            else       next_long  <= time_long;
            if (which) state <= FINISH;
            else       state <= EXP_BEGIN;
            which <= 1'b1;
          end else begin
            exp_index <= stepped_held < 0 ? 9'd0 : {1'b0, stepped_held[12:5]};
            whole     <= stepped_held < 0 ? 5'd0 : 5'(stepped_held[19:13]);
            mul_b     <= stepped_held < 0 ? 9'd0 : {stepped_held[4:0], 4'd0};
            state     <= EXP_LOW;
          end
        end

        EXP_LOW: begin
          exp_index <= exp_index + 9'd1;
          state     <= EXP_HIGH;
        end

        EXP_HIGH:
          state <= EXP_BASE;

        EXP_BASE: begin
          exp_base <= exp_word;
          state    <= EXP_DIFF;
        end

        EXP_DIFF: begin
          mul_a    <= 10'(exp_word - exp_base);
          mul_left <= 4'd5;
          product  <= '0;
          state    <= EXP_MUL;
        end

        EXP_MUL: begin
          product  <= (product << 1) + (mul_b[8] ? 19'(mul_a) : 19'd0);
          mul_b    <= mul_b << 1;
          mul_left <= mul_left - 4'd1;
          if (mul_left == 4'd1) state <= EXP_SUM;
        end

        EXP_SUM: begin
          mantissa <= exp_base + 19'((product + 19'd16) >> 5);
          state    <= EXP_SCALE;
        end

        EXP_SCALE: begin
          raised_held <= raised;
          state       <= EXP_CLAMP;
        end

        EXP_CLAMP: begin
          if (which) next_short <= clamp_time(raised_held);
          else       next_long  <= clamp_time(raised_held);
          which <= 1'b1;
          if (which) state <= FINISH;
          else       state <= EXP_BEGIN;
        end

        FINISH: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end
endmodule
