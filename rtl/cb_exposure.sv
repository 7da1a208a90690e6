// Exposure pair of one build. The builder feeds us the two watched histogram halves and the
// dark and saturated counts in a fixed order while it sets up the curves. We then take six
// logs, one after the other, form the two clamped steps and raise the stepped log times back
// to times. One shift-add multiplier serves every interpolation and also adds the table base,
// and the scaling to a time shifts one bit per cycle, so the unit is small. The pair is ready
// 200 to 330 cycles after the build starts.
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
  localparam int PIXELS    = WIDTH * HEIGHT;
  localparam int LIMIT     = (16 * VTOTAL < 65535) ? 16 * VTOTAL : 65535;
  localparam int ONE_STOP  = 8192;
  localparam int LOG2_08   = -2637;
  localparam int WORDS     = 66;
  localparam int LOG_START = 256;

  typedef enum logic [4:0] {
    IDLE, COLLECT, LOG_LOAD, LOG_NORM, LOG_LOW, LOG_HIGH, LOG_BASE, LOG_DIFF, LOG_MUL, LOG_SUM, STEP,
    EXP_BEGIN, EXP_CHOOSE, EXP_LOW, EXP_HIGH, EXP_DIFF, EXP_MUL, EXP_LOAD, EXP_SHIFT, EXP_CLAMP, FINISH
  } state_t;

  state_t state;

  // Both tables in one block RAM, exponent entries 0 to 255 and log entries from 256.
  // Entry 256 of the exponent table (2^18) is never stored. It is only read as the upper
  // neighbor of entry 255, and log entry 0 (zero) gives the same 10-bit difference.
  logic [17:0] table_rom [0:511];

  initial begin
    $readmemh(EXP_FILE, table_rom, 0, 255);
    $readmemh(LOG_FILE, table_rom, LOG_START, LOG_START + 64);
  end

  // The block RAM output goes straight into a flop because its clock-to-out is slow.
  logic [8:0]  table_addr;
  logic [17:0] table_read;
  logic [17:0] table_word;
  logic [17:0] table_base;

  always_ff @(posedge clk) begin
    table_read <= table_rom[table_addr];
    table_word <= table_read;
  end

  // Sums and denominators of the watched halves. One adder serves both sums, and the short
  // sum stays in it after word 63.
  logic [15:0]        time_long, time_short;
  logic [6:0]         word_count;
  logic [23:0]        bin_sum;
  logic [23:0]        bin_sum_next;
  logic [24:0]        remaining;
  logic [23:0]        sum_long;
  logic signed [24:0] den_long, den_short;

  assign bin_sum_next = bin_sum + 24'(word_data[21:0]);
  assign remaining    = 25'(PIXELS) - 25'(word_data);

  always_ff @(posedge clk) begin
    if (start) begin
      time_long  <= t_long;
      time_short <= t_short;
      word_count <= '0;
      bin_sum    <= '0;
    end else if (word_valid && state == COLLECT) begin
      word_count <= word_count + 7'd1;
      if (word_count == 7'd31) begin
        sum_long <= bin_sum_next;
        bin_sum  <= '0;
      end else if (word_count < 7'd64) begin
        bin_sum <= bin_sum_next;
      end
      if (word_count == 7'd64) den_short <= remaining;
      if (word_count == 7'd65) den_long  <= remaining;
    end
  end

  logic long_empty, short_empty;
  logic long_zero, short_zero;

  assign long_empty  = den_long[24] || den_long == '0;
  assign short_empty = den_short[24] || den_short == '0;
  assign long_zero   = sum_long == '0;
  assign short_zero  = bin_sum == '0;

  // Log operands in the order den_long, sum_long, sum_short, den_short, t_long, t_short.
  // Each step is the earlier log minus the later one, so the long step needs no negation.
  logic [2:0]  operand;
  logic [23:0] log_value;
  logic [23:0] shifter;

  always_comb begin
    case (operand)
      3'd0:    log_value = 24'(den_long);
      3'd1:    log_value = sum_long;
      3'd2:    log_value = bin_sum;
      3'd3:    log_value = 24'(den_short);
      3'd4:    log_value = 24'(time_long);
      default: log_value = 24'(time_short);
    endcase
  end

  // Shared shift-add multiplier, multiplier bits from the top. The accumulator is preloaded
  // with the table base and one extra low bit, so after the last step it holds the base plus
  // the interpolation (log) or the base plus the rounded interpolation (exponent).
  logic [9:0]  mul_a;
  logic [8:0]  mul_b;
  logic [3:0]  mul_left;
  logic [27:0] product;

  // Steps and results
  logic [4:0]         exponent;
  logic [8:0]         fraction;
  logic [17:0]        log_held;
  logic [17:0]        log_result;
  logic [17:0]        log_time_long, log_time_short;
  logic signed [19:0] raw;
  logic signed [14:0] step_new;
  logic signed [14:0] step_long, step_short;
  logic               which;
  logic signed [14:0] step;
  logic signed [18:0] stepped;
  logic [14:0]        step_size;
  logic [4:0]         shift_left;
  logic [18:0]        scaled;
  logic [15:0]        raised;

  function automatic logic signed [14:0] clamp_stop(input logic signed [19:0] value);
    if (!value[19] && value[18:13] != '0)   return 15'sd8192;
    else if (value[19] && !(&value[18:13])) return -15'sd8192;
    else                                    return value[14:0];
  endfunction

  function automatic logic [14:0] magnitude(input logic signed [14:0] value);
    return value[14] ? 15'(-value) : 15'(value);
  endfunction

  assign log_result = product[27:10];

  // The long step is taken after operand 1, the short one after operand 3, from flags that
  // are registered beside raw to keep the wide zero tests out of the step.
  logic step_empty, step_zero;

  always_comb begin
    if (step_empty)     step_new = '0;
    else if (step_zero) step_new = operand == 3'd2 ? 15'(ONE_STOP) : -15'(ONE_STOP);
    else                step_new = clamp_stop(raw);
  end

  assign step    = which ? step_short : step_long;
  assign stepped = 19'(which ? log_time_short : log_time_long) + 19'(step);

  // Time from the shifted mantissa, rounded in its last bit and clamped to the sensor range
  always_comb begin
    if (scaled > 19'(2 * LIMIT)) raised = 16'(LIMIT);
    else if (scaled == '0)       raised = 16'd1;
    else                         raised = 16'(scaled[17:1]) + 16'(scaled[0]);
  end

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

        // log2 of the operand, as log2_int of the model. Once the leading one sits in bit 23,
        // the 15 bits below it are the table index and the fraction. A zero operand stops at
        // exponent 0 with index 0, which is the log of 1, and a negative one is never used.
        LOG_LOAD: begin
          shifter  <= log_value;
          exponent <= 5'd23;
          state    <= LOG_NORM;
        end

        LOG_NORM:
          if (shifter[23] || exponent == '0) begin
            table_addr <= 9'(LOG_START) + 9'(shifter[22:17]);
            fraction   <= shifter[16:8];
            state      <= LOG_LOW;
          end else begin
            shifter  <= shifter << 1;
            exponent <= exponent - 5'd1;
          end

        LOG_LOW: begin
          table_addr <= table_addr + 9'd1;
          state      <= LOG_HIGH;
        end

        LOG_HIGH:
          state <= LOG_BASE;

        LOG_BASE: begin
          table_base <= table_word;
          state      <= LOG_DIFF;
        end

        LOG_DIFF: begin
          mul_a    <= 10'(table_word - table_base);
          mul_b    <= fraction;
          mul_left <= 4'd9;
          product  <= 28'({exponent, table_base[12:0], 1'b0});
          state    <= LOG_MUL;
        end

        LOG_MUL: begin
          product  <= (product << 1) + (mul_b[8] ? 28'({mul_a, 1'b0}) : 28'd0);
          mul_b    <= mul_b << 1;
          mul_left <= mul_left - 4'd1;
          if (mul_left == 4'd1) state <= LOG_SUM;
        end

        LOG_SUM: begin
          case (operand)
            3'd1:    raw <= 20'(log_held) - 20'(log_result) + 20'(LOG2_08);
            3'd3:    raw <= 20'(log_held) - 20'(log_result) - 20'(LOG2_08);
            3'd4:    log_time_long  <= log_result;
            3'd5:    log_time_short <= log_result;
            default: log_held <= log_result;
          endcase
          step_empty <= operand == 3'd1 ? long_empty : short_empty;
          step_zero  <= operand == 3'd1 ? long_zero : short_zero;
          operand    <= operand + 3'd1;
          which      <= 1'b0;
          if (operand == 3'd1 || operand == 3'd3) state <= STEP;
          else if (operand == 3'd5)               state <= EXP_BEGIN;
          else                                    state <= LOG_LOAD;
        end

        // Signed steps, short towards more pixels in its lower half, long the other way
        STEP: begin
          if (operand == 3'd2) step_long  <= step_new;
          else                 step_short <= step_new;
          state <= LOG_LOAD;
        end

        // 2^stepped per exposure, or the old time when the step is below the threshold. The
        // log of a 16-bit time is below 16 and a step is at most one stop, so stepped stays
        // below 17 << 13 and the right shift 16 - whole is never negative.
        EXP_BEGIN: begin
          step_size  <= magnitude(step);
          table_addr <= stepped < 0 ? 9'd0 : {1'b0, stepped[12:5]};
          mul_b      <= stepped < 0 ? 9'd0 : {stepped[4:0], 4'd0};
          shift_left <= stepped < 0 ? 5'd16 : 5'd16 - 5'(stepped[17:13]);
          state      <= EXP_CHOOSE;
        end

        EXP_CHOOSE: begin
          if (16'(step_size) < threshold) begin
            if (which) next_short <= time_short;
            else       next_long  <= time_long;
            if (which) state <= FINISH;
            else       state <= EXP_BEGIN;
            which <= 1'b1;
          end else begin
            table_addr <= table_addr + 9'd1;
            state      <= EXP_LOW;
          end
        end

        EXP_LOW:
          state <= EXP_HIGH;

        EXP_HIGH: begin
          table_base <= table_word;
          state      <= EXP_DIFF;
        end

        EXP_DIFF: begin
          mul_a    <= 10'(table_word - table_base);
          mul_left <= 4'd5;
          product  <= 28'({table_base, 1'b1});
          state    <= EXP_MUL;
        end

        EXP_MUL: begin
          product  <= (product << 1) + (mul_b[8] ? 28'({mul_a, 1'b0}) : 28'd0);
          mul_b    <= mul_b << 1;
          mul_left <= mul_left - 4'd1;
          if (mul_left == 4'd1) state <= EXP_LOAD;
        end

        // Mantissa m = product >> 6, then m >> (16 - whole), one bit per cycle
        EXP_LOAD: begin
          scaled <= product[24:6];
          state  <= EXP_SHIFT;
        end

        EXP_SHIFT:
          if (shift_left == '0) begin
            state <= EXP_CLAMP;
          end else begin
            scaled     <= scaled >> 1;
            shift_left <= shift_left - 5'd1;
          end

        EXP_CLAMP: begin
          if (which) next_short <= raised;
          else       next_long  <= raised;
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
