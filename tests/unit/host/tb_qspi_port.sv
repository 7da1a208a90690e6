// qspi_port and stream_fifo against the QSPI host model and a refill source
`timescale 1ns / 1ps

module tb_qspi_port #(
  parameter bit PULLUPS = 1'b0
);

  localparam logic [31:0] ID_VALUE = 32'h4646_0001;

  int seed = 1, first_seed;

  // Clocks with random phase
  logic clk_pix = 1'b0, clk_sdr = 1'b0;
  real  pix_half = 1000.0 / 105.6 / 2.0;
  real  sdr_half = 1000.0 / 120.0 / 2.0;

  initial begin
    real phase;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    phase = 1.0 + ($unsigned($random(seed)) % 1000) / 100.0;
    #(phase);
    forever #(pix_half) clk_pix = ~clk_pix;
  end

  initial begin
    real phase;
    #0.5;
    phase = 1.0 + ($unsigned($random(seed)) % 1000) / 100.0;
    #(phase);
    forever #(sdr_half) clk_sdr = ~clk_sdr;
  end

  // Resets, asserted together and released in each clock
  //
  // rst_sys_async rises after time 0, because the asynchronous flops of the
  // port only see an edge.
  logic rst_sys_async = 1'b0, rst_pix = 1'b1, rst_sys_sdr = 1'b1;

  initial #0.1 rst_sys_async = 1'b1;

  task automatic release_resets();
    rst_sys_async = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk_pix);
        rst_pix <= 1'b0;
      end
      begin
        repeat (3) @(posedge clk_sdr);
        rst_sys_sdr <= 1'b0;
      end
    join
  endtask

  // Host and port
  wire  [3:0]  io;
  logic        sck, cs_n;
  logic [3:0]  io_out, io_tristate;
  logic        io_oe, io_all;
  logic        reg_we, reg_re, underrun;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        st_flush, st_we = 1'b0;
  logic [23:0] st_flush_addr;
  logic [9:0]  st_free;
  logic [31:0] st_wdata = '0;

  for (genvar i = 0; i < 4; i++) begin : pin
    assign io[i] = io_tristate[i] ? 1'bz : io_out[i];
  end

  assign io_oe  = io_tristate != 4'b1111;
  assign io_all = io_tristate == 4'b0000;

  // Runs in Verilator use the board pull-ups and check the level, because a
  // released net there cannot be told from a driven one.
  if (PULLUPS) begin : pull
    pullup (io[0]);
    pullup (io[1]);
    pullup (io[2]);
    pullup (io[3]);
  end

  qspi_host #(.PULLED_UP(PULLUPS)) host (.sck, .cs_n, .io);

  qspi_port dut (
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io_in(io), .qspi_io_out(io_out), .qspi_io_tristate(io_tristate),
    .rst_sys_async, .clk_pix, .rst_pix, .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata,
    .underrun, .clk_sdr, .rst_sys_sdr, .st_flush, .st_flush_addr, .st_free, .st_we, .st_wdata
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: 0x%08x, expected 0x%08x", what, got, want));
  endtask

  // Output enable against the host's phase
  always @(io_oe or host.must_release or cs_n)
    if (io_oe === 1'b1 && (host.must_release || cs_n)) #0.1
      if (io_oe === 1'b1 && (host.must_release || cs_n))
        fail($sformatf("qspi_io_tristate 0x%x while the host owns io (%s)", io_tristate, host.phase));

  always @(posedge sck)
    if (host.in_data && io_all !== 1'b1) fail($sformatf("qspi_io_tristate 0x%x in the data phase", io_tristate));

  // Register file with its expected accesses
  logic [31:0] registers [1024];
  bit          expect_write [$];
  logic [11:0] expect_address [$];
  logic [31:0] expect_data [$];
  int          strobes = 0;

  initial for (int n = 0; n < 1024; n++) registers[n] = 32'h1000_0000 + n;

  assign reg_rdata = reg_addr == '0 ? ID_VALUE : registers[reg_addr[11:2]];

  always @(posedge clk_pix) begin
    if (reg_we || reg_re) begin
      strobes++;
      if (reg_we && reg_re) fail("reg_we and reg_re together");
      if (rst_pix) fail("register strobe during rst_pix");
      if (expect_write.size() == 0) fail($sformatf("unexpected strobe at 0x%03x", reg_addr));
      else begin
        if (expect_write[0] != reg_we) fail($sformatf("strobe at 0x%03x of the wrong kind", reg_addr));
        check("strobe address", 32'(reg_addr), 32'(expect_address[0]));
        if (reg_we) check("write data", reg_wdata, expect_data[0]);
        void'(expect_write.pop_front());
        void'(expect_address.pop_front());
        void'(expect_data.pop_front());
      end
      if (reg_we && reg_addr != '0) registers[reg_addr[11:2]] <= reg_wdata;
    end
  end

  // Underrun pulses
  int  underruns = 0;
  logic underrun_last = 1'b0;

  always @(posedge clk_pix) begin
    if (underrun) underruns++;
    if (underrun && underrun_last) fail("underrun wider than one cycle");
    underrun_last <= underrun;
  end

  // Refill source in clk_sdr
  //
  // It answers st_flush like the controller, reading 64-word refills from
  // st_flush_addr onward while st_free >= 64, with random gaps. The first word
  // of a stream comes 4 to 18 cycles after st_flush, 18 being the controller's
  // worst case (a refresh committed just before the flush, then activation,
  // CAS latency and the pin registers), which one stream in four meets exactly. In slow mode every word after the first few
  // of a stream waits slow_gap cycles, which the host outruns.
  function automatic logic [31:0] pattern(input logic [23:0] address);
    return {address[7:0] ^ 8'hC3, address};
  endfunction

  logic [23:0] fill_address;
  logic [23:0] expect_flush [$];
  bit          filling = 1'b0;
  bit          slow = 1'b0;
  int          slow_gap = 60;
  int          burst_left = 0, wait_cycles = 0, stream_words = 0;
  int          flushes = 0;

  always @(posedge clk_sdr) begin
    st_we <= 1'b0;
    if (st_flush) begin
      flushes++;
      if (expect_flush.size() == 0) fail("unexpected st_flush");
      else check("st_flush_addr", 32'(st_flush_addr), 32'(expect_flush.pop_front()));
      fill_address = st_flush_addr;
      filling      = 1'b1;
      burst_left   = 0;
      stream_words = 0;
      wait_cycles  = ($unsigned($random(seed)) % 4 == 0) ? 16 : 2 + $unsigned($random(seed)) % 15;
    end else if (rst_sys_sdr || !filling) begin
      burst_left = 0;
    end else if (wait_cycles > 0) begin
      wait_cycles--;
    end else if (burst_left == 0) begin
      if (st_free >= 10'd64) burst_left = 64;
    end else if (stream_words == 0 || $unsigned($random(seed)) % 4 != 0) begin
      st_we    <= 1'b1;
      st_wdata <= pattern(fill_address);
      fill_address = fill_address + 24'd1;
      burst_left--;
      stream_words++;
      if (slow && stream_words >= 4) wait_cycles = slow_gap;
      else if (burst_left == 0) wait_cycles = 3 + $unsigned($random(seed)) % 6;
    end
  end

  // Host commands with their expectations

  task automatic write(input logic [23:0] address, input logic [31:0] data, input bit taken = 1'b1);
    if (taken) begin
      expect_write.push_back(1'b1);
      expect_address.push_back(address[11:0]);
      expect_data.push_back(data);
    end
    host.reg_write(address, data);
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] data, input bit taken = 1'b1);
    if (taken) begin
      expect_write.push_back(1'b0);
      expect_address.push_back(address[11:0]);
      expect_data.push_back('0);
    end
    host.reg_read(address, data);
  endtask

  task automatic expect_read(input string what, input logic [23:0] address, input logic [31:0] want);
    logic [31:0] data;
    read(address, data);
    check(what, data, want);
  endtask

  // A stream must match the source from its first word, and after an
  // underrun it must be all ones to the end. Returns the words it got right.
  task automatic stream(input logic [23:0] address, input int count, input bit may_underrun,
                        output int good);
    logic [31:0] words [];
    bit dry;
    expect_flush.push_back(address);
    host.stream_read(address, count, words);
    good = 0;
    dry = 1'b0;
    if (words.size() != count) fail("stream word count");
    for (int n = 0; n < words.size(); n++) begin
      if (!dry && words[n] === pattern(address + 24'(n))) good++;
      else if (may_underrun && words[n] === '1) dry = 1'b1;
      else begin
        fail($sformatf("stream at 0x%06x word %0d: 0x%08x, expected 0x%08x", address, n, words[n],
                       dry ? 32'hFFFF_FFFF : pattern(address + 24'(n))));
        break;
      end
    end
  endtask

  task automatic idle(input real ns);
    #(ns);
  endtask

  initial begin
    logic [31:0] data, result;
    logic [23:0] address;
    int good, count, underruns_before, strobes_before;

    // Reads during rst_sys return 0 and no access reaches the bus
    #(20.0 + ($unsigned($random(seed)) % 100) / 10.0);
    host.relaxed();
    read(24'h000, data, 1'b0);
    check("ID during reset", data, 32'h0);
    read(24'h010, data, 1'b0);
    check("register during reset", data, 32'h0);
    write(24'h010, 32'hDEAD_0010, 1'b0);
    host.tightest();
    read(24'h010, data, 1'b0);
    check("register after a write during reset", data, 32'h0);
    idle(200.0);
    release_resets();
    idle(100.0);
    check("strobes during reset", 32'(strobes), 32'd0);

    // Write then read, typical timing
    host.relaxed();
    expect_read("ID", 24'h000, ID_VALUE);
    write(24'h010, 32'h1234_5678);
    expect_read("write then read", 24'h010, 32'h1234_5678);
    write(24'h014, 32'hCAFE_0014);
    write(24'h018, 32'hCAFE_0018);
    expect_read("second of two writes", 24'h018, 32'hCAFE_0018);
    expect_read("first of two writes", 24'h014, 32'hCAFE_0014);

    // Late chip select, first clock after chip select, one period high (R2)
    host.tightest();
    for (int n = 0; n < 24; n++) begin
      address = 24'(4 + 4 * ($unsigned($random(seed)) % 1023));
      data = $random(seed);
      write(address, data);
      if (n % 2 == 0) begin
        idle(150.0);
        check($sformatf("write at 0x%03x with the clock stopped", address), registers[address[11:2]], data);
      end
      expect_read($sformatf("late chip select write then read at 0x%03x", address), address, data);
      host.gap_ns = ($unsigned($random(seed)) % 3 == 0) ? ($unsigned($random(seed)) % 200) : 0.0;
    end
    host.gap_ns = 0.0;

    // Unmapped addresses and an unknown command
    strobes_before = strobes;
    data = registers[4];
    read(24'h001000, result, 1'b0);
    check("read at 0x1000", result, 32'h0);
    read(24'hFFFFFC, result, 1'b0);
    check("read at 0xFFFFFC", result, 32'h0);
    write(24'h001010, 32'hBAD0_1010, 1'b0);
    host.unknown_command(8'h9F, 40);
    idle(100.0);
    check("strobes from unmapped accesses", 32'(strobes - strobes_before), 32'd0);
    expect_read("register aliased by an unmapped write", 24'h010, data);

    // Stream reads, then back to back with the tightest timing (R2)
    host.relaxed();
    stream(24'h000100, 16, 1'b0, good);
    stream(24'hFFFFFE, 6, 1'b0, good);
    host.tightest();
    stream(24'h020000, 3, 1'b0, good);
    stream(24'h030000, 100, 1'b0, good);
    stream(24'h040000, 1, 1'b0, good);
    stream(24'h050000, 600, 1'b0, good);
    stream(24'h050000, 2, 1'b0, good);
    stream(24'h060000, 70, 1'b0, good);

    // Mixed commands with random gaps and timing
    for (int n = 0; n < 40; n++) begin
      if ($unsigned($random(seed)) % 2 == 0) host.tightest();
      else host.relaxed();
      host.gap_ns = ($unsigned($random(seed)) % 4 == 0) ? ($unsigned($random(seed)) % 500) : 0.0;
      case ($unsigned($random(seed)) % 4)
        0: stream(24'($random(seed)), 1 + $unsigned($random(seed)) % 80, 1'b0, good);
        1: stream(24'($random(seed)), 1 + $unsigned($random(seed)) % 4, 1'b0, good);
        2: begin
          address = 24'(4 + 4 * ($unsigned($random(seed)) % 1023));
          data = $random(seed);
          write(address, data);
          expect_read("mixed write then read", address, data);
        end
        default: begin
          address = 24'(4 * ($unsigned($random(seed)) % 1024));
          expect_read("mixed read", address, address == 0 ? ID_VALUE : registers[address[11:2]]);
        end
      endcase
    end
    host.gap_ns = 0.0;
    check("underruns with a fast refill", 32'(underruns), 32'd0);

    // Slow refill: all ones from the first missing word, one pulse, then a retry
    host.tightest();
    slow = 1'b1;
    underruns_before = underruns;
    count = 24;
    stream(24'h070000, count, 1'b1, good);
    slow = 1'b0;
    idle(100.0);
    check("underrun pulses of one dry stream", 32'(underruns - underruns_before), 32'd1);
    if (good < 4 || good >= count) fail($sformatf("dry stream sent %0d good words", good));
    stream(24'h070000 + 24'(good), count - good, 1'b0, good);
    check("underrun pulses of the retry", 32'(underruns - underruns_before), 32'd1);

    idle(500.0);
    if (expect_write.size() != 0) fail($sformatf("%0d register accesses never reached the bus", expect_write.size()));
    if (expect_flush.size() != 0) fail($sformatf("%0d stream reads never flushed", expect_flush.size()));
    if (host.errors != 0) fail($sformatf("%0d bus errors seen by the host", host.errors));
    $display("qspi_port: seed %0d, %0d commands, %0d flushes, %0d register strobes, %0d underruns",
             first_seed, host.commands, flushes, strobes, underruns);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
