// Host QSPI port: register requests into clk_pix and the stream read.
// The port runs on qspi_sck itself, samples on the rising edge and drives on
// the falling edge from registers in the I/O cells. A register access hands
// its held command, address and data to clk_pix with a toggle, and a stream
// read flushes the prefetch FIFO and sends one FIFO word per eight clocks.
// Chip select high clears only the command framing and releases the data lines.
module qspi_port #(
  parameter int READ_LATENCY = 0   // clk_pix cycles from reg_re to valid reg_rdata
) (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_tristate,
  input  logic        rst_sys_async,

  input  logic        clk_pix,
  input  logic        rst_pix,
  output logic        reg_we,
  output logic        reg_re,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        underrun,

  input  logic        clk_sdr,
  input  logic        rst_sys_sdr,
  output logic        st_flush,
  output logic [23:0] st_flush_addr,
  output logic [9:0]  st_free,
  input  logic        st_we,
  input  logic [31:0] st_wdata
);
  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h03;
  localparam logic [7:0] CMD_STREAM = 8'h0B;

  // Edges are counted from 1 after chip select falls. count holds the edges
  // already taken, and a stream read repeats edges 23 to 30 for each word.
  localparam logic [4:0] LAST_COMMAND = 5'd1;
  localparam logic [4:0] LAST_ADDRESS = 5'd7;
  localparam logic [4:0] TURNAROUND   = 5'd14;   // a read's last dummy clock starts after it
  localparam logic [4:0] LAST_DUMMY   = 5'd15;   // also the last data edge of a write
  localparam logic [4:0] FIRST_CHECK  = 5'd20;
  localparam logic [4:0] FIRST_LOAD   = 5'd21;
  localparam logic [4:0] NEXT_CHECK   = 5'd28;
  localparam logic [4:0] NEXT_LOAD    = 5'd29;
  localparam logic [4:0] WORD_START   = 5'd22;

  // Command framing, cleared by chip select
  logic [4:0]  count;
  logic [27:0] shift_in;
  logic [7:0]  command;
  logic [11:0] address;
  logic        mapped;
  logic [31:0] shift_out;
  logic        driving;
  logic        started;
  logic        dry;
  logic        word_valid;

  logic [31:0] word_in;
  logic        is_write, is_read, is_stream;
  logic        address_mapped;
  logic        read_answered;
  logic        check, load;
  logic        jump, fifo_read;
  logic        word_ready, flush_answered;
  logic [31:0] fifo_data;

  // Held request, reset by rst_sys only. The two toggles load their own
  // inverse, so they carry power-up values as the flush toggle of
  // stream_fifo does: rst_sys is high from time zero and qspi_sck stands still
  // until the first command, so a four-state simulation sees no reset edge
  // here. On the device the GSR gives the same value at configuration.
  /* verilator lint_off PROCASSINIT */
  logic        request = 1'b0;
  logic        underrun_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        ack_seen;

  // clk_pix side
  logic        ack;
  logic [31:0] read_data;

  assign word_in        = {shift_in, qspi_io_in};
  assign is_write       = command == CMD_WRITE;
  assign is_read        = command == CMD_READ;
  assign is_stream      = command == CMD_STREAM;
  assign address_mapped = word_in[23:12] == 12'd0;
  assign read_answered  = mapped && ack_seen == request;

  assign check     = is_stream && (count == FIRST_CHECK || count == NEXT_CHECK);
  assign load      = is_stream && (count == FIRST_LOAD || count == NEXT_LOAD);
  assign jump      = is_stream && count > LAST_ADDRESS && !started && flush_answered;
  assign fifo_read = check && started && !dry && word_ready;

  always_ff @(posedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      count      <= '0;
      shift_in   <= '0;
      command    <= '0;
      address    <= '0;
      mapped     <= 1'b0;
      shift_out  <= '0;
      driving    <= 1'b0;
      started    <= 1'b0;
      dry        <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      shift_in <= word_in[27:0];

      if (is_stream && count == NEXT_LOAD) count <= WORD_START;
      else if (count != 5'd31)             count <= count + 5'd1;

      if (count == LAST_COMMAND) command <= word_in[7:0];

      if (count == LAST_ADDRESS) begin
        address <= word_in[11:0];
        mapped  <= address_mapped;
      end

      // Turnaround
      // The drivers come on at the falling edge that starts the last dummy
      // clock (after edge 15 of a read, edge 21 of a stream), so the enable
      // has one and a half periods to the first sample.
      if (is_read && count == TURNAROUND)    driving <= 1'b1;
      if (is_stream && count == FIRST_CHECK) driving <= 1'b1;

      // Data out
      if (is_read && count == LAST_DUMMY) begin
        shift_out <= read_answered ? read_data : '0;
      end else if (load) begin
        shift_out <= word_valid ? fifo_data : '1;
      end else begin
        shift_out <= {shift_out[27:0], 4'h0};
      end

      // Stream
      if (jump) started <= 1'b1;

      if (check) begin
        word_valid <= fifo_read;
        if (!fifo_read) dry <= 1'b1;
      end
    end
  end

  // Pin registers
  // Each of these flops must drive its pad alone, with no logic after it, so
  // that nextpnr places it in the I/O cell (OREG and TSREG, clock inverted in
  // the cell). The data flops share the chip-select reset of the tristate
  // flops because the two registers of a cell share one reset input. The
  // tristate flops are kept one per pin because synthesis would otherwise
  // merge the four copies into one flop.
  (* syn_useioff *) logic [3:0] pin_out;

  always_ff @(negedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) pin_out <= '0;
    else           pin_out <= shift_out[31:28];
  end

`ifndef SYNTHESIS
  initial pin_out = '0;
`endif

  for (genvar i = 0; i < 4; i++) begin : g_tristate
    (* syn_useioff *) logic pin_tristate;

    (* keep *)
    always_ff @(negedge qspi_sck or posedge qspi_cs_n) begin
      if (qspi_cs_n) pin_tristate <= 1'b1;
      else           pin_tristate <= ~driving;
    end

    assign qspi_io_tristate[i] = pin_tristate;

`ifndef SYNTHESIS
    // Configuration leaves the cell in its set state, released, before chip
    // select has ever risen.
    initial pin_tristate = 1'b1;
`endif
  end

  assign qspi_io_out = pin_out;

  // Register request
  // Chip select does not reach these flops, so a write handed over on its
  // last edge completes even if chip select rises at once and the clock stops.
  always_ff @(posedge qspi_sck or posedge rst_sys_async) begin
    if (rst_sys_async) begin
      request         <= 1'b0;
      held_write      <= 1'b0;
      held_address    <= '0;
      held_data       <= '0;
      underrun_toggle <= 1'b0;
    end else begin
      if (is_read && count == LAST_ADDRESS && address_mapped) begin
        request      <= ~request;
        held_write   <= 1'b0;
        held_address <= word_in[11:0];
      end

      if (is_write && count == LAST_DUMMY && mapped) begin
        request      <= ~request;
        held_write   <= 1'b1;
        held_address <= address;
        held_data    <= word_in;
      end

      if (check && !fifo_read && !dry) underrun_toggle <= ~underrun_toggle;
    end
  end

  qs_sync #(.WIDTH(1), .STAGES(3)) u_ack_sync (
    .clk(qspi_sck), .rst_async(rst_sys_async), .d(ack), .q(ack_seen)
  );

  // Register bus in clk_pix
  logic request_sync, request_last, request_event;
  logic underrun_sync, underrun_last;

  cdc_sync_bit u_request_sync (.clk(clk_pix), .rst(rst_pix), .d(request), .q(request_sync));
  cdc_sync_bit u_underrun_sync (.clk(clk_pix), .rst(rst_pix), .d(underrun_toggle), .q(underrun_sync));

  assign request_event = request_sync != request_last;

  // Read data arrive READ_LATENCY cycles after the strobe, where the register
  // bus is pipelined across the die. The next request comes at least eight
  // host clocks later, so request_last still holds this request's toggle.
  logic read_done, access_done;

  if (READ_LATENCY == 0) begin : g_read_now
    assign read_done   = reg_re;
    assign access_done = reg_we || reg_re;
  end else begin : g_read_late
    logic [READ_LATENCY-1:0] read_stage, access_stage;

    always_ff @(posedge clk_pix) begin
      if (rst_pix) begin
        read_stage   <= '0;
        access_stage <= '0;
      end else begin
        read_stage   <= READ_LATENCY'({read_stage, reg_re});
        access_stage <= READ_LATENCY'({access_stage, reg_we || reg_re});
      end
    end

    assign read_done   = read_stage[READ_LATENCY-1];
    assign access_done = access_stage[READ_LATENCY-1];
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      request_last  <= 1'b0;
      reg_we        <= 1'b0;
      reg_re        <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      ack           <= 1'b0;
      read_data     <= '0;
      underrun_last <= 1'b0;
      underrun      <= 1'b0;
    end else begin
      request_last  <= request_sync;
      reg_we        <= request_event && held_write;
      reg_re        <= request_event && !held_write;
      underrun_last <= underrun_sync;
      underrun      <= underrun_sync != underrun_last;

      if (request_event) begin
        reg_addr  <= held_address;
        reg_wdata <= held_data;
      end

      // The answer copies the request toggle, so it can never fall out of
      // step with it, not even after a reset released close to a host edge.
      if (access_done) ack <= request_last;
      if (read_done) read_data <= reg_rdata;
    end
  end

  // Prefetch FIFO
  stream_fifo u_fifo (
    .clk_qspi      (qspi_sck),
    .rst_qspi      (rst_sys_async),
    .flush_request (is_stream && count == LAST_ADDRESS),
    .flush_address (word_in[23:0]),
    .flush_answered(flush_answered),
    .jump          (jump),
    .word_ready    (word_ready),
    .read          (fifo_read),
    .read_data     (fifo_data),
    .clk_sdr       (clk_sdr),
    .rst_sys_sdr   (rst_sys_sdr),
    .st_flush      (st_flush),
    .st_flush_addr (st_flush_addr),
    .st_free       (st_free),
    .st_we         (st_we),
    .st_wdata      (st_wdata)
  );
endmodule
