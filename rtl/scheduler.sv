// ============================================================================
// scheduler.sv : DRAM command pick, timers and sequencing
// ============================================================================
module scheduler
  import dcc_pkg::*;
#(
  parameter  int DEPTH  = 4,
  localparam int SLOT_W = $clog2(DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      flush,

  input  timing_t                   timing_a,
  input  timing_t                   timing_b,
  input  logic                      control_valid,
  input  logic                      control_rate,
  input  logic                      control_enable,
  input  logic                      init_valid,
  input  logic [ROW_W-1:0]          init_first,
  input  logic [ROW_W-1:0]          init_last,
  output logic                      cfg_ack,
  output logic                      dfi_ready,
  output logic                      sched_idle,
  output logic                      inflight_idle,

  output logic [NBANK-1:0]          bank_open,
  output logic [NBANK*ROW_W-1:0]    open_row,
  input  logic [NBANK-1:0]          col_valid,
  input  logic [NBANK*SLOT_W-1:0]   col_slot,
  input  logic [NBANK*MSHR_W-1:0]   col_entry,
  input  logic [NBANK*COL_W-1:0]    col_col,
  input  logic [NBANK-1:0]          col_rmw,
  input  logic [NBANK*NBANK-1:0]    col_older,
  input  logic [NBANK-1:0]          row_valid,
  input  logic [NBANK*ROW_W-1:0]    row_addr,
  input  logic [NBANK*NBANK-1:0]    row_older,
  input  logic                      q_empty,
  output logic                      pop_valid,
  output logic [BANK_W-1:0]         pop_bank,
  output logic [SLOT_W-1:0]         pop_slot,

  output logic                      rd_issued_valid,
  output logic [MSHR_W-1:0]         rd_issued_entry,
  output logic                      wb_issued_valid,
  output logic [MSHR_W-1:0]         wb_issued_entry,
  input  logic                      read_done_valid,

  output logic                      burst_push,
  output burst_t                    burst,
  input  logic                      dp_burst_ok,
  input  logic                      wb_ready_valid,
  input  wb_ready_t                 wb_ready,
  output logic                      wb_send_valid,
  output logic [WB_W-1:0]           wb_send_idx,
  output logic                      wb_send_init,
  input  logic                      rsp_slot_free_valid,
  input  logic [RSLOT_W-1:0]        rsp_slot_free,
  input  logic                      vcredit_return,
  input  logic                      vs_alloc_req,
  output logic                      vs_alloc_gnt,
  output logic [RSLOT_W-1:0]        vs_alloc_slot,
  output logic                      rslot_pop,
  input  rslot_ret_t                rslot_data,
  input  logic                      rslot_empty,
  output logic                      rslot_ret_valid,
  output rslot_ret_t                rslot_ret_data,

  output logic                      clk_sel_b,
  input  logic                      leg_a_on,
  input  logic                      leg_b_on,

  output logic                      dfi_row_valid,
  output logic [2:0]                dfi_row_cmd,
  output logic [BANK_W-1:0]         dfi_row_bank,
  output logic [ROW_W-1:0]          dfi_row_addr,
  output logic                      dfi_col_valid,
  output logic                      dfi_col_cmd,
  output logic [BANK_W-1:0]         dfi_col_bank,
  output logic [COL_W-1:0]          dfi_col_addr,
  output logic                      dfi_rddata_en,
  output logic                      dfi_init_start,
  output logic [1:0]                dfi_frequency,
  input  logic                      dfi_init_complete
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Timers hold the cycles still to wait, so a command may go when its
  // timer reads zero. A constraint of len cycles loads len - 1 unless the
  // timer already waits longer.
  function automatic logic [11:0] wait_after(input logic [11:0] current, input logic [11:0] len);
    if (len > current) begin
      return len - 12'd1;
    end else if (current != 12'd0) begin
      return current - 12'd1;
    end
    return 12'd0;
  endfunction

  function automatic logic [11:0] count_down(input logic [11:0] current);
    return (current != 12'd0) ? current - 12'd1 : 12'd0;
  endfunction

  function automatic logic [BANK_W-1:0] encode16(input logic [NBANK-1:0] onehot);
    logic [BANK_W-1:0] index;
    index = '0;
    for (int i = 0; i < NBANK; i++) begin
      if (onehot[i]) begin
        index = index | BANK_W'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Active timing set
  // --------------------------------------------------------------------------
  logic       cur_rate;
  timing_t    tim;
  logic [11:0] len_rcd;
  logic [11:0] len_rp;
  logic [11:0] len_ras;
  logic [11:0] len_rc;
  logic [11:0] len_rrd;
  logic [11:0] len_faw;
  logic [11:0] len_ccd;
  logic [11:0] len_rtp;
  logic [11:0] len_rtw;
  logic [11:0] len_wr_pre;
  logic [11:0] len_wr_rd;
  logic [11:0] len_rfc;
  logic [11:0] len_xs;
  logic [7:0]  send_delay;

  assign tim        = cur_rate ? timing_b : timing_a;
  assign len_rcd    = 12'(tim.t_rcd);
  assign len_rp     = 12'(tim.t_rp);
  assign len_ras    = 12'(tim.t_ras);
  assign len_rc     = 12'(tim.t_rc);
  assign len_rrd    = 12'(tim.t_rrd);
  assign len_faw    = 12'(tim.t_faw);
  assign len_ccd    = 12'(tim.t_ccd);
  assign len_rtp    = 12'(tim.t_rtp);
  assign len_rtw    = 12'(tim.t_rtw);
  assign len_wr_pre = 12'(tim.t_wl) + 12'd2 + 12'(tim.t_wr);
  assign len_wr_rd  = 12'(tim.t_wl) + 12'd2 + 12'(tim.t_wtr);
  assign len_rfc    = tim.t_rfc;
  assign len_xs     = tim.t_xs;

  // The send pulse leads write beat 0 by one cycle and comes two cycles after
  // the decision at the earliest. The timing registers never hold a tWL
  // below 2.
  assign send_delay = tim.t_wl - 8'd2;

  // --------------------------------------------------------------------------
  // Port registers and synchronisers
  // --------------------------------------------------------------------------
  logic       init_complete;
  logic [1:0] leg_on;

  always_ff @(posedge clk) begin
    init_complete <= dfi_init_complete;
  end

  // The clock mux reports its legs already synchronized to ctl_clk.
  logic       mux_settled;

  assign leg_on      = {leg_b_on, leg_a_on};
  assign mux_settled = clk_sel_b ? (leg_on == 2'b10) : (leg_on == 2'b01);

  // --------------------------------------------------------------------------
  // Decisions of this cycle
  // --------------------------------------------------------------------------
  logic              row_go;
  logic [2:0]        row_cmd;
  logic [BANK_W-1:0] row_bank;
  logic [ROW_W-1:0]  row_row;
  logic              rd_go;
  logic              wb_go;
  logic              init_wr_go;
  logic              wr_go;
  logic [BANK_W-1:0] col_bank;
  logic [COL_W-1:0]  col_addr;
  logic              act_go;
  logic              pre_go;
  logic              prea_go;
  logic              ref_go;
  logic              sre_go;
  logic              srx_go;

  assign wr_go  = wb_go || init_wr_go;
  assign act_go = row_go && (row_cmd == ROW_ACT);
  assign pre_go = row_go && (row_cmd == ROW_PRE);

  // --------------------------------------------------------------------------
  // Bank state and timers
  // --------------------------------------------------------------------------
  logic [NBANK-1:0] act_ok;
  logic [NBANK-1:0] pre_ok;
  logic [NBANK-1:0] rcd_ok;
  logic [NBANK-1:0] write_pending;
  logic [NBANK-1:0] row_recent;

  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    logic        act_here;
    logic        pre_here;
    logic        rd_here;
    logic        wr_here;
    logic [7:0]  act_wait;
    logic [9:0]  pre_wait;
    logic [7:0]  rcd_wait;
    logic        busy;
    logic        gclk;

    assign act_here = act_go && (row_bank == b);
    assign pre_here = (pre_go && (row_bank == b)) || prea_go;
    assign rd_here  = rd_go && (col_bank == b);
    assign wr_here  = wr_go && (col_bank == b);
    assign busy     = rst || act_here || pre_here || rd_here || wr_here
                    || (act_wait != 8'd0) || (pre_wait != 10'd0) || (rcd_wait != 8'd0);

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (busy),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        act_wait <= '0;
        pre_wait <= '0;
        rcd_wait <= '0;
      end else begin
        if (act_here) begin
          act_wait <= 8'(wait_after(12'd0, len_rc));
        end else if (pre_here) begin
          act_wait <= 8'(wait_after(12'(act_wait), len_rp));
        end else begin
          act_wait <= 8'(count_down(12'(act_wait)));
        end

        if (act_here) begin
          pre_wait <= 10'(wait_after(12'd0, len_ras));
        end else if (rd_here) begin
          pre_wait <= 10'(wait_after(12'(pre_wait), len_rtp));
        end else if (wr_here) begin
          pre_wait <= 10'(wait_after(12'(pre_wait), len_wr_pre));
        end else begin
          pre_wait <= 10'(count_down(12'(pre_wait)));
        end

        if (act_here) begin
          rcd_wait <= 8'(wait_after(12'd0, len_rcd));
        end else begin
          rcd_wait <= 8'(count_down(12'(rcd_wait)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (act_here) begin
        open_row[b*ROW_W +: ROW_W] <= row_row;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_open[b]  <= 1'b0;
        row_recent[b] <= 1'b0;
      end else begin
        if (act_here) begin
          bank_open[b] <= 1'b1;
        end else if (pre_here) begin
          bank_open[b] <= 1'b0;
        end
        row_recent[b] <= row_go && (row_bank == b);
      end
    end

    assign act_ok[b] = act_wait == 8'd0;
    assign pre_ok[b] = pre_wait == 10'd0;
    assign rcd_ok[b] = rcd_wait == 8'd0;
  end

  // --------------------------------------------------------------------------
  // Channel timers
  // --------------------------------------------------------------------------
  logic [7:0]  rrd_wait;
  logic [7:0]  faw_wait [4];
  logic [1:0]  faw_ptr;
  logic [7:0]  ccd_wait;
  logic [9:0]  rd_wait;
  logic [7:0]  wr_wait;
  logic [11:0] all_wait;
  logic        col_recent;
  logic        rrd_ok;
  logic        faw_ok;
  logic        ccd_ok;
  logic        rd_ok;
  logic        wr_ok;
  logic        all_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      rrd_wait   <= '0;
      ccd_wait   <= '0;
      rd_wait    <= '0;
      wr_wait    <= '0;
      all_wait   <= '0;
      faw_ptr    <= '0;
      col_recent <= 1'b0;
    end else begin
      rrd_wait <= act_go ? 8'(wait_after(12'd0, len_rrd)) : 8'(count_down(12'(rrd_wait)));
      ccd_wait <= (rd_go || wr_go) ? 8'(wait_after(12'd0, len_ccd)) : 8'(count_down(12'(ccd_wait)));
      rd_wait  <= wr_go ? 10'(wait_after(12'd0, len_wr_rd)) : 10'(count_down(12'(rd_wait)));
      wr_wait  <= rd_go ? 8'(wait_after(12'd0, len_rtw)) : 8'(count_down(12'(wr_wait)));
      if (ref_go) begin
        all_wait <= wait_after(12'd0, len_rfc);
      end else if (srx_go) begin
        all_wait <= wait_after(12'd0, len_xs);
      end else begin
        all_wait <= count_down(all_wait);
      end
      if (act_go) begin
        faw_ptr <= faw_ptr + 2'd1;
      end
      col_recent <= rd_go || wr_go;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_faw
    always_ff @(posedge clk) begin
      if (rst) begin
        faw_wait[k] <= '0;
      end else if (act_go && (faw_ptr == k)) begin
        faw_wait[k] <= 8'(wait_after(12'd0, len_faw));
      end else begin
        faw_wait[k] <= 8'(count_down(12'(faw_wait[k])));
      end
    end
  end

  assign rrd_ok = rrd_wait == 8'd0;
  assign faw_ok = faw_wait[faw_ptr] == 8'd0;
  // Candidates are registered a cycle ahead, so those seen right after a
  // column command still hold the popped entry. No column command is
  // decided in that cycle, which also keeps two-beat bursts apart.
  assign ccd_ok = (ccd_wait == 8'd0) && !col_recent;
  assign rd_ok  = rd_wait == 10'd0;
  assign wr_ok  = wr_wait == 8'd0;
  assign all_ok = all_wait == 12'd0;

  // --------------------------------------------------------------------------
  // Write-back entries
  // --------------------------------------------------------------------------
  localparam logic [1:0] WB_FREE     = 2'd0;
  localparam logic [1:0] WB_RESERVED = 2'd1;
  localparam logic [1:0] WB_READY    = 2'd2;
  localparam logic [1:0] WB_SENDING  = 2'd3;

  logic [1:0]        wb_state  [WB_N];
  logic [BANK_W-1:0] wb_bank   [WB_N];
  logic [COL_W-1:0]  wb_col    [WB_N];
  logic [MSHR_W-1:0] wb_entry  [WB_N];
  logic              wb_init   [WB_N];
  logic [7:0]        wb_count  [WB_N];
  logic [WB_N-1:0]   wb_free;
  logic [WB_N-1:0]   wb_due;
  logic              wb_avail;
  logic [WB_W-1:0]   wb_first;
  logic [WB_W-1:0]   wb_due_idx;
  logic              wb_none;

  logic [WB_W-1:0]   ready_fifo [WB_N];
  logic [WB_W:0]     ready_rd;
  logic [WB_W:0]     ready_wr;
  logic              ready_any;
  logic [WB_W-1:0]   ready_head;
  logic              reserve_any;

  always_comb begin
    wb_first   = '0;
    wb_due_idx = '0;
    for (int k = WB_N - 1; k >= 0; k--) begin
      if (wb_free[k]) begin
        wb_first = WB_W'(k);
      end
      if (wb_due[k]) begin
        wb_due_idx = WB_W'(k);
      end
    end
  end

  assign wb_avail   = |wb_free;
  assign reserve_any = rd_go && col_rmw[pop_bank];
  assign wb_none    = &wb_free;
  assign ready_any  = ready_rd != ready_wr;
  assign ready_head = ready_fifo[ready_rd[WB_W-1:0]];

  for (genvar k = 0; k < WB_N; k++) begin : g_wb
    logic reserve;
    logic fill_in;
    logic start;
    logic start_init;

    assign reserve    = reserve_any && (wb_first == k);
    assign fill_in    = wb_ready_valid && (wb_ready.wb_idx == k);
    assign start      = wb_go && (ready_head == k);
    assign start_init = init_wr_go && (wb_first == k);

    assign wb_free[k] = wb_state[k] == WB_FREE;
    assign wb_due[k]  = (wb_state[k] == WB_SENDING) && (wb_count[k] == 8'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        wb_state[k] <= WB_FREE;
      end else if (reserve) begin
        wb_state[k] <= WB_RESERVED;
      end else if (fill_in) begin
        wb_state[k] <= WB_READY;
      end else if (start || start_init) begin
        wb_state[k] <= WB_SENDING;
      end else if (wb_due[k]) begin
        wb_state[k] <= WB_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (reserve) begin
        wb_bank[k] <= pop_bank;
        wb_init[k] <= 1'b0;
      end else if (fill_in) begin
        wb_bank[k]  <= wb_ready.bank;
        wb_col[k]   <= wb_ready.col;
        wb_entry[k] <= wb_ready.entry;
      end else if (start_init) begin
        wb_init[k]  <= 1'b1;
      end
      if (start || start_init) begin
        wb_count[k] <= send_delay;
      end else if (wb_count[k] != 8'd0) begin
        wb_count[k] <= wb_count[k] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_rd <= '0;
      ready_wr <= '0;
    end else begin
      if (wb_ready_valid) begin
        ready_wr <= ready_wr + 1'b1;
      end
      if (wb_go) begin
        ready_rd <= ready_rd + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_ready_valid) begin
      ready_fifo[ready_wr[WB_W-1:0]] <= wb_ready.wb_idx;
    end
  end

  always_comb begin
    write_pending = '0;
    for (int k = 0; k < WB_N; k++) begin
      if ((wb_state[k] == WB_RESERVED) || (wb_state[k] == WB_READY)) begin
        write_pending[wb_bank[k]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response slots, victim credits, reads in flight
  // --------------------------------------------------------------------------
  logic [RSLOT_N-1:0] slot_free;
  logic [RSLOT_N-1:0] slot_back;
  logic [RSLOT_N-1:0] slot_taken;
  logic [RSLOT_N-1:0] slot_rest;
  logic [RSLOT_W-1:0] slot_next;
  logic               slot_avail;
  logic               slot_take;
  logic               ret_valid;
  rslot_ret_t         ret;
  logic [6:0]         vcredit;
  logic [4:0]         inflight;
  logic               vcredit_ok;
  logic               inflight_ok;

  // Headers dropped by a NoC reset never return their slots, so the pool is
  // made whole in the first cycle after the flush, when nothing is in flight
  // and the return FIFO has been cleared. No slot is taken in that cycle.
  logic               flush_q;
  logic               rebuild;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  assign rebuild = flush_q && !flush;

  assign rslot_pop    = !rslot_empty;
  assign vs_alloc_gnt = vs_alloc_req && slot_avail && !rebuild;
  assign vs_alloc_slot = slot_next;
  assign slot_take    = rd_go || vs_alloc_gnt;

  // Both possible next slots are found from registers and returns, so the
  // pick of this cycle only selects between them.
  always_comb begin
    slot_back  = slot_free;
    slot_taken = '0;
    if (ret_valid) begin
      slot_back[ret.rslot] = 1'b1;
    end
    if (rsp_slot_free_valid) begin
      slot_back[rsp_slot_free] = 1'b1;
    end
    slot_taken[slot_next] = 1'b1;
  end

  assign slot_rest = slot_back & ~slot_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free  <= '1;
      slot_next  <= '0;
      slot_avail <= 1'b1;
      ret_valid  <= 1'b0;
      ret        <= '0;
    end else begin
      if (rebuild) begin
        slot_free  <= '1;
        slot_next  <= '0;
        slot_avail <= 1'b1;
      end else if (slot_take) begin
        slot_free  <= slot_rest;
        slot_next  <= lowest_set(slot_rest);
        slot_avail <= |slot_rest;
      end else begin
        slot_free  <= slot_back;
        slot_next  <= lowest_set(slot_back);
        slot_avail <= |slot_back;
      end
      ret_valid  <= rslot_pop;
      if (rslot_pop) begin
        ret <= rslot_data;
      end
    end
  end

  assign rslot_ret_valid = ret_valid;
  assign rslot_ret_data  = ret;

  always_ff @(posedge clk) begin
    if (rst) begin
      vcredit  <= 7'(VSLOT_N);
      inflight <= '0;
    end else begin
      vcredit  <= vcredit
                + 7'(ret_valid && ret.victim)
                + 7'(vcredit_return)
                - 7'(reserve_any);
      inflight <= inflight
                + 5'(rd_go)
                - 5'(read_done_valid)
                - 5'(wb_ready_valid);
    end
  end

  assign vcredit_ok  = vcredit != 7'd0;
  assign inflight_ok = inflight != 5'(RD_INFLIGHT_MAX);

  // --------------------------------------------------------------------------
  // Controller state
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ST_OFF,
    ST_RUN,
    ST_CLOSE,
    ST_SELF,
    ST_START,
    ST_PHY_ACK,
    ST_MUX,
    ST_MUX_WAIT,
    ST_PHY_DONE,
    ST_EXIT
  } state_t;

  state_t      state;
  logic        switching;
  logic        target_rate;
  logic [15:0] refi_wait;
  logic [3:0]  ref_owed;
  logic        ref_pending;
  logic        run;
  logic        cfg_take;
  logic [NBANK-1:0] closed;

  assign run         = state == ST_RUN;
  assign ref_pending = ref_owed != 4'd0;
  assign cfg_take    = !cfg_ack && (control_valid || init_valid);
  assign closed      = ~bank_open;

  // --------------------------------------------------------------------------
  // INIT sequencer
  // --------------------------------------------------------------------------
  // INIT walks the sequence {row, bank} from {first, 0} to {last, 15} with
  // three positions: the next bank to open, the bank being written and the
  // next bank to close. At most two banks are open, so the next bank is
  // activated while the current one takes its 16 writes. The extra top bit
  // keeps the end test exact when the last row is the top row.
  localparam int SEQ_W = ROW_W + BANK_W;

  logic             init_active;
  logic [SEQ_W:0]   init_open_seq;
  logic [SEQ_W:0]   init_write_seq;
  logic [SEQ_W:0]   init_close_seq;
  logic [SEQ_W:0]   init_end_seq;
  logic [COL_W-1:0] init_col;
  logic             init_open_left;
  logic             init_open_room;
  logic             init_stray;
  logic             init_write_ready;
  logic             init_close_ready;
  logic             init_act_go;
  logic             init_pre_go;
  logic             init_start;
  logic             init_finish;
  logic [BANK_W-1:0] init_open_bank;
  logic [BANK_W-1:0] init_write_bank;
  logic [BANK_W-1:0] init_close_bank;

  assign init_end_seq     = {1'b0, init_last, 4'(NBANK - 1)};
  assign init_open_bank   = init_open_seq[BANK_W-1:0];
  assign init_write_bank  = init_write_seq[BANK_W-1:0];
  assign init_close_bank  = init_close_seq[BANK_W-1:0];
  assign init_open_left   = init_open_seq <= init_end_seq;
  assign init_open_room   = (init_open_seq - init_close_seq) < (SEQ_W + 1)'(2);
  assign init_write_ready = init_write_seq != init_open_seq;
  assign init_close_ready = init_close_seq != init_write_seq;

  // Rows left open by earlier traffic are closed with one PREA before INIT
  // opens its first bank. INIT owns no bank while its open and close
  // positions are equal, and nothing else opens a bank while it runs.
  assign init_stray = init_active && (init_open_seq == init_close_seq) && (|bank_open);

  assign init_start  = run && init_valid && !cfg_ack && !init_active && (init_first <= init_last);
  assign init_finish = init_pre_go && (init_close_seq == init_end_seq);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
    end else if (init_start) begin
      init_active <= 1'b1;
    end else if (init_finish) begin
      init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_open_seq  <= {1'b0, init_first, 4'd0};
      init_write_seq <= {1'b0, init_first, 4'd0};
      init_close_seq <= {1'b0, init_first, 4'd0};
      init_col       <= '0;
    end else begin
      if (init_act_go) begin
        init_open_seq <= init_open_seq + 1'b1;
      end
      if (init_wr_go) begin
        init_col <= init_col + 1'b1;
        if (&init_col) begin
          init_write_seq <= init_write_seq + 1'b1;
        end
      end
      if (init_pre_go) begin
        init_close_seq <= init_close_seq + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Refresh interval
  // --------------------------------------------------------------------------
  // The interval used is at least tRFC + 2 + W / 8, where W bounds the wait
  // of a due REF in series: 32 INIT writes at the column spacing, tRCD,
  // tRAS, tRC, tRP, tRTP, tRL, tRTW, tWL + 2 + tWR and 16 pipeline cycles.
  // A backlog then drains, and no REF is postponed by 8 intervals. Both
  // registers follow a CONFIG two cycles late.
  logic [7:0]  col_spacing;
  logic [13:0] ref_wait_bound;
  logic [15:0] refi_floor;
  logic [15:0] refi_use;
  logic        refi_due;

  assign col_spacing    = (tim.t_ccd > 8'd2) ? tim.t_ccd : 8'd2;
  assign ref_wait_bound = {1'b0, col_spacing, 5'd0}
                        + 14'(tim.t_rcd) + 14'(tim.t_ras) + 14'(tim.t_rc) + 14'(tim.t_rp)
                        + 14'(tim.t_rtp) + 14'(tim.t_rl) + 14'(tim.t_rtw)
                        + 14'(tim.t_wl) + 14'(tim.t_wr) + 14'd18;

  always_ff @(posedge clk) begin
    refi_floor <= 16'(tim.t_rfc) + 16'd2 + 16'(ref_wait_bound[13:3]);
    refi_use   <= (tim.t_refi > refi_floor) ? tim.t_refi : refi_floor;
  end

  assign refi_due = refi_wait == 16'd0;

  // While a refresh is owed, no ACT or RD is issued, so the write-backs in
  // flight drain and PREA and REF can follow.
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      refi_wait <= refi_use;
      ref_owed  <= '0;
    end else begin
      if (refi_due) begin
        refi_wait <= refi_use - 16'd1;
      end else begin
        refi_wait <= refi_wait - 16'd1;
      end

      if (refi_due && !ref_go && (ref_owed != 4'hf)) begin
        ref_owed <= ref_owed + 4'd1;
      end else if (ref_go && !refi_due) begin
        ref_owed <= ref_owed - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row channel
  // --------------------------------------------------------------------------
  // Refresh, close and self-refresh commands come first, then INIT, then
  // the oldest eligible bank. REF and PREA wait for every write-back. A
  // pending refresh stops INIT from opening banks, and REF goes once INIT
  // has closed the ones it opened.
  logic             all_pre_ok;
  logic             all_act_ok;
  logic             all_closed;
  logic             no_write_pending;
  logic             service_prea;
  logic             service_ref;
  logic [NBANK-1:0] row_elig;
  logic [NBANK-1:0] row_grant;
  logic             pick_row;
  logic [BANK_W-1:0] row_pick_bank;

  assign all_pre_ok       = &(pre_ok | closed);
  assign all_act_ok       = &act_ok;
  assign all_closed       = &closed;
  assign no_write_pending = !(|write_pending);

  assign service_prea = all_ok && no_write_pending && all_pre_ok && !all_closed
                     && ((run && ref_pending && !init_active) || (run && init_stray)
                         || (state == ST_CLOSE));
  assign service_ref  = run && ref_pending && all_ok && no_write_pending
                     && all_closed && all_act_ok;
  assign sre_go       = (state == ST_SELF) && all_ok && all_closed && all_act_ok;
  assign srx_go       = state == ST_EXIT;
  assign prea_go      = service_prea;
  assign ref_go       = service_ref;

  assign init_pre_go = run && init_active && init_close_ready && !service_ref && all_ok
                    && pre_ok[init_close_bank];
  assign init_act_go = run && init_active && init_open_left && init_open_room && !init_pre_go
                    && !init_stray && !ref_pending && all_ok && closed[init_open_bank]
                    && act_ok[init_open_bank] && rrd_ok && faw_ok;

  // A bank that took a row command in the last cycle is skipped, because its
  // candidate was formed before that command.
  for (genvar b = 0; b < NBANK; b++) begin : g_row_elig
    assign row_elig[b] = row_valid[b] && !row_recent[b] && !write_pending[b]
                      && (bank_open[b] ? pre_ok[b] : (act_ok[b] && rrd_ok && faw_ok && !ref_pending));
    assign row_grant[b] = row_elig[b] && (&(~row_elig | row_older[b*NBANK +: NBANK]));
  end

  assign row_pick_bank = encode16(row_grant);
  assign pick_row      = run && !init_active && all_ok && (|row_grant);

  always_comb begin
    row_go   = 1'b1;
    row_cmd  = ROW_PRE;
    row_bank = row_pick_bank;
    row_row  = row_addr[row_pick_bank*ROW_W +: ROW_W];
    if (service_prea) begin
      row_cmd = ROW_PREA;
    end else if (service_ref) begin
      row_cmd = ROW_REF;
    end else if (sre_go) begin
      row_cmd = ROW_SRE;
    end else if (srx_go) begin
      row_cmd = ROW_SRX;
    end else if (init_pre_go) begin
      row_cmd  = ROW_PRE;
      row_bank = init_close_bank;
    end else if (init_act_go) begin
      row_cmd  = ROW_ACT;
      row_bank = init_open_bank;
      row_row  = init_open_seq[SEQ_W-1:BANK_W];
    end else if (pick_row) begin
      row_cmd = bank_open[row_pick_bank] ? ROW_PRE : ROW_ACT;
    end else begin
      row_go = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Column channel
  // --------------------------------------------------------------------------
  // Write-backs go first, then INIT writes, then the oldest row hit whose
  // bank timers and resources allow it.
  logic [NBANK-1:0]  col_elig;
  logic [NBANK-1:0]  col_grant;
  logic              rmw_ok;
  logic              rd_allowed;
  logic [BANK_W-1:0] col_pick_bank;
  logic              wb_bank_ok;

  assign rmw_ok     = wb_avail && vcredit_ok;
  assign wb_bank_ok = rcd_ok[wb_bank[ready_head]];

  assign wb_go      = run && ready_any && all_ok && ccd_ok && wr_ok && wb_bank_ok;
  assign init_wr_go = run && init_active && init_write_ready && !wb_go && all_ok && ccd_ok && wr_ok
                   && rcd_ok[init_write_bank] && wb_avail;

  for (genvar b = 0; b < NBANK; b++) begin : g_col_elig
    assign col_elig[b]  = col_valid[b] && bank_open[b] && rcd_ok[b] && (!col_rmw[b] || rmw_ok);
    assign col_grant[b] = col_elig[b] && (&(~col_elig | col_older[b*NBANK +: NBANK]));
  end

  // A ready write-back holds every RD back while tRTW still runs, because
  // each RD would restart that wait.
  assign col_pick_bank = encode16(col_grant);
  assign rd_allowed    = run && !init_active && !flush && !flush_q && !ref_pending && all_ok
                      && ccd_ok && rd_ok && !ready_any && slot_avail && !vs_alloc_req
                      && dp_burst_ok && inflight_ok;
  assign rd_go         = rd_allowed && (|col_grant);

  assign pop_valid = rd_go;
  assign pop_bank  = col_pick_bank;
  assign pop_slot  = col_slot[col_pick_bank*SLOT_W +: SLOT_W];

  always_comb begin
    if (wb_go) begin
      col_bank = wb_bank[ready_head];
      col_addr = wb_col[ready_head];
    end else if (init_wr_go) begin
      col_bank = init_write_bank;
      col_addr = init_col;
    end else begin
      col_bank = col_pick_bank;
      col_addr = col_col[col_pick_bank*COL_W +: COL_W];
    end
  end

  // --------------------------------------------------------------------------
  // Command and issue registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_row_valid   <= 1'b0;
      dfi_row_cmd     <= '0;
      dfi_row_bank    <= '0;
      dfi_row_addr    <= '0;
      dfi_col_valid   <= 1'b0;
      dfi_col_cmd     <= COL_RD;
      dfi_col_bank    <= '0;
      dfi_col_addr    <= '0;
      burst_push      <= 1'b0;
      burst           <= '0;
      rd_issued_valid <= 1'b0;
      rd_issued_entry <= '0;
      wb_issued_valid <= 1'b0;
      wb_issued_entry <= '0;
      wb_send_valid   <= 1'b0;
      wb_send_idx     <= '0;
      wb_send_init    <= 1'b0;
    end else begin
      dfi_row_valid <= row_go;
      if (row_go) begin
        dfi_row_cmd  <= row_cmd;
        dfi_row_bank <= row_bank;
        dfi_row_addr <= row_row;
      end
      dfi_col_valid <= rd_go || wr_go;
      if (rd_go || wr_go) begin
        dfi_col_cmd  <= wr_go ? COL_WR : COL_RD;
        dfi_col_bank <= col_bank;
        dfi_col_addr <= col_addr;
      end
      burst_push      <= rd_go;
      rd_issued_valid <= rd_go;
      wb_issued_valid <= wb_go;
      wb_send_valid   <= |wb_due;
      if (rd_go) begin
        rd_issued_entry <= col_entry[col_pick_bank*MSHR_W +: MSHR_W];
        burst.entry     <= col_entry[col_pick_bank*MSHR_W +: MSHR_W];
        burst.rsp_slot  <= slot_next;
        burst.wb_idx    <= wb_first;
      burst.rmw       <= col_rmw[col_pick_bank];
      end
      if (wb_go) begin
        wb_issued_entry <= wb_entry[ready_head];
      end
      if (|wb_due) begin
        wb_send_idx  <= wb_due_idx;
        wb_send_init <= wb_init[wb_due_idx];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data enable
  // --------------------------------------------------------------------------
  // Each RD queues the cycle in which its first enable must be set up. Bursts
  // leave in issue order, so only the oldest due cycle is compared.
  logic [7:0] now;
  logic [7:0] due_fifo [RD_INFLIGHT_MAX];
  logic [4:0] due_rd;
  logic [4:0] due_wr;
  logic       due_hit;
  logic       due_hit_last;

  assign due_hit = (due_rd != due_wr) && (due_fifo[due_rd[3:0]] == now);

  always_ff @(posedge clk) begin
    if (rst) begin
      now           <= '0;
      due_rd        <= '0;
      due_wr        <= '0;
      due_hit_last  <= 1'b0;
      dfi_rddata_en <= 1'b0;
    end else begin
      now <= now + 8'd1;
      if (rd_go) begin
        due_wr <= due_wr + 5'd1;
      end
      if (due_hit) begin
        due_rd <= due_rd + 5'd1;
      end
      due_hit_last  <= due_hit;
      dfi_rddata_en <= due_hit || due_hit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go) begin
      due_fifo[due_wr[3:0]] <= now + tim.t_rl;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing of DFI init, rate switch and configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= ST_OFF;
      switching      <= 1'b0;
      target_rate    <= 1'b0;
      cur_rate       <= 1'b0;
      clk_sel_b      <= 1'b0;
      dfi_init_start <= 1'b0;
      dfi_frequency  <= 2'd0;
      cfg_ack        <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        // An initialization at the rate of hbm_b moves the mux first, so the
        // PHY sees the whole handshake on the clock of its own rate.
        ST_OFF: begin
          if (cfg_take) begin
            if (control_valid && control_enable) begin
              target_rate <= control_rate;
              switching   <= 1'b0;
              if (control_rate != clk_sel_b) begin
                state <= ST_MUX;
              end else begin
                state <= ST_START;
              end
            end else begin
              cfg_ack <= 1'b1;
            end
          end
        end
        ST_RUN: begin
          if (cfg_take && control_valid) begin
            if (control_enable && (control_rate != cur_rate)) begin
              target_rate <= control_rate;
              switching   <= 1'b1;
              state       <= ST_CLOSE;
            end else begin
              cfg_ack <= 1'b1;
            end
          end else if (cfg_take && (init_first > init_last)) begin
            cfg_ack <= 1'b1;
          end else if (init_finish) begin
            cfg_ack <= 1'b1;
          end
        end
        ST_CLOSE: begin
          if (all_closed && no_write_pending) begin
            state <= ST_SELF;
          end
        end
        ST_SELF: begin
          if (sre_go) begin
            state <= ST_START;
          end
        end
        ST_START: begin
          cur_rate       <= target_rate;
          dfi_frequency  <= {1'b0, target_rate};
          dfi_init_start <= 1'b1;
          state          <= ST_PHY_ACK;
        end
        ST_PHY_ACK: begin
          if (!init_complete) begin
            dfi_init_start <= 1'b0;
            if (clk_sel_b != target_rate) begin
              state <= ST_MUX;
            end else begin
              state <= ST_PHY_DONE;
            end
          end
        end
        ST_MUX: begin
          clk_sel_b <= target_rate;
          state     <= ST_MUX_WAIT;
        end
        ST_MUX_WAIT: begin
          if (mux_settled) begin
            if (switching) begin
              state <= ST_PHY_DONE;
            end else begin
              state <= ST_START;
            end
          end
        end
        ST_PHY_DONE: begin
          if (init_complete) begin
            if (switching) begin
              state <= ST_EXIT;
            end else begin
              state   <= ST_RUN;
              cfg_ack <= 1'b1;
            end
          end
        end
        default: begin
          state   <= ST_RUN;
          cfg_ack <= 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign dfi_ready     = run;
  assign inflight_idle = (inflight == 5'd0) && wb_none;
  assign sched_idle    = inflight_idle && q_empty && !init_active;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A random start state is not a state of the design, so the checks start
  // at the first reset. The flag is set by an assertion's pass action, which
  // synthesis leaves out with the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_reset : assert (rst) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      a_grant  : assert ($onehot0(col_grant) && $onehot0(row_grant));
      a_slot   : assert (!slot_take || slot_free[slot_next]);
      a_return : assert (!ret_valid || !slot_free[ret.rslot]);
      a_unused : assert (!rsp_slot_free_valid || !slot_free[rsp_slot_free]);
      a_wb     : assert (!reserve_any || wb_avail);
      a_fill   : assert (!wb_ready_valid || (wb_state[wb_ready.wb_idx] == WB_RESERVED));
      a_credit : assert (vcredit <= 7'(VSLOT_N));
      a_burst  : assert (inflight >= 5'(read_done_valid) + 5'(wb_ready_valid));
    end
  end

  // A fused read-modify-write keeps its row open from its RD to its WR.
  a_row_kept : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                 row_go && (row_cmd == ROW_PRE || row_cmd == ROW_ACT) |-> !write_pending[row_bank]);
  a_all_kept : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                 row_go && (row_cmd == ROW_PREA || row_cmd == ROW_REF) |-> no_write_pending);

endmodule
