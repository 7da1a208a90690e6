// Synchronizer chain clocked by qspi_sck, reset asynchronously
module qs_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_async,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* async_reg = "true" *) logic [WIDTH-1:0] chain [STAGES];

  // qspi_sck stops between commands, so a synchronous reset could never be
  // applied. Every stage holds its value while the clock is stopped.
  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) begin
      for (int s = 0; s < STAGES; s++) chain[s] <= '0;
    end else begin
      chain[0] <= d;
      for (int s = 1; s < STAGES; s++) chain[s] <= chain[s-1];
    end
  end

  assign q = chain[STAGES-1];
endmodule
