// Capture registers 0x200 to 0x21F in clk_pix
module cap_regs (
  input  logic        clk_pix,
  input  logic        rst_pix,

  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [1:0]  channel_request,
  output logic        enable,
  output logic [2:0]  post_frames,
  output logic        arm,
  output logic        trigger,
  output logic [15:0] trig_filter,

  input  logic [1:0]  state,
  input  logic        latched,
  input  logic        change_pending,
  input  logic        ready,
  input  logic [7:0]  ring_valid,
  input  logic [31:0] trig_info,
  input  logic [31:0] frame_number,
  input  logic        overflow_event,
  input  logic        underrun_event,
  input  logic        latched_event
);
  localparam logic [11:0] A_CAP_CTRL    = 12'h200;
  localparam logic [11:0] A_CAP_STATUS  = 12'h204;
  localparam logic [11:0] A_CAP_VALID   = 12'h208;
  localparam logic [11:0] A_TRIG_COUNT  = 12'h20C;
  localparam logic [11:0] A_TRIG_INFO   = 12'h210;
  localparam logic [11:0] A_TRIG_FILTER = 12'h214;
  localparam logic [11:0] A_CAP_FRAME   = 12'h218;

  logic        overflow;
  logic        underrun;
  logic [15:0] trig_count;
  logic        ctrl_write;

  assign ctrl_write = reg_we && reg_addr == A_CAP_CTRL;

  // Control, with arm and trigger as one-cycle strobes
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      channel_request <= 2'd0;
      enable          <= 1'b0;
      post_frames     <= 3'd3;
      arm             <= 1'b0;
      trigger         <= 1'b0;
      trig_filter     <= 16'd106;
    end else begin
      arm     <= ctrl_write && reg_wdata[8];
      trigger <= ctrl_write && reg_wdata[9];
      if (ctrl_write) begin
        channel_request <= reg_wdata[1:0];
        enable          <= reg_wdata[4];
        post_frames     <= reg_wdata[18:16];
      end
      if (reg_we && reg_addr == A_TRIG_FILTER) trig_filter <= reg_wdata[15:0];
    end
  end

  // Sticky status and trigger count, a new event wins over a clearing write
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      overflow   <= 1'b0;
      underrun   <= 1'b0;
      trig_count <= '0;
    end else begin
      if (reg_we && reg_addr == A_CAP_STATUS) begin
        if (reg_wdata[8]) overflow <= 1'b0;
        if (reg_wdata[9]) underrun <= 1'b0;
      end
      if (overflow_event) overflow <= 1'b1;
      if (underrun_event) underrun <= 1'b1;

      if (reg_we && reg_addr == A_TRIG_COUNT) trig_count <= {15'd0, latched_event};
      else if (latched_event && trig_count != 16'hFFFF) trig_count <= trig_count + 1'b1;
    end
  end

  logic unused;
  assign unused = ^reg_wdata[31:19];

  // Read back. Arm and trigger read 0, so a read-modify-write of CAP_CTRL
  // never re-arms a ring that froze in the meantime.
  always_comb begin
    case (reg_addr)
      A_CAP_CTRL:    reg_rdata = {13'd0, post_frames, 11'd0, enable, 2'd0, channel_request};
      A_CAP_STATUS:  reg_rdata = {22'd0, underrun, overflow, 1'b0, ready, change_pending,
                                 latched, 2'd0, state};
      A_CAP_VALID:   reg_rdata = {24'd0, ring_valid};
      A_TRIG_COUNT:  reg_rdata = {16'd0, trig_count};
      A_TRIG_INFO:   reg_rdata = trig_info;
      A_TRIG_FILTER: reg_rdata = {16'd0, trig_filter};
      A_CAP_FRAME:   reg_rdata = frame_number;
      default:       reg_rdata = 32'd0;
    endcase
  end
endmodule
