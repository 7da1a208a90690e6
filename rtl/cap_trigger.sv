// Trigger pin synchronizer and filter
module cap_trigger (
  input  logic        clk_pix,
  input  logic        rst_pix,
  input  logic        trigger_in,
  input  logic [15:0] filter,
  output logic        trigger
);
  logic        level;
  logic [15:0] high_count;
  logic        fired;

  cdc_sync_bit u_sync (.clk(clk_pix), .rst(rst_pix), .d(trigger_in), .q(level));

  // A filter of 0 acts as 1, so every accepted edge needs one high sample.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      high_count <= '0;
      fired      <= 1'b0;
      trigger    <= 1'b0;
    end else begin
      trigger <= 1'b0;
      if (!level) begin
        high_count <= '0;
        fired      <= 1'b0;
      end else if (!fired) begin
        high_count <= high_count + 1'b1;
        if (high_count + 1'b1 >= filter) begin
          trigger <= 1'b1;
          fired   <= 1'b1;
        end
      end
    end
  end
endmodule
