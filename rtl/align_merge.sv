// Exposure alignment and radiance merge of one channel.
// The line pool takes both exposures from the receiver in clk_word, and the
// scheduler, slaved to the long line events, asks for line n - 4 in clk_pix
// READ_DELAY after the event of line slot n, late enough that a short line at
// k = 4 has fully arrived. The reader finds the two complete slots of that line
// in its directory and reads a long and a short word every four clocks, and
// the merge turns each pixel pair into log radiance, one per clock.
module align_merge #(
  parameter int WIDTH    = 2048,
  parameter int HEIGHT   = 1536,
  parameter int HTOTAL   = 2200,
  parameter int VTOTAL   = 1600,
  parameter     G_FILE   = "rtl/gen/g_default.hex",
  parameter     N_FILE   = "rtl/gen/n_default.hex",
  parameter     LOG_FILE = "rtl/gen/log_tbl.hex"
) (
  // Write side
  input  logic        clk_word,
  input  logic        rst_word,
  input  logic        ev_valid,
  input  logic        ev_exposure,
  input  logic        ev_blank,
  input  logic        ev_frame,
  input  logic [10:0] ev_line,
  input  logic [15:0] ev_time,
  input  logic        w_valid,
  input  logic [39:0] w_data,
  input  logic        w_last,

  // Read side
  input  logic        clk_pix,
  input  logic        rst_sys_pix,
  input  logic        rst_chan,
  input  logic        lock_pix,
  input  logic        g_we,
  input  logic [9:0]  g_addr,
  input  logic [17:0] g_data,
  input  logic        g_swap,
  input  logic        n_we,
  input  logic [9:0]  n_addr,
  input  logic [17:0] n_data,
  input  logic        ghost_want,

  output logic        lt_start,
  output logic [10:0] lt_line,
  output logic        lt_active,
  output logic        lt_frame,
  output logic        lt_blank,
  output logic        lt_cut,
  output logic        m_valid,
  output logic [17:0] m_x,
  output logic [9:0]  m_zl,
  output logic [9:0]  m_zs,
  output logic [15:0] pool_miss,
  output logic [3:0]  pool_used,
  output logic [15:0] frame_t_long,
  output logic [15:0] frame_t_short,
  output logic        g_pending,
  output logic        g_active,
  output logic        ghost_on,
  output logic [21:0] ghost_count
);
  localparam int SLOTS      = 13;
  localparam int WORDS      = WIDTH / 4;
  localparam int WORD_BITS  = $clog2(WORDS);
  localparam int READ_DELAY = HTOTAL / 2 + WIDTH / 2 + 132;

  // Start delay net of the event gate, the event wait and the scheduler's own
  // register. The wait holds READ_DELAY past one line without the scheduler
  // having to keep two events in flight.
  localparam int EVENT_GATE  = 3;
  localparam int EVENT_WAIT  = WIDTH / 2;
  localparam int LEAD        = 20;
  localparam int START_DELAY = READ_DELAY - EVENT_GATE - EVENT_WAIT - 1 - LEAD;
  localparam int MIN_LINE    = WIDTH + 32;
  localparam int WAIT_BITS   = $clog2(EVENT_WAIT);

  if (EVENT_GATE + EVENT_WAIT >= HTOTAL) begin : g_wait_check
    $error("align_merge: the event wait must end before the next line event");
  end

  localparam int PIXEL_LEAD = 5;
  localparam int MERGE_PIPE = 23;
  localparam int MERGE_LAT  = PIXEL_LEAD + MERGE_PIPE;

  // Reader ready into clk_word
  logic read_reset;
  logic read_ready_pix;
  logic read_ready;

  always_ff @(posedge clk_pix) read_ready_pix <= !read_reset;

  cdc_sync_bit u_ready_sync (
    .clk(clk_word), .rst(rst_word), .d(read_ready_pix), .q(read_ready)
  );

  // Writer
  logic                   port_open;
  logic                   line_event;
  logic [10:0]            event_line;
  logic [3:0]             count_gray;
  logic [SLOTS-1:0][29:0] descriptors;
  logic                   slot_opened;
  logic [3:0]             open_slot;
  logic                   word_written;
  logic [3:0]             write_slot;
  logic [WORD_BITS-1:0]   write_word;
  logic                   read_enable;
  logic [3:0]             read_slot;
  logic [WORD_BITS-1:0]   read_word;
  logic [39:0]            read_data;

  am_pool #(.WIDTH(WIDTH), .SLOTS(SLOTS)) u_pool (
    .clk_word, .rst_word, .read_ready,
    .ev_valid, .ev_exposure, .ev_blank, .ev_frame, .ev_line, .ev_time,
    .w_valid, .w_data, .w_last,
    .port_open, .line_event, .event_line, .count_gray, .descriptors,
    .slot_opened, .open_slot, .word_written, .write_slot, .write_word,
    .clk_pix, .read_enable, .read_slot, .read_word, .read_data
  );

  // Crossings into clk_pix
  logic       open_pix;
  logic [3:0] slot_count;
  logic       event_pix;

  cdc_sync_bit u_open_sync (
    .clk(clk_pix), .rst(rst_sys_pix), .d(port_open), .q(open_pix)
  );

  cdc_gray_sync #(.WIDTH(4)) u_count_sync (
    .dst_clk(clk_pix), .dst_rst(read_reset), .src_gray(count_gray), .dst_bin(slot_count)
  );

  cdc_toggle_event u_event_sync (
    .src_clk(clk_word), .src_rst(rst_word), .src_event(line_event),
    .dst_clk(clk_pix), .dst_rst(rst_sys_pix), .dst_event(event_pix)
  );

  // Reader reset. The reader stays in reset after rst_chan, or after the write
  // port closes, until the port has been seen closed for eight clocks. The
  // writer clears its slot count when the port closes, so both sides restart
  // from slot 0 and a toggle dropped by rst_word never reaches the reader.
  logic       open_last;
  logic [2:0] hold_count;

  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) begin
      read_reset <= 1'b1;
      hold_count <= '1;
      open_last  <= 1'b0;
    end else begin
      open_last <= open_pix;
      if (rst_chan || (open_last && !open_pix)) begin
        read_reset <= 1'b1;
        hold_count <= '1;
      end else if (read_reset) begin
        if (open_pix)                hold_count <= '1;
        else if (hold_count != 3'd0) hold_count <= hold_count - 3'd1;
        else                         read_reset <= 1'b0;
      end
    end
  end

  // Event gate. A reset toggle in clk_word can fake one event, which lands
  // while the port is seen closing, so events are held three clocks and taken
  // only if the port is still open.
  logic [EVENT_GATE-1:0] event_delay;
  logic                  event_taken;

  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) event_delay <= '0;
    else             event_delay <= {event_delay[EVENT_GATE-2:0], event_pix};
  end

  assign event_taken = event_delay[EVENT_GATE-1] && open_pix;

  // Event wait, with the line index taken at the gate. Events come one line
  // apart, so one event in flight is enough. An event that arrives early
  // restarts the wait and replaces the one before.
  logic                 event_waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic [10:0]          waiting_line;
  logic                 line_request;

  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) begin
      event_waiting <= 1'b0;
      wait_count    <= '0;
    end else if (event_taken) begin
      event_waiting <= 1'b1;
      wait_count    <= WAIT_BITS'(EVENT_WAIT - 1);
    end else if (event_waiting) begin
      if (wait_count == '0) event_waiting <= 1'b0;
      else                  wait_count    <= wait_count - 1'b1;
    end
    if (event_taken) waiting_line <= event_line;
  end

  assign line_request = event_waiting && wait_count == '0;

  // Scheduler
  logic        request;
  logic [10:0] request_line;
  logic        request_active;
  logic        request_frame;
  logic        request_wanted;
  logic        request_stepped;

  am_scheduler #(
    .HEIGHT(HEIGHT), .HTOTAL(HTOTAL), .VTOTAL(VTOTAL),
    .MIN_LINE(MIN_LINE), .START_DELAY(START_DELAY)
  ) u_scheduler (
    .clk(clk_pix), .rst(rst_sys_pix), .live(lock_pix && !rst_chan && open_pix),
    .event_valid(line_request), .event_line(waiting_line),
    .start(request), .line(request_line), .active(request_active),
    .frame(request_frame), .wanted(request_wanted), .stepped(request_stepped)
  );

  // Directory
  logic             scan_busy;
  logic             hit_long, hit_short;
  logic             complete_long, complete_short;
  logic [3:0]       slot_long, slot_short;
  logic [17:0]      lt_long, lt_short;
  logic [15:0]      time_long, time_short;
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] cleared;

  am_directory #(.SLOTS(SLOTS), .VTOTAL(VTOTAL), .LOG_FILE(LOG_FILE)) u_directory (
    .clk(clk_pix), .rst(read_reset),
    .slot_count, .descriptors,
    .scan_request(request && request_wanted), .scan_line(request_line),
    .scan_busy, .hit_long, .hit_short, .complete_long, .complete_short, .slot_long, .slot_short, .lt_long, .lt_short,
    .time_long, .time_short,
    .release_mask, .cleared, .used(pool_used)
  );

  // Line start, LEAD clocks after the request so that the scan has finished
  logic [4:0]  lead_count;
  logic        lead_busy;
  logic [10:0] next_line;
  logic        next_active, next_frame, next_wanted, next_stepped;
  logic        begin_line;
  logic        found;
  logic        read_line;

  assign found      = hit_long && hit_short && complete_long && complete_short;
  assign read_line  = next_active && lock_pix && found;

  // begin_line is registered from the count one cycle ahead, which keeps the
  // count compare off the long path into the read side
  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix)   begin_line <= 1'b0;
    else if (request)  begin_line <= LEAD == 2;
    else               begin_line <= lead_busy && lead_count == 5'd1;
  end

  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) begin
      lead_busy  <= 1'b0;
      lead_count <= '0;
      lt_start   <= 1'b0;
      lt_line    <= '0;
      lt_active  <= 1'b0;
      lt_frame   <= 1'b0;
      lt_blank   <= 1'b1;
    end else begin
      lt_start <= 1'b0;
      if (request) begin
        lead_busy    <= 1'b1;
        lead_count   <= 5'(LEAD - 2);
        next_line    <= request_line;
        next_active  <= request_active;
        next_frame   <= request_frame;
        next_wanted  <= request_wanted;
        next_stepped <= request_stepped;
      end else if (lead_busy) begin
        lead_count <= lead_count - 5'd1;
        if (lead_count == 5'd0) lead_busy <= 1'b0;
      end

      if (begin_line) begin
        lt_start  <= 1'b1;
        lt_line   <= next_line;
        lt_active <= next_active;
        lt_frame  <= next_frame;
        lt_blank  <= !lock_pix || !next_stepped || (next_active && !found);
      end
    end
  end

  // Exposure times of the lines being merged, for the exposure control
  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) begin
      frame_t_long  <= '0;
      frame_t_short <= '0;
    end else if (begin_line && read_line) begin
      frame_t_long  <= time_long;
      frame_t_short <= time_short;
    end
  end

  // Pool misses, counted only while the port is open and the channel live
  always_ff @(posedge clk_pix) begin
    if (read_reset) pool_miss <= '0;
    else if (begin_line && next_active && lock_pix && open_pix && !found && pool_miss != 16'hffff)
      pool_miss <= pool_miss + 16'd1;
  end

  // Reader
  logic        reading;
  logic [1:0]  phase;
  logic [3:0]  line_slot_long, line_slot_short;
  logic [17:0] line_lt_long, line_lt_short;
  logic        read_done;
  logic        discard;

  assign read_enable = reading && !phase[1];
  assign read_slot   = phase[0] ? line_slot_short : line_slot_long;
  assign read_done   = reading && phase == 2'd3 && read_word == WORD_BITS'(WORDS - 1);
  assign discard     = begin_line && next_wanted && !read_line;

  always_ff @(posedge clk_pix) begin
    if (read_reset) begin
      reading   <= 1'b0;
      phase     <= '0;
      read_word <= '0;
    end else if (begin_line && read_line) begin
      reading   <= 1'b1;
      phase     <= '0;
      read_word <= '0;
    end else if (reading) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        read_word <= read_word + 1'b1;
        if (read_done) reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    if (begin_line) begin
      line_slot_long  <= slot_long;
      line_slot_short <= slot_short;
      line_lt_long    <= lt_long;
      line_lt_short   <= lt_short;
    end
  end

  always_ff @(posedge clk_pix) begin
    release_mask <= '0;
    if (read_done) begin
      release_mask[line_slot_long]  <= 1'b1;
      release_mask[line_slot_short] <= 1'b1;
    end
    if (discard && hit_long)  release_mask[slot_long]  <= 1'b1;
    if (discard && hit_short) release_mask[slot_short] <= 1'b1;
  end

  // Long word held until its short word arrives
  logic [2:0]  tag_long, tag_short;
  logic [39:0] long_hold;
  logic [39:0] pixels_long, pixels_short;

  always_ff @(posedge clk_pix) begin
    if (read_reset) begin
      tag_long  <= '0;
      tag_short <= '0;
    end else begin
      tag_long  <= {tag_long[1:0], read_enable && !phase[0]};
      tag_short <= {tag_short[1:0], read_enable && phase[0]};
    end
  end

  always_ff @(posedge clk_pix) begin
    if (tag_long[2]) long_hold <= read_data;
    if (tag_short[2]) begin
      pixels_long  <= long_hold;
      pixels_short <= read_data;
    end else begin
      pixels_long  <= pixels_long >> 10;
      pixels_short <= pixels_short >> 10;
    end
  end

  // Pixel timing, from lt_start and outside the reader reset
  logic [2:0]           pixel_wait;
  logic                 waiting;
  logic                 pixel_on;
  logic [WORD_BITS+1:0] pixel_count;
  logic                 line_keep;

  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) begin
      waiting  <= 1'b0;
      pixel_on <= 1'b0;
    end else if (begin_line && next_active) begin
      waiting    <= 1'b1;
      pixel_on   <= 1'b0;
      pixel_wait <= 3'(PIXEL_LEAD - 1);
    end else if (waiting) begin
      if (pixel_wait == 3'd0) begin
        waiting     <= 1'b0;
        pixel_on    <= 1'b1;
        pixel_count <= (WORD_BITS + 2)'(WIDTH - 1);
      end else begin
        pixel_wait <= pixel_wait - 3'd1;
      end
    end else if (pixel_on) begin
      if (pixel_count == '0) pixel_on <= 1'b0;
      else                   pixel_count <= pixel_count - 1'b1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (read_reset)      line_keep <= 1'b0;
    else if (begin_line) line_keep <= read_line;
  end

  // Cut line. A loss blanks the output from the next line on, and the next
  // output line is the one being read, so a read side reset anywhere in the
  // slot of a read line marks it as cut until the next line start. That also
  // covers the pixels that the reset spoils as they enter the merge.
  logic line_open;

  always_ff @(posedge clk_pix) begin
    if (rst_sys_pix) begin
      line_open <= 1'b0;
      lt_cut    <= 1'b0;
    end else begin
      if (begin_line) line_open <= read_line;
      if (begin_line)                   lt_cut <= 1'b0;
      else if (read_reset && line_open) lt_cut <= 1'b1;
    end
  end

  // Merge
  // The ghost test follows the read side's reset, which covers rst_chan and a
  // closed write port as well as rst_sys_pix.
  am_merge #(.G_FILE(G_FILE), .N_FILE(N_FILE)) u_merge (
    .clk(clk_pix), .rst(rst_sys_pix),
    .in_valid(pixel_on), .in_keep(line_keep),
    .in_zl(pixels_long[9:0]), .in_zs(pixels_short[9:0]),
    .lt_long(line_lt_long), .lt_short(line_lt_short),
    .g_we, .g_addr, .g_data, .g_swap,
    .frame_start(lt_start && lt_frame),
    .g_pending, .g_active,
    .test_rst(read_reset), .n_we, .n_addr, .n_data, .ghost_want, .ghost_on, .ghost_count,
    .m_valid, .m_x, .m_zl, .m_zs
  );

`ifndef SYNTHESIS
  // Slot occupancy. A slot may be opened again only once its last line was
  // read or dropped, counted across both clocks in simulation only.
  int unsigned opened [SLOTS];
  int unsigned emptied [SLOTS];
  int unsigned words_in [SLOTS];
  longint      cycle;
  longint      line_started;
  logic        valid_last;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      opened[s]   = 0;
      emptied[s]  = 0;
      words_in[s] = 0;
    end
    cycle        = 0;
    line_started = -1;
    valid_last   = 1'b0;
  end

  always @(posedge clk_word) begin
    if (slot_opened) begin
      assert (opened[open_slot] == emptied[open_slot])
        else $error("align_merge: slot %0d overwritten before it was read", open_slot);
      opened[open_slot]   <= opened[open_slot] + 1;
      words_in[open_slot] <= 0;
    end
    if (word_written) words_in[write_slot] <= int'(write_word) + 1;
  end

  always @(posedge clk_pix) begin
    cycle <= cycle + 1;
    if (read_reset) begin
      for (int s = 0; s < SLOTS; s++) emptied[s] <= opened[s];
    end else begin
      for (int s = 0; s < SLOTS; s++) if (cleared[s]) emptied[s] <= emptied[s] + 1;
      if (read_enable)
        assert (int'(read_word) < words_in[read_slot])
          else $error("align_merge: slot %0d word %0d read before it was written", read_slot, read_word);
      if (begin_line && next_wanted)
        assert (!scan_busy) else $error("align_merge: slot scan still running at line start");
    end

    // Merged line timing
    if (lt_start && lt_active) line_started <= cycle;
    valid_last <= m_valid;
    if (m_valid && !valid_last)
      assert (cycle - line_started == longint'(MERGE_LAT))
        else $error("align_merge: merged line began %0d clocks after lt_start", cycle - line_started);
  end
`endif
endmodule
