// Line pool: writer in clk_word, slot memories, registered read in clk_pix.
// Every active half line, long or short, goes into the next of 13 slots. The
// slot's descriptor is recorded at its header and published when its last
// word is in, or with the complete bit clear when the next header cuts it
// short, so slots are published in the order they were opened. A slot whose
// sensor stops for good is never published. The write port opens only at a
// long frame start seen while the reader is ready, and closes in reset or
// when the reader drops out.
module am_pool #(
  parameter  int WIDTH     = 2048,
  parameter  int SLOTS     = 13,
  localparam int WORD_BITS = $clog2(WIDTH / 4)
) (
  input  logic                   clk_word,
  input  logic                   rst_word,
  input  logic                   read_ready,     // synchronized into clk_word

  input  logic                   ev_valid,
  input  logic                   ev_exposure,
  input  logic                   ev_blank,
  input  logic                   ev_frame,
  input  logic [10:0]            ev_line,
  input  logic [15:0]            ev_time,
  input  logic                   w_valid,
  input  logic [39:0]            w_data,
  input  logic                   w_last,

  output logic                   port_open,
  output logic                   line_event,
  output logic [10:0]            event_line,
  output logic [3:0]             count_gray,
  output logic [SLOTS-1:0][29:0] descriptors,    // {complete, exposure, frame, line, time}
  output logic                   slot_opened,    // with open_slot
  output logic [3:0]             open_slot,
  output logic                   word_written,   // with write_slot and write_word
  output logic [3:0]             write_slot,
  output logic [WORD_BITS-1:0]   write_word,

  // Read port, three clocks from address to data
  input  logic                   clk_pix,
  input  logic                   read_enable,
  input  logic [3:0]             read_slot,
  input  logic [WORD_BITS-1:0]   read_word,
  output logic [39:0]            read_data
);
  localparam int WORDS = WIDTH / 4;
  localparam int DEPTH = SLOTS * WORDS;

  // Input registers
  logic        in_ev_valid, in_ev_exposure, in_ev_blank, in_ev_frame;
  logic [10:0] in_ev_line;
  logic [15:0] in_ev_time;
  logic        in_w_valid, in_w_last;
  logic [39:0] in_w_data;

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      in_ev_valid <= 1'b0;
      in_w_valid  <= 1'b0;
    end else begin
      in_ev_valid <= ev_valid;
      in_w_valid  <= w_valid;
    end
    in_ev_exposure <= ev_exposure;
    in_ev_blank    <= ev_blank;
    in_ev_frame    <= ev_frame;
    in_ev_line     <= ev_line;
    in_ev_time     <= ev_time;
    in_w_data      <= w_data;
    in_w_last      <= w_last;
  end

  // Frame time of each exposure
  logic [15:0] frame_time [2];
  logic [15:0] line_time;

  assign line_time = in_ev_frame ? in_ev_time : frame_time[in_ev_exposure];

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      frame_time[0] <= '0;
      frame_time[1] <= '0;
    end else if (in_ev_valid && in_ev_frame && !in_ev_blank) begin
      frame_time[in_ev_exposure] <= in_ev_time;
    end
  end

  // Port control and slot ring
  logic                 accept;
  logic                 writing;
  logic                 opened;
  logic                 publish;
  logic [3:0]           next_slot;
  logic [3:0]           count;
  logic [WORD_BITS-1:0] word;
  logic [3:0]           slot;
  logic [28:0]          descriptor;
  logic                 ending;
  logic                 ended;
  logic                 ended_complete;
  logic [3:0]           ended_slot;
  logic [SLOTS-1:0][28:0] held;
  logic [SLOTS-1:0]       held_complete;

  for (genvar s = 0; s < SLOTS; s++) begin : g_descriptor
    assign descriptors[s] = {held_complete[s], held[s]};
  end

  assign accept = in_ev_valid && read_ready &&
                  (port_open || (!in_ev_exposure && in_ev_frame));

  always_ff @(posedge clk_word) begin
    if (rst_word || !read_ready) begin
      port_open  <= 1'b0;
      writing    <= 1'b0;
      opened     <= 1'b0;
      ended      <= 1'b0;
      publish    <= 1'b0;
      next_slot  <= '0;
      count      <= '0;
      count_gray <= '0;
      line_event <= 1'b0;
    end else begin
      opened     <= 1'b0;
      ended      <= 1'b0;
      publish    <= ended;
      line_event <= 1'b0;

      if (in_ev_valid) begin
        // A header ends any half line that was cut short
        writing <= 1'b0;
        if (writing) begin
          ended          <= 1'b1;
          ended_complete <= 1'b0;
          ended_slot     <= slot;
        end
        if (accept) begin
          port_open <= 1'b1;
          line_event <= !in_ev_exposure;
          if (!in_ev_blank) begin
            writing   <= 1'b1;
            opened    <= 1'b1;
            next_slot <= (next_slot == 4'(SLOTS - 1)) ? 4'd0 : next_slot + 4'd1;
          end
        end
      end else if (ending) begin
        writing        <= 1'b0;
        ended          <= 1'b1;
        ended_complete <= 1'b1;
        ended_slot     <= slot;
      end

      if (publish) begin
        count      <= count + 4'd1;
        count_gray <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
      end
    end
  end

  assign ending = in_w_valid && writing && (in_w_last || word == WORD_BITS'(WORDS - 1));

  // The descriptor lands one clock after the header, its complete bit one
  // clock after the slot ends and the count one clock after that, so the
  // reader never sees a count ahead of its descriptor.
  always_ff @(posedge clk_word) begin
    if (accept && !in_ev_blank) begin
      slot       <= next_slot;
      word       <= '0;
      descriptor <= {in_ev_exposure, in_ev_frame, in_ev_line, line_time};
    end else if (in_w_valid && writing) begin
      word <= word + 1'b1;
    end
    if (opened) held[slot] <= descriptor;
    if (opened) held_complete[slot] <= 1'b0;
    if (ended)  held_complete[ended_slot] <= ended_complete;
    if (accept && !in_ev_exposure) event_line <= in_ev_line;
  end

  assign slot_opened  = accept && !in_ev_blank;
  assign open_slot    = next_slot;
  assign word_written = in_w_valid && writing;
  assign write_slot   = slot;
  assign write_word   = word;

  // Slot memories, one 512 x 36 block per slot for the 36 low bits and a
  // 4-bit memory over all slots for the high bits. Every block output is
  // registered before the slot mux because the block's clock to output
  // leaves no time for the mux in the same clock.
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [3:0]           read_slot_q, read_slot_qq;
  logic [35:0]          low_q [SLOTS];
  logic [3:0]           high_q, high_qq;

  always_ff @(posedge clk_pix) begin
    read_slot_q  <= read_slot;
    read_slot_qq <= read_slot_q;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [35:0] low [0:WORDS-1];
    logic [35:0] low_read;

    always_ff @(posedge clk_word) begin
      if (in_w_valid && writing && slot == 4'(s)) low[word] <= in_w_data[35:0];
    end

    always_ff @(posedge clk_pix) begin
      if (read_enable) low_read <= low[read_word];
    end

    always_ff @(posedge clk_pix) low_q[s] <= low_read;
  end

  logic [3:0] pool_high [0:DEPTH-1];
  logic [ADDRESS_BITS-1:0] write_address, read_address;

  assign write_address = ADDRESS_BITS'(slot) * ADDRESS_BITS'(WORDS) + ADDRESS_BITS'(word);
  assign read_address  = ADDRESS_BITS'(read_slot) * ADDRESS_BITS'(WORDS) + ADDRESS_BITS'(read_word);

  always_ff @(posedge clk_word) begin
    if (in_w_valid && writing) pool_high[write_address] <= in_w_data[39:36];
  end

  always_ff @(posedge clk_pix) begin
    if (read_enable) high_q <= pool_high[read_address];
  end

  always_ff @(posedge clk_pix) begin
    high_qq   <= high_q;
    read_data <= {high_qq, low_q[read_slot_qq]};
  end
endmodule
