// Write FIFO entries to the sdram_ctrl write stream in clk_sdr
module cap_writer (
  input  logic        clk_sdr,
  input  logic        rst_sdr,

  input  logic        empty,
  input  logic        half_full,
  output logic        pop,
  input  logic [35:0] pop_entry,
  output logic        retire,

  output logic        wr_valid,
  output logic [23:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_urgent,
  input  logic        wr_ready,
  input  logic        wr_done
);
  localparam logic [3:0] TAG_PIXEL  = 4'h1;
  localparam logic [3:0] TAG_LINE   = 4'h2;
  localparam logic [3:0] TAG_HEADER = 4'h3;

  logic [35:0] entry;
  logic        queued;
  logic        move;
  logic [3:0]  tag;
  logic [31:0] data;
  logic        entry_valid;
  logic        is_word;
  logic        is_header_word;
  logic        consume;
  logic        out_valid;
  logic        out_word;
  logic [23:0] pixel_address;
  logic [23:2] header_address;
  logic [1:0]  taken;
  logic        pending;
  logic [9:0]  stall;
  logic        starved;

  // The EBR output goes straight into a register before any decode, because
  // its clock-to-out leaves no room for logic at 160 MHz.
  assign move = queued && (!entry_valid || consume);
  assign pop  = !empty && (!queued || move);

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr) queued <= 1'b0;
    else         queued <= pop || (queued && !move);
    if (move) entry <= pop_entry;
  end

  assign tag            = entry[35:32];
  assign data           = entry[31:0];
  assign is_header_word = tag[3:2] == 2'b01;
  assign is_word        = tag == TAG_PIXEL || is_header_word;

  // Address entries pass the output stage as an empty cycle, so that at most
  // one entry retires per cycle and the retire count can be Gray coded.
  assign retire   = out_valid && (!out_word || wr_ready);
  assign consume  = entry_valid && (!out_valid || retire);
  assign wr_valid = out_valid && out_word;

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr) begin
      entry_valid <= 1'b0;
      out_valid   <= 1'b0;
      wr_urgent   <= 1'b0;
    end else begin
      entry_valid <= move || (entry_valid && !consume);
      out_valid   <= consume || (out_valid && !retire);
      wr_urgent   <= half_full || starved;
    end
    if (consume) out_word <= is_word;
  end

  // Stalled writes
  // Every flush starts the prefetch fill again, and those refills go ahead of
  // writes below the half-full mark, so a host that keeps flushing could hold
  // a frame's last words and with them the ring's status for good. Once words
  // have waited 1,024 cycles with none written, the writes are made urgent
  // until nothing waits.
  assign pending = !empty || queued || entry_valid || out_valid || taken != 2'd0;

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr) begin
      taken   <= 2'd0;
      stall   <= '0;
      starved <= 1'b0;
    end else begin
      taken <= taken + 2'(wr_valid && wr_ready) - 2'(wr_done);
      if (!pending || wr_done) stall <= '0;
      else if (stall != 10'd1023) stall <= stall + 1'b1;
      starved <= pending && (starved || stall == 10'd1023);
    end
  end

  // Two address streams, so header words may fall between pixel words
  always_ff @(posedge clk_sdr) begin
    if (consume) begin
      if (tag == TAG_PIXEL) begin
        wr_addr       <= pixel_address;
        wr_data       <= data;
        pixel_address <= pixel_address + 1'b1;
      end
      if (tag == TAG_LINE)   pixel_address  <= data[23:0];
      if (tag == TAG_HEADER) header_address <= data[23:2];
      if (is_header_word) begin
        wr_addr <= {header_address, tag[1:0]};
        wr_data <= data;
      end
    end
  end
endmodule
