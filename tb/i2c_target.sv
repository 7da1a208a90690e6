// I2C target of the sensor's control interface, exposure registers only
`timescale 1ns / 1ps

module i2c_target #(
  parameter logic [6:0]  ADDRESS    = 7'h36,
  parameter logic [15:0] REG_LONG   = 16'h0202,
  parameter logic [15:0] REG_SHORT  = 16'h0204,
  parameter logic [15:0] LONG_INIT  = 16'd0,
  parameter logic [15:0] SHORT_INIT = 16'd0,
  parameter real MIN_PERIOD_NS = 2500.0,              // fastest SCL accepted (400 kHz)
  parameter real SETUP_NS      = MIN_PERIOD_NS / 25.0, // SDA stable before SCL rises
  parameter real CONDITION_NS  = MIN_PERIOD_NS * 0.24, // SCL high around START and STOP
  parameter real DELAY_NS      = MIN_PERIOD_NS / 25.0, // SCL falling to the acknowledge
  parameter real TIMEOUT_NS    = MIN_PERIOD_NS * 20.0  // idle time that means a lost STOP
) (
  inout  wire         scl,            // never driven, the bench provides the pull-up
  inout  wire         sda,            // driven low only
  input  logic        frame_start,    // rising edge: the sensor starts a frame
  input  logic        nack,           // 1: the address is not acknowledged
  input  logic        hold_sda,       // 1: sda is held low, a stuck bus
  output logic [15:0] t_long,         // times applied at the last frame start
  output logic [15:0] t_short,
  output logic [15:0] last_register,  // register and value of the last write
  output logic [15:0] last_value,
  output int          writes,         // completed register writes
  output int          errors
);

  logic        ack_low = 1'b0;
  logic [15:0] pending_long, pending_short;
  logic        armed = 1'b0;
  bit          preset_done = 1'b0;

  assign sda = (ack_low || hold_sda) ? 1'b0 : 1'bz;
  assign scl = 1'bz;

  // A preset at time 0 may run before this block, and then it stands
  initial begin
    if (!preset_done) begin
      t_long        = LONG_INIT;
      t_short       = SHORT_INIT;
      pending_long  = LONG_INIT;
      pending_short = SHORT_INIT;
    end
    last_register = '0;
    last_value    = '0;
    writes        = 0;
    errors        = 0;
  end

  task automatic preset(input logic [15:0] long_time, input logic [15:0] short_time);
    t_long        = long_time;
    t_short       = short_time;
    pending_long  = long_time;
    pending_short = short_time;
    armed         = 1'b0;
    preset_done   = 1'b1;
  endtask

  string name;
  initial name = $sformatf("%m");

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s %0t: %s", name, $realtime, what);
  endtask

  // Pending times take effect at the first frame start after the short time's STOP
  always @(posedge frame_start)
    if (armed) begin
      t_long  = pending_long;
      t_short = pending_short;
      armed   = 1'b0;
    end

  // Bus decoder
  //
  // Both lines and hold_sda are handled in one process, so that two edges in
  // one time step are seen together and flagged instead of decoded in an
  // arbitrary order.

  logic    scl_last = 1'b1, sda_last = 1'b1, hold_last = 1'b0;
  realtime scl_time = -1.0e9, sda_time = -1.0e9, rise_time = -1.0e9;
  realtime start_time = 0.0, release_time = -1.0, edge_time = 0.0;
  bit      open = 1'b0;
  bit      addressed, fast_seen;
  int      bit_index, byte_count;
  logic [7:0]  shift;
  logic [15:0] register, value;

  task automatic begin_write();
    if (open && bit_index == 1) fail("START before the STOP of the previous write");
    else if (open) fail($sformatf("SDA fell while SCL high in byte %0d bit %0d", byte_count, bit_index));
    open       = 1'b1;
    addressed  = 1'b0;
    bit_index  = 0;
    byte_count = 0;
    fast_seen  = 1'b0;
    start_time = $realtime;
    rise_time  = -1.0e9;
  endtask

  task automatic end_write();
    if (!open) begin
      fail("STOP without START");
      return;
    end
    open = 1'b0;
    if ($realtime - rise_time < CONDITION_NS)
      fail($sformatf("STOP %0.1f ns after SCL rose", $realtime - rise_time));
    if (bit_index != 1) begin
      fail($sformatf("SDA rose while SCL high in byte %0d bit %0d", byte_count, bit_index));
      return;
    end
    if (!addressed) return;
    if (byte_count != 5) begin
      fail($sformatf("bit count: write of %0d bytes, 5 expected", byte_count));
      return;
    end
    if (register != REG_LONG && register != REG_SHORT) return;
    writes++;
    last_register = register;
    last_value    = value;
    if (register == REG_LONG) pending_long = value;
    else begin
      pending_short = value;
      armed = 1'b1;
    end
  endtask

  task automatic take_byte();
    bit ack;
    ack = 1'b0;
    case (byte_count)
      0: begin
        if (shift[7:1] == ADDRESS && shift[0]) fail("read request, only writes are supported");
        addressed = shift[7:1] == ADDRESS && !shift[0] && !nack;
        ack = addressed;
      end
      1: begin
        register[15:8] = shift;
        ack = addressed;
      end
      2: begin
        register[7:0] = shift;
        if (addressed && register != REG_LONG && register != REG_SHORT)
          fail($sformatf("write to unknown register 0x%04x", register));
        ack = addressed;
      end
      3: begin
        value[15:8] = shift;
        ack = addressed;
      end
      4: begin
        value[7:0] = shift;
        ack = addressed;
      end
      default: if (addressed) fail($sformatf("bit count: byte %0d after the value", byte_count + 1));
    endcase
    ack_low <= #(DELAY_NS) ack;
  endtask

  always @(scl or sda or hold_sda) begin : decode
    logic scl_now, sda_now;
    bit   scl_edge, sda_edge;
    realtime now;

    now      = $realtime;
    scl_now  = scl !== 1'b0;
    sda_now  = sda !== 1'b0;
    scl_edge = scl_now != scl_last;
    sda_edge = sda_now != sda_last;

    if (hold_last && !hold_sda) release_time = now;
    hold_last = hold_sda;

    if (hold_sda || now == release_time) begin
      open = 1'b0;
      ack_low = 1'b0;
    end else if (scl_edge || sda_edge) begin
      edge_time = now;

      if ((scl_edge && sda_edge) || (scl_edge && now == sda_time) || (sda_edge && now == scl_time))
        fail("SCL and SDA changed in the same time step");

      if (sda_edge && scl_now && !scl_edge) begin
        if (!sda_now) begin_write();
        else end_write();
      end else if (scl_edge && scl_now && open) begin
        // A 0.1% margin covers the rounding of the bench clock periods
        if (!fast_seen && rise_time > 0.0 && now - rise_time < 0.999 * MIN_PERIOD_NS) begin
          fail($sformatf("SCL period %0.1f ns, below %0.1f ns", now - rise_time, MIN_PERIOD_NS));
          fast_seen = 1'b1;
        end
        if (now - sda_time < SETUP_NS)
          fail($sformatf("SDA changed %0.1f ns before SCL rose", now - sda_time));
        rise_time = now;
        bit_index++;
        if (bit_index <= 8) shift = {shift[6:0], sda_now};
        else if (!ack_low && !sda_now) fail("SDA held low by the master in the acknowledge bit");
      end else if (scl_edge && !scl_now && open) begin
        if (bit_index == 0 && now - start_time < CONDITION_NS)
          fail($sformatf("SCL fell %0.1f ns after START", now - start_time));
        if (bit_index == 8) take_byte();
        else if (bit_index == 9) begin
          ack_low <= #(DELAY_NS) 1'b0;
          bit_index = 0;
          byte_count++;
        end
      end
    end

    if (scl_edge) scl_time = now;
    if (sda_edge) sda_time = now;
    scl_last = scl_now;
    sda_last = sda_now;
  end

  // Lost STOP
  initial forever begin
    #(TIMEOUT_NS / 4.0);
    if (open && $realtime - edge_time > TIMEOUT_NS) begin
      fail($sformatf("STOP missing, bus idle for %0.1f ns inside a write", $realtime - edge_time));
      open = 1'b0;
      ack_low = 1'b0;
    end
  end

endmodule
