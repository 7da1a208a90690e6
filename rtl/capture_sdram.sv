// Trigger capture of one channel into the SDRAM ring.
// The clk_pix side selects the channel, packs its rounded pixels and keeps
// the ring, trigger and slot headers. Everything it writes passes the frame
// write FIFO as tagged entries, and the clk_sdr side only turns them into the
// write stream of sdram_ctrl, which also serves the host's read stream.
module capture_sdram #(
  parameter int WIDTH            = 2048,
  parameter int HEIGHT           = 1536,
  parameter int INIT_WAIT        = 24000,
  parameter int REFRESH_INTERVAL = 936,
  parameter bit IO_REGISTERS     = 1'b0     // SDRAM pin flops in the I/O cells, top level only
) (
  input  logic             clk_pix,
  input  logic             rst_pix,
  input  logic             rst_sdr_pix,
  input  logic             clk_sdr,
  input  logic             rst_sys_sdr,
  input  logic             rst_sdr,

  input  logic [3:0]       ch_lt_start,
  input  logic [3:0]       ch_lt_frame,
  input  logic [3:0]       ch_lt_active,
  input  logic [3:0][10:0] ch_lt_line,
  input  logic [3:0]       ch_lt_blank,
  input  logic [3:0]       ch_m_valid,
  input  logic [3:0][17:0] ch_m_x,
  input  logic [3:0]       ch_reset,
  input  logic [3:0][15:0] ch_t_long,
  input  logic [3:0][15:0] ch_t_short,
  input  logic             trigger_in,

  input  logic             reg_we,
  input  logic             reg_re,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  input  logic             underrun,
  output logic             irq_frozen,
  output logic             irq_error,

  input  logic             st_flush,
  input  logic [23:0]      st_flush_addr,
  input  logic [9:0]       st_free,
  output logic             st_we,
  output logic [31:0]      st_wdata,

  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic [31:0]      dq_out,
  output logic             dq_oe,
  input  logic [31:0]      dq_in,
  output logic [9:0]       fifo_peak
);
  logic [1:0]  channel_request;
  logic        enable;
  logic [2:0]  post_frames;
  logic        arm;
  logic        host_trigger;
  logic [15:0] trig_filter;
  logic        pin_trigger;

  logic [1:0]  state;
  logic        latched;
  logic        change_pending;
  logic        ring_ready;
  logic [7:0]  ring_valid;
  logic [31:0] trig_info;
  logic [31:0] frame_number;
  logic        overflow_event;
  logic        frozen_event;
  logic        latched_event;

  logic [1:0]  channel;
  logic        frame_start;
  logic        blank_start;
  logic        loss;
  logic [31:0] exposure;
  logic        line_begin;
  logic [10:0] line_index;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;

  logic        push;
  logic [35:0] push_entry;
  logic        full;
  logic [9:0]  level;
  logic [10:0] written_pointer;
  logic        pop;
  logic        empty;
  logic [35:0] pop_entry;
  logic        half_full;
  logic        retire;

  logic        ready;
  logic        ready_pix;
  logic        wr_valid;
  logic [23:0] wr_addr;
  logic [31:0] wr_data;
  logic        wr_urgent;
  logic        wr_ready;
  logic        wr_done;
  logic [3:0]  refresh_debt;

  // Registers and trigger
  cap_regs u_regs (
    .clk_pix, .rst_pix,
    .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .channel_request, .enable, .post_frames, .arm, .trigger(host_trigger), .trig_filter,
    .state, .latched, .change_pending, .ready(ring_ready), .ring_valid, .trig_info,
    .frame_number, .overflow_event, .underrun_event(underrun), .latched_event
  );

  cap_trigger u_trigger (
    .clk_pix, .rst_pix, .trigger_in, .filter(trig_filter), .trigger(pin_trigger)
  );

  // clk_pix side
  cap_feed #(.WIDTH(WIDTH)) u_feed (
    .clk_pix, .rst_pix, .channel,
    .ch_lt_start, .ch_lt_frame, .ch_lt_active, .ch_lt_line, .ch_lt_blank, .ch_m_valid, .ch_m_x,
    .ch_reset, .ch_t_long, .ch_t_short,
    .frame_start, .blank_start, .loss, .exposure,
    .line_begin, .line_index, .word_valid, .word_data, .word_last
  );

  cdc_sync_bit u_ready_sync (.clk(clk_pix), .rst(rst_sdr_pix), .d(ready), .q(ready_pix));

  cap_ring #(.HEIGHT(HEIGHT)) u_ring (
    .clk_pix, .rst_pix, .rst_sdr_pix, .sdram_ready(ready_pix),
    .channel_request, .enable, .post_frames, .arm, .trigger(host_trigger || pin_trigger),
    .channel, .frame_start, .blank_start, .loss, .exposure,
    .line_begin, .line_index, .word_valid, .word_data, .word_last,
    .push, .push_entry, .full, .written_pointer,
    .host_state(state), .latched, .change_pending, .ready(ring_ready), .ring_valid, .trig_info,
    .frame_number, .overflow_event, .frozen_event, .latched_event
  );

  always_ff @(posedge clk_pix) begin
    if (rst_pix) irq_error <= 1'b0;
    else         irq_error <= overflow_event || underrun;
  end

  assign irq_frozen = frozen_event;

  always_ff @(posedge clk_pix) begin
    if (rst_sdr_pix)         fifo_peak <= '0;
    else if (level > fifo_peak) fifo_peak <= level;
  end

  // Write FIFO
  cap_fifo u_fifo (
    .clk_pix, .rst_sdr_pix, .push, .push_entry, .full, .level,
    .written_pointer, .clk_sdr, .rst_sdr, .pop, .empty, .pop_entry, .retire, .written(wr_done), .half_full
  );

  // clk_sdr side
  cap_writer u_writer (
    .clk_sdr, .rst_sdr, .empty, .half_full, .pop, .pop_entry, .retire,
    .wr_valid, .wr_addr, .wr_data, .wr_urgent, .wr_ready, .wr_done
  );

  sdram_ctrl #(
    .INIT_WAIT(INIT_WAIT),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .IO_REGISTERS(IO_REGISTERS)
  ) u_sdram (
    .clk_sdr, .rst_sys_sdr, .rst_sdr, .ready,
    .wr_valid, .wr_addr, .wr_data, .wr_urgent, .wr_ready, .wr_done,
    .st_flush, .st_flush_addr, .st_free, .st_we, .st_wdata,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .dq_out, .dq_oe, .dq_in, .refresh_debt
  );

  // Reads have no side effects, and the refresh debt is only seen in simulation.
  logic unused;
  assign unused = ^{reg_re, refresh_debt};
endmodule
