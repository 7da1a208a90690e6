// Prefetch FIFO of the host stream read, 512 x 32 in one EBR.
// sdram_ctrl writes it in clk_sdr and the QSPI port reads it in clk_qspi. A
// stream read flips the flush toggle with its word address, clk_sdr answers
// with its write pointer as the start of the new stream, and the reader jumps
// to that start once the answer has crossed. The toggles, pointers and
// synchronizers are reset by rst_sys only, never by rst_sdr or chip select.
module stream_fifo (
  input  logic        clk_qspi,
  input  logic        rst_qspi,          // rst_sys, asynchronous
  input  logic        flush_request,     // handover edge of a stream read
  input  logic [23:0] flush_address,
  output logic        flush_answered,
  input  logic        jump,              // read pointer to the start of the stream
  output logic        word_ready,
  input  logic        read,
  output logic [31:0] read_data,         // the edge after read

  input  logic        clk_sdr,
  input  logic        rst_sys_sdr,
  output logic        st_flush,
  output logic [23:0] st_flush_addr,
  output logic [9:0]  st_free,
  input  logic        st_we,
  input  logic [31:0] st_wdata
);
  localparam int DEPTH = 512;

  logic [31:0] memory [0:DEPTH-1];

  // Flush request. The power-up values cover a reset that is already high at
  // time zero, which a four-state simulation does not see as an edge while
  // clk_qspi stands still.
  /* verilator lint_off PROCASSINIT */
  logic        flush_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [23:0] held_address;

  always_ff @(posedge clk_qspi or posedge rst_qspi) begin
    if (rst_qspi) begin
      flush_toggle <= 1'b0;
      held_address <= '0;
    end else if (flush_request) begin
      flush_toggle <= ~flush_toggle;
      held_address <= flush_address;
    end
  end

  // Flush answer in clk_sdr
  logic       flush_sync;
  logic       flush_last;
  logic       flush_event;
  logic       answer;
  logic [9:0] start;
  logic       hold_read;
  logic       write;
  logic [9:0] write_ptr;
  logic [9:0] write_next;
  logic [9:0] write_gray;
  /* verilator lint_off PROCASSINIT */
  logic [9:0] read_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0] read_seen;
  logic [9:0] read_view;

  cdc_sync_bit u_flush_sync (.clk(clk_sdr), .rst(rst_sys_sdr), .d(flush_toggle), .q(flush_sync));

  cdc_gray_sync #(.WIDTH(10)) u_read_sync (
    .dst_clk (clk_sdr),
    .dst_rst (rst_sys_sdr),
    .src_gray(read_gray),
    .dst_bin (read_seen)
  );

  // A word offered in the cycle of st_flush is from the cut refill, because
  // the controller cannot have read the new address yet, so it is dropped here
  // as well as in the controller.
  assign flush_event = flush_sync != flush_last;
  assign write       = st_we && !st_flush;
  assign write_next  = write_ptr + 10'(write);

  // The reader's pointer jumps to the start by many Gray steps at once. Until
  // its synchronized copy shows the start, the start stands in for it.
  assign read_view = hold_read ? start : read_seen;

  always_ff @(posedge clk_sdr) begin
    if (rst_sys_sdr) begin
      flush_last    <= 1'b0;
      answer        <= 1'b0;
      st_flush      <= 1'b0;
      st_flush_addr <= '0;
      start         <= '0;
      hold_read     <= 1'b0;
      write_ptr     <= '0;
      write_gray    <= '0;
      st_free       <= 10'(DEPTH);
    end else begin
      flush_last <= flush_sync;
      st_flush   <= flush_event;
      write_ptr  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);

      if (flush_event) begin
        answer        <= flush_sync;
        start         <= write_next;
        hold_read     <= 1'b1;
        st_flush_addr <= held_address;
      end else if (hold_read && read_seen == start) begin
        hold_read <= 1'b0;
      end

      // Taken from the old view in a flush cycle, so never above the truth
      st_free <= 10'(DEPTH) - (write_next - read_view);
    end
  end

  always_ff @(posedge clk_sdr) begin
    if (write) memory[write_ptr[8:0]] <= st_wdata;
  end

  // Answer and write pointer in clk_qspi
  // The answer takes one stage more than the write pointer, so the pointer
  // seen with an answer is never behind the start it carries.
  logic       answer_seen;
  logic [9:0] write_seen;
  /* verilator lint_off PROCASSINIT */
  logic [9:0] read_ptr = '0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0] read_step;

  qs_sync #(.WIDTH(1), .STAGES(3)) u_answer_sync (
    .clk(clk_qspi), .rst_async(rst_qspi), .d(answer), .q(answer_seen)
  );

  qs_sync #(.WIDTH(10), .STAGES(2)) u_write_sync (
    .clk(clk_qspi), .rst_async(rst_qspi), .d(write_gray), .q(write_seen)
  );

  assign flush_answered = answer_seen == flush_toggle;
  assign word_ready     = read_gray != write_seen;
  assign read_step      = jump ? start : read_ptr + 10'd1;

  always_ff @(posedge clk_qspi or posedge rst_qspi) begin
    if (rst_qspi) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (jump || read) begin
      read_ptr  <= read_step;
      read_gray <= read_step ^ (read_step >> 1);
    end
  end

  always_ff @(posedge clk_qspi) begin
    if (read) read_data <= memory[read_ptr[8:0]];
  end
endmodule
