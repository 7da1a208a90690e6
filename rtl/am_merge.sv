// Response lookup and weighted radiance merge of one exposure pair per clock.
// Two g banks sit in one EBR each, both ports reading the active bank (port A
// long, port B short) while the idle bank's port A takes host writes. The
// quotient a comes from a 16-stage restoring divider, and the signed product
// (lS - lL) * a is formed as an unsigned magnitude so that it fits one 18x18
// multiplier. Beside the divider we compare the difference of lL and lS with
// a noise bound from a third EBR, N[zL] plus the low bits of N[zS] when the
// long is above and the other way round when the short is above, and where the
// pair is a ghost the last stages take lS alone. The pipeline is PIPE_LAT
// clocks from pixel in to merged pixel out.
module am_merge #(
  parameter G_FILE = "rtl/gen/g_default.hex",
  parameter N_FILE = "rtl/gen/n_default.hex"
) (
  input  logic        clk,
  input  logic        rst,

  // Pixel pair in
  input  logic        in_valid,
  input  logic        in_keep,
  input  logic [9:0]  in_zl,
  input  logic [9:0]  in_zs,
  input  logic [17:0] lt_long,
  input  logic [17:0] lt_short,

  // Host table port
  input  logic        g_we,
  input  logic [9:0]  g_addr,
  input  logic [17:0] g_data,
  input  logic        g_swap,
  input  logic        frame_start,
  output logic        g_pending,
  output logic        g_active,

  // Ghost test
  input  logic        test_rst,
  input  logic        n_we,
  input  logic [9:0]  n_addr,
  input  logic [17:0] n_data,
  input  logic        ghost_want,
  output logic        ghost_on,
  output logic [21:0] ghost_count,

  output logic        m_valid,
  output logic [17:0] m_x,
  output logic [9:0]  m_zl,
  output logic [9:0]  m_zs
);
  localparam int DIVIDE_STAGES = 16;
  localparam int PIPE_LAT = 7 + DIVIDE_STAGES;

  function automatic logic [8:0] hat(input logic [9:0] z);
    return z[9] ? 9'(10'd1023 - z) : z[8:0];
  endfunction

  // Valid chain, under reset with the bank state
  logic [PIPE_LAT-1:0] valid_chain;

  always_ff @(posedge clk) begin
    if (rst) valid_chain <= '0;
    else     valid_chain <= {valid_chain[PIPE_LAT-2:0], in_valid};
  end

  // Bank select and swap
  logic active;
  logic swap_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      swap_pending <= 1'b0;
    end else if (frame_start && (swap_pending || g_swap)) begin
      active       <= ~active;
      swap_pending <= 1'b0;
    end else if (g_swap) begin
      swap_pending <= 1'b1;
    end
  end

  assign g_pending = swap_pending;
  assign g_active  = active;

  // g banks. Host writes go to the idle bank and reads to the active one, so a
  // read never meets a write and the port collision rule is left free.
  (* no_rw_check *) logic [17:0] bank0 [0:1023];
  (* no_rw_check *) logic [17:0] bank1 [0:1023];
  initial $readmemh(G_FILE, bank0);
  initial $readmemh(G_FILE, bank1);

  logic [9:0]  addr0_a, addr1_a;
  logic        write0, write1;
  logic [17:0] read0_a, read0_b, read1_a, read1_b;

  assign addr0_a = active ? g_addr : in_zl;
  assign addr1_a = active ? in_zl : g_addr;
  assign write0  = g_we && !rst && active;
  assign write1  = g_we && !rst && !active;

  always_ff @(posedge clk) begin
    if (write0) bank0[addr0_a] <= g_data;
    read0_a <= bank0[addr0_a];
  end

  always_ff @(posedge clk) read0_b <= bank0[in_zs];

  always_ff @(posedge clk) begin
    if (write1) bank1[addr1_a] <= g_data;
    read1_a <= bank1[addr1_a];
  end

  always_ff @(posedge clk) read1_b <= bank1[in_zs];

  // Noise table. The host sends a write only while the test is off, so the
  // long read that port A gives up for it is never used.
  (* no_rw_check *) logic [17:0] noise [0:1023];
  initial $readmemh(N_FILE, noise);

  logic [9:0]  noise_addr_a;
  logic [17:0] noise_a, noise_b;

  assign noise_addr_a = n_we ? n_addr : in_zl;

  always_ff @(posedge clk) begin
    if (n_we) noise[noise_addr_a] <= n_data;
    noise_a <= noise[noise_addr_a];
  end

  always_ff @(posedge clk) noise_b <= noise[in_zs];

  // Test state and count, taken at frame starts
  logic        frame_seen;
  logic [21:0] ghost_running;
  logic        ghost5;

  always_ff @(posedge clk) begin
    if (test_rst) begin
      ghost_on      <= 1'b0;
      frame_seen    <= 1'b0;
      ghost_running <= '0;
      ghost_count   <= '0;
    end else if (frame_start) begin
      ghost_on      <= ghost_want;
      frame_seen    <= 1'b1;
      ghost_running <= '0;
      if (frame_seen) ghost_count <= ghost_running;
    end else if (ghost5) begin
      ghost_running <= ghost_running + 22'd1;
    end
  end

  // Stage 1, table read
  logic       keep1, bank_1;
  logic [9:0] zl1, zs1;

  always_ff @(posedge clk) begin
    zl1    <= in_zl;
    zs1    <= in_zs;
    keep1  <= in_keep;
    bank_1 <= active;
  end

  // Stage 2, table words registered straight out of the blocks, hat weights
  logic        keep2, bank_2;
  logic [9:0]  zl2, zs2;
  logic [17:0] read0_a2, read0_b2, read1_a2, read1_b2;
  logic [8:0]  w_long2, w_short2;
  logic [17:0] noise_long2, noise_short2;

  always_ff @(posedge clk) begin
    read0_a2     <= read0_a;
    read0_b2     <= read0_b;
    read1_a2     <= read1_a;
    read1_b2     <= read1_b;
    noise_long2  <= noise_a;
    noise_short2 <= noise_b;
    bank_2       <= bank_1;
    w_long2      <= hat(zl1);
    w_short2     <= hat(zs1);
    zl2          <= zl1;
    zs2          <= zs1;
    keep2        <= keep1;
  end

  // Stage 3, bank select and per-exposure log radiance
  logic        keep3;
  logic [9:0]  zl3, zs3;
  logic [17:0] l_long3, l_short3;
  logic [8:0]  w_long3, w_short3;
  logic [17:0] g_long2, g_short2;
  logic [18:0] g_minus_lt_long, g_minus_lt_short;

  assign g_long2          = bank_2 ? read1_a2 : read0_a2;
  assign g_short2         = bank_2 ? read1_b2 : read0_b2;
  assign g_minus_lt_long  = {1'b0, g_long2} - {1'b0, lt_long};
  assign g_minus_lt_short = {1'b0, g_short2} - {1'b0, lt_short};

  // Each entry bounds how far its code reads above the true level, and its low
  // 15 bits how far below, so each sign of the difference has its own bound.
  logic [18:0] bound_long3, bound_short3;
  logic        short_full3, short_black3;

  always_ff @(posedge clk) begin
    bound_long3  <= {1'b0, noise_long2} + {4'b0, noise_short2[14:0]};
    bound_short3 <= {1'b0, noise_short2} + {4'b0, noise_long2[14:0]};
    short_full3  <= zs2 == 10'd1023;
    short_black3 <= zs2 == 10'd0;
  end

  always_ff @(posedge clk) begin
    l_long3  <= g_minus_lt_long[18] ? 18'd0 : g_minus_lt_long[17:0];
    l_short3 <= g_minus_lt_short[18] ? 18'd0 : g_minus_lt_short[17:0];
    w_long3  <= w_long2;
    w_short3 <= w_short2;
    zl3      <= zl2;
    zs3      <= zs2;
    keep3    <= keep2;
  end

  // Stage 4, magnitude of the difference, zero-weight rule
  logic        keep4;
  logic [9:0]  zl4, zs4;
  logic [17:0] base4, magnitude4;
  logic        negative4;
  logic [9:0]  numerator4, divisor4;
  logic [18:0] short_minus_long;
  logic [17:0] long_minus_short;

  assign short_minus_long = {1'b0, l_short3} - {1'b0, l_long3};
  assign long_minus_short = l_long3 - l_short3;

  // A saturated short is only a lower bound, so it can be a ghost only above
  // the long, and a black short only below it. A long without weight is never
  // tested, which also leaves magnitude4 zeroed for it below.
  logic [18:0] bound_long4, bound_short4;
  logic        short_above_ok4, long_above_ok4;
  logic        test4;

  always_ff @(posedge clk) begin
    bound_long4     <= bound_long3;
    bound_short4    <= bound_short3;
    short_above_ok4 <= !short_black3;
    long_above_ok4  <= !short_full3;
    test4           <= ghost_on && keep3 && w_long3 != 9'd0;
  end

  // With no long weight the result is one exposure alone, so the difference is
  // zeroed and the chosen exposure rides through as the base.
  always_ff @(posedge clk) begin
    if (w_long3 == 9'd0) begin
      base4      <= (w_short3 == 9'd0 && zl3 != 10'd1023) ? l_long3 : l_short3;
      magnitude4 <= '0;
      negative4  <= 1'b0;
    end else begin
      base4      <= l_long3;
      magnitude4 <= short_minus_long[18] ? long_minus_short : short_minus_long[17:0];
      negative4  <= short_minus_long[18];
    end
    numerator4 <= {1'b0, w_short3};
    divisor4   <= {1'b0, w_long3} + {1'b0, w_short3};
    zl4        <= zl3;
    zs4        <= zs3;
    keep4      <= keep3;
  end

  // Stages 5 to 20, quotient a
  localparam int SIDE_BITS = 18 + 18 + 1 + 10 + 10 + 1;

  logic [15:0]          quotient20;
  logic [SIDE_BITS-1:0] side20;
  logic                 keep20, negative20;
  logic [9:0]           zl20, zs20;
  logic [17:0]          base20, magnitude20;

  am_divider #(
    .DIVISOR_BITS(10), .QUOTIENT_BITS(DIVIDE_STAGES), .SIDE_BITS(SIDE_BITS)
  ) u_divider (
    .clk,
    .numerator(numerator4),
    .divisor(divisor4),
    .side_in({base4, magnitude4, negative4, zl4, zs4, keep4}),
    .quotient(quotient20),
    .side_out(side20)
  );

  assign {base20, magnitude20, negative20, zl20, zs20, keep20} = side20;

  // Stage 5, ghost decision, then carried beside the divider to stage 21
  logic                     ghost21;
  logic [DIVIDE_STAGES-1:0] ghost_chain;

  always_ff @(posedge clk) begin
    ghost5      <= test4 && valid_chain[3] &&
                   (negative4 ? long_above_ok4 && {1'b0, magnitude4} > bound_long4
                              : short_above_ok4 && {1'b0, magnitude4} > bound_short4);
    ghost_chain <= {ghost_chain[DIVIDE_STAGES-2:0], ghost5};
  end

  assign ghost21 = ghost_chain[DIVIDE_STAGES-1];

  // Stage 21, product
  logic        keep21, negative21;
  logic [9:0]  zl21, zs21;
  logic [17:0] base21;
  logic [33:0] product21;
  logic [17:0] magnitude21;

  always_ff @(posedge clk) begin
    product21   <= magnitude20 * quotient20;
    magnitude21 <= magnitude20;
    base21      <= base20;
    negative21  <= negative20;
    zl21        <= zl20;
    zs21        <= zs20;
    keep21      <= keep20;
  end

  // Stage 22, rounding, floor for a negative difference. A ghost takes the
  // whole difference as its step, which lands exactly on lS.
  logic        keep22, negative22;
  logic [9:0]  zl22, zs22;
  logic [17:0] base22, step22;
  logic [17:0] step21;
  logic [15:0] fraction_unused;

  assign {step21, fraction_unused} = product21 + (negative21 ? 34'd32767 : 34'd32768);

  always_ff @(posedge clk) begin
    step22     <= ghost21 ? magnitude21 : step21;
    base22     <= base21;
    negative22 <= negative21;
    zl22       <= zl21;
    zs22       <= zs21;
    keep22     <= keep21;
  end

  // Stage 23, merged pixel
  always_ff @(posedge clk) begin
    m_x  <= keep22 ? (negative22 ? base22 - step22 : base22 + step22) : 18'd0;
    m_zl <= keep22 ? zl22 : 10'd0;
    m_zs <= keep22 ? zs22 : 10'd0;
  end

  assign m_valid = valid_chain[PIPE_LAT-1];
endmodule
