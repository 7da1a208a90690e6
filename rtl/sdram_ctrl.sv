// SDRAM controller for the capture ring and the host read stream
//
// One request is served at a time, chosen one cycle ahead in the priority order
// of the capture controller, and only a refill's READ burst and a started
// refresh run to their end. Rows stay open after a burst, and late in a write page the
// row of the next page is opened in the next bank, so consecutive words cross
// pages without a gap. Every pin is driven from an I/O register, and read data
// is taken in one I/O register CAPTURE_DELAY cycles after its READ was decided.
// A reset after start-up clears the requests but not the bank state, so the
// controller closes every row and goes on refreshing until the release.
module sdram_ctrl #(
  parameter int INIT_WAIT        = 24000,
  parameter int REFRESH_INTERVAL = 936,
  parameter bit IO_REGISTERS     = 1'b0
) (
  input  logic        clk_sdr,
  input  logic        rst_sys_sdr,
  input  logic        rst_sdr,
  output logic        ready,
  input  logic        wr_valid,
  input  logic [23:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        wr_urgent,
  output logic        wr_ready,
  output logic        wr_done,
  input  logic        st_flush,
  input  logic [23:0] st_flush_addr,
  input  logic [9:0]  st_free,
  output logic        st_we,
  output logic [31:0] st_wdata,
  output logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] dq_out,
  output logic        dq_oe,
  input  logic [31:0] dq_in,
  output logic [3:0]  refresh_debt
);

  // Device timing (assumed part, see the controller specification)
  localparam int CLOCK_PS     = 8333;
  localparam int T_RCD_PS     = 18000;
  localparam int T_RP_PS      = 18000;
  localparam int T_RFC_PS     = 66000;
  localparam int T_RAS_PS     = 42000;
  localparam int T_RC_PS      = 60000;
  localparam int T_RRD_PS     = 12000;
  localparam int T_RAS_MAX_PS = 100_000_000;
  localparam int T_WR         = 2;
  localparam int T_MRD        = 2;
  localparam int CAS_LATENCY  = 3;

  function automatic int cycles(input int ps);
    return (ps + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  localparam int T_RCD     = cycles(T_RCD_PS);
  localparam int T_RP      = cycles(T_RP_PS);
  localparam int T_RFC     = cycles(T_RFC_PS);
  localparam int T_RAS     = cycles(T_RAS_PS);
  localparam int T_RC      = cycles(T_RC_PS);
  localparam int T_RRD     = cycles(T_RRD_PS);
  localparam int T_RAS_MAX = T_RAS_MAX_PS / CLOCK_PS;

  // Controller constants
  localparam int REFILL_WORDS   = 64;
  localparam int SHORT_BITS     = 2;
  localparam int CUT_SPACING    = 256;
  localparam int PIN_STAGES     = 2;
  localparam int CAPTURE_DELAY  = PIN_STAGES + CAS_LATENCY + 1;
  localparam int RESTART_WAIT   = T_RFC > T_RC ? T_RFC : T_RC;
  localparam int HOLD_MAX       = INIT_WAIT > RESTART_WAIT ? INIT_WAIT : RESTART_WAIT;
  localparam int HOLD_BITS      = $clog2(HOLD_MAX + 1);
  localparam int INTERVAL_BITS  = $clog2(REFRESH_INTERVAL + 1);
  localparam logic [12:0] MODE  = 13'b000_0_00_011_0_111;  // full page, sequential, CL 3

  // Every refresh closes all rows and priority 1 forces one within seven
  // intervals and one short refill, which bounds the time a row stays open.
  if (7 * REFRESH_INTERVAL + 4 * REFILL_WORDS > T_RAS_MAX) begin : g_ras_max_check
    $error("sdram_ctrl: REFRESH_INTERVAL too long for tRAS max");
  end
  if (T_RFC > 16 || T_RC > 16 || T_RAS > 16 || CAPTURE_DELAY < 3 || T_RC > T_RAS + T_RP ||
      T_RCD < 3 || T_RAS < 3 || T_RC < 3 ||
      T_RP < 2 || T_RRD < 2 || T_WR < 2 || T_MRD < 2) begin : g_timer_check
    $error("sdram_ctrl: timing table outside what the command rules allow");
  end

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    INIT_HOLD, INIT_PRECHARGE, INIT_REFRESH_FIRST, INIT_REFRESH_SECOND, INIT_MODE, INIT_DONE
  } init_t;

  typedef enum logic [1:0] {SERVE_NONE, SERVE_REFRESH, SERVE_REFILL, SERVE_WRITE} serve_t;

  logic reset;
  assign reset = rst_sdr | rst_sys_sdr;

  // Command of the cycle, built from exclusive intents
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_addr;
  logic        take_word, issue_read, issue_terminate, issue_refresh, word_slot;
  logic        is_active, is_precharge, is_precharge_all, is_refresh, is_mode, is_write;
  logic [3:0]  active_banks, precharge_banks;

  // Bank state and timers. They follow the commands one cycle late, from the
  // issued copies below, which keeps the command choice out of their update.
  // The cycle after a command therefore issues no other command, and the
  // cycle after a word issues no PRECHARGE of its bank.
  logic [3:0]        bank_open;
  logic [3:0][12:0]  bank_row;
  logic [3:0][3:0]   act_wait, rw_wait, pre_wait, wr_wait;
  logic [3:0][3:0]   act_next, rw_next, pre_next, wr_next;
  logic [3:0]        rrd_wait, bus_wait, rrd_next, bus_next;
  logic              all_act_ready, all_act_ok;

  // Issued command, decoded in the choice and registered
  logic [3:0]  act_mask, pre_mask;
  logic        issued_active, issued_refresh, issued_mode, issued_terminate, issued_refresh_precharge;
  logic [12:0] issued_addr;
  logic        guard;
  logic [3:0]  word_guard;
  logic        head_taken;

  assign all_act_ok = all_act_ready && !guard;

  // Initialization
  // Only configuration sets cold, so the power-up wait is taken once. A
  // later reset keeps the refresh going, and 200 us more of NOP would only
  // delay ready.
  init_t                init_state;
  /* verilator lint_off PROCASSINIT */
  logic                 cold = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic                 keep, closed, close_next, reset_close;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;

  assign hold_done = cold ? hold_count >= HOLD_BITS'(INIT_WAIT - 1)
                          : hold_count >= HOLD_BITS'(RESTART_WAIT - 1);

  // Reset after start-up
  // Bank state, timers, the pin command and the refresh count follow every
  // command through the reset, so the reset can cut a burst anywhere. They
  // are cleared only until the power-up wait ends, when no command goes out.
  // The first command in the reset is PRECHARGE ALL, as soon as tRAS and tWR
  // of the cut burst allow, and after it only AUTO REFRESH goes out.
  assign keep       = reset && !cold;
  assign close_next = keep && !closed;

  // Refresh bookkeeping
  logic [INTERVAL_BITS-1:0] interval_count;
  logic [3:0]               debt;
  logic                     tick;

  assign tick = interval_count == INTERVAL_BITS'(REFRESH_INTERVAL - 1);

  // Write skid buffer, a head entry and one behind it. Each entry notes
  // whether its address follows the word before it, which spares a wide
  // compare at issue. The head is a register of its own, so the row flags
  // start from flops and not from a slot select.
  typedef struct packed {
    logic [23:0] addr;
    logic [31:0] data;
    logic        follows;
    logic [14:0] ahead;
    logic        same_page;
  } entry_t;

  entry_t            head_entry, second_entry, pushed_entry;
  logic [1:0]        buffer_count;
  logic [23:0]       pushed_next;
  logic              push;
  logic              head_valid;
  logic [23:0]       head_addr;
  logic [1:0]        head_bank;
  logic [12:0]       head_row;
  logic [8:0]        head_column;
  logic              burst_live;
  logic              burst_continues;

  assign head_addr       = head_entry.addr;
  assign head_bank       = head_addr[10:9];
  assign head_row        = head_addr[23:11];
  assign head_column     = head_addr[8:0];
  assign burst_continues = burst_live && head_entry.follows && head_valid;
  assign wr_ready        = ready && !rst_sdr && buffer_count != 2'd2;
  assign push            = wr_valid && wr_ready;

  // Next page of the write stream
  logic [14:0] ahead_page;
  logic [1:0]  ahead_bank;
  logic [12:0] ahead_row;
  logic        ahead_wanted;

  assign ahead_page   = head_entry.ahead;
  assign ahead_bank   = ahead_page[1:0];
  assign ahead_row    = ahead_page[14:2];
  assign ahead_wanted = head_valid && head_column[8:6] == 3'b111;

  // Refill stream
  logic        stream_active, stream_first;
  logic [23:0] stream_addr;
  logic [1:0]  stream_bank;
  logic [12:0] stream_row;
  logic [8:0]  stream_column;
  logic [6:0]  stream_length;
  logic [23:0] stream_step;
  logic        short_refill, page_tail, short_tail;
  logic [7:0]  outstanding;
  logic        read_issued;
  logic [6:0]  read_issued_length;
  logic        refill_room, refill_wanted, flush_taken;
  logic        reading;
  logic [6:0]  read_count;
  logic [CAPTURE_DELAY-2:0] read_pipe;
  logic [1:0]  written_late;
  logic        st_we_q;

  assign stream_bank   = stream_addr[10:9];
  assign stream_row    = stream_addr[23:11];
  assign stream_column = stream_addr[8:0];

  // A first refill that a forced refresh waits for reads only four words, so
  // that the refresh is out before the port can send its next flush.
  assign short_refill  = stream_first && debt >= 4'd7;
  assign page_tail     = stream_column[8:6] == 3'b111;
  assign short_tail    = stream_column[8:SHORT_BITS] == '1;
  assign stream_length = short_refill ? (short_tail ? 7'(1 << SHORT_BITS) - 7'(stream_column[SHORT_BITS-1:0])
                                                    : 7'(1 << SHORT_BITS)) :
                         page_tail ? 7'd64 - {1'b0, stream_column[5:0]} : 7'(REFILL_WORDS);

  // stream_addr + stream_length, which ends a refill at the page end and
  // otherwise keeps the low bits
  assign stream_step   = short_refill ? {stream_addr[23:SHORT_BITS] + (24 - SHORT_BITS)'(1),
                                         short_tail ? SHORT_BITS'(0) : stream_addr[SHORT_BITS-1:0]} :
                                        {stream_addr[23:6] + 18'd1, page_tail ? 6'd0 : stream_addr[5:0]};
  assign flush_taken   = st_flush && ready && !reset;
  assign refill_wanted = stream_active && refill_room && !st_flush;

  // The refill flags follow a flush address at once, which saves a cycle of
  // the stream read's dummy clocks. They select on flush_taken, the term the
  // stream state uses, and not on st_flush itself. Verilator lets a flop that
  // reads st_flush directly see a testbench pulse one edge early, and the
  // flags then disagree with stream_addr (a READ to an idle bank).
  logic [1:0]  flush_bank, target_bank;
  logic [12:0] flush_row;

  assign flush_bank  = st_flush_addr[10:9];
  assign flush_row   = st_flush_addr[23:11];
  assign target_bank = flush_taken ? flush_bank : stream_bank;

  // Flags of each target, registered from the next bank state, so they are
  // as recent as the bank state itself. They are trusted when no command went
  // out in the cycle before and the target did not move. The lookahead target
  // also holds while the head moves inside its page. Each target gets its row
  // hit, its open flag and two permissions, one for the READ or WRITE on a
  // hit and one for the PRECHARGE (row open) or ACTIVE (bank idle) on a miss.
  // The permissions already include the request of the next cycle, so the
  // command choice only adds the guard and the moves.
  logic head_hit, head_open, head_hit_go, head_miss_go;
  logic stream_hit, stream_open, stream_hit_go, stream_miss_go;
  logic ahead_hit, ahead_open, ahead_miss_go;
  logic refresh_precharge_go, refresh_refresh_go, close_go;
  logic head_new, head_moved, stream_moved, ahead_settled;
  logic [3:0] open_next, act_ok_next, rw_ok_next, pre_ok_next, miss_ok_next;
  logic       rrd_ok_next, bus_ok_next;
  logic       refresh_next, refill_next, write_next;

  logic head_hit_next, flush_hit_next, stream_hit_next, ahead_hit_next;

  // The row compares ignore an ACTIVE issued in the cycle before and see the
  // bank's old row. That saves the compare against issued_addr, and it is
  // safe because such a bank has no permission at all in the next cycle
  // (tRCD, tRAS and tRC are each three cycles or more).
  function automatic logic row_hit(input logic [1:0] bank, input logic [12:0] row,
                                   input logic [3:0] open, input logic [3:0][12:0] rows);
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < 4; b++)
      if (bank == 2'(b) && open[b] && rows[b] == row) hit = 1'b1;
    return hit;
  endfunction

  // Each permission is its timer's next value being zero, written out as the
  // load value or the running count, which keeps it two LUTs deep.
  always_comb begin
    rrd_ok_next = issued_active ? T_RRD == 2 : rrd_wait <= 4'd1;
    bus_ok_next = !issued_terminate && bus_wait <= 4'd1;
    for (int b = 0; b < 4; b++) begin
      open_next[b]    = act_mask[b] || (bank_open[b] && !pre_mask[b]);
      act_ok_next[b]  = issued_mode    ? T_MRD == 2 :
                        issued_refresh ? T_RFC == 2 :
                        pre_mask[b]    ? T_RP == 2 :
                        act_mask[b]    ? T_RC == 2 : act_wait[b] <= 4'd1;
      rw_ok_next[b]   = act_mask[b] ? T_RCD == 2 : rw_wait[b] <= 4'd1;
      pre_ok_next[b]  = (act_mask[b] ? T_RAS == 2 : pre_wait[b] <= 4'd1) &&
                        (word_guard[b] ? T_WR == 2 : wr_wait[b] <= 4'd1);
      miss_ok_next[b] = open_next[b] ? pre_ok_next[b] : act_ok_next[b] && rrd_ok_next;
    end

    head_hit_next   = row_hit(head_bank, head_row, open_next, bank_row);
    flush_hit_next  = row_hit(flush_bank, flush_row, open_next, bank_row);
    stream_hit_next = row_hit(stream_bank, stream_row, open_next, bank_row);
    ahead_hit_next  = row_hit(ahead_bank, ahead_row, open_next, bank_row);
  end

  // The write permissions also carry head_valid. They are used only when the
  // head did not move, and then head_valid has not changed either.
  always_ff @(posedge clk_sdr) begin
    head_hit       <= head_hit_next;
    head_open      <= open_next[head_bank];
    head_hit_go    <= write_next && head_valid && rw_ok_next[head_bank] && bus_ok_next;
    head_miss_go   <= write_next && head_valid && miss_ok_next[head_bank];

    stream_hit     <= flush_taken ? flush_hit_next : stream_hit_next;
    stream_open    <= open_next[target_bank];
    stream_hit_go  <= refill_next && rw_ok_next[target_bank];
    stream_miss_go <= refill_next && miss_ok_next[target_bank];

    ahead_hit      <= ahead_hit_next;
    ahead_open     <= open_next[ahead_bank];
    ahead_miss_go  <= write_next && miss_ok_next[ahead_bank];

    all_act_ready        <= &act_ok_next;
    refresh_precharge_go <= refresh_next && open_next != 4'b0000 && &pre_ok_next;
    refresh_refresh_go   <= refresh_next && open_next == 4'b0000 && &act_ok_next;

    // Idle banks may follow an AUTO REFRESH or MODE REGISTER SET, hence tRFC
    // and tMRD through the ACTIVE permission
    close_go <= close_next && (open_next != 4'b0000 ? &pre_ok_next : &act_ok_next);
    closed   <= keep && (closed || reset_close);

    head_taken   <= take_word;
    head_new     <= push && buffer_count == 2'd0;
    stream_moved <= issue_read;

    // Only the permissions of writes and refills, which carry the request,
    // are reset. The other flags may be stale for a cycle, and neither
    // request returns before ready. The refresh and close permissions and
    // head_taken run on through the reset.
    if (reset) begin
      head_hit_go    <= 1'b0;
      head_miss_go   <= 1'b0;
      stream_hit_go  <= 1'b0;
      stream_miss_go <= 1'b0;
      ahead_miss_go  <= 1'b0;
      head_new       <= 1'b1;
      stream_moved   <= 1'b1;
    end
    if (cold) begin
      refresh_precharge_go <= 1'b0;
      refresh_refresh_go   <= 1'b0;
      close_go             <= 1'b0;
      head_taken           <= 1'b0;
    end
  end

  assign head_moved    = head_taken || head_new;
  assign wr_done       = head_taken;
  assign ahead_settled = !guard && !head_new && (!head_taken || head_entry.same_page);

  // First refills against urgent writes
  // A first refill passes an urgent write burst at most once per CUT_SPACING
  // cycles, which bounds the write FIFO under back-to-back host reads. A read
  // that has to wait underruns at the host, which then reads again.
  logic [7:0] cut_wait, cut_next;
  logic       stream_first_q, cut_done;
  logic       cut_allowed, first_due;

  assign cut_allowed = !wr_urgent || cut_done;
  assign first_due   = stream_first && cut_allowed;

  always_comb begin
    cut_next = cut_wait;
    if (stream_first_q && !stream_first) cut_next = 8'(CUT_SPACING - 1);
    else if (cut_wait != 8'd0)           cut_next = cut_wait - 8'd1;
  end

  always_ff @(posedge clk_sdr) begin
    stream_first_q <= stream_first;
    cut_wait       <= cut_next;
    cut_done       <= cut_next == 8'd0;
    if (reset) begin
      stream_first_q <= 1'b0;
      cut_wait       <= 8'd0;
      cut_done       <= 1'b1;
    end
  end

  // Arbitration
  // The request is chosen from the state of the cycle before and registered,
  // one flag per request, which keeps the priority chain out of the command
  // path. Each branch of the command choice checks again that its request is
  // still valid, and a flush is taken as a first refill at once. A refresh is
  // committed against writes once its PRECHARGE ALL is out, so words arriving
  // one by one cannot reopen rows under it, and against a first refill only
  // from its REFRESH. Even a forced refresh lets one first refill read
  // before it. That refill is short, and the refresh then goes ahead of the
  // next first refill, so reads back to back cannot hold it off.
  serve_t serve_next;
  logic   serve_refresh, serve_refill, serve_write;
  logic   refresh_started, refresh_committed, refresh_yielded, first_next;

  assign refresh_committed = refresh_started || issued_refresh_precharge;
  assign first_next        = flush_taken ? cut_allowed : refill_wanted && first_due;

  always_comb begin
    if (refresh_yielded)                         serve_next = SERVE_REFRESH;
    else if (first_next)                         serve_next = SERVE_REFILL;
    else if (debt >= 4'd4 || refresh_committed)  serve_next = SERVE_REFRESH;
    else if (wr_urgent)                          serve_next = SERVE_WRITE;
    else if (refill_wanted)                      serve_next = SERVE_REFILL;
    else if (head_valid)                         serve_next = SERVE_WRITE;
    else if (debt != 4'd0)                       serve_next = SERVE_REFRESH;
    else                                         serve_next = SERVE_NONE;
  end

  // The request flags also carry ready and !reading of the cycle before. A
  // cycle where either has just changed follows a command, so the guard
  // holds back every request in it, and only the TERMINATE branch, which
  // reads reading itself, can act. In a reset the refresh waits for the
  // close and then needs only a postponed refresh.
  assign refresh_next = !reading && (ready && !reset && serve_next == SERVE_REFRESH ||
                                     keep && closed && (debt != 4'd0 || refresh_committed));
  assign refill_next  = ready && !reading && serve_next == SERVE_REFILL;
  assign write_next   = ready && !reading && serve_next == SERVE_WRITE;

  always_ff @(posedge clk_sdr) begin
    serve_refresh <= refresh_next;
    serve_refill  <= refill_next;
    serve_write   <= write_next;
    if (reset) begin
      serve_refill <= 1'b0;
      serve_write  <= 1'b0;
    end
  end

  // Command choice
  logic init_precharge, init_refresh, init_mode;
  logic refresh_precharge, refresh_refresh;
  logic refill_open, refill_read, refill_precharge, refill_active;
  logic write_open, write_issue, write_precharge, write_active;
  logic ahead_issue, ahead_precharge, ahead_active;
  logic [12:0] refill_addr, write_addr, ahead_addr;

  always_comb begin
    init_precharge = init_state == INIT_PRECHARGE;
    init_refresh   = (init_state == INIT_REFRESH_FIRST || init_state == INIT_REFRESH_SECOND) && all_act_ok;
    init_mode      = init_state == INIT_MODE && all_act_ok;

    issue_terminate = reading && (read_count == 7'd0 || flush_taken);

    // No refresh starts while a first refill is due, even before st_free
    // shows the emptied FIFO, so that refill waits for at most one refresh
    // that is already running. head_taken stands for any word_guard bit.
    refresh_precharge = refresh_precharge_go && !head_taken && !guard;
    reset_close       = close_go && !head_taken && !guard;
    refresh_refresh   = refresh_refresh_go && !guard && !((st_flush || first_due) && !refresh_yielded);

    refill_open      = refill_wanted && !guard && !stream_moved && !head_taken &&
                       (stream_hit ? stream_hit_go : stream_miss_go);
    refill_read      = refill_open && stream_hit;
    refill_precharge = refill_open && !stream_hit && stream_open;
    refill_active    = refill_open && !stream_hit && !stream_open;

    // A burst that continues has taken a word in the cycle before, so
    // head_moved also keeps it from issuing a new command.
    write_open      = !guard && !head_moved;
    write_issue     = write_open && (head_hit ? head_hit_go : head_miss_go);
    write_precharge = write_issue && !head_hit && head_open;
    write_active    = write_issue && !head_hit && !head_open;
    is_write        = write_issue && head_hit;
    take_word       = serve_write && burst_continues || is_write;

    // Open the next page's row while the burst runs on NOPs. A word in the
    // cycle before is always in the head's page, never in the lookahead
    // bank, so the lookahead needs no tWR guard of its own.
    ahead_issue     = ahead_miss_go && ahead_wanted && !ahead_hit && ahead_settled && !write_issue;
    ahead_precharge = ahead_issue && ahead_open;
    ahead_active    = ahead_issue && !ahead_open;

    issue_read       = refill_read;
    issue_refresh    = refresh_refresh;
    is_active        = refill_active || write_active || ahead_active;
    is_precharge_all = init_precharge || refresh_precharge || reset_close;
    is_precharge     = is_precharge_all || refill_precharge || write_precharge || ahead_precharge;
    is_refresh       = init_refresh || refresh_refresh;
    is_mode          = init_mode;

    for (int b = 0; b < 4; b++) begin
      active_banks[b]    = refill_active && stream_bank == 2'(b) || write_active && head_bank == 2'(b) ||
                           ahead_active && ahead_bank == 2'(b);
      precharge_banks[b] = is_precharge_all || refill_precharge && stream_bank == 2'(b) ||
                           write_precharge && head_bank == 2'(b) || ahead_precharge && ahead_bank == 2'(b);
    end

    command = ~(4'b1000 | ({4{is_active}} & ~CMD_ACTIVE) | ({4{is_precharge}} & ~CMD_PRECHARGE) |
                ({4{issue_read}} & ~CMD_READ) | ({4{is_write}} & ~CMD_WRITE) |
                ({4{is_refresh}} & ~CMD_REFRESH) | ({4{is_mode}} & ~CMD_MODE) |
                ({4{issue_terminate}} & ~CMD_TERMINATE));

    // Bank and address matter only with a command, so the NOP cases are
    // left out of their select.
    refill_addr = stream_hit ? {4'd0, stream_column} : stream_open ? 13'd0 : stream_row;
    write_addr  = head_hit ? {4'd0, head_column} : head_open ? 13'd0 : head_row;
    ahead_addr  = ahead_open ? 13'd0 : ahead_row;

    command_addr = ({13{init_precharge || serve_refresh || close_go}} & 13'h0400) |
                   ({13{init_state == INIT_MODE}} & MODE) |
                   ({13{serve_refill}} & refill_addr) |
                   ({13{serve_write}} & (write_issue ? write_addr : ahead_addr));
    command_bank = ({2{serve_refill}} & stream_bank) |
                   ({2{serve_write}} & (write_issue ? head_bank : ahead_bank));
  end

  assign word_slot = issue_read || (reading && read_count != 7'd0 && !flush_taken);

  // Timers, loaded one cycle late with the wait minus two

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_next[b] = act_wait[b] - {3'd0, act_wait[b] != 0};
      rw_next[b]  = rw_wait[b]  - {3'd0, rw_wait[b]  != 0};
      pre_next[b] = pre_wait[b] - {3'd0, pre_wait[b] != 0};
      wr_next[b]  = wr_wait[b]  - {3'd0, wr_wait[b]  != 0};

      // Single loads suffice: an ACTIVE needs act_ok, and the tRC left at a
      // PRECHARGE is below tRP because tRC <= tRAS + tRP.
      if (act_mask[b]) begin
        act_next[b] = 4'(T_RC - 2);
        rw_next[b]  = 4'(T_RCD - 2);
        pre_next[b] = 4'(T_RAS - 2);
      end
      if (pre_mask[b])     act_next[b] = 4'(T_RP - 2);
      if (issued_refresh)  act_next[b] = 4'(T_RFC - 2);
      if (issued_mode)     act_next[b] = 4'(T_MRD - 2);
      if (word_guard[b])   wr_next[b]  = 4'(T_WR - 2);
    end
    rrd_next = issued_active ? 4'(T_RRD - 2) : rrd_wait - {3'd0, rrd_wait != 0};
    bus_next = issued_terminate ? 4'(CAS_LATENCY + 1) : bus_wait - {3'd0, bus_wait != 0};
  end

  always_ff @(posedge clk_sdr) begin
    act_mask                 <= active_banks;
    pre_mask                 <= precharge_banks;
    issued_active            <= is_active;
    issued_refresh           <= is_refresh;
    issued_mode              <= is_mode;
    issued_terminate         <= issue_terminate;
    issued_refresh_precharge <= refresh_precharge;
    issued_addr              <= command_addr;
    guard                    <= command != CMD_NOP;
    for (int b = 0; b < 4; b++) word_guard[b] <= take_word && head_bank == 2'(b);

    act_wait <= act_next;
    rw_wait  <= rw_next;
    pre_wait <= pre_next;
    wr_wait  <= wr_next;
    rrd_wait <= rrd_next;
    bus_wait <= bus_next;
    for (int b = 0; b < 4; b++) begin
      if (act_mask[b]) begin
        bank_open[b] <= 1'b1;
        bank_row[b]  <= issued_addr;
      end else if (pre_mask[b]) begin
        bank_open[b] <= 1'b0;
      end
    end

    if (cold) begin
      act_mask                 <= 4'b0000;
      pre_mask                 <= 4'b0000;
      issued_active            <= 1'b0;
      issued_refresh           <= 1'b0;
      issued_mode              <= 1'b0;
      issued_terminate         <= 1'b0;
      issued_refresh_precharge <= 1'b0;
      guard                    <= 1'b0;
      word_guard               <= 4'b0000;
      bank_open                <= 4'b0000;
      act_wait                 <= '0;
      rw_wait                  <= '0;
      pre_wait                 <= '0;
      wr_wait                  <= '0;
      rrd_wait                 <= 4'd0;
      bus_wait                 <= 4'd0;
    end
  end

  // Initialization sequence
  always_ff @(posedge clk_sdr) begin
    if (reset) begin
      init_state <= INIT_HOLD;
      hold_count <= '0;
      ready      <= 1'b0;
    end else begin
      case (init_state)
        INIT_HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_done) begin
            init_state <= INIT_PRECHARGE;
            cold       <= 1'b0;
          end
        end
        INIT_PRECHARGE:      init_state <= INIT_REFRESH_FIRST;
        INIT_REFRESH_FIRST:  if (init_refresh) init_state <= INIT_REFRESH_SECOND;
        INIT_REFRESH_SECOND: if (init_refresh) init_state <= INIT_MODE;
        INIT_MODE: begin
          if (init_mode) begin
            init_state <= INIT_DONE;
            ready      <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Refresh debt
  logic [3:0] debt_kept, debt_paid;

  // Both outcomes are formed ahead, so issue_refresh only selects
  assign debt_kept = tick && debt != 4'hf ? debt + 4'd1 : debt;
  assign debt_paid = tick ? debt : debt - 4'd1;

  always_ff @(posedge clk_sdr) begin
    // Set one cycle late, which the guard after every command allows
    if (issued_refresh_precharge) refresh_started <= 1'b1;
    else if (issue_refresh)       refresh_started <= 1'b0;

    if (issue_read && short_refill) refresh_yielded <= 1'b1;
    else if (issue_refresh)         refresh_yielded <= 1'b0;

    if (cold) begin
      interval_count  <= '0;
      debt            <= 4'd0;
      refresh_started <= 1'b0;
      refresh_yielded <= 1'b0;
    end else begin
      interval_count <= tick ? '0 : interval_count + 1'b1;
      debt           <= issue_refresh ? debt_paid : debt_kept;
    end
  end

  assign refresh_debt = debt;

  // Write skid buffer and burst tracking
  always_comb begin
    pushed_entry.addr      = wr_addr;
    pushed_entry.data      = wr_data;
    pushed_entry.follows   = wr_addr == pushed_next;
    pushed_entry.ahead     = wr_addr[23:9] + 15'd1;
    pushed_entry.same_page = wr_addr == pushed_next && wr_addr[8:0] != 9'd0;
  end

  // An entry loaded while it is not in use is never read, so the loads
  // below need no push term.
  always_ff @(posedge clk_sdr) begin
    if (push) pushed_next <= wr_addr + 24'd1;
    if (buffer_count == 2'd1) second_entry <= pushed_entry;
    if (take_word)                 head_entry <= buffer_count[1] ? second_entry : pushed_entry;
    else if (buffer_count == 2'd0) head_entry <= pushed_entry;

    buffer_count <= buffer_count + {1'b0, push} - {1'b0, take_word};
    head_valid   <= buffer_count + {1'b0, push} - {1'b0, take_word} != 2'd0;

    // The SDRAM burst runs on with DQM high in every cycle without a word, so
    // the next word after a gap needs its own WRITE.
    burst_live <= take_word && head_column != 9'd511;

    if (reset) begin
      buffer_count <= 2'd0;
      head_valid   <= 1'b0;
      burst_live   <= 1'b0;
    end
  end

  // Refill stream and read data
  always_ff @(posedge clk_sdr) begin
    // A flush empties the prefetch FIFO, but st_free shows it only from the
    // next cycle, so the flush itself opens room for the first refill. Without
    // this a write ACTIVE could slip in ahead of it (sweep case, R22).
    refill_room <= flush_taken || {1'b0, st_free} >= 11'(REFILL_WORDS) + {3'b000, outstanding};

    if (issue_read) begin
      reading      <= 1'b1;
      read_count   <= stream_length - 7'd1;
      stream_addr  <= stream_step;
      stream_first <= 1'b0;
    end else if (reading) begin
      if (issue_terminate) reading <= 1'b0;
      read_count <= read_count - 7'd1;
    end

    read_pipe    <= {read_pipe[CAPTURE_DELAY-3:0], word_slot};
    st_we_q      <= read_pipe[CAPTURE_DELAY-2];
    written_late <= {written_late[0], st_we};
    // Counted one cycle after the READ, before the next refill can decide
    read_issued        <= issue_read;
    read_issued_length <= stream_length;
    outstanding        <= outstanding + (read_issued ? {1'b0, read_issued_length} : 8'd0)
                                      - {7'd0, written_late[1]};

    // A flush drops every word of the cut refill still in the CAS pipeline
    if (flush_taken) begin
      stream_active <= 1'b1;
      stream_first  <= 1'b1;
      stream_addr   <= st_flush_addr;
      read_pipe     <= '0;
      st_we_q       <= 1'b0;
      written_late  <= 2'b00;
      outstanding   <= 8'd0;
    end

    if (reset) begin
      read_issued   <= 1'b0;
      reading       <= 1'b0;
      read_count    <= 7'd0;
      stream_active <= 1'b0;
      stream_first  <= 1'b0;
      read_pipe     <= '0;
      st_we_q       <= 1'b0;
      written_late  <= 2'b00;
      outstanding   <= 8'd0;
    end
  end

  assign st_we = st_we_q && !st_flush;

  // Pin stage in the fabric. The I/O cells sit along the top edge, up to
  // 2 ns of routing away from the logic, so the command choice ends in this
  // stage and the I/O registers only copy it.
  // The initial values are the power-up state of the flops, so the pins show
  // NOP with DQM high before the first clock edge.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]  stage_command = CMD_NOP[2:0];
  logic [3:0]  stage_dqm     = 4'hf;
  logic [31:0] stage_data    = '0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0]  stage_bank;
  logic [12:0] stage_addr;
  logic        stage_oe, dq_oe_q;
  logic [2:0]  oe_wait;

  // The enable reaches the pads through the fabric and the top's inverter,
  // over 3 ns after the clock, so after a read the bus is driven from one
  // cycle before the first word. The SDRAM may drive until tHZ after the
  // clock CAS_LATENCY past a TERMINATE, so the enable waits one more cycle
  // and writes wait CAS_LATENCY + 3.
  always_ff @(posedge clk_sdr) begin
    if (issue_terminate)    oe_wait <= 3'(CAS_LATENCY + 1);
    else if (oe_wait != 0)  oe_wait <= oe_wait - 3'd1;
    stage_oe <= oe_wait == 3'd0 && !reading && !issue_read;
    dq_oe_q  <= stage_oe;
    if (reset) begin
      oe_wait  <= 3'd0;
      stage_oe <= 1'b0;
      dq_oe_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk_sdr) begin
    stage_command <= command[2:0];
    stage_bank    <= command_bank;
    stage_addr    <= command_addr;
    stage_dqm     <= (take_word || issue_read || reading) ? 4'h0 : 4'hf;
    // The bus is driven between bursts, so it carries 0 rather than an empty
    // buffer entry, which is unknown in simulation until the first write.
    stage_data    <= head_valid ? head_entry.data : 32'd0;

    // The command stage keeps running in a reset after start-up, because
    // the bank state already counts the command it holds.
    if (reset) stage_dqm     <= 4'hf;
    if (cold)  stage_command <= CMD_NOP[2:0];
  end

  // Pin registers, in the I/O cells of the top level
  sd_pin_reg #(.WIDTH(3), .IO_REGISTER(IO_REGISTERS), .HAS_RESET(1'b1), .RESET_VALUE(CMD_NOP[2:0]))
    u_command (.clk(clk_sdr), .rst(cold), .d(stage_command), .q({sdram_ras_n, sdram_cas_n, sdram_we_n}));
  sd_pin_reg #(.WIDTH(2), .IO_REGISTER(IO_REGISTERS))
    u_bank (.clk(clk_sdr), .rst(reset), .d(stage_bank), .q(sdram_ba));
  sd_pin_reg #(.WIDTH(13), .IO_REGISTER(IO_REGISTERS))
    u_addr (.clk(clk_sdr), .rst(reset), .d(stage_addr), .q(sdram_a));
  sd_pin_reg #(.WIDTH(4), .IO_REGISTER(IO_REGISTERS), .HAS_RESET(1'b1), .RESET_VALUE(4'hf))
    u_dqm (.clk(clk_sdr), .rst(reset), .d(stage_dqm), .q(sdram_dqm));
  sd_pin_reg #(.WIDTH(32), .IO_REGISTER(IO_REGISTERS))
    u_dq_out (.clk(clk_sdr), .rst(reset), .d(stage_data), .q(dq_out));
  sd_pin_reg #(.WIDTH(32), .IO_REGISTER(IO_REGISTERS), .INPUT(1'b1))
    u_dq_in (.clk(clk_sdr), .rst(reset), .d(dq_in), .q(st_wdata));

  assign sdram_cke  = 1'b1;
  assign sdram_cs_n = 1'b0;
  assign dq_oe      = dq_oe_q;
endmodule
