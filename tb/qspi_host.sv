// QSPI host model for the register and stream commands, mode 0
`timescale 1ns / 1ps

module qspi_host #(
  parameter real PERIOD_NS = 20.833,
  parameter bit  PULLED_UP = 1'b0        // 1 when the bench has pull-ups on io
) (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  localparam logic [3:0] RELEASED = PULLED_UP ? 4'b1111 : 4'bzzzz;

  // Settings, changed by the testbench between commands
  real period_ns   = PERIOD_NS;
  real cs_setup_ns = PERIOD_NS;          // chip select low to the first rising edge
  real cs_hold_ns  = PERIOD_NS;          // last rising edge to chip select high
  real cs_high_ns  = 2.0 * PERIOD_NS;    // least chip-select high time before a command
  real gap_ns      = 0.0;                // extra idle time before each command

  // Status, read by the testbench
  int   errors = 0;
  int   commands = 0;
  logic must_release = 1'b0;             // the device must not drive io now
  logic in_data = 1'b0;                  // read data phase of the current command

  logic [3:0] drive = '0;
  logic       drive_en = 1'b0;
  realtime    cs_rise_time = 0.0;
  string      phase = "idle";

  assign io = drive_en ? drive : 4'bzzzz;

  // Chip select rises just after time 0, because the port's framing flops are
  // cleared by its edge and would otherwise start unknown.
  initial begin
    sck  = 1'b0;
    cs_n = 1'bx;
    #0.01 cs_n = 1'b1;
  end

  // Typical timing, and the tightest that the port must accept
  task automatic relaxed();
    cs_setup_ns = period_ns;
    cs_hold_ns  = period_ns;
    cs_high_ns  = 2.0 * period_ns;
  endtask

  task automatic tightest();
    cs_setup_ns = period_ns / 2.0;
    cs_hold_ns  = period_ns / 2.0;
    cs_high_ns  = period_ns;
  endtask

  task automatic fail(input string what);
    errors++;
    $display("ERROR qspi_host %0t: %s (%s)", $realtime, what, phase);
  endtask

  // Bus monitor while chip select is high
  logic cs_settled = 1'b1;

  always @(io or cs_settled)
    if (cs_n === 1'b1 && cs_settled && io !== RELEASED)
      fail($sformatf("io %b driven while chip select is high", io));

  // Clock edges
  //
  // The host drives a nibble from the falling edge before its rising edge. When
  // the device drives, io is checked in the middle of the low phase and
  // sampled at the rising edge.

  task automatic start();
    realtime wait_ns;
    wait_ns = cs_rise_time + cs_high_ns + gap_ns - $realtime;
    if (wait_ns > 0.0) #(wait_ns);
    commands++;
    cs_settled = 1'b0;
    must_release = 1'b1;
    cs_n = 1'b0;
  endtask

  task automatic finish();
    #(period_ns / 2.0) sck = 1'b0;
    drive_en = 1'b0;
    if (cs_hold_ns > period_ns / 2.0) #(cs_hold_ns - period_ns / 2.0);
    cs_n = 1'b1;
    must_release = 1'b0;
    in_data = 1'b0;
    phase = "idle";
    cs_rise_time = $realtime;
    #1 cs_settled = 1'b1;
  endtask

  // Drive one nibble and clock it, the first one after chip select falls
  task automatic clock_out(input logic [3:0] nibble, input bit first);
    drive = nibble;
    drive_en = 1'b1;
    if (first) #(cs_setup_ns - period_ns / 2.0);
    #(period_ns / 4.0);
    if (io !== nibble) fail($sformatf("io %b while the host drives %b", io, nibble));
    #(period_ns / 4.0) sck = 1'b1;
    if (io !== nibble) fail($sformatf("io %b while the host drives %b", io, nibble));
  endtask

  // One clock with io released, checked or sampled
  task automatic clock_in(input bit check_released, input bit sample, output logic [3:0] nibble);
    #(period_ns / 4.0);
    if (check_released && io !== RELEASED) fail($sformatf("io %b driven by the device", io));
    if (sample && undriven()) fail($sformatf("io %b not driven in the data phase", io));
    #(period_ns / 4.0) sck = 1'b1;
    nibble = io;
    if (check_released && io !== RELEASED) fail($sformatf("io %b driven by the device", io));
    if (sample && undriven()) fail($sformatf("io %b not driven in the data phase", io));
  endtask

  // Without pull-ups a released net reads z, in Icarus only
  function automatic bit undriven();
    return $isunknown(io) || (!PULLED_UP && io === 4'bzzzz);
  endfunction

  task automatic falling_edge();
    #(period_ns / 2.0) sck = 1'b0;
  endtask

  task automatic send(input logic [7:0] command, input logic [23:0] address);
    phase = "command";
    clock_out(command[7:4], 1'b1);
    falling_edge();
    clock_out(command[3:0], 1'b0);
    phase = "address";
    for (int n = 5; n >= 0; n--) begin
      falling_edge();
      clock_out(address[4*n +: 4], 1'b0);
    end
  endtask

  // Dummy clocks
  //
  // The host releases io at the falling edge that starts the first dummy clock.
  // The device may turn its drivers on from the falling edge that starts the
  // last dummy clock, which is the turnaround, and io must be released in all
  // the dummy clocks before it.
  task automatic dummy(input int count);
    logic [3:0] ignored;
    phase = "dummy";
    for (int n = 1; n <= count; n++) begin
      falling_edge();
      drive_en = 1'b0;
      must_release = n < count;
      clock_in(n < count, 1'b0, ignored);
    end
    must_release = 1'b0;
  endtask

  task automatic receive(output logic [31:0] word);
    logic [3:0] nibble;
    phase = "data";
    must_release = 1'b0;
    for (int n = 7; n >= 0; n--) begin
      falling_edge();
      in_data = 1'b1;
      clock_in(1'b0, 1'b1, nibble);
      word[4*n +: 4] = nibble;
    end
  endtask

  // Commands

  task automatic reg_write(input logic [23:0] address, input logic [31:0] data);
    start();
    send(8'h02, address);
    phase = "write data";
    for (int n = 7; n >= 0; n--) begin
      falling_edge();
      clock_out(data[4*n +: 4], 1'b0);
    end
    finish();
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] data);
    start();
    send(8'h03, address);
    dummy(8);
    receive(data);
    finish();
  endtask

  task automatic stream_read(input logic [23:0] word_address, input int count,
                             output logic [31:0] words []);
    logic [31:0] word;
    words = new[count];
    start();
    send(8'h0B, word_address);
    dummy(14);
    for (int n = 0; n < count; n++) begin
      receive(word);
      words[n] = word;
    end
    finish();
  endtask

  // Any other command, followed by clocks during which io must stay released
  task automatic unknown_command(input logic [7:0] command, input int clocks);
    logic [3:0] ignored;
    start();
    phase = "command";
    clock_out(command[7:4], 1'b1);
    falling_edge();
    clock_out(command[3:0], 1'b0);
    phase = "after an unknown command";
    for (int n = 0; n < clocks; n++) begin
      falling_edge();
      drive_en = 1'b0;
      must_release = 1'b1;
      clock_in(1'b1, 1'b0, ignored);
    end
    finish();
  endtask

endmodule
