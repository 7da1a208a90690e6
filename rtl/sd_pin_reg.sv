// SDRAM pin register, one I/O cell flop per bit when IO_REGISTER is set
module sd_pin_reg #(
  parameter int               WIDTH       = 1,
  parameter bit               IO_REGISTER = 1'b0,
  parameter bit               INPUT       = 1'b0,
  parameter bit               HAS_RESET   = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic clear;
  assign clear = HAS_RESET && rst;

  // Yosys merges equal flops (the four DQM bits) before nextpnr can place
  // them in separate I/O cells, so the I/O flops are instantiated per bit.
  // A plain syn_useioff flop also fails out of context, where no pad exists.
  if (IO_REGISTER) begin : g_io
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (INPUT) begin : g_in
        IFS1P3IX u_flop (.CD(clear), .D(d[i]), .SP(1'b1), .SCLK(clk), .Q(q[i]));
      end else if (RESET_VALUE[i]) begin : g_set
        OFS1P3JX u_flop (.PD(clear), .D(d[i]), .SP(1'b1), .SCLK(clk), .Q(q[i]));
      end else begin : g_clear
        OFS1P3IX u_flop (.CD(clear), .D(d[i]), .SP(1'b1), .SCLK(clk), .Q(q[i]));
      end
    end
  end else begin : g_fabric
    // Power-up value equal to the reset value, as GSR sets the flop
    /* verilator lint_off PROCASSINIT */
    logic [WIDTH-1:0] held = RESET_VALUE;
    /* verilator lint_on PROCASSINIT */
    always_ff @(posedge clk) held <= clear ? RESET_VALUE : d;
    assign q = held;
  end
endmodule
