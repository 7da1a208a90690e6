// capture_sdram with four stand-in channel feeds and the SDRAM model, ring checked by backdoor
`timescale 1ns/1ps

module tb_capture_sdram #(
  parameter int WIDTH = 256,
  parameter int HEIGHT = 96,
  parameter int HTOTAL = 400,
  parameter int VTOTAL = 120,
  parameter int INIT_WAIT = 2000
);
  localparam int MERGE_LAT = 28;
  localparam int SLOT_WORDS = 24'h200000;
  localparam int HEADER = 24'h180000;
  localparam int FRAME = HTOTAL * VTOTAL;

  localparam logic [11:0] CAP_CTRL = 12'h200, CAP_STATUS = 12'h204, CAP_VALID = 12'h208;
  localparam logic [11:0] TRIG_COUNT = 12'h20C, TRIG_INFO = 12'h210, TRIG_FILTER = 12'h214;
  localparam logic [11:0] CAP_FRAME = 12'h218;
  localparam int OFF = 0, ARMED = 1, COUNTING = 2, FROZEN = 3;

  // Clocks
  logic clk_pix = 1'b0, clk_sdr = 1'b0;
  always #4.7348 clk_pix = ~clk_pix;
  always #4.1667 clk_sdr = ~clk_sdr;

  int    errors = 0;
  int    pix_cycle = 0;
  string test = "ring";
  bit    plant = 0;
  bit    quick = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, message);
  endfunction

  always @(posedge clk_pix) pix_cycle <= pix_cycle + 1;

  // Resets, one host request for rst_sdr synchronized into both clocks
  logic rst_sys = 1'b1;
  logic host_sdr = 1'b0;
  logic rst_pix = 1'b1, rst_sys_sdr = 1'b1;
  logic [1:0] sdr_sync = '1, pix_sync = '1;
  logic rst_sdr, rst_sdr_pix;

  always @(posedge clk_pix) begin
    rst_pix <= rst_sys;
    pix_sync <= {pix_sync[0], host_sdr};
  end
  always @(posedge clk_sdr) begin
    rst_sys_sdr <= rst_sys;
    sdr_sync <= {sdr_sync[0], host_sdr};
  end
  assign rst_sdr = rst_sys_sdr | sdr_sync[1];
  assign rst_sdr_pix = rst_pix | pix_sync[1];

  // Channel feeds
  logic [3:0]       ch_lt_start = '0, ch_lt_frame = '0, ch_lt_active = '0;
  logic [3:0][10:0] ch_lt_line = '0;
  logic [3:0]       ch_m_valid = '0;
  logic [3:0][17:0] ch_m_x = '0;
  logic [3:0]       ch_reset = '0;
  logic [3:0][15:0] ch_t_long = '0, ch_t_short = '0;
  logic [3:0]       lose = '0;
  logic [3:0]       ch_lt_blank = '0;
  int               source_frame [4] = '{-1, -1, -1, -1};
  int               source_line [4];
  int               position [4] = '{0, 11000, 23000, 37000};

  // Blank lines of the merge with the channel out of reset. A row of -1 blanks
  // the whole frame.
  int               blank_channel = -1;
  int               blank_frame [4] = '{-1, -1, -1, -1};
  int               blank_row [4] = '{-1, -1, -1, -1};
  logic [3:0]       blank_vertical = '0;
  bit               line_blank [4];

  function automatic bit is_blank(input int channel, input int frame, input int line);
    if (line >= HEIGHT) return blank_vertical[channel];
    if (channel != blank_channel) return 0;
    for (int i = 0; i < 4; i++)
      if (blank_frame[i] == frame && (blank_row[i] < 0 || blank_row[i] == line)) return 1;
    return 0;
  endfunction

  function automatic logic [17:0] pixel_value(input int channel, input int frame, input int line, input int x);
    logic [31:0] h;
    h = 32'(channel * 7919 + frame * 104729 + line * 1299709 + x * 15485863);
    h = h ^ (h >> 13);
    h = h * 32'h5bd1e995;
    h = h ^ (h >> 15);
    if (h[31:24] == 8'hff) return 18'h3ffff;
    if (h[31:24] == 8'hfe) return 18'h3fffe;
    if (h[31:24] == 8'hfd) return 18'h0;
    return h[17:0];
  endfunction

  function automatic logic [31:0] exposure_pair(input int channel, input int frame);
    return {16'(16'h1000 + channel * 16'h0400 + frame), 16'(16'h0020 + frame * 3 + channel)};
  endfunction

  function automatic logic [15:0] capture_word(input logic [17:0] x);
    logic [18:0] rounded;
    rounded = ({1'b0, x} + 19'd2) >> 2;
    return rounded > 19'd65535 ? 16'hffff : rounded[15:0];
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_feed
    always @(posedge clk_pix) begin
      int pos, line;
      pos = position[c] % HTOTAL;
      line = (position[c] / HTOTAL) % VTOTAL;
      ch_lt_start[c] <= pos == 0;
      if (pos == 0) begin
        ch_lt_line[c] <= 11'(line);
        ch_lt_active[c] <= line < HEIGHT;
        ch_lt_frame[c] <= line == 0;
        if (line == 0) begin
          source_frame[c] = source_frame[c] + 1;
          if (!lose[c]) {ch_t_long[c], ch_t_short[c]} <= exposure_pair(c, source_frame[c]);
        end
        line_blank[c] = lose[c] || is_blank(c, source_frame[c], line);
        ch_lt_blank[c] <= line_blank[c];
        source_line[c] = line;
      end
      if (line < HEIGHT && pos >= MERGE_LAT && pos < MERGE_LAT + WIDTH) begin
        ch_m_valid[c] <= 1'b1;
        ch_m_x[c] <= line_blank[c] ? 18'd0 : pixel_value(c, source_frame[c], line, pos - MERGE_LAT);
      end else
        ch_m_valid[c] <= 1'b0;
      ch_reset[c] <= lose[c];
      position[c] = position[c] + 1;
    end
  end

  // Registers
  logic        reg_we = 0, reg_re = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        underrun = 0;
  logic        irq_frozen, irq_error;
  int          frozen_pulses = 0, error_pulses = 0;

  always @(posedge clk_pix) begin
    if (irq_frozen === 1'b1) frozen_pulses++;
    if (irq_error === 1'b1) error_pulses++;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_pix);
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_pix);
    reg_we <= 1'b0;

    // A QSPI register access takes far longer than this
    repeat (16) @(posedge clk_pix);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_pix);
    reg_re <= 1'b1;
    reg_addr <= address;
    @(posedge clk_pix);
    data = reg_rdata;
    reg_re <= 1'b0;
  endtask

  function automatic logic [31:0] control(input int channel, input bit enable, input int post_frames,
                                          input bit arm = 0, input bit trigger = 0);
    return {13'd0, 3'(post_frames), 6'd0, trigger, arm, 3'd0, enable, 2'd0, 2'(channel)};
  endfunction

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s reads %h (mask %h), expected %h", name, value, mask, expected));
  endtask

  task automatic expect_state(input int state, input string when);
    logic [31:0] value;
    reg_read(CAP_STATUS, value);
    if (value[1:0] != 2'(state)) fail($sformatf("CAP_STATUS.state %0d %s, expected %0d", value[1:0], when, state));
  endtask

  // Trigger pin, asynchronous to clk_pix
  logic trigger_in = 1'b0;

  task automatic pin_pulse(input real length_ns);
    #(1.37);
    trigger_in = 1'b1;
    #(length_ns);
    trigger_in = 1'b0;
    #(2000);
  endtask

  // Host stream port, a stand-in for the prefetch FIFO
  logic        st_flush = 1'b0, st_we;
  logic [23:0] st_flush_addr = '0;
  logic [31:0] st_wdata;
  int          prefetch_count = 0;
  int          drain_every = 20, drain_phase = 0;
  bit          stream_check = 0;
  logic [23:0] stream_pointer = '0;
  int          stream_words = 0, stream_checked = 0;
  int          host_take = 0, host_left = 0;
  logic [9:0]  st_free;
  int          sdr_cycle = 0;
  int          flush_cycle = 0;
  int          first_word_latency = -1;

  assign st_free = 10'(512 - prefetch_count);

  // Words of the last host read, in stream order
  logic [31:0] host_words [1024];
  int          host_count = 0, host_limit = 0;

  always @(posedge clk_sdr) sdr_cycle <= sdr_cycle + 1;

  // Latency from the edge that samples st_flush to the edge that writes the first word
  always @(posedge clk_sdr) begin
    if (st_flush) begin
      flush_cycle = sdr_cycle;
      first_word_latency = -1;
    end else if (st_we && first_word_latency < 0)
      first_word_latency = sdr_cycle - flush_cycle;
  end

  always @(posedge clk_sdr) begin
    int count;
    count = prefetch_count;
    if (st_we) begin
      if (count == 512) fail("prefetch FIFO written while full");
      else count++;
      if (stream_check) begin
        if (st_wdata !== model.peek(stream_pointer))
          fail($sformatf("stream word at %h is %h, SDRAM holds %h", stream_pointer, st_wdata, model.peek(stream_pointer)));
        stream_checked++;
      end
      if (host_count < host_limit) begin
        host_words[host_count] = st_wdata;
        host_count++;
      end
      stream_pointer++;
      stream_words++;
    end
    drain_phase++;
    if (drain_phase >= drain_every) begin
      drain_phase = 0;
      if (count > 0) count--;
    end
    if (host_left > 0 && count > 0) begin
      count--;
      host_left--;
    end
    if (st_flush) begin
      stream_pointer = st_flush_addr;
      stream_words = 0;
      count = 0;
      host_left = host_take;
      host_count = 0;
    end
    prefetch_count <= count;
  end

  task automatic stream_flush(input logic [23:0] address, input bit check);
    @(posedge clk_sdr);
    st_flush_addr <= address;
    st_flush <= 1'b1;
    stream_check = check;
    @(posedge clk_sdr);
    st_flush <= 1'b0;
  endtask

  // Background reads all over the ring while frames are written
  bit background_reads = 0;

  initial begin
    forever begin
      @(posedge clk_sdr);
      if (background_reads && !rst_sdr) begin
        stream_flush(24'($urandom_range(7)) * 24'(SLOT_WORDS) + 24'($urandom_range(HEIGHT - 1) * 1024), 0);
        repeat ($urandom_range(3000, 20000)) @(posedge clk_sdr);
      end
    end
  end

  // DUT and SDRAM
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] dq_out;
  logic        dq_oe;
  wire  [31:0] dq;
  logic [9:0]  fifo_peak;

  assign dq = dq_oe ? dq_out : 'z;

  capture_sdram #(.WIDTH(WIDTH), .HEIGHT(HEIGHT), .INIT_WAIT(INIT_WAIT)) dut (
    .clk_pix, .rst_pix, .rst_sdr_pix, .clk_sdr, .rst_sys_sdr, .rst_sdr,
    .ch_lt_start, .ch_lt_frame, .ch_lt_active, .ch_lt_line, .ch_lt_blank, .ch_m_valid, .ch_m_x,
    .ch_reset, .ch_t_long, .ch_t_short, .trigger_in,
    .reg_we, .reg_re, .reg_addr, .reg_wdata, .reg_rdata, .underrun, .irq_frozen, .irq_error,
    .st_flush, .st_flush_addr, .st_free, .st_we, .st_wdata,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .dq_out, .dq_oe, .dq_in(dq), .fifo_peak
  );

  // The pins show unknown power-up values until the first edge in rst_sys, so
  // the SDRAM sees an unconfigured device (COMMAND INHIBIT) for that edge.
  logic configured = 1'b0;
  always @(posedge clk_sdr) configured <= 1'b1;

  sdram_model #(.POWER_UP(INIT_WAIT), .MESSAGE_LIMIT(100)) model (
    .clk(clk_sdr), .cke(sdram_cke), .cs_n(configured ? sdram_cs_n : 1'b1), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq
  );

  // Pins in reset, the start-up sequence, and every word address written
  localparam logic [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100;
  localparam logic [2:0] TERMINATE = 3'b110, PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;

  logic [2:0]  pins;
  logic        rst_sdr_q = 1'b1;
  int          sequence_step = 0;
  logic [12:0] open_row [4];
  bit          writing_burst = 0;
  logic [23:0] write_pointer;
  int          words_written = 0;
  int          pixel_words_written = 0;
  bit          only_headers = 0;
  int          fifo_peak_max = 0;
  int          track_slot = -1, track_line = -1;   // highest line written to one slot

  assign pins = {sdram_ras_n, sdram_cas_n, sdram_we_n};

  function automatic bit is_header(input logic [23:0] address);
    return address[20:0] >= 21'(HEADER) && address[20:0] < 21'(HEADER + 4);
  endfunction

  // rst_sdr in the cycles before this edge, [0] the last. DQM and the bus
  // enable follow the reset of two cycles before, and the pins show the
  // command chosen three cycles before. The command chosen in the first
  // reset cycle goes out, and from the next one to the first cycle after
  // the release only PRECHARGE ALL and AUTO REFRESH may be chosen.
  logic [3:0] reset_history = '1;

  always @(posedge clk_sdr) begin
    rst_sdr_q <= rst_sdr;
    reset_history = {reset_history[2:0], rst_sdr};
    if (configured) begin
      if (reset_history[1]) begin
        if (sdram_dqm !== 4'hf) fail($sformatf("DQM %b during rst_sdr", sdram_dqm));
        if (dq_oe !== 1'b0) fail("data pins driven during rst_sdr");
      end
      if (reset_history[3] && (sdram_cke !== 1'b1 || sdram_cs_n !== 1'b0 ||
          !(pins === NOP || pins === REFRESH || pins === PRECHARGE && sdram_a[10] === 1'b1)))
        fail($sformatf("command %b %b %b during rst_sdr", sdram_cke, sdram_cs_n, pins));
      if (reset_history[1] || reset_history[2] || reset_history[3]) begin
        sequence_step = 0;
        writing_burst = 0;
      end else begin
        if (sdram_cs_n === 1'b0 && pins !== NOP) begin
          case (sequence_step)
            0: if (pins !== PRECHARGE || sdram_a[10] !== 1'b1) fail("first command after reset is not PRECHARGE ALL");
            1, 2: if (pins !== REFRESH) fail("AUTO REFRESH expected after reset");
            3: if (pins !== MODE) fail("MODE REGISTER SET expected after reset");
            default: ;
          endcase
          if (sequence_step < 4) sequence_step++;
        end

        // Write bursts, word by word
        if (sdram_cs_n === 1'b0 && pins === ACTIVE) open_row[sdram_ba] = sdram_a;
        if (sdram_cs_n === 1'b0 && pins === WRITE) begin
          writing_burst = 1;
          write_pointer = {open_row[sdram_ba], sdram_ba, sdram_a[8:0]};
        end else if (sdram_cs_n === 1'b0 && pins !== NOP)
          writing_burst = 0;
        if (writing_burst) begin
          if (sdram_dqm !== 4'hf) begin
            words_written++;
            if (!is_header(write_pointer)) begin
              pixel_words_written++;
              if (track_slot == int'(write_pointer[23:21]) && int'(write_pointer[20:10]) > track_line)
                track_line = int'(write_pointer[20:10]);
              if (only_headers) fail($sformatf("word %h written while only header words may be", write_pointer));
            end
          end
          write_pointer[8:0] = write_pointer[8:0] + 9'd1;
        end
      end
    end
  end

  // The write FIFO must never fill, and never pass the bound of the capture specification
  localparam int FIFO_BOUND = 360;
  bit fifo_bound_flagged = 0;
  bit overflow_expected = 0;

  // The overflow case fills it on purpose
  always @(posedge clk_pix) begin
    if (int'(fifo_peak) > fifo_peak_max) fifo_peak_max = int'(fifo_peak);
    if (!overflow_expected) begin
      if (int'(fifo_peak) > FIFO_BOUND && !fifo_bound_flagged) begin
        fail($sformatf("write FIFO peak %0d above the bound of %0d", fifo_peak, FIFO_BOUND));
        fifo_bound_flagged = 1;
      end
      if (fifo_peak >= 10'd511) fail($sformatf("write FIFO reached %0d entries", fifo_peak));
    end
  end

  // Status against the SDRAM content. When a CAP_VALID bit rises, the slot's
  // final header word 0 must already be in the SDRAM, and when CAP_STATUS
  // shows the ring frozen, so must the end header of its last frame.
  logic [7:0] valid_seen = '0;
  bit         frozen_seen = 0;
  int         status_checks = 0;
  int         frozen_cycle = -1;
  bit         starved_seen = 0;
  int         starved_rises = 0;

  always @(posedge clk_pix) begin
    logic [31:0] word;
    for (int slot = 0; slot < 8; slot++)
      if (dut.ring_valid[slot] === 1'b1 && !valid_seen[slot]) begin
        word = model.peek(slot_base(slot) + 24'(HEADER));
        if (word[31] !== 1'b1)
          fail($sformatf("CAP_VALID bit %0d set while the slot's header word 0 in the SDRAM is %h", slot, word));
        status_checks++;
      end
    if (dut.state == 2'(FROZEN) && !frozen_seen) begin
      word = model.peek(slot_base(int'(dut.u_ring.end_slot)) + 24'(HEADER));
      if (word !== dut.u_ring.end_word0)
        fail($sformatf("CAP_STATUS shows frozen while slot %0d header word 0 in the SDRAM is %h, not %h",
                       dut.u_ring.end_slot, word, dut.u_ring.end_word0));
      status_checks++;
      frozen_cycle = pix_cycle;
    end
    valid_seen <= dut.ring_valid;
    frozen_seen <= dut.state == 2'(FROZEN);
  end

  always @(posedge clk_sdr) begin
    if (dut.u_writer.starved === 1'b1 && !starved_seen) starved_rises++;
    starved_seen <= dut.u_writer.starved === 1'b1;
  end

  // Frame timing of the stand-in feeds
  task automatic wait_frame_start(input int channel);
    int start;
    start = source_frame[channel];
    while (source_frame[channel] == start) @(posedge clk_pix);
  endtask

  task automatic wait_line(input int channel, input int line);
    while (source_line[channel] == line) @(posedge clk_pix);
    while (source_line[channel] != line) @(posedge clk_pix);
  endtask

  // Move into the middle of a frame of the channel, clear of its boundaries
  task automatic mid_frame(input int channel);
    wait_line(channel, HEIGHT / 2);
  endtask

  task automatic wait_frames(input int channel, input int frames);
    repeat (frames) wait_frame_start(channel);
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (200) @(posedge clk_pix);
      reg_read(CAP_STATUS, value);
      tries++;
    end while (!value[6] && tries < 200);
    if (!value[6]) fail("CAP_STATUS.ready never set");
  endtask

  // Expected ring content
  function automatic logic [23:0] slot_base(input int slot);
    return 24'(slot * SLOT_WORDS);
  endfunction

  task automatic check_header(input int slot, input bit valid, input bit loss, input int channel,
                              input int number, input logic [31:0] pair, input int lines, input string what);
    logic [31:0] w0, w1, w2, w3;
    logic [23:0] base;
    base = slot_base(slot) + 24'(HEADER);
    w0 = model.peek(base);
    w1 = model.peek(base + 1);
    w2 = model.peek(base + 2);
    w3 = model.peek(base + 3);
    if (w0 !== {valid, loss, 28'd0, 2'(channel)})
      fail($sformatf("%s: slot %0d header word 0 %h, expected valid %0d loss %0d channel %0d", what, slot, w0, valid, loss, channel));
    if (w1 !== 32'(number)) fail($sformatf("%s: slot %0d frame number %0d, expected %0d", what, slot, w1, number));
    if (w2 !== pair) fail($sformatf("%s: slot %0d exposure pair %h, expected %h", what, slot, w2, pair));
    if (lines >= 0 && w3 !== 32'(lines)) fail($sformatf("%s: slot %0d lines %0d, expected %0d", what, slot, w3, lines));
  endtask

  task automatic check_pixels(input int slot, input int channel, input int frame, input int lines, input string what);
    int wrong;
    wrong = 0;
    for (int y = 0; y < lines; y++)
      for (int w = 0; w < WIDTH / 2; w++) begin
        logic [31:0] expected, actual;
        expected = {capture_word(pixel_value(channel, frame, y, 2 * w + 1)), capture_word(pixel_value(channel, frame, y, 2 * w))};
        if (is_blank(channel, frame, y)) expected = '0;
        if (plant && y == 5 && w == 7) expected ^= 32'h00010000;
        actual = model.peek(slot_base(slot) + 24'(y * 1024 + w));
        if (actual !== expected) begin
          if (wrong < 3)
            fail($sformatf("%s: slot %0d line %0d word %0d is %h, expected %h (frame %0d)", what, slot, y, w, actual, expected, frame));
          wrong++;
        end
      end
    if (wrong > 3) fail($sformatf("%s: slot %0d has %0d wrong pixel words", what, slot, wrong));
  endtask

  // Frames first_frame to last_frame of the channel, numbered from first_number
  task automatic check_frames(input int channel, input int first_frame, input int last_frame,
                              input int first_number, input string what);
    logic [31:0] valid;
    reg_read(CAP_VALID, valid);
    for (int frame = first_frame; frame <= last_frame; frame++) begin
      int number, slot;
      number = first_number + frame - first_frame;
      slot = number % 8;
      check_header(slot, 1, 0, channel, number, exposure_pair(channel, frame), HEIGHT, what);
      check_pixels(slot, channel, frame, HEIGHT, what);
      if (!valid[slot]) fail($sformatf("%s: CAP_VALID bit %0d clear", what, slot));
    end
  endtask

  // The number of the frame whose header holds the exposure pair
  function automatic int number_of(input int channel, input int frame);
    for (int slot = 0; slot < 8; slot++)
      if (model.peek(slot_base(slot) + 24'(HEADER + 2)) === exposure_pair(channel, frame))
        return int'(model.peek(slot_base(slot) + 24'(HEADER + 1)));
    return -1;
  endfunction

  task automatic expect_frozen_by(input int channel, input int frame);
    while (source_frame[channel] < frame - 1 || source_line[channel] < VTOTAL - 2) @(posedge clk_pix);
    expect_state(COUNTING, $sformatf("at the end of frame %0d", frame - 1));
    while (source_frame[channel] < frame) @(posedge clk_pix);
    repeat (HTOTAL) @(posedge clk_pix);
    expect_state(FROZEN, $sformatf("one line into frame %0d", frame));
  endtask

  task automatic trigger_register(input int channel, input int post_frames);
    reg_write(CAP_CTRL, control(channel, 1, post_frames, 0, 1));
  endtask

  task automatic check_no_writes_while_frozen(input int cycles);
    int earlier;
    repeat (2 * HTOTAL) @(posedge clk_pix);
    earlier = words_written;
    repeat (cycles) @(posedge clk_pix);
    if (words_written != earlier) fail($sformatf("%0d words written into a frozen ring", words_written - earlier));
  endtask

  // Trigger, freeze and check for one value of POST_FRAMES
  task automatic freeze_and_check(input int channel, input int post_frames, input int anchor, input int first_number,
                                  input bit use_pin);
    int trigger_frame, pulses;
    logic [31:0] info;
    mid_frame(channel);
    trigger_frame = source_frame[channel];
    pulses = frozen_pulses;
    if (use_pin) pin_pulse(3000.0);
    else trigger_register(channel, post_frames);
    expect_state(COUNTING, "after the trigger");
    expect_frozen_by(channel, trigger_frame + post_frames + 1);
    if (frozen_pulses != pulses + 1) fail($sformatf("%0d irq_frozen pulses at the freeze", frozen_pulses - pulses));
    reg_read(TRIG_INFO, info);
    if (first_number >= 0) begin
      int number;
      number = first_number + trigger_frame - anchor;
      if (info !== {29'(number), 3'(number % 8)})
        fail($sformatf("TRIG_INFO %h, expected frame %0d", info, number));
    end
    check_no_writes_while_frozen(FRAME / 4);
    begin
      int first;
      first = first_number >= 0 ? first_number + trigger_frame + post_frames - 7 - anchor
                                : number_of(channel, trigger_frame + post_frames - 7);
      if (first < 0) fail("oldest frame of the ring not found");
      else check_frames(channel, trigger_frame + post_frames - 7, trigger_frame + post_frames, first,
                        $sformatf("POST_FRAMES %0d", post_frames));
      if (first >= 0 && info[31:3] !== 29'(first + 7 - post_frames))
        fail($sformatf("TRIG_INFO frame %0d, the ring says %0d", info[31:3], first + 7 - post_frames));
    end
    $display("froze with POST_FRAMES %0d, trigger in frame %0d, TRIG_INFO %h", post_frames, trigger_frame, info);
  endtask

  // Ring read back through the stream port after a freeze
  task automatic read_through_stream(input int slot);
    stream_flush(slot_base(slot) + 24'(HEADER), 1);
    repeat (400) @(posedge clk_sdr);
    stream_flush(slot_base(slot) + 24'(3 * 1024), 1);
    repeat (2000) @(posedge clk_sdr);
    stream_check = 0;
  endtask

  // Test cases
  task automatic case_ring();
    logic [31:0] value;
    int anchor;

    expect_register(CAP_CTRL, 32'hffffffff, 32'h00030000, "CAP_CTRL after reset");
    expect_register(TRIG_FILTER, 32'hffffffff, 32'd106, "TRIG_FILTER after reset");
    expect_register(12'h21C, 32'hffffffff, 32'd0, "0x21C");
    expect_register(12'h1FC, 32'hffffffff, 32'd0, "0x1FC");
    expect_register(12'h220, 32'hffffffff, 32'd0, "0x220");
    expect_state(OFF, "after reset");

    background_reads = 1;
    mid_frame(2);
    reg_write(CAP_CTRL, control(2, 1, 3));
    anchor = source_frame[2] + 1;
    wait_frame_start(2);
    repeat (3 * HTOTAL) @(posedge clk_pix);
    expect_state(ARMED, "after enable");
    reg_read(CAP_FRAME, value);
    if (value !== 0) fail($sformatf("CAP_FRAME %0d in the first frame after enable", value));
    check_header(0, 0, 0, 2, 0, exposure_pair(2, anchor), 0, "first frame start");
    wait_frames(2, 9);
    repeat (HTOTAL) @(posedge clk_pix);
    reg_read(CAP_FRAME, value);
    if (value !== 32'(source_frame[2] - anchor)) fail($sformatf("CAP_FRAME %0d, expected %0d", value, source_frame[2] - anchor));
    freeze_and_check(2, 3, anchor, 0, 0);
    background_reads = 0;
    read_through_stream(1);
    read_through_stream(6);
    if (stream_checked < 1000) fail($sformatf("only %0d stream words checked", stream_checked));

    // POST_FRAMES 0 and 7 after re-arming, a whole ring later
    reg_write(CAP_CTRL, control(2, 1, 0, 1));
    expect_state(ARMED, "after re-arm");
    wait_frames(2, 9);
    freeze_and_check(2, 0, anchor, -1, 0);
    reg_write(CAP_CTRL, control(2, 1, 7, 1));
    wait_frames(2, 2);
    freeze_and_check(2, 7, anchor, -1, 1);

    // Sticky underrun
    @(posedge clk_pix);
    underrun <= 1'b1;
    @(posedge clk_pix);
    underrun <= 1'b0;
    repeat (4) @(posedge clk_pix);
    expect_register(CAP_STATUS, 32'h300, 32'h200, "CAP_STATUS after an underrun");
    if (error_pulses != 1) fail($sformatf("%0d irq_error pulses for one underrun", error_pulses));
    reg_write(CAP_STATUS, 32'h200);
    expect_register(CAP_STATUS, 32'h300, 32'h000, "CAP_STATUS after clearing underrun");
    error_pulses = 0;
  endtask

  task automatic case_latched();
    int anchor, trigger_frame, rearm_frame, first;
    logic [31:0] value, info;

    mid_frame(1);
    reg_write(CAP_CTRL, control(1, 1, 3));
    anchor = source_frame[1] + 1;
    wait_frames(1, 10);

    // Trigger, then one more while counting
    mid_frame(1);
    trigger_frame = source_frame[1];
    trigger_register(1, 3);
    expect_state(COUNTING, "after the trigger");
    wait_frame_start(1);
    mid_frame(1);
    pin_pulse(3000.0);
    expect_register(CAP_STATUS, 32'h13, 32'h12, "CAP_STATUS after a trigger while counting");
    expect_register(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after a trigger while counting");
    expect_frozen_by(1, trigger_frame + 4);
    reg_read(TRIG_INFO, info);
    if (info !== {29'(trigger_frame - anchor), 3'((trigger_frame - anchor) % 8)})
      fail($sformatf("TRIG_INFO %h moved by the latched trigger", info));
    check_frames(1, trigger_frame - 4, trigger_frame + 3, trigger_frame - 4 - anchor, "first freeze");

    // Two more while frozen
    trigger_register(1, 3);
    pin_pulse(3000.0);
    expect_register(CAP_STATUS, 32'h13, 32'h13, "CAP_STATUS after triggers while frozen");
    expect_register(TRIG_COUNT, 32'hffff, 32'd3, "TRIG_COUNT after triggers while frozen");
    reg_read(TRIG_INFO, value);
    if (value !== info) fail("TRIG_INFO changed while frozen");

    // Saturation, then clearing by any write
    for (int i = 0; i < 65536; i++) begin
      @(posedge clk_pix);
      reg_we <= 1'b1;
      reg_addr <= CAP_CTRL;
      reg_wdata <= control(1, 1, 3, 0, 1);
      @(posedge clk_pix);
      reg_we <= 1'b0;
    end
    repeat (8) @(posedge clk_pix);
    expect_register(TRIG_COUNT, 32'hffffffff, 32'd65535, "TRIG_COUNT after 65,539 triggers");
    reg_write(TRIG_COUNT, 32'h1234);
    expect_register(TRIG_COUNT, 32'hffff, 32'd0, "TRIG_COUNT after a write");

    // Re-arm with the latch set, the countdown starts in the frame in progress
    wait_frames(1, 2);
    mid_frame(1);
    rearm_frame = source_frame[1];
    reg_write(CAP_CTRL, control(1, 1, 3, 1));
    expect_register(CAP_STATUS, 32'h13, 32'h02, "CAP_STATUS after re-arm with a latched trigger");
    expect_frozen_by(1, rearm_frame + 4);
    reg_read(TRIG_INFO, value);
    first = number_of(1, rearm_frame + 1);
    if (first < 0) fail("first frame after the re-arm not in the ring");
    else begin
      check_frames(1, rearm_frame + 1, rearm_frame + 3, first, "after the latched re-arm");
      if (value[31:3] !== 29'(first - 1)) fail($sformatf("TRIG_INFO %h after the latched re-arm, frame %0d expected", value, first - 1));
    end
    $display("latched: TRIG_INFO %h after the re-arm in frame %0d", value, rearm_frame);
  endtask

  task automatic case_channel();
    int anchor, trigger_frame, rearm_frame;
    logic [31:0] value;

    // Change while armed
    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 3));
    wait_frames(0, 4);
    reg_read(CAP_VALID, value);
    if (value[2:0] !== 3'b111) fail($sformatf("CAP_VALID %h after three frames of channel 0", value));
    mid_frame(3);
    reg_write(CAP_CTRL, control(2, 1, 3));
    reg_write(CAP_CTRL, control(3, 1, 3));
    repeat (20) @(posedge clk_pix);
    expect_register(CAP_VALID, 32'hff, 32'h00, "CAP_VALID after a change while armed");
    anchor = source_frame[3] + 1;
    wait_frame_start(3);
    repeat (2 * HTOTAL) @(posedge clk_pix);
    for (int slot = 1; slot < 8; slot++)
      if (model.peek(slot_base(slot) + 24'(HEADER)) & 32'h80000000)
        fail($sformatf("slot %0d header still valid after the change", slot));
    check_header(0, 0, 0, 3, 0, exposure_pair(3, anchor), 0, "first frame of channel 3");
    wait_frames(3, 8);
    freeze_and_check(3, 3, anchor, 0, 0);

    // Change while frozen waits for the re-arm
    reg_write(CAP_CTRL, control(1, 1, 3));
    expect_register(CAP_STATUS, 32'h23, 32'h23, "CAP_STATUS with a change pending while frozen");
    mid_frame(1);
    reg_write(CAP_CTRL, control(1, 1, 3, 1));
    repeat (20) @(posedge clk_pix);
    expect_register(CAP_STATUS, 32'h23, 32'h01, "CAP_STATUS after re-arm with the change");
    expect_register(CAP_VALID, 32'hff, 32'h00, "CAP_VALID after the change took effect");
    anchor = source_frame[1] + 1;
    wait_frames(1, 9);

    // Change while counting waits too
    mid_frame(1);
    trigger_frame = source_frame[1];
    trigger_register(1, 3);
    wait_frame_start(1);
    mid_frame(1);
    reg_write(CAP_CTRL, control(2, 1, 3));
    expect_register(CAP_STATUS, 32'h23, 32'h22, "CAP_STATUS with a change pending while counting");
    expect_frozen_by(1, trigger_frame + 4);
    check_frames(1, trigger_frame - 4, trigger_frame + 3, trigger_frame - 4 - anchor, "change while counting");

    // Latched trigger and a change, the countdown starts at the new channel's first frame
    trigger_register(2, 3);
    mid_frame(2);
    rearm_frame = source_frame[2];
    reg_write(CAP_CTRL, control(2, 1, 3, 1));
    expect_register(CAP_STATUS, 32'h33, 32'h02, "CAP_STATUS after re-arm with a latch and a change");
    expect_frozen_by(2, rearm_frame + 5);
    expect_register(TRIG_INFO, 32'hffffffff, 32'h0, "TRIG_INFO for the new channel's first frame");
    expect_register(CAP_VALID, 32'hff, 32'h0f, "CAP_VALID after the countdown from the first frame");
    check_frames(2, rearm_frame + 1, rearm_frame + 4, 0, "latched change");
  endtask

  task automatic case_loss();
    int anchor, trigger_frame, lost_line;
    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 3));
    anchor = source_frame[0] + 1;
    wait_frames(0, 10);
    mid_frame(0);
    trigger_frame = source_frame[0];
    trigger_register(0, 3);

    // Lost from line 40 of the next frame to the blanking of the one after
    wait_frame_start(0);
    lost_line = 40;
    wait_line(0, lost_line - 1);
    while (source_line[0] != lost_line) @(posedge clk_pix);
    lose[0] = 1'b1;
    wait_frame_start(0);
    wait_line(0, HEIGHT + 4);
    lose[0] = 1'b0;
    expect_state(COUNTING, "after the loss");
    expect_frozen_by(0, trigger_frame + 4);

    check_frames(0, trigger_frame - 4, trigger_frame, trigger_frame - 4 - anchor, "before the loss");
    begin
      int number;
      number = trigger_frame + 1 - anchor;
      check_header(number % 8, 0, 1, 0, number, exposure_pair(0, trigger_frame + 1), -1, "frame cut by the loss");
      check_pixels(number % 8, 0, trigger_frame + 1, lost_line - 1, "frame cut by the loss");
      number++;
      check_header(number % 8, 0, 1, 0, number, exposure_pair(0, trigger_frame + 1), -1, "frame during the loss");
      expect_register(CAP_VALID, 32'hff, 32'hff & ~(32'h1 << ((number - 1) % 8)) & ~(32'h1 << (number % 8)),
                      "CAP_VALID after the loss");
    end
    check_frames(0, trigger_frame + 3, trigger_frame + 3, trigger_frame + 3 - anchor, "after the loss");
  endtask

  task automatic case_filter();
    reg_write(TRIG_FILTER, 32'd50);
    expect_register(TRIG_FILTER, 32'hffff, 32'd50, "TRIG_FILTER");
    pin_pulse(100.0);
    expect_state(OFF, "after a pin trigger while off");
    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 3));
    wait_frames(0, 2);
    mid_frame(0);
    pin_pulse(9.47 * 45);
    pin_pulse(9.47 * 20);
    pin_pulse(9.47 * 2);
    expect_state(ARMED, "after pulses shorter than TRIG_FILTER");
    pin_pulse(9.47 * 55);
    expect_state(COUNTING, "after a pulse longer than TRIG_FILTER");
    expect_register(TRIG_COUNT, 32'hffff, 32'd0, "TRIG_COUNT");
    pin_pulse(9.47 * 45);
    expect_register(TRIG_COUNT, 32'hffff, 32'd0, "TRIG_COUNT after a short pulse while counting");
    pin_pulse(9.47 * 55);
    expect_register(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after a long pulse while counting");
    pin_pulse(9.47 * 3000);
    expect_register(TRIG_COUNT, 32'hffff, 32'd2, "TRIG_COUNT after a pulse of 3000 cycles");
  endtask

  // Blank active lines with the channel out of reset (R24)
  task automatic case_blank();
    int anchor, first_blank;
    logic [31:0] valid;

    blank_vertical[3] = 1'b1;
    mid_frame(3);
    reg_write(CAP_CTRL, control(3, 1, 3));
    anchor = source_frame[3] + 1;
    first_blank = anchor + 2;
    blank_channel = 3;
    blank_frame = '{first_blank, first_blank + 1, first_blank + 2, first_blank + 3};
    blank_row = '{0, HEIGHT / 2, HEIGHT - 1, -1};
    wait_frames(3, 8);
    mid_frame(3);

    check_frames(3, anchor, anchor + 1, 0, "before the blank lines");
    reg_read(CAP_VALID, valid);
    for (int i = 0; i < 4; i++) begin
      int number;
      string what;
      number = first_blank + i - anchor;
      if (blank_row[i] < 0) what = "blank frame";
      else what = $sformatf("blank line %0d", blank_row[i]);
      check_header(number, 0, 1, 3, number, exposure_pair(3, first_blank + i), HEIGHT, what);
      check_pixels(number, 3, first_blank + i, HEIGHT, what);
      if (valid[number]) fail($sformatf("%s: CAP_VALID bit %0d set", what, number));
    end
    check_frames(3, first_blank + 4, first_blank + 4, first_blank + 4 - anchor, "after the blank frame");
    blank_channel = -1;
    blank_vertical = '0;
  endtask

  // Arm and trigger meeting while frozen, and CAP_CTRL read back (R29)
  int arm_cycle = -1, pin_cycle = -1;

  always @(posedge clk_pix) begin
    if (dut.arm === 1'b1) arm_cycle = pix_cycle;
    if (dut.pin_trigger === 1'b1) pin_cycle = pix_cycle;
  end

  // Pin edge and CAP_CTRL write, counted in clk_pix edges from the caller's edge
  task automatic pin_and_write(input int pin_edge, input int write_edge, input logic [31:0] data);
    arm_cycle = -1;
    pin_cycle = -1;
    fork
      begin
        repeat (pin_edge) @(posedge clk_pix);
        #(1.37);
        trigger_in = 1'b1;
        repeat (40) @(posedge clk_pix);
        trigger_in = 1'b0;
      end
      begin
        repeat (write_edge) @(posedge clk_pix);
        reg_we <= 1'b1;
        reg_addr <= CAP_CTRL;
        reg_wdata <= data;
        @(posedge clk_pix);
        reg_we <= 1'b0;
      end
    join
    repeat (16) @(posedge clk_pix);
  endtask

  // The frame in progress must be the trigger frame
  task automatic expect_trigger_in_progress(input string when);
    logic [31:0] number, info;
    reg_read(CAP_FRAME, number);
    reg_read(TRIG_INFO, info);
    if (info !== {number[28:0], number[2:0]})
      fail($sformatf("TRIG_INFO %h %s, frame %0d in progress", info, when, number));
  endtask

  task automatic case_collide();
    int base, pin_latency, arm_latency, rearm_frame, first, pulses;
    logic [31:0] value, valid;

    // Latencies of the pin and of an arm write, with the capture off
    reg_write(TRIG_FILTER, 32'd8);
    @(posedge clk_pix);
    base = pix_cycle;
    pin_and_write(0, 0, control(0, 0, 0, 1));
    pin_latency = pin_cycle - base;
    arm_latency = arm_cycle - base;
    if (pin_cycle < 0 || arm_cycle < 0) fail("no pin trigger or arm strobe seen");
    expect_state(OFF, "after an arm while off");
    $display("collide: pin trigger %0d and arm %0d clk_pix after their edges", pin_latency, arm_latency);

    // Frozen with POST_FRAMES 0
    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 0));
    wait_frames(0, 2);
    mid_frame(0);
    rearm_frame = source_frame[0];
    trigger_register(0, 0);
    expect_frozen_by(0, rearm_frame + 1);

    // Arm and trigger in one write, no trigger latched
    mid_frame(0);
    rearm_frame = source_frame[0];
    pulses = frozen_pulses;
    reg_write(CAP_CTRL, control(0, 1, 2, 1, 1));
    expect_register(CAP_STATUS, 32'h13, 32'h02, "CAP_STATUS after arm and trigger in one write while frozen");
    expect_register(TRIG_COUNT, 32'hffff, 32'd0, "TRIG_COUNT after arm and trigger in one write");
    expect_trigger_in_progress("after arm and trigger in one write");
    expect_frozen_by(0, rearm_frame + 3);
    if (frozen_pulses != pulses + 1) fail($sformatf("%0d irq_frozen pulses after arm and trigger", frozen_pulses - pulses));
    first = number_of(0, rearm_frame + 1);
    if (first < 0) fail("first frame after arm and trigger not in the ring");
    else begin
      check_frames(0, rearm_frame + 1, rearm_frame + 2, first, "after arm and trigger in one write");
      expect_register(TRIG_INFO, 32'hffffffff, {29'(first - 1), 3'((first - 1) % 8)},
                      "TRIG_INFO after arm and trigger in one write");
    end

    // The same with a trigger already latched
    trigger_register(0, 0);
    expect_register(CAP_STATUS, 32'h13, 32'h13, "CAP_STATUS after a trigger while frozen");
    reg_write(TRIG_COUNT, 32'd0);
    mid_frame(0);
    rearm_frame = source_frame[0];
    reg_write(CAP_CTRL, control(0, 1, 0, 1, 1));
    expect_register(CAP_STATUS, 32'h13, 32'h12, "CAP_STATUS after arm and trigger in one write with a trigger latched");
    expect_register(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after arm and trigger with a trigger latched");
    expect_trigger_in_progress("after arm and trigger with a trigger latched");
    expect_frozen_by(0, rearm_frame + 1);

    // Read-modify-write of POST_FRAMES, frozen with the latch set
    reg_read(CAP_CTRL, value);
    if (value[9:8] !== 2'b00) fail($sformatf("CAP_CTRL reads %h after a write with arm and trigger", value));
    reg_write(CAP_CTRL, (value & ~32'h00070000) | 32'h00050000);
    expect_register(CAP_CTRL, 32'hffffffff, 32'h00050010, "CAP_CTRL after the read-modify-write");
    expect_register(CAP_STATUS, 32'h13, 32'h13, "CAP_STATUS after the read-modify-write");
    expect_register(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after the read-modify-write");
    reg_read(CAP_VALID, valid);
    wait_frame_start(0);
    check_no_writes_while_frozen(FRAME / 4);
    expect_state(FROZEN, "a frame after the read-modify-write");
    expect_register(CAP_VALID, 32'hff, valid, "CAP_VALID a frame after the read-modify-write");

    // Pin trigger swept around the arm, -2 to +2 clk_pix from it
    reg_write(CAP_CTRL, control(0, 1, 0, 1));
    expect_frozen_by(0, source_frame[0] + 1);
    for (int offset = -2; offset <= 2; offset++) begin
      string when;
      when = $sformatf("with a pin trigger %0d clk_pix from the arm", offset);
      reg_write(TRIG_COUNT, 32'd0);
      mid_frame(0);
      rearm_frame = source_frame[0];
      @(posedge clk_pix);
      pin_and_write(offset + arm_latency + 2, pin_latency + 2, control(0, 1, 0, 1));
      if (pin_cycle - arm_cycle != offset)
        fail($sformatf("pin trigger came %0d clk_pix from the arm, %0d intended", pin_cycle - arm_cycle, offset));
      expect_register(CAP_STATUS, 32'h13, 32'h02, {"CAP_STATUS after an arm ", when});
      expect_register(TRIG_COUNT, 32'hffff, offset < 0 ? 32'd1 : 32'd0, {"TRIG_COUNT after an arm ", when});
      expect_trigger_in_progress({"after an arm ", when});
      expect_frozen_by(0, rearm_frame + 1);
    end
  endtask

  // Back-to-back short stream reads during active lines (R23)
  localparam int DUMMY_LIMIT = 22;   // clk_sdr left to the controller by 14 dummy clocks

  task automatic poll_reads(input int cycles, input int period_low, input int period_high,
                            input logic [23:0] address, input string what);
    int start, in_time, late, worst;
    in_time = 0;
    late = 0;
    worst = 0;
    start = sdr_cycle;
    while (sdr_cycle - start < cycles) begin
      stream_flush(address, 1);
      repeat ($urandom_range(period_high, period_low) - 2) @(posedge clk_sdr);
      if (first_word_latency > 0 && first_word_latency <= DUMMY_LIMIT) begin
        in_time++;
        if (first_word_latency > worst) worst = first_word_latency;
      end else
        late++;
    end
    $display("polls %s: %0d reads, %0d with the first word within %0d clk_sdr (at most %0d), %0d late, write FIFO peak %0d",
             what, in_time + late, in_time, DUMMY_LIMIT, worst, late, fifo_peak);
  endtask

  task automatic case_polls();
    int anchor, frame, number, checked;
    logic [23:0] header;

    mid_frame(1);
    reg_write(CAP_CTRL, control(1, 1, 3));
    anchor = source_frame[1] + 1;
    wait_frames(1, 2);
    wait_line(1, 2);
    frame = source_frame[1];
    number = frame - anchor;
    header = slot_base((number + 7) % 8) + 24'(HEADER);
    checked = stream_checked;

    // Header polls of the slot before, about 50 us each
    drain_every = 1 << 30;
    host_take = 2;
    poll_reads(6000, 92, 93, header, "of two words every 92 to 93 clk_sdr");
    host_take = 1;
    poll_reads(6000, 72, 72, header, "of one word every 72 clk_sdr");
    poll_reads(6000, 60, 72, header, "of one word every 60 to 72 clk_sdr");
    poll_reads(6000, 60, 60, header, "of one word every 60 clk_sdr");
    stream_check = 0;
    host_take = 0;
    drain_every = 20;
    if (source_frame[1] != frame || source_line[1] >= HEIGHT) fail("the polls ran past the active lines");
    if (stream_checked - checked < 300) fail($sformatf("only %0d stream words checked", stream_checked - checked));

    wait_frame_start(1);
    mid_frame(1);
    check_frames(1, frame, frame, number, "frame under the polls");
  endtask

  // A host read as the host port makes it, with the QSPI time of its words
  function automatic logic [31:0] pixel_word(input int channel, input int frame, input int line, input int word);
    return {capture_word(pixel_value(channel, frame, line, 2 * word + 1)),
            capture_word(pixel_value(channel, frame, line, 2 * word))};
  endfunction

  task automatic host_read(input logic [23:0] address, input int words);
    int limit;
    host_limit = words;
    stream_flush(address, 0);
    limit = sdr_cycle + 3000;
    while (host_count < words && sdr_cycle < limit) @(posedge clk_sdr);
    if (host_count < words) fail($sformatf("host read of %0d words at %h returned %0d", words, address, host_count));
    host_limit = 0;
    repeat (20 * words) @(posedge clk_sdr);
  endtask

  // Host read of slot 0 from about 200 us before the ring starts to rewrite it.
  // Every word must hold its old or its new value, and the header words read
  // before and after must not show one frame.
  task automatic case_overlap();
    int anchor, target, old_words, new_words, wrong, last_old, first_new;
    logic [31:0] first_header [2], last_header [2];
    logic [23:0] header;
    bit during_seen, one_frame;

    mid_frame(1);
    reg_write(CAP_CTRL, control(1, 1, 3));
    anchor = source_frame[1] + 1;
    target = anchor + 8;
    header = slot_base(0) + 24'(HEADER);
    wait_frames(1, 8);
    wait_line(1, VTOTAL - 54);

    host_read(header, 2);
    first_header = '{host_words[0], host_words[1]};
    old_words = 0;
    new_words = 0;
    wrong = 0;
    last_old = -1;
    first_new = -1;
    during_seen = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      if (!during_seen && source_frame[1] == target && source_line[1] >= 8 && source_line[1] < HEIGHT - 8) begin
        host_read(header, 2);
        if (host_words[0] !== {30'd0, 2'd1} || host_words[1] !== 32'd8)
          fail($sformatf("header of the slot being written reads %h %h, expected not valid and frame 8",
                         host_words[0], host_words[1]));
        during_seen = 1;
      end
      host_read(slot_base(0) + 24'(y * 1024), WIDTH / 2);
      for (int w = 0; w < WIDTH / 2; w++) begin
        if (host_words[w] === pixel_word(1, anchor, y, w)) begin
          old_words++;
          last_old = y;
        end else if (host_words[w] === pixel_word(1, target, y, w)) begin
          new_words++;
          if (first_new < 0) first_new = y;
        end else begin
          if (wrong < 3)
            fail($sformatf("read meets write: line %0d word %0d is %h, neither frame 0 (%h) nor frame 8 (%h)",
                           y, w, host_words[w], pixel_word(1, anchor, y, w), pixel_word(1, target, y, w)));
          wrong++;
        end
      end
    end
    host_read(header, 2);
    last_header = '{host_words[0], host_words[1]};

    one_frame = first_header[0][31] && last_header[0][31] && first_header[1] == last_header[1];
    $display("overlap: header before the read %h %h, after it %h %h, one frame %0d",
             first_header[0], first_header[1], last_header[0], last_header[1], one_frame);
    $display("overlap: %0d words of frame 0 up to line %0d, %0d words of frame 8 from line %0d, %0d neither",
             old_words, last_old, new_words, first_new, wrong);
    if (first_header[0] !== {1'b1, 29'd0, 2'd1} || first_header[1] !== 32'd0)
      fail($sformatf("header before the read %h %h, expected valid frame 0", first_header[0], first_header[1]));
    if (last_header[0] !== {1'b1, 29'd0, 2'd1} || last_header[1] !== 32'd8)
      fail($sformatf("header after the read %h %h, expected valid frame 8", last_header[0], last_header[1]));
    if (!during_seen) fail("no header read while the slot was written");
    if (old_words == 0 || new_words == 0) fail("the read did not meet the write");
    if (one_frame) fail("the header reads show one frame for a slot read while it was written");
  endtask

  // Write FIFO overflow. The capture's own load stays within the bound of 360,
  // so we hold wr_valid and wr_ready low between cap_writer and sdram_ctrl for
  // twelve lines, as a controller that stopped taking writes would.
  task automatic case_overflow();
    int anchor, frame, number, lines_written;
    logic [31:0] valid;

    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 3));
    anchor = source_frame[0] + 1;
    wait_frames(0, 3);
    frame = source_frame[0];
    number = frame - anchor;
    wait_line(0, 20);

    overflow_expected = 1;
    track_slot = number % 8;
    // Icarus takes a forced port connection for a variable and refuses to build
`ifdef VERILATOR
    force dut.wr_valid = 1'b0;
    force dut.wr_ready = 1'b0;
    repeat (12 * HTOTAL) @(posedge clk_pix);
    release dut.wr_valid;
    release dut.wr_ready;
