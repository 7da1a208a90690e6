// I2C write master for one sensor
//
// A start sends one register write: START, the device address with W, a
// 16-bit register address, a 16-bit value and STOP, followed by one idle SCL
// period of bus free time. Every SCL period is split into eight steps, with
// SCL low for five and released for three, which keeps the low and high times
// inside the fast-mode limits at 400 kHz. A missing acknowledge ends the write
// with STOP, and a bus that is held (SDA low before START, SCL not rising, or
// SDA low after STOP) ends it with both lines released.
module i2c_master #(
  parameter int DIVIDER = 264
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [6:0]  device,
  input  logic [15:0] register_address,
  input  logic [15:0] value,
  output logic        busy,
  output logic        done,
  output logic        nack,
  output logic        held,

  output logic        scl_oe,
  output logic        sda_oe,
  input  logic        scl_in,
  input  logic        sda_in
);

  localparam int STEP        = DIVIDER / 8;
  localparam int STEP_BITS   = $clog2(STEP + 1);
  // A new SDA level must hold for seven samples, which span six cycles
  // (56.8 ns at 105.6 MHz), so every spike under 50 ns is rejected. Shorter
  // dividers scale it down to one.
  localparam int FILTER      = (DIVIDER * 7 + 263) / 264;
  localparam int FILTER_BITS = $clog2(FILTER + 1);

  if (DIVIDER < 8 || DIVIDER % 8 != 0) begin : g_divider_check
    $error("i2c_master: DIVIDER must be a multiple of 8, not %0d", DIVIDER);
  end

  // Pin synchronizers
  //
  // They run in reset as well, so the START check sees the real bus level
  // even in the first write after reset.
  logic scl_meta, scl_sync;
  logic sda_meta, sda_sync;

  always_ff @(posedge clk) begin
    scl_meta <= scl_in;
    scl_sync <= scl_meta;
    sda_meta <= sda_in;
    sda_sync <= sda_meta;
  end

  // SDA spike filter
  logic                   sda_level;
  logic [FILTER_BITS-1:0] filter_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sda_level    <= sda_sync;
      filter_count <= '0;
    end else if (sda_sync == sda_level) begin
      filter_count <= '0;
    end else if (filter_count == FILTER_BITS'(FILTER - 1)) begin
      sda_level    <= sda_sync;
      filter_count <= '0;
    end else begin
      filter_count <= filter_count + 1'b1;
    end
  end

  // Step timing
  logic [STEP_BITS-1:0] step_count;
  logic                 tick;

  assign tick = step_count == STEP_BITS'(STEP - 1);

  always_ff @(posedge clk) begin
    if (rst || !busy || tick) step_count <= '0;
    else                      step_count <= step_count + 1'b1;
  end

  // Copy of the write, taken at START
  logic        load;
  logic [6:0]  device_copy;
  logic [15:0] register_copy, value_copy;

  assign load = start && !busy;

  always_ff @(posedge clk) begin
    if (load) begin
      device_copy   <= device;
      register_copy <= register_address;
      value_copy    <= value;
    end
  end

  // Write sequence
  //
  // The step within the SCL period, the bit within the byte (eight data bits
  // and the acknowledge) and the byte are one-hot rings, so every decode below
  // is a single flop and the data bit is an AND-OR of the copy.
  typedef enum logic [1:0] {SEND_START, SEND_DATA, SEND_STOP, SEND_FREE} part_t;

  part_t      part;
  logic [7:0] phase;
  logic [8:0] bit_slot;
  logic [4:0] byte_slot;
  logic       nack_seen, held_seen;
  logic       ack_slot, data_bit, period_end, held_start;

  logic [4:0][7:0] bytes;

  assign bytes[0] = {device_copy, 1'b0};
  assign bytes[1] = register_copy[15:8];
  assign bytes[2] = register_copy[7:0];
  assign bytes[3] = value_copy[15:8];
  assign bytes[4] = value_copy[7:0];

  // Icarus takes no variable index into a two-dimensional packed array here,
  // so the bits are picked from a flat copy
  logic [39:0] bytes_flat;

  assign bytes_flat = bytes;

  always_comb begin
    data_bit = 1'b0;
    for (int k = 0; k < 5; k++)
      for (int j = 0; j < 8; j++)
        data_bit |= byte_slot[k] && bit_slot[j] && bytes_flat[8*k + 7 - j];
  end

  assign ack_slot   = bit_slot[8];
  assign period_end = tick && phase[7];
  assign held_start = part == SEND_START && phase[1] && (!sda_level || !scl_sync);

  // The rings restart at START, and the step ring also where a held bus
  // cuts START short.
  always_ff @(posedge clk) begin
    if (rst || load || (tick && held_start)) phase <= 8'b0000_0001;
    else if (tick)                           phase <= {phase[6:0], phase[7]};
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      bit_slot  <= 9'b0_0000_0001;
      byte_slot <= 5'b0_0001;
    end else if (period_end && part == SEND_DATA) begin
      bit_slot <= {bit_slot[7:0], bit_slot[8]};
      if (ack_slot) byte_slot <= {byte_slot[3:0], byte_slot[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      nack      <= 1'b0;
      held      <= 1'b0;
      scl_oe    <= 1'b0;
      sda_oe    <= 1'b0;
      part      <= SEND_START;
      nack_seen <= 1'b0;
      held_seen <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy      <= 1'b1;
          part      <= SEND_START;
          nack_seen <= 1'b0;
          held_seen <= 1'b0;
        end
      end else if (tick) begin
        case (part)
          SEND_START: begin
            if (held_start) begin
              held_seen <= 1'b1;
              part      <= SEND_FREE;
            end else if (phase[1]) begin
              sda_oe <= 1'b1;
            end
            if (phase[4]) scl_oe <= 1'b1;
            if (phase[7]) part <= SEND_DATA;
          end

          SEND_STOP: begin
            if (phase[0]) sda_oe <= 1'b1;
            if (phase[4]) scl_oe <= 1'b0;
            if (phase[7]) begin
              sda_oe <= 1'b0;
              part   <= SEND_FREE;
            end
          end

          SEND_FREE: begin
            if (phase[7]) begin
              busy <= 1'b0;
              done <= 1'b1;
              nack <= nack_seen;
              held <= held_seen || !sda_level || !scl_sync;
            end
          end

          default: begin
            if (phase[0]) sda_oe <= !ack_slot && !data_bit;
            if (phase[4]) scl_oe <= 1'b0;
            if (phase[7]) begin
              if (!scl_sync) begin
                // SCL never rose, so there is no bus to send STOP on
                held_seen <= 1'b1;
                scl_oe    <= 1'b0;
                sda_oe    <= 1'b0;
                part      <= SEND_FREE;
              end else begin
                scl_oe <= 1'b1;
                if (ack_slot && sda_level) begin
                  nack_seen <= 1'b1;
                  part      <= SEND_STOP;
                end else if (ack_slot && byte_slot[4]) begin
                  part <= SEND_STOP;
                end
              end
            end
          end
        endcase
      end
    end
  end

endmodule
