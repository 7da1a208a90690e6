// sdram_ctrl against the SDRAM model: write streams, refills, flushes, resets and full load
`timescale 1ns/1ps

module tb_sdram_ctrl #(
  parameter int INIT_WAIT = 2000
);
  localparam int FIFO_DEPTH = 512;
  localparam logic [12:0] MODE_VALUE = 13'h037;

  logic clk = 1'b0;
  always #4.1667 clk = ~clk;

  int    errors = 0;
  int    cycle = 0;
  string test = "streams";
  bit    plant = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t, cycle %0d: %s", $time, cycle, message);
  endfunction

  // Resets, rst_sdr contains rst_sys as at the top level
  logic rst_sys_sdr = 1'b1;
  logic host_reset = 1'b0;
  logic timed_reset = 1'b0;
  logic rst_sdr;
  assign rst_sdr = rst_sys_sdr | host_reset | timed_reset;

  // DUT and model
  logic        ready, wr_valid, wr_urgent, wr_ready, wr_done;
  logic [23:0] wr_addr;
  logic [31:0] wr_data;
  logic        st_flush, st_we;
  logic [23:0] st_flush_addr;
  logic [9:0]  st_free;
  logic [31:0] st_wdata;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] dq_out;
  logic        dq_oe;
  logic [3:0]  refresh_debt;
  wire  [31:0] dq;

  assign dq = dq_oe ? dq_out : 'z;

  sdram_ctrl #(.INIT_WAIT(INIT_WAIT)) dut (
    .clk_sdr(clk), .rst_sys_sdr, .rst_sdr, .ready,
    .wr_valid, .wr_addr, .wr_data, .wr_urgent, .wr_ready, .wr_done,
    .st_flush, .st_flush_addr, .st_free, .st_we, .st_wdata,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .dq_out, .dq_oe, .dq_in(dq), .refresh_debt
  );

  // Until the first edge in rst_sys the pins show the flops' power-up values,
  // which RTL simulation does not know, so the SDRAM sees the pull-ups of an
  // unconfigured device (COMMAND INHIBIT) for that one edge.
  logic configured = 1'b0;
  always @(posedge clk) configured <= 1'b1;

  sdram_model #(.POWER_UP(INIT_WAIT), .MESSAGE_LIMIT(200)) model (
    .clk, .cke(sdram_cke), .cs_n(configured ? sdram_cs_n : 1'b1), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq
  );

  always @(posedge clk) cycle <= cycle + 1;

  // wr_done against the words the model writes. A word taken in a reset
  // cycle or in the cycle before one goes out with DQM high, so its wr_done
  // is not counted. Every written word must have had its wr_done before the
  // model takes it, and none may lead it by more than one.
  logic done_reset = 1'b1;
  int   dones = 0, model_writes = 0, last_write_cycle = -1, done_lead = 0;

  always @(posedge clk) begin
    if (wr_done === 1'b1 && !done_reset && !rst_sdr) dones++;
    done_reset <= rst_sdr;
  end

  always @(negedge clk) begin
    for (int b = 0; b < 4; b++)
      if (model.t_written[b] == model.cycle && model.cycle != last_write_cycle) begin
        model_writes++;
        last_write_cycle = model.cycle;
      end
    if (model_writes > dones)
      fail($sformatf("the model has written %0d words, wr_done pulsed %0d times", model_writes, dones));
    if (dones - model_writes > done_lead) begin
      done_lead = dones - model_writes;
      if (done_lead > 1) fail($sformatf("wr_done %0d words ahead of the model", done_lead));
    end
  end

  // Expected memory content
  logic [31:0] shadow [int];

  function automatic logic [31:0] word_value(input logic [23:0] address, input int generation);
    logic [31:0] x;
    x = {8'h00, address} * 32'h9e3779b1 ^ 32'(generation) * 32'h85ebca77 ^ 32'hc2b2ae3d;
    return {x[15:0], x[31:16]} ^ (x >> 7);
  endfunction

  function automatic void preload(input logic [23:0] start, input int words, input int generation);
    for (int i = 0; i < words; i++) begin
      logic [23:0] address;
      address = start + 24'(i);
      shadow[int'(address)] = word_value(address, generation);
      model.poke(address, word_value(address, generation));
    end
  endfunction

  // Write source, a stand-in for the frame write FIFO
  logic [55:0] fifo [FIFO_DEPTH];
  int          fifo_read = 0, fifo_write = 0, fifo_count = 0, fifo_peak = 0;
  logic [23:0] source_addr = '0;
  int          source_left = 0;
  int          source_rate = 25;  // words per 25 cycles
  int          source_phase = 0;
  int          source_gaps = 0;   // percent of cycles skipped
  int          source_generation = 1;
  logic [23:0] source_mask = '1;    // a smaller mask wraps the stream, one generation per pass
  bit          source_strict = 0;
  bit          fifo_clear = 0;
  int          words_offered = 0, words_taken = 0;
  int          taken_in_reset = 0;

  assign wr_valid  = fifo_count != 0;
  assign wr_addr   = fifo[fifo_read][55:32];
  assign wr_data   = fifo[fifo_read][31:0];
  assign wr_urgent = fifo_count >= FIFO_DEPTH / 2;

  int first_take_cycle = -1;
  int stream_start_taken = 0;

  always @(posedge clk) begin
    bit push, pop;
    int count;
    pop = wr_valid && wr_ready;
    count = fifo_count;
    if (pop) begin
      words_taken++;
      if (rst_sdr) taken_in_reset++;
      if (first_take_cycle < 0) first_take_cycle = cycle;
      fifo_read <= (fifo_read + 1) % FIFO_DEPTH;
      count--;
    end

    push = 0;
    if (source_left > 0) begin
      source_phase += source_rate;
      if (source_phase >= 25) begin
        source_phase -= 25;
        push = $urandom_range(99) >= source_gaps;
      end
    end
    if (push && count == FIFO_DEPTH) begin
      if (source_strict) fail("write FIFO full");
      push = 0;
    end
    if (push) begin
      fifo[fifo_write] <= {source_addr, word_value(source_addr, source_generation)};
      shadow[int'(source_addr)] = word_value(source_addr, source_generation);
      fifo_write <= (fifo_write + 1) % FIFO_DEPTH;
      count++;
      words_offered++;
      source_addr = (source_addr + 1) & source_mask;
      if (source_addr == '0 && source_mask != '1) source_generation++;
      source_left--;
    end
    if (count > fifo_peak) fifo_peak = count;
    fifo_count <= count;

    // Both sides of the real FIFO restart empty after rst_sdr
    if (fifo_clear) begin
      source_left = 0;
      fifo_read <= 0;
      fifo_write <= 0;
      fifo_count <= 0;
    end
    if (rst_sdr) first_take_cycle = -1;
  end

  task automatic write_stream(input logic [23:0] start, input int words, input int rate = 25,
                              input int gaps = 0, input int generation = 1);
    @(posedge clk);
    source_addr = start;
    source_left = words;
    source_rate = rate;
    source_gaps = gaps;
    source_phase = 0;
    source_generation = generation;
    stream_start_taken = words_taken;
  endtask

  // Refills outrank writes that are not urgent, so the last words of a
  // stream can wait in the skid buffer for as long as a host stream reads.
  task automatic writes_done();
    int limit;
    while (source_left != 0 || fifo_count != 0) @(posedge clk);
    limit = cycle + 20000;
    while (dut.head_valid && cycle < limit) @(posedge clk);
    if (dut.head_valid) fail("words left in the skid buffer 20,000 cycles after the stream");
    repeat (40) @(posedge clk);
  endtask

  // Refill side, a stand-in for the prefetch FIFO and its host
  logic        flush_pulse = 0;
  logic [23:0] flush_addr = '0;
  bit          flush_at_ready = 0;
  logic        ready_q = 0;
  int          prefetch_count = 0;
  int          drain_every = 1;
  int          drain_phase = 0;
  bit          stream_open = 0;
  logic [23:0] stream_pointer = '0;
  int          stream_words = 0;
  int          refill_words = 0;
  int          flushes = 0;
  int          first_refill_cycle = -1;

  // A flush for an exact cycle is driven from a clocked process, because a
  // task that assigns after an edge may be seen by the DUT one edge early in Verilator.
  int          scheduled_cycle = -1;
  logic [23:0] scheduled_addr = '0;
  logic        scheduled_pulse = 1'b0;

  always @(posedge clk) scheduled_pulse <= cycle == scheduled_cycle - 1;

  assign st_flush      = flush_pulse || scheduled_pulse || (flush_at_ready && ready && !ready_q);
  assign st_flush_addr = scheduled_pulse ? scheduled_addr : flush_addr;
  assign st_free       = 10'(FIFO_DEPTH - prefetch_count);

  int stream_limit = 1 << 30;
  int next_limit = 1 << 30;
  int flush_cycle = -1;
  int preset_count = -1;

  always @(posedge clk) begin
    int count;
    ready_q <= ready;
    count = prefetch_count;
    if (preset_count >= 0) begin
      count = preset_count;
      preset_count = -1;
    end

    if (st_flush && st_we) fail("refill word written in the cycle of a flush");

    if (st_we) begin
      logic [31:0] expected;
      if (count == FIFO_DEPTH) fail("prefetch FIFO written while full");
      else count++;
      if (!stream_open)
        fail($sformatf("refill word %h with no stream open", st_wdata));
      else if (!shadow.exists(int'(stream_pointer))) begin
        if (stream_words < stream_limit)
          fail($sformatf("refill of address %h, which was never written", stream_pointer));
      end else begin
        expected = shadow[int'(stream_pointer)];
        if (plant && refill_words == 100) expected ^= 32'h1;
        if (st_wdata !== expected)
          fail($sformatf("refill word at %h is %h, expected %h", stream_pointer, st_wdata, expected));
      end
      if (first_refill_cycle < 0) first_refill_cycle = cycle;
      stream_pointer++;
      stream_words++;
      refill_words++;
    end

    // The host stops once it has the words it asked for
    drain_phase++;
    if (drain_phase >= drain_every) begin
      drain_phase = 0;
      if (count > 0 && stream_words - count < stream_limit) count--;
    end

    if (st_flush) begin
      flushes++;
      if (ready && !rst_sdr) begin
        flush_cycle = cycle;
        stream_open = 1;
        stream_pointer = st_flush_addr;
        stream_limit = next_limit;
        stream_words = 0;
        count = 0;
        first_refill_cycle = -1;
      end
    end
    if (rst_sdr) stream_open = 0;
    prefetch_count <= count;
  end

  task automatic flush(input logic [23:0] address);
    @(posedge clk);
    flush_addr <= address;
    flush_pulse <= 1'b1;
    @(posedge clk);
    flush_pulse <= 1'b0;
  endtask

  task automatic read_back(input logic [23:0] start, input int words);
    int limit;
    next_limit = words;
    flush(start);
    limit = cycle + 40 * words + 2000;
    while (stream_words < words && cycle < limit) @(posedge clk);
    if (stream_words < words)
      fail($sformatf("read back of %0d words from %h stopped after %0d", words, start, stream_words));
  endtask

  // Pins and commands
  localparam logic [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;

  logic       rst_sdr_q = 1'b1;
  logic [2:0] pins;
  int         sequence_step = 0;
  int         seen_refresh = 0, seen_read = 0, seen_write = 0;
  int         restarts = 0;
  bit         started = 0;

  assign pins = {sdram_ras_n, sdram_cas_n, sdram_we_n};

  int ready_rise_cycle = -1;

  // rst_sdr in the cycles before this edge, [0] the last. The pins show the
  // command chosen three cycles before the edge, DQM and the bus enable
  // follow the reset of two cycles before. A command chosen in the first
  // reset cycle is an ordinary one, and from the second cycle of a reset
  // after start-up to the first cycle after its release only PRECHARGE ALL
  // and AUTO REFRESH may be chosen.
  logic [3:0] reset_history = '1;
  bit         in_reset_choice, keep_choice;

  // Every reset after start-up closes the rows within CLOSE_LIMIT cycles,
  // and AUTO REFRESH runs on at the interval through the reset. Eight
  // refreshes may be postponed, so nine intervals may pass between two.
  localparam int CLOSE_LIMIT    = 10;
  localparam int INTERVAL       = 936;
  localparam int KEEP_GAP_LIMIT = INTERVAL + 4;
  localparam int GAP_LIMIT      = 9 * INTERVAL;

  int reset_start = -1, close_delay_max = -1;
  int release_cycle = -1, ready_after_min = 1 << 30, ready_after_max = -1;
  bit close_pending = 0, refresh_keep = 0;
  int refresh_pin = -1, refresh_gap_max = 0, keep_gap_max = 0, keep_refreshes = 0;

  always @(posedge clk) begin
    reset_history = {reset_history[2:0], rst_sdr};
    in_reset_choice = reset_history[2] || reset_history[3];
    keep_choice = reset_history[3];
    rst_sdr_q <= rst_sdr;
    if (!rst_sdr && reset_history[1]) release_cycle = cycle;
    if (ready && !ready_q) begin
      ready_rise_cycle = cycle;
      if (started && release_cycle >= 0) begin
        if (cycle - release_cycle < ready_after_min) ready_after_min = cycle - release_cycle;
        if (cycle - release_cycle > ready_after_max) ready_after_max = cycle - release_cycle;
      end
    end
    if (ready) started = 1;

    if (sdram_cke !== 1'b1) fail("CKE not high");
    if (wr_ready && rst_sdr) fail("wr_ready high during rst_sdr");
    if (wr_ready && !ready) fail("wr_ready high before ready");
    if (ready && rst_sdr_q) fail("ready high during rst_sdr");

    if (configured && reset_history[1]) begin
      if (sdram_dqm !== 4'hf) fail($sformatf("DQM %b during rst_sdr", sdram_dqm));
      if (dq_oe !== 1'b0) fail("data pins driven during rst_sdr");
    end
    if (configured && keep_choice && sdram_cs_n !== 1'b0)
      fail($sformatf("chip select %b during rst_sdr", sdram_cs_n));
    if (configured && keep_choice && pins !== NOP &&
        (!started || !(pins === REFRESH || pins === PRECHARGE && sdram_a[10] === 1'b1)))
      fail($sformatf("command %b a %h during rst_sdr%s", pins, sdram_a, started ? "" : " before the first ready"));

    if (configured && in_reset_choice) begin
      if (sequence_step != 0) restarts++;
      sequence_step = 0;
      if (pins === REFRESH) seen_refresh++;
    end else if (configured && sdram_cs_n === 1'b0 && pins !== NOP) begin
      case (sequence_step)
        0: if (pins !== PRECHARGE || sdram_a[10] !== 1'b1) fail($sformatf("first command %b after reset, PRECHARGE ALL expected", pins));
        1, 2: if (pins !== REFRESH) fail($sformatf("command %b after reset, AUTO REFRESH expected", pins));
        3: if (pins !== MODE || sdram_a !== MODE_VALUE || sdram_ba !== 2'b00)
             fail($sformatf("command %b a %h after reset, MODE REGISTER SET %h expected", pins, sdram_a, MODE_VALUE));
        default: ;
      endcase
      if (sequence_step < 4) sequence_step++;
      if (pins === REFRESH) seen_refresh++;
      if (pins === READ) seen_read++;
      if (pins === WRITE) seen_write++;
    end
    // The pin path may lag ready by a few cycles, but not past the MRS
    if (ready && sequence_step < 3) fail("ready before the second AUTO REFRESH");
    if (ready && sequence_step == 3 && cycle - ready_rise_cycle > 3) fail("MODE REGISTER SET more than 3 cycles after ready");

    // Close and refresh in a reset after start-up, counted in choice cycles
    if (started && rst_sdr && !reset_history[1]) begin
      reset_start = cycle;
      close_pending = 1;
    end
    if (configured && sdram_cs_n === 1'b0 && pins === PRECHARGE && sdram_a[10] === 1'b1 &&
        keep_choice && close_pending) begin
      close_pending = 0;
      if (cycle - 2 - reset_start > close_delay_max) close_delay_max = cycle - 2 - reset_start;
    end
    if (close_pending && rst_sdr && cycle - reset_start > CLOSE_LIMIT + 2) begin
      fail($sformatf("no PRECHARGE ALL chosen within %0d cycles of rst_sdr", CLOSE_LIMIT));
      close_pending = 0;
    end
    if (close_pending && !in_reset_choice && !keep_choice && !rst_sdr) close_pending = 0;

    if (configured && sdram_cs_n === 1'b0 && pins === REFRESH) begin
      if (refresh_pin >= 0) begin
        if (cycle - refresh_pin > refresh_gap_max) refresh_gap_max = cycle - refresh_pin;
        if (keep_choice && refresh_keep && cycle - refresh_pin > keep_gap_max) keep_gap_max = cycle - refresh_pin;
      end
      if (keep_choice) keep_refreshes++;
      refresh_pin = cycle;
      refresh_keep = keep_choice;
    end
  end

  // First PRECHARGE ALL and ACTIVE on the pins since the last restart, and the
  // rows open at that PRECHARGE ALL
  int         first_precharge_all = -1, first_active = -1;
  logic [1:0] first_active_bank;
  logic [3:0] open_banks = '0, open_at_precharge_all = '0;

  always @(posedge clk) begin
    if (rst_sdr_q) open_banks = '0;
    else if (configured && sdram_cs_n === 1'b0) begin
      if (pins === ACTIVE) begin
        open_banks[sdram_ba] = 1'b1;
        if (first_active < 0) begin
          first_active = cycle;
          first_active_bank = sdram_ba;
        end
      end
      if (pins === PRECHARGE && sdram_a[10] === 1'b1) begin
        if (first_precharge_all < 0) begin
          first_precharge_all = cycle;
          open_at_precharge_all = open_banks;
        end
        open_banks = '0;
      end else if (pins === PRECHARGE)
        open_banks[sdram_ba] = 1'b0;
    end
  end

  task automatic wait_ready();
    int limit;
    limit = cycle + INIT_WAIT + 500;
    while (!ready && cycle < limit) @(posedge clk);
    if (!ready) fail("ready never rose");
  endtask

  // A flush in the first cycle of the reset must be ignored
  task automatic reset_sdr(input int cycles);
    @(posedge clk);
    host_reset <= 1'b1;
    flush_addr <= 24'h600000;
    flush_pulse <= 1'b1;
    @(posedge clk);
    flush_pulse <= 1'b0;
    repeat (cycles - 1) @(posedge clk);
    host_reset <= 1'b0;
    fifo_clear <= 1'b1;
    @(posedge clk);
    fifo_clear <= 1'b0;
  endtask

  task automatic wait_command(input logic [2:0] kind, input int timeout);
    int start, limit;
    start = command_count(kind);
    limit = cycle + timeout;
    while (command_count(kind) == start && cycle < limit) @(posedge clk);
    if (command_count(kind) == start) fail($sformatf("command %b never came", kind));
  endtask

  function automatic int command_count(input logic [2:0] kind);
    return kind == READ ? seen_read : kind == WRITE ? seen_write : seen_refresh;
  endfunction

  task automatic check_memory(input logic [23:0] start, input int words);
    int wrong;
    wrong = 0;
    for (int i = 0; i < words; i++) begin
      logic [23:0] address;
      address = start + 24'(i);
      if (model.peek(address) !== shadow[int'(address)]) begin
        if (wrong < 5) fail($sformatf("SDRAM word %h is %h, expected %h", address, model.peek(address), shadow[int'(address)]));
        wrong++;
      end
    end
    if (wrong > 5) fail($sformatf("%0d wrong words from %h", wrong, start));
  endtask

  // Words accepted just before a reset may be lost, but what reached the SDRAM must be a prefix
  int last_landed = 0;

  task automatic check_prefix(input logic [23:0] start, input int words, input int must_have);
    int landed;
    landed = 0;
    while (landed < words && model.peek(start + 24'(landed)) === shadow[int'(start) + landed]) landed++;
    if (landed < must_have)
      fail($sformatf("only %0d of the %0d words taken before the reset reached the SDRAM", landed, must_have));
    for (int i = landed; i < words; i++)
      if (shadow.exists(int'(start) + i) && model.peek(start + 24'(i)) === shadow[int'(start) + i])
        fail($sformatf("word %0d before the reset landed after a lost one", i));
    $display("reset: %0d words of the stream reached the SDRAM, at least %0d required", landed, must_have);
    last_landed = landed;
  endtask

  // The words after the landed prefix are lost, so refills may not expect them
  task automatic forget_after(input logic [23:0] start, input int words);
    for (int i = last_landed; i < words; i++) shadow.delete(int'(start) + i);
  endtask

  // Test cases
  task automatic streams();
    write_stream(24'h000000, 4 * 512);
    writes_done();
    write_stream({13'd5, 2'd3, 9'd400}, 3 * 512, 25, 40, 2);
    writes_done();
    write_stream({13'd8191, 2'd2, 9'd100}, 700, 11, 0, 3);
    writes_done();
    for (int s = 0; s < 12; s++) begin
      write_stream({13'(100 + s), 2'(s), 9'($urandom_range(511))}, $urandom_range(1, 40), 25, 50, 10 + s);
      writes_done();
    end
    drain_every = 1;
    read_back(24'h000000, 4 * 512);
    read_back({13'd5, 2'd3, 9'd400}, 3 * 512);
    read_back({13'd8191, 2'd2, 9'd100}, 700);
    read_back({13'd5, 2'd3, 9'd500}, 64);
    check_memory(24'h000000, 4 * 512);
    check_memory({13'd5, 2'd3, 9'd400}, 3 * 512);
    check_memory({13'd8191, 2'd2, 9'd100}, 700);
    $display("streams: %0d words written, %0d refill words checked", words_taken, refill_words);
  endtask

  // A new flush at each point of a refill, the CAS pipeline included
  task automatic flush_cut();
    preload(24'h200000, 4096, 21);
    preload(24'h300000, 4096, 22);
    next_limit = 1 << 30;
    drain_every = 3;
    for (int offset = 0; offset < 12; offset++) begin
      flush(24'h200000 + 24'(offset * 200));
      wait_command(READ, 3000);
      repeat (offset) @(posedge clk);
      flush(24'h300000 + 24'(offset * 200));
      wait_command(READ, 3000);
      repeat (300) @(posedge clk);
      if (stream_words < 64) fail($sformatf("offset %0d: only %0d words after the cutting flush", offset, stream_words));
    end
    for (int gap = 1; gap < 4; gap++) begin
      flush(24'h200000);
      repeat (gap) @(posedge clk);
      flush(24'h300000 + 24'(gap));
      repeat (400) @(posedge clk);
      if (stream_words < 64) fail($sformatf("flushes %0d cycles apart: %0d words after the second", gap, stream_words));
    end
    $display("flush cut: %0d flushes, %0d refill words checked", flushes, refill_words);
  endtask

  // rst_sdr in a write burst, a refresh and a refill, then a write word and a flush in the first ready cycle
  task automatic after_reset(input logic [23:0] start, input int generation);
    preload(24'h600000, 4096, generation + 100);
    flush_addr = 24'h600000 + 24'(generation);
    flush_at_ready = 1;
    next_limit = 3000;
    write_stream(start, 600, 25, 0, generation);
    wait_ready();
    @(posedge clk);
    flush_at_ready = 0;
    if (first_take_cycle != ready_rise_cycle)
      fail($sformatf("first write word taken in cycle %0d, ready rose in %0d", first_take_cycle, ready_rise_cycle));
    repeat (200) @(posedge clk);
    if (first_refill_cycle < 0) fail("the flush in the first ready cycle gave no refill");
    writes_done();
    read_back(start, 600);
    check_memory(start, 600);
  endtask

  task automatic burst_running(input int timeout);
    int limit;
    limit = cycle + timeout;
    while (!(dq_oe === 1'b1 && sdram_dqm === 4'h0) && cycle < limit) @(posedge clk);
    if (dq_oe !== 1'b1) fail("no write burst to place the reset in");
  endtask

  task automatic reset_write();
    int taken;
    logic [23:0] start;
    for (int trial = 0; trial < 4; trial++) begin
      start = 24'h400000 + 24'(trial * 4096) + 24'(trial * 37);
      write_stream(start, 2000, 25, trial == 3 ? 30 : 0, 30 + trial);
      wait_command(WRITE, 3000);
      repeat (100 + trial * 41) @(posedge clk);
      burst_running(200);
      reset_sdr(trial + 1);
      taken = words_taken - stream_start_taken;
      check_prefix(start, 2000, taken - 3);
      after_reset(24'h500000 + 24'(trial * 1024), 40 + trial);
    end
  endtask

  task automatic reset_refresh();
    int delays [4] = '{0, 1, 3, 6};
    for (int trial = 0; trial < 4; trial++) begin
      wait_command(REFRESH, 3000);
      repeat (delays[trial]) @(posedge clk);
      reset_sdr(1 + trial % 2);
      after_reset(24'h700000 + 24'(trial * 1024), 50 + trial);
    end
    preload(24'h680000, 1024, 60);
    next_limit = 1 << 30;
    drain_every = 4;
    flush(24'h680000);
    wait_command(READ, 3000);
    repeat (5) @(posedge clk);
    reset_sdr(2);
    after_reset(24'h780000, 61);
  endtask

  // rst_sdr from delay cycles after the cycle that chose a refresh's
  // PRECHARGE ALL, for hold cycles. Driven from a clocked process, which
  // sees the choice of the cycle before the edge.
  int timed_state = 0, timed_delay = 0, timed_hold = 0, timed_wait = 0, timed_left = 0;
  int timed_precharge = -1, timed_start = -1, refresh_choice = -1;

  always @(posedge clk) begin
    if (dut.refresh_refresh && refresh_choice < 0) refresh_choice = cycle;
    if (timed_reset && timed_start < 0) timed_start = cycle;
    case (timed_state)
      1: if (dut.refresh_precharge) begin
           timed_precharge = cycle;
           timed_start = -1;
           refresh_choice = -1;
           if (timed_delay == 0) begin
             timed_reset <= 1'b1;
             timed_left = timed_hold;
             timed_state = 3;
           end else begin
             timed_wait = timed_delay - 1;
             timed_state = 2;
           end
         end
      2: if (timed_wait == 0) begin
           timed_reset <= 1'b1;
           timed_left = timed_hold;
           timed_state = 3;
         end else
           timed_wait--;
      3: begin
           timed_left--;
           if (timed_left == 0) begin
             timed_reset <= 1'b0;
             timed_state = 0;
           end
         end
      default: ;
    endcase
  end

  task automatic reset_at_refresh(input int delay, input int hold);
    int limit;
    timed_delay = delay;
    timed_hold = hold;
    timed_state = 1;
    limit = cycle + 5000 + hold;
    while (timed_state != 0 && cycle < limit) @(posedge clk);
    if (timed_state != 0) begin
      fail($sformatf("no refresh PRECHARGE ALL to place a reset %0d cycles after", delay));
      timed_state = 0;
    end
    @(posedge clk);
    fifo_clear <= 1'b1;
    @(posedge clk);
    fifo_clear <= 1'b0;
  endtask

  // Long rst_sdr in a write burst, in a read burst and at every cycle of a
  // refresh. The words that landed before each reset and a region written
  // before the first must read back after the last, and the tRAS maximum and
  // the refresh count are the model's to check.
  task automatic reset_long();
    int hold, short_hold, taken;
    logic [23:0] start;
    hold = 150000;
    short_hold = 20000;
    void'($value$plusargs("reset_cycles=%d", hold));
    void'($value$plusargs("short_reset_cycles=%d", short_hold));
    preload(24'h900000, 2048, 120);

    start = 24'h400000 + 24'd37;
    write_stream(start, 3000, 25, 0, 121);
    wait_command(WRITE, 3000);
    repeat (300) @(posedge clk);
    burst_running(200);
    reset_sdr(hold);
    taken = words_taken - stream_start_taken;
    check_prefix(start, 3000, taken - 3);
    forget_after(start, 3000);
    after_reset(24'h500000, 122);
    read_back(start, last_landed);

    preload(24'h680000, 1024, 123);
    next_limit = 1 << 30;
    drain_every = 4;
    flush(24'h680000);
    wait_command(READ, 3000);
    repeat (5) @(posedge clk);
    reset_sdr(hold);
    after_reset(24'h580000, 124);

    for (int delay = 0; delay <= 10; delay++) begin
      start = 24'ha00000 + 24'(delay * 4096);
      write_stream(start, 3000, 20, 20, 130 + delay);
      wait_command(WRITE, 3000);
      reset_at_refresh(delay, short_hold);
      $display("reset_long: refresh PRECHARGE ALL chosen in cycle %0d, rst_sdr from cycle %0d, %s",
               timed_precharge, timed_start,
               refresh_choice >= 0 && refresh_choice < timed_start ?
                 $sformatf("its AUTO REFRESH chosen in cycle %0d", refresh_choice) :
               refresh_choice == timed_start ? "its AUTO REFRESH chosen in the first reset cycle" :
               refresh_choice >= 0 ? $sformatf("its AUTO REFRESH chosen in cycle %0d, in the reset", refresh_choice) :
                 "no AUTO REFRESH chosen");
      taken = words_taken - stream_start_taken;
      check_prefix(start, 3000, taken - 3);
      forget_after(start, 3000);
      after_reset(24'h5c0000 + 24'(delay * 1024), 150 + delay);
    end

    drain_every = 1;
    read_back(24'h900000, 2048);
    check_memory(24'h900000, 2048);
    $display("reset_long: resets of %0d and %0d cycles, close chosen at most %0d cycles into a reset, %0d AUTO REFRESH in resets, at most %0d cycles apart",
             hold, short_hold, close_delay_max, keep_refreshes, keep_gap_max);
    if (keep_refreshes < 2 * hold / INTERVAL) fail($sformatf("only %0d AUTO REFRESH in the resets", keep_refreshes));
  endtask

  // Full write rate from the stand-in FIFO with the host reading all the time
  task automatic load();
    int load_cycles, start_cycle, start_taken, rate_milli;
    load_cycles = 360000;
    void'($value$plusargs("load_cycles=%d", load_cycles));
    preload(24'h800000, 65536, 70);
    source_strict = 1;
    next_limit = 1 << 30;
    drain_every = 20;
    start_cycle = cycle;
    start_taken = words_taken;
    write_stream(24'h000000, 11 * load_cycles / 25, 11, 0, 71);
    while (source_left != 0) begin
      int pause;
      flush(24'h800000 + 24'($urandom_range(60000)));
      pause = $urandom_range(2000, 30000);
      for (int w = 0; w < pause && source_left != 0; w++) @(posedge clk);
    end
    rate_milli = int'(longint'(words_taken - start_taken) * 64'd120000 / longint'(cycle - start_cycle));
    $display("load: %0d cycles, %0d words written, %0d.%03d M words/s, write FIFO peak %0d of %0d",
             cycle - start_cycle, words_taken - start_taken, rate_milli / 1000, rate_milli % 1000,
             fifo_peak, FIFO_DEPTH);
    $display("load: %0d refill words checked in %0d flushes, %0d refreshes", refill_words, flushes, seen_refresh);
    if (rate_milli < 52700) fail("sustained write rate below 52.8 M words/s");
    writes_done();
    check_memory(24'h000000, 11 * load_cycles / 25);
  endtask

  // Writes offered every cycle, then flushes back to back. Refresh must wait for
  // four postponed in the first part, and the second part shows how far the
  // first refills of host reads hold it off.
  int debt_seen = 0;
  always @(posedge clk) if (int'(refresh_debt) > debt_seen) debt_seen = int'(refresh_debt);

  task automatic saturate();
    int debt_mark, flush_count;
    preload(24'h800000, 65536, 80);
    next_limit = 1 << 30;
    drain_every = 4;
    write_stream(24'h000000, 120000, 25, 0, 81);
    flush(24'h800000);
    repeat (40000) @(posedge clk);
    debt_mark = debt_seen;
    $display("saturate: refresh_debt max %0d with writes every cycle, model debt max %0d", debt_mark, model.debt_max);
    flush_count = 0;
    for (int i = 0; i < 150; i++) begin
      flush(24'h800000 + 24'($urandom_range(60000)));
      repeat (58) @(posedge clk);
      flush_count++;
    end
    $display("saturate: refresh_debt max %0d after %0d flushes 60 cycles apart, model debt max %0d",
             debt_seen, flush_count, model.debt_max);
    if (debt_mark < 4) fail("refresh never waited for four postponed under full write load");
    drain_every = 1 << 30;
    writes_done();
    check_memory(24'h000000, 120000);
  endtask

  // Flush latency over a refresh that closes a write row and over an ACTIVE in
  // the stream's bank (R22). Each trial restarts the controller, so the command
  // comes in the cycle that a probe run found, and the offset counts from the
  // cycle that chose it, two before the pins. Every trial runs with the
  // prefetch FIFO empty and full, because st_free shows the emptied FIFO only
  // from the cycle after the flush.
  localparam int FLUSH_LIMIT = 18;
  int sweep_worst [3];

  // The refresh count runs on through rst_sdr, so each restart waits for
  // the same early point of an interval with nothing postponed. The next
  // refresh then comes at the same cycle after ready in every trial.
  task automatic restart(input int words, output int ready_cycle);
    int limit;
    limit = cycle + 20 * INTERVAL;
    while (!(dut.debt == 4'd0 && !dut.refresh_started && int'(dut.interval_count) == 20) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit) fail("no point to align the restart to");
    reset_sdr(2);
    wait_ready();
    ready_cycle = cycle;
    first_precharge_all = -1;
    first_active = -1;
    if (words > 0) write_stream({13'd200, 2'd1, 9'd0}, words, 11, 0, 91);
  endtask

  // One flush seen at the edge that ends cycle target
  task automatic flush_trial(input int kind, input int target, input logic [23:0] address, input bit full,
                             input string what);
    int limit, latency;
    if (cycle > target - 4) fail($sformatf("%s: flush cycle %0d already passed", what, target));
    while (cycle < target - 4) @(posedge clk);
    preset_count = full ? FIFO_DEPTH : 0;
    next_limit = 64;
    scheduled_addr = address;
    scheduled_cycle = target;
    while (cycle <= target + 1) @(posedge clk);
    if (flush_cycle != target) fail($sformatf("%s: flush in cycle %0d, %0d intended", what, flush_cycle, target));

    limit = cycle + 300;
    while (first_refill_cycle < 0 && cycle < limit) @(posedge clk);
    if (first_refill_cycle < 0) begin
      fail($sformatf("%s: no prefetch FIFO write within 300 cycles of the flush", what));
      return;
    end
    latency = first_refill_cycle - flush_cycle;
    if (latency > sweep_worst[kind]) sweep_worst[kind] = latency;
    $display("sweep: %s: %0d", what, latency);
    if (latency > FLUSH_LIMIT)
      fail($sformatf("%s: first prefetch FIFO write %0d cycles after the flush cycle, %0d allowed",
                     what, latency, FLUSH_LIMIT));
  endtask

  task automatic sweep();
    int ready_cycle, refresh_at, active_at;
    logic [3:0] open_at_refresh;
    logic [23:0] stream_start;
    stream_start = {13'd300, 2'd1, 9'd0};
    preload(stream_start, 512, 90);
    drain_every = 4;
    sweep_worst = '{0, 0, 0};

    // Stream bank closed and idle
    for (int full = 0; full < 2; full++) begin
      restart(0, ready_cycle);
      flush_trial(0, ready_cycle + 100, stream_start, full, $sformatf("idle, prefetch FIFO full %0d", full));
      repeat (200) @(posedge clk);
    end

    // Probe for the refresh, the first PRECHARGE ALL after ready with writes running
    restart(600, ready_cycle);
    while (first_precharge_all < 0 && cycle < ready_cycle + 3000) @(posedge clk);
    refresh_at = first_precharge_all - ready_cycle;
    open_at_refresh = open_at_precharge_all;
    if (first_precharge_all < 0) fail("no refresh after ready");
    else if (open_at_refresh == 4'b0000) fail("the refresh began with every row closed");
    writes_done();

    for (int offset = -2; offset <= 26; offset++)
      for (int full = 0; full < 2; full++) begin
        string what;
        what = $sformatf("flush %0d cycles from a refresh with a write row open, prefetch FIFO full %0d", offset, full);
        restart(600, ready_cycle);
        flush_trial(1, ready_cycle + refresh_at - 2 + offset, stream_start + 24'(offset + 2), full, what);
        if (offset >= 0 && first_precharge_all - ready_cycle != refresh_at)
          fail($sformatf("%s: PRECHARGE ALL %0d cycles after ready, the probe saw %0d", what,
                         first_precharge_all - ready_cycle, refresh_at));
        writes_done();
      end

    // Probe for the ACTIVE of the write row, which is in the stream's bank
    restart(600, ready_cycle);
    while (first_active < 0 && cycle < ready_cycle + 3000) @(posedge clk);
    active_at = first_active - ready_cycle;
    if (first_active < 0 || first_active_bank != stream_start[10:9]) fail("no ACTIVE in the stream's bank");
    writes_done();

    for (int offset = 0; offset <= 14; offset++)
      for (int full = 0; full < 2; full++) begin
        string what;
        what = $sformatf("flush %0d cycles after an ACTIVE of another row in the stream's bank, prefetch FIFO full %0d",
                         offset, full);
        restart(600, ready_cycle);
        flush_trial(2, ready_cycle + active_at - 2 + offset, stream_start + 24'(offset), full, what);
        if (first_active - ready_cycle != active_at)
          fail($sformatf("%s: ACTIVE %0d cycles after ready, the probe saw %0d", what, first_active - ready_cycle, active_at));
        writes_done();
      end

    $display("sweep: refresh PRECHARGE ALL %0d cycles after ready with rows %b open, write ACTIVE %0d cycles after ready",
             refresh_at, open_at_refresh, active_at);
    $display("sweep: first prefetch FIFO write at most %0d cycles after the flush with the bank idle, %0d around a refresh, %0d after an ACTIVE, limit %0d",
             sweep_worst[0], sweep_worst[1], sweep_worst[2], FLUSH_LIMIT);
  endtask

  // Flush latency at the refresh forced at seven postponed. Flushes at the
  // port's closest spacing hold every refresh off until seven are postponed,
  // and each trial puts one flush at an offset from the cycle in which the
  // debt steps to seven. The flush goes to another row of the fillers' bank,
  // to an idle bank or to the fillers' open row, and the flush after it comes
  // at the same spacing. In the second set the fillers stop 30 cycles before
  // the step, so the last refill runs to its end, the forced refresh starts
  // and the flush meets it at every point. In the third the last filler comes
  // just after the step and opens another row, so its refill is the short one
  // and reads late, and the flush follows it 22 to 45 cycles later, as after a
  // read cut in its dummy clocks.
  localparam int PORT_SPACING = 55;
  localparam int CUT_SPACING = 22;
  localparam int FILLER_SPACING_MAX = 62;
  int         debt_step_cycle = -1, refresh_pin_cycle = -1;
  bit         refresh_watch = 0;
  logic [3:0] debt_q = '0;

  // First AUTO REFRESH on the pins once the watch is set
  always @(posedge clk) begin
    if (refresh_debt == 4'd7 && debt_q == 4'd6) debt_step_cycle = cycle;
    debt_q <= refresh_debt;
    if (refresh_watch && configured && sdram_cs_n === 1'b0 && pins === REFRESH) begin
      refresh_pin_cycle = cycle;
      refresh_watch = 0;
    end
  end

  task automatic flush_at(input int target, input logic [23:0] address);
    scheduled_addr = address;
    scheduled_cycle = target;
    while (cycle <= target) @(posedge clk);
  endtask

  function automatic int flush_latency(input int limit);
    return first_refill_cycle < 0 ? limit + 1 : first_refill_cycle - flush_cycle;
  endfunction

  task automatic forced();
    int start, last, step, target, count, latency, next_latency, refresh_after, worst, next_worst, cut_worst, met;
    logic [23:0] filler, address;
    string kinds [3];
    kinds = '{"other row of the fillers' bank", "idle bank", "fillers' open row"};
    filler = {13'd400, 2'd0, 9'd0};
    preload(filler, 512, 130);
    preload({13'd401, 2'd0, 9'd0}, 512, 131);
    preload({13'd402, 2'd2, 9'd0}, 512, 132);
    preload({13'd403, 2'd0, 9'd0}, 512, 133);
    next_limit = 2;
    drain_every = 4;
    worst = 0;
    next_worst = 0;
    cut_worst = 0;
    met = 0;

    // Fillers until six are postponed
    start = cycle;
    last = cycle + 4;
    flush_at(last, filler);
    while (refresh_debt != 4'd6 && cycle < start + 20 * INTERVAL) begin
      last += PORT_SPACING;
      flush_at(last, filler + 24'($urandom_range(300)));
    end

    for (int tail = 0; tail < 3; tail++)
    for (int kind = 0; kind < 3; kind++)
      for (int offset = tail == 0 ? -20 : 30; offset <= (tail == 0 ? 20 : tail == 1 ? 70 : 53); offset++) begin
        int fillers_end;
        logic [23:0] open_row;
        if (refresh_debt != 4'd6) begin
          fail($sformatf("forced: refresh debt %0d before a trial, 6 expected", refresh_debt));
          return;
        end

        // Fillers evenly spaced up to the trial's flush or to 30 cycles
        // before the step, each cutting the refill of the one before
        step = cycle + INTERVAL - int'(dut.interval_count);
        if (step - 30 - last < 10 * PORT_SPACING) step += INTERVAL;
        target = tail == 2 ? step + 2 + offset - 30 + CUT_SPACING : step + offset;
        fillers_end = tail == 0 ? target : tail == 1 ? step - 30 : step + 2;
        count = (fillers_end - last + FILLER_SPACING_MAX - 1) / FILLER_SPACING_MAX;
        for (int k = 1; k < count; k++)
          flush_at(last + (fillers_end - last) * k / count, filler + 24'($urandom_range(300)));
        refresh_pin_cycle = -1;
        refresh_watch = 1;
        open_row = tail == 2 ? {13'd403, 2'd0, 9'd0} : filler;
        if (tail != 0) flush_at(fillers_end, open_row + 24'($urandom_range(300)));
        address = kind == 0 ? {13'd401, 2'd0, 9'd0} : kind == 1 ? {13'd402, 2'd2, 9'd0} : open_row;
        flush_at(target, address + 24'($urandom_range(300)));
        while (first_refill_cycle < 0 && cycle < target + 100) @(posedge clk);
        latency = flush_latency(100);

        last = target + PORT_SPACING;
        flush_at(last, filler + 24'($urandom_range(300)));
        while (first_refill_cycle < 0 && cycle < last + 100) @(posedge clk);
        next_latency = flush_latency(100);
        refresh_after = refresh_pin_cycle < 0 ? 1000 : refresh_pin_cycle - target;

        $display("forced: %s, flush %0d cycles from the debt's step to 7, first prefetch FIFO write %0d cycles after it, AUTO REFRESH on the pins %0d cycles after it, next flush %0d",
                 kinds[kind], target - debt_step_cycle, latency, refresh_after, next_latency);
        if (refresh_after > -9 && refresh_after < 40) met++;
        if (tail == 2 && latency > cut_worst) cut_worst = latency;
        else if (tail != 2 && latency > worst) worst = latency;
        if (next_latency > next_worst) next_worst = next_latency;
        if (latency > FLUSH_LIMIT)
          fail($sformatf("forced: %s, flush %0d cycles from the debt's step to 7: first prefetch FIFO write %0d cycles after the flush, %0d allowed",
                         kinds[kind], target - debt_step_cycle, latency, FLUSH_LIMIT));
        if (next_latency > FLUSH_LIMIT)
          fail($sformatf("forced: the flush after one %0d cycles from the debt's step to 7: first prefetch FIFO write %0d cycles after the flush, %0d allowed",
                         target - debt_step_cycle, next_latency, FLUSH_LIMIT));

        // Back to six postponed
        while (refresh_debt != 4'd6 && cycle < last + 3 * INTERVAL) begin
          last += PORT_SPACING;
          flush_at(last, filler + 24'($urandom_range(300)));
        end
      end

    $display("forced: first prefetch FIFO write at most %0d cycles after the trial's flush and %0d after the next, %0d trials with the AUTO REFRESH on the pins from 8 cycles before the flush to 40 after it, limit %0d",
             worst, next_worst, met, FLUSH_LIMIT);
    $display("forced: first prefetch FIFO write at most %0d cycles after a flush %0d to 45 cycles behind the short refill's flush, limit %0d",
             cut_worst, CUT_SPACING, FLUSH_LIMIT);
    if (met < 10) fail($sformatf("forced: only %0d trials met the forced AUTO REFRESH", met));
  endtask

  // Retention over 64 ms and a little more at the full write rate, with stream
  // reads cut by new flushes all the time. The model checks the age of every
  // row, and the writes wrap in 512K words to keep its page pool small.
  // With polls the writes stop at 63.3 ms, as for a frozen ring, and two-word
  // reads every POLL_PERIOD cycles run from 63.7 to 64.7 ms, where the second
  // refresh of the rows refreshed first after ready falls.
  localparam int REGION = 1 << 19;
  localparam int POLL_PERIOD = 30;

  task automatic retention(input bit polls);
    int run_cycles, write_cycles, start_cycle, start_taken, rate_milli, poll_count;
    run_cycles = 7920000;
    write_cycles = polls ? 7600000 : run_cycles;
    preload(24'h800000, 65536, 110);
    source_strict = 1;
    source_mask = 24'(REGION - 1);
    next_limit = 1 << 30;
    drain_every = 20;
    start_cycle = cycle;
    start_taken = words_taken;
    write_stream(24'h000000, 11 * write_cycles / 25, 11, 0, 111);
    while (source_left != 0) begin
      int pause;
      flush(24'h800000 + 24'($urandom_range(60000)));
      pause = $urandom_range(2000, 30000);
      for (int w = 0; w < pause && source_left != 0; w++) @(posedge clk);
    end
    rate_milli = int'(longint'(words_taken - start_taken) * 64'd120000 / longint'(cycle - start_cycle));

    poll_count = 0;
    if (polls) begin
      while (cycle - start_cycle < 7640000) @(posedge clk);
      next_limit = 2;
      while (cycle - start_cycle < 7760000) begin
        flush(24'h800000 + 24'($urandom_range(60000)));
        repeat (POLL_PERIOD - 2) @(posedge clk);
        poll_count++;
      end
      next_limit = 1 << 30;
    end
    while (cycle - start_cycle < run_cycles) @(posedge clk);

    $display("retention: %0d cycles (%0d us), %0d words written, %0d.%03d M words/s, write FIFO peak %0d of %0d",
             cycle - start_cycle, (cycle - start_cycle) / 120, words_taken - start_taken,
             rate_milli / 1000, rate_milli % 1000, fifo_peak, FIFO_DEPTH);
    $display("retention: %0d refill words checked in %0d flushes, %0d of them polls, refresh_debt max %0d, model debt max %0d",
             refill_words, flushes, poll_count, debt_seen, model.debt_max);
    $display("retention: %0d row refreshes, minimum margin %0d cycles (%0.2f us) of %0d",
             model.rows_refreshed, model.window_margin, model.window_margin / 120.0, model.REFRESH_WINDOW);
    if (rate_milli < 52700) fail("sustained write rate below 52.8 M words/s");
    if (model.rows_refreshed < 8192 + 100) fail($sformatf("only %0d row refreshes", model.rows_refreshed));
    writes_done();
    check_memory(24'h000000, REGION);
  endtask

  initial begin
    int init_cycles;
    void'($value$plusargs("test=%s", test));
    plant = $test$plusargs("plant");

    repeat (20) @(posedge clk);
    rst_sys_sdr <= 1'b0;
    init_cycles = cycle;
    wait_ready();
    init_cycles = cycle - init_cycles;
    $display("ready %0d cycles after rst_sys, INIT_WAIT %0d", init_cycles, INIT_WAIT);
    if (init_cycles < INIT_WAIT) fail("ready before INIT_WAIT");

    if (test == "streams") streams();
    else if (test == "flush_cut") flush_cut();
    else if (test == "reset_write") reset_write();
    else if (test == "reset_refresh") reset_refresh();
    else if (test == "reset_long") reset_long();
    else if (test == "load") load();
    else if (test == "saturate") saturate();
    else if (test == "sweep") sweep();
    else if (test == "forced") forced();
    else if (test == "retention") retention(0);
    else if (test == "retention_polls") retention(1);
    else fail($sformatf("unknown test %s", test));

    repeat (100) @(posedge clk);
    model.report();
    $display("restarts %0d, words taken during rst_sdr %0d", restarts, taken_in_reset);
    $display("wr_done %0d times, %0d words written, at most %0d ahead", dones, model_writes, done_lead);
    if (dones != model_writes) fail($sformatf("wr_done %0d times for %0d words written", dones, model_writes));
    $display("AUTO REFRESH at most %0d cycles apart (limit %0d), at most %0d in resets (limit %0d)",
             refresh_gap_max, GAP_LIMIT, keep_gap_max, KEEP_GAP_LIMIT);
    if (ready_after_max >= 0)
      $display("ready %0d to %0d cycles after the release of rst_sdr", ready_after_min, ready_after_max);
    if (refresh_gap_max > GAP_LIMIT) fail("AUTO REFRESH gap above nine intervals");
    if (keep_gap_max > KEEP_GAP_LIMIT) fail("AUTO REFRESH gap in a reset above one interval");
    if (errors == 0 && model.errors == 0) $display("PASS test %s", test);
    else $display("FAIL test %s: %0d testbench errors, %0d model errors", test, errors, model.errors);
    $finish;
  end

  initial begin
    string name;
    name = "";
    void'($value$plusargs("test=%s", name));
    if (name == "retention" || name == "retention_polls") #80ms;
    else #50ms;
    $display("FAIL time-out");
    $finish;
  end
endmodule