`else
    fail("the overflow case runs in Verilator only");
`endif
    wait_frame_start(0);
    track_slot = -1;

    // The dropped frame
    repeat (2 * HTOTAL) @(posedge clk_pix);
    lines_written = int'(model.peek(slot_base(number % 8) + 24'(HEADER + 3)));
    check_header(number % 8, 0, 0, 0, number, exposure_pair(0, frame), lines_written, "frame with the overflow");
    if (lines_written < 20 || lines_written >= 32)
      fail($sformatf("frame with the overflow kept %0d lines, the writes stopped from line 20 to 32", lines_written));
    if (track_line > lines_written)
      fail($sformatf("line %0d of the dropped frame written, only %0d kept", track_line, lines_written));
    check_pixels(number % 8, 0, frame, lines_written, "lines before the overflow");
    expect_register(CAP_STATUS, 32'h100, 32'h100, "CAP_STATUS.overflow after the overflow");
    reg_read(CAP_VALID, valid);
    if (valid[number % 8]) fail($sformatf("CAP_VALID bit %0d set for the dropped frame", number % 8));
    if (error_pulses != 1) fail($sformatf("%0d irq_error pulses for one overflow", error_pulses));

    // The frames around it, and the sticky bit
    wait_frames(0, 2);
    mid_frame(0);
    check_frames(0, anchor, frame - 1, 0, "before the overflow");
    check_frames(0, frame + 1, frame + 2, number + 1, "after the overflow");
    expect_register(CAP_STATUS, 32'h100, 32'h100, "CAP_STATUS.overflow two frames later");
    reg_write(CAP_STATUS, 32'h100);
    expect_register(CAP_STATUS, 32'h100, 32'h000, "CAP_STATUS after clearing overflow");
    error_pulses = 0;
    $display("overflow: frame %0d kept %0d lines, highest line written %0d, write FIFO peak %0d",
             number, lines_written, track_line, fifo_peak);
  endtask

  // A frame's last words held back at the freeze. First the writes are held
  // between cap_writer and sdram_ctrl over the freeze, and CAP_STATUS,
  // CAP_VALID and irq_frozen must wait for them. Then a host flushes the
  // stream every 300 clk_sdr from the end of the trigger frame, so the
  // refills keep the last words in the controller, and the freeze must still
  // show within a line of its frame start.
  task automatic case_tail();
    int anchor, frame, number, pulses, flushes, shown, rises;
    logic [31:0] value;

    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 0));
    anchor = source_frame[0] + 1;
    wait_frames(0, 2);
    mid_frame(0);
    frame = source_frame[0];
    number = frame - anchor;
    pulses = frozen_pulses;
    trigger_register(0, 0);
    wait_line(0, HEIGHT - 2);
