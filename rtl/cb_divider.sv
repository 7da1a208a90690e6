// Sequential restoring divider, one quotient bit per cycle. Besides the quotient it flags a
// zero remainder, registered with the last step so that the caller's rounding needs no wide
// zero test.
module cb_divider #(
  parameter int NW = 35,
  parameter int DW = 19
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [NW-1:0] dividend,
  input  logic [DW-1:0] divisor,
  output logic          done,
  output logic [NW-1:0] quotient,
  output logic          exact
);

  localparam int CW = $clog2(NW + 1);

  logic          busy;
  logic [CW-1:0] steps;
  logic [DW-1:0] denom;
  logic [DW:0]   trial;
  logic [DW:0]   diff;
  logic [DW-1:0] remainder;
  logic [DW-1:0] remainder_next;

  assign trial = {remainder, quotient[NW-1]};
  assign diff  = trial - {1'b0, denom};

  assign remainder_next = diff[DW] ? trial[DW-1:0] : diff[DW-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      steps     <= CW'(NW);
      denom     <= divisor;
      quotient  <= dividend;
      remainder <= '0;
    end else begin
      done <= 1'b0;
      if (busy) begin
        remainder <= remainder_next;
        exact     <= remainder_next == '0;
        quotient  <= {quotient[NW-2:0], !diff[DW]};
        steps     <= steps - CW'(1);
        if (steps == CW'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
