// Sensor link receiver
//
// Each lane's four bits per clk_word cycle are cut into 10-bit words, two
// every five cycles, at the bit offset where the search found the start sync.
// Short per-lane delay lines line the lanes up on that sync, and a flywheel
// counts words through each half line and checks the syncs and the header
// only where they belong. After four good half lines in a row the receiver
// locks, reports each header as an event and passes on the pixel words of
// active half lines, one 40-bit word every 2.5 cycles on average.
//
// Frame-start move (interface specification, Frame-start move): after a good
// short blanking half line, the start sync of line 0 may arrive up to
// MOVE_WORDS words before or after the flywheel's place for it. The receiver
// then re-anchors the flywheel on it, keeps lock and counts the move.
module sensor_rx #(
  parameter int WIDTH  = 2048,
  parameter int HTOTAL = 2200
) (
  input  logic        clk_word,
  input  logic        rst_word,
  input  logic [15:0] rx_bits,
  input  logic        count_clear,
  output logic        lock,
  output logic        ev_valid,
  output logic        ev_exposure,
  output logic        ev_blank,
  output logic        ev_frame,
  output logic [10:0] ev_line,
  output logic [15:0] ev_time,
  output logic        w_valid,
  output logic [39:0] w_data,
  output logic        w_last,
  /* verilator lint_off PROCASSINIT */
  output logic [15:0] err_count = '0,
  output logic [15:0] move_count = '0
  /* verilator lint_on PROCASSINIT */
);
  localparam int HALF_WORDS   = HTOTAL / 4;
  localparam int ACTIVE_WORDS = WIDTH / 4;
  localparam int EAV_START    = 8 + ACTIVE_WORDS;
  localparam int POS_BITS     = $clog2(HALF_WORDS);
  localparam int MAX_SKEW     = 4;
  localparam int GATHER_WAIT  = 16;
  localparam int PICKUP       = 9;
  localparam int GOOD_TO_LOCK = 4;
  localparam int BAD_TO_DROP  = 4;
  localparam int MOVE_WORDS   = 16;

  localparam logic [POS_BITS-1:0] LAST_POS  = POS_BITS'(HALF_WORDS - 1);
  localparam logic [POS_BITS-1:0] EAV_FIRST = POS_BITS'(EAV_START);
  localparam logic [POS_BITS-1:0] EAV_LAST  = POS_BITS'(EAV_START + 3);
  localparam logic [POS_BITS-1:0] PIX_LAST  = POS_BITS'(EAV_START - 1);
  // Start-sync XY positions of a frame-start move: early ones in the idle
  // words after the end sync, late ones up to MOVE_WORDS after position 3
  localparam logic [POS_BITS-1:0] EARLY_XY  = POS_BITS'(HALF_WORDS + 3 - MOVE_WORDS);
  localparam logic [POS_BITS-1:0] LATE_XY   = POS_BITS'(3 + MOVE_WORDS);

  initial begin
    if (HALF_WORDS < EAV_START + 4 || HALF_WORDS <= 3 + PICKUP || WIDTH % 4 != 0 || HTOTAL % 4 != 0)
      $fatal(1, "sensor_rx: half line of %0d words cannot hold %0d pixel words", HALF_WORDS, ACTIVE_WORDS);
    if (HALF_WORDS - (EAV_START + 4) < MOVE_WORDS || LATE_XY >= POS_BITS'(EAV_START))
      $fatal(1, "sensor_rx: %0d idle words cannot hold a frame-start move of %0d words",
             HALF_WORDS - (EAV_START + 4), MOVE_WORDS);
  end

  // XY protection: 1, E, V, H, V^H, E^H, E^V, E^V^H, 0, 0
  function automatic logic xy_valid(input logic [9:0] word);
    logic e, v, h;
    e = word[8];
    v = word[7];
    h = word[6];
    return word[9] && word[5] == (v ^ h) && word[4] == (e ^ h) && word[3] == (e ^ v) &&
           word[2] == (e ^ v ^ h) && word[1:0] == 2'b00;
  endfunction

  typedef enum logic [1:0] {SEARCH, VERIFY, LOCKED} state_t;
  state_t state;

  // Bit history, newest bit in [0]
  logic [42:0] history [4];

  always_ff @(posedge clk_word) begin
    for (int lane = 0; lane < 4; lane++)
      history[lane] <= {history[lane][38:0], rx_bits[4*lane], rx_bits[4*lane+1],
                        rx_bits[4*lane+2], rx_bits[4*lane+3]};
  end

  // Five-cycle word cadence
  // The history holds a complete 20-bit block per lane when phase is 4. The
  // block leaves the gearbox two cycles later, word 0 in slot phase 1 and
  // word 1 in slot phase 3.
  logic [2:0] phase;
  logic [2:0] block_count;
  logic       slot_strobe;

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      phase       <= '0;
      block_count <= '0;
      slot_strobe <= 1'b0;
    end else begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      if (phase == 3'd4) block_count <= block_count + 3'd1;
      slot_strobe <= (phase == 3'd0) || (phase == 3'd2);
    end
  end

  // Gearbox
  // The offset a = 4 * coarse + fine counts the bits between the end of word 1
  // and the newest bit of the block. The fine part shifts the four-bit groups
  // as they stream in, the coarse part picks the block out of the last seven
  // groups.
  logic [1:0]  shift_fine   [4];
  logic [1:0]  shift_coarse [4];
  logic [27:0] stream       [4];
  logic [19:0] block        [4];
  logic [9:0]  lane_word    [4];

  always_ff @(posedge clk_word) begin
    for (int lane = 0; lane < 4; lane++) begin
      stream[lane] <= {stream[lane][23:0], history[lane][6'(shift_fine[lane]) +: 4]};
      if (phase == 3'd0) block[lane] <= stream[lane][4*shift_coarse[lane] +: 20];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_word[lane] = (phase == 3'd1) ? block[lane][19:10] : block[lane][9:0];
  end

  // Sync search
  // A start sync whose XY ends e bits back (e = 0..3) ends d = e + 4k bits
  // back at the next block, k cycles on. That fixes the lane's offset and
  // whether XY is word 0 or word 1 of that block.
  logic [3:0] match    [4];
  logic [3:0] hit_seen [4];
  logic [2:0] hit_phase;
  logic [2:0] hit_block;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      for (int e = 0; e < 4; e++)
        match[lane][e] = history[lane][e+30 +: 10] == 10'h3FF && history[lane][e+10 +: 20] == '0 &&
                       xy_valid(history[lane][e +: 10]) && !history[lane][e+6];
  end

  always_ff @(posedge clk_word) begin
    if (rst_word || state != SEARCH) begin
      for (int lane = 0; lane < 4; lane++) hit_seen[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) hit_seen[lane] <= match[lane];
    end
    hit_phase <= phase;
    hit_block <= block_count;
  end

  logic [4:0] hit_end     [4];
  logic [3:0] hit_offset  [4];
  logic [3:0] hit_slot    [4];
  logic [4:0] cycles_ahead;

  always_comb begin
    case (hit_phase)
      3'd0:    cycles_ahead = 5'd16;
      3'd1:    cycles_ahead = 5'd12;
      3'd2:    cycles_ahead = 5'd8;
      3'd3:    cycles_ahead = 5'd4;
      default: cycles_ahead = 5'd0;
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      casez (hit_seen[lane])
        4'b???1: hit_end[lane] = cycles_ahead;
        4'b??10: hit_end[lane] = cycles_ahead + 5'd1;
        4'b?100: hit_end[lane] = cycles_ahead + 5'd2;
        default: hit_end[lane] = cycles_ahead + 5'd3;
      endcase
      if (hit_end[lane] >= 5'd10) begin
        hit_offset[lane] = 4'(hit_end[lane] - 5'd10);
        hit_slot[lane]   = {hit_block, 1'b0};
      end else begin
        hit_offset[lane] = hit_end[lane][3:0];
        hit_slot[lane]   = {hit_block, 1'b1};
      end
    end
  end

  // Lane gathering
  // Every lane must find its sync within GATHER_WAIT cycles of the first one.
  // Slots are counted from word 0 of the first lane's block, so the lane with
  // the largest count is the latest and gets no delay. The result is judged
  // over four cycles, which is why the flywheel picks up nine slots after XY
  // rather than at the next one.
  logic [3:0] found;
  logic [3:0] found_slot [4];
  logic [3:0] gather_base;
  logic [4:0] gather_timer;
  logic [2:0] judge;
  logic [3:0] relative [4];
  logic [3:0] pair_high [2];
  logic [3:0] pair_low  [2];
  logic [3:0] latest;
  logic [3:0] earliest;
  logic       accept;
  logic [2:0] delay [4];
  logic [3:0] anchor_slot;

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  wire gathered = found == 4'hF && state == SEARCH && judge == '0 && !accept;
  wire skew_ok  = latest - earliest <= 4'(MAX_SKEW);

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      found        <= '0;
      gather_timer <= '0;
      judge        <= '0;
      accept       <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        shift_fine[lane]   <= '0;
        shift_coarse[lane] <= '0;
        found_slot[lane]   <= '0;
        delay[lane]        <= '0;
      end
    end else begin
      judge  <= {judge[1:0], gathered};
      accept <= judge[2] && skew_ok;

      if (state != SEARCH || gathered) begin
        found <= '0;
      end else if (judge == '0 && !accept) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (hit_seen[lane] != '0 && !found[lane]) begin
            found[lane]        <= 1'b1;
            found_slot[lane]   <= hit_slot[lane];
            shift_fine[lane]   <= hit_offset[lane][1:0];
            shift_coarse[lane] <= hit_offset[lane][3:2];
          end
        end
        if (found == '0) begin
          gather_timer <= 5'(GATHER_WAIT);
          gather_base  <= {hit_block, 1'b0};
        end else if (gather_timer == '0) begin
          found <= '0;
        end else begin
          gather_timer <= gather_timer - 5'd1;
        end
      end

      if (judge[2] && skew_ok)
        for (int lane = 0; lane < 4; lane++) delay[lane] <= 3'(latest - relative[lane]);
    end
  end

  // Skew judgement, spread over the judge stages
  always_ff @(posedge clk_word) begin
    if (gathered)
      for (int lane = 0; lane < 4; lane++) relative[lane] <= found_slot[lane] - gather_base;

    if (judge[0])
      for (int pair = 0; pair < 2; pair++) begin
        pair_high[pair] <= larger(relative[2*pair], relative[2*pair+1]);
        pair_low[pair]  <= smaller(relative[2*pair], relative[2*pair+1]);
      end

    if (judge[1]) begin
      latest   <= larger(pair_high[0], pair_high[1]);
      earliest <= smaller(pair_low[0], pair_low[1]);
    end

    if (judge[2]) anchor_slot <= gather_base + latest + 4'(PICKUP);
  end

  // Deskew
  logic [9:0] delay_line [4][MAX_SKEW];
  logic [9:0] deskewed   [4];

  always_ff @(posedge clk_word) begin
    if (slot_strobe) begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_line[lane][0] <= lane_word[lane];
        for (int tap = 1; tap < MAX_SKEW; tap++) delay_line[lane][tap] <= delay_line[lane][tap-1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      deskewed[lane] = (delay[lane] == '0) ? lane_word[lane] : delay_line[lane][2'(delay[lane] - 3'd1)];
  end

  // Flywheel
  // The anchor compare is registered from the phase ahead of each slot.
  // anchor_slot is loaded at least one cycle before anchor_pending rises and
  // holds while it is set, so the early compare sees the same value.
  logic anchor_due;

  always_ff @(posedge clk_word)
    anchor_due <= {block_count - 3'd1, phase == 3'd2} == anchor_slot;

  logic [POS_BITS-1:0] pos;
  logic                framing;
  logic                reanchor;
  logic                anchor_pending;
  logic [9:0]          aligned [4];
  logic [POS_BITS-1:0] aligned_pos;
  logic                aligned_valid;

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      framing        <= 1'b0;
      anchor_pending <= 1'b0;
      aligned_valid  <= 1'b0;
      pos            <= '0;
    end else begin
      aligned_valid <= 1'b0;
      if (accept) begin
        anchor_pending <= 1'b1;
        framing        <= 1'b0;
      end else if (state == SEARCH) begin
        framing        <= 1'b0;
        anchor_pending <= 1'b0;
      end else if (slot_strobe) begin
        if (anchor_pending && anchor_due) begin
          anchor_pending <= 1'b0;
          framing        <= 1'b1;
          pos            <= POS_BITS'(3 + PICKUP);
          aligned_pos    <= POS_BITS'(3 + PICKUP);
          aligned_valid  <= 1'b1;
        end else if (framing) begin
          pos           <= (pos == LAST_POS) ? '0 : pos + 1'b1;
          aligned_pos   <= (pos == LAST_POS) ? '0 : pos + 1'b1;
          aligned_valid <= 1'b1;
        end
      end
      // A re-anchor takes the checked word as position 3, so the word after
      // it is position 4, whether it is aligned in this cycle or later
      if (reanchor && state == LOCKED) begin
        pos <= slot_strobe ? POS_BITS'(4) : POS_BITS'(3);
        if (slot_strobe) aligned_pos <= POS_BITS'(4);
      end
    end
  end

  always_ff @(posedge clk_word) begin
    if (slot_strobe)
      for (int lane = 0; lane < 4; lane++) aligned[lane] <= deskewed[lane];
  end

  // Half-line state
  logic        sync_run;
  logic        sav_ok;
  logic        header_ok;
  logic        eav_run;
  logic        skip_half;
  logic        exposure;
  logic        blank;
  logic        frame_flag;
  logic [10:0] line_index;
  logic [7:0]  time_high;
  logic [2:0]  good_count;
  logic [2:0]  bad_count;
  logic        count_error;

  // Word checks, one stage after alignment
  logic                checked_valid;
  logic [1:0]          checked_pos;
  logic [39:0]         checked_data;
  logic                all_3ff, all_zero, all_idle, all_same, xy_ok;
  logic [9:0]          word0;
  logic                at_sav_start, at_sav_zero, at_sav_xy, at_header, at_header_last;
  logic                at_pixels, at_pixel_last, at_eav_start, at_eav_zero, at_eav_xy;
  logic                at_move_window, at_move_end;
  logic [2:0]          recent_3ff;    // all 0x3FF 3, 2 and 1 words back, in [2], [1], [0]
  logic [1:0]          recent_zero;   // all zero 2 and 1 words back, in [1], [0]
  logic [2:0]          recent_idle;
  logic                quiet;

  always_ff @(posedge clk_word) begin
    if (rst_word) checked_valid <= 1'b0;
    else          checked_valid <= aligned_valid;
    checked_pos    <= aligned_pos[1:0];
    at_sav_start   <= aligned_pos == '0;
    at_sav_zero    <= aligned_pos == POS_BITS'(1) || aligned_pos == POS_BITS'(2);
    at_sav_xy      <= aligned_pos == POS_BITS'(3);
    at_header      <= aligned_pos >= POS_BITS'(4) && aligned_pos <= POS_BITS'(7);
    at_header_last <= aligned_pos == POS_BITS'(7);
    at_pixels      <= aligned_pos >= POS_BITS'(8) && aligned_pos <= PIX_LAST;
    at_pixel_last  <= aligned_pos == PIX_LAST;
    at_eav_start   <= aligned_pos == EAV_FIRST;
    at_eav_zero    <= aligned_pos == EAV_FIRST + POS_BITS'(1) || aligned_pos == EAV_FIRST + POS_BITS'(2);
    at_eav_xy      <= aligned_pos == EAV_LAST;
    at_move_window <= aligned_pos >= EARLY_XY || aligned_pos <= POS_BITS'(2) ||
                      (aligned_pos >= POS_BITS'(4) && aligned_pos <= LATE_XY);
    at_move_end    <= aligned_pos == LATE_XY + POS_BITS'(1);

    checked_data <= {aligned[3], aligned[2], aligned[1], aligned[0]};
    all_3ff      <= aligned[0] == 10'h3FF && aligned[1] == 10'h3FF &&
                    aligned[2] == 10'h3FF && aligned[3] == 10'h3FF;
    all_zero     <= aligned[0] == 10'h000 && aligned[1] == 10'h000 &&
                    aligned[2] == 10'h000 && aligned[3] == 10'h000;
    all_idle     <= aligned[0] == 10'h040 && aligned[1] == 10'h040 &&
                    aligned[2] == 10'h040 && aligned[3] == 10'h040;
    all_same     <= aligned[1] == aligned[0] && aligned[2] == aligned[0] && aligned[3] == aligned[0];
    xy_ok        <= xy_valid(aligned[0]);
  end

  assign word0 = checked_data[9:0];

  // The three words before the checked one, for the start-sync search of a
  // frame-start move. quiet holds while every word after the last end sync,
  // up to the one before a candidate start sync, has been idle; the end sync
  // preloads the idle history so that its own words do not count.
  always_ff @(posedge clk_word) begin
    if (checked_valid) begin
      recent_3ff  <= {recent_3ff[1:0], all_3ff};
      recent_zero <= {recent_zero[0], all_zero};
      if (at_eav_xy) begin
        recent_idle <= 3'b111;
        quiet       <= 1'b1;
      end else begin
        recent_idle <= {recent_idle[1:0], all_idle};
        quiet       <= quiet && recent_idle[2];
      end
    end
  end

  logic header_word_ok;

  always_comb begin
    case (checked_pos)
      2'd0:    header_word_ok = !word0[9] && word0[7] == exposure && word0[6] == blank;
      2'd1:    header_word_ok = word0[9:5] == '0;
      default: header_word_ok = word0[9:8] == '0;
    endcase
    header_word_ok &= all_same;
  end

  wire xy_sav_ok = all_same && xy_ok && !word0[6];
  // E and V are taken from a good start sync only, and the end sync is held
  // against them only after one; a bad start sync counts its one error alone.
  wire xy_eav_ok = all_same && xy_ok && word0[6] &&
                   (!sav_ok || (word0[8] == exposure && word0[7] == blank));
  wire half_good = sav_ok && header_ok && eav_run && xy_eav_ok;

  // Frame-start move. movable is set by a good short blanking half line whose
  // long half was a good blanking one as well, so the long lines 1 to k that
  // follow short blanking halves never open it. long_blank holds whether the
  // last long half line was a good blanking one; any bad half line clears it,
  // as a bad start sync leaves E unknown. It opens the search window up
  // to LATE_XY; a start sync of line 0 (E = 0, V = 0) found in the window
  // after idle words only re-anchors the flywheel. A failed check at
  // position 3 inside the window counts its error only when the window closes
  // without a re-anchor.
  logic movable;
  logic long_blank;
  logic moved;
  logic sav_missed;
  logic move_seen;

  wire  line0_sav = recent_3ff[2] && recent_zero[1] && recent_zero[0] && xy_sav_ok &&
                    !word0[8] && !word0[7] && quiet;
  assign reanchor = checked_valid && movable && at_move_window && line0_sav;

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      state       <= SEARCH;
      sav_ok      <= 1'b0;
      header_ok   <= 1'b0;
      skip_half   <= 1'b0;
      good_count  <= '0;
      bad_count   <= '0;
      count_error <= 1'b0;
      movable     <= 1'b0;
      long_blank  <= 1'b0;
      moved       <= 1'b0;
      sav_missed  <= 1'b0;
      move_seen   <= 1'b0;
    end else begin
      count_error <= 1'b0;
      move_seen   <= 1'b0;

      if (accept) begin
        state      <= VERIFY;
        skip_half  <= 1'b1;
        sav_ok     <= 1'b0;
        good_count <= '0;
      end

      if (state != LOCKED) begin
        movable    <= 1'b0;
        sav_missed <= 1'b0;
      end

      if (reanchor && state == LOCKED) begin
        // The checked word is the start sync's XY of line 0, now position 3
        sav_ok     <= 1'b1;
        exposure   <= 1'b0;
        blank      <= 1'b0;
        moved      <= 1'b1;
        movable    <= 1'b0;
        sav_missed <= 1'b0;
        move_seen  <= 1'b1;
      end else if (checked_valid && state != SEARCH) begin
        if (at_sav_start) sync_run <= all_3ff;
        if (at_sav_zero)  sync_run <= sync_run && all_zero;
        if (at_sav_xy) begin
          sav_ok   <= sync_run && xy_sav_ok;
          moved    <= 1'b0;
          if (sync_run && xy_sav_ok) begin
            exposure <= word0[8];
            blank    <= word0[7];
            movable  <= 1'b0;
          end else if (state == LOCKED) begin
            if (movable) sav_missed <= 1'b1;
            else         count_error <= 1'b1;
          end
        end

        if (at_move_end && movable) begin
          movable    <= 1'b0;
          sav_missed <= 1'b0;
          if (sav_missed) count_error <= 1'b1;
        end

        if (at_header) begin
          case (checked_pos)
            2'd0: begin
              frame_flag       <= word0[8];
              line_index[10:5] <= word0[5:0];
              header_ok        <= header_word_ok && (!moved || word0[8]);
            end
            2'd1: begin
              line_index[4:0] <= word0[4:0];
              header_ok       <= header_ok && header_word_ok;
            end
            2'd2: begin
              time_high <= word0[7:0];
              header_ok <= header_ok && header_word_ok;
            end
            default: begin
              header_ok <= header_ok && header_word_ok;
              if (state == LOCKED && sav_ok && !(header_ok && header_word_ok)) count_error <= 1'b1;
            end
          endcase
        end

        if (at_eav_start) eav_run <= all_3ff;
        if (at_eav_zero)  eav_run <= eav_run && all_zero;
        if (at_eav_xy) begin
          sav_ok  <= 1'b0;
          // A half line that completes the lock counts as locked here
          movable <= state != SEARCH && half_good && exposure && blank && long_blank;
          if (!half_good)     long_blank <= 1'b0;
          else if (!exposure) long_blank <= blank;
          if (state == LOCKED && !(eav_run && xy_eav_ok)) count_error <= 1'b1;
          if (skip_half) begin
            skip_half <= 1'b0;
          end else if (state == VERIFY) begin
            if (!half_good) begin
              state <= SEARCH;
            end else if (good_count == 3'(GOOD_TO_LOCK - 1)) begin
              state     <= LOCKED;
              bad_count <= '0;
            end else begin
              good_count <= good_count + 3'd1;
            end
          end else if (state == LOCKED) begin
            if (half_good) begin
              bad_count <= '0;
            end else if (bad_count == 3'(BAD_TO_DROP - 1)) begin
              state <= SEARCH;
            end else begin
              bad_count <= bad_count + 3'd1;
            end
          end
        end
      end
    end
  end

  // Outputs
  wire header_done = checked_valid && at_header_last;
  wire line_good   = state == LOCKED && sav_ok && header_ok && header_word_ok;

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      ev_valid  <= 1'b0;
      w_valid   <= 1'b0;
      w_last    <= 1'b0;
    end else begin
      ev_valid <= header_done && line_good;
      w_valid  <= checked_valid && at_pixels && state == LOCKED && sav_ok && header_ok && !blank;
      w_last   <= checked_valid && at_pixel_last && state == LOCKED && sav_ok && header_ok && !blank;
    end
  end

  // Error and move counts. Only count_clear clears them, so a channel reset
  // keeps them and they only ever step by one, which lets them cross into
  // clk_pix as Gray counts. They start at zero at power-up.
  always_ff @(posedge clk_word) begin
    if (count_clear) begin
      err_count  <= '0;
      move_count <= '0;
    end else begin
      if (count_error && err_count != '1) err_count <= err_count + 16'd1;
      if (move_seen && move_count != '1)  move_count <= move_count + 16'd1;
    end
  end

  always_ff @(posedge clk_word) begin
    if (header_done) begin
      ev_exposure <= exposure;
      ev_blank    <= blank;
      ev_frame    <= frame_flag;
      ev_line     <= line_index;
      ev_time     <= {time_high, word0[7:0]};
    end
    w_data <= checked_data;
  end

  assign lock = state == LOCKED;
endmodule