`ifdef VERILATOR
    force dut.wr_valid = 1'b0;
    force dut.wr_ready = 1'b0;
    wait_frame_start(0);
    repeat (HTOTAL) @(posedge clk_pix);
    expect_state(COUNTING, "with the last words held one line after the freeze");
    reg_read(CAP_VALID, value);
    if (value[number % 8]) fail($sformatf("CAP_VALID bit %0d set with the last words held", number % 8));
    if (frozen_pulses != pulses) fail("irq_frozen with the last words held");
    release dut.wr_valid;
    release dut.wr_ready;
    shown = pix_cycle;
    while (dut.state != 2'(FROZEN) && pix_cycle < shown + HTOTAL) @(posedge clk_pix);
    $display("tail: frozen shown %0d clk_pix after the held writes were let go", pix_cycle - shown);
`else
    fail("the tail case runs in Verilator only");
`endif
    expect_state(FROZEN, "after the held writes were let go");
    if (frozen_pulses != pulses + 1) fail($sformatf("%0d irq_frozen pulses at the freeze", frozen_pulses - pulses));
    check_frames(0, frame, frame, number, "trigger frame with the writes held");

    // Flushes from the end of the trigger frame until the freeze shows
    mid_frame(0);
    reg_write(CAP_CTRL, control(0, 1, 0, 1));
    wait_frame_start(0);
    mid_frame(0);
    frame = source_frame[0];
    reg_read(CAP_FRAME, value);
    number = int'(value);
    pulses = frozen_pulses;
    trigger_register(0, 0);
    wait_line(0, HEIGHT - 4);
    flushes = 0;
    rises = starved_rises;
    frozen_cycle = -1;
    while (dut.state != 2'(FROZEN) && !(source_frame[0] == frame + 1 && source_line[0] > 0)) begin
      stream_flush(slot_base((number + 4) % 8), 0);
      flushes++;
      repeat (300) @(posedge clk_sdr);
    end
    shown = frozen_cycle - (pix_cycle - position[0] % HTOTAL - source_line[0] * HTOTAL);
    $display("tail: %0d flushes, %0d stalls of 1,024 clk_sdr, frozen shown %0d clk_pix after the freeze frame start",
             flushes, starved_rises - rises, shown);
    expect_state(FROZEN, "within a line of the freeze under flushes");
    if (starved_rises == rises) fail("the flushes never held the writes for 1,024 clk_sdr");
    if (frozen_pulses != pulses + 1) fail($sformatf("%0d irq_frozen pulses at the freeze", frozen_pulses - pulses));
    check_frames(0, frame, frame, number, "trigger frame under flushes");
    if (status_checks < 4) fail($sformatf("%0d status rises checked against the SDRAM", status_checks));
  endtask

  // rst_sdr in a write burst with the ring counting, then a whole new ring
  task automatic case_reset();
    int anchor, trigger_frame, resumed, earlier, writes, first;
    logic [31:0] value;
    background_reads = 1;
    mid_frame(1);
    reg_write(CAP_CTRL, control(1, 1, 3));
    anchor = source_frame[1] + 1;
    wait_frames(1, 3);
    mid_frame(1);
    trigger_register(1, 3);
    wait_frame_start(1);
    mid_frame(1);
    trigger_register(1, 3);
    expect_register(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT before the reset");

    // Into a burst of pixel words
    earlier = pixel_words_written;
    while (pixel_words_written < earlier + 20) @(posedge clk_sdr);
    host_sdr = 1'b1;
    while (!rst_sdr) @(posedge clk_sdr);
    @(posedge clk_sdr);
    writes = words_written;
    repeat (50) @(posedge clk_pix);
    if (words_written != writes) fail("words written during rst_sdr");
    if (fifo_peak !== 10'd0) fail($sformatf("fifo_peak %0d during rst_sdr", fifo_peak));
    expect_register(CAP_STATUS, 32'h40, 32'h00, "CAP_STATUS.ready during rst_sdr");
    only_headers = 1;
    host_sdr = 1'b0;
    do reg_read(CAP_STATUS, value);
    while (!value[6]);
    for (int slot = 0; slot < 8; slot++)
      if (model.peek(slot_base(slot) + 24'(HEADER)) & 32'h80000000)
        fail($sformatf("slot %0d header still valid after the reset", slot));
    expect_register(CAP_VALID, 32'hff, 32'h00, "CAP_VALID after the reset");
    expect_register(CAP_STATUS, 32'h13, 32'h01, "CAP_STATUS after the reset");
    expect_register(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after the reset");
    resumed = source_frame[1];
    wait_frame_start(1);
    only_headers = 0;

    // Icarus runs stop after two frames
    if (quick) begin
      wait_frames(1, 2);
      mid_frame(1);
      first = number_of(1, resumed + 1);
      if (first < 0) fail("first frame after the reset not found");
      else check_frames(1, resumed + 1, resumed + 2, first, "after the reset");
      return;
    end
    wait_frames(1, 9);
    mid_frame(1);
    trigger_frame = source_frame[1];
    trigger_register(1, 3);
    expect_frozen_by(1, trigger_frame + 4);
    reg_read(TRIG_INFO, value);
    check_frames(1, trigger_frame - 4, trigger_frame + 3, int'(value[31:3]) - 4, "after the reset");
    if (number_of(1, trigger_frame) != int'(value[31:3])) fail("TRIG_INFO does not name the trigger frame");
    $display("reset: frame numbers after the reset start at %0d (%0d frames after the first)",
             int'(value[31:3]) - (trigger_frame - resumed - 1), resumed + 1 - anchor);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    plant = $test$plusargs("plant");
    quick = $test$plusargs("quick");

    #200;
    rst_sys = 1'b0;
    wait_ready();
    if (test == "ring") case_ring();
    else if (test == "latched") case_latched();
    else if (test == "channel") case_channel();
    else if (test == "loss") case_loss();
    else if (test == "filter") case_filter();
    else if (test == "reset") case_reset();
    else if (test == "blank") case_blank();
    else if (test == "collide") case_collide();
    else if (test == "polls") case_polls();
    else if (test == "overlap") case_overlap();
    else if (test == "overflow") case_overflow();
    else if (test == "tail") case_tail();
    else fail($sformatf("unknown test %s", test));

    expect_register(CAP_STATUS, 32'h100, 32'h000, "CAP_STATUS.overflow");
    if (error_pulses != 0) fail($sformatf("%0d irq_error pulses", error_pulses));
    repeat (100) @(posedge clk_pix);
    model.report();
    $display("write FIFO peak %0d of 512, %0d words written, %0d stream words checked",
             fifo_peak_max, words_written, stream_checked);
    if (errors == 0 && model.errors == 0) $display("PASS test %s", test);
    else $display("FAIL test %s: %0d testbench errors, %0d model errors", test, errors, model.errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $finish;
  end
endmodule
