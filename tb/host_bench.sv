`timescale 1ns/1ps

// Host side of the top-level testbench: QSPI host, trigger pin and SDRAM
module host_bench #(
  parameter int WIDTH               = 256,
  parameter int HEIGHT              = 96,
  parameter int HTOTAL              = 400,
  parameter int VTOTAL              = 120,
  parameter int MAX_FRAMES          = 8,
  parameter int MONITOR_WINDOW_LOG2 = 10
) (
  output wire         qspi_sck,
  output wire         qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        trigger_in,
  input  logic        host_irq_n,

  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);
  localparam real PIX_NS      = 1000.0 / 105.6;
  localparam real LINE_NS     = HTOTAL * PIX_NS;
  localparam real FRAME_NS    = VTOTAL * LINE_NS;
  localparam int  FRAME_PIXELS = WIDTH * HEIGHT;
  localparam int  LINE_WORDS  = WIDTH / 2;
  localparam int  PRINT_LIMIT = 8;
  localparam int  LOST = 0, LIVE = 1, STOP = 2, UNLOCK = 3, BROKEN = 4;

  // The merge starts line 0 of a sensor frame about four lines plus
  // READ_DELAY after the frame's first slot reaches the pins. A frame start is
  // matched to a sensor frame within a line of this.
  localparam real LEAD_NS     = real'(4 * HTOTAL + HTOTAL / 2 + WIDTH / 2 + 132) * PIX_NS;

  // Register map
  localparam logic [23:0] ID          = 24'h000;
  localparam logic [23:0] CH_STATUS   = 24'h004;
  localparam logic [23:0] RESET_CTRL  = 24'h060;
  localparam logic [23:0] SENSOR_CTRL = 24'h064;
  localparam logic [23:0] IRQ_STATUS  = 24'h068;
  localparam logic [23:0] IRQ_ENABLE  = 24'h06C;
  localparam logic [23:0] CLK_COUNT   = 24'h080;
  localparam logic [23:0] RX_ERRORS   = 24'h090;
  localparam logic [23:0] POOL_MISS   = 24'h0A0;
  localparam logic [23:0] LATE_SWAPS  = 24'h0B0;
  localparam logic [23:0] CLAMP_COUNT = 24'h0C0;
  localparam logic [23:0] G_ADDR      = 24'h100;
  localparam logic [23:0] G_DATA      = 24'h104;
  localparam logic [23:0] G_CTRL      = 24'h108;
  localparam logic [23:0] CAP_CTRL    = 24'h200;
  localparam logic [23:0] CAP_STATUS  = 24'h204;
  localparam logic [23:0] CAP_VALID   = 24'h208;
  localparam logic [23:0] TRIG_COUNT  = 24'h20C;
  localparam logic [23:0] TRIG_INFO   = 24'h210;
  localparam logic [23:0] TRIG_FILTER = 24'h214;
  localparam logic [23:0] CAP_FRAME   = 24'h218;

  localparam logic [31:0] ID_VALUE = 32'h4646_0001;
  localparam logic [1:0]  OFF = 2'd0, ARMED = 2'd1, COUNTING = 2'd2, FROZEN = 2'd3;

  // Host and memory
  qspi_host #(.PERIOD_NS(1000.0 / 48.0), .PULLED_UP(1'b1)) host (
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io)
  );

  // Board and pad delays of the SDRAM interface
  // RTL simulation has no pad delays, but the read capture edge of the
  // controller follows the I/O budget of the SDRAM controller page: every FPGA
  // pin, sdram_clk included, reaches the SDRAM tCO after its clk_sdr edge, and
  // read data come back tAC plus one flight time after the SDRAM clock edge,
  // 10.85 ns later than in a simulation without delays with the typical
  // figures. Clock, commands and write data share tCO, so the model takes them
  // as they are, and its read data reach the pins one sdram_clk period late,
  // which puts the capture edge 4.3 ns after the word arrives and 4.0 ns
  // before it goes.
  logic [31:0] back_value = '0;
  logic [3:0]  back_drive = '0;

  wire [31:0] model_dq;

`ifdef HOST_PINS_ONLY
  // A netlist has no named bus enable. The model takes every byte that
  // neither it nor the returned read data drive from the pins, where the
  // DUT's pads put their write data.
  for (genvar i = 0; i < 4; i++) begin : g_take
    assign model_dq[8*i +: 8] = back_drive[i] || sdram.drive_byte[i] ? 8'bz : sdram_dq[8*i +: 8];
  end
`else
  assign model_dq = tb_top.dut.dq_oe ? tb_top.dut.dq_out : 'z;
`endif

  sdram_model #(.POOL_PAGES(HEIGHT > 200 ? 32768 : 2048)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
    .dqm(sdram_dqm), .dq(model_dq)
  );

  // With the contention fault the returned data never leave the bus
  bit held_bus = 1'b0;

  always @(posedge sdram_clk) begin
    back_value <= sdram.drive_value;
    back_drive <= held_bus ? 4'hf : sdram.drive_byte;
  end

  for (genvar i = 0; i < 4; i++) begin : g_back
    assign sdram_dq[8*i +: 8] = back_drive[i] ? back_value[8*i +: 8] : 8'bz;
  end

