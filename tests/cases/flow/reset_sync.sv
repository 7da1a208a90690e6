// Planted designs for check_reset_sync.py: one top per case, each with a
// counter that runs on in reset beside a flag that the reset clears

// Passes: the synchronizer of cdc_lib.sv, its output retimed
module reset_retimed (
  input  logic       clk,
  input  logic       rst_async,
  output logic [3:0] count,
  output logic       flag
);
  logic rst;

  cdc_reset_sync u_sync (.clk, .rst_in(rst_async), .rst_out(rst));

  always_ff @(posedge clk) begin
    count <= count + 4'(flag);
    if (rst) flag <= 1'b0;
    else     flag <= 1'b1;
  end
endmodule

// Fails: the chain's last stage drives synchronous resets and a LUT
module reset_direct (
  input  logic       clk,
  input  logic       rst_async,
  input  logic       step,
  input  logic [7:0] data,
  output logic [3:0] count,
  output logic [7:0] total,
  output logic       flag
);
  (* keep *) logic [2:0] chain;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) chain <= '1;
    else           chain <= {chain[1:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    count <= count + 4'(flag && !chain[2]);
    if (chain[2]) flag <= 1'b0;
    else          flag <= 1'b1;
    if (chain[2])  total <= '0;
    else if (step) total <= total + data;
  end
endmodule

// Fails: the chain's output is sampled on another clock
module reset_other_clock (
  input  logic clk,
  input  logic clk_other,
  input  logic rst_async,
  output logic rst_other
);
  (* keep *) logic [2:0] chain;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) chain <= '1;
    else           chain <= {chain[1:0], 1'b0};
  end

  always_ff @(posedge clk_other) rst_other <= chain[2];
endmodule
