`timescale 1ns/1ps

// SDR SDRAM of 4 banks x 8192 rows x 512 columns x 32 bits that stores data
// and flags every illegal command and timing violation. Timing parameters are
// in clock cycles. Commands, write data and DQM are sampled at the rising
// edge, and read data are driven right after an edge, so the controller
// samples them CAS latency edges after the READ. Icarus 13 has no associative
// arrays, so storage is a page table over a pool of pages taken on first write.
// A missed refresh marks the stored words it may have lost, and a read of
// such a word before it is written again is an error.
module sdram_model #(
  parameter int CAS_LATENCY    = 3,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS_MIN      = 6,
  parameter int T_RAS_MAX      = 12000,
  parameter int T_RC           = 8,
  parameter int T_RRD          = 2,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 8,
  parameter int T_MRD          = 2,
  parameter int POWER_UP       = 24000,
  parameter int REFRESH_HALVES = 1875,  // half cycles per owed refresh, 7.8125 us at 120 MHz
  parameter int POSTPONE_LIMIT = 8,
  parameter int REFRESH_ROWS   = 8192,
  parameter int REFRESH_WINDOW = 7680000,  // 64 ms at 120 MHz
  parameter int REFRESH_GAP    = (2 * POSTPONE_LIMIT + 1) * REFRESH_HALVES / 2,
  parameter int POOL_PAGES     = 2048,
  parameter int MESSAGE_LIMIT  = 20
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);
  localparam int FULL_PAGE = 512;
  localparam int PIPE = 8;
  localparam int NEVER = -1000000000;

  // Storage
  logic [31:0] pool [POOL_PAGES * FULL_PAGE];
  int          written_at [POOL_PAGES * FULL_PAGE];
  int          page_slot [4 * 8192];
  int          pages_used = 0;

  // Data loss. A refresh count beyond the postponed limit loses every row,
  // a row past the refresh window loses its own. A word written before the
  // loss is lost until it is written again.
  localparam int NEVER_LOST = -2000000000;

  int lost_all = NEVER_LOST;
  int row_lost [REFRESH_ROWS];
  int lost_reads = 0;
  int lapse_errors = 0;
  int cycle = 0;

  function automatic int page_of(input logic [1:0] bank, input logic [12:0] row);
    return int'({bank, row});
  endfunction

  function automatic logic [31:0] read_word(input logic [1:0] bank, input logic [12:0] row,
                                            input logic [8:0] column);
    int slot;
    slot = page_slot[page_of(bank, row)];
    if (slot < 0) return 'x;
    return pool[slot * FULL_PAGE + int'(column)];
  endfunction

  // A byte never written is unknown in storage, where a real SDRAM holds
  // whatever level it powered up with. Reads drive such a byte from a pattern
  // of the word address (5A and the address), so the pins carry a defined
  // level as on the board. peek still returns the unknown.
  function automatic logic [31:0] power_up_fill(input logic [31:0] word, input logic [23:0] word_address);
    logic [31:0] content;
    content = {8'h5A, word_address};
    // Icarus 13 returns 1 from $isunknown of an indexed part-select, known or not
    for (int i = 0; i < 4; i++)
      if (^word[8*i +: 8] === 1'bx) word[8*i +: 8] = content[8*i +: 8];
    return word;
  endfunction

  function automatic bit word_lost(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    int slot, since;
    slot = page_slot[page_of(bank, row)];
    if (slot < 0) return 0;
    since = row_lost[int'(row) % REFRESH_ROWS] > lost_all ? row_lost[int'(row) % REFRESH_ROWS] : lost_all;
    return written_at[slot * FULL_PAGE + int'(column)] != NEVER_LOST &&
           written_at[slot * FULL_PAGE + int'(column)] < since;
  endfunction

  function automatic void write_word(input logic [1:0] bank, input logic [12:0] row,
                                     input logic [8:0] column, input logic [31:0] data,
                                     input logic [3:0] mask);
    int page;
    int index;
    logic [31:0] word;
    page = page_of(bank, row);
    if (page_slot[page] < 0) begin
      if (pages_used == POOL_PAGES) $fatal(1, "sdram_model: page pool of %0d pages is full", POOL_PAGES);
      page_slot[page] = pages_used;
      for (int i = 0; i < FULL_PAGE; i++) written_at[pages_used * FULL_PAGE + i] = NEVER_LOST;
      pages_used++;
    end
    index = page_slot[page] * FULL_PAGE + int'(column);
    word = pool[index];
    for (int i = 0; i < 4; i++)
      if (!mask[i]) word[8*i +: 8] = data[8*i +: 8];
    pool[index] = word;
    // A partly written word keeps the lost bytes
    if (mask == 4'b0000) written_at[index] = cycle;
  endfunction

  // Backdoor, word address W is column W[8:0], bank W[10:9], row W[23:11]
  function automatic logic [31:0] peek(input logic [23:0] word_address);
    return read_word(word_address[10:9], word_address[23:11], word_address[8:0]);
  endfunction

  function automatic bit lost(input logic [23:0] word_address);
    return word_lost(word_address[10:9], word_address[23:11], word_address[8:0]);
  endfunction

  function automatic void poke(input logic [23:0] word_address, input logic [31:0] data);
    write_word(word_address[10:9], word_address[23:11], word_address[8:0], data, 4'b0000);
  endfunction

  // Errors and counts
  int    errors = 0;
  string last_error = "";

  int count_nop = 0, count_active = 0, count_read = 0, count_write = 0;
  int count_terminate = 0, count_precharge = 0, count_refresh = 0, count_mode = 0;

  function automatic void flag(input string message);
    errors++;
    last_error = message;
    if (errors <= MESSAGE_LIMIT)
      $display("sdram_model: ERROR at %0t, cycle %0d: %s", $time, cycle, message);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("sdram_model: further errors are counted but not printed");
  endfunction

  // Closest spacing seen for each timing rule
  localparam int RCD = 0, RP = 1, RAS = 2, RC = 3, RRD = 4, WR = 5, RFC = 6, MRD = 7;

  int closest [8];

  function automatic void seen(input int rule, input int gap);
    if (gap < closest[rule]) closest[rule] = gap;
  endfunction

  // Bank state
  localparam int UNKNOWN = 0, IDLE = 1, ACTIVE = 2;

  int          bank_state [4];
  logic [12:0] bank_row [4];
  int      t_active [4];
  int      t_precharge [4];
  int      t_written [4];
  int      auto_precharge_at [4];
  bit          ras_max_flagged [4];
  int      t_active_any = NEVER;
  int      t_refresh = NEVER;
  int      t_mode = NEVER;

  // Mode and start-up
  bit     mode_set = 0;
  int     burst_length = 1;
  int     latency = CAS_LATENCY;
  bit     single_write = 0;
  bit     clock_seen = 0;
  bit     cke_was_high = 0;
  int t_start = 0;
  int     startup_refreshes = 0;

  // Refresh debt, counted from the first AUTO REFRESH
  bit     refresh_running = 0;
  int     refresh_halves = 0;
  int     debt = 0;
  int     debt_max = 0;

  // Retention, AUTO REFRESH walks an internal row counter through every bank
  // at once. Rows count as refreshed at the first AUTO REFRESH, and an ACTIVE
  // is not counted as a refresh of its row.
  int     row_refreshed [REFRESH_ROWS];
  int     refresh_row = 0;
  bit     rows_started = 0;
  bit     window_flagged = 0;
  int     window_margin = REFRESH_WINDOW;
  int     rows_refreshed = 0;

  // Running burst
  localparam int NONE = 0, READING = 1, WRITING = 2;

  int          burst_kind = NONE;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;
  int          burst_index;
  bit          burst_auto;

  // Read pipeline, entry j holds the word sampled at the j-th next edge
  bit          pipe_valid [PIPE];
  logic [31:0] pipe_data [PIPE];
  logic [3:0]  pipe_mask [PIPE];
  bit          pipe_lost [PIPE];
  logic [23:0] pipe_address [PIPE];

  // Longest row open and longest time between two AUTO REFRESH
  int open_max = 0;
  int refresh_gap_max = 0;
  bit gap_flagged = 0;

  logic [31:0] drive_value = '0;
  logic [3:0]  drive_byte = '0;

  for (genvar i = 0; i < 4; i++) begin : g_dq
    assign dq[8*i +: 8] = drive_byte[i] ? drive_value[8*i +: 8] : 8'bz;
  end

  initial begin
    for (int rule = 0; rule < 8; rule++) closest[rule] = 1000000;
    for (int p = 0; p < 4 * 8192; p++) page_slot[p] = -1;
    for (int b = 0; b < 4; b++) begin
      bank_state[b] = UNKNOWN;
      bank_row[b] = '0;
      t_active[b] = NEVER;
      t_precharge[b] = NEVER;
      t_written[b] = NEVER;
      auto_precharge_at[b] = -1;
      ras_max_flagged[b] = 0;
    end
    for (int j = 0; j < PIPE; j++) begin
      pipe_valid[j] = 0;
      pipe_data[j] = '0;
      pipe_mask[j] = '0;
      pipe_lost[j] = 0;
      pipe_address[j] = '0;
    end
    for (int r = 0; r < REFRESH_ROWS; r++) row_lost[r] = NEVER_LOST;
  end

  function automatic logic [8:0] burst_address(input logic [8:0] start, input int index, input int length);
    logic [8:0] mask;
    if (length >= FULL_PAGE) return start + 9'(index);
    mask = 9'(length - 1);
    return (start & ~mask) | ((start + 9'(index)) & mask);
  endfunction

  function automatic string bank_name(input int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  // Checks shared by commands
  function automatic void check_after_refresh_and_mode(input string command);
    seen(RFC, cycle - t_refresh);
    seen(MRD, cycle - t_mode);
    if (cycle - t_refresh < T_RFC)
      flag($sformatf("tRFC: %s %0d cycles after AUTO REFRESH, %0d needed", command, cycle - t_refresh, T_RFC));
    if (cycle - t_mode < T_MRD)
      flag($sformatf("tMRD: %s %0d cycles after MODE REGISTER SET, %0d needed", command, cycle - t_mode, T_MRD));
  endfunction

  function automatic void check_all_idle(input string command);
    for (int b = 0; b < 4; b++) begin
      if (bank_state[b] == ACTIVE)
        flag($sformatf("%s with %s active", command, bank_name(b)));
      else if (bank_state[b] == UNKNOWN)
        flag($sformatf("%s with %s never precharged since power-up", command, bank_name(b)));
      else begin
        seen(RP, cycle - t_precharge[b]);
        if (cycle - t_precharge[b] < T_RP)
          flag($sformatf("tRP: %s %0d cycles after precharge of %s, %0d needed",
                         command, cycle - t_precharge[b], bank_name(b), T_RP));
      end
    end
  endfunction

  function automatic void check_initialized(input string command);
    if (startup_refreshes < 2)
      flag($sformatf("%s before two AUTO REFRESH after power-up", command));
    if (!mode_set)
      flag($sformatf("%s before MODE REGISTER SET", command));
  endfunction

  function automatic void close_bank(input int bank, input int at);
    seen(RAS, at - t_active[bank]);
    if (at - t_active[bank] > open_max) open_max = at - t_active[bank];
    if (at - t_active[bank] < T_RAS_MIN)
      flag($sformatf("tRAS: %s precharged %0d cycles after ACTIVE, %0d needed",
                     bank_name(bank), at - t_active[bank], T_RAS_MIN));
    bank_state[bank] = IDLE;
    t_precharge[bank] = at;
    auto_precharge_at[bank] = -1;
  endfunction

  // A burst ends, and one with auto precharge starts its precharge
  function automatic void end_burst(input int last_data);
    if (burst_kind != NONE && burst_auto) begin
      if (burst_kind == WRITING) auto_precharge_at[burst_bank] = last_data + T_WR;
      else auto_precharge_at[burst_bank] = cycle;
    end
    burst_kind = NONE;
  endfunction

  function automatic void cancel_reads(input int from_entry);
    for (int j = from_entry; j < PIPE; j++) pipe_valid[j] = 0;
  endfunction

  always @(posedge clk) begin
    logic [2:0] command;
    int bank;
    logic [31:0] word;
    logic [3:0] contended;
    logic [3:0] unknown_bytes;

    cycle++;

    // Bus contention, checked on the word this model drove into this edge
    contended = '0;
    for (int i = 0; i < 4; i++)
      contended[i] = drive_byte[i] && dq[8*i +: 8] !== drive_value[8*i +: 8];
    if (contended != 4'b0000)
      flag($sformatf("bus contention during read data, bytes %b (pins %h, model %h)", contended, dq, drive_value));

    // Clock enable and power-up
    if (!clock_seen && cke === 1'b1) begin
      clock_seen = 1;
      t_start = cycle;
    end
    if (clock_seen && cke !== 1'b1 && cke_was_high)
      flag($sformatf("CKE is %b, power-down and self refresh are not supported", cke));
    cke_was_high = cke === 1'b1;

    // Auto precharge
    for (int b = 0; b < 4; b++)
      if (auto_precharge_at[b] >= 0 && auto_precharge_at[b] <= cycle && bank_state[b] == ACTIVE)
        close_bank(b, auto_precharge_at[b]);

    // Row open too long
    for (int b = 0; b < 4; b++)
      if (bank_state[b] == ACTIVE && cycle - t_active[b] > T_RAS_MAX && !ras_max_flagged[b]) begin
        flag($sformatf("tRAS max: %s open for more than %0d cycles", bank_name(b), T_RAS_MAX));
        ras_max_flagged[b] = 1;
      end

    // Refresh debt
    if (refresh_running) begin
      refresh_halves += 2;
      if (refresh_halves >= REFRESH_HALVES) begin
        refresh_halves -= REFRESH_HALVES;
        debt++;
        if (debt > debt_max) debt_max = debt;
        if (debt > POSTPONE_LIMIT) begin
          flag($sformatf("refresh starvation: %0d refreshes owed, limit %0d", debt, POSTPONE_LIMIT));
          lapse_errors++;
          lost_all = cycle;
        end
      end
    end

    // A gap that the debt count misses, for example after a testbench has
    // restarted the count. Eight refreshes pulled in and eight postponed
    // allow seventeen intervals without AUTO REFRESH.
    if (t_refresh != NEVER && cycle - t_refresh > REFRESH_GAP && !gap_flagged) begin
      flag($sformatf("refresh gap: no AUTO REFRESH for more than %0d cycles", REFRESH_GAP));
      lapse_errors++;
      lost_all = cycle;
      gap_flagged = 1;
    end

    // Oldest row against the retention window
    if (rows_started && cycle - row_refreshed[refresh_row] > REFRESH_WINDOW && !window_flagged) begin
      flag($sformatf("refresh window: row %0d not refreshed for %0d cycles, limit %0d",
                     refresh_row, cycle - row_refreshed[refresh_row], REFRESH_WINDOW));
      lapse_errors++;
      row_lost[refresh_row] = cycle;
      window_flagged = 1;
    end

    // Read pipeline advances
    for (int j = 0; j < PIPE - 1; j++) begin
      pipe_valid[j] = pipe_valid[j + 1];
      pipe_data[j] = pipe_data[j + 1];
      pipe_mask[j] = pipe_mask[j + 1];
      pipe_lost[j] = pipe_lost[j + 1];
      pipe_address[j] = pipe_address[j + 1];
    end
    pipe_valid[PIPE - 1] = 0;

    // Command decode
    command = {ras_n, cas_n, we_n};
    bank = int'(ba);
    if (clock_seen && cs_n !== 1'b0 && cs_n !== 1'b1)
      flag($sformatf("chip select is %b", cs_n));
    if (cs_n === 1'b0 && (^command === 1'bx))
      flag($sformatf("unknown command pins ras_n %b cas_n %b we_n %b", ras_n, cas_n, we_n));
    else if (cs_n !== 1'b0 || command == 3'b111)
      count_nop++;
    else begin
      if (clock_seen && cycle - t_start < POWER_UP)
        flag($sformatf("command %b %0d cycles into the power-up wait of %0d", command, cycle - t_start, POWER_UP));
      check_after_refresh_and_mode($sformatf("command %b", command));

      case (command)
        3'b011: begin
          count_active++;
          if (^{ba, a} === 1'bx) flag("unknown bank or row on ACTIVE");
          if (bank_state[bank] == ACTIVE)
            flag($sformatf("ACTIVE to %s, which is active", bank_name(bank)));
          else if (bank_state[bank] == UNKNOWN)
            flag($sformatf("ACTIVE to %s, never precharged since power-up", bank_name(bank)));
          check_initialized("ACTIVE");
          seen(RP, cycle - t_precharge[bank]);
          seen(RC, cycle - t_active[bank]);
          seen(RRD, cycle - t_active_any);
          if (cycle - t_precharge[bank] < T_RP)
            flag($sformatf("tRP: ACTIVE %0d cycles after precharge of %s, %0d needed",
                           cycle - t_precharge[bank], bank_name(bank), T_RP));
          if (cycle - t_active[bank] < T_RC)
            flag($sformatf("tRC: ACTIVE %0d cycles after the last ACTIVE of %s, %0d needed",
                           cycle - t_active[bank], bank_name(bank), T_RC));
          if (cycle - t_active_any < T_RRD)
            flag($sformatf("tRRD: ACTIVE %0d cycles after the last ACTIVE, %0d needed",
                           cycle - t_active_any, T_RRD));
          bank_state[bank] = ACTIVE;
          bank_row[bank] = a;
          t_active[bank] = cycle;
          t_active_any = cycle;
          ras_max_flagged[bank] = 0;
        end

        3'b101, 3'b100: begin
          string name;
          bit is_write;
          is_write = command == 3'b100;
          name = is_write ? "WRITE" : "READ";
          if (is_write) count_write++;
          else count_read++;
          if (^{ba, a[10], a[8:0]} === 1'bx) flag($sformatf("unknown bank or column on %s", name));
          check_initialized(name);
          if (latency != CAS_LATENCY)
            flag($sformatf("%s with CAS latency %0d, %0d expected", name, latency, CAS_LATENCY));
          if (bank_state[bank] != ACTIVE)
            flag($sformatf("%s to %s, which is idle", name, bank_name(bank)));
          else if (auto_precharge_at[bank] >= 0 || (burst_kind != NONE && burst_auto && burst_bank == ba))
            flag($sformatf("%s to %s during its auto precharge", name, bank_name(bank)));
          if (bank_state[bank] == ACTIVE) seen(RCD, cycle - t_active[bank]);
          if (cycle - t_active[bank] < T_RCD)
            flag($sformatf("tRCD: %s %0d cycles after ACTIVE of %s, %0d needed",
                           name, cycle - t_active[bank], bank_name(bank), T_RCD));
          if (a[10] && burst_length >= FULL_PAGE)
            flag($sformatf("%s with auto precharge in full-page mode", name));

          // The running burst ends here, a read keeps its words already in the CAS pipeline
          if (is_write) cancel_reads(1);
          end_burst(cycle - 1);

          if (bank_state[bank] == ACTIVE) begin
            burst_kind = is_write ? WRITING : READING;
            burst_bank = ba;
            burst_row = bank_row[bank];
            burst_column = a[8:0];
            burst_index = 0;
            burst_auto = a[10] && burst_length < FULL_PAGE;
            if (!is_write) cancel_reads(latency);
          end
        end

        3'b110: begin
          count_terminate++;
          if (burst_kind != NONE && burst_auto)
            flag("BURST TERMINATE of a burst with auto precharge");
          burst_auto = 0;
          burst_kind = NONE;
        end

        3'b010: begin
          count_precharge++;
          if (a[10] === 1'bx || (!a[10] && ^ba === 1'bx)) flag("unknown bank on PRECHARGE");
          for (int b = 0; b < 4; b++) begin
            if (a[10] || b == bank) begin
              if (bank_state[b] == ACTIVE &&
                  (auto_precharge_at[b] >= 0 || (burst_kind != NONE && burst_auto && int'(burst_bank) == b)))
                flag($sformatf("PRECHARGE of %s during its auto precharge", bank_name(b)));
              if (bank_state[b] == ACTIVE) seen(WR, cycle - t_written[b]);
              if (cycle - t_written[b] < T_WR)
                flag($sformatf("tWR: PRECHARGE of %s %0d cycles after its last write data, %0d needed",
                               bank_name(b), cycle - t_written[b], T_WR));
              if (burst_kind != NONE && int'(burst_bank) == b) burst_kind = NONE;
              if (bank_state[b] == ACTIVE) close_bank(b, cycle);
              else if (bank_state[b] == UNKNOWN) begin
                bank_state[b] = IDLE;
                t_precharge[b] = cycle;
              end
            end
          end
        end

        3'b001: begin
          count_refresh++;
          check_all_idle("AUTO REFRESH");
          if (t_refresh != NEVER && cycle - t_refresh > refresh_gap_max) refresh_gap_max = cycle - t_refresh;
          t_refresh = cycle;
          gap_flagged = 0;
          if (startup_refreshes < 2) startup_refreshes++;
          if (!rows_started) begin
            for (int r = 0; r < REFRESH_ROWS; r++) row_refreshed[r] = cycle;
            rows_started = 1;
          end
          if (REFRESH_WINDOW - (cycle - row_refreshed[refresh_row]) < window_margin)
            window_margin = REFRESH_WINDOW - (cycle - row_refreshed[refresh_row]);
          row_refreshed[refresh_row] = cycle;
          refresh_row = (refresh_row + 1) % REFRESH_ROWS;
          rows_refreshed++;
          window_flagged = 0;
          if (refresh_running) begin
            if (debt > -POSTPONE_LIMIT) debt--;
          end else
            refresh_running = 1;
        end

        default: begin
          count_mode++;
          if (^{ba, a} === 1'bx) flag("unknown mode register value");
          check_all_idle("MODE REGISTER SET");
          if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
            flag($sformatf("reserved mode register bits set (ba %b, a %b)", ba, a));
          if (a[3])
            flag("interleaved burst order is not supported");
          case (a[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = FULL_PAGE;
            default: begin
              flag($sformatf("reserved burst length code %0d", a[2:0]));
              burst_length = 1;
            end
          endcase
          latency = int'(a[6:4]);
          if (latency != 2 && latency != 3) begin
            flag($sformatf("reserved CAS latency code %0d", latency));
            latency = CAS_LATENCY;
          end else if (latency != CAS_LATENCY)
            flag($sformatf("CAS latency %0d in the mode register, %0d expected", latency, CAS_LATENCY));
          single_write = a[9];
          mode_set = 1;
          t_mode = cycle;
        end
      endcase
    end

    // Burst data at this edge
    if (burst_kind == WRITING) begin
      int length;
      length = single_write ? 1 : burst_length;
      if (dqm !== 4'b1111) begin
        if (^dqm === 1'bx) flag($sformatf("unknown DQM %b during write data", dqm));
        unknown_bytes = '0;
        for (int i = 0; i < 4; i++)
          unknown_bytes[i] = dqm[i] === 1'b0 && ^dq[8*i +: 8] === 1'bx;
        if (unknown_bytes != 4'b0000)
          flag($sformatf("unknown write data %h with DQM %b", dq, dqm));
        write_word(burst_bank, burst_row, burst_address(burst_column, burst_index, length), dq, dqm);
        t_written[burst_bank] = cycle;
      end
      burst_index++;
      if (burst_index == length && length < FULL_PAGE) end_burst(cycle);
      else if (burst_index == FULL_PAGE) burst_index = 0;
    end else if (burst_kind == READING) begin
      logic [8:0] column;
      column = burst_address(burst_column, burst_index, burst_length);
      word = power_up_fill(read_word(burst_bank, burst_row, column), {burst_row, burst_bank, column});
      pipe_lost[latency] = word_lost(burst_bank, burst_row, column);
      pipe_address[latency] = {burst_row, burst_bank, column};
      // Lost data reads back inverted, so a compare downstream fails as well
      if (pipe_lost[latency]) word = ~word;
      pipe_valid[latency] = 1;
      pipe_data[latency] = word;
      pipe_mask[latency] = '0;
      burst_index++;
      if (burst_index == burst_length && burst_length < FULL_PAGE) begin
        if (burst_auto) auto_precharge_at[burst_bank] = cycle + 1;
        burst_kind = NONE;
      end else if (burst_index == FULL_PAGE) burst_index = 0;
    end

    // Read DQM acts two edges later
    pipe_mask[2] = dqm;

    if (pipe_valid[1] && pipe_lost[1] && pipe_mask[1] != 4'b1111) begin
      flag($sformatf("read of word %h, lost to a missed refresh and not written since", pipe_address[1]));
      lost_reads++;
    end
    drive_value <= pipe_data[1];
    drive_byte <= pipe_valid[1] ? ~pipe_mask[1] : 4'b0000;
  end

  function automatic string spacing(input int rule);
    if (closest[rule] == 1000000) return "none";
    return $sformatf("%0d", closest[rule]);
  endfunction

  task automatic report();
    $display("sdram_model: errors %0d", errors);
    $display("sdram_model: commands active %0d read %0d write %0d burst_terminate %0d precharge %0d refresh %0d mode %0d nop %0d",
             count_active, count_read, count_write, count_terminate, count_precharge, count_refresh,
             count_mode, count_nop);
    $display("sdram_model: refresh debt max %0d, minimum margin %0d (limit %0d)",
             debt_max, POSTPONE_LIMIT - debt_max, POSTPONE_LIMIT);
    $display("sdram_model: refresh window %0d cycles, %0d row refreshes, minimum margin %0d cycles, oldest row now %0d cycles",
             REFRESH_WINDOW, rows_refreshed, window_margin,
             rows_started ? cycle - row_refreshed[refresh_row] : 0);
    for (int b = 0; b < 4; b++)
      if (bank_state[b] == ACTIVE && cycle - t_active[b] > open_max) open_max = cycle - t_active[b];
    $display("sdram_model: longest row open %0d cycles (limit %0d), longest time between AUTO REFRESH %0d cycles (limit %0d), %0d reads of lost words",
             open_max, T_RAS_MAX, refresh_gap_max, REFRESH_GAP, lost_reads);
    $display("sdram_model: closest spacing in cycles tRCD %s tRP %s tRAS %s tRC %s tRRD %s tWR %s tRFC %s tMRD %s",
             spacing(RCD), spacing(RP), spacing(RAS), spacing(RC), spacing(RRD), spacing(WR), spacing(RFC), spacing(MRD));
    $display("sdram_model: pages used %0d of %0d", pages_used, POOL_PAGES);
  endtask
endmodule