`ifdef HOST_PINS_ONLY
  // Contention at the pins, where the returned read data meet the pads. The
  // model's own check never fires here, because it is given no pad data while
  // it drives.
  int pin_contentions = 0;

  always @(negedge sdram_clk)
    for (int i = 0; i < 4; i++)
      if (back_drive[i] && sdram_dq[8*i +: 8] !== back_value[8*i +: 8]) begin
        pin_contentions++;
        if (pin_contentions <= 4)
          fail($sformatf("sdram_dq byte %0d is %02x while the SDRAM returns %02x", i, sdram_dq[8*i +: 8],
                         back_value[8*i +: 8]));
      end
`endif

  initial trigger_in = 1'b0;

  int    errors = 0;
  bit    done = 1'b0;
  bit    scenario_start = 1'b0;
  bit    scenario_end = 1'b0;
  string case_name;
  string scenario;
  string fault;
  bit    fsync_by_host = 1'b0;
  bit    active;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] tb error host: %s", $time, message);
    if (fault != "") begin
      $display("host_bench: stopped at the first error of fault run %s", fault);
      $finish;
    end
  endtask

  task automatic delay_until(input real t);
    if (t - $realtime >= 0.0005)
      #(t - $realtime);
  endtask

  // Vectors
  int          frames [4];
  int          frame_tlong [4][MAX_FRAMES];
  int          frame_tshort[4][MAX_FRAMES];
  int          frame_state [4][MAX_FRAMES];
  logic [17:0] lograd [MAX_FRAMES*FRAME_PIXELS];
  int          lograd_channel = -1;
  string       vector_dir;

  // After a restart the channel bench runs the vectors' frames twice, and
  // its own frame list is the one to follow
  task automatic load_frames(input int c);
    string name;
    int fd, count, k, tlong, tshort, state;
    if (tb_top.restart) begin
      frames[c] = bench_frames(c);
      for (int f = 0; f < frames[c]; f++) begin
        frame_tlong[c][f]  = bench_frame(c, f, 0);
        frame_tshort[c][f] = bench_frame(c, f, 1);
        frame_state[c][f]  = bench_frame(c, f, 2);
      end
      return;
    end
    name = $sformatf("%s/ch%0d_frames.txt", vector_dir, c);
    fd = $fopen(name, "r");
    frames[c] = 0;
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    forever begin
      count = $fscanf(fd, "%h %h %h %h\n", k, tlong, tshort, state);
      if (count != 4 || frames[c] == MAX_FRAMES) break;
      frame_tlong[c][frames[c]]  = tlong;
      frame_tshort[c][frames[c]] = tshort;
      frame_state[c][frames[c]]  = state;
      frames[c]++;
    end
    $fclose(fd);
  endtask

  task automatic load_lograd(input int c);
    string name;
    int fd, file_frames;
    if (lograd_channel == c) return;
    name = $sformatf("%s/ch%0d_lograd.hex", vector_dir, c);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    $fclose(fd);
    foreach (lograd[i]) lograd[i] = 18'h3ffff;
    file_frames = tb_top.restart ? bench_frame(c, 0, 4) : frames[c];
    $readmemh(name, lograd, 0, file_frames * FRAME_PIXELS - 1);
    if (lograd[file_frames * FRAME_PIXELS - 1] === 18'h3ffff)
      fail({name, " is short"});
    for (int f = frames[c] - 1; f >= 0 && tb_top.restart; f--)
      if (bench_frame(c, f, 3) != f)
        for (int i = 0; i < FRAME_PIXELS; i++)
          lograd[f * FRAME_PIXELS + i] = lograd[bench_frame(c, f, 3) * FRAME_PIXELS + i];
    lograd_channel = c;
  endtask

  // Frame list of a channel bench: T long, T short, state, source frame in
  // the vectors, and the vectors' frame count
  function automatic int bench_frames(input int c);
    case (c)
      0: return tb_top.channel0.frames;
      1: return tb_top.channel1.frames;
      2: return tb_top.channel2.frames;
      default: return tb_top.channel3.frames;
    endcase
  endfunction

  function automatic int bench_frame(input int c, input int f, input int field);
    case (c)
      0: case (field)
           0: return tb_top.channel0.frame_tlong[f];
           1: return tb_top.channel0.frame_tshort[f];
           2: return tb_top.channel0.frame_state[f];
           3: return tb_top.channel0.source_frame[f];
           default: return tb_top.channel0.vector_frames;
         endcase
      1: case (field)
           0: return tb_top.channel1.frame_tlong[f];
           1: return tb_top.channel1.frame_tshort[f];
           2: return tb_top.channel1.frame_state[f];
           3: return tb_top.channel1.source_frame[f];
           default: return tb_top.channel1.vector_frames;
         endcase
      2: case (field)
           0: return tb_top.channel2.frame_tlong[f];
           1: return tb_top.channel2.frame_tshort[f];
           2: return tb_top.channel2.frame_state[f];
           3: return tb_top.channel2.source_frame[f];
           default: return tb_top.channel2.vector_frames;
         endcase
      default: case (field)
           0: return tb_top.channel3.frame_tlong[f];
           1: return tb_top.channel3.frame_tshort[f];
           2: return tb_top.channel3.frame_state[f];
           3: return tb_top.channel3.source_frame[f];
           default: return tb_top.channel3.vector_frames;
         endcase
    endcase
  endfunction

  function automatic logic [15:0] capture_word(input logic [17:0] x);
    logic [18:0] rounded;
    rounded = (19'(x) + 19'd2) >> 2;
    return rounded > 19'd65535 ? 16'hffff : rounded[15:0];
  endfunction

  function automatic logic [31:0] expected_word(input int f, input int y, input int w);
    int base;
    base = (f * HEIGHT + y) * WIDTH + 2 * w;
    return {capture_word(lograd[base + 1]), capture_word(lograd[base])};
  endfunction

  // Sensor timeline of the channel benches
  function automatic real sensor_frame_ns(input int c, input int f);
    case (c)
      0: return tb_top.channel0.frame_start_ns[f];
      1: return tb_top.channel1.frame_start_ns[f];
      2: return tb_top.channel2.frame_start_ns[f];
      default: return tb_top.channel3.frame_start_ns[f];
    endcase
  endfunction

  function automatic real outage_ns(input int c, input bit resume);
    case (c)
      0: return resume ? tb_top.channel0.resume_ns[0] : tb_top.channel0.stop_ns[0];
      1: return resume ? tb_top.channel1.resume_ns[0] : tb_top.channel1.stop_ns[0];
      2: return resume ? tb_top.channel2.resume_ns[0] : tb_top.channel2.stop_ns[0];
      default: return resume ? tb_top.channel3.resume_ns[0] : tb_top.channel3.stop_ns[0];
    endcase
  endfunction

  // Probes of a few nets of the DUT's top level. A gate-level DUT has none of
  // them, so a build with HOST_PINS_ONLY leaves them at 0 and refuses the host
  // cases.
  logic             probe_clk_pix, probe_clk_sdr, probe_rst_sdr;
  logic [3:0]       probe_frame_start;
  logic             probe_st_flush, probe_st_we;
  logic [23:0]      probe_st_flush_addr;
  logic [31:0]      probe_st_wdata;
  logic [3:0][15:0] probe_rx_errors, probe_pool_miss, probe_late_swaps, probe_clk_count;
  logic [3:0][21:0] probe_clamp_count;
  logic [9:0]       probe_fifo_peak;
  logic             probe_rst_sys, probe_rst_pix;
  logic [2:0]       probe_locks;

`ifndef HOST_PINS_ONLY
  assign probe_clk_pix       = tb_top.dut.clk_pix;
  assign probe_clk_sdr       = tb_top.dut.clk_sdr;
  assign probe_rst_sdr       = tb_top.dut.rst_sdr;
  assign probe_frame_start   = tb_top.dut.ch_lt_start & tb_top.dut.ch_lt_frame;
  assign probe_st_flush      = tb_top.dut.st_flush;
  assign probe_st_flush_addr = tb_top.dut.st_flush_addr;
  assign probe_st_we         = tb_top.dut.st_we;
  assign probe_st_wdata      = tb_top.dut.st_wdata;
  assign probe_rx_errors     = tb_top.dut.rx_errors_pix;
  assign probe_pool_miss     = tb_top.dut.pool_miss;
  assign probe_late_swaps    = tb_top.dut.late_swaps;
  assign probe_clk_count     = tb_top.dut.clk_count;
  assign probe_clamp_count   = tb_top.dut.clamp_count;
  assign probe_fifo_peak     = tb_top.dut.capture_fifo_peak;
  assign probe_rst_sys       = tb_top.dut.rst_sys_async;
  assign probe_rst_pix       = tb_top.dut.rst_pix;
  assign probe_locks         = {tb_top.dut.u_clock_gen.lock_c, tb_top.dut.u_clock_gen.lock_b,
                                tb_top.dut.u_clock_gen.lock_a};
  localparam bit PROBES = 1'b1;
`else
  assign {probe_clk_pix, probe_clk_sdr, probe_rst_sdr, probe_frame_start} = '0;
  assign {probe_st_flush, probe_st_flush_addr, probe_st_we, probe_st_wdata} = '0;
  assign {probe_rx_errors, probe_pool_miss, probe_late_swaps, probe_clk_count, probe_clamp_count} = '0;
  assign probe_fifo_peak = '0;
  assign {probe_rst_sys, probe_rst_pix, probe_locks} = '0;
  localparam bit PROBES = 1'b0;
`endif

  // Frame starts of each channel's scheduler, as the capture sees them
  localparam int STARTS = 64;
  real sched_ns [4][STARTS];
  int  sched_count [4] = '{0, 0, 0, 0};

  always @(posedge probe_clk_pix)
    for (int c = 0; c < 4; c++)
      if (probe_frame_start[c] === 1'b1 &&
          sched_count[c] < STARTS) begin
        sched_ns[c][sched_count[c]] = $realtime;
        sched_count[c]++;
      end

  // Frame starts from the output lanes
  // The first pixel of line 0 leaves the lanes OUTPUT_LAG_NS after the
  // scheduler's frame start, so the channel benches' checkers give every
  // start that much later. Starts up to lanes_known_ns are complete. A build
  // with probes compares these starts with its own at the end of a capture
  // case, and a HOST_PINS_ONLY build has no others.
  localparam real OUTPUT_LAG_NS = 488.5 * PIX_NS;

  real lane_ns [4][STARTS];
  int  lane_count [4] = '{0, 0, 0, 0};
  real lanes_known_ns [4] = '{-1.0, -1.0, -1.0, -1.0};

  task automatic lane_line(input int c, input int lines, input logic [11:0] line_header, input real pixel_ns);
    if (lines == 0) return;
    lanes_known_ns[c] = pixel_ns - OUTPUT_LAG_NS + (fault == "lag" ? 20.0 * PIX_NS : 0.0);
    if (line_header[10:0] != 11'd0 || lane_count[c] == STARTS) return;
    lane_ns[c][lane_count[c]] = lanes_known_ns[c];
    lane_count[c]++;
`ifdef HOST_PINS_ONLY
    sched_ns[c][sched_count[c]] = lanes_known_ns[c];
    sched_count[c]++;
`endif
  endtask

  always @(tb_top.channel0.lines_parsed)
    lane_line(0, tb_top.channel0.lines_parsed, tb_top.channel0.header[1], tb_top.channel0.pixel_ns);
  always @(tb_top.channel1.lines_parsed)
    lane_line(1, tb_top.channel1.lines_parsed, tb_top.channel1.header[1], tb_top.channel1.pixel_ns);
  always @(tb_top.channel2.lines_parsed)
    lane_line(2, tb_top.channel2.lines_parsed, tb_top.channel2.header[1], tb_top.channel2.pixel_ns);
  always @(tb_top.channel3.lines_parsed)
    lane_line(3, tb_top.channel3.lines_parsed, tb_top.channel3.header[1], tb_top.channel3.pixel_ns);

  task automatic compare_lanes(input int c);
    int matched, expected;
    real offset, worst, sum;
    matched = 0;
    expected = 0;
    worst = 0.0;
    sum = 0.0;
    for (int i = 0; i < lane_count[c]; i++)
      for (int k = 0; k < sched_count[c]; k++) begin
        offset = lane_ns[c][i] - sched_ns[c][k];
        if (offset > -LINE_NS && offset < LINE_NS) begin
          matched++;
          sum += offset;
          if (offset > worst || -offset > worst) worst = offset < 0.0 ? -offset : offset;
        end
      end
    for (int k = 0; k < sched_count[c]; k++)
      if (lane_count[c] > 0 && sched_ns[c][k] >= lane_ns[c][0] - LINE_NS && sched_ns[c][k] <= lanes_known_ns[c])
        expected++;
    $display("host_bench: channel %0d, %0d frame starts from the output lanes, %0d matched, %0d expected, mean offset %0.4f ns, worst %0.4f ns",
             c, lane_count[c], matched, expected, matched > 0 ? sum / matched : 0.0, worst);
    if (matched != lane_count[c] || matched != expected || worst > 0.1 * PIX_NS)
      fail($sformatf("channel %0d: %0d frame starts from the output lanes, %0d of them within a line of one of %0d probed starts, worst offset %0.3f ns",
                     c, lane_count[c], matched, expected, worst));
  endtask

  // Checks that wait for the output lanes
  // A HOST_PINS_ONLY build learns of a frame start only when its line 0
  // leaves the lanes. Where a check needs a start that has not come out yet,
  // the bench goes on and does the check at the end of the case, so the host
  // keeps the timing of a build with probes.
  localparam int DEFER_INDEX = 0, DEFER_FREEZE = 1, DEFER_FRAME = 2;

  int    deferred_kind [$];
  int    deferred_channel [$];
  real   deferred_ns [$];
  int    deferred_index [$];
  int    deferred_value [$];
  int    deferred_post [$];
  string deferred_what [$];

  function automatic void defer(input int kind, input int c, input real t, input int index, input int value,
                                input int post, input string what);
    deferred_kind.push_back(kind);
    deferred_channel.push_back(c);
    deferred_ns.push_back(t);
    deferred_index.push_back(index);
    deferred_value.push_back(value);
    deferred_post.push_back(post);
    deferred_what.push_back(what);
  endfunction

  // Scheduler frame in progress at time t
  function automatic int sched_index(input int c, input real t);
    int index;
    index = -1;
    for (int i = 0; i < sched_count[c]; i++)
      if (sched_ns[c][i] <= t) index = i;
`ifdef HOST_PINS_ONLY
    if (t > lanes_known_ns[c]) defer(DEFER_INDEX, c, t, index, 0, 0, "");
`endif
    return index;
  endfunction

  // Sensor frame merged in scheduler frame i, -1 for a free-running or extra frame
  function automatic int vector_frame(input int c, input int i);
    real start;
    if (i < 0 || i >= sched_count[c]) return -1;
    for (int f = 0; f < frames[c]; f++) begin
      start = sensor_frame_ns(c, f);
      if (start >= 0.0 && sched_ns[c][i] - start > LEAD_NS - LINE_NS &&
          sched_ns[c][i] - start < LEAD_NS + LINE_NS)
        return f;
    end
    return -1;
  endfunction

  // Time in the middle of the active lines of sensor frame f's merge
  function automatic real middle_ns(input int c, input int f);
    return sensor_frame_ns(c, f) + LEAD_NS + 0.5 * HEIGHT * LINE_NS;
  endfunction

  // Register access. Every command goes through the one process below, so
  // the QSPI host's tasks are elaborated once and not at each call.
  localparam int OP_WRITE = 0, OP_READ = 1, OP_STREAM = 2;

  int          request_op;
  logic [23:0] request_address;
  logic [31:0] request_data;
  int          request_count;
  logic [31:0] request_words [];
  int          requested = 0;
  int          served = 0;

  initial forever begin
    wait (requested != served);
    case (request_op)
      OP_WRITE: host.reg_write(request_address, request_data);
      OP_READ:  host.reg_read(request_address, request_data);
      default:  host.stream_read(request_address, request_count, request_words);
    endcase
    served = requested;
  end

  task automatic command(input int op, input logic [23:0] address, input logic [31:0] data, input int count);
    request_op = op;
    request_address = address;
    request_data = data;
    request_count = count;
    requested++;
    wait (served == requested);
  endtask

  task automatic write_reg(input logic [23:0] address, input logic [31:0] data);
    command(OP_WRITE, address, data, 0);
  endtask

  task automatic read_reg(input logic [23:0] address, output logic [31:0] data);
    command(OP_READ, address, 32'd0, 0);
    data = request_data;
  endtask

  task automatic stream_read(input logic [23:0] address, input int count, output logic [31:0] words []);
    command(OP_STREAM, address, 32'd0, count);
    words = request_words;
  endtask

  task automatic expect_reg(input logic [23:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03x reads %08x, expected %08x under mask %08x",
                     what, address, data, value, mask));
  endtask

  task automatic wait_for_id();
    logic [31:0] data;
    for (int tries = 0; tries < 200; tries++) begin
      read_reg(ID, data);
      if (data === ID_VALUE) return;
      #1000;
    end
    fail($sformatf("ID reads %08x, never %08x", data, ID_VALUE));
  endtask

  // Interrupt edges
  real irq_fall_ns = -1.0;

  always @(negedge host_irq_n)
    irq_fall_ns = $realtime;

  task automatic wait_irq(input real after_ns, input real deadline_ns, input string what, output real at_ns);
    while (!(host_irq_n === 1'b0 && irq_fall_ns >= after_ns) && $realtime < deadline_ns)
      #100;
    at_ns = irq_fall_ns;
    if (!(host_irq_n === 1'b0 && irq_fall_ns >= after_ns)) begin
      fail($sformatf("%s: host_irq_n not asserted by %0.1f us", what, deadline_ns / 1000.0));
      at_ns = -1.0;
    end
  endtask

  // Trigger pin, three filter lengths high
  task automatic pulse_trigger();
    trigger_in = 1'b1;
    #(3000.0);
    trigger_in = 1'b0;
    #(1000.0);
  endtask

  // Slot headers and frames over the stream read
  function automatic logic [23:0] header_address(input int slot);
    return 24'(slot) << 21 | 24'h180000;
  endfunction

  function automatic logic [23:0] line_address(input int slot, input int y);
    return 24'(slot) << 21 | 24'(y) << 10;
  endfunction

  task automatic read_header(input int slot, output logic [3:0][31:0] header);
    logic [31:0] words [];
    stream_read(header_address(slot), 4, words);
    for (int i = 0; i < 4; i++) header[i] = words[i];
  endtask

  // Header of frame number n, merged from sensor frame f (-1 for none), or a
  // cleared slot when n is negative
  task automatic check_header(input int slot, input int c, input int n, input int f, input string what);
    logic [3:0][31:0] header;
    logic [3:0][31:0] expected;
    bit          exact;
    read_header(slot, header);
    exact = 1'b1;
    if (n < 0)
      expected = '0;
    else if (f >= 0 && (frame_state[c][f] == LIVE || (fault == "loss" && frame_state[c][f] == STOP))) begin
      expected[0] = 32'h8000_0000 | 32'(c);
      expected[1] = 32'(n);
      expected[2] = {16'(frame_tlong[c][f]), 16'(frame_tshort[c][f])};
      expected[3] = 32'(HEIGHT);
      if (fault == "header") expected[2] = expected[2] + 1;
    end else
      exact = 1'b0;

    if (exact) begin
      if (header[0] !== expected[0] || header[1] !== expected[1] || header[2] !== expected[2] ||
          header[3] !== expected[3])
        fail($sformatf("%s: slot %0d header %08x %08x %08x %08x, expected %08x %08x %08x %08x",
                       what, slot, header[0], header[1], header[2], header[3],
                       expected[0], expected[1], expected[2], expected[3]));
    end else begin
      // Not valid: a frame with loss or missing lines
      if (header[0][31] !== 1'b0 || header[0][29:2] !== '0 || header[0][1:0] !== 2'(c) ||
          header[1] !== 32'(n) || (f >= 0 && header[0][30] !== 1'b1) ||
          (header[0][30] !== 1'b1 && header[3] >= 32'(HEIGHT)))
        fail($sformatf("%s: slot %0d header %08x %08x %08x %08x for frame %0d (sensor frame %0d) is not a lost frame of channel %0d",
                       what, slot, header[0], header[1], header[2], header[3], n, f, c));
    end
    $display("[%0t] host: %s slot %0d: %08x %08x %08x %08x (frame %0d, sensor frame %0d)", $time, what,
             slot, header[0], header[1], header[2], header[3], n, f);
  endtask

  // One whole frame out of a slot, each word against the model's U5.11 pixels
  task automatic check_frame(input int slot, input int c, input int f, input string what);
    logic [31:0] words [];
    logic [31:0] expected;
    int mismatches;
    real started;
    started = $realtime;
    load_lograd(c);
    mismatches = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      stream_read(line_address(slot, y), LINE_WORDS, words);
      for (int w = 0; w < LINE_WORDS; w++) begin
        expected = expected_word(f, y, w);
        if (fault == "pixel" && y == HEIGHT / 2 && w == 3) expected = expected ^ 32'h1;
        if (words[w] !== expected) begin
          mismatches++;
          if (mismatches <= PRINT_LIMIT)
            $display("[%0t] host: %s slot %0d line %0d word %0d is %08x, model %08x", $time, what,
                     slot, y, w, words[w], expected);
        end
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d words of slot %0d differ from sensor frame %0d of channel %0d",
                     what, mismatches, slot, f, c));
    else
      $display("[%0t] host: %s slot %0d holds sensor frame %0d of channel %0d bit-exact (%0d words, %0.1f us)",
               $time, what, slot, f, c, HEIGHT * LINE_WORDS, ($realtime - started) / 1000.0);
  endtask

  // Expected CAP_VALID of a frozen ring whose newest frame is number last
  function automatic logic [7:0] ring_valid(input int c, input int last, input int last_index,
                                            input int first_number);
    logic [7:0] valid;
    int f;
    valid = '0;
    for (int n = last - 7; n <= last; n++)
      if (n >= first_number) begin
        f = vector_frame(c, last_index - (last - n));
        if (f >= 0 && frame_state[c][f] == LIVE) valid[n % 8] = 1'b1;
      end
    return valid;
  endfunction

  task automatic check_ring(input int c, input int trigger_number, input int trigger_index,
                            input int post, input int first_number, input string what);
    int last;
    last = trigger_number + post;
    expect_reg(CAP_VALID, 32'hff, 32'(ring_valid(c, last, trigger_index + post, first_number)), {what, " CAP_VALID"});
    for (int n = last - 7; n <= last; n++)
      check_header(((n % 8) + 8) % 8, c, n < first_number ? -1 : n,
                   vector_frame(c, trigger_index + n - trigger_number), what);
  endtask

  // SDRAM command pins
  localparam logic [3:0] CMD_NOP = 4'b0111, CMD_ACTIVE = 4'b0011, CMD_READ = 4'b0101,
                         CMD_WRITE = 4'b0100, CMD_PRECHARGE = 4'b0010, CMD_REFRESH = 4'b0001;

  int   sd_cycle = 0;
  bit   row_check = 1'b0;
  int   row_errors = 0;
  int   written_words = 0;
  int   last_written_cycle = -100;
  int   reset_rise_cycle = -1;
  bit   reset_in_burst = 1'b0;
  int   reset_cycles = 0;
  int   busy_in_reset = 0;
  bit   watch_reset = 1'b0;

  // The command chosen in the first cycle of a reset still goes out, on the
  // third edge, and from the fourth only PRECHARGE ALL and AUTO REFRESH may
  // follow (SDRAM controller specification, Reset after start-up)
  function automatic bit quiet_pins(input int edge_in_reset);
    logic [2:0] command;
    command = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    return (sdram_cs_n === 1'b1 ||
            (sdram_cs_n === 1'b0 && (command === 3'b111 || edge_in_reset <= 3 || command === 3'b001 ||
                                     command === 3'b010 && sdram_a[10] === 1'b1))) &&
           sdram_dqm === 4'hf && sdram_cke === 1'b1;
  endfunction

  // The controller's reset is watched to judge where it landed: a word must
  // have been written in the last four cycles of a burst the model still runs
  always @(posedge probe_rst_sdr) begin
    reset_rise_cycle = sd_cycle;
    reset_in_burst = sd_cycle - last_written_cycle <= 4 && sdram.burst_kind == 2;
    reset_cycles = 0;
  end

  always @(posedge sdram_clk) begin
    logic [3:0] command;
    sd_cycle++;
    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};

    // DQM high from the second edge in rst_sdr, the first that samples pins
    // launched in reset
    if ((probe_rst_sdr === 1'b1 || fault == "nop") && watch_reset) begin
      reset_cycles++;
      if (reset_cycles > 1 && !quiet_pins(reset_cycles)) begin
        busy_in_reset++;
        if (busy_in_reset <= 4)
          fail($sformatf("SDRAM pins in rst_sdr: cs_n %b ras_n %b cas_n %b we_n %b dqm %b cke %b",
                         sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_cke));
      end
    end

    if (command === CMD_WRITE && row_check && sdram.bank_row[sdram_ba][9:0] !== 10'h300) begin
      // Only header rows (row bits 9 to 0 at 0x300) may be written between
      // an SDRAM reset and the first frame start after it
      row_errors++;
      if (row_errors <= 4)
        fail($sformatf("WRITE to bank %0d row %04x, not a header row, before capture resumed",
                       sdram_ba, sdram.bank_row[sdram_ba]));
    end
  end

  // Words written, counted after the model has taken the edge
  always @(negedge sdram_clk)
    for (int b = 0; b < 4; b++)
      if (sdram.t_written[b] == sdram.cycle && sdram.cycle != last_written_cycle) begin
        written_words++;
        last_written_cycle = sdram.cycle;
      end

  // Stream trace: each flush and the first refill words after it
  bit trace_stream;
  int trace_words = 0;

  initial trace_stream = $test$plusargs("host_trace_stream");

  always @(posedge probe_clk_sdr)
    if (trace_stream) begin
      if (probe_st_flush === 1'b1) begin
        $display("[%0t] host: st_flush at %06x, SDRAM there %08x %08x", $time, probe_st_flush_addr,
                 sdram.peek(probe_st_flush_addr), sdram.peek(probe_st_flush_addr + 24'd1));
        trace_words = 0;
      end
      if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === CMD_READ && trace_words < 3)
        $display("[%0t] host: READ bank %0d column %03x", $time, sdram_ba, sdram_a[8:0]);
      if (probe_st_we === 1'b1 && trace_words < 3) begin
        $display("[%0t] host: st_we %08x", $time, probe_st_wdata);
        trace_words++;
      end
    end

  // Counters of the register file against the DUT's own values
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] counts [5];
    int nominal;
    nominal = (1 << MONITOR_WINDOW_LOG2) * 5 / 4;
    if (fault == "counters") nominal += nominal / 10;
    for (int c = 0; c < 4; c++) begin
      read_reg(CLK_COUNT + 24'(4 * c), value);
      if (value > 32'(nominal + nominal / 50) || value < 32'(nominal - nominal / 50))
        fail($sformatf("CLK_COUNT[%0d] reads %0d, nominal %0d", c, value, nominal));
      counts[0] = value;
      read_reg(RX_ERRORS + 24'(4 * c), value);
      if (value !== 32'(probe_rx_errors[c]) || value != 0)
        fail($sformatf("RX_ERRORS[%0d] reads %0d, the receiver has %0d", c, value, probe_rx_errors[c]));
      counts[1] = value;
      read_reg(POOL_MISS + 24'(4 * c), value);
      if (PROBES && value !== 32'(probe_pool_miss[c]))
        fail($sformatf("POOL_MISS[%0d] reads %0d, the merge has %0d", c, value, probe_pool_miss[c]));
      counts[2] = value;
      read_reg(LATE_SWAPS + 24'(4 * c), value);
      if (PROBES && value !== 32'(probe_late_swaps[c]))
        fail($sformatf("LATE_SWAPS[%0d] reads %0d, the tone map has %0d", c, value, probe_late_swaps[c]));
      else if (value != 0)
        fail($sformatf("LATE_SWAPS[%0d] reads %0d, 0 expected with every build on time", c, value));
      counts[3] = value;
      read_reg(CLAMP_COUNT + 24'(4 * c), value);
      if (PROBES && value !== 32'(probe_clamp_count[c]))
        fail($sformatf("CLAMP_COUNT[%0d] reads %0d, the tone map has %0d", c, value, probe_clamp_count[c]));
      counts[4] = value;
`ifdef HOST_PINS_ONLY
      // The registers alone, which a netlist run compares with an RTL run
      $display("[%0t] host: channel %0d CLK_COUNT %0d RX_ERRORS %0d POOL_MISS %0d LATE_SWAPS %0d CLAMP_COUNT %0d",
               $time, c, counts[0], counts[1], counts[2], counts[3], counts[4]);
`else
      $display("[%0t] host: channel %0d CLK_COUNT %0d RX_ERRORS %0d POOL_MISS %0d LATE_SWAPS %0d CLAMP_COUNT %0d",
               $time, c, probe_clk_count[c], probe_rx_errors[c], probe_pool_miss[c],
               probe_late_swaps[c], probe_clamp_count[c]);
`endif
    end
  endtask

  // Freeze, trigger information and ring of one capture, after the trigger
  // pin or CAP_CTRL.trigger in scheduler frame trigger_index
  task automatic check_freeze(input int c, input int trigger_index, input int post, input real after_ns,
                              input string what, output int trigger_number);
    real at_ns;
    logic [31:0] info;
    int freeze_index;
    bit on_time;

    freeze_index = trigger_index + post + 1;
    wait_irq(after_ns, after_ns + real'(post + 2) * FRAME_NS + 2.0 * LINE_NS, what, at_ns);
    trigger_number = -1;
    if (at_ns < 0.0) return;
`ifdef HOST_PINS_ONLY
    defer(DEFER_FREEZE, c, at_ns, freeze_index, trigger_index, post, what);
`else
    freeze_on_time(c, at_ns, freeze_index, trigger_index, post, what, on_time);
    if (!on_time) return;
`endif

    expect_reg(IRQ_STATUS, 32'h1, 32'h1, {what, " IRQ_STATUS frozen"});
    expect_reg(CAP_STATUS, 32'h3, 32'(FROZEN), {what, " CAP_STATUS state"});
    read_reg(TRIG_INFO, info);
    trigger_number = int'(info[31:3]);
    if (info[2:0] !== 3'(trigger_number))
      fail($sformatf("%s: TRIG_INFO %08x has slot %0d for frame %0d", what, info, info[2:0], trigger_number));
`ifdef HOST_PINS_ONLY
    at_ns = $realtime;
    read_reg(CAP_FRAME, info);
    defer(DEFER_FRAME, c, at_ns, trigger_number + post + 1 - freeze_index, int'(info), 0, {what, " CAP_FRAME"});
`else
    expect_reg(CAP_FRAME, 32'hffff_ffff, 32'(trigger_number + post + 1 + sched_index(c, $realtime) - freeze_index),
               {what, " CAP_FRAME"});
`endif
  endtask

  // Freeze at at_ns against the start of scheduler frame freeze_index
  task automatic freeze_on_time(input int c, input real at_ns, input int freeze_index, input int trigger_index,
                                input int post, input string what, output bit started);
    real due_ns;
    started = freeze_index < sched_count[c];
    if (!started) begin
      fail($sformatf("%s: froze at %0.3f us before frame start %0d", what, at_ns / 1000.0, freeze_index));
      return;
    end
    due_ns = sched_ns[c][freeze_index];
    $display("[%0t] host: %s froze %0.1f clk_pix after scheduler frame start %0d (trigger in %0d, %0d post frames)",
             $time, what, (at_ns - due_ns) / PIX_NS, freeze_index, trigger_index, post);
    if (at_ns < due_ns || at_ns > due_ns + 16.0 * PIX_NS)
      fail($sformatf("%s: host_irq_n fell at %0.3f us, the freeze is due at %0.3f us", what,
                     at_ns / 1000.0, due_ns / 1000.0));
  endtask

  // Deferred checks, once the output lanes have shown every start they need
  task automatic settle_deferred();
    int c, index;
    real needed_ns;
    bit started;
    while (deferred_kind.size() > 0) begin
      c = deferred_channel[0];
      needed_ns = deferred_ns[0] + (deferred_kind[0] == DEFER_FREEZE ? 16.0 * PIX_NS : 0.0);
      delay_until(needed_ns + OUTPUT_LAG_NS + 2.0 * LINE_NS);
      if (lanes_known_ns[c] < needed_ns)
        fail($sformatf("the output lanes of channel %0d showed nothing after %0.3f us, so the frame starts up to %0.3f us are unknown",
                       c, lanes_known_ns[c] / 1000.0, needed_ns / 1000.0));
      else begin
        case (deferred_kind[0])
          DEFER_INDEX: begin
            index = sched_index(c, deferred_ns[0]);
            if (index != deferred_index[0])
              fail($sformatf("scheduler frame %0d was taken for %0.3f us on channel %0d before the output lanes showed frame %0d there",
                             deferred_index[0], deferred_ns[0] / 1000.0, c, index));
          end
          DEFER_FREEZE:
            freeze_on_time(c, deferred_ns[0], deferred_index[0], deferred_value[0], deferred_post[0],
                           deferred_what[0], started);
          default: begin
            index = deferred_index[0] + sched_index(c, deferred_ns[0]);
            if (deferred_value[0] != index)
              fail($sformatf("%s: register 0x%03x reads %08x, expected %08x under mask %08x", deferred_what[0],
                             CAP_FRAME, deferred_value[0], index, 32'hffff_ffff));
          end
        endcase
      end
      void'(deferred_kind.pop_front());
      void'(deferred_channel.pop_front());
      void'(deferred_ns.pop_front());
      void'(deferred_index.pop_front());
      void'(deferred_value.pop_front());
      void'(deferred_post.pop_front());
      void'(deferred_what.pop_front());
    end
  endtask

  // Scheduler index of the frame that a trigger at time t falls in, after
  // the filter and synchronizer
  function automatic int trigger_frame(input int c, input real t);
    return sched_index(c, t + 300.0);
  endfunction

  // Cases
  // -----

  // Enable, trigger by pin, freeze, ring and trigger frame; a trigger while
  // frozen; a channel change that waits for the re-arm
  task automatic case_capture();
    int first_c, second_c, index, number, arm_index;
    real t;
    logic [31:0] value;
    first_c = 2;
    second_c = 0;
    load_frames(first_c);
    load_frames(second_c);

    expect_reg(CAP_CTRL, 32'hffff_ffff, 32'h0003_0000, "CAP_CTRL reset value");
    expect_reg(CAP_STATUS, 32'h3, 32'(OFF), "CAP_STATUS before enable");
    expect_reg(TRIG_FILTER, 32'hffff, 32'd106, "TRIG_FILTER reset value");
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(first_c));
    expect_reg(CAP_CTRL, 32'hffff_ffff, 32'h0000_0010 | 32'(first_c), "CAP_CTRL read back");

    // Trigger in sensor frame 0 of the first channel, no post frames
    t = middle_ns(first_c, 0);
    delay_until(t - 20000.0);
    expect_reg(CAP_STATUS, 32'h43, 32'h40 | 32'(ARMED), "CAP_STATUS armed and ready");
    delay_until(t);
    pulse_trigger();
    index = trigger_frame(first_c, t);
    expect_reg(CAP_STATUS, 32'h3, 32'(COUNTING), "CAP_STATUS after the trigger");
    check_freeze(first_c, index, 0, t, "first capture", number);
    if (number >= 0)
      check_ring(first_c, number, index, 0, 0, "first capture");
    load_lograd(first_c);
    if (number >= 0) check_line(number % 8, first_c, vector_frame(first_c, index), 0, "first capture");
    if (number >= 0) check_line(number % 8, first_c, vector_frame(first_c, index), HEIGHT - 1, "first capture");

    // A trigger while frozen is latched and counted
    pulse_trigger();
    expect_reg(CAP_STATUS, 32'h33, 32'h10 | 32'(FROZEN), "CAP_STATUS latched while frozen");
    expect_reg(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after a trigger while frozen");
    write_reg(IRQ_STATUS, 32'h01);
    #100;
    if (host_irq_n !== 1'b1) fail("host_irq_n stays low after IRQ_STATUS is cleared");

    // A channel change while frozen waits for the re-arm
    write_reg(CAP_CTRL, 32'h0001_0010 | 32'(second_c));
    expect_reg(CAP_CTRL, 32'hffff_ffff, 32'h0001_0010 | 32'(second_c), "CAP_CTRL with the change");
    expect_reg(CAP_STATUS, 32'h33, 32'h30 | 32'(FROZEN), "CAP_STATUS change pending while frozen");
    if (number >= 0) begin
      expect_reg(CAP_VALID, 32'hff, 32'(ring_valid(first_c, number, index, 0)), "CAP_VALID kept while the change waits");
      check_header(number % 8, first_c, number, vector_frame(first_c, index), "change pending");
    end

    // Re-arm with the trigger latched in sensor frame 1 of the second channel,
    // so its frame 2 is the new trigger frame and lands in slot 0
    t = middle_ns(second_c, 1);
    delay_until(t);
    write_reg(CAP_CTRL, 32'h0001_0110 | 32'(second_c));
    arm_index = sched_index(second_c, t) + 1;
    expect_reg(CAP_STATUS, 32'h33, 32'(COUNTING), "CAP_STATUS after the re-arm");
    expect_reg(CAP_VALID, 32'hff, 32'h00, "CAP_VALID after the re-arm with a new channel");
    check_freeze(second_c, arm_index, 1, t, "second capture", number);
    if (number >= 0) begin
      if (number != 0) fail($sformatf("the new channel's trigger frame is number %0d, not 0", number));
      check_ring(second_c, 0, arm_index, 1, 0, "second capture");
      expect_reg(TRIG_COUNT, 32'hffff, 32'd1, "TRIG_COUNT after the re-arm");
      expect_reg(CAP_STATUS, 32'h30, 32'h00, "CAP_STATUS latch and change cleared");
    end

    // The counters are read while the sensors still send, because the
    // read-back can outlast their last frame at full line length
    check_counters();
    if (number >= 0)
      check_frame(0, second_c, vector_frame(second_c, arm_index), "second capture");

    // The lag is measured at the short geometry, the only one that a
    // HOST_PINS_ONLY build runs
    if (PROBES && case_name == "capture") begin
      compare_lanes(first_c);
      compare_lanes(second_c);
    end
  endtask

  task automatic check_line(input int slot, input int c, input int f, input int y, input string what);
    logic [31:0] words [];
    int mismatches;
    if (f < 0) begin
      fail($sformatf("%s: the trigger frame has no sensor frame", what));
      return;
    end
    stream_read(line_address(slot, y), LINE_WORDS, words);
    mismatches = 0;
    for (int w = 0; w < LINE_WORDS; w++)
      if (words[w] !== expected_word(f, y, w)) mismatches++;
    if (mismatches > 0)
      fail($sformatf("%s: line %0d of slot %0d has %0d words that differ from sensor frame %0d",
                     what, y, slot, mismatches, f));
  endtask

  // The captured sensor stops during the countdown
  task automatic case_capture_loss();
    int c, index, number;
    real t;
    c = 1;
    load_frames(c);
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0002_0010 | 32'(c));

    t = middle_ns(c, 1);
    delay_until(t);
    if (outage_ns(c, 1'b0) < $realtime + 0.5 * FRAME_NS)
      fail("the sensor stops before the countdown");
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    check_freeze(c, index, 2, t, "capture with loss", number);
    if (number < 0) return;
    check_ring(c, number, index, 2, 0, "capture with loss");
    if (frame_state[c][vector_frame(c, index + 1)] != STOP)
      fail("the frame after the trigger frame is not the one in which the sensor stops");
    check_frame((number - 1) % 8, c, vector_frame(c, index - 1), "frame before the trigger");
    check_frame(number % 8, c, vector_frame(c, index), "trigger frame");
  endtask

  // RESET_CTRL.sdr while a write burst runs. The command starts a little
  // later after a WRITE on the pins at each attempt, until one lands.
  task automatic sdram_reset_in_burst(input int attempts_allowed, output bit landed);
    landed = 1'b0;
    if (fault == "rows") row_check = 1'b1;
    for (int attempt = 0; attempt < attempts_allowed && !landed; attempt++) begin
      do @(posedge sdram_clk); while ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} !== CMD_WRITE);
      #(real'(attempt) * 37.0);
      watch_reset = 1'b1;
      write_reg(RESET_CTRL, 32'h10);
      #2000;
      if (probe_rst_sdr !== 1'b1)
        fail("rst_sdr not asserted 2 us after RESET_CTRL.sdr was written");
      landed = reset_in_burst;
      if (landed && fault == "reset_idle") landed = 1'b0;
      if (landed)
        $display("[%0t] host: SDRAM reset landed in a write burst at attempt %0d, %0d cycles after its last word",
                 $time, attempt, reset_rise_cycle - last_written_cycle);
      else begin
        write_reg(RESET_CTRL, 32'h00);
        #5000;
        watch_reset = 1'b0;
      end
    end
    if (!landed)
      fail($sformatf("no SDRAM reset in %0d attempts landed inside a write burst", attempts_allowed));
  endtask

  task automatic sdram_reset_checks(input int slot_known, input int c, input int f_known, input string what,
                                    output real release_ns);
    logic [31:0] words [];
    logic [31:0] status;
    int ones, tries;
    bit served;

    // A stream read during the reset underruns
    stream_read(line_address(slot_known, 10), 4, words);
    ones = 0;
    foreach (words[i]) if (words[i] === 32'hffff_ffff) ones++;
    if (ones != 4) fail($sformatf("%s: stream read during rst_sdr returned %08x %08x %08x %08x", what,
                                  words[0], words[1], words[2], words[3]));
    expect_reg(CAP_STATUS, 32'h240, 32'h200, {what, " CAP_STATUS underrun set and not ready"});
    expect_reg(CAP_VALID, 32'hff, 32'h00, {what, " CAP_VALID in rst_sdr"});
    write_reg(CAP_STATUS, 32'h200);

    // Release, then a stream read at once. A read whose flush meets the
    // controller before it is ready underruns and is read again.
    host.tightest();
    row_check = 1'b1;
    write_reg(RESET_CTRL, 32'h00);
    release_ns = $realtime;
    served = 1'b0;
    for (tries = 0; tries < 4 && !served; tries++) begin
      stream_read(line_address(slot_known, 10), LINE_WORDS, words);
      served = 1'b1;
      ones = 0;
      for (int w = 0; w < LINE_WORDS; w++) begin
        if (words[w] === 32'hffff_ffff) ones++;
        if (words[w] !== expected_word(f_known, 10, w)) served = 1'b0;
      end
      if (!served && ones != LINE_WORDS)
        fail($sformatf("%s: stream read after the release returned %0d wrong words that are not an underrun",
                       what, LINE_WORDS - ones));
    end
    host.relaxed();
    watch_reset = 1'b0;
    $display("[%0t] host: %s: stream read after the release served at try %0d", $time, what, tries);
    if (!served) fail($sformatf("%s: no stream read served after the release", what));
    expect_reg(RESET_CTRL, 32'h1f, 32'h00, {what, " RESET_CTRL read after the release"});
  endtask

  // SDRAM reset in a capture burst, a read in reset, then capture again
  task automatic case_capture_reset();
    int c, index, number, known_number;
    real t, release_ns;
    logic [31:0] value;
    bit landed;
    c = 0;
    load_frames(c);
    load_lograd(c);
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(c));

    // Sensor frame 0 must be in the ring before the reset
    t = sensor_frame_ns(c, 1) + LEAD_NS + 0.3 * HEIGHT * LINE_NS;
    delay_until(t);
    read_reg(CAP_FRAME, value);
    known_number = int'(value) - 1;
    expect_reg(CAP_VALID, 32'(1 << (known_number % 8)), 32'(1 << (known_number % 8)), "sensor frame 0 valid");
    check_line(known_number % 8, c, 0, 10, "before the reset");

    sdram_reset_in_burst(6, landed);
    if (!landed) return;
    sdram_reset_checks(known_number % 8, c, 0, "SDRAM reset", release_ns);

    // Capture resumes with an empty ring at the next frame start
    index = sched_index(c, release_ns) + 1;
    wait (sched_count[c] > index);
    row_check = 1'b0;
    expect_reg(CAP_STATUS, 32'h43, 32'h40 | 32'(ARMED), "CAP_STATUS ready again");
    t = sched_ns[c][index] + 0.5 * HEIGHT * LINE_NS;
    delay_until(t);
    pulse_trigger();
    check_freeze(c, index, 0, t, "capture after the reset", number);
    if (number < 0) return;
    check_ring(c, number, index, 0, number, "capture after the reset");
    check_frame(number % 8, c, vector_frame(c, index), "capture after the reset");
  endtask

  // g table loads
  string       g_file;
  int          g_channel = -1;
  int          g_frame = -1;
  logic [17:0] g_table [1024];

  task automatic load_g_table();
    int fd;
    string name;
    name = {vector_dir, "/host.txt"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    if ($fscanf(fd, "gtable %d %d\n", g_channel, g_frame) != 2)
      fail({name, " does not parse"});
    $fclose(fd);
    name = $sformatf("%s/ch%0d_g.hex", vector_dir, g_channel);
    foreach (g_table[i]) g_table[i] = 18'h3ffff;
    $readmemh(name, g_table);
    if (g_table[1023] === 18'h3ffff) fail({name, " is short"});
    if (fault == "table")
      for (int z = 256; z < 768; z++) g_table[z] = g_table[z] + 18'd1024;
  endtask

  task automatic load_and_swap(input int c, input int f);
    logic [31:0] value;
    real t;
    expect_reg(G_CTRL + 24'(16 * c), 32'h7, 32'h0, "G_CTRL before the load");
    write_reg(G_ADDR + 24'(16 * c), 32'd0);
    for (int z = 0; z < 1024; z++)
      write_reg(G_DATA + 24'(16 * c), 32'(g_table[z]));
    expect_reg(G_ADDR + 24'(16 * c), 32'h3ff, 32'd0, "G_ADDR after 1,024 writes");
    $display("[%0t] host: g table of channel %0d loaded", $time, c);

    // Swap request in the frame before sensor frame f
    t = middle_ns(c, f - 1);
    if ($realtime > t) fail($sformatf("the g table load ends after the middle of frame %0d", f - 1));
    delay_until(t);
    if (fault != "no_swap") write_reg(G_CTRL + 24'(16 * c), 32'h1);
    expect_reg(G_CTRL + 24'(16 * c), 32'h7, 32'h1, "G_CTRL swap pending");

    // A write while the swap is pending is refused and leaves G_ADDR
    write_reg(G_ADDR + 24'(16 * c), 32'd512);
    write_reg(G_DATA + 24'(16 * c), 32'h3ffff);
    expect_reg(G_CTRL + 24'(16 * c), 32'h7, 32'h3, "G_CTRL refused while pending");
    expect_reg(IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS g write refused");
    expect_reg(G_ADDR + 24'(16 * c), 32'h3ff, 32'd512, "G_ADDR after the refused write");

    // The swap at the frame start
    delay_until(sensor_frame_ns(c, f) + LEAD_NS + 10.0 * LINE_NS);
    expect_reg(G_CTRL + 24'(16 * c), 32'h7, 32'h6, "G_CTRL after the swap");
    write_reg(G_CTRL + 24'(16 * c), 32'h2);
    expect_reg(G_CTRL + 24'(16 * c), 32'h7, 32'h4, "G_CTRL with refused cleared");
    write_reg(IRQ_STATUS, 32'h20);
    expect_reg(IRQ_STATUS, 32'h20, 32'h00, "IRQ_STATUS bit 5 cleared");
  endtask

  task automatic case_gtable();
    load_g_table();
    if (g_channel < 0) return;
    load_frames(g_channel);
    load_and_swap(g_channel, g_frame);
    check_counters();
  endtask

  task automatic case_gtable_dropout();
    real t;
    load_g_table();
    if (g_channel < 0) return;
    load_frames(g_channel);
    load_and_swap(g_channel, g_frame);

    // After the relock the new table is still the active one
    t = sensor_frame_ns(g_channel, frames[g_channel] - 1) + LEAD_NS + 0.5 * HEIGHT * LINE_NS;
    delay_until(t);
    expect_reg(CH_STATUS, 32'h9 << (8 * g_channel), 32'h9 << (8 * g_channel), "channel live again, loss seen");
    expect_reg(G_CTRL + 24'(16 * g_channel), 32'h7, 32'h4, "G_CTRL after the relock");
  endtask

  // Each reset alone in mid-traffic, and chip select cutting commands
  task automatic case_resets();
    int c, known_number, next_start;
    real t;
    logic [31:0] value, kept;
    logic [31:0] words [];
    bit landed;
    c = 1;
    load_frames(0);
    load_frames(c);
    load_lograd(0);
    write_reg(IRQ_ENABLE, 32'h1e);
    write_reg(CAP_CTRL, 32'h0000_0010);
    if (outage_ns(c, 1'b1) - outage_ns(c, 1'b0) < 8.0 * LINE_NS)
      fail("the planned outage is too short for the channel reset");

    // Channel reset over the planned outage, with the sensor sending on
    delay_until(outage_ns(c, 1'b0));
    write_reg(RESET_CTRL, 32'(1 << c));
    #(4.0 * LINE_NS);
    expect_reg(CH_STATUS, 32'h9 << (8 * c), 32'h8 << (8 * c), "channel reset: live clear, loss seen");
    expect_reg(IRQ_STATUS, 32'(2 << c), 32'(2 << c), "channel reset: IRQ_STATUS loss");
    if (host_irq_n !== 1'b0) fail("host_irq_n high with a loss bit enabled");
    write_reg(G_ADDR + 24'(16 * c), 32'd5);
    write_reg(G_DATA + 24'(16 * c), 32'(0));
    expect_reg(G_ADDR + 24'(16 * c), 32'h3ff, fault == "gdata" ? 32'd5 : 32'd6, "G_DATA accepted during rst_chan");
    write_reg(IRQ_STATUS, 32'h1e);
    delay_until(outage_ns(c, 1'b1));
    host.tightest();
    write_reg(RESET_CTRL, 32'h0);
    write_reg(G_DATA + 24'(16 * c), 32'(0));
    expect_reg(G_ADDR + 24'(16 * c), 32'h3ff, 32'd7, "G_DATA right after the channel reset");
    expect_reg(RESET_CTRL, 32'h1f, 32'h00, "RESET_CTRL right after the channel reset");
    host.relaxed();

    // SDRAM reset in a later frame, with the ring armed on channel 0
    t = sensor_frame_ns(0, 3) + LEAD_NS + 0.3 * HEIGHT * LINE_NS;
    delay_until(t);
    read_reg(CAP_FRAME, value);
    known_number = int'(value) - 1;
    expect_reg(CAP_VALID, 32'(1 << (known_number % 8)), 32'(1 << (known_number % 8)), "sensor frame 2 valid");
    sdram_reset_in_burst(6, landed);
    if (landed) sdram_reset_checks(known_number % 8, 0, 2, "SDRAM reset", t);
    next_start = sched_index(0, $realtime) + 1;
    wait (sched_count[0] > next_start);
    row_check = 1'b0;

    // Chip select raised inside commands: a write cut in its data, a read cut
    // in its dummy clocks and a stream read cut in a word, each followed at
    // once by another command
    read_reg(TRIG_FILTER, kept);
    host.tightest();
    host.start();
    host.send(8'h02, TRIG_FILTER);
    for (int n = 7; n >= 2; n--) begin
      host.falling_edge();
      host.clock_out(4'h5, 1'b0);
    end
    host.finish();
    expect_reg(TRIG_FILTER, 32'hffff, fault == "cut" ? 32'h5555 : kept, "TRIG_FILTER after a cut write");
    write_reg(TRIG_FILTER, 32'd100);
    host.start();
    host.send(8'h03, TRIG_FILTER);
    host.dummy(4);
    host.finish();
    expect_reg(TRIG_FILTER, 32'hffff, 32'd100, "TRIG_FILTER after a cut read");
    host.start();
    host.send(8'h0B, line_address(known_number % 8, 20));
    host.dummy(12);
    host.receive(value);
    host.falling_edge();
    host.finish();
    stream_read(line_address(known_number % 8, 30), LINE_WORDS, words);
    for (int w = 0; w < LINE_WORDS; w++)
      if (words[w] !== expected_word(2, 30, w)) begin
        fail($sformatf("stream read after a cut stream read: word %0d is %08x, model %08x", w, words[w],
                       expected_word(2, 30, w)));
        break;
      end
    write_reg(TRIG_FILTER, 32'd106);
    expect_reg(TRIG_FILTER, 32'hffff, 32'd106, "TRIG_FILTER restored");
    host.relaxed();
    check_counters();
  endtask

  // Full size: eight frames at 30 frames/s, the ring checked through the
  // backdoor and the trigger frame over QSPI
  task automatic case_capture_full();
    int c, index, number, mismatches, start_words;
    real t, start_ns, stop_ns;
    logic [31:0] word;
    c = 0;
    load_frames(c);
    load_lograd(c);
    write_reg(IRQ_ENABLE, 32'h41);
    write_reg(CAP_CTRL, 32'h0007_0010 | 32'(c));
    t = middle_ns(c, 0);
    delay_until(t);
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    start_ns = $realtime;
    start_words = written_words;
    check_freeze(c, index, 7, t, "full capture", number);
    if (number < 0) return;
    stop_ns = $realtime;

    // The sensors send one frame more than the ring holds, so the counters
    // are read while they still run
    check_counters();
    $display("host: write rate %0.2f M words/s (%0.1f MB/s) over %0.1f ms of capture",
             real'(written_words - start_words) / (stop_ns - start_ns) * 1000.0,
             real'(written_words - start_words) * 4.0 / (stop_ns - start_ns) * 1000.0,
             (stop_ns - start_ns) / 1.0e6);
    $display("host: write FIFO peak %0d entries of 512", probe_fifo_peak);
    expect_reg(CAP_STATUS, 32'h300, 32'h000, "no overflow or underrun");
    check_ring(c, number, index, 7, number, "full capture");

    for (int n = number; n < number + 8; n++) begin
      int f;
      f = vector_frame(c, index + n - number);
      mismatches = 0;
      if (f < 0) begin
        fail($sformatf("frame %0d of the ring has no sensor frame", n));
        continue;
      end
      for (int y = 0; y < HEIGHT; y++)
        for (int w = 0; w < LINE_WORDS; w++) begin
          word = sdram.peek(line_address(n % 8, y) + 24'(w));
          if (word !== expected_word(f, y, w)) begin
            mismatches++;
            if (mismatches <= PRINT_LIMIT)
              $display("host: slot %0d line %0d word %0d is %08x, model %08x", n % 8, y, w, word,
                       expected_word(f, y, w));
          end
        end
      if (mismatches > 0)
        fail($sformatf("slot %0d differs from sensor frame %0d in %0d words", n % 8, f, mismatches));
      else
        $display("[%0t] host: slot %0d holds sensor frame %0d bit-exact (backdoor)", $time, n % 8, f);
    end
    check_frame(number % 8, c, vector_frame(c, index), "full capture");
  endtask

  // Frame sync enabled over the port. The pins stay low until the write, and
  // the channel benches check the sensor and output frame starts.
  task automatic case_fsync_host();
    real t;
    expect_reg(SENSOR_CTRL, 32'hff, 32'h00, "SENSOR_CTRL reset value");

    // Clear of line 0 of the frame timer, so the first pulse is whole
    delay_until(tb_top.RELEASE_NS + 20000.0);
    tb_top.fsync_pins = 1'b1;
    write_reg(SENSOR_CTRL, 32'hf0);
    expect_reg(SENSOR_CTRL, 32'hff, 32'hf0, "SENSOR_CTRL with frame sync");
    wait (tb_top.channel0.planned && tb_top.channel1.planned && tb_top.channel2.planned &&
          tb_top.channel3.planned);
    for (int c = 0; c < 4; c++) load_frames(c);

    // Every channel live from its first frame on, with no loss. Frame
    // starts are known once their pulse has come.
    wait (tb_top.channel0.fsync_frames >= frames[0]);
    t = sensor_frame_ns(0, frames[0] - 1) + LEAD_NS + 0.5 * HEIGHT * LINE_NS;
    delay_until(t);
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h0707_0707, "CH_STATUS with frame sync");
    expect_reg(IRQ_STATUS, 32'h1e, 32'h00, "IRQ_STATUS loss bits with frame sync");
    check_counters();
  endtask

  // Reset values of the register file: address, mask, reset value, and a
  // value written before the second reset where the register can take one
  // without changing the video. The pixel-path registers are written under
  // REG_HOLD, so the units never see them.
  localparam int RESET_REGISTERS = 47;
  logic [23:0] reset_address [RESET_REGISTERS];
  logic [31:0] reset_mask    [RESET_REGISTERS];
  logic [31:0] reset_value   [RESET_REGISTERS];
  logic [31:0] other_value   [RESET_REGISTERS];

  task automatic table_row(input int i, input logic [23:0] address, input logic [31:0] mask,
                           input logic [31:0] value, input logic [31:0] other);
    reset_address[i] = address;
    reset_mask[i]    = mask;
    reset_value[i]   = value & mask;
    other_value[i]   = other & mask;
  endtask

  initial begin
    table_row(0,  24'h000, 32'hffff_ffff, 32'h4646_0001, 32'h4646_0001);
    table_row(1,  24'h004, 32'h1f1f_1f1f, 32'h0, 32'h0);
    table_row(2,  24'h010, 32'h1,         32'h1, 32'h0);
    table_row(3,  24'h014, 32'h3ffff,     32'd8192, 32'd1234);
    table_row(4,  24'h018, 32'hffff,      32'd960, 32'd333);
    table_row(5,  24'h01C, 32'h1ff,       32'd16, 32'd44);
    table_row(6,  24'h020, 32'h7ffff,     -32'sd35405, 32'h1111);
    table_row(7,  24'h024, 32'h3fff,      32'd0, 32'd5);
    table_row(8,  24'h028, 32'h3fff,      32'd16380, 32'd4000);
    table_row(9,  24'h02C, 32'h7ffff,     -32'sd24576, 32'h100);
    table_row(10, 24'h030, 32'h7ffff,     32'd24576, 32'h200);
    table_row(11, 24'h034, 32'h7ffff,     32'd8192, 32'h300);
    table_row(12, 24'h038, 32'h7ffff,     -32'sd4096, 32'h400);
    table_row(13, 24'h03C, 32'h7ffff,     -32'sd16384, 32'h500);
    table_row(14, 24'h04C, 32'hffff,      32'd512, 32'd600);
    table_row(15, 24'h050, 32'h1,         32'h0, 32'h1);
    table_row(16, RESET_CTRL, 32'h1f,     32'h0, 32'h0);
    table_row(17, SENSOR_CTRL, 32'hff,    32'h0, 32'h0);
    table_row(18, IRQ_STATUS, 32'h7f,     32'h0, 32'h0);
    table_row(19, IRQ_ENABLE, 32'h7f,     32'h0, 32'h41);
    for (int c = 0; c < 4; c++) begin
      table_row(20 + c, RX_ERRORS + 24'(4 * c), 32'hffff, 32'h0, 32'h0);
      table_row(24 + c, G_ADDR + 24'(16 * c), 32'h3ff, 32'h0, 32'(100 + c));
      table_row(28 + c, G_CTRL + 24'(16 * c), 32'h7, 32'h0, 32'h0);
      table_row(32 + c, 24'h150 + 24'(4 * c), 32'hffff_ffff, 32'h0, 32'h1234_5678 + 32'(c));
    end
    table_row(36, 24'h140, 32'h7f,        32'h36, 32'h37);
    table_row(37, 24'h144, 32'hffff_ffff, 32'h0202_0204, 32'h0203_0205);
    table_row(38, 24'h148, 32'hf,         32'h0, 32'h0);
    table_row(39, 24'h160, 32'h3ffff,     32'h0, 32'h1_2345);
    table_row(40, CAP_CTRL, 32'h7ffff,    32'h3_0000, 32'h3_0000);
    table_row(41, CAP_STATUS, 32'h3bf,    32'h0, 32'h0);
    table_row(42, CAP_VALID, 32'hff,      32'h0, 32'h0);
    table_row(43, TRIG_COUNT, 32'hffff,   32'h0, 32'h0);
    table_row(44, TRIG_INFO, 32'hffff_ffff, 32'h0, 32'h0);
    table_row(45, TRIG_FILTER, 32'hffff,  32'd106, 32'd100);
    table_row(46, CAP_FRAME, 32'hffff_ffff, 32'h0, 32'h0);
  end

  task automatic check_reset_values(input string what, input bit after_restart);
    logic [31:0] data, value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < RESET_REGISTERS; i++) begin
      read_reg(reset_address[i], data);
      value = reset_value[i];
      if (fault == "kept" && after_restart && reset_address[i] == TRIG_FILTER)
        value = other_value[i];
      if ((data & reset_mask[i]) !== value) begin
        wrong++;
        fail($sformatf("%s: register 0x%03x reads %08x, reset value %08x under mask %08x", what,
                       reset_address[i], data, value, reset_mask[i]));
      end
    end
    $display("[%0t] host: %s: %0d registers read, %0d away from their reset values", $time, what,
             RESET_REGISTERS, wrong);
  endtask

  // Values other than the reset ones, with the exposure registers last and
  // just before the reset, after the pairs of the frame have gone out
  task automatic write_other_values(input bit exposure_registers);
    if (!exposure_registers)
      write_reg(24'h050, 32'h1);
    for (int i = 0; i < RESET_REGISTERS; i++)
      if (other_value[i] != reset_value[i] && reset_address[i] != 24'h050 &&
          (reset_address[i] == 24'h140 || reset_address[i] == 24'h144) == exposure_registers)
        write_reg(reset_address[i], other_value[i]);
  endtask

  // A board reset gives up the ring, although the controller keeps the
  // SDRAM refreshed. The model's stored words are overwritten with a
  // pattern that no frame holds, so a capture after the reset must be read
  // back from words written after it. The model's refresh and bank
  // bookkeeping run on, because the SDRAM rules hold through the reset.
  task automatic sdram_data_lost();
    for (int i = 0; i < sdram.pages_used * 512; i++)
      sdram.pool[i] = 32'hdead_0000 | 32'(i & 16'hffff);
    $display("[%0t] host: SDRAM model refresh debt %0d at the reset, stored words overwritten", $time, sdram.debt);
  endtask

  // Longest time between two AUTO REFRESH commands. Eight refreshes may be
  // postponed, so nine intervals of 7.8125 us (8,438 cycles) is the limit.
  int last_refresh_cycle = -1;
  int refresh_gap_max = 0;

  always @(posedge sdram_clk)
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === CMD_REFRESH) begin
      if (last_refresh_cycle >= 0 && sd_cycle - last_refresh_cycle > refresh_gap_max)
        refresh_gap_max = sd_cycle - last_refresh_cycle;
      last_refresh_cycle = sd_cycle;
    end

  // Clocks, PLL locks and domain resets around the second reset
  int  restart_pix_edges = 0;
  bit  restart_watch = 1'b0;

  always @(posedge probe_clk_pix)
    if (restart_watch) restart_pix_edges++;

  always @(probe_locks)
    if (restart_watch && probe_locks !== 3'b111)
      fail($sformatf("PLL lock %b around the second reset", probe_locks));

  initial begin
    #1;
    if (tb_top.restart && PROBES) begin
      delay_until(tb_top.RESTART_NS - 5000.0);
      watch_restart();
    end
  end

  task automatic watch_restart();
    real fall_ns, release_ns, pix_ns, sdr_ns;
    int edges;
    if (probe_locks !== 3'b111 || probe_rst_pix !== 1'b0 || probe_rst_sdr !== 1'b0)
      fail($sformatf("before the second reset: locks %b rst_pix %b rst_sdr %b", probe_locks, probe_rst_pix,
                     probe_rst_sdr));
    restart_watch = 1'b1;
    watch_reset = 1'b1;
    @(negedge tb_top.rst_n);
    fall_ns = $realtime;
    restart_pix_edges = 0;
    sdram_data_lost();
    #1;
    if (probe_rst_sys !== 1'b1)
      fail($sformatf("1 ns after rst_n fell: rst_sys %b", probe_rst_sys));

    // Each domain reset rises at the first edge of its clock, and a clk_pix
    // period is longer than a clk_sdr period
    #(PIX_NS);
    if (probe_rst_pix !== 1'b1 || probe_rst_sdr !== 1'b1)
      fail($sformatf("one clk_pix period after rst_n fell: rst_pix %b rst_sdr %b", probe_rst_pix,
                     probe_rst_sdr));
    @(posedge tb_top.rst_n);
    release_ns = $realtime;
    edges = restart_pix_edges;
    $display("[%0t] host: %0d clk_pix edges in %0.1f us of rst_n, PLL locks %b", $time, edges,
             (release_ns - fall_ns) / 1000.0, probe_locks);
    if (real'(edges) < 0.99 * (release_ns - fall_ns) / PIX_NS)
      fail($sformatf("clk_pix ran %0d cycles during %0.1f us of rst_n", edges, (release_ns - fall_ns) / 1000.0));
    wait (probe_rst_pix === 1'b0);
    pix_ns = $realtime;
    wait (probe_rst_sdr === 1'b0);
    sdr_ns = $realtime;
    $display("[%0t] host: rst_pix released %0.1f ns and rst_sdr %0.1f ns after rst_n", $time,
             pix_ns - release_ns, sdr_ns - release_ns);
    if (pix_ns - release_ns > 5.0 * PIX_NS || sdr_ns - release_ns > 5.0 * 1000.0 / 120.0)
      fail("a domain reset is released more than five cycles after rst_n");
    #1000;
    watch_reset = 1'b0;
    restart_watch = 1'b0;
  endtask

  // rst_n asserted again in mid-traffic: video on every channel, a capture
  // counting down, a stream read running and reads of ID in the reset. The
  // design must come back as from power-up.
  task automatic case_rst_n_restart();
    int c, index, number, restart_frame, served_zero;
    real t, ready_ns, id_ns;
    logic [31:0] value;
    logic [31:0] words [];
    c = 0;
    restart_frame = tb_top.channel0.restart_frame;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);
    load_lograd(c);
    check_reset_values("after power-up", 1'b0);

    // Capture counting down over the reset
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0003_0010 | 32'(c));
    t = middle_ns(c, 0);
    delay_until(t);
    pulse_trigger();
    write_other_values(1'b0);
    delay_until(tb_top.RESTART_NS - 40000.0);
    expect_reg(CAP_STATUS, 32'h3, 32'(COUNTING), "CAP_STATUS before the reset");
    write_other_values(1'b1);


    // Stream read across the fall of rst_n, then ID read back to back at the
    // tightest timing until it answers. A read handed over in the reset
    // returns 0, and one that starts after the release must return ID.
    delay_until(tb_top.RESTART_NS - 3000.0);
    stream_read(line_address(0, 0), 32, words);
    served_zero = 0;
    id_ns = -1.0;
    host.tightest();
    while (id_ns < 0.0 && $realtime < tb_top.restart_release_ns + 5000.0) begin
      t = $realtime;
      read_reg(ID, value);
      if (value === ID_VALUE)
        id_ns = t;
      else if (value !== 32'h0 || t > tb_top.restart_release_ns)
        fail($sformatf("ID read from %0.3f us reads %08x, rst_n released at %0.3f us", t / 1000.0, value,
                       tb_top.restart_release_ns / 1000.0));
      else
        served_zero++;
    end
    host.relaxed();
    if (id_ns < 0.0)
      fail("ID never answered after the release of rst_n");
    else
      $display("[%0t] host: %0d ID reads returned 0 in rst_n, the first read to return ID started %0.1f ns from the release",
               $time, served_zero, id_ns - tb_top.restart_release_ns);

    check_reset_values("after rst_n", 1'b1);

    // SDRAM initialized again after its power-up wait
    ready_ns = -1.0;
    while ($realtime < tb_top.restart_release_ns + 400000.0 && ready_ns < 0.0) begin
      read_reg(CAP_STATUS, value);
      if (value[6]) ready_ns = $realtime;
      else #5000;
    end
    if (ready_ns < 0.0)
      fail("CAP_STATUS.ready not set 400 us after the release of rst_n");
    else
      $display("[%0t] host: CAP_STATUS.ready read %0.1f us after the release", $time,
               (ready_ns - tb_top.restart_release_ns) / 1000.0);

    // A capture of the first frame after the restart, read back whole
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(c));
    t = middle_ns(c, restart_frame);
    delay_until(t - 20000.0);
    expect_reg(CAP_STATUS, 32'h43, 32'h40 | 32'(ARMED), "CAP_STATUS armed and ready after the restart");
    delay_until(t);
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    check_freeze(c, index, 0, t, "capture after the restart", number);
    if (number >= 0) begin
      check_ring(c, number, index, 0, 0, "capture after the restart");
      if (vector_frame(c, index) != restart_frame)
        fail($sformatf("the trigger frame is sensor frame %0d, not %0d", vector_frame(c, index), restart_frame));
    end
    expect_reg(CH_STATUS, 32'h0909_0909, 32'h0101_0101, "CH_STATUS live, no loss after the restart");
    check_counters();
    $display("[%0t] host: longest time without AUTO REFRESH %0.1f us (%0d cycles)", $time,
             real'(refresh_gap_max) / 120.0, refresh_gap_max);
    if (refresh_gap_max > 8438)
      fail($sformatf("no AUTO REFRESH for %0d cycles, above nine intervals (8,438 cycles)", refresh_gap_max));
    if (number >= 0)
      check_frame(number % 8, c, vector_frame(c, index), "capture after the restart");
  endtask


  // Receiver counts: frame-start moves under frame sync, and errors across a
  // channel reset and a board reset
  localparam logic [23:0] RX_MOVES = 24'h0D0;

  function automatic int bench_moves(input int c);
    case (c)
      0: return tb_top.channel0.moves_early + tb_top.channel0.moves_late;
      1: return tb_top.channel1.moves_early + tb_top.channel1.moves_late;
      2: return tb_top.channel2.moves_early + tb_top.channel2.moves_late;
      default: return tb_top.channel3.moves_early + tb_top.channel3.moves_late;
    endcase
  endfunction

  function automatic int bench_bad_syncs(input int c, input real from_ns, input real to_ns);
    case (c)
      0: return tb_top.channel0.bad_syncs_sent(from_ns, to_ns);
      1: return tb_top.channel1.bad_syncs_sent(from_ns, to_ns);
      2: return tb_top.channel2.bad_syncs_sent(from_ns, to_ns);
      default: return tb_top.channel3.bad_syncs_sent(from_ns, to_ns);
    endcase
  endfunction

  // One count read, which must be a value the receiver's count has held.
  // An expected value below 0 is not compared.
  task automatic read_count(input int c, input bit moves, input int expected, input string what,
                            output int value);
    logic [31:0] data;
    string name;
    name = $sformatf("RX_ERRORS[%0d]", c);
    if (moves)
      name = $sformatf("RX_MOVES[%0d]", c);
    read_reg((moves ? RX_MOVES : RX_ERRORS) + 24'(4 * c), data);
    value = int'(data);
    if (data[31:16] != 16'd0 || !tb_top.count_held(c, moves, data[15:0]))
      fail($sformatf("%s: %s reads %0d, a value the receiver's count has not held since it was cleared",
                     what, name, data));
    else if (expected >= 0 && value != expected)
      fail($sformatf("%s: %s reads %0d, %0d expected", what, name, value, expected));
    $display("[%0t] host: %s: %s %0d", $time, what, name, value);
  endtask

  // Frame sync from the testbench's pulses. Once the last frame of every
  // sensor has started, RX_MOVES must count the frame starts that moved and
  // RX_ERRORS must be 0.
  task automatic case_fsync_moves();
    real t;
    int value;
    for (int c = 0; c < 4; c++) load_frames(c);
    wait (tb_top.channel0.fsync_frames >= frames[0] && tb_top.channel1.fsync_frames >= frames[1] &&
          tb_top.channel2.fsync_frames >= frames[2] && tb_top.channel3.fsync_frames >= frames[3]);
    t = 0.0;
    for (int c = 0; c < 4; c++)
      if (sensor_frame_ns(c, frames[c] - 1) > t) t = sensor_frame_ns(c, frames[c] - 1);
    delay_until(t + 4.0 * LINE_NS);
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h0707_0707, "CH_STATUS with frame sync");
    expect_reg(IRQ_STATUS, 32'h1e, 32'h00, "IRQ_STATUS loss bits with frame sync");
    for (int c = 0; c < 4; c++) begin
      read_count(c, 1'b1, bench_moves(c) + int'(fault == "moves" && c == 0), "after the last frame start", value);
      read_count(c, 1'b0, 0, "after the last frame start", value);
    end
  endtask

  // Error counts. The sensors of channels 1 and 2 break six end syncs in
  // the blanking of every frame that is not cut, and the receiver counts
  // each while locked. rst_n clears the counts, RESET_CTRL.chan of channel 1
  // in the middle of its broken syncs keeps them, and channel 2 counts on.
  task automatic case_count_reset();
    int c, restart_frame, value, counted, held;
    real t, counted_ns;
    c = 1;
    restart_frame = tb_top.channel0.restart_frame;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);

    // Frame 0, every error counted
    t = 0.0;
    for (int channel = 0; channel < 4; channel++)
      if (sensor_frame_ns(channel, 0) > t) t = sensor_frame_ns(channel, 0);
    delay_until(t + real'(HEIGHT + 18) * LINE_NS);
    for (int channel = 0; channel < 4; channel++) begin
      read_count(channel, 1'b0, bench_bad_syncs(channel, 0.0, $realtime) + int'(fault == "count" && channel == 2),
                 "frame 0", value);
      read_count(channel, 1'b1, 0, "frame 0", value);
    end
    if (tb_top.channel1.bad_syncs_sent(0.0, $realtime) == 0)
      fail("the sensor of channel 1 broke no end sync in frame 0");

    // Board reset: 0 once the port answers, and still 0 with the sensors
    // running again, before their first broken sync
    wait (tb_top.rst_n === 1'b0);
    wait (tb_top.rst_n === 1'b1);
    wait_for_id();
    for (int channel = 0; channel < 4; channel++)
      read_count(channel, 1'b0, 0, "after rst_n", value);
    delay_until(sensor_frame_ns(0, restart_frame) + 0.5 * HEIGHT * LINE_NS);
    for (int channel = 0; channel < 4; channel++)
      read_count(channel, 1'b0, 0, "after rst_n with the sensors running", value);

    // Channel reset after two of the broken syncs of the first frame after
    // the restart, held for two lines
    delay_until(sensor_frame_ns(c, restart_frame) + real'(HEIGHT + 10) * LINE_NS);
    read_count(c, 1'b0, bench_bad_syncs(c, tb_top.RESTART_NS, $realtime), "before the channel reset", counted);
    write_reg(RESET_CTRL, 32'(1 << c));
    #(LINE_NS);
    expect_reg(CH_STATUS, 32'h9 << (8 * c), 32'h8 << (8 * c), "channel reset: live clear, loss seen");
    read_count(c, 1'b0, -1, "in the channel reset", held);
    if (held < counted || held > counted + 1)
      fail($sformatf("in the channel reset: RX_ERRORS[%0d] reads %0d, %0d before it", c, held, counted));
    #(LINE_NS);
    read_count(c, 1'b0, held, "channel reset held", value);
    write_reg(RESET_CTRL, 32'h0);

    // Kept through the release and the relock, then counting on
    counted_ns = sensor_frame_ns(c, restart_frame + 1) + 0.5 * HEIGHT * LINE_NS;
    delay_until(counted_ns);
    read_count(c, 1'b0, held, "after the channel reset", value);
    expect_reg(CH_STATUS, 32'h7 << (8 * c), 32'h7 << (8 * c), "CH_STATUS after the channel reset");
    t = 0.0;
    for (int channel = 0; channel < 4; channel++)
      if (sensor_frame_ns(channel, frames[channel] - 1) > t) t = sensor_frame_ns(channel, frames[channel] - 1);
    delay_until(t + real'(HEIGHT + 18) * LINE_NS);
    for (int channel = 0; channel < 4; channel++) begin
      if (channel == c)
        read_count(channel, 1'b0, held + bench_bad_syncs(channel, counted_ns, $realtime), "last frame", value);
      else
        read_count(channel, 1'b0, bench_bad_syncs(channel, tb_top.RESTART_NS, $realtime), "last frame", value);
      read_count(channel, 1'b1, 0, "last frame", value);
    end
  endtask

  // Receiver cases around losses and resets
  // ---------------------------------------

  function automatic int bench_loss_syncs(input int c, input real from_ns, input real to_ns);
    case (c)
      0: return tb_top.channel0.loss_syncs_sent(from_ns, to_ns);
      1: return tb_top.channel1.loss_syncs_sent(from_ns, to_ns);
      2: return tb_top.channel2.loss_syncs_sent(from_ns, to_ns);
      default: return tb_top.channel3.loss_syncs_sent(from_ns, to_ns);
    endcase
  endfunction

  function automatic int bench_move(input int c, input int f);
    case (c)
      0: return tb_top.channel0.move_words[f];
      1: return tb_top.channel1.move_words[f];
      2: return tb_top.channel2.move_words[f];
      default: return tb_top.channel3.move_words[f];
    endcase
  endfunction

  // Frame starts that moved and reached the lane pins before t
  function automatic int moves_before(input int c, input real t);
    int moved;
    moved = 0;
    for (int f = 1; f < frames[c]; f++)
      if (bench_move(c, f) != 0 && sensor_frame_ns(c, f) >= 0.0 && sensor_frame_ns(c, f) < t)
        moved++;
    return moved;
  endfunction

  function automatic real last_frame_ns();
    real t;
    t = 0.0;
    for (int c = 0; c < 4; c++)
      if (sensor_frame_ns(c, frames[c] - 1) > t) t = sensor_frame_ns(c, frames[c] - 1);
    return t;
  endfunction

  function automatic logic count_clear_waiting(input int c);
`ifndef HOST_PINS_ONLY
    case (c)
      0: return tb_top.dut.g_chan[0].count_clear_pix;
      1: return tb_top.dut.g_chan[1].count_clear_pix;
      2: return tb_top.dut.g_chan[2].count_clear_pix;
      default: return tb_top.dut.g_chan[3].count_clear_pix;
    endcase
`else
    return 1'b1;
`endif
  endfunction

  // Board reset with the clock of one sensor stopped. Its clock stops 30
  // lines before rst_n falls and returns a frame after the other sensors
  // have started again. The clear of its counts waits for the clock, so
  // RX_ERRORS reads 0 from the reset until the clock returns, and the
  // errors of frame 0 never show again.
  task automatic case_rst_n_stopped();
    int c, restart_frame, value, frame0_errors;
    real t, stop_ns, back_ns;
    if (!$value$plusargs("stopped_channel=%d", c)) c = 1;
    restart_frame = tb_top.channel0.restart_frame;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);
    stop_ns = outage_ns(c, 1'b0);
    back_ns = outage_ns(c, 1'b1);
    $display("[%0t] host: channel %0d clock stops at %0.3f us and returns at %0.3f us", $time, c,
             stop_ns / 1000.0, back_ns / 1000.0);
    if (stop_ns >= tb_top.RESTART_NS || back_ns <= outage_ns((c + 1) % 4, 1'b1) + 0.5 * FRAME_NS)
      fail("the stopped clock does not span the board reset and the other sensors' restart");

    delay_until(sensor_frame_ns(c, 0) + real'(HEIGHT + 18) * LINE_NS);
    read_count(c, 1'b0, bench_bad_syncs(c, 0.0, $realtime), "frame 0", frame0_errors);
    if (frame0_errors == 0)
      fail($sformatf("the sensor of channel %0d broke no end sync in frame 0", c));

    // Loss before the board reset
    delay_until(stop_ns + 12.0 * LINE_NS);
    expect_reg(CH_STATUS, 32'hf << (8 * c), 32'h8 << (8 * c), "clock stopped: live, lock and clock good clear, loss seen");
    read_count(c, 1'b0, frame0_errors, "clock stopped", value);

    // Board reset: 0 once the port answers, and 0 for as long as the clock
    // stays away, while the other channels come back
    wait (tb_top.rst_n === 1'b0);
    wait (tb_top.rst_n === 1'b1);
    wait_for_id();
    for (int channel = 0; channel < 4; channel++)
      read_count(channel, 1'b0, 0, "after rst_n", value);
    t = 0.0;
    for (int channel = 0; channel < 4; channel++)
      if (channel != c && sensor_frame_ns(channel, restart_frame) > t) t = sensor_frame_ns(channel, restart_frame);
    delay_until(t + 0.5 * HEIGHT * LINE_NS);
    if (back_ns <= $realtime)
      fail("the stopped clock returned before the other channels were checked");
    for (int channel = 0; channel < 4; channel++)
      if (channel == c)
        expect_reg(CH_STATUS, 32'h7 << (8 * c), 32'h0, "clock still stopped after rst_n");
      else
        expect_reg(CH_STATUS, 32'h7 << (8 * channel), 32'h7 << (8 * channel), "other channels live after rst_n");
    read_count(c, 1'b0, 0, "clock still stopped after rst_n", value);
    if (count_clear_waiting(c) !== 1'b1)
      fail("the clear of the counts is not waiting for the stopped clock");

    // Clock back: live at line 0 of its first frame, counts from zero
    delay_until(sensor_frame_ns(c, restart_frame) + 0.5 * HEIGHT * LINE_NS);
    expect_reg(CH_STATUS, 32'h7 << (8 * c), 32'h7 << (8 * c), "clock back");
    read_count(c, 1'b0, 0, "clock back, before the first broken sync", value);

    delay_until(last_frame_ns() + real'(HEIGHT + 18) * LINE_NS);
    for (int channel = 0; channel < 4; channel++) begin
      read_count(channel, 1'b0, bench_bad_syncs(channel, tb_top.RESTART_NS, $realtime), "last frame", value);
      read_count(channel, 1'b1, 0, "last frame", value);
    end
    expect_reg(CH_STATUS, 32'h0707_0707, 32'h0707_0707, "CH_STATUS in the last frame");
  endtask

  // Counts at saturation. Counting 65,535 broken syncs would take as many
  // short line slots, 248 ms, so the bench deposits a value just below the limit
  // in the receiver's own count registers (a force released at once) before
  // the first broken sync and the first moved frame start. RX_ERRORS[1] and
  // RX_MOVES[0] must then reach 65,535 and stay there. The jump breaks the
  // one-step rule of the Gray crossing once, which RTL simulation does not
  // show as a wrong value.
  localparam int SATURATE_ERRORS_FROM = 65535 - 8;
  localparam int SATURATE_MOVES_FROM  = 65535 - 1;

  function automatic int saturated(input int from, input int added);
    return from + added > 65535 ? 65535 : from + added;
  endfunction

  bit watch_counts = 1'b0;

`ifndef HOST_PINS_ONLY
  // Outside count_clear the receiver's counts never go down
  for (genvar c = 0; c < 4; c++) begin : g_count_rise
    logic [15:0] errors_last = '0, moves_last = '0;

    always @(tb_top.count_watch[c].err_count or tb_top.count_watch[c].move_count or
             tb_top.count_watch[c].count_clear) begin
      if (watch_counts && !tb_top.count_watch[c].count_clear &&
          (tb_top.count_watch[c].err_count < errors_last || tb_top.count_watch[c].move_count < moves_last)) begin
        fail($sformatf("channel %0d counts fell from %0d errors and %0d moves to %0d and %0d", c, errors_last,
                       moves_last, tb_top.count_watch[c].err_count, tb_top.count_watch[c].move_count));
      end
      errors_last = tb_top.count_watch[c].err_count;
      moves_last = tb_top.count_watch[c].move_count;
    end
  end
`endif

  task automatic case_count_saturate();
    int value, past_errors, past_moves;
    real force_ns, t;
    for (int c = 0; c < 4; c++) load_frames(c);
    force_ns = sensor_frame_ns(1, 0) + 0.5 * HEIGHT * LINE_NS;
    if (sensor_frame_ns(0, 0) + 0.5 * HEIGHT * LINE_NS > force_ns)
      force_ns = sensor_frame_ns(0, 0) + 0.5 * HEIGHT * LINE_NS;
    delay_until(force_ns);
`ifndef HOST_PINS_ONLY
    @(negedge tb_top.dut.g_chan[1].clk_word);
    force tb_top.dut.g_chan[1].u_rx.err_count = 16'(SATURATE_ERRORS_FROM);
    release tb_top.dut.g_chan[1].u_rx.err_count;
    @(negedge tb_top.dut.g_chan[0].clk_word);
    force tb_top.dut.g_chan[0].u_rx.move_count = 16'(SATURATE_MOVES_FROM);
    release tb_top.dut.g_chan[0].u_rx.move_count;
`endif
    force_ns = $realtime;
    watch_counts = 1'b1;
    $display("[%0t] host: err_count of channel 1 set to %0d and move_count of channel 0 to %0d", $time,
             SATURATE_ERRORS_FROM, SATURATE_MOVES_FROM);
    if (bench_bad_syncs(1, 0.0, force_ns) != 0 || moves_before(0, force_ns) != 0)
      fail("a broken sync or a moved frame start came before the counts were set");

    // After the broken syncs of every frame, before the next frame starts
    for (int f = 0; f < frames[0]; f++) begin
      wait (tb_top.channel0.fsync_frames > f && tb_top.channel1.fsync_frames > f &&
            tb_top.channel2.fsync_frames > f && tb_top.channel3.fsync_frames > f);
      t = 0.0;
      for (int c = 0; c < 4; c++)
        if (sensor_frame_ns(c, f) > t) t = sensor_frame_ns(c, f);
      delay_until(t + real'(HEIGHT + 16) * LINE_NS);
      for (int c = 0; c < 4; c++) begin
        read_count(c, 1'b0, c == 1 ? saturated(SATURATE_ERRORS_FROM, bench_bad_syncs(c, force_ns, $realtime))
                                   : bench_bad_syncs(c, 0.0, $realtime), $sformatf("frame %0d", f), value);
        read_count(c, 1'b1, c == 0 ? saturated(SATURATE_MOVES_FROM, moves_before(c, $realtime))
                                   : moves_before(c, $realtime), $sformatf("frame %0d", f), value);
      end
    end

    past_errors = SATURATE_ERRORS_FROM + bench_bad_syncs(1, force_ns, $realtime) - 65535;
    past_moves = SATURATE_MOVES_FROM + moves_before(0, $realtime) - 65535;
    $display("[%0t] host: %0d broken syncs and %0d moved frame starts came after the counts reached 65,535", $time,
             past_errors, past_moves);
    if (past_errors < 1 || past_moves < 1)
      fail("the case never took a count past 65,535");
    watch_counts = 1'b0;
  endtask

  // Clock loss while errors are counted. The sensor of channel 1 breaks the
  // end syncs of the six long half lines up to its stop, the last of them
  // about 30 words before the clock stops. The count is read while it runs,
  // through the loss and the relock, and must keep every error.
  task automatic case_count_loss();
    int c, value, counted, last;
    real stop_ns, back_ns, counted_ns;
    c = 1;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);
    stop_ns = outage_ns(c, 1'b0);
    back_ns = outage_ns(c, 1'b1);

    delay_until(sensor_frame_ns(c, 0) + real'(HEIGHT + 18) * LINE_NS);
    for (int channel = 0; channel < 4; channel++)
      read_count(channel, 1'b0, bench_bad_syncs(channel, 0.0, $realtime), "frame 0", value);

    // Reads from the first broken sync ahead of the stop until the monitor
    // has seen the loss
    delay_until(stop_ns - 7.0 * LINE_NS);
    last = 0;
    while ($realtime < stop_ns + 12.0 * LINE_NS) begin
      read_count(c, 1'b0, -1, "around the clock loss", value);
      if (value < last)
        fail($sformatf("around the clock loss: RX_ERRORS[%0d] reads %0d after %0d", c, value, last));
      last = value;
      #(LINE_NS / 2.0);
    end
    counted = bench_bad_syncs(c, 0.0, stop_ns) + bench_loss_syncs(c, 0.0, stop_ns);
    if (bench_loss_syncs(c, 0.0, stop_ns) != 6)
      fail($sformatf("%0d end syncs broken ahead of the stop, 6 expected", bench_loss_syncs(c, 0.0, stop_ns)));
    expect_reg(CH_STATUS, 32'hf << (8 * c), 32'h8 << (8 * c), "clock lost: live, lock and clock good clear, loss seen");
    read_count(c, 1'b0, counted, "clock lost", value);

    // Kept through the outage and the relock
    delay_until(back_ns - 2.0 * LINE_NS);
    read_count(c, 1'b0, counted, "clock still lost", value);
    counted_ns = sensor_frame_ns(c, 3) + 0.5 * HEIGHT * LINE_NS;
    delay_until(counted_ns);
    expect_reg(CH_STATUS, 32'h7 << (8 * c), 32'h7 << (8 * c), "relocked");
    read_count(c, 1'b0, counted, "relocked", value);

    delay_until(last_frame_ns() + real'(HEIGHT + 18) * LINE_NS);
    for (int channel = 0; channel < 4; channel++) begin
      if (channel == c)
        read_count(channel, 1'b0, counted + bench_bad_syncs(channel, counted_ns, $realtime), "last frame", value);
      else
        read_count(channel, 1'b0, bench_bad_syncs(channel, 0.0, $realtime), "last frame", value);
      read_count(channel, 1'b1, 0, "last frame", value);
    end
  endtask

  // Frame-start move at the bound right after a relock. Channel 1 loses
  // lane lock in frame 2 and gets it back in the last blanking lines, and
  // frame 3 of every sensor starts 16 words late, frame 4 on time again.
  // The receiver of channel 1 must take the move as its first line 0 after
  // the relock, count it and no error.
  task automatic case_move_relock();
    int c, value, errors_held;
    real back_ns, lock_ns, t;
    c = 1;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);
    back_ns = outage_ns(c, 1'b1);
    delay_until(back_ns - 4.0 * LINE_NS);
    expect_reg(CH_STATUS, 32'h3 << (8 * c), 32'h0, "lane lock lost");
    read_count(c, 1'b0, -1, "lane lock lost", errors_held);
    if (errors_held == 0)
      fail("no error counted at the loss of lane lock");

    // The receiver's lock must come back in the last blanking slots
    lock_ns = -1.0;
`ifndef HOST_PINS_ONLY
    wait (tb_top.dut.g_chan[1].lock_word === 1'b1);
    lock_ns = $realtime;
`endif
    wait (tb_top.channel1.fsync_frames > 3);
    $display("[%0t] host: receiver %0d locked %0.2f us after the lanes recovered and %0.2f half lines ahead of line 0 of frame 3",
             $time, c, (lock_ns - back_ns) / 1000.0, (sensor_frame_ns(c, 3) - lock_ns) / (0.5 * LINE_NS));
    if (PROBES && (lock_ns < back_ns || lock_ns > sensor_frame_ns(c, 3)))
      fail($sformatf("receiver %0d locked at %0.3f us, not between the recovery and frame 3", c, lock_ns / 1000.0));

    for (int f = 3; f < frames[c]; f++) begin
      wait (tb_top.channel0.fsync_frames > f && tb_top.channel1.fsync_frames > f &&
            tb_top.channel2.fsync_frames > f && tb_top.channel3.fsync_frames > f);
      t = 0.0;
      for (int channel = 0; channel < 4; channel++)
        if (sensor_frame_ns(channel, f) > t) t = sensor_frame_ns(channel, f);
      delay_until(t + 4.0 * LINE_NS);
      expect_reg(CH_STATUS, 32'h0707_0707, 32'h0707_0707, $sformatf("frame %0d", f));
      for (int channel = 0; channel < 4; channel++) begin
        read_count(channel, 1'b1, moves_before(channel, $realtime), $sformatf("frame %0d", f), value);
        read_count(channel, 1'b0, channel == c ? errors_held : 0, $sformatf("frame %0d", f), value);
      end
    end
  endtask

  // Broken start syncs
  // ------------------

  // Each sensor breaks one lane of one long start sync in frame 1. RX_ERRORS
  // is 0 before it and exactly 1 after it, and no channel loses lock.
  task automatic case_bad_start();
    real first, last;
    int value;
    for (int c = 0; c < 4; c++) load_frames(c);
    first = 1.0e30;
    last = 0.0;
    for (int c = 0; c < 4; c++) begin
      if (sensor_frame_ns(c, 1) < first) first = sensor_frame_ns(c, 1);
      if (sensor_frame_ns(c, 1) > last) last = sensor_frame_ns(c, 1);
    end
    delay_until(first + 4.0 * LINE_NS);
    for (int c = 0; c < 4; c++)
      read_count(c, 1'b0, 0, "before the broken start syncs", value);
    delay_until(last + real'(HEIGHT + 8) * LINE_NS);
    for (int c = 0; c < 4; c++)
      read_count(c, 1'b0, 1 + int'(fault == "start_errors" && c == 0), "after the broken start sync", value);
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h0707_0707, "after the broken start syncs: CH_STATUS");
    expect_reg(IRQ_STATUS, 32'h1e, 32'h00, "after the broken start syncs: IRQ_STATUS loss bits");
  endtask

  // Bad half line pairs
  // -------------------

  task automatic read_pool_miss(input int c, input int expected, input string what, output int value);
    logic [31:0] data;
    read_reg(POOL_MISS + 24'(4 * c), data);
    value = int'(data);
    if (expected >= 0 && value != expected)
      fail($sformatf("%s: POOL_MISS[%0d] reads %0d, %0d expected", what, c, value, expected));
    $display("[%0t] host: %s: POOL_MISS[%0d] %0d", $time, what, c, value);
  endtask

  function automatic int pair_slot(input int c);
    case (c)
      0: return tb_top.channel0.bad_pair_slot;
      1: return tb_top.channel1.bad_pair_slot;
      2: return tb_top.channel2.bad_pair_slot;
      default: return tb_top.channel3.bad_pair_slot;
    endcase
  endfunction

  // Each sensor spoils the long and the short half line of one active slot
  // in frame 1. Each of the two is one error and keeps its line out of the
  // pool, so RX_ERRORS and POOL_MISS must both rise by exactly 2, and no
  // channel may lose lock. The counts before are read ahead of the first bad
  // half line of every sensor.
  task automatic case_both_bad();
    real first, last, earliest, t;
    int errors_before [4], misses_before [4], value, errors_added, misses_added;
    for (int c = 0; c < 4; c++) load_frames(c);
    first = 1.0e30;
    last = 0.0;
    earliest = 1.0e30;
    for (int c = 0; c < 4; c++) begin
      t = sensor_frame_ns(c, 1) + real'(pair_slot(c)) * LINE_NS;
      if (t < earliest) earliest = t;
      if (sensor_frame_ns(c, 1) < first) first = sensor_frame_ns(c, 1);
      if (sensor_frame_ns(c, 1) > last) last = sensor_frame_ns(c, 1);
    end
    delay_until(first + 4.0 * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      read_count(c, 1'b0, 0, "before the bad half lines", value);
      errors_before[c] = value;
      read_pool_miss(c, 0, "before the bad half lines", value);
      misses_before[c] = value;
    end
    if ($realtime > earliest)
      fail($sformatf("the counts before the bad half lines were read by %0.3f us, after the first of them at %0.3f us",
                     $realtime / 1000.0, earliest / 1000.0));

    delay_until(last + real'(HEIGHT + 8) * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      errors_added = 2 + int'(fault == "pair_errors" && c == 0);
      misses_added = 2 - int'(fault == "pair_misses" && c == 2);
      read_count(c, 1'b0, errors_before[c] + errors_added, "after the bad half lines", value);
      read_pool_miss(c, misses_before[c] + misses_added, "after the bad half lines", value);
    end
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h0707_0707, "after the bad half lines: CH_STATUS");
    expect_reg(IRQ_STATUS, 32'h1e, 32'h00, "after the bad half lines: IRQ_STATUS loss bits");
  endtask

  // Bad E and V bits
  // ----------------

  // Bad XY words of a channel bench: items, those in active half lines, the
  // first slot and the dropped frame
  function automatic int bad_xy(input int c, input int field);
    case (c)
      0: return tb_top.channel0.bad_xy_info(field);
      1: return tb_top.channel1.bad_xy_info(field);
      2: return tb_top.channel2.bad_xy_info(field);
      default: return tb_top.channel3.bad_xy_info(field);
    endcase
  endfunction

  // Each sensor flips one bit of the start sync XY of five half lines of
  // frame 1, E or V on lane 0, E or V on another lane, or a protection bit.
  // Each bad start sync is one error and the end sync after it is right, so
  // RX_ERRORS must rise by exactly the number of bad half lines and
  // POOL_MISS by the number of them in active half lines, and no channel
  // may lose lock.
  task automatic case_bad_ev();
    real first, last, earliest, t;
    int errors_before [4], misses_before [4], value;
    for (int c = 0; c < 4; c++) load_frames(c);
    first = 1.0e30;
    last = 0.0;
    earliest = 1.0e30;
    for (int c = 0; c < 4; c++) begin
      t = sensor_frame_ns(c, 1) + real'(bad_xy(c, 2)) * LINE_NS;
      if (t < earliest) earliest = t;
      if (sensor_frame_ns(c, 1) < first) first = sensor_frame_ns(c, 1);
      if (sensor_frame_ns(c, 1) > last) last = sensor_frame_ns(c, 1);
      if (bad_xy(c, 0) == 0)
        fail($sformatf("sensor %0d sends no bad XY word", c));
    end
    delay_until(first + 4.0 * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      read_count(c, 1'b0, 0, "before the bad XY words", value);
      errors_before[c] = value;
      read_pool_miss(c, 0, "before the bad XY words", value);
      misses_before[c] = value;
    end
    if ($realtime > earliest)
      fail($sformatf("the counts before the bad XY words were read by %0.3f us, after the first of them at %0.3f us",
                     $realtime / 1000.0, earliest / 1000.0));

    delay_until(last + real'(VTOTAL - 2) * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      read_count(c, 1'b0, errors_before[c] + bad_xy(c, 0), "after the bad XY words", value);
      read_pool_miss(c, misses_before[c] + bad_xy(c, 1), "after the bad XY words", value);
    end
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h0707_0707, "after the bad XY words: CH_STATUS");
    expect_reg(IRQ_STATUS, 32'h1e, 32'h00, "after the bad XY words: IRQ_STATUS loss bits");
  endtask

  // Lock of every receiver while watch_locks is set
  bit  watch_locks = 1'b0;
  int  lock_drops [4] = '{0, 0, 0, 0};
  real lock_drop_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
  real lock_back_ns [4] = '{-1.0, -1.0, -1.0, -1.0};

`ifndef HOST_PINS_ONLY
  for (genvar c = 0; c < 4; c++) begin : g_lock_watch
    always @(tb_top.dut.g_chan[c].lock_word)
      if (watch_locks && tb_top.dut.g_chan[c].lock_word === 1'b0) begin
        lock_drops[c]++;
        lock_drop_ns[c] = $realtime;
      end else if (watch_locks && tb_top.dut.g_chan[c].lock_word === 1'b1)
        lock_back_ns[c] = $realtime;
  end
`endif

  // A bad XY bit in the long half line of the last blanking slot of frame 0
  // on sensors 0 to 2, and frame 1 of every sensor moved within the bound.
  // The last slot is not two good blanking half lines, so no receiver may
  // take the move. Those three count the bad half line, then a bad start
  // sync and a bad end sync in each of the next four half lines (no header
  // is checked after a bad start sync), drop lock at the fourth and relock.
  // Frame 2 moves back, which every receiver takes. Channel 3 takes both
  // moves and counts no error.
  localparam int DROP_ERRORS = 1 + 4 * 2;

  task automatic case_bad_ev_move();
    int value;
    bit dropped [4];
    real t, start_ns;
    for (int c = 0; c < 4; c++) begin
      load_frames(c);
      dropped[c] = bad_xy(c, 3) == 1;
    end
    if (!(dropped[0] && dropped[1] && dropped[2] && !dropped[3]))
      fail($sformatf("frame 1 dropped on channels %b, 0111 expected", {dropped[3], dropped[2], dropped[1], dropped[0]}));

    // Frame 0, before its last blanking slot
    t = 0.0;
    for (int c = 0; c < 4; c++)
      if (sensor_frame_ns(c, 0) > t) t = sensor_frame_ns(c, 0);
    delay_until(t + real'(HEIGHT + 8) * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      read_count(c, 1'b0, 0, "before the last blanking slot", value);
      read_count(c, 1'b1, 0, "before the last blanking slot", value);
    end
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h0707_0707, "before the last blanking slot: CH_STATUS");
    watch_locks = 1'b1;

    // The fourth bad half line is the short one of line 1, and four good
    // half lines must follow before the receiver locks again
    wait (tb_top.channel0.fsync_frames > 1 && tb_top.channel1.fsync_frames > 1 &&
          tb_top.channel2.fsync_frames > 1 && tb_top.channel3.fsync_frames > 1);
    start_ns = 0.0;
    for (int c = 0; c < 4; c++)
      if (sensor_frame_ns(c, 1) > start_ns) start_ns = sensor_frame_ns(c, 1);
    delay_until(start_ns + 2.25 * LINE_NS);
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h070c_0c0c, "at the start of frame 1: CH_STATUS");
    expect_reg(IRQ_STATUS, 32'h1e, 32'h0e, "at the start of frame 1: IRQ_STATUS loss bits");

    delay_until(start_ns + 0.5 * HEIGHT * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      t = sensor_frame_ns(c, 1);
      if (lock_drops[c] > 0)
        $display("[%0t] host: receiver %0d dropped lock %0.2f slots after frame 1 started and locked again %0.2f slots after it",
                 $time, c, (lock_drop_ns[c] - t) / LINE_NS, (lock_back_ns[c] - t) / LINE_NS);
      if (dropped[c] && lock_drops[c] == 0)
        fail($sformatf("receiver %0d kept its lock, a drop in the short half line of line 1 of frame 1 expected", c));
      else if (dropped[c] && (lock_drops[c] != 1 || lock_drop_ns[c] < t + 1.5 * LINE_NS || lock_drop_ns[c] > t + 2.25 * LINE_NS))
        fail($sformatf("receiver %0d dropped lock %0d times, the last %0.2f slots after frame 1 started, once in the short half line of line 1 expected",
                       c, lock_drops[c], (lock_drop_ns[c] - t) / LINE_NS));
      else if (dropped[c] && (lock_back_ns[c] < lock_drop_ns[c] || lock_back_ns[c] > t + 8.0 * LINE_NS))
        fail($sformatf("receiver %0d locked again %0.2f slots after frame 1 started, within 8 expected", c,
                       (lock_back_ns[c] - t) / LINE_NS));
      else if (!dropped[c] && lock_drops[c] != 0)
        fail($sformatf("receiver %0d dropped lock %0d times", c, lock_drops[c]));
      read_count(c, 1'b0, dropped[c] ? DROP_ERRORS : 0, "after the relock", value);
      read_count(c, 1'b1, dropped[c] ? 0 : moves_before(c, $realtime), "after the relock", value);
    end
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h070f_0f0f, "after the relock: CH_STATUS");

    // Frame 2 starts moved back on every sensor
    wait (tb_top.channel0.fsync_frames > 2 && tb_top.channel1.fsync_frames > 2 &&
          tb_top.channel2.fsync_frames > 2 && tb_top.channel3.fsync_frames > 2);
    t = 0.0;
    for (int c = 0; c < 4; c++)
      if (sensor_frame_ns(c, 2) > t) t = sensor_frame_ns(c, 2);
    delay_until(t + 4.0 * LINE_NS);
    for (int c = 0; c < 4; c++) begin
      read_count(c, 1'b1, moves_before(c, $realtime) - int'(dropped[c]), "frame 2", value);
      read_count(c, 1'b0, dropped[c] ? DROP_ERRORS : 0, "frame 2", value);
      if (lock_drops[c] != int'(dropped[c]))
        fail($sformatf("frame 2: receiver %0d dropped lock %0d times", c, lock_drops[c]));
    end
    expect_reg(CH_STATUS, 32'h0f0f_0f0f, 32'h070f_0f0f, "frame 2: CH_STATUS");
    watch_locks = 1'b0;
  endtask

  // Channel cuts
  // ------------

  // The merge position of each channel reset: the line being merged and the
  // pixels of it merged before ch_reset rose
  real merge_start_ns [4];
  int  merge_line [4];
  int  merge_pixels [4];
  int  cut_pixel [4] = '{-1, -1, -1, -1};
  int  cut_merged_line [4];

`ifndef HOST_PINS_ONLY
  for (genvar c = 0; c < 4; c++) begin : g_merge_watch
    logic was_reset = 1'b0;

    always @(posedge tb_top.dut.clk_pix) begin
      if (tb_top.dut.ch_lt_start[c]) begin
        merge_start_ns[c] = $realtime;
        merge_line[c] = int'(tb_top.dut.ch_lt_line[c]);
        merge_pixels[c] = 0;
      end else if (tb_top.dut.ch_m_valid[c])
        merge_pixels[c]++;
      if (tb_top.dut.ch_reset[c] && !was_reset && cut_pixel[c] < 0 && $realtime > tb_top.START_NS) begin
        cut_pixel[c] = merge_pixels[c];
        cut_merged_line[c] = merge_line[c];
      end
      was_reset = tb_top.dut.ch_reset[c];
    end
  end
`endif

  // RESET_CTRL.chan of channels 2, 1 and 0, in the order in which their
  // sensors send, acts while the merge reads line cut_line of frame 1, near
  // its start, in its middle and near its end. Each write is started
  // CUT_WRITE_CLOCKS clk_pix ahead of the pixel it aims at, and each
  // reset is released at the end of the bench's planned outage. The sensor
  // of channel 3 loses lane sync late in the same frame.
  localparam int CUT_WRITE_CLOCKS = 47;
  localparam int MERGE_LAT = 28;

  task automatic case_chan_cut();
    int order [3] = '{2, 1, 0};
    int aim [3] = '{16, 128, 240};
    int line, c;
    logic [31:0] held;
    real t;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);
    line = tb_top.channel0.cut_line;
    held = 32'h0;
    for (int i = 0; i < 3; i++) begin
      c = order[i];
      delay_until(outage_ns(c, 1'b0) - 2.0 * LINE_NS);
      wait (merge_line[c] == line - 1);
      t = merge_start_ns[c] + real'(HTOTAL + MERGE_LAT + aim[i] - CUT_WRITE_CLOCKS) * PIX_NS;
      if (t < $realtime)
        fail($sformatf("channel %0d: the write for pixel %0d of line %0d is due before line %0d starts",
                       c, aim[i], line, line - 1));
      delay_until(t);
      held = held | 32'(1 << c);
      write_reg(RESET_CTRL, held);
    end
    #(2.0 * LINE_NS);
    for (int i = 0; i < 3; i++) begin
      c = order[i];
      $display("[%0t] host: RESET_CTRL.chan of channel %0d acted at pixel %0d of merged line %0d, pixel %0d aimed at",
               $time, c, cut_pixel[c], cut_merged_line[c], aim[i]);
      if (cut_merged_line[c] != line || cut_pixel[c] < aim[i] - 12 || cut_pixel[c] > aim[i] + 12 ||
          cut_pixel[c] >= WIDTH)
        fail($sformatf("RESET_CTRL.chan of channel %0d acted at pixel %0d of merged line %0d, not within 12 pixels of pixel %0d of line %0d",
                       c, cut_pixel[c], cut_merged_line[c], aim[i], line));
    end
    for (int i = 0; i < 3; i++) begin
      c = order[i];
      delay_until(outage_ns(c, 1'b1));
      held = held & ~32'(1 << c);
      write_reg(RESET_CTRL, held);
    end
    expect_reg(RESET_CTRL, 32'h1f, 32'h00, "after the channel cuts");

    // The lane-lock loss of channel 3 must act in an odd merged line of the
    // last quarter of the frame. Where in the line is the design's choice.
    delay_until(outage_ns(3, 1'b1));
    $display("[%0t] host: the lane-lock loss of channel 3 acted at pixel %0d of merged line %0d", $time,
             cut_pixel[3], cut_merged_line[3]);
    if (cut_pixel[3] < 0 || cut_merged_line[3] % 2 != 1 || cut_merged_line[3] < HEIGHT * 3 / 4 ||
        cut_merged_line[3] >= HEIGHT)
      fail($sformatf("the lane-lock loss of channel 3 acted at pixel %0d of merged line %0d, not in an odd line near the end of the frame",
                     cut_pixel[3], cut_merged_line[3]));
  endtask

  // Write FIFO overflow and refresh in the dummy clocks
  // ---------------------------------------------------

  // Write FIFO level, the ring's overflow strobe, the port's underrun strobe,
  // the capture's error strobe and the controller's AUTO REFRESH choice
  logic [9:0] probe_fifo_level;
  logic       probe_overflow, probe_underrun, probe_irq_error, probe_refresh_chosen;

`ifndef HOST_PINS_ONLY
  assign probe_fifo_level     = tb_top.dut.u_capture.level;
  assign probe_overflow       = tb_top.dut.u_capture.overflow_event;
  assign probe_underrun       = tb_top.dut.stream_underrun;
  assign probe_irq_error      = tb_top.dut.cap_irq_error;
  assign probe_refresh_chosen = tb_top.dut.u_capture.u_sdram.issue_refresh;
`else
  assign {probe_fifo_level, probe_overflow, probe_underrun, probe_irq_error, probe_refresh_chosen} = '0;
`endif

  int  level_max = 0;
  int  overflows = 0;
  int  underruns = 0;
  real overflow_ns = -1.0;
  bit  overflow_last = 1'b0;

  // irq_error is registered from the overflow strobe, so it must follow one
  // clk_pix later
  always @(posedge probe_clk_pix) begin
    if (int'(probe_fifo_level) > level_max) level_max = int'(probe_fifo_level);
    if (overflow_last && probe_irq_error !== 1'b1)
      fail("irq_error did not pulse in the cycle after the overflow");
    overflow_last = probe_overflow === 1'b1;
    if (overflow_last) begin
      overflows++;
      overflow_ns = $realtime;
    end
    if (probe_underrun === 1'b1) underruns++;
  end

  // Slower SDRAM stand-in. The capture's own load cannot overflow the write
  // FIFO against this controller, so capture_overflow lets a write word pass
  // between cap_writer and sdram_ctrl in one clk_sdr cycle of THROTTLE only.
  // Both sides of the handshake are forced, at the falling edge, so that they
  // agree at every rising edge.
  localparam int THROTTLE = 3;
  bit throttle = 1'b0;

  initial forever begin
    int phase;
    wait (throttle);
`ifdef VERILATOR
`ifndef HOST_PINS_ONLY
    phase = 0;
    while (throttle) begin
      @(negedge probe_clk_sdr);
      if (phase == 0) begin
        release tb_top.dut.u_capture.wr_valid;
        release tb_top.dut.u_capture.wr_ready;
      end else begin
        force tb_top.dut.u_capture.wr_valid = 1'b0;
        force tb_top.dut.u_capture.wr_ready = 1'b0;
      end
      phase = (phase + 1) % THROTTLE;
    end
    @(negedge probe_clk_sdr);
    release tb_top.dut.u_capture.wr_valid;
    release tb_top.dut.u_capture.wr_ready;
`else
    fail("the write throttle needs the DUT's nets");
    throttle = 1'b0;
`endif
`else
    // Icarus refuses a force on a port connection
    fail("the write throttle runs in Verilator only");
    throttle = 1'b0;
`endif
  end

  // One-word stream reads back to back at the tightest chip-select timing
  task automatic poll_until(input real until_ns, input logic [23:0] address, output int polls);
    logic [31:0] words [];
    polls = 0;
    host.tightest();
    while ($realtime < until_ns) begin
      stream_read(address, 1, words);
      polls++;
    end
    host.relaxed();
  endtask

  // Stream reads cut by chip select after their address. Each still
  // flushes, so this is the highest flush rate that the port takes.
  task automatic flush_until(input real until_ns, input logic [23:0] address, output int flushes);
    flushes = 0;
    host.tightest();
    while ($realtime < until_ns) begin
      host.start();
      host.send(8'h0B, address);
      host.finish();
      flushes++;
    end
    host.relaxed();
  endtask

  function automatic real capture_start_ns(input int c, input int f);
    return sensor_frame_ns(c, f) + LEAD_NS;
  endfunction

  // A slot line that the ring never wrote has no page in the SDRAM model
  function automatic bit line_unwritten(input int slot, input int y);
    logic [23:0] address;
    address = line_address(slot, y);
    return sdram.page_slot[int'({address[10:9], address[23:11]})] < 0;
  endfunction

  // Every word of a slot through the model's backdoor
  task automatic backdoor_frame(input int slot, input int c, input int f, input string what);
    int mismatches;
    logic [31:0] word;
    mismatches = 0;
    for (int y = 0; y < HEIGHT; y++)
      for (int w = 0; w < LINE_WORDS; w++) begin
        word = sdram.peek(line_address(slot, y) + 24'(w));
        if (word !== expected_word(f, y, w)) mismatches++;
      end
    if (mismatches > 0)
      fail($sformatf("%s: %0d words of slot %0d differ from sensor frame %0d", what, mismatches, slot, f));
    else
      $display("[%0t] host: %s: slot %0d holds sensor frame %0d bit-exact (backdoor)", $time, what, slot, f);
  endtask

  // Host reads at the highest rate against the capture, alone, then with a
  // slower SDRAM, where they must overflow the write FIFO. The frame after
  // the overflow is captured and read back.
  task automatic case_capture_overflow();
    int c, polls, flushes, index, number, over_frame, over_number, over_slot, kept, over_line, mismatches;
    int unwritten, underruns_before;
    int peak_polls, peak_flushes, peak_throttle, peak_both;
    real start_ns, t;
    logic [3:0][31:0] header;
    logic [31:0] words [];
    logic [7:0] valid;
    c = 0;
    over_frame = 2;
    load_frames(c);
    load_lograd(c);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(c));

    // Sensor frame 0, host reads alone
    start_ns = capture_start_ns(c, 0);
    delay_until(start_ns + 4.0 * LINE_NS);
    level_max = 0;
    poll_until(start_ns + 48.0 * LINE_NS, header_address(7), polls);
    peak_polls = level_max;
    level_max = 0;
    flush_until(start_ns + real'(HEIGHT - 4) * LINE_NS, header_address(7), flushes);
    peak_flushes = level_max;
    $display("[%0t] host: host reads alone: %0d one-word reads, write FIFO peak %0d, then %0d cut reads, peak %0d",
             $time, polls, peak_polls, flushes, peak_flushes);
    if (peak_polls > 360 || peak_flushes > 360)
      fail($sformatf("write FIFO peak %0d and %0d under host reads, above the bound of 360", peak_polls, peak_flushes));

    // Sensor frame 1, slower SDRAM alone
    t = capture_start_ns(c, 1);
    delay_until(t - 2.0 * LINE_NS);
    expect_reg(CAP_STATUS, 32'h100, 32'h000, "CAP_STATUS overflow after host reads alone");
    write_reg(CAP_STATUS, 32'h300);
    write_reg(IRQ_STATUS, 32'h7f);
    level_max = 0;
    throttle = 1'b1;
    delay_until(t + real'(HEIGHT + 2) * LINE_NS);
    peak_throttle = level_max;
    $display("[%0t] host: slower SDRAM alone: write FIFO peak %0d", $time, peak_throttle);
    expect_reg(CAP_STATUS, 32'h300, 32'h000, "CAP_STATUS after the slower SDRAM alone");
    expect_reg(IRQ_STATUS, 32'h40, 32'h00, "IRQ_STATUS error bit after the slower SDRAM alone");
    if (overflows != 0)
      fail($sformatf("%0d overflows before the host reads meet the slower SDRAM", overflows));

    // Sensor frame 2, both
    t = capture_start_ns(c, over_frame);
    delay_until(t + 4.0 * LINE_NS);
    level_max = 0;
    polls = 0;
    underruns_before = underruns;
    if (fault == "no_polls") delay_until(t + 70.0 * LINE_NS);
    else poll_until(t + 70.0 * LINE_NS, header_address(7), polls);
    peak_both = level_max;
    throttle = 1'b0;
    over_line = -1;
    if (overflow_ns > t - LINE_NS)
      over_line = int'($floor((overflow_ns - sched_ns[c][sched_index(c, overflow_ns)]) / LINE_NS));
    $display("[%0t] host: host reads with the slower SDRAM: %0d one-word reads, %0d of them underran, write FIFO peak %0d, %0d overflow in line %0d",
             $time, polls, underruns - underruns_before, peak_both, overflows, over_line);
    if (overflows != 1)
      fail($sformatf("%0d write FIFO overflows in sensor frame %0d, one expected", overflows, over_frame));
    expect_reg(CAP_STATUS, 32'h100, 32'h100, "CAP_STATUS overflow");
    expect_reg(IRQ_STATUS, 32'h40, 32'h40, "IRQ_STATUS error bit after the overflow");

    // Sensor frame 3, the next capture
    write_reg(IRQ_STATUS, 32'h7f);
    write_reg(IRQ_ENABLE, 32'h01);
    t = middle_ns(c, over_frame + 1);
    delay_until(t);
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    check_freeze(c, index, 0, t, "capture after the overflow", number);
    if (number < 0) return;
    if (vector_frame(c, index) != over_frame + 1)
      fail($sformatf("the trigger frame is sensor frame %0d, not %0d", vector_frame(c, index), over_frame + 1));

    // Ring with the dropped frame not valid
    over_number = -1;
    for (int n = number - 7; n <= number; n++)
      if (n >= 0 && vector_frame(c, index - (number - n)) == over_frame) over_number = n;
    over_slot = over_number % 8;
    if (over_number < 0) begin
      fail("the frame with the overflow is not in the ring");
      return;
    end
    valid = ring_valid(c, number, index, 0) & ~(8'd1 << over_slot);
    expect_reg(CAP_VALID, 32'hff, 32'(valid), "CAP_VALID after the overflow");
    for (int n = number - 7; n <= number; n++)
      if (n < 0 || n % 8 != over_slot)
        check_header(((n % 8) + 8) % 8, c, n < 0 ? -1 : n, vector_frame(c, index - (number - n)),
                     "capture after the overflow");

    read_header(over_slot, header);
    kept = int'(header[3]);
    $display("[%0t] host: frame with the overflow, slot %0d: %08x %08x %08x %08x, %0d lines kept, overflow in line %0d",
             $time, over_slot, header[0], header[1], header[2], header[3], kept, over_line);
    if (header[0] !== 32'(c) || header[1] !== 32'(over_number) ||
        header[2] !== {16'(frame_tlong[c][over_frame]), 16'(frame_tshort[c][over_frame])} ||
        kept < 1 || kept >= HEIGHT)
      fail($sformatf("frame with the overflow: slot %0d header %08x %08x %08x %08x, expected %08x %08x %04x%04x and 1 to %0d lines",
                     over_slot, header[0], header[1], header[2], header[3], c, over_number, 16'(frame_tlong[c][over_frame]),
                     16'(frame_tshort[c][over_frame]), HEIGHT - 1));
    if (kept < over_line - 1 || kept > over_line + 1)
      fail($sformatf("frame with the overflow kept %0d lines, the overflow came in line %0d", kept, over_line));

    // Lines before the overflow read back, and none after it written
    mismatches = 0;
    for (int y = 0; y < kept && y < HEIGHT; y++) begin
      stream_read(line_address(over_slot, y), LINE_WORDS, words);
      for (int w = 0; w < LINE_WORDS; w++)
        if (words[w] !== expected_word(over_frame, y, w)) mismatches++;
    end
    if (mismatches > 0)
      fail($sformatf("frame with the overflow: %0d words of its %0d kept lines differ", mismatches, kept));
    unwritten = 0;
    for (int y = kept + 1; y < HEIGHT; y++)
      if (line_unwritten(over_slot, y)) unwritten++;
    $display("[%0t] host: frame with the overflow: %0d kept lines bit-exact over QSPI, %0d of lines %0d to %0d never written",
             $time, kept, unwritten, kept + 1, HEIGHT - 1);
    if (unwritten != HEIGHT - 1 - kept)
      fail($sformatf("frame with the overflow: %0d lines after line %0d written", HEIGHT - 1 - kept - unwritten, kept));

    // The frames under host reads alone and under the slower SDRAM alone
    for (int n = number - 7; n < number; n++)
      if (n >= 0 && n % 8 != over_slot && vector_frame(c, index - (number - n)) >= 0)
        backdoor_frame(n % 8, c, vector_frame(c, index - (number - n)), "frame before the overflow");

    // The sticky bit clears by a write of 1
    expect_reg(CAP_STATUS, 32'h100, 32'h100, "CAP_STATUS overflow kept");
    write_reg(CAP_STATUS, 32'h100);
    expect_reg(CAP_STATUS, 32'h100, 32'h000, "CAP_STATUS overflow cleared");

    check_frame(number % 8, c, vector_frame(c, index), "capture after the overflow");
    if (overflows != 1)
      fail($sformatf("%0d write FIFO overflows in the run, one expected", overflows));
  endtask

  // QSPI edges of the command in progress, counted from chip select
  int  qspi_edges = 0;
  real handover_ns = -1.0, deadline_ns = -1.0, last_dummy_ns = -1.0;

  always @(negedge qspi_cs_n) qspi_edges = 0;

  always @(posedge qspi_sck)
    if (qspi_cs_n === 1'b0) begin
      qspi_edges++;
      if (qspi_edges == 8)  handover_ns = $realtime;
      if (qspi_edges == 19) deadline_ns = $realtime;
      if (qspi_edges == 22) last_dummy_ns = $realtime;
    end

  // AUTO REFRESH on the SDRAM pins, and the refresh, flush, first prefetch
  // FIFO write and first READ of one stream read. Edges count clk_sdr.
  int  pin_refreshes = 0;
  real pin_refresh_ns = -1.0;
  bit  read_watch = 1'b0;
  int  sdr_edges = 0;
  int  watch_refresh_edge, watch_flush_edge, watch_write_edge;
  real watch_refresh_ns, watch_read_ns, watch_write_ns;

  always @(posedge sdram_clk) begin
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === CMD_REFRESH) begin
      pin_refreshes++;
      pin_refresh_ns = $realtime;
      if (read_watch && watch_refresh_ns < 0.0) watch_refresh_ns = $realtime;
    end
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === CMD_READ && read_watch &&
        watch_flush_edge >= 0 && watch_read_ns < 0.0)
      watch_read_ns = $realtime;
  end

  always @(posedge probe_clk_sdr) begin
    sdr_edges++;
    if (read_watch) begin
      if (probe_refresh_chosen === 1'b1 && watch_refresh_edge < 0) watch_refresh_edge = sdr_edges;
      if (probe_st_flush === 1'b1) begin
        watch_flush_edge = sdr_edges;
        watch_write_edge = -1;
      end else if (probe_st_we === 1'b1 && watch_flush_edge >= 0 && watch_write_edge < 0) begin
        watch_write_edge = sdr_edges;
        watch_write_ns = $realtime;
      end
    end
  end

  task automatic start_watch();
    watch_refresh_edge = -1;
    watch_flush_edge = -1;
    watch_write_edge = -1;
    watch_refresh_ns = -1.0;
    watch_read_ns = -1.0;
    watch_write_ns = -1.0;
    read_watch = 1'b1;
  endtask

  // Refresh interval counter of the controller, to time reads while the
  // capture writes
  logic [9:0] probe_interval;

`ifndef HOST_PINS_ONLY
  assign probe_interval = tb_top.dut.u_capture.u_sdram.interval_count;
`else
  assign probe_interval = '0;
`endif

  localparam int  REFRESH_CYCLES = 936;
  localparam int  TRIAL_WORDS    = 16;
  localparam real AIM_FIRST_NS   = -50.0;
  localparam real AIM_STEP_NS    = 4.0;
  localparam real SDR_NS         = 1000.0 / 120.0;

  int  refresh_met = 0;
  int  refresh_latency_max = 0;
  real refresh_slack_min = 1.0e9;
  int  read_latency_max = 0;
  real read_slack_min = 1.0e9;

  // One stream read of TRIAL_WORDS words from a slot line, with chip select
  // falling at start_ns, and its timing against the refresh
  task automatic refresh_read(input string what, input int i, input real start_ns, input int slot, input int f,
                              input int y, input int first_word);
    int wrong, latency, flush_after, underruns_before;
    real window_ns, into_ns, slack_ns;
    logic [31:0] words [];
    bit in_window;
    string refresh_text;

    delay_until(start_ns - 1000.0);
    start_watch();
    underruns_before = underruns;
    delay_until(start_ns);
    stream_read(line_address(slot, y) + 24'(first_word), TRIAL_WORDS, words);
    read_watch = 1'b0;

    wrong = 0;
    for (int w = 0; w < TRIAL_WORDS; w++)
      if (words[w] !== expected_word(f, y, first_word + w)) wrong++;
    window_ns = last_dummy_ns - handover_ns;
    into_ns = watch_refresh_ns - handover_ns;
    in_window = watch_refresh_ns > handover_ns && watch_refresh_ns <= last_dummy_ns &&
                watch_read_ns > watch_refresh_ns;
    latency = watch_write_edge - watch_flush_edge;
    flush_after = watch_flush_edge - watch_refresh_edge;
    slack_ns = deadline_ns - watch_write_ns;
    if (watch_refresh_ns < 0.0)
      refresh_text = "no AUTO REFRESH before the read ended";
    else if (flush_after < 0)
      refresh_text = $sformatf("AUTO REFRESH %0.1f ns after the last address edge (dummy clocks to %0.1f ns), chosen %0d clk_sdr after the flush",
                               into_ns, window_ns, -flush_after);
    else
      refresh_text = $sformatf("AUTO REFRESH %0.1f ns after the last address edge (dummy clocks to %0.1f ns), chosen %0d clk_sdr before the flush",
                               into_ns, window_ns, flush_after);
    if (in_window) refresh_text = {refresh_text, ", in the dummy clocks"};
    $display("[%0t] host: %s, stream read %0d, line %0d word %0d: %s, first prefetch write %0d clk_sdr after the flush and %0.1f ns before edge 19, %0d words wrong",
             $time, what, i, y, first_word, refresh_text, latency, slack_ns, wrong);
    if (wrong > 0)
      fail($sformatf("%s, stream read %0d, AUTO REFRESH %0.1f ns after its last address edge: %0d of %0d words wrong, the first %08x, model %08x",
                     what, i, into_ns, wrong, TRIAL_WORDS, words[0], expected_word(f, y, first_word)));
    if (underruns != underruns_before)
      fail($sformatf("%s, stream read %0d underran", what, i));
    if (watch_write_ns < 0.0)
      fail($sformatf("%s, stream read %0d: no prefetch FIFO write", what, i));
    else if (slack_ns <= 0.0)
      fail($sformatf("%s, stream read %0d: first prefetch write %0.1f ns after edge 19", what, i, -slack_ns));
    if (latency > read_latency_max) read_latency_max = latency;
    if (watch_write_ns >= 0.0 && slack_ns < read_slack_min) read_slack_min = slack_ns;
    if (in_window) begin
      refresh_met++;
      if (latency > refresh_latency_max) refresh_latency_max = latency;
      if (slack_ns < refresh_slack_min) refresh_slack_min = slack_ns;
    end
  endtask

  // Stream reads timed so that the controller's AUTO REFRESH lands near
  // their handover edge, first while the capture writes sensor frame 0 and
  // then from the frozen ring. While the capture writes, each refresh waits
  // for a gap in the write stream and closes the write row, so the aim only
  // comes from the refresh counter and the hits fall where they may. With
  // the ring frozen the bus carries only the refresh and these reads, and
  // every refresh follows the last one by exactly one interval.
  task automatic case_stream_refresh();
    int c, index, number, f, slot, count, line, writing_met, first_index;
    real t, period_ns, due_ns, start_ns, tick_ns, lead_ns, frame0_ns;
    real base_ns [3];
    logic [31:0] words [];
    logic [31:0] value;
    c = 0;
    load_frames(c);
    load_lograd(c);
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(c));

    // Reads of lines already written while the capture writes sensor frame
    // 0, aimed from the refresh counter. The first refresh gives the lead of
    // the AUTO REFRESH on the pins over the counter's tick.
    frame0_ns = capture_start_ns(c, 0);
    delay_until(frame0_ns + 8.0 * LINE_NS);
    first_index = sched_index(c, $realtime);
    if (vector_frame(c, first_index) != 0)
      fail($sformatf("scheduler frame %0d is not sensor frame 0", first_index));
    frame0_ns = sched_ns[c][first_index];
    read_reg(CAP_FRAME, value);
    slot = int'(value) % 8;
    @(posedge probe_clk_sdr);
    tick_ns = $realtime + real'(REFRESH_CYCLES - 1 - int'(probe_interval)) * SDR_NS;
    count = pin_refreshes;
    wait (pin_refreshes > count && pin_refresh_ns > tick_ns);
    lead_ns = pin_refresh_ns - tick_ns;
    $display("[%0t] host: AUTO REFRESH %0.1f ns after the refresh counter's tick while the capture writes", $time,
             lead_ns);
    for (int i = 0; $realtime < frame0_ns + real'(HEIGHT - 12) * LINE_NS; i++) begin
      @(posedge probe_clk_sdr);
      tick_ns = $realtime + real'(REFRESH_CYCLES - 1 - int'(probe_interval)) * SDR_NS;
      due_ns = tick_ns + lead_ns;
      start_ns = due_ns - (AIM_FIRST_NS + real'(i % 40) * AIM_STEP_NS) - 8.0 * host.period_ns;
      if (fault == "far") start_ns -= 2500.0;
      if (start_ns - 1000.0 < $realtime) start_ns += real'(REFRESH_CYCLES) * SDR_NS;
      line = int'($floor((start_ns - frame0_ns) / LINE_NS)) - 4;
      refresh_read("capture writing", i, start_ns, slot, 0, line, (13 * i) % (LINE_WORDS - TRIAL_WORDS));
    end
    writing_met = refresh_met;

    // Frozen ring, its frame the one read from here on
    t = middle_ns(c, 1);
    delay_until(t);
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    check_freeze(c, index, 0, t, "capture for the stream reads", number);
    if (number < 0) return;
    f = vector_frame(c, index);
    slot = number % 8;
    check_header(slot, c, number, f, "capture for the stream reads");
    if (f < 0) return;

    // Refresh period, with a row left open by a read before each refresh as
    // in the reads that follow
    for (int k = 0; k < 3; k++) begin
      count = pin_refreshes;
      wait (pin_refreshes > count);
      base_ns[k] = pin_refresh_ns;
      #(1000.0);
      stream_read(line_address(slot, k), TRIAL_WORDS, words);
      for (int w = 0; w < TRIAL_WORDS; w++)
        if (words[w] !== expected_word(f, k, w))
          fail($sformatf("stream read before the frozen reads, line %0d word %0d is %08x, model %08x", k, w, words[w],
                         expected_word(f, k, w)));
    end
    period_ns = base_ns[2] - base_ns[1];
    $display("[%0t] host: AUTO REFRESH every %0.3f ns with the ring frozen", $time, period_ns);
    if (period_ns < real'(REFRESH_CYCLES) * SDR_NS - 1.0 || period_ns > real'(REFRESH_CYCLES) * SDR_NS + 1.0)
      fail($sformatf("AUTO REFRESH every %0.3f ns, not %0d clk_sdr", period_ns, REFRESH_CYCLES));

    for (int i = 0; i < 40; i++) begin
      due_ns = base_ns[2] + real'(i + 1) * period_ns;
      start_ns = due_ns - (AIM_FIRST_NS + real'(i) * AIM_STEP_NS) - 8.0 * host.period_ns;
      if (fault == "far") start_ns -= 2500.0;
      refresh_read("ring frozen", i, start_ns, slot, f, (7 * i + 3) % HEIGHT, (13 * i) % (LINE_WORDS - TRIAL_WORDS));
    end

    $display("[%0t] host: %0d stream reads with the capture writing and %0d from the frozen ring had an AUTO REFRESH in their dummy clocks",
             $time, writing_met, refresh_met - writing_met);
    if (refresh_met > 0)
      $display("[%0t] host: first prefetch write up to %0d clk_sdr after the flush and at least %0.1f ns before edge 19 in those, up to %0d and %0.1f ns in all reads",
               $time, refresh_latency_max, refresh_slack_min, read_latency_max, read_slack_min);
    if (refresh_met - writing_met < 3)
      fail($sformatf("%0d stream reads met an AUTO REFRESH in their dummy clocks, at least 3 expected",
                     refresh_met - writing_met));
    expect_reg(CAP_STATUS, 32'h200, 32'h000, "CAP_STATUS underrun after the stream reads");
  endtask

  // Stream reads meeting a refresh forced at priority 1
  // --------------------------------------------------

  // Short stream reads back to back hold every refresh off, because each
  // flush's first refill outranks a refresh until seven are postponed. From
  // then on every refresh interval forces one AUTO REFRESH past the first
  // refills, which lands in the dummy clocks of one of the reads.
  logic [3:0] probe_debt;

`ifndef HOST_PINS_ONLY
  assign probe_debt = tb_top.dut.u_capture.u_sdram.debt;
`else
  assign probe_debt = '0;
`endif

  int  debt_max = 0;
  int  forced_refreshes = 0;
  bit  forced_watch = 1'b0;
  real forced_ns = -1.0;

  always @(posedge probe_clk_sdr) begin
    if (int'(probe_debt) > debt_max) debt_max = int'(probe_debt);
    if (probe_refresh_chosen === 1'b1 && probe_debt >= 4'd7) begin
      forced_refreshes++;
      if (read_watch && forced_ns < 0.0) forced_ns = $realtime;
    end
  end

  // One stream read of no words, which flushes and cuts the running refill
  task automatic filler_read(input int slot);
    logic [31:0] none [];
    stream_read(line_address(slot, 0), 0, none);
  endtask

  localparam int  URGENT_TRIALS = 32;
  localparam real FILLER_NS     = 500.0;

  task automatic case_stream_refresh_urgent();
    int c, index, number, f, slot, met, late, y, first_word, latency, latency_max, underruns_before;
    int pieces, wrong;
    real t, slack_ns, slack_min, tick_ns, target_ns, lead_ns, into_ns, aim_error;
    logic [31:0] words [];
    string forced_text, underrun_text;
    c = 0;
    load_frames(c);
    load_lograd(c);
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(c));

    t = middle_ns(c, 1);
    delay_until(t);
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    check_freeze(c, index, 0, t, "capture for the urgent refresh", number);
    if (number < 0) return;
    f = vector_frame(c, index);
    slot = number % 8;
    check_header(slot, c, number, f, "capture for the urgent refresh");
    if (f < 0) return;

    // Reads of no words, at the tightest chip-select timing, until six
    // refreshes are postponed
    host.tightest();
    t = $realtime;
    while (probe_debt < 4'd6 && $realtime < t + 100000.0) filler_read(slot);
    $display("[%0t] host: refresh debt %0d after %0.1f us of stream reads of no words", $time, probe_debt,
             ($realtime - t) / 1000.0);

    // Each trial aims the handover of a one-word read at the tick that makes
    // the debt seven, from 200 ns before it to 110 ns after it. Reads of no
    // words fill the time before, each with a gap short enough that the
    // refill it started is still running when the next flush comes. The aim
    // takes the error of the trial before, because the host model's own
    // command timing is not derived here.
    met = 0;
    late = 0;
    aim_error = 0.0;
    latency_max = 0;
    slack_min = 1.0e9;
    for (int i = 0; i < URGENT_TRIALS; i++) begin
      if (probe_debt != 4'd6) begin
        fail($sformatf("trial %0d: refresh debt %0d before the aim, 6 expected", i, probe_debt));
        break;
      end
      @(posedge probe_clk_sdr);
      tick_ns = $realtime + real'(REFRESH_CYCLES - 1 - int'(probe_interval)) * SDR_NS;
      target_ns = tick_ns - 200.0 + real'(i) * 10.0;
      if (fault == "spaced") target_ns += 2500.0;
      lead_ns = host.cs_high_ns + host.cs_setup_ns + 7.0 * host.period_ns + aim_error;
      if (target_ns - lead_ns - $realtime < 6.0 * FILLER_NS) begin
        tick_ns   += real'(REFRESH_CYCLES) * SDR_NS;
        target_ns += real'(REFRESH_CYCLES) * SDR_NS;
      end
      pieces = int'($floor((target_ns - lead_ns - $realtime) / FILLER_NS));
      host.gap_ns = (target_ns - lead_ns - $realtime - real'(pieces) * FILLER_NS) / real'(pieces);
      for (int p = 0; p < pieces; p++) filler_read(slot);
      host.gap_ns = 0.0;
      if (fault == "spaced") #(3000.0);

      y = (7 * i + 3) % HEIGHT;
      first_word = (13 * i) % (LINE_WORDS - 1);
      start_watch();
      forced_ns = -1.0;
      underruns_before = underruns;
      stream_read(line_address(slot, y) + 24'(first_word), 1, words);
      read_watch = 1'b0;
      aim_error = handover_ns - target_ns + aim_error;
      wrong = (words[0] !== expected_word(f, y, first_word)) ? 1 : 0;
      latency = watch_write_edge - watch_flush_edge;
      slack_ns = deadline_ns - watch_write_ns;
      into_ns = forced_ns - handover_ns;
      // Icarus takes no ternary between a literal and a string
      if (forced_ns < 0.0) forced_text = "no AUTO REFRESH forced";
      else if (forced_ns > handover_ns && forced_ns <= last_dummy_ns)
        forced_text = $sformatf("AUTO REFRESH forced at debt 7 chosen %0.1f ns after the last address edge, in the dummy clocks", into_ns);
      else
        forced_text = $sformatf("AUTO REFRESH forced at debt 7 chosen %0.1f ns after the last address edge", into_ns);
      underrun_text = "";
      if (underruns != underruns_before) underrun_text = ", underrun";
      $display("[%0t] host: trial %0d, line %0d word %0d: handover %0.1f ns from the debt's step to 7 (aimed at %0.1f), %s, first prefetch write %0d clk_sdr after the flush and %0.1f ns before edge 19, %0d words wrong%s",
               $time, i, y, first_word, handover_ns - tick_ns, target_ns - tick_ns, forced_text,
               latency, slack_ns, wrong, underrun_text);
      if (forced_ns > handover_ns && forced_ns <= last_dummy_ns) begin
        met++;
        if (latency > latency_max) latency_max = latency;
        if (slack_ns < slack_min) slack_min = slack_ns;
        if (watch_write_ns < 0.0 || slack_ns <= 0.0) late++;
      end
      if (wrong != 0)
        fail($sformatf("trial %0d, line %0d word %0d: %08x, model %08x", i, y, first_word, words[0],
                       expected_word(f, y, first_word)));
      if (underruns != underruns_before)
        fail($sformatf("trial %0d underran", i));
      if (watch_write_ns < 0.0)
        fail($sformatf("trial %0d: no prefetch FIFO write", i));
      else if (slack_ns <= 0.0)
        fail($sformatf("trial %0d: first prefetch write %0.1f ns after edge 19", i, -slack_ns));

      // Back to six postponed. The forced refresh comes after a short refill,
      // and the refreshes owed after it can follow in the gap before the next
      // flush, so this can take four intervals.
      t = $realtime;
      while (probe_debt != 4'd6 && $realtime < t + 40000.0) filler_read(slot);
    end
    host.relaxed();
    $display("[%0t] host: refresh debt up to %0d, %0d AUTO REFRESH forced at priority 1, %0d in the dummy clocks of a one-word read",
             $time, debt_max, forced_refreshes, met);
    if (met > 0)
      $display("[%0t] host: in those reads the first prefetch write came up to %0d clk_sdr after the flush and at least %0.1f ns before edge 19, %0d reads late",
               $time, latency_max, slack_min, late);
    if (met < 3)
      fail($sformatf("%0d stream reads met an AUTO REFRESH forced at priority 1 in their dummy clocks, at least 3 expected", met));
    expect_reg(CAP_STATUS, 32'h200, 32'h000, "CAP_STATUS underrun after the stream reads");
  endtask

  // Freeze read under stream reads
  // ------------------------------

  // From four lines before the end of the trigger frame the host sends a
  // stream read and a CAP_STATUS read in turn, and the first command after
  // the status shows the freeze reads the trigger slot's header, the next its
  // last line. Every stream read flushes and restarts the prefetch fill,
  // whose refills go ahead of writes below the half-full mark, so the frame's
  // last words wait in the controller while the host polls. With the
  // host_fault early the host reads the slot at the end of the trigger frame
  // without waiting for the status.
  task automatic case_freeze_read();
    int c, index, number, slot, f, polls, underruns_before, other_slot;
    real start_ns, end_ns, final_ns, shown_ns;
    logic [31:0] value, header_word;
    logic [31:0] words [];
    bit started;
    c = 0;
    load_frames(c);
    load_lograd(c);
    write_reg(IRQ_ENABLE, 32'h01);
    write_reg(CAP_CTRL, 32'h0000_0010 | 32'(c));

    delay_until(middle_ns(c, 1));
    index = trigger_frame(c, $realtime);
    pulse_trigger();
    f = vector_frame(c, index);
    read_reg(TRIG_INFO, value);
    number = int'(value[31:3]);
    slot = number % 8;
    other_slot = number > 0 ? (slot + 7) % 8 : slot;
    if (f < 0 || index >= sched_count[c]) begin
      fail("the trigger frame has no sensor frame or no frame start");
      return;
    end

    // Stream reads and status polls until the freeze shows
    start_ns = sched_ns[c][index] + real'(HEIGHT - 4) * LINE_NS;
    end_ns = sched_ns[c][index] + real'(HEIGHT) * LINE_NS;
    delay_until(start_ns);
    polls = 0;
    final_ns = -1.0;
    underruns_before = underruns;
    host.tightest();
    do begin
      stream_read(line_address(other_slot, polls % HEIGHT), 4, words);
      header_word = sdram.peek(header_address(slot));
      if (final_ns < 0.0 && header_word[31] === 1'b1) final_ns = $realtime;
      if (fault == "early" && $realtime > end_ns + LINE_NS / 2.0) break;
      read_reg(CAP_STATUS, value);
      polls++;
    end while (value[1:0] !== FROZEN && $realtime < end_ns + 2.0 * FRAME_NS);
    host.relaxed();
    shown_ns = $realtime;

    // The first command after the freeze shows, then the last line
    check_header(slot, c, number, f, "freeze read");
    check_line(slot, c, f, HEIGHT - 1, "freeze read");

    $display("[%0t] host: freeze read: %0d stream reads and polls from line %0d of the trigger frame, %0d underran",
             $time, polls, HEIGHT - 4, underruns - underruns_before);
    if (final_ns >= 0.0)
      $display("[%0t] host: freeze read: slot %0d final header in the SDRAM by %0.2f us after the last active line",
               $time, slot, (final_ns - end_ns) / 1000.0);
    else
      $display("[%0t] host: freeze read: slot %0d final header not yet in the SDRAM at the last poll", $time, slot);
    if (index + 1 < sched_count[c])
      $display("[%0t] host: freeze read: CAP_STATUS read frozen %0.2f us after the freeze frame start", $time,
               (shown_ns - sched_ns[c][index + 1]) / 1000.0);
    if (value[1:0] !== FROZEN) begin
      fail($sformatf("freeze read: CAP_STATUS %08x, never frozen", value));
      return;
    end
    freeze_on_time(c, irq_fall_ns, index + 1, index, 0, "freeze read", started);
    expect_reg(IRQ_STATUS, 32'h1, 32'h1, "freeze read IRQ_STATUS frozen");
    expect_reg(CAP_VALID, 32'hff, 32'(ring_valid(c, number, index, 0)), "freeze read CAP_VALID");
    backdoor_frame(slot, c, f, "freeze read");
  endtask

  // Ghost rejection: N table loads, the test state and GHOST_COUNT
  // ---------------------------------------------------------------

  localparam logic [23:0] N_ADDR      = 24'h180;
  localparam logic [23:0] N_DATA      = 24'h184;
  localparam logic [23:0] N_CTRL      = 24'h188;
  localparam logic [23:0] GHOST_COUNT = 24'h18C;
  localparam logic [31:0] N_ENABLE = 32'h01, N_COMPLETE = 32'h02, N_COMMIT = 32'h04, N_REFUSED = 32'h08,
                          N_ACTIVE = 32'h10;

  // Per channel and vector frame: test state, table (1 the loaded one) and
  // the model's count of replaced pixels
  int          ghost_on    [4][MAX_FRAMES];
  int          ghost_table [4][MAX_FRAMES];
  int          ghost_model [4][MAX_FRAMES];
  logic [17:0] n_table [1024];
  real         write_ns = 450.0;

  function automatic logic [23:0] n_register(input logic [23:0] base, input int c);
    return base + 24'(16 * c);
  endfunction

  task automatic load_ghost_vectors();
    string name;
    int fd, count, c, f, on, which, model, state, rows;
    name = {vector_dir, "/ghost.txt"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
      return;
    end
    rows = 0;
    forever begin
      count = $fscanf(fd, "%d %d %d %d %d %d\n", c, f, on, which, model, state);
      if (count != 6) break;
      if (c < 0 || c > 3 || f < 0 || f >= MAX_FRAMES) begin
        fail($sformatf("%s row %0d names channel %0d frame %0d", name, rows + 1, c, f));
        break;
      end
      ghost_on[c][f]    = on;
      ghost_table[c][f] = which;
      ghost_model[c][f] = model;
      rows++;
    end
    $fclose(fd);
    if (count != -1 || rows == 0) fail({name, " does not parse"});

    name = {vector_dir, "/n_table.hex"};
    foreach (n_table[i]) n_table[i] = 18'h3ffff;
    $readmemh(name, n_table);
    if (n_table[1023] === 18'h3ffff) fail({name, " is short"});
    if (fault == "n_table")
      for (int z = 200; z < 600; z++) n_table[z] = n_table[z] + 18'd4096;
    for (int channel = 0; channel < 4; channel++) load_frames(channel);
  endtask

  // Vector frame of timeline frame f, which differ after a restart
  function automatic int ghost_frame(input int c, input int f);
    return tb_top.restart ? bench_frame(c, f, 3) : f;
  endfunction

  // Line 8 of the merge of sensor frame f, where the frame start has moved
  // the count and the test state and the loss of a stop is still to come
  function automatic real early_ns(input int c, input int f);
    return sensor_frame_ns(c, f) + LEAD_NS + 8.0 * LINE_NS;
  endfunction

  // The count of frame f - 1 if that frame ran whole, 0 after a reset
  function automatic int expected_count(input int c, input int f);
    if (f < 1 || frame_state[c][f-1] != LIVE) return 0;
    return ghost_model[c][ghost_frame(c, f - 1)];
  endfunction

  task automatic check_ghost_frame(input int c, input int f);
    logic [31:0] value;
    int expected;
    string what;
    what = $sformatf("sensor frame %0d of channel %0d", f, c);
    expected = expected_count(c, f);
    if (fault == "ghost_count" && c == 0 && f == 1) expected++;
    read_reg(n_register(GHOST_COUNT, c), value);
    if (value !== 32'(expected))
      fail($sformatf("%s: GHOST_COUNT[%0d] reads %0d, %0d expected", what, c, value, expected));
    read_reg(n_register(N_CTRL, c), value);
    if (value[4] !== 1'(ghost_on[c][ghost_frame(c, f)]))
      fail($sformatf("%s: N_CTRL[%0d] reads %02x, active %0d expected", what, c, value,
                     ghost_on[c][ghost_frame(c, f)]));
    $display("[%0t] host: %s: GHOST_COUNT %0d, N_CTRL %02x", $time, what, expected, value);
  endtask

  task automatic expect_n_ctrl(input int c, input logic [31:0] value, input string what);
    expect_reg(n_register(N_CTRL, c), 32'h1f, value, $sformatf("%s: N_CTRL[%0d]", what, c));
  endtask

  task automatic wait_live(input int c, input real deadline_ns, input string what);
    logic [31:0] value;
    do begin
      read_reg(CH_STATUS, value);
      if (value[8*c] !== 1'b1) #2000;
    end while (value[8*c] !== 1'b1 && $realtime < deadline_ns);
    if (value[8*c] !== 1'b1)
      fail($sformatf("%s: channel %0d not live by %0.1f us", what, c, deadline_ns / 1000.0));
  endtask

  // Clear the enable and poll until active falls, which must be at the
  // start of the merge of sensor frame f
  task automatic disable_test(input int c, input int f);
    logic [31:0] value;
    real deadline;
    write_reg(n_register(N_CTRL, c), 32'h0);
    deadline = early_ns(c, f);
    do read_reg(n_register(N_CTRL, c), value);
    while (value[4] === 1'b1 && $realtime < deadline);
    if (value[4] !== 1'b0)
      fail($sformatf("N_CTRL[%0d] active still set at line 8 of sensor frame %0d", c, f));
    else if (vector_frame(c, sched_index(c, $realtime)) != f)
      fail($sformatf("N_CTRL[%0d] active fell in scheduler frame %0d, not at the start of sensor frame %0d", c,
                     sched_index(c, $realtime), f));
    else
      $display("[%0t] host: N_CTRL[%0d] active read 0 %0.2f us after the frame start of sensor frame %0d", $time,
               c, ($realtime - sched_ns[c][sched_index(c, $realtime)]) / 1000.0, f);
  endtask

  // N_DATA writes of entries first to last - 1, each timed
  task automatic write_entries(input int c, input int first, input int last);
    real started;
    started = $realtime;
    for (int z = first; z < last; z++)
      write_reg(n_register(N_DATA, c), 32'(n_table[z]));
    if (last > first) write_ns = ($realtime - started) / real'(last - first);
  endtask

  // Every channel films fast motion with the test on. GHOST_COUNT and the
  // active bit of every channel are read early in every frame.
  task automatic case_ghost_motion();
    load_ghost_vectors();
    for (int c = 0; c < 4; c++) expect_n_ctrl(c, N_ENABLE | N_COMPLETE, "after reset");
    for (int f = 0; f < frames[0]; f++)
      for (int c = 0; c < 4; c++) begin
        delay_until(early_ns(c, f));
        check_ghost_frame(c, f);
      end
  endtask

  // A load of channel 2 in live video: a refused write, the enable cleared
  // and the active bit polled, 1,024 entries, a commit, then the enable off
  // and on again at frame starts
  task automatic case_ntable();
    int c;
    c = 2;
    load_ghost_vectors();
    wait_live(c, sensor_frame_ns(c, 0), "before sensor frame 0");
    delay_until(early_ns(c, 0));
    check_ghost_frame(c, 0);
    expect_n_ctrl(c, N_ACTIVE | N_ENABLE | N_COMPLETE, "frame 0");

    // A write while the test is on is refused and clears complete
    write_reg(n_register(N_ADDR, c), 32'd341);
    write_reg(n_register(N_DATA, c), 32'h3ffff);
    expect_n_ctrl(c, N_ACTIVE | N_REFUSED | N_ENABLE, "N_DATA while active");
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd341, "N_ADDR after the refused write");
    expect_reg(IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS N write refused");
    write_reg(n_register(N_CTRL, c), N_REFUSED | N_ENABLE);
    write_reg(IRQ_STATUS, 32'h20);
    expect_n_ctrl(c, N_ACTIVE | N_ENABLE, "refused cleared");
    expect_reg(IRQ_STATUS, 32'h20, 32'h00, "IRQ_STATUS bit 5 cleared");

    // Enable off, so the test is off from frame 1. Until that frame start
    // active alone refuses a write.
    delay_until(middle_ns(c, 0));
    write_reg(n_register(N_CTRL, c), 32'h0);
    write_reg(n_register(N_DATA, c), 32'h3ffff);
    expect_n_ctrl(c, N_ACTIVE | N_REFUSED, "N_DATA with enable clear and the test still on");
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd341, "N_ADDR after the write refused by active");
    write_reg(n_register(N_CTRL, c), N_REFUSED);
    write_reg(IRQ_STATUS, 32'h20);
    disable_test(c, 1);
    check_ghost_frame(c, 1);

    // The load, committed in frame 2
    write_reg(n_register(N_ADDR, c), 32'd0);
    write_entries(c, 0, 1024);
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after 1,024 writes");
    expect_n_ctrl(c, 32'h0, "after the load");
    $display("[%0t] host: N table of channel %0d loaded, %0.1f ns a write", $time, c, write_ns);
    if ($realtime > middle_ns(c, 2)) fail("the N table load ends after the middle of sensor frame 2");
    delay_until(middle_ns(c, 2));
    check_ghost_frame(c, 2);
    write_reg(n_register(N_CTRL, c), N_COMMIT | N_ENABLE);
    expect_n_ctrl(c, N_ENABLE | N_COMPLETE, "after the commit");

    // On at frame 3, off at 4, on again at 5
    delay_until(early_ns(c, 3));
    check_ghost_frame(c, 3);
    expect_n_ctrl(c, N_ACTIVE | N_ENABLE | N_COMPLETE, "frame 3");
    delay_until(middle_ns(c, 3));
    write_reg(n_register(N_CTRL, c), 32'h0);
    expect_n_ctrl(c, N_ACTIVE | N_COMPLETE, "enable cleared in frame 3");
    delay_until(early_ns(c, 4));
    check_ghost_frame(c, 4);
    expect_n_ctrl(c, N_COMPLETE, "frame 4");
    delay_until(middle_ns(c, 4));
    write_reg(n_register(N_CTRL, c), N_ENABLE);
    expect_n_ctrl(c, N_ENABLE | N_COMPLETE, "enable set in frame 4");
    for (int f = 5; f < frames[c]; f++) begin
      delay_until(early_ns(c, f));
      check_ghost_frame(c, f);
    end
  endtask

  // rst_n in the middle of a load of channel 2, then the rest of the load
  // and a commit, which is ignored, and a whole load with its commit. The
  // test is off from sensor frame 0 until that commit.
  task automatic case_ntable_rst_n();
    int c, cut;
    c = 2;
    load_ghost_vectors();

    // Enable off before the channel's first frame. N_DATA is refused while
    // the channel waits for its sensor.
    write_reg(n_register(N_CTRL, c), 32'h0);
    write_reg(n_register(N_DATA, c), 32'h0);
    expect_n_ctrl(c, N_REFUSED, "N_DATA before the channel is live");
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after the write refused in rst_chan");
    write_reg(n_register(N_CTRL, c), N_REFUSED);
    write_reg(IRQ_STATUS, 32'h20);
    wait_live(c, sensor_frame_ns(c, 0), "before sensor frame 0");
    delay_until(early_ns(c, 0));
    check_ghost_frame(c, 0);
    expect_n_ctrl(c, 32'h0, "sensor frame 0");

    // The load runs into rst_n. The write in flight when it falls may be
    // lost, so the rest starts from that one.
    delay_until(early_ns(c, 1));
    check_ghost_frame(c, 1);
    write_reg(n_register(N_ADDR, c), 32'd0);
    write_entries(c, 0, 8);
    delay_until(tb_top.RESTART_NS - 600.0 * write_ns);
    cut = 8;
    while ($realtime < tb_top.RESTART_NS && cut < 1024) begin
      write_reg(n_register(N_DATA, c), 32'(n_table[cut]));
      cut++;
    end
    cut--;
    $display("[%0t] host: rst_n fell during the write of N entry %0d", $time, cut);
    if (cut < 300 || cut > 900) fail($sformatf("rst_n fell at N entry %0d, not in the middle of the load", cut));

    wait (tb_top.rst_n === 1'b0);
    wait (tb_top.rst_n === 1'b1);
    wait_for_id();
    expect_n_ctrl(c, N_ENABLE, "after rst_n");
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after rst_n");
    expect_reg(n_register(GHOST_COUNT, c), 32'h3fffff, 32'd0, "GHOST_COUNT after rst_n");

    // The rest once the sensor is back. Its commit is ignored, because the
    // reset cut the load, so the host loads the whole table again and
    // commits in frame 4.
    wait_live(c, sensor_frame_ns(c, 2), "after the restart");
    delay_until(early_ns(c, 2));
    check_ghost_frame(c, 2);
    expect_n_ctrl(c, N_ENABLE, "first frame after the restart");
    write_reg(n_register(N_ADDR, c), 32'(cut));
    write_entries(c, cut, 1024);
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after the rest of the load");
    expect_n_ctrl(c, N_ENABLE, "after the rest of the load");
    write_reg(n_register(N_CTRL, c), N_COMMIT | N_ENABLE);
    expect_n_ctrl(c, N_ENABLE, "commit after a load cut by rst_n");
    if (fault != "no_reload") begin
      write_reg(n_register(N_ADDR, c), 32'd0);
      write_entries(c, 0, 1024);
      expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after the whole load");
    end
    if ($realtime > middle_ns(c, 4)) fail("the whole N load ends after the middle of frame 4");
    if ($realtime < middle_ns(c, 3)) begin
      delay_until(early_ns(c, 3));
      check_ghost_frame(c, 3);
    end
    delay_until(early_ns(c, 4));
    check_ghost_frame(c, 4);
    delay_until(middle_ns(c, 4));
    write_reg(n_register(N_CTRL, c), N_COMMIT | N_ENABLE);
    expect_n_ctrl(c, N_ENABLE | N_COMPLETE, "after the commit");
    for (int f = 5; f < frames[c]; f++) begin
      delay_until(early_ns(c, f));
      check_ghost_frame(c, f);
    end
  endtask

  // RESET_CTRL.chan of channel 1 in the middle of a load, over the planned
  // outage, then the rest of the load and a commit, which is ignored, and a
  // whole load with its commit
  task automatic case_ntable_rst_chan();
    int c, cut, refused_at;
    logic [31:0] value;
    c = 1;
    load_ghost_vectors();
    if (outage_ns(c, 1'b1) - outage_ns(c, 1'b0) < 8.0 * LINE_NS)
      fail("the planned outage is too short for the channel reset");
    wait_live(c, sensor_frame_ns(c, 0), "before sensor frame 0");
    for (int f = 0; f < 2; f++) begin
      delay_until(early_ns(c, f));
      check_ghost_frame(c, f);
    end
    delay_until(middle_ns(c, 1));
    disable_test(c, 2);
    check_ghost_frame(c, 2);
    expect_n_ctrl(c, N_COMPLETE, "sensor frame 2");

    // Entries up to the reset, then writes that rst_chan must refuse
    write_reg(n_register(N_ADDR, c), 32'd0);
    write_entries(c, 0, 8);
    delay_until(outage_ns(c, 1'b0) - 650.0 * write_ns);
    cut = 8;
    while ($realtime < outage_ns(c, 1'b0) && cut < 1024) begin
      write_reg(n_register(N_DATA, c), 32'(n_table[cut]));
      cut++;
    end
    write_reg(RESET_CTRL, 32'(1 << c));
    $display("[%0t] host: RESET_CTRL.chan %0d written after N entry %0d", $time, c, cut - 1);
    if (cut < 300 || cut > 900) fail($sformatf("rst_chan at N entry %0d, not in the middle of the load", cut));
    refused_at = cut;
    for (int z = cut; z < cut + 16 && z < 1024; z++)
      write_reg(n_register(N_DATA, c), 32'(n_table[z]));
    expect_n_ctrl(c, N_REFUSED, "N_DATA during rst_chan");
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'(refused_at), "N_ADDR after writes in rst_chan");
    expect_reg(IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS N write refused in rst_chan");
    expect_reg(n_register(GHOST_COUNT, c), 32'h3fffff, 32'd0, "GHOST_COUNT in rst_chan");

    // The release, a write at once, still refused until the relock
    delay_until(outage_ns(c, 1'b1));
    host.tightest();
    write_reg(RESET_CTRL, 32'h0);
    write_reg(n_register(N_DATA, c), 32'(n_table[refused_at]));
    host.relaxed();
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'(refused_at), "N_ADDR after a write right after rst_chan");
    wait_live(c, sensor_frame_ns(c, 4) + LEAD_NS, "after the channel reset");
    write_reg(n_register(N_CTRL, c), N_REFUSED);
    write_reg(IRQ_STATUS, 32'h3e);
    expect_n_ctrl(c, 32'h0, "live again");

    // The rest, from the entry that N_ADDR names
    read_reg(n_register(N_ADDR, c), value);
    cut = int'(value[9:0]);
    if (cut != refused_at) fail($sformatf("N_ADDR reads %0d after the relock, %0d expected", cut, refused_at));
    write_entries(c, cut, 1024);
    expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after the rest of the load");
    $display("[%0t] host: rest of the N load of channel %0d from entry %0d written", $time, c, cut);
    write_reg(n_register(N_CTRL, c), N_COMMIT | N_ENABLE);
    expect_n_ctrl(c, N_ENABLE, "commit after a load cut by rst_chan");

    // The whole table again, committed in the middle of the last frame but one
    if (fault != "no_reload") begin
      write_reg(n_register(N_ADDR, c), 32'd0);
      write_entries(c, 0, 1024);
      expect_reg(n_register(N_ADDR, c), 32'h3ff, 32'd0, "N_ADDR after the whole load");
    end
    for (int f = 4; f < frames[c] - 1; f++) begin
      if ($realtime < middle_ns(c, f)) begin
        delay_until(early_ns(c, f));
        check_ghost_frame(c, f);
      end
    end
    if ($realtime > middle_ns(c, frames[c] - 2)) fail("the whole N load ends after the commit is due");
    delay_until(middle_ns(c, frames[c] - 2));
    write_reg(n_register(N_CTRL, c), N_COMMIT | N_ENABLE);
    expect_n_ctrl(c, N_ENABLE | N_COMPLETE, "after the commit");
    delay_until(early_ns(c, frames[c] - 1));
    check_ghost_frame(c, frames[c] - 1);
  endtask

  // Sensor 1 stops with the test on. The count is 0 from the loss until the
  // first whole frame after the relock, and the other channels count on.
  task automatic case_ghost_dropout();
    int c, expected;
    logic [31:0] value;
    c = 1;
    load_ghost_vectors();
    for (int f = 0; f < frames[0]; f++) begin
      for (int channel = 0; channel < 4; channel++) begin
        delay_until(early_ns(channel, f));
        check_ghost_frame(channel, f);
      end
      if (frame_state[c][f] == STOP) begin
        delay_until(outage_ns(c, 1'b0) + 16.0 * LINE_NS);
        expected = 0;
        if (fault == "count_kept") expected = ghost_model[c][f - 1];
        expect_reg(CH_STATUS, 32'h1 << (8 * c), 32'h0, "during the outage: CH_STATUS");
        read_reg(n_register(GHOST_COUNT, c), value);
        if (value !== 32'(expected))
          fail($sformatf("during the outage: GHOST_COUNT[%0d] reads %0d, %0d expected", c, value, expected));
        expect_n_ctrl(c, N_ENABLE | N_COMPLETE, "during the outage");
      end
    end
  endtask

  // Exposure pairs and late swaps around resets
  // -------------------------------------------

  // Sensor c held in reset through SENSOR_CTRL in the blanking of its frame
  // 0, for 0.2 frames. The write goes out 2.5 lines before the stop that its
  // bench plans at slot HEIGHT + 9, so that the pin falls after slot
  // HEIGHT + 6, while the pair of frame 0 is being sent.
  bit sensor_held = 1'b0;

  task automatic case_exposure_lag();
    int c;
    real set_ns;
    if (!$value$plusargs("held_sensor=%d", c) || c < 0 || c > 3) begin
      fail("exposure_lag needs +held_sensor=c");
      return;
    end
    set_ns = outage_ns(c, 1'b0) - 2.5 * LINE_NS;
    if ($realtime > set_ns) fail("the case starts after the sensor is due to be held");
    delay_until(set_ns);
    sensor_held = 1'b1;
    write_reg(SENSOR_CTRL, 32'(1 << c));
    delay_until(set_ns + 0.2 * FRAME_NS);
    write_reg(SENSOR_CTRL, 32'h0);
    expect_reg(SENSOR_CTRL, 32'hff, 32'h0, "SENSOR_CTRL after the held sensor");
    sensor_held = 1'b0;
  endtask

  // The first frame start of each channel swaps in the default curves, so
  // once the fill is done no channel has counted a late swap. The fill takes
  // TILES_X * TILES_Y * 33 cycles and a setup below a line from the release
  // of rst_pix.
  real pix_release_ns = -1.0;

  always @(negedge probe_rst_pix)
    pix_release_ns = $realtime;

  task automatic check_fill_swaps(input real after_ns, input string what);
    logic [31:0] value;
    wait (pix_release_ns > after_ns);
    delay_until(pix_release_ns + real'(tb_top.TILES_X * tb_top.TILES_Y * 33 + HTOTAL) * PIX_NS);
    for (int c = 0; c < 4; c++) begin
      read_reg(LATE_SWAPS + 24'(4 * c), value);
      if (value !== 32'h0)
        fail($sformatf("%s: LATE_SWAPS[%0d] reads %0d, 0 expected once the default fill is done", what, c, value));
    end
    read_reg(CH_STATUS, value);
    if ((value & 32'h1010_1010) !== 32'h0)
      fail($sformatf("%s: CH_STATUS reads %08x, a late swap seen", what, value));
    $display("[%0t] host: %s: LATE_SWAPS and CH_STATUS read %0.1f us after the release of rst_pix", $time, what,
             ($realtime - pix_release_ns) / 1000.0);
  endtask

  // The frame starts before the first live frame come after blank frames,
  // whose statistics are incomplete, so they owe no curves and count nothing
  task automatic check_live_swaps(input string what);
    logic [31:0] value;
    int counts [4];
    for (int c = 0; c < 4; c++) begin
      read_reg(LATE_SWAPS + 24'(4 * c), value);
      counts[c] = int'(value);
      if (value !== 32'h0)
        fail($sformatf("%s: LATE_SWAPS[%0d] reads %0d, 0 expected", what, c, value));
    end
    read_reg(CH_STATUS, value);
    if ((value & 32'h1010_1010) !== 32'h0)
      fail($sformatf("%s: CH_STATUS reads %08x, a late swap seen", what, value));
    $display("[%0t] host: %s: LATE_SWAPS %0d %0d %0d %0d, CH_STATUS %08x", $time, what,
             counts[0], counts[1], counts[2], counts[3], value);
  endtask

  task automatic case_rst_n_late_swaps();
    check_fill_swaps(0.0, "after power-up");
    delay_until(tb_top.RESTART_NS - 2.0 * LINE_NS);
    check_live_swaps("after the first live frames");
    wait (tb_top.rst_n === 1'b0);
    wait (tb_top.rst_n === 1'b1);
    check_fill_swaps($realtime, "after rst_n");
  endtask

  // Statistics left incomplete
  // --------------------------

  // Reads a few lines after the scheduler frame start of sensor frame f on
  // every channel
  task automatic wait_frame_starts(input int f);
    real t;
    t = 0.0;
    for (int c = 0; c < 4; c++)
      if (sensor_frame_ns(c, f) > t) t = sensor_frame_ns(c, f);
    delay_until(t + LEAD_NS + 4.0 * LINE_NS);
    for (int c = 0; c < 4; c++)
      if (vector_frame(c, sched_index(c, $realtime)) != f)
        fail($sformatf("channel %0d is not merging sensor frame %0d four lines after its start", c, f));
  endtask

  // A broken start sync in an active slot of frame 1 leaves that frame's
  // statistics incomplete, so the next frame start owes no curves and keeps
  // the old ones without a late swap. Every build is on time, so the count
  // stays 0 on every channel, broken or whole, up to the start after that.
  task automatic case_stats_incomplete();
    int broken, whole;
    broken = 0;
    whole = 0;
    for (int c = 0; c < 4; c++) begin
      load_frames(c);
      if (frames[c] < 4) fail($sformatf("channel %0d has %0d frames, 4 needed", c, frames[c]));
      else if (frame_state[c][1] == BROKEN) broken++;
      else if (frame_state[c][1] == LIVE) whole++;
    end
    if (broken == 0 || whole == 0)
      fail($sformatf("frame 1 is broken on %0d channels and whole on %0d, at least one of each needed",
                     broken, whole));

    wait_frame_starts(1);
    check_live_swaps("before the incomplete frame");
    wait_frame_starts(2);
    check_live_swaps("after the incomplete frame");
    wait_frame_starts(3);
    check_live_swaps("a frame after the incomplete frame");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("host_fault=%s", fault)) fault = "";
    held_bus = fault == "contention";
    void'($value$plusargs("vectors=%s", vector_dir));

    // The wide cases run the short ones' scenarios at full line length
    scenario = case_name;
    if (scenario.len() > 5 && scenario.substr(scenario.len() - 5, scenario.len() - 1) == "_wide")
      scenario = scenario.substr(0, scenario.len() - 6);
    // The long board resets run the restart case with rst_n held longer
    if (scenario == "rst_n_1ms" || scenario == "rst_n_10ms")
      scenario = "rst_n_restart";
    active = scenario == "capture" || scenario == "capture_loss" || scenario == "capture_reset" ||
             scenario == "gtable" || scenario == "gtable_dropout" || scenario == "resets" ||
             scenario == "capture_full" || scenario == "fsync_host" || scenario == "rst_n_restart";
    active = active || scenario == "fsync" || scenario == "fsync_jitter" || scenario == "count_reset";
    active = active || scenario == "capture_overflow" || scenario == "stream_refresh";
    active = active || scenario == "stream_refresh_urgent";
    active = active || scenario == "freeze_read";
    active = active || scenario == "bad_start" || scenario == "both_bad" || scenario == "chan_cut";
    active = active || scenario == "rst_n_stopped" || scenario == "count_saturate" || scenario == "count_loss" ||
             scenario == "move_relock";
    active = active || scenario == "ghost_motion" || scenario == "ntable" || scenario == "ntable_rst_n" ||
             scenario == "ntable_rst_chan" || scenario == "ghost_dropout";
    active = active || scenario == "exposure_lag" || scenario == "rst_n_late_swaps" ||
             scenario == "stats_incomplete";
    active = active || scenario == "bad_ev" || scenario == "bad_ev_move";
    fsync_by_host = scenario == "fsync_host";
    if (!active)
      done = 1'b1;
    else if (!PROBES && case_name != "capture") begin
      fail({"case ", case_name, " needs the DUT probes, which a HOST_PINS_ONLY build has not"});
      done = 1'b1;
    end else begin
      // Sensors on frame sync plan their frames from the pulses, which only
      // the fsync_host case itself enables
      if (!fsync_by_host)
        wait (tb_top.channel0.planned && tb_top.channel1.planned && tb_top.channel2.planned &&
              tb_top.channel3.planned);
      delay_until(tb_top.RELEASE_NS + 1000.0);
      wait_for_id();
      if (fault == "") $display("[%0t] host: case %s", $time, case_name);
      else $display("[%0t] host: case %s, fault %s", $time, case_name, fault);
      scenario_start = 1'b1;
      wait (scenario_end);
      settle_deferred();
      done = 1'b1;
    end
  end

  // Each scenario runs in a process of its own. In one process Verilator
  // inlines every scenario's tasks into a single function of about 140,000
  // lines, which takes the compiler most of the build.
  `define HOST_SCENARIO(name, body) \
    initial begin \
      wait (scenario_start); \
      if (scenario == name) begin \
        body; \
        scenario_end = 1'b1; \
      end \
    end

  // Icarus compares a string with case items as vectors and always takes the
  // first item, so the scenarios are told apart by string equality.
  `HOST_SCENARIO("capture", case_capture())
  `HOST_SCENARIO("capture_loss", case_capture_loss())
  `HOST_SCENARIO("capture_reset", case_capture_reset())
  `HOST_SCENARIO("gtable", case_gtable())
  `HOST_SCENARIO("gtable_dropout", case_gtable_dropout())
  `HOST_SCENARIO("resets", case_resets())
  `HOST_SCENARIO("fsync_host", case_fsync_host())
  `HOST_SCENARIO("rst_n_restart", case_rst_n_restart())
  `HOST_SCENARIO("fsync", case_fsync_moves())
  `HOST_SCENARIO("fsync_jitter", case_fsync_moves())
  `HOST_SCENARIO("count_reset", case_count_reset())
  `HOST_SCENARIO("capture_overflow", case_capture_overflow())
  `HOST_SCENARIO("stream_refresh", case_stream_refresh())
  `HOST_SCENARIO("stream_refresh_urgent", case_stream_refresh_urgent())
  `HOST_SCENARIO("freeze_read", case_freeze_read())
  `HOST_SCENARIO("bad_start", case_bad_start())
  `HOST_SCENARIO("both_bad", case_both_bad())
  `HOST_SCENARIO("chan_cut", case_chan_cut())
  `HOST_SCENARIO("rst_n_stopped", case_rst_n_stopped())
  `HOST_SCENARIO("count_saturate", case_count_saturate())
  `HOST_SCENARIO("count_loss", case_count_loss())
  `HOST_SCENARIO("move_relock", case_move_relock())
  `HOST_SCENARIO("ghost_motion", case_ghost_motion())
  `HOST_SCENARIO("ntable", case_ntable())
  `HOST_SCENARIO("ntable_rst_n", case_ntable_rst_n())
  `HOST_SCENARIO("ntable_rst_chan", case_ntable_rst_chan())
  `HOST_SCENARIO("ghost_dropout", case_ghost_dropout())
  `HOST_SCENARIO("capture_full", case_capture_full())
  `HOST_SCENARIO("exposure_lag", case_exposure_lag())
  `HOST_SCENARIO("rst_n_late_swaps", case_rst_n_late_swaps())
  `HOST_SCENARIO("stats_incomplete", case_stats_incomplete())
  `HOST_SCENARIO("bad_ev", case_bad_ev())
  `HOST_SCENARIO("bad_ev_move", case_bad_ev_move())

  `undef HOST_SCENARIO

  // Final checks, called once by the top level
  task automatic report();
    sdram.report();
    if (sdram.errors > 0)
      fail($sformatf("SDRAM model flagged %0d errors, the last: %s", sdram.errors, sdram.last_error));
    if (host.errors > 0)
      fail($sformatf("QSPI host model flagged %0d errors", host.errors));
    if (active && PROBES)
      $display("host: LATE_SWAPS at the end %0d %0d %0d %0d", probe_late_swaps[0], probe_late_swaps[1],
               probe_late_swaps[2], probe_late_swaps[3]);
    if (active)
      $display("host: %0d QSPI commands, %0d SDRAM words written, %0d errors", host.commands,
               written_words, errors);
  endtask
endmodule
