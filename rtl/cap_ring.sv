// Ring of eight frame slots and the trigger state, in clk_pix.
// Every frame start of the captured channel decides whether the frame is
// written, numbers it and starts its slot header. Pixel words and header
// words enter the write FIFO as tagged entries, pixels first, and the header
// jobs (frame start, frame end, clearing all eight) fill the free cycles.
// A slot's valid bit and the frozen state are shown only once the words
// before them have been written into the SDRAM, counted back from clk_sdr.
module cap_ring #(
  parameter int HEIGHT = 1536
) (
  input  logic        clk_pix,
  input  logic        rst_pix,
  input  logic        rst_sdr_pix,
  input  logic        sdram_ready,     // sdram_ctrl ready, synchronized

  // Host controls
  input  logic [1:0]  channel_request,
  input  logic        enable,
  input  logic [2:0]  post_frames,
  input  logic        arm,
  input  logic        trigger,

  // Feed
  output logic [1:0]  channel,
  input  logic        frame_start,
  input  logic        blank_start,
  input  logic        loss,
  input  logic [31:0] exposure,
  input  logic        line_begin,
  input  logic [10:0] line_index,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,

  // Write FIFO
  output logic        push,
  output logic [35:0] push_entry,
  input  logic        full,
  input  logic [10:0] written_pointer,

  // Status
  output logic [1:0]  host_state,
  output logic        latched,
  output logic        change_pending,
  output logic        ready,
  output logic [7:0]  ring_valid,
  output logic [31:0] trig_info,
  output logic [31:0] frame_number,
  output logic        overflow_event,
  output logic        frozen_event,
  output logic        latched_event
);
  localparam logic [1:0] OFF      = 2'd0;
  localparam logic [1:0] ARMED    = 2'd1;
  localparam logic [1:0] COUNTING = 2'd2;
  localparam logic [1:0] FROZEN   = 2'd3;

  localparam logic [1:0] JOB_NONE  = 2'd0;
  localparam logic [1:0] JOB_END   = 2'd1;
  localparam logic [1:0] JOB_CLEAR = 2'd2;
  localparam logic [1:0] JOB_START = 2'd3;

  localparam logic [3:0] TAG_PIXEL  = 4'h1;
  localparam logic [3:0] TAG_LINE   = 4'h2;
  localparam logic [3:0] TAG_HEADER = 4'h3;
  localparam logic [1:0] TAG_WORD   = 2'b01;

  // Registered state and its next values
  logic [1:0]  state, state_n;
  logic        latched_n;
  logic        from_first, from_first_n;     // the countdown waits for the first frame of a run
  logic [2:0]  countdown, countdown_n;
  logic [31:0] trig_info_n;
  logic [1:0]  channel_n;
  logic        first, first_n;               // the next written frame is number 0
  logic [31:0] frame_number_n;
  logic        writing, writing_n;
  logic        frame_loss, frame_loss_n;
  logic        dropped, dropped_n;
  logic [10:0] lines, lines_n;
  logic        line_open, line_open_n;
  logic [7:0]  ring_valid_n;
  logic        valid_pending, valid_pending_n;
  logic [2:0]  valid_slot, valid_slot_n;
  logic [10:0] valid_mark, valid_mark_n;
  logic [10:0] word_count, word_count_n;
  logic        freeze_wait, freeze_wait_n;       // frozen, the last frame's header not yet in the FIFO
  logic        freeze_pending, freeze_pending_n; // frozen, its words not yet all written
  logic [10:0] freeze_mark, freeze_mark_n;
  logic        frozen_shown, frozen_shown_n;
  logic        clear_needed, clear_needed_n;
  logic        cleared, cleared_n;
  logic        end_request, end_request_n;
  logic [2:0]  end_slot, end_slot_n;
  logic [31:0] end_word0, end_word0_n;
  logic [31:0] end_word2, end_word2_n;
  logic [10:0] end_lines, end_lines_n;
  logic        start_request, start_request_n;
  logic [2:0]  start_slot, start_slot_n;
  logic [31:0] start_number, start_number_n;
  logic [31:0] start_word2, start_word2_n;
  logic [1:0]  start_channel, start_channel_n;
  logic [1:0]  job, job_n;
  logic [2:0]  step, step_n;
  logic [2:0]  clear_slot, clear_slot_n;

  logic        overflow_n;
  logic        freezing;
  logic        latched_event_n;

  logic [2:0]  slot;
  logic        pixel_want;
  logic [35:0] pixel_entry;
  logic        header_want;
  logic [35:0] header_entry;
  logic        header_push;
  logic        header_last;
  logic [2:0]  header_slot;
  logic        write_frame;
  logic        apply_change;
  logic        arm_now;
  logic        trigger_now;
  logic        arm_wait, arm_wait_n;
  logic        trigger_wait, trigger_wait_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] past_mark;
  logic [10:0] past_freeze;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        drained;
  logic        freeze_drained;
  logic        word_push;

  assign slot = frame_number[2:0];

  // Pixel path entries
  always_comb begin
    pixel_want  = 1'b0;
    pixel_entry = {TAG_PIXEL, word_data};
    if (line_begin && writing && !dropped) begin
      pixel_want  = 1'b1;
      pixel_entry = {TAG_LINE, 8'd0, slot, line_index, 10'd0};
    end else if (word_valid && line_open) begin
      pixel_want = 1'b1;
    end
  end

  // Header job entries
  always_comb begin
    header_slot = clear_slot;
    if (job == JOB_END)   header_slot = end_slot;
    if (job == JOB_START) header_slot = start_slot;

    header_want  = job != JOB_NONE;
    header_entry = {TAG_HEADER, 8'd0, header_slot, 2'b11, 19'd0};
    header_last  = 1'b0;
    case (job)
      JOB_END: begin
        case (step)
          3'd1:    header_entry = {TAG_WORD, 2'd3, 21'd0, end_lines};
          3'd2:    header_entry = {TAG_WORD, 2'd2, end_word2};
          3'd3:    header_entry = {TAG_WORD, 2'd0, end_word0};
          default: ;
        endcase
        header_last = step == 3'd3;
      end
      JOB_START: begin
        case (step)
          3'd1:    header_entry = {TAG_WORD, 2'd0, 30'd0, start_channel};
          3'd2:    header_entry = {TAG_WORD, 2'd1, start_number};
          3'd3:    header_entry = {TAG_WORD, 2'd2, start_word2};
          3'd4:    header_entry = {TAG_WORD, 2'd3, 32'd0};
          default: ;
        endcase
        header_last = step == 3'd4;
      end
      JOB_CLEAR: begin
        if (step != 3'd0) header_entry = {TAG_WORD, 2'(step - 3'd1), 32'd0};
        header_last = step == 3'd4 && clear_slot == 3'd7;
      end
      default: ;
    endcase
  end

  assign header_push = header_want && !pixel_want && !full;
  assign push        = (pixel_want || header_want) && !full;
  assign push_entry  = pixel_want ? pixel_entry : header_entry;
  assign word_push    = push && (push_entry[35:32] == TAG_PIXEL || push_entry[35:34] == TAG_WORD);
  assign word_count_n = word_count + 11'(word_push);
  assign past_mark    = written_pointer - valid_mark;
  assign past_freeze  = written_pointer - freeze_mark;

  always_comb begin
    state_n          = state;
    latched_n        = latched;
    from_first_n     = from_first;
    countdown_n      = countdown;
    trig_info_n      = trig_info;
    channel_n        = channel;
    first_n          = first;
    frame_number_n   = frame_number;
    writing_n        = writing;
    frame_loss_n     = frame_loss || (writing && loss);
    dropped_n        = dropped;
    lines_n          = lines;
    line_open_n      = line_open;
    ring_valid_n     = ring_valid;
    valid_pending_n  = valid_pending;
    valid_slot_n     = valid_slot;
    valid_mark_n     = valid_mark;
    clear_needed_n   = clear_needed;
    cleared_n        = cleared;
    end_request_n    = end_request;
    end_slot_n       = end_slot;
    end_word0_n      = end_word0;
    end_word2_n      = end_word2;
    end_lines_n      = end_lines;
    start_request_n  = start_request;
    start_slot_n     = start_slot;
    start_number_n   = start_number;
    start_word2_n    = start_word2;
    start_channel_n  = start_channel;
    job_n            = job;
    step_n           = step;
    clear_slot_n     = clear_slot;
    freeze_wait_n    = freeze_wait;
    freeze_pending_n = freeze_pending;
    freeze_mark_n    = freeze_mark;
    frozen_shown_n   = frozen_shown;
    overflow_n       = 1'b0;
    freezing         = 1'b0;
    latched_event_n  = 1'b0;
    write_frame      = 1'b0;

    // Pixel path. A full FIFO drops the rest of the frame.
    if (pixel_want) begin
      if (full) begin
        dropped_n   = 1'b1;
        line_open_n = 1'b0;
        overflow_n  = !rst_sdr_pix;
      end else if (line_begin) begin
        line_open_n = 1'b1;
      end else if (word_last) begin
        line_open_n = 1'b0;
        lines_n     = lines + 1'b1;
      end
    end

    // Valid bit once the final header is in the SDRAM
    if (valid_pending && drained) begin
      ring_valid_n[valid_slot] = 1'b1;
      valid_pending_n          = 1'b0;
    end

    // Frozen state shown once the last frame's end header and every word
    // before it are in the SDRAM
    if (freeze_wait && job == JOB_NONE && !end_request) begin
      freeze_wait_n    = 1'b0;
      freeze_pending_n = 1'b1;
      freeze_mark_n    = word_count_n;
    end
    if (freeze_pending && freeze_drained) begin
      freeze_pending_n = 1'b0;
      frozen_shown_n   = 1'b1;
    end

    // Header jobs, oldest kind first
    if (job == JOB_NONE) begin
      if (sdram_ready && end_request) begin
        job_n         = JOB_END;
        end_request_n = 1'b0;
      end else if (sdram_ready && clear_needed) begin
        job_n          = JOB_CLEAR;
        clear_needed_n = 1'b0;
        clear_slot_n   = 3'd0;
      end else if (sdram_ready && start_request) begin
        job_n           = JOB_START;
        start_request_n = 1'b0;
      end
      step_n = 3'd0;
    end else if (header_push) begin
      step_n = step + 1'b1;
      if (job == JOB_CLEAR && step == 3'd4) begin
        step_n       = 3'd0;
        clear_slot_n = clear_slot + 1'b1;
      end
      if (job == JOB_END && header_last && end_word0[31] && !clear_needed) begin
        valid_pending_n = 1'b1;
        valid_slot_n    = end_slot;
        valid_mark_n    = word_count_n;
      end
      if (header_last) begin
        job_n = JOB_NONE;
        if (job == JOB_CLEAR) cleared_n = 1'b1;
      end
    end

    // Frame end at the first blank line or at the next frame start
    if ((blank_start || frame_start) && writing) begin
      end_request_n   = 1'b1;
      end_slot_n      = slot;
      end_word0_n     = {!frame_loss && !loss && !dropped && lines == 11'(HEIGHT),
                         frame_loss || loss, 28'd0, channel};
      end_word2_n     = exposure;
      end_lines_n     = lines;
      writing_n       = 1'b0;
      line_open_n     = 1'b0;
    end

    // Frame start
    if (frame_start) begin
      case (state)
        OFF: begin
          if (enable) begin
            state_n         = ARMED;
            clear_needed_n  = 1'b1;
            ring_valid_n    = '0;
            valid_pending_n = 1'b0;
            write_frame     = 1'b1;
          end
        end
        ARMED: write_frame = 1'b1;
        COUNTING: begin
          if (from_first) begin
            write_frame = 1'b1;
          end else if (countdown == 3'd0) begin
            state_n  = FROZEN;
            freezing = 1'b1;
          end else begin
            countdown_n = countdown - 1'b1;
            write_frame = 1'b1;
          end
        end
        default: ;
      endcase
      write_frame = write_frame && sdram_ready && !rst_sdr_pix;

      if (write_frame) begin
        frame_number_n  = first ? 32'd0 : frame_number + 1'b1;
        first_n         = 1'b0;
        writing_n       = 1'b1;
        frame_loss_n    = loss;
        dropped_n       = 1'b0;
        lines_n         = '0;
        start_request_n = 1'b1;
        start_slot_n    = frame_number_n[2:0];
        start_number_n  = frame_number_n;
        start_word2_n   = exposure;
        start_channel_n = channel;
        ring_valid_n[frame_number_n[2:0]] = 1'b0;
        if (valid_slot == frame_number_n[2:0]) valid_pending_n = 1'b0;
        if (from_first) begin
          trig_info_n  = {frame_number_n[28:0], frame_number_n[2:0]};
          from_first_n = 1'b0;
        end
      end else if (!first && state != OFF) begin
        frame_number_n = frame_number + 1'b1;
      end
    end

    // Re-arm and trigger. Each waits a cycle when it meets a frame start, and a
    // trigger also waits for an arm, so both work from registered state and
    // stay off the frame start's logic.
    arm_now        = (arm || arm_wait) && !frame_start;
    trigger_now    = (trigger || trigger_wait) && !frame_start && !arm_now;
    arm_wait_n     = (arm || arm_wait) && frame_start;
    trigger_wait_n = (trigger || trigger_wait) && !trigger_now;

    // Re-arm, with a latched trigger starting the countdown at once. An arm
    // before the host can see the ring frozen acts as one while counting.
    apply_change = arm_now && state == FROZEN && frozen_shown && channel_request != channel;
    if (arm_now && state == FROZEN && frozen_shown) begin
      if (latched) begin
        state_n     = COUNTING;
        countdown_n = post_frames;
        if (apply_change || first) from_first_n = 1'b1;
        else trig_info_n = {frame_number[28:0], frame_number[2:0]};
      end else begin
        state_n = ARMED;
      end
      latched_n = 1'b0;
    end

    // Trigger
    if (trigger_now) begin
      case (state)
        ARMED: begin
          state_n     = COUNTING;
          countdown_n = post_frames;
          if (first) from_first_n = 1'b1;
          else trig_info_n = {frame_number[28:0], frame_number[2:0]};
        end
        COUNTING, FROZEN: begin
          latched_n       = 1'b1;
          latched_event_n = 1'b1;
        end
        default: ;
      endcase
    end

    // SDRAM reset empties the ring and returns the trigger to armed
    if (rst_sdr_pix) begin
      writing_n       = 1'b0;
      line_open_n     = 1'b0;
      end_request_n   = 1'b0;
      start_request_n = 1'b0;
      clear_needed_n  = 1'b1;
      job_n           = JOB_NONE;
      ring_valid_n    = '0;
      valid_pending_n = 1'b0;
      if (state_n == COUNTING || state_n == FROZEN) begin
        state_n      = ARMED;
        latched_n    = 1'b0;
        from_first_n = 1'b0;
      end
    end
    if (!sdram_ready) begin
      clear_needed_n = 1'b1;
      cleared_n      = 1'b0;
    end

    // Capture off
    if (!enable) begin
      state_n      = OFF;
      writing_n    = 1'b0;
      line_open_n  = 1'b0;
      latched_n    = 1'b0;
      from_first_n = 1'b0;
      first_n      = 1'b1;
    end

    // Channel change, taken at once unless the ring is counting or frozen. The
    // test uses the registered state for timing, so a change that waited is
    // taken one cycle after the state allows it.
    if (channel_request != channel && (state == OFF || state == ARMED || apply_change)) begin
      channel_n       = channel_request;
      writing_n       = 1'b0;
      line_open_n     = 1'b0;
      first_n         = 1'b1;
      clear_needed_n  = 1'b1;
      ring_valid_n    = '0;
      valid_pending_n = 1'b0;
    end

    // Frozen state
    if (freezing) freeze_wait_n = 1'b1;
    if (state_n != FROZEN) begin
      freeze_wait_n    = 1'b0;
      freeze_pending_n = 1'b0;
      frozen_shown_n   = 1'b0;
    end
  end

  // A marked word is written once the written count is less than 1,024 words
  // past the mark. That holds only until 1,024 more words are written, which
  // is far longer than the test takes to see it. The test is registered for
  // timing and includes its pending flag, so a result from before a new mark
  // is never taken.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      drained        <= 1'b0;
      freeze_drained <= 1'b0;
    end else begin
      drained        <= valid_pending && !past_mark[10];
      freeze_drained <= freeze_pending && !past_freeze[10];
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix || rst_sdr_pix) word_count <= '0;
    else                        word_count <= word_count_n;
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      state          <= OFF;
      latched        <= 1'b0;
      from_first     <= 1'b0;
      countdown      <= '0;
      trig_info      <= '0;
      channel        <= '0;
      first          <= 1'b1;
      frame_number   <= '0;
      writing        <= 1'b0;
      frame_loss     <= 1'b0;
      dropped        <= 1'b0;
      lines          <= '0;
      line_open      <= 1'b0;
      ring_valid     <= '0;
      valid_pending  <= 1'b0;
      clear_needed   <= 1'b1;
      cleared        <= 1'b0;
      end_request    <= 1'b0;
      start_request  <= 1'b0;
      job            <= JOB_NONE;
      step           <= '0;
      clear_slot     <= '0;
      overflow_event <= 1'b0;
      frozen_event   <= 1'b0;
      latched_event  <= 1'b0;
      arm_wait       <= 1'b0;
      trigger_wait   <= 1'b0;
      freeze_wait    <= 1'b0;
      freeze_pending <= 1'b0;
      frozen_shown   <= 1'b0;
    end else begin
      state          <= state_n;
      latched        <= latched_n;
      from_first     <= from_first_n;
      countdown      <= countdown_n;
      trig_info      <= trig_info_n;
      channel        <= channel_n;
      first          <= first_n;
      frame_number   <= frame_number_n;
      writing        <= writing_n;
      frame_loss     <= frame_loss_n;
      dropped        <= dropped_n;
      lines          <= lines_n;
      line_open      <= line_open_n;
      ring_valid     <= ring_valid_n;
      valid_pending  <= valid_pending_n;
      clear_needed   <= clear_needed_n;
      cleared        <= cleared_n;
      end_request    <= end_request_n;
      start_request  <= start_request_n;
      job            <= job_n;
      step           <= step_n;
      clear_slot     <= clear_slot_n;
      overflow_event <= overflow_n;
      frozen_event   <= frozen_shown_n && !frozen_shown;
      latched_event  <= latched_event_n;
      arm_wait       <= arm_wait_n;
      trigger_wait   <= trigger_wait_n;
      freeze_wait    <= freeze_wait_n;
      freeze_pending <= freeze_pending_n;
      frozen_shown   <= frozen_shown_n;
    end
    valid_slot    <= valid_slot_n;
    valid_mark    <= valid_mark_n;
    freeze_mark   <= freeze_mark_n;
    end_slot      <= end_slot_n;
    end_word0     <= end_word0_n;
    end_word2     <= end_word2_n;
    end_lines     <= end_lines_n;
    start_slot    <= start_slot_n;
    start_number  <= start_number_n;
    start_word2   <= start_word2_n;
    start_channel <= start_channel_n;
  end

  assign host_state     = state == FROZEN && !frozen_shown ? COUNTING : state;
  assign change_pending = channel_request != channel;
  assign ready          = sdram_ready && cleared;
endmodule
