`timescale 1ns / 1ps

// am_merge ghost rejection against the command script of gen_ghost.py
module tb_am_ghost;

  localparam int MAX_CASES = 64;
  localparam int DRAIN_LIMIT = 400;
  localparam int SETTLE_LIMIT = 40;

  logic clk = 1'b0;
  always #(1000.0 / 105.6 / 2.0) clk = ~clk;

  // Device under test
  logic        rst = 1'b1, test_rst = 1'b1;
  logic        in_valid = 1'b0, in_keep = 1'b0;
  logic [9:0]  in_zl = '0, in_zs = '0;
  logic [17:0] lt_long = '0, lt_short = '0;
  logic        g_we = 1'b0, g_swap = 1'b0, frame_start = 1'b0;
  logic [9:0]  g_addr = '0;
  logic [17:0] g_data = '0;
  logic        g_pending, g_active;
  logic        n_we = 1'b0;
  logic [9:0]  n_addr = '0;
  logic [17:0] n_data = '0;
  logic        ghost_want = 1'b0;
  logic        ghost_on;
  logic [21:0] ghost_count;
  logic        m_valid;
  logic [17:0] m_x;
  logic [9:0]  m_zl, m_zs;

  am_merge dut (
    .clk, .rst, .in_valid, .in_keep, .in_zl, .in_zs, .lt_long, .lt_short,
    .g_we, .g_addr, .g_data, .g_swap, .frame_start, .g_pending, .g_active,
    .test_rst, .n_we, .n_addr, .n_data, .ghost_want, .ghost_on, .ghost_count,
    .m_valid, .m_x, .m_zl, .m_zs
  );

  // Errors
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, what);
  endtask

  // Cases
  string case_name [MAX_CASES];
  int    case_pixels [MAX_CASES];
  int    case_errors [MAX_CASES];
  int    cases = 0;

  // Pixels in flight
  typedef struct packed {
    logic [9:0]  zl;
    logic [9:0]  zs;
    logic        keep;
    logic [17:0] x;
    logic [17:0] off;
    logic [7:0]  tag;
    logic        either;
    logic [31:0] cycle;
  } pixel_t;

  // Kept as plain vectors, because Icarus has no queue of structs
  logic [$bits(pixel_t)-1:0] flight [$];
  int     cycle = 0;
  int     latency = -1;
  int     pixels_out = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if ($isunknown(m_valid)) fail("m_valid unknown");
    if (m_valid === 1'b1) begin
      if (flight.size() == 0) begin
        fail("m_valid with no pixel in flight");
      end else begin
        pixel_t p;
        logic   good;
        p = pixel_t'(flight.pop_front());
        pixels_out++;
        case_pixels[int'(p.tag)]++;
        if (latency < 0) latency = cycle - int'(p.cycle);
        else if (cycle - int'(p.cycle) != latency)
          fail($sformatf("latency %0d, earlier %0d", cycle - int'(p.cycle), latency));
        good = m_x === p.x || (p.either && m_x === p.off);
        if (m_zl !== (p.keep ? p.zl : 10'd0) || m_zs !== (p.keep ? p.zs : 10'd0)) good = 1'b0;
        if (!good) begin
          case_errors[int'(p.tag)]++;
          fail($sformatf("case %s zl %0d zs %0d keep %0d: m_x %0d m_zl %0d m_zs %0d, expected %0d%s",
                         case_name[int'(p.tag)], p.zl, p.zs, p.keep, m_x, m_zl, m_zs, p.x,
                         p.either ? $sformatf(" or %0d", p.off) : ""));
        end
      end
    end
  end

  // Test state, which must hold from each check to the next frame start or reset
  bit          settled = 1'b0;
  logic        seen_on;
  logic [21:0] seen_count;
  string       want_label;
  int          check_index = 0;
  int          drift = 0;
  int          settle_worst = 0;

  always @(negedge clk)
    if (settled && (ghost_on !== seen_on || ghost_count !== seen_count)) begin
      drift++;
      if (drift <= 5)
        fail($sformatf("after check %0d at %s: ghost_on %b ghost_count %0d changed from %b %0d",
                       check_index, want_label, ghost_on, ghost_count, seen_on, seen_count));
      seen_on    = ghost_on;
      seen_count = ghost_count;
    end

  // Driver
  task automatic cycle_end();
    @(negedge clk);
    in_valid    = 1'b0;
    n_we        = 1'b0;
    g_we        = 1'b0;
    g_swap      = 1'b0;
    frame_start = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (flight.size() != 0 && waited < DRAIN_LIMIT) begin
      cycle_end();
      waited++;
    end
    if (flight.size() != 0) begin
      fail($sformatf("%0d pixels never left the merge", flight.size()));
      flight.delete();
    end
    repeat (2) cycle_end();
  endtask

  initial begin
    string vectors, line, name, label;
    byte   op;
    int    fd, a, b, c, d, e, f, fields;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("ERROR no +vectors");
      $display("FAIL");
      $finish;
    end
    fd = $fopen(vectors, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", vectors);
      $display("FAIL");
      $finish;
    end

    @(negedge clk);
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2) continue;
      op = line[0];
      fields = $sscanf(line.substr(2, line.len() - 1), "%d %d %d %d %d %d", a, b, c, d, e, f);
      case (op)
        "K": begin
          if ($sscanf(line, "K %d %s", a, name) != 2 || a != cases || a >= MAX_CASES)
            fail($sformatf("bad case line: %s", line));
          case_name[cases]   = name;
          case_pixels[cases] = 0;
          case_errors[cases] = 0;
          cases++;
        end
        "P": begin
          pixel_t p;
          if (fields != 6) fail($sformatf("bad line: %s", line));
          p.zl     = 10'(a);
          p.zs     = 10'(b);
          p.keep   = c[0];
          p.x      = 18'(d);
          p.off    = 18'(e);
          p.tag    = 8'(f);
          p.either = 1'b0;
          p.cycle  = 32'(cycle);
          in_valid = 1'b1;
          in_keep  = c[0];
          in_zl    = 10'(a);
          in_zs    = 10'(b);
          flight.push_back(p);
          cycle_end();
        end
        "I": repeat (a) cycle_end();
        "W": ghost_want = a[0];
        "S": begin
          drain();
          settled     = 1'b0;
          frame_start = 1'b1;
          cycle_end();
          repeat (4) cycle_end();
        end
        "T": begin
          drain();
          lt_long  = 18'(a);
          lt_short = 18'(b);
        end
        "N": begin
          n_we   = 1'b1;
          n_addr = 10'(a);
          n_data = 18'(b);
          cycle_end();
        end
        "G": begin
          g_we   = 1'b1;
          g_addr = 10'(a);
          g_data = 18'(b);
          cycle_end();
        end
        "Y": begin
          g_swap = 1'b1;
          cycle_end();
        end
        "R": begin
          // Pixels in flight when test_rst rises may take either result.
          // A rising rst empties the pipeline.
          settled = 1'b0;
          if (b[0] && !test_rst)
            for (int n = 0; n < flight.size(); n++) begin
              pixel_t p;
              p        = pixel_t'(flight[n]);
              p.either = 1'b1;
              flight[n] = p;
            end
          if (a[0] && !rst) flight.delete();
          rst      = a[0];
          test_rst = b[0];
        end
        "C": begin
          check_index++;
          if ($sscanf(line, "C %d %d %s", a, b, label) != 3) fail($sformatf("bad line: %s", line));

          // The state may settle a few clocks late, for example where the
          // count moves at the far end of the pipeline.
          for (int wait_clocks = 0; wait_clocks <= SETTLE_LIMIT; wait_clocks++) begin
            if (ghost_on === a[0] && ghost_count === 22'(b)) begin
              if (wait_clocks > settle_worst) settle_worst = wait_clocks;
              break;
            end
            if (wait_clocks == SETTLE_LIMIT)
              fail($sformatf("check %0d at %s: ghost_on %b ghost_count %0d, expected %0d %0d",
                             check_index, label, ghost_on, ghost_count, a, b));
            else
              cycle_end();
          end
          seen_on    = ghost_on;
          seen_count = ghost_count;
          want_label = label;
          settled    = 1'b1;
        end
        "E": begin
          drain();
          break;
        end
        default: fail($sformatf("unknown line: %s", line));
      endcase
    end
    if (op != "E") fail("script ended without its end line");

    for (int n = 0; n < cases; n++) begin
      if (case_pixels[n] == 0) fail($sformatf("case %s checked no pixel", case_name[n]));
      if (case_errors[n] != 0) $display("errors in case %s: %0d of %0d", case_name[n], case_errors[n], case_pixels[n]);
    end
    $display("am_merge ghost: %0d pixels, %0d cases, %0d checks, latency %0d clocks, state settled %0d clocks after the check point",
             pixels_out, cases, check_index, latency, settle_worst);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
