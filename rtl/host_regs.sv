// Host register file in clk_pix
//
// Holds the pixel-path settings, status, interrupt, reset controls and the
// host side of the g and N table ports. The pixel-path registers reach the units
// through a published copy that follows the written values while REG_HOLD is
// 0, so a group written under REG_HOLD appears all at once when it clears.
module host_regs (
  input  logic             clk_pix,
  input  logic             rst,

  input  logic             reg_we,
  input  logic             reg_re,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  input  logic [3:0]       ch_live,
  input  logic [3:0]       ch_lock,
  input  logic [3:0]       ch_clock_good,
  input  logic [3:0]       ch_loss,
  input  logic [3:0]       ch_late_swap,

  input  logic [3:0][15:0] clk_count,
  input  logic [3:0][15:0] rx_errors,
  input  logic [3:0][15:0] rx_moves,
  input  logic [3:0][15:0] pool_miss,
  input  logic [3:0][15:0] late_swaps,
  input  logic [3:0][21:0] clamp_count,

  output logic [3:0]       g_we,
  output logic [9:0]       g_addr,
  output logic [17:0]      g_data,
  output logic [3:0]       g_swap,
  input  logic [3:0]       g_pending,
  input  logic [3:0]       g_active,

  output logic [3:0]       n_we,
  output logic [9:0]       n_addr,
  output logic [17:0]      n_data,
  output logic [3:0]       ghost_want,
  input  logic [3:0]       ghost_on,
  input  logic [3:0][21:0] ghost_count,
  input  logic [3:0]       chan_reset,

  output logic [3:0]       reset_chan,
  output logic             reset_sdr,
  output logic             reg_hold,

  input  logic             cap_irq_frozen,
  input  logic             cap_irq_error,
  output logic             host_irq_n,

  output logic             tone_local,
  output logic [17:0]      iw_knee,
  output logic [15:0]      iw_slope,
  output logic [8:0]       iw_min,
  output logic [18:0]      tau_log,
  output logic [13:0]      out_min,
  output logic [13:0]      out_max,
  output logic [18:0]      knee_lo,
  output logic [18:0]      knee_hi,
  output logic [18:0]      delta_lo,
  output logic [18:0]      delta_hi,
  output logic [18:0]      delta_slope,
  output logic [15:0]      exp_thresh
);

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CH_STATUS   = 12'h004;
  localparam logic [11:0] A_TONE_CTRL   = 12'h010;
  localparam logic [11:0] A_IW_KNEE     = 12'h014;
  localparam logic [11:0] A_IW_SLOPE    = 12'h018;
  localparam logic [11:0] A_IW_MIN      = 12'h01C;
  localparam logic [11:0] A_TAU_LOG     = 12'h020;
  localparam logic [11:0] A_OUT_MIN     = 12'h024;
  localparam logic [11:0] A_OUT_MAX     = 12'h028;
  localparam logic [11:0] A_KNEE_LO     = 12'h02C;
  localparam logic [11:0] A_KNEE_HI     = 12'h030;
  localparam logic [11:0] A_DELTA_LO    = 12'h034;
  localparam logic [11:0] A_DELTA_HI    = 12'h038;
  localparam logic [11:0] A_DELTA_SLOPE = 12'h03C;
  localparam logic [11:0] A_EXP_THRESH  = 12'h04C;
  localparam logic [11:0] A_REG_HOLD    = 12'h050;
  localparam logic [11:0] A_RESET_CTRL  = 12'h060;
  localparam logic [11:0] A_IRQ_STATUS  = 12'h068;
  localparam logic [11:0] A_IRQ_ENABLE  = 12'h06C;

  // Per-channel blocks, selected by reg_addr[11:4] with the channel in reg_addr[3:2]
  localparam logic [7:0] B_CLK_COUNT   = 8'h08;
  localparam logic [7:0] B_RX_ERRORS   = 8'h09;
  localparam logic [7:0] B_POOL_MISS   = 8'h0A;
  localparam logic [7:0] B_LATE_SWAPS  = 8'h0B;
  localparam logic [7:0] B_CLAMP_COUNT = 8'h0C;
  localparam logic [7:0] B_RX_MOVES    = 8'h0D;

  // g ports at 0x100 + 16c, the register in reg_addr[3:2]
  localparam logic [5:0] B_G     = 6'h04;
  localparam logic [1:0] G_ADDR  = 2'd0;
  localparam logic [1:0] G_DATA  = 2'd1;
  localparam logic [1:0] G_CTRL  = 2'd2;

  // N table ports and ghost counts at 0x180 + 16c
  localparam logic [5:0] B_N         = 6'h06;
  localparam logic [1:0] N_ADDR      = 2'd0;
  localparam logic [1:0] N_DATA      = 2'd1;
  localparam logic [1:0] N_CTRL      = 2'd2;
  localparam logic [1:0] GHOST_COUNT = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4646_0001;

  // Reads have no side effects
  logic read_unused;
  assign read_unused = reg_re;

  // Address fields
  logic       aligned, g_block, n_block;
  logic [1:0] word;
  logic [1:0] g_channel;

  assign aligned   = reg_addr[1:0] == 2'b00;
  assign g_block   = reg_addr[11:6] == B_G;
  assign n_block   = reg_addr[11:6] == B_N;
  assign word      = reg_addr[3:2];
  assign g_channel = reg_addr[5:4];

  // Write decode
  logic write_g, write_n;

  assign write_g = reg_we && g_block && aligned;
  assign write_n = reg_we && n_block && aligned;

  // The bus is passed in, because an event-driven simulator would not
  // re-evaluate a continuous assignment on signals the function reads itself.
  function automatic logic write_to(input logic we, input logic [11:0] bus_address,
                                    input logic [11:0] address);
    return we && bus_address == address;
  endfunction

  // Sticky channel status, set wins over a clearing write
  logic [3:0] loss_seen;
  logic [3:0] late_seen;
  logic [3:0] loss_clear;
  logic [3:0] late_clear;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      loss_clear[c] = write_to(reg_we, reg_addr, A_CH_STATUS) && reg_wdata[8*c + 3];
      late_clear[c] = write_to(reg_we, reg_addr, A_CH_STATUS) && reg_wdata[8*c + 4];
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      loss_seen <= '0;
      late_seen <= '0;
    end else begin
      loss_seen <= (loss_seen & ~loss_clear) | ch_loss;
      late_seen <= (late_seen & ~late_clear) | ch_late_swap;
    end
  end

  // Pixel-path registers as written
  logic        tone_local_reg;
  logic [17:0] iw_knee_reg;
  logic [15:0] iw_slope_reg;
  logic [8:0]  iw_min_reg;
  logic [18:0] tau_log_reg;
  logic [13:0] out_min_reg;
  logic [13:0] out_max_reg;
  logic [18:0] knee_lo_reg;
  logic [18:0] knee_hi_reg;
  logic [18:0] delta_lo_reg;
  logic [18:0] delta_hi_reg;
  logic [18:0] delta_slope_reg;
  logic [15:0] exp_thresh_reg;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      tone_local_reg  <= 1'b1;
      iw_knee_reg     <= 18'd8192;
      iw_slope_reg    <= 16'd960;
      iw_min_reg      <= 9'd16;
      tau_log_reg     <= 19'(-35405);
      out_min_reg     <= 14'd0;
      out_max_reg     <= 14'd16380;
      knee_lo_reg     <= 19'(-24576);
      knee_hi_reg     <= 19'd24576;
      delta_lo_reg    <= 19'd8192;
      delta_hi_reg    <= 19'(-4096);
      delta_slope_reg <= 19'(-16384);
      exp_thresh_reg  <= 16'd512;
    end else if (reg_we) begin
      case (reg_addr)
        A_TONE_CTRL:   tone_local_reg  <= reg_wdata[0];
        A_IW_KNEE:     iw_knee_reg     <= reg_wdata[17:0];
        A_IW_SLOPE:    iw_slope_reg    <= reg_wdata[15:0];
        // A zero floor would let the tone map's weight sum reach zero, so it is stored as one.
        A_IW_MIN:      iw_min_reg      <= (reg_wdata[8:0] == '0) ? 9'd1 : reg_wdata[8:0];
        A_TAU_LOG:     tau_log_reg     <= reg_wdata[18:0];
        A_OUT_MIN:     out_min_reg     <= reg_wdata[13:0];
        A_OUT_MAX:     out_max_reg     <= reg_wdata[13:0];
        A_KNEE_LO:     knee_lo_reg     <= reg_wdata[18:0];
        A_KNEE_HI:     knee_hi_reg     <= reg_wdata[18:0];
        A_DELTA_LO:    delta_lo_reg    <= reg_wdata[18:0];
        A_DELTA_HI:    delta_hi_reg    <= reg_wdata[18:0];
        A_DELTA_SLOPE: delta_slope_reg <= reg_wdata[18:0];
        A_EXP_THRESH:  exp_thresh_reg  <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Published copy
  //
  // No reset is needed here: REG_HOLD is 0 in reset, so the copy takes the
  // reset values one cycle after the written registers do.
  always_ff @(posedge clk_pix) begin
    if (!reg_hold) begin
      tone_local  <= tone_local_reg;
      iw_knee     <= iw_knee_reg;
      iw_slope    <= iw_slope_reg;
      iw_min      <= iw_min_reg;
      tau_log     <= tau_log_reg;
      out_min     <= out_min_reg;
      out_max     <= out_max_reg;
      knee_lo     <= knee_lo_reg;
      knee_hi     <= knee_hi_reg;
      delta_lo    <= delta_lo_reg;
      delta_hi    <= delta_hi_reg;
      delta_slope <= delta_slope_reg;
      exp_thresh  <= exp_thresh_reg;
    end
  end

  // Hold, resets and interrupt enable
  logic [6:0] irq_enable;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      reg_hold   <= 1'b0;
      reset_chan <= '0;
      reset_sdr  <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_to(reg_we, reg_addr, A_REG_HOLD))   reg_hold <= reg_wdata[0];
      if (write_to(reg_we, reg_addr, A_RESET_CTRL)) {reset_sdr, reset_chan} <= reg_wdata[4:0];
      if (write_to(reg_we, reg_addr, A_IRQ_ENABLE)) irq_enable <= reg_wdata[6:0];
    end
  end

  // Table state
  //
  // G_ADDR and N_ADDR of the four channels sit in one 8-entry distributed
  // RAM, addressed by the N block bit and the channel of the access, together
  // with the refused bit and the whole-load flags, because every access
  // touches only its own channel's entry. The RAM has no reset, so an entry
  // reads 0 until its first write after rst.
  typedef struct packed {
    logic       refused;
    logic       whole;
    logic       loading;
    logic [9:0] pointer;
  } table_state_t;

  table_state_t table_state [8];
  table_state_t state_now, state_next;
  logic [7:0]   state_written;
  logic [2:0]   state_index;
  logic [9:0]   pointer_now;
  logic         pointer_full, pointer_zero;
  logic [3:0]   g_busy, n_busy;

  assign state_index  = {reg_addr[7], g_channel};
  assign state_now    = state_written[state_index] ? table_state[state_index] : '0;
  assign pointer_now  = state_now.pointer;
  assign pointer_full = pointer_now == 10'd1023;
  assign pointer_zero = pointer_now == 10'd0;

  // Table writes of the addressed channel
  logic write_table, write_address, write_entry, write_control, table_busy, accept, refuse;

  assign write_table   = write_g || write_n;
  assign write_address = write_table && word == G_ADDR;
  assign write_entry   = write_table && word == G_DATA;
  assign write_control = write_table && word == G_CTRL;
  assign table_busy    = n_block ? n_busy[g_channel] : g_busy[g_channel];
  assign accept        = write_entry && !table_busy;
  assign refuse        = write_entry && table_busy;

  // Next state of the addressed entry, whose whole-load flags only N uses
  always_comb begin
    state_next = state_now;
    if (write_address) begin
      state_next.pointer = reg_wdata[9:0];
      state_next.loading = reg_wdata[9:0] == 10'd0;
      state_next.whole   = 1'b0;
    end
    if (accept) begin
      state_next.pointer = pointer_now + 10'd1;
      if (state_now.loading && pointer_full) state_next.whole = 1'b1;
    end
    if (refuse) begin
      state_next.refused = 1'b1;
      state_next.loading = 1'b0;
      state_next.whole   = 1'b0;
    end
    if (write_control && (n_block ? reg_wdata[3] : reg_wdata[1])) state_next.refused = 1'b0;
  end

  always_ff @(posedge clk_pix) begin
    if (!rst && write_table && word != GHOST_COUNT) table_state[state_index] <= state_next;
  end

  always_ff @(posedge clk_pix) begin
    if (rst)                                    state_written              <= '0;
    else if (write_table && word != GHOST_COUNT) state_written[state_index] <= 1'b1;
  end

  // One write port serves both tables, because an access goes to one of them
  logic [9:0]  table_address;
  logic [17:0] table_data;

  always_ff @(posedge clk_pix) begin
    table_address <= pointer_now;
    table_data    <= reg_wdata[17:0];
  end

  assign g_addr = table_address;
  assign g_data = table_data;
  assign n_addr = table_address;
  assign n_data = table_data;

  // g table ports
  //
  // A swap request still travelling to the merge counts as pending, so a
  // G_DATA write in the cycle of g_swap is refused as well.
  logic       g_refuse;

  assign g_busy = g_pending | g_swap;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      g_we      <= '0;
      g_swap    <= '0;
      g_refuse  <= 1'b0;
    end else begin
      g_we     <= (accept && g_block) ? 4'b0001 << g_channel : 4'b0000;
      g_swap   <= '0;
      g_refuse <= write_g && word == G_DATA && g_busy[g_channel];

      if (write_g && word == G_CTRL && reg_wdata[0] && !g_busy[g_channel])
        g_swap[g_channel] <= 1'b1;
    end
  end

  // N table ports
  //
  // The merge takes enable & complete at its frame starts, so N_DATA is refused
  // while that is set or the test is still on, and every N_DATA write clears
  // complete whether it lands or not. complete has no reset at all, so that a
  // reset in the middle of a load can never bring back a table that is half
  // written. A commit counts only after a whole table, 1,024 accepted writes
  // from a write of 0 to N_ADDR with none refused, so that a load cut by a
  // reset or a loss cannot be committed with old or shifted entries.
  logic [3:0] n_enable;
  logic [3:0] n_commit_ok;
  logic [3:0] n_complete;
  logic       n_refuse;

  initial n_complete = '1;

  assign n_busy     = (n_enable & n_complete) | ghost_on | chan_reset;
  assign ghost_want = n_enable & n_complete;

  // Only the addressed channel's commit is ever used
  assign n_commit_ok = {4{state_now.whole && pointer_zero}};

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      n_we     <= '0;
      n_enable <= '1;
      n_refuse <= 1'b0;
    end else begin
      n_we     <= (accept && n_block) ? 4'b0001 << g_channel : 4'b0000;
      n_refuse <= write_n && word == N_DATA && n_busy[g_channel];

      for (int c = 0; c < 4; c++)
        if (write_n && g_channel == 2'(c) && word == N_CTRL) n_enable[c] <= reg_wdata[0];
    end
  end

  // Writes are ignored in reset, as everywhere in the file, but rst never
  // clears or sets complete itself.
  always_ff @(posedge clk_pix) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst && write_n && g_channel == 2'(c) && word == N_DATA)
        n_complete[c] <= 1'b0;
      else if (!rst && write_n && g_channel == 2'(c) && word == N_CTRL && reg_wdata[2] && n_commit_ok[c])
        n_complete[c] <= 1'b1;
    end
  end

  // Interrupt status, set wins over a clearing write
  logic [6:0] irq_status;
  logic [6:0] irq_set;
  logic [6:0] irq_clear;

  assign irq_set   = {cap_irq_error, g_refuse | n_refuse, ch_loss, cap_irq_frozen};
  assign irq_clear = write_to(reg_we, reg_addr, A_IRQ_STATUS) ? reg_wdata[6:0] : 7'd0;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      irq_status <= '0;
      host_irq_n <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      host_irq_n <= (irq_status & irq_enable) == '0;
    end
  end

  // Read-back copy of the pixel-path registers
  //
  // The written registers feed the published copy all at once, so reads take
  // a second copy from a 16 x 19 distributed RAM instead of a 13-way read
  // multiplexer. The RAM has no reset, so an entry reads its reset value
  // until its first write after rst, so field_reset must repeat the reset
  // values above. EXP_THRESH shares entry 3 with the unmapped 0x00C.
  function automatic logic [18:0] field_mask(input logic [3:0] field);
    case (field)
      4'd3, 4'd6:  return 19'h0FFFF;
      4'd4:        return 19'h00001;
      4'd5:        return 19'h3FFFF;
      4'd7:        return 19'h001FF;
      4'd9, 4'd10: return 19'h03FFF;
      4'd8, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15: return 19'h7FFFF;
      default:     return 19'h00000;
    endcase
  endfunction

  function automatic logic [31:0] field_reset(input logic [3:0] field);
    case (field)
      4'd3:    return 32'd512;
      4'd4:    return 32'd1;
      4'd5:    return 32'd8192;
      4'd6:    return 32'd960;
      4'd7:    return 32'd16;
      4'd8:    return 32'(-35405);
      4'd10:   return 32'd16380;
      4'd11:   return 32'(-24576);
      4'd12:   return 32'd24576;
      4'd13:   return 32'd8192;
      4'd14:   return 32'(-4096);
      4'd15:   return 32'(-16384);
      default: return 32'd0;
    endcase
  endfunction

  // TAU_LOG, KNEE_LO to DELTA_SLOPE
  localparam logic [15:0] FIELD_SIGNED = 16'b1111_1001_0000_0000;

  logic [18:0] readback [16];
  logic [15:0] written;
  logic [3:0]  field;
  logic        pixel_block, pixel_write;
  logic [18:0] readback_data;
  logic [18:0] readback_word;
  logic [31:0] pixel_rdata;

  assign field       = reg_addr[5:2];
  assign pixel_block = (reg_addr[11:6] == 6'd0 && reg_addr[5:4] != 2'd0) || reg_addr[11:2] == A_EXP_THRESH[11:2];
  assign pixel_write = reg_we && pixel_block && aligned;

  always_comb begin
    readback_data = reg_wdata[18:0];
    if (reg_addr[5:2] == A_IW_MIN[5:2] && reg_wdata[8:0] == '0) readback_data[0] = 1'b1;
  end

  always_ff @(posedge clk_pix) begin
    if (pixel_write) readback[field] <= readback_data;
  end

  always_ff @(posedge clk_pix) begin
    if (rst)              written        <= '0;
    else if (pixel_write) written[field] <= 1'b1;
  end

  always_comb begin
    readback_word = readback[field] & field_mask(field);
    if (!written[field])          pixel_rdata = field_reset(field);
    else if (FIELD_SIGNED[field]) pixel_rdata = 32'(signed'(readback_word));
    else                          pixel_rdata = 32'(readback_word);
  end

  // Read
  logic [31:0] ch_status;

  always_comb begin
    for (int c = 0; c < 4; c++)
      ch_status[8*c +: 8] = {3'b000, late_seen[c], loss_seen[c], ch_clock_good[c], ch_lock[c], ch_live[c]};
  end

  // Counters and ghost counts
  //
  // The channel is chosen before the kind, and the counters are ORed in after
  // the other registers, which maps to fewer LUTs than one priority chain.
  logic        count_block;
  logic [1:0]  count_channel;
  logic [21:0] count_rdata;

  assign count_block   = (reg_addr[11:7] == 5'b00001 && reg_addr[6:4] <= 3'd5) || (n_block && word == GHOST_COUNT);
  assign count_channel = n_block ? g_channel : word;

  always_comb begin
    case ({n_block, reg_addr[6:4]})
      {1'b0, B_CLK_COUNT[2:0]}:   count_rdata = 22'(clk_count[count_channel]);
      {1'b0, B_RX_ERRORS[2:0]}:   count_rdata = 22'(rx_errors[count_channel]);
      {1'b0, B_POOL_MISS[2:0]}:   count_rdata = 22'(pool_miss[count_channel]);
      {1'b0, B_LATE_SWAPS[2:0]}:  count_rdata = 22'(late_swaps[count_channel]);
      {1'b0, B_CLAMP_COUNT[2:0]}: count_rdata = clamp_count[count_channel];
      {1'b0, B_RX_MOVES[2:0]}:    count_rdata = 22'(rx_moves[count_channel]);
      default:                    count_rdata = ghost_count[count_channel];
    endcase
  end

  // Every other register
  logic [31:0] other_rdata;

  always_comb begin
    other_rdata = '0;
    case (reg_addr)
      A_ID:          other_rdata = ID_VALUE;
      A_CH_STATUS:   other_rdata = ch_status;
      A_REG_HOLD:    other_rdata = 32'(reg_hold);
      A_RESET_CTRL:  other_rdata = 32'({reset_sdr, reset_chan});
      A_IRQ_STATUS:  other_rdata = 32'(irq_status);
      A_IRQ_ENABLE:  other_rdata = 32'(irq_enable);
      default: ;
    endcase

    if (pixel_block) other_rdata = pixel_rdata;

    if (g_block && word == G_ADDR)
      other_rdata = 32'(pointer_now);
    if (g_block && word == G_CTRL)
      other_rdata = 32'({g_active[g_channel], state_now.refused, g_busy[g_channel]});

    if (n_block)
      case (word)
        N_ADDR:  other_rdata = 32'(pointer_now);
        N_CTRL:  other_rdata = 32'({ghost_on[g_channel], state_now.refused, 1'b0,
                                   n_complete[g_channel], n_enable[g_channel]});
        default: ;
      endcase
  end

  // Every register reads 0 in reset, ID included.
  always_comb begin
    reg_rdata = other_rdata | (count_block ? 32'(count_rdata) : 32'd0);
    if (rst || !aligned) reg_rdata = '0;
  end

endmodule
