// Read-side slot directory of the line pool.
// Every new slot count from the writer copies that slot's held descriptor,
// turns its exposure time into lt and records the slot as full, complete or
// cut short. A scan walks
// the 13 entries one per clock to find the long and short slot of a line, and
// drops entries outside the few lines ahead of it, which no line will ask for.
// Only the copy or the scan changes an entry at a time, so a copy waits for a
// running scan to finish before it commits.
module am_directory #(
  parameter int SLOTS    = 13,
  parameter int VTOTAL   = 1600,
  parameter int WINDOW   = 8,
  parameter     LOG_FILE = "rtl/gen/log_tbl.hex"
) (
  input  logic                   clk,
  input  logic                   rst,

  // Writer side, held registers
  input  logic [3:0]             slot_count,
  input  logic [SLOTS-1:0][29:0] descriptors,   // {complete, exposure, frame, line, time}

  // Scan
  input  logic                   scan_request,
  input  logic [10:0]            scan_line,
  output logic                   scan_busy,
  output logic                   hit_long,
  output logic                   hit_short,
  output logic                   complete_long,
  output logic                   complete_short,
  output logic [3:0]             slot_long,
  output logic [3:0]             slot_short,
  output logic [17:0]            lt_long,
  output logic [17:0]            lt_short,
  output logic [15:0]            time_long,
  output logic [15:0]            time_short,

  // Occupancy
  input  logic [SLOTS-1:0]       release_mask,
  output logic [SLOTS-1:0]       cleared,
  output logic [3:0]             used
);
  localparam int SLOT_BITS = 4;

  logic [10:0] entry_line     [SLOTS];
  logic        entry_exposure [SLOTS];
  logic        entry_frame    [SLOTS];
  logic        entry_complete [SLOTS];
  logic [17:0] entry_lt       [SLOTS];
  logic [15:0] entry_time     [SLOTS];
  logic [SLOTS-1:0] full;

  // Descriptor copy
  typedef enum logic [1:0] {COPY_IDLE, COPY_LOG, COPY_COMMIT} copy_t;

  copy_t                copy_state;
  logic [3:0]           count_seen;
  logic [SLOT_BITS-1:0] ring;
  logic [29:0]          staged;
  logic                 log_start;
  logic                 log_done;
  logic [17:0]          log_result;
  logic [17:0]          staged_lt;
  logic                 commit;

  am_log2 #(.TABLE_FILE(LOG_FILE)) u_log2 (
    .clk, .rst,
    .start(log_start),
    .value(staged[15:0]),
    .done(log_done),
    .result(log_result)
  );

  assign commit = (copy_state == COPY_COMMIT) && !scan_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_state <= COPY_IDLE;
      count_seen <= '0;
      ring       <= '0;
      log_start  <= 1'b0;
    end else begin
      log_start <= 1'b0;
      case (copy_state)
        COPY_IDLE: if (slot_count != count_seen) begin
          staged     <= descriptors[ring];
          log_start  <= 1'b1;
          copy_state <= COPY_LOG;
        end

        COPY_LOG: if (log_done) begin
          staged_lt  <= log_result;
          copy_state <= COPY_COMMIT;
        end

        COPY_COMMIT: if (commit) begin
          count_seen <= count_seen + 4'd1;
          ring       <= (ring == SLOT_BITS'(SLOTS - 1)) ? '0 : ring + 1'b1;
          copy_state <= COPY_IDLE;
        end

        default: copy_state <= COPY_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      entry_complete[ring] <= staged[29];
      entry_exposure[ring] <= staged[28];
      entry_frame[ring]    <= staged[27];
      entry_line[ring]     <= staged[26:16];
      entry_lt[ring]       <= staged_lt;
      entry_time[ring]     <= staged[15:0];
    end
  end

  // Scan, three stages: fetch, compare, record
  logic [10:0]          target;
  logic [SLOT_BITS-1:0] scan_index;
  logic                 fetching;

  logic                 fetch_valid;
  logic [SLOT_BITS-1:0] fetch_index;
  logic                 fetch_full;
  logic                 fetch_exposure;
  logic                 fetch_frame;
  logic                 fetch_complete;
  logic [10:0]          fetch_line;
  logic [17:0]          fetch_lt;
  logic [15:0]          fetch_time;

  logic                 compare_valid;
  logic [SLOT_BITS-1:0] compare_index;
  logic                 compare_long;
  logic                 compare_short;
  logic                 compare_stale;
  logic                 compare_complete;
  logic [17:0]          compare_lt;
  logic [15:0]          compare_time;

  logic [11:0] ahead;
  logic [11:0] ahead_wrapped;
  logic        in_window;
  logic        same_line;

  assign ahead         = {1'b0, fetch_line} - {1'b0, target};
  assign ahead_wrapped = ahead + 12'(VTOTAL);
  assign in_window     = ahead[11] ? (ahead_wrapped < 12'(WINDOW)) : (ahead < 12'(WINDOW));
  assign same_line     = (fetch_line == target) && (fetch_frame == (target == 11'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_busy      <= 1'b0;
      fetching       <= 1'b0;
      fetch_valid    <= 1'b0;
      compare_valid  <= 1'b0;
      hit_long       <= 1'b0;
      hit_short      <= 1'b0;
      complete_long  <= 1'b0;
      complete_short <= 1'b0;
      slot_long      <= '0;
      slot_short     <= '0;
      lt_long        <= '0;
      lt_short       <= '0;
      time_long      <= '0;
      time_short     <= '0;
      scan_index     <= '0;
    end else begin
      if (scan_request) begin
        target     <= scan_line;
        scan_busy  <= 1'b1;
        fetching   <= 1'b1;
        scan_index <= '0;
        hit_long   <= 1'b0;
        hit_short  <= 1'b0;
      end else if (fetching) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == SLOT_BITS'(SLOTS - 1)) fetching <= 1'b0;
      end

      fetch_valid    <= fetching;
      fetch_index    <= scan_index;
      fetch_full     <= full[scan_index];
      fetch_exposure <= entry_exposure[scan_index];
      fetch_frame    <= entry_frame[scan_index];
      fetch_complete <= entry_complete[scan_index];
      fetch_line     <= entry_line[scan_index];
      fetch_lt       <= entry_lt[scan_index];
      fetch_time     <= entry_time[scan_index];

      compare_valid    <= fetch_valid;
      compare_index    <= fetch_index;
      compare_long     <= fetch_full && !fetch_exposure && same_line;
      compare_short    <= fetch_full && fetch_exposure && same_line;
      compare_stale    <= fetch_full && !in_window;
      compare_complete <= fetch_complete;
      compare_lt       <= fetch_lt;
      compare_time     <= fetch_time;

      if (compare_valid) begin
        if (compare_long) begin
          hit_long      <= 1'b1;
          complete_long <= compare_complete;
          slot_long     <= compare_index;
          lt_long       <= compare_lt;
          time_long     <= compare_time;
        end
        if (compare_short) begin
          hit_short      <= 1'b1;
          complete_short <= compare_complete;
          slot_short     <= compare_index;
          lt_short       <= compare_lt;
          time_short     <= compare_time;
        end
        if (compare_index == SLOT_BITS'(SLOTS - 1)) scan_busy <= 1'b0;
      end
    end
  end

  // Occupancy flags. A commit wins over a release because it marks a slot
  // that the writer has opened again.
  logic [SLOTS-1:0] full_next;

  always_comb begin
    full_next = full & ~release_mask;
    if (compare_valid && compare_stale) full_next[compare_index] = 1'b0;
    if (commit) full_next[ring] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full    <= '0;
      cleared <= '0;
      used    <= '0;
    end else begin
      full    <= full_next;
      cleared <= full & ~full_next;
      used    <= 4'($countones(full));
    end
  end
endmodule
