// Clock-domain crossing cells shared by every unit

// Two-flop synchronizer for a level
module cdc_sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    if (rst) chain <= {STAGES{RESET_VALUE}};
    else     chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];
endmodule

// Reset synchronizer: asserts at the next clock, releases after STAGES + 1 clocks
module cdc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // Yosys would merge identical synchronizers of different channels into one
  // whose output then crosses the die, so the chain is kept apart.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end

  // Retiming flop
  // The chain's output rises anywhere in a clock cycle, so its loads could
  // take the assertion one clock apart. Only this flop samples it, so every
  // load sees the reset from the same edge. It powers up in reset.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic retimed = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) retimed <= chain[STAGES-1];

  assign rst_out = retimed;
endmodule

// Event crossing: a toggle in the source domain, a strobe in the destination
module cdc_toggle_event (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_event
);
  logic src_toggle;
  logic dst_sync;
  logic dst_last;

  always_ff @(posedge src_clk) begin
    if (src_rst)        src_toggle <= 1'b0;
    else if (src_event) src_toggle <= ~src_toggle;
  end

  cdc_sync_bit u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_sync));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) dst_last <= 1'b0;
    else         dst_last <= dst_sync;
  end

  assign dst_event = dst_sync ^ dst_last;
endmodule

// Gray-coded counter value crossing (source increments by at most one per cycle)
module cdc_gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic [WIDTH-1:0] src_gray,
  output logic [WIDTH-1:0] dst_bin
);
  (* async_reg = "true" *) logic [WIDTH-1:0] stage1, stage2;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= src_gray;
      stage2 <= stage1;
    end
  end

  always_comb begin
    dst_bin[WIDTH-1] = stage2[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_bin[i] = dst_bin[i+1] ^ stage2[i];
  end
endmodule
