// i2c_target against a bit-banged master, good writes and each framing fault
`timescale 1ns / 1ps

module tb_i2c_target;

  localparam real PERIOD = 200.0;

  wire  scl, sda;
  logic scl_low = 1'b0, sda_low = 1'b0;
  logic frame_start = 1'b0, nack = 1'b0, hold_sda = 1'b0;
  logic [15:0] t_long, t_short, last_register, last_value;
  int   writes, target_errors;

  pullup (scl);
  pullup (sda);
  assign scl = scl_low ? 1'b0 : 1'bz;
  assign sda = sda_low ? 1'b0 : 1'bz;

  i2c_target #(.MIN_PERIOD_NS(PERIOD), .LONG_INIT(16'd100), .SHORT_INIT(16'd10)) target (
    .scl, .sda, .frame_start, .nack, .hold_sda, .t_long, .t_short, .last_register,
    .last_value, .writes, .errors(target_errors)
  );

  int errors = 0;

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d", what, got, want);
    end
  endtask

  // Master steps, a quarter period each
  real quarter = PERIOD / 4.0;

  task automatic start_condition();
    sda_low = 1'b0;
    #(quarter);
    scl_low = 1'b0;
    #(quarter);
    sda_low = 1'b1;
    #(quarter);
    scl_low = 1'b1;
    #(quarter);
  endtask

  task automatic stop_condition();
    sda_low = 1'b1;
    #(quarter);
    scl_low = 1'b0;
    #(quarter);
    sda_low = 1'b0;
    #(2.0 * quarter);
  endtask

  task automatic send_bit(input logic value);
    sda_low = !value;
    #(quarter);
    scl_low = 1'b0;
    #(2.0 * quarter);
    scl_low = 1'b1;
    #(quarter);
  endtask

  task automatic send_byte(input logic [7:0] data, output logic acknowledged);
    for (int n = 7; n >= 0; n--) send_bit(data[n]);
    sda_low = 1'b0;
    #(quarter);
    scl_low = 1'b0;
    #(quarter);
    acknowledged = sda === 1'b0;
    #(quarter);
    scl_low = 1'b1;
    #(quarter);
  endtask

  task automatic write(input logic [6:0] device, input logic [15:0] register, input logic [15:0] value,
                       output int acks);
    logic acknowledged;
    acks = 0;
    start_condition();
    send_byte({device, 1'b0}, acknowledged);
    acks += acknowledged;
    send_byte(register[15:8], acknowledged);
    acks += acknowledged;
    send_byte(register[7:0], acknowledged);
    acks += acknowledged;
    send_byte(value[15:8], acknowledged);
    acks += acknowledged;
    send_byte(value[7:0], acknowledged);
    acks += acknowledged;
    stop_condition();
  endtask

  task automatic pulse_frame();
    frame_start = 1'b1;
    #10 frame_start = 1'b0;
    #10;
  endtask

  // Expect exactly `count` new target errors from the step just run
  int seen = 0;
  task automatic expect_errors(input string what, input int count);
    check({what, ": target errors"}, target_errors - seen, count);
    seen = target_errors;
  endtask

  initial begin
    int acks;
    logic acknowledged;
    $timeformat(-9, 1, " ns", 0);
    #(PERIOD);

    // Good pair, applied at the next frame start only
    write(7'h36, 16'h0202, 16'd1234, acks);
    check("long write acknowledged bytes", acks, 5);
    check("long time before the short write", t_long, 100);
    pulse_frame();
    check("long time pending until the short write", t_long, 100);
    write(7'h36, 16'h0204, 16'd77, acks);
    check("short write acknowledged bytes", acks, 5);
    check("last register", last_register, 16'h0204);
    check("last value", last_value, 77);
    check("short time before the frame start", t_short, 10);
    pulse_frame();
    check("long time applied", t_long, 1234);
    check("short time applied", t_short, 77);
    check("writes", writes, 2);
    expect_errors("good pair", 0);

    // Another device address and a refused address are not acknowledged
    write(7'h37, 16'h0202, 16'd5, acks);
    check("other device acknowledged bytes", acks, 0);
    nack = 1'b1;
    start_condition();
    send_byte(8'h6C, acknowledged);
    check("refused address acknowledged", acknowledged, 0);
    stop_condition();
    nack = 1'b0;
    expect_errors("not acknowledged", 0);

    // Preset
    target.preset(16'd500, 16'd50);
    pulse_frame();
    check("preset long time", t_long, 500);
    check("preset short time", t_short, 50);

    // Unknown register
    write(7'h36, 16'h0100, 16'd1, acks);
    expect_errors("unknown register", 1);

    // Short write, STOP after the register address
    start_condition();
    send_byte(8'h6C, acknowledged);
    send_byte(8'h02, acknowledged);
    send_byte(8'h02, acknowledged);
    stop_condition();
    expect_errors("three-byte write", 1);
    check("short write not counted", writes, 2);

    // STOP inside a byte
    start_condition();
    send_byte(8'h6C, acknowledged);
    send_bit(1'b0);
    send_bit(1'b0);
    sda_low = 1'b1;
    #(quarter);
    scl_low = 1'b0;
    #(quarter);
    sda_low = 1'b0;
    #(2.0 * quarter);
    expect_errors("STOP inside a byte", 1);

    // Data change while SCL is high, a START and a STOP inside a byte
    start_condition();
    send_byte(8'h6C, acknowledged);
    send_bit(1'b1);
    send_bit(1'b1);
    #(quarter);
    scl_low = 1'b0;
    #(quarter);
    sda_low = 1'b1;
    #(quarter);
    sda_low = 1'b0;
    #(quarter);
    scl_low = 1'b1;
    #(quarter);
    expect_errors("SDA change while SCL high", 2);

    // Repeated START without STOP
    start_condition();
    send_byte(8'h6C, acknowledged);
    send_byte(8'h02, acknowledged);
    start_condition();
    send_byte(8'h6C, acknowledged);
    stop_condition();
    expect_errors("START before STOP", 2);

    // Fast SCL, which also cuts the START hold and STOP setup times
    quarter = PERIOD / 5.0;
    write(7'h36, 16'h0202, 16'd9, acks);
    quarter = PERIOD / 4.0;
    expect_errors("fast SCL", 3);

    // Lost STOP, the bus goes quiet inside a write and resumes with a STOP
    start_condition();
    send_byte(8'h6C, acknowledged);
    #(PERIOD * 30.0);
    stop_condition();
    expect_errors("STOP missing", 2);

    // SDA and SCL changed together
    start_condition();
    send_bit(1'b0);
    sda_low = 1'b1;
    #(quarter);
    sda_low = 1'b0;
    scl_low = 1'b0;
    #(2.0 * quarter);
    scl_low = 1'b1;
    #(quarter);
    stop_condition();
    expect_errors("simultaneous edges", 2);

    // Stuck bus, then a good write
    hold_sda = 1'b1;
    start_condition();
    send_byte(8'h6C, acknowledged);
    check("held bus acknowledged", sda === 1'b0, 1);
    stop_condition();
    hold_sda = 1'b0;
    #(PERIOD);
    expect_errors("held bus", 0);
    write(7'h36, 16'h0204, 16'd33, acks);
    check("write after the held bus acknowledged bytes", acks, 5);
    expect_errors("write after the held bus", 0);

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
