// ============================================================================
// dram_model.sv : HBM3 pseudo-channel bank and timing model
// ============================================================================
`timescale 1ps/1fs
module dram_model
  import dcc_pkg::*;
();

  // --------------------------------------------------------------------------
  // Storage and state
  // --------------------------------------------------------------------------
  localparam longint NEVER = -1000000;

  // Smallest tRL and tWL that the timing registers hold. A smaller written
  // value acts as the minimum, in the PHY and in every check here.
  localparam int MIN_T_RL = 2;
  localparam int MIN_T_WL = 2;

  logic [UNIT_BITS-1:0] units [int];

  timing_t timing [2];
  int      rate;
  bit      init_allowed;
  bit      untrusted_reads;
  bit      log_enable;
  bit      trace;
  int      errors;

  bit      open_bank [NBANK];
  int      open_row  [NBANK];
  longint  t_act     [NBANK];
  longint  t_pre     [NBANK];
  longint  t_rd      [NBANK];
  longint  t_wr      [NBANK];
  logic [15:0] read_mask [NBANK];

  longint  t_act_any;
  longint  act_history [$];
  longint  t_col_any;
  longint  t_rd_any;
  longint  t_wr_any;
  longint  t_ref;
  longint  t_srx;
  longint  t_last_column;
  bit      self_refresh;
  bit      running;
  longint  refresh_base;
  int      refresh_count;
  bit      refresh_late_reported;

  int      count_act;
  int      count_pre;
  int      count_ref;
  int      count_rd;
  int      count_wr;
  int      count_sre;

  // Observed writes, drained by the testbench: {rmw, unit index}, each with
  // the unit as last read before it
  logic [22:0] write_events [$];
  logic [UNIT_BITS-1:0] write_reads [$];
  logic [UNIT_BITS-1:0] last_read [int];

  // Command log for ordering checks: {cycle, kind, bank, row, col}
  typedef struct packed {
    longint     cycle;
    logic [3:0] kind;
    logic [3:0] bank;
    logic [13:0] row;
    logic [3:0] col;
  } log_t;
  log_t command_log [$];

  localparam logic [3:0] LOG_RD = 4'd8;
  localparam logic [3:0] LOG_WR = 4'd9;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  function automatic timing_t current();
    timing_t t = timing[rate];
    if (t.t_rl < 8'(MIN_T_RL))
      t.t_rl = 8'(MIN_T_RL);
    if (t.t_wl < 8'(MIN_T_WL))
      t.t_wl = 8'(MIN_T_WL);
    t.t_refi = 16'(refresh_interval(t));
    return t;
  endfunction

  // Refresh interval in force
  // A written tREFI below tRFC + 2 + W / 8 acts as that floor, where W bounds
  // the wait of a due REF: 32 INIT writes at the column spacing, then tRCD,
  // tRAS, tRC, tRP, tRTP, tRL, tRTW, tWL + 2 + tWR and 16 pipeline cycles.
  function automatic int refresh_interval(timing_t t);
    int spacing = int'(t.t_ccd) > 2 ? int'(t.t_ccd) : 2;
    int wait_bound;
    int least;
    wait_bound = 32 * spacing + int'(t.t_rcd) + int'(t.t_ras) + int'(t.t_rc) + int'(t.t_rp) +
                 int'(t.t_rtp) + int'(t.t_rl) + int'(t.t_rtw) + int'(t.t_wl) + 2 + int'(t.t_wr) + 16;
    least = int'(t.t_rfc) + 2 + wait_bound / 8;
    return int'(t.t_refi) > least ? int'(t.t_refi) : least;
  endfunction

  function automatic void fail(longint cycle, string text);
    errors++;
    $error("DRAM cycle %0d: %s", cycle, text);
  endfunction

  function automatic void need(longint cycle, longint since, int minimum, string name);
    if (cycle - since < longint'(minimum))
      fail(cycle, $sformatf("%s violated: %0d < %0d", name, cycle - since, minimum));
  endfunction

  function automatic int unit_index(int bank, int row, int col);
    return (row << 8) | (bank << 4) | col;
  endfunction

  // --------------------------------------------------------------------------
  // Reset and initialisation
  // --------------------------------------------------------------------------
  function automatic void set_default_timing();
    timing[0] = '{t_rcd: 12, t_rp: 12, t_ras: 27, t_rc: 39, t_rrd: 4, t_faw: 16, t_rl: 16, t_wl: 8,
                  t_ccd: 2, t_wr: 13, t_rtp: 6, t_wtr: 8, t_rtw: 10, t_rfc: 280, t_xs: 300,
                  t_refi: 3120};
    timing[1] = '{t_rcd: 9, t_rp: 9, t_ras: 20, t_rc: 29, t_rrd: 3, t_faw: 12, t_rl: 12, t_wl: 6,
                  t_ccd: 2, t_wr: 10, t_rtp: 5, t_wtr: 6, t_rtw: 8, t_rfc: 210, t_xs: 225,
                  t_refi: 2340};
  endfunction

  function automatic void power_up(longint cycle, int new_rate);
    units.delete();
    last_read.delete();
    for (int b = 0; b < NBANK; b++) begin
      open_bank[b] = 0;
      open_row[b]  = 0;
      t_act[b]     = NEVER;
      t_pre[b]     = NEVER;
      t_rd[b]      = NEVER;
      t_wr[b]      = NEVER;
      read_mask[b] = '0;
    end
    act_history.delete();
    t_act_any      = NEVER;
    t_col_any      = NEVER;
    t_rd_any       = NEVER;
    t_wr_any       = NEVER;
    t_ref          = NEVER;
    t_srx          = NEVER;
    t_last_column  = NEVER;
    self_refresh   = 0;
    running        = 1;
    rate           = new_rate;
    refresh_base   = cycle;
    refresh_count  = 0;
    refresh_late_reported = 0;
  endfunction

  function automatic void power_down();
    running = 0;
  endfunction

  initial begin
    errors       = 0;
    rate         = 0;
    running      = 0;
    init_allowed = 0;
    untrusted_reads = 0;
    log_enable   = 0;
    trace        = $test$plusargs("dram_trace");
    count_act = 0; count_pre = 0; count_ref = 0; count_rd = 0; count_wr = 0; count_sre = 0;
    set_default_timing();
    power_up(0, 0);
    running = 0;
  end

  // --------------------------------------------------------------------------
  // Common checks for every command
  // --------------------------------------------------------------------------
  function automatic void common_checks(longint cycle, string name);
    timing_t t = current();
    if (!running)
      fail(cycle, $sformatf("%s before DFI initialisation completed", name));
    need(cycle, t_ref, t.t_rfc, $sformatf("tRFC before %s", name));
    need(cycle, t_srx, t.t_xs, $sformatf("tXS before %s", name));
  endfunction

  function automatic void close_checks(longint cycle, int b, string name);
    timing_t t = current();
    need(cycle, t_act[b], t.t_ras, $sformatf("tRAS bank %0d (%s)", b, name));
    need(cycle, t_rd[b], t.t_rtp, $sformatf("tRTP bank %0d (%s)", b, name));
    need(cycle, t_wr[b], t.t_wl + 2 + t.t_wr, $sformatf("tWR bank %0d (%s)", b, name));
  endfunction

  function automatic void all_closed(longint cycle, string name);
    timing_t t = current();
    for (int b = 0; b < NBANK; b++) begin
      if (open_bank[b])
        fail(cycle, $sformatf("%s with bank %0d open", name, b));
      need(cycle, t_pre[b], t.t_rp, $sformatf("tRP bank %0d before %s", b, name));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Row channel
  // --------------------------------------------------------------------------
  function automatic void row_command(longint cycle, logic [2:0] cmd, int b, int row);
    timing_t t = current();
    if (log_enable)
      command_log.push_back('{cycle: cycle, kind: {1'b0, cmd}, bank: b, row: row, col: 0});
    if (self_refresh && cmd != ROW_SRX)
      fail(cycle, $sformatf("row command %0d in self-refresh", cmd));
    case (cmd)
      ROW_ACT: begin
        common_checks(cycle, "ACT");
        if (open_bank[b])
          fail(cycle, $sformatf("ACT to open bank %0d", b));
        need(cycle, t_pre[b], t.t_rp, $sformatf("tRP bank %0d", b));
        need(cycle, t_act[b], t.t_rc, $sformatf("tRC bank %0d", b));
        need(cycle, t_act_any, t.t_rrd, "tRRD");
        if (act_history.size() >= 4)
          need(cycle, act_history[act_history.size() - 4], t.t_faw, "tFAW");
        act_history.push_back(cycle);
        if (act_history.size() > 8)
          void'(act_history.pop_front());
        open_bank[b] = 1;
        open_row[b]  = row;
        t_act[b]     = cycle;
        t_act_any    = cycle;
        read_mask[b] = '0;
        count_act++;
      end
      ROW_PRE: begin
        common_checks(cycle, "PRE");
        if (open_bank[b]) begin
          close_checks(cycle, b, "PRE");
          t_pre[b] = cycle;
        end
        open_bank[b] = 0;
        read_mask[b] = '0;
        count_pre++;
      end
      ROW_PREA: begin
        common_checks(cycle, "PREA");
        for (int i = 0; i < NBANK; i++) begin
          if (open_bank[i]) begin
            close_checks(cycle, i, "PREA");
            t_pre[i] = cycle;
          end
          open_bank[i] = 0;
          read_mask[i] = '0;
        end
        count_pre++;
      end
      ROW_REF: begin
        if (trace)
          $display("DRAM cycle %0d: REF %0d", cycle, refresh_count + 1);
        common_checks(cycle, "REF");
        all_closed(cycle, "REF");
        t_ref = cycle;
        refresh_count++;
        count_ref++;
      end
      ROW_SRE: begin
        common_checks(cycle, "SRE");
        all_closed(cycle, "SRE");
        self_refresh = 1;
        count_sre++;
      end
      ROW_SRX: begin
        if (!self_refresh)
          fail(cycle, "SRX outside self-refresh");
        self_refresh  = 0;
        t_srx         = cycle;
        refresh_base  = cycle;
        refresh_count = 0;
      end
      default: fail(cycle, $sformatf("unknown row command %0d", cmd));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Column channel; returns the unit for a read
  // --------------------------------------------------------------------------
  function automatic logic [UNIT_BITS-1:0] column_command(longint cycle, logic cmd, int b, int col);
    timing_t t = current();
    int      index;
    logic [UNIT_BITS-1:0] value;
    value = '0;
    common_checks(cycle, cmd == COL_RD ? "RD" : "WR");
    if (self_refresh)
      fail(cycle, "column command in self-refresh");
    if (!open_bank[b])
      fail(cycle, $sformatf("%s to closed bank %0d", cmd == COL_RD ? "RD" : "WR", b));
    if (col < 0 || col >= 16)
      fail(cycle, $sformatf("unit %0d outside its row", col));
    need(cycle, t_act[b], t.t_rcd, $sformatf("tRCD bank %0d", b));
    need(cycle, t_col_any, t.t_ccd, "tCCD");
    index = unit_index(b, open_row[b], col);
    if (log_enable)
      command_log.push_back('{cycle: cycle, kind: cmd == COL_RD ? LOG_RD : LOG_WR, bank: b,
                              row: open_row[b], col: col});
    if (cmd == COL_RD) begin
      need(cycle, t_wr_any, t.t_wl + 2 + t.t_wtr, "tWTR");
      t_rd[b]  = cycle;
      t_rd_any = cycle;
      read_mask[b][col] = 1'b1;
      count_rd++;
      if (units.exists(index))
        value = units[index];
      else if (untrusted_reads) begin
        // Contents not yet covered by INIT read as random bits
        for (int i = 0; i < UNIT_BITS / 32; i++)
          value[32*i +: 32] = $urandom();
        units[index] = value;
      end else
        fail(cycle, $sformatf("RD of unit %h, never written since initialisation", index));
      last_read[index] = value;
    end else begin
      need(cycle, t_rd_any, t.t_rtw, "tRTW");
      t_wr[b]  = cycle;
      t_wr_any = cycle;
      count_wr++;
    end
    t_col_any     = cycle;
    t_last_column = cycle;
    return value;
  endfunction

  // Write data arrives tWL later; the read mask decides whether it is a write-back
  function automatic void write_data(longint cycle, int b, int row, int col,
                                     logic [UNIT_BITS-1:0] value, bit was_read);
    int index = unit_index(b, row, col);
    if (!was_read) begin
      if (value != '0)
        fail(cycle, $sformatf("WR of unit %h without its read in the same activation", index));
      else if (!init_allowed)
        fail(cycle, $sformatf("write of unit %h with no read and no INIT in progress", index));
    end
    units[index] = value;
    write_events.push_back({was_read, index[21:0]});
    if (was_read && last_read.exists(index))
      write_reads.push_back(last_read[index]);
    else
      write_reads.push_back('0);
  endfunction

  function automatic bit take_read_mark(int b, int col);
    bit marked = read_mask[b][col];
    read_mask[b][col] = 1'b0;
    return marked;
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle refresh interval check
  // --------------------------------------------------------------------------
  function automatic void tick(longint cycle);
    timing_t t = current();
    longint  due;
    if (!running || self_refresh)
      return;
    due = (cycle - refresh_base) / longint'(t.t_refi);
    if (due - refresh_count > 9 && !refresh_late_reported) begin
      refresh_late_reported = 1;
      fail(cycle, $sformatf("refresh postponed beyond 8 intervals (%0d due, %0d done; %0d RD and %0d WR so far, last column command in cycle %0d)",
                            due, refresh_count, count_rd, count_wr, t_last_column));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Backdoor for the testbench
  // --------------------------------------------------------------------------
  function automatic logic [UNIT_BITS-1:0] peek(int index);
    if (units.exists(index))
      return units[index];
    return 'x;
  endfunction

  function automatic bit present(int index);
    return units.exists(index);
  endfunction

  function automatic void flip(int index, int bit_index);
    logic [UNIT_BITS-1:0] value;
    logic [UNIT_BITS-1:0] mask;
    if (units.exists(index)) begin
      mask  = '0;
      mask[bit_index] = 1'b1;
      value = units[index];
      units[index] = value ^ mask;
    end
  endfunction

endmodule

