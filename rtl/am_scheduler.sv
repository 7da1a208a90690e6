// Line scheduler of one channel, slaved to the sensor's line events.
// Each event for line slot n asks for line n - 4 a fixed START_DELAY later.
// Without events a flywheel makes them itself, HTOTAL apart. While the channel
// is live and in step, a flywheel start stands for the missing event, so the
// line it asks for is read from the pool as usual. Otherwise the count and
// timing run on with blank lines, and when the events return the count moves
// only forward to the sensor's, and every line up to its next line 0 is blank.
module am_scheduler #(
  parameter int HEIGHT      = 1536,
  parameter int HTOTAL      = 2200,
  parameter int VTOTAL      = 1600,
  parameter int MIN_LINE    = 2080,
  parameter int START_DELAY = 1208,
  parameter int GUARD       = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        live,       // locked, out of rst_chan, write port open
  input  logic        event_valid,
  input  logic [10:0] event_line,
  output logic        start,
  output logic [10:0] line,
  output logic        active,
  output logic        frame,
  output logic        wanted,     // an active line number that the sensor asked for
  output logic        stepped     // in step with the sensor since its line 0
);
  localparam int COUNT_BITS = $clog2(HTOTAL + GUARD + 1);

  if (START_DELAY < GUARD + 2 || START_DELAY >= HTOTAL) begin : g_delay_check
    $error("am_scheduler: START_DELAY must lie between GUARD + 2 and HTOTAL");
  end

  logic [COUNT_BITS-1:0] since_event;
  logic [COUNT_BITS-1:0] since_start;
  logic [COUNT_BITS-1:0] countdown;
  logic                  pending;
  logic                  pending_real;
  logic [10:0]           pending_line;
  logic                  in_step;
  logic [10:0]           next_line;
  logic                  sensor_ahead;
  logic                  repeated;
  logic [10:0]           number;
  logic                  coast;
  logic                  following;
  logic                  step_ok;
  logic [10:0]           plan_line;
  logic                  plan_following;
  logic                  plan_step_ok;
  logic                  plan_repeated;

  assign next_line = (line == 11'(VTOTAL - 1)) ? 11'd0 : line + 11'd1;

  // Rejoin. The count jumps when the sensor's count is ahead, but never
  // straight from line 0. The tone map numbers its output one line behind, so
  // line 1 must follow line 0 for output line 0 to go out. When the sensor's
  // count is behind, ours wraps through lines 0 and 1 first. A start that asks
  // again for the line just begun is dropped, and that line runs long, unless
  // it would then pass two lines.
  assign sensor_ahead = line != 11'd0 && (pending_line > line || pending_line == 11'd0);
  assign repeated     = pending_real && pending_line == line &&
                        since_start < COUNT_BITS'(HTOTAL - GUARD - 1);

  always_comb begin
    if (!pending_real || line == 11'd0) number = next_line;
    else if (sensor_ahead)              number = pending_line;
    else                                number = 11'd0;
  end

  // A line follows the sensor when it is the one the sensor asked for. Only
  // such a line is looked up, because a scan for any other line drops the
  // pool entries outside its window. Lines are live from the sensor's line 0
  // on, as long as each one steps on from the last. A flywheel start while
  // in step and live is the line the missing event would have asked for, so
  // a bad header costs only the lines that it kept out of the pool. After a
  // sensor stops, the line asked for is looked up as usual, and a read that
  // the loss of lock then interrupts is flagged as cut.
  assign coast     = !pending_real && in_step && live;
  assign following = coast || (pending_real && (sensor_ahead || (line == 11'd0 && pending_line == 11'd1)));
  assign step_ok   = coast || (pending_real && (pending_line == 11'd0 ? line != 11'd0
                                                                      : in_step && pending_line == next_line));

  // Start plan, registered a clock ahead to keep the compares off the start
  // path. Its inputs hold still for at least START_DELAY - GUARD clocks
  // before a start, and the repeat test is one count early to match. Only
  // live can change late, and a start takes it as it was a clock before.
  always_ff @(posedge clk) begin
    plan_line      <= number;
    plan_following <= following;
    plan_step_ok   <= step_ok;
    plan_repeated  <= repeated;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_event  <= '0;
      since_start  <= COUNT_BITS'(HTOTAL);
      countdown    <= '0;
      pending      <= 1'b0;
      pending_real <= 1'b0;
      pending_line <= '0;
      in_step      <= 1'b0;
      start        <= 1'b0;
      line         <= 11'(VTOTAL - 1);
      active       <= 1'b0;
      frame        <= 1'b0;
      wanted       <= 1'b0;
      stepped      <= 1'b0;
    end else begin
      start <= 1'b0;
      if (since_start < COUNT_BITS'(HTOTAL)) since_start <= since_start + 1'b1;

      // Real events replace a pending flywheel event
      if (event_valid) begin
        pending      <= 1'b1;
        pending_real <= 1'b1;
        pending_line <= (event_line >= 11'd4) ? event_line - 11'd4 : event_line + 11'(VTOTAL - 4);
        countdown    <= COUNT_BITS'(START_DELAY - 1);
        since_event  <= '0;
      end else if (since_event == COUNT_BITS'(HTOTAL + GUARD - 1)) begin
        // Flywheel event, dated back by GUARD to keep the period at HTOTAL
        pending      <= 1'b1;
        pending_real <= 1'b0;
        countdown    <= COUNT_BITS'(START_DELAY - GUARD - 1);
        since_event  <= COUNT_BITS'(GUARD);
      end else begin
        since_event <= since_event + 1'b1;
        if (pending) begin
          if (countdown != '0) begin
            countdown <= countdown - 1'b1;
          end else begin
            pending <= 1'b0;

            // Drop runts and repeats
            if (since_start >= COUNT_BITS'(MIN_LINE) && !plan_repeated) begin
              start       <= 1'b1;
              since_start <= '0;
              line        <= plan_line;
              in_step     <= plan_step_ok;
              active      <= plan_step_ok && plan_line < 11'(HEIGHT);
              frame       <= plan_line == 11'd0;
              wanted      <= plan_following && plan_line < 11'(HEIGHT);
              stepped     <= plan_step_ok;
            end
          end
        end
      end
    end
  end
endmodule
