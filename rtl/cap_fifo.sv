// Frame write FIFO, 512 x 36 in one EBR, clk_pix to clk_sdr
module cap_fifo (
  input  logic        clk_pix,
  input  logic        rst_sdr_pix,
  input  logic        push,
  input  logic [35:0] push_entry,
  output logic        full,
  output logic [9:0]  level,         // entries held, as the write side sees it
  output logic [10:0] written_pointer, // words in the SDRAM, as the write side sees it

  input  logic        clk_sdr,
  input  logic        rst_sdr,
  input  logic        pop,
  output logic        empty,
  output logic [35:0] pop_entry,     // valid the cycle after pop, held until the next pop
  input  logic        retire,        // an entry has been handed on, at most one per cycle
  input  logic        written,       // the controller has written a word, at most one per cycle
  output logic        half_full
);
  logic [35:0] memory [512];
  logic [9:0]  write_binary;
  logic [9:0]  write_gray;
  logic [9:0]  read_seen;
  logic [9:0]  read_binary;
  logic [9:0]  retire_binary;
  logic [9:0]  read_gray;
  logic [9:0]  write_seen;
  logic [9:0]  held;

  // Write side. The synchronized read pointer is registered once more and the
  // level is kept from the next write pointer, so full is one read late and
  // never early.
  logic       write;
  logic [9:0] write_next;
  logic [9:0] read_seen_held;

  cdc_gray_sync #(.WIDTH(10)) u_read_sync (
    .dst_clk(clk_pix), .dst_rst(rst_sdr_pix), .src_gray(read_gray), .dst_bin(read_seen)
  );

  assign write      = push && !full;
  assign write_next = write_binary + 10'(write);
  assign full       = rst_sdr_pix || level[9];

  always_ff @(posedge clk_pix) begin
    if (rst_sdr_pix) begin
      write_binary   <= '0;
      write_gray     <= '0;
      read_seen_held <= '0;
      level          <= '0;
    end else begin
      write_binary   <= write_next;
      write_gray     <= write_next ^ (write_next >> 1);
      read_seen_held <= read_seen;
      level          <= write_next - read_seen_held;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (write) memory[write_binary[8:0]] <= push_entry;
  end

  // Read side. The EBR is read ahead of the entries handed on, and only those
  // count as read for the write side, so a slot is not reused while its entry
  // waits in the writer.
  logic       read;
  logic [9:0] retire_step;
  logic [9:0] write_seen_held;
  logic [9:0] held_stay, held_step;

  cdc_gray_sync #(.WIDTH(10)) u_write_sync (
    .dst_clk(clk_sdr), .dst_rst(rst_sdr), .src_gray(write_gray), .dst_bin(write_seen)
  );

  // read and retire come late from the controller's wr_ready, so both
  // outcomes of each count are formed from flops and they only select.
  assign read        = pop && !empty;
  assign retire_step = retire_binary + 10'd1;
  assign held_stay   = write_seen_held - read_binary;
  assign held_step   = write_seen_held + ~read_binary;

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr) begin
      read_binary     <= '0;
      retire_binary   <= '0;
      read_gray       <= '0;
      write_seen_held <= '0;
      held            <= '0;
      empty           <= 1'b1;
      half_full       <= 1'b0;
    end else begin
      if (read)   read_binary   <= read_binary + 10'd1;
      if (retire) retire_binary <= retire_step;
      read_gray       <= retire ? retire_step ^ (retire_step >> 1) : retire_binary ^ (retire_binary >> 1);
      write_seen_held <= write_seen;
      held            <= read ? held_step : held_stay;
      empty           <= read ? held_step == '0 : held_stay == '0;
      half_full       <= held >= 10'd256;
    end
  end

  always_ff @(posedge clk_sdr) begin
    if (read) pop_entry <= memory[read_binary[8:0]];
  end

  // Words written, for the ring's status bits
  // Eleven bits, because up to 514 words can wait between the write side and
  // the SDRAM (the FIFO, the writer and the controller's skid buffer), and a
  // mark must never look passed while its word still waits.
  logic [10:0] written_binary, written_next, written_gray, written_seen;

  assign written_next = written_binary + 11'(written);

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr) begin
      written_binary <= '0;
      written_gray   <= '0;
    end else begin
      written_binary <= written_next;
      written_gray   <= written_next ^ (written_next >> 1);
    end
  end

  cdc_gray_sync #(.WIDTH(11)) u_written_sync (
    .dst_clk(clk_pix), .dst_rst(rst_sdr_pix), .src_gray(written_gray), .dst_bin(written_seen)
  );

  always_ff @(posedge clk_pix) begin
    if (rst_sdr_pix) written_pointer <= '0;
    else             written_pointer <= written_seen;
  end
endmodule
