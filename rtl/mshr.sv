// ============================================================================
// mshr.sv : miss-status file with per-unit access chains
// ============================================================================
module mshr
  import dcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              flush,

  input  logic              mreq_valid,
  output logic              mreq_ready,
  input  mshr_req_t         mreq,

  output logic              bq_push_valid,
  input  logic              bq_push_ready,
  output bq_push_t          bq_push,

  input  logic              rd_issued_valid,
  input  logic [MSHR_W-1:0] rd_issued_entry,
  input  logic              wb_issued_valid,
  input  logic [MSHR_W-1:0] wb_issued_entry,
  input  logic              read_done_valid,
  input  logic [MSHR_W-1:0] read_done_entry,

  input  logic [MSHR_W-1:0] tag_entry,
  output logic [TAG_W-1:0]  tag_value,
  input  logic [MSHR_W-1:0] info_entry,
  output mshr_info_t        info,

  output logic              idle
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic two_or_more(input logic [MSHR_N-1:0] map);
    logic [MSHR_N/2-1:0] any2;
    logic [MSHR_N/2-1:0] two2;
    logic [MSHR_N/4-1:0] any4;
    logic [MSHR_N/4-1:0] two4;
    logic [MSHR_N/8-1:0] any8;
    logic [MSHR_N/8-1:0] two8;
    logic [1:0]          any16;
    logic [1:0]          two16;
    for (int i = 0; i < MSHR_N / 2; i++) begin
      any2[i] = map[2*i] | map[2*i+1];
      two2[i] = map[2*i] & map[2*i+1];
    end
    for (int i = 0; i < MSHR_N / 4; i++) begin
      any4[i] = any2[2*i] | any2[2*i+1];
      two4[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
    end
    for (int i = 0; i < MSHR_N / 8; i++) begin
      any8[i] = any4[2*i] | any4[2*i+1];
      two8[i] = two4[2*i] | two4[2*i+1] | (any4[2*i] & any4[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      any16[i] = any8[2*i] | any8[2*i+1];
      two16[i] = two8[2*i] | two8[2*i+1] | (any8[2*i] & any8[2*i+1]);
    end
    return two16[0] | two16[1] | (any16[0] & any16[1]);
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [MSHR_N-1:0] valid;
  logic [MSHR_N-1:0] head;
  logic [MSHR_N-1:0] tail;
  logic [MSHR_N-1:0] queued;
  logic [MSHR_N-1:0] issued;

  logic [1:0]          e_op    [MSHR_N];
  logic [TAG_W-1:0]    e_tag   [MSHR_N];
  logic [UNIT_W-1:0]   e_unit  [MSHR_N];
  logic [ID_W-1:0]     e_ids   [MSHR_N][MERGE_N];
  logic [2:0]          e_nids  [MSHR_N];
  logic [WSLOT_W-1:0]  e_wslot [MSHR_N];
  logic                e_full  [MSHR_N];
  logic [MSHR_W-1:0]   e_next  [MSHR_N];

  // --------------------------------------------------------------------------
  // Completion and issue events
  // --------------------------------------------------------------------------
  logic [MSHR_N-1:0] done_read;
  logic [MSHR_N-1:0] done_write;
  logic [MSHR_N-1:0] freeing;
  logic [MSHR_N-1:0] issuing;
  logic [MSHR_N-1:0] promote;

  always_comb begin
    done_read  = '0;
    done_write = '0;
    issuing    = '0;
    promote    = '0;
    if (read_done_valid) begin
      done_read[read_done_entry] = 1'b1;
    end
    if (wb_issued_valid) begin
      done_write[wb_issued_entry] = 1'b1;
    end
    if (rd_issued_valid) begin
      issuing[rd_issued_entry] = 1'b1;
    end
    if (read_done_valid && !tail[read_done_entry]) begin
      promote[e_next[read_done_entry]] = 1'b1;
    end
    if (wb_issued_valid && !tail[wb_issued_entry]) begin
      promote[e_next[wb_issued_entry]] = 1'b1;
    end
  end

  assign freeing = done_read | done_write;

  // --------------------------------------------------------------------------
  // Stage 1: unit compare
  // --------------------------------------------------------------------------
  logic              accept;
  logic              ready_q;
  logic [MSHR_N-1:0] unit_match;
  logic              same_unit;

  logic              s2_valid;
  mshr_req_t         s2_req;
  logic [MSHR_N-1:0] s2_match;

  assign mreq_ready = ready_q && !flush;
  assign accept     = mreq_valid && mreq_ready;
  assign same_unit  = s2_valid && (s2_req.unit == mreq.unit);

  for (genvar e = 0; e < MSHR_N; e++) begin : g_match
    assign unit_match[e] = valid[e] && tail[e] && (e_unit[e] == mreq.unit);
  end

  // --------------------------------------------------------------------------
  // Stage 2: merge, or allocate and link
  // --------------------------------------------------------------------------
  logic [MSHR_N-1:0] target;
  logic              has_tail;
  logic [1:0]        t_op;
  logic [TAG_W-1:0]  t_tag;
  logic [2:0]        t_nids;
  logic              t_issued;
  logic              merge;
  logic              alloc;
  logic [MSHR_W-1:0] alloc_idx;
  logic [MSHR_N-1:0] alloc_hot;
  logic [MSHR_N-1:0] match_next;

  assign target   = s2_match & ~freeing;
  assign has_tail = |target;

  always_comb begin
    t_op     = '0;
    t_tag    = '0;
    t_nids   = '0;
    t_issued = 1'b0;
    for (int e = 0; e < MSHR_N; e++) begin
      if (target[e]) begin
        t_op     = t_op | e_op[e];
        t_tag    = t_tag | e_tag[e];
        t_nids   = t_nids | e_nids[e];
        t_issued = t_issued | issued[e] | issuing[e];
      end
    end
  end

  assign merge = s2_valid && has_tail && (s2_req.op == OP_READ) && (t_op == OP_READ)
              && (t_tag == s2_req.tag) && !t_issued && (t_nids != 3'(MERGE_N));
  assign alloc = s2_valid && !merge && !flush;

  always_comb begin
    alloc_hot = '0;
    alloc_hot[alloc_idx] = alloc;
  end

  // A request right behind one to the same unit takes the tail that the
  // older request leaves, because its own compare saw the entries before it.
  always_comb begin
    if (same_unit) begin
      match_next = merge ? target : alloc_hot;
    end else begin
      match_next = unit_match & ~freeing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s2_req   <= mreq;
      s2_match <= match_next;
    end
  end

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------
  logic [MSHR_N-1:0] valid_kept;
  logic [MSHR_N-1:0] offer_hot;
  logic              offer_take;

  always_comb begin
    if (flush) begin
      valid_kept = valid & ~freeing & (issued | issuing);
    end else begin
      valid_kept = valid & ~freeing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid  <= '0;
      head   <= '0;
      tail   <= '0;
      queued <= '0;
      issued <= '0;
    end else begin
      valid  <= valid_kept | alloc_hot;
      issued <= (issued | issuing) & ~freeing & ~alloc_hot;
      queued <= (queued | (offer_take ? offer_hot : '0)) & ~alloc_hot;
      head   <= (head | promote | (has_tail ? '0 : alloc_hot)) & ~(has_tail ? alloc_hot : '0);
      if (flush) begin
        tail <= '1;
      end else begin
        tail <= (tail & ~((alloc && has_tail) ? target : '0)) | alloc_hot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < MSHR_N; e++) begin : g_entry
    logic merge_here;
    logic link_here;
    logic gclk;

    assign merge_here = merge && target[e];
    assign link_here  = alloc && target[e];

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc_hot[e] || merge_here || link_here),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [1:0]         op_q;
    logic [TAG_W-1:0]   tag_q;
    logic [UNIT_W-1:0]  unit_q;
    logic [ID_W-1:0]    ids_q [MERGE_N];
    logic [2:0]         nids_q;
    logic [WSLOT_W-1:0] wslot_q;
    logic               full_q;
    logic [MSHR_W-1:0]  next_q;

    always_ff @(posedge gclk) begin
      if (alloc_hot[e]) begin
        op_q     <= s2_req.op;
        tag_q    <= s2_req.tag;
        unit_q   <= s2_req.unit;
        ids_q[0] <= s2_req.id;
        nids_q   <= 3'd1;
        wslot_q  <= s2_req.wslot;
        full_q   <= s2_req.full;
      end
      if (merge_here) begin
        ids_q[nids_q[1:0]] <= s2_req.id;
        nids_q             <= nids_q + 3'd1;
      end
      if (link_here) begin
        next_q <= alloc_idx;
      end
    end

    assign e_op[e]    = op_q;
    assign e_tag[e]   = tag_q;
    assign e_unit[e]  = unit_q;
    assign e_nids[e]  = nids_q;
    assign e_wslot[e] = wslot_q;
    assign e_full[e]  = full_q;
    assign e_next[e]  = next_q;

    for (genvar k = 0; k < MERGE_N; k++) begin : g_id
      assign e_ids[e][k] = ids_q[k];
    end
  end

  // --------------------------------------------------------------------------
  // Free entries and request ready
  // --------------------------------------------------------------------------
  // The next free entry and ready come from registers and completions only.
  // Ready assumes that stage 2 allocates, and it promises an entry to the
  // request in stage 2 and to one more that may arrive in the next cycle.
  logic [MSHR_N-1:0] free_back;
  logic [MSHR_N-1:0] free_rest;
  logic [MSHR_N-1:0] alloc_mask;

  always_comb begin
    alloc_mask = '0;
    alloc_mask[alloc_idx] = 1'b1;
  end

  assign free_back = ~valid_kept;
  assign free_rest = free_back & ~alloc_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_idx <= '0;
      ready_q   <= 1'b0;
    end else begin
      if (alloc) begin
        alloc_idx <= MSHR_W'(lowest_set(64'(free_rest)));
      end else begin
        alloc_idx <= MSHR_W'(lowest_set(64'(free_back)));
      end
      ready_q <= !flush && (accept ? two_or_more(free_rest) : (|free_rest));
    end
  end

  // --------------------------------------------------------------------------
  // Bank-queue offer
  // --------------------------------------------------------------------------
  // Each head entry not yet queued is offered for one cycle. A refused offer
  // moves on round robin, so one full bank does not hold back the others.
  logic [MSHR_N-1:0] pending;
  logic [MSHR_N-1:0] after_last;
  logic [MSHR_N-1:0] pending_late;
  logic [MSHR_W-1:0] pick;
  logic              offer_valid;
  logic [MSHR_W-1:0] offer_entry;

  assign offer_take = offer_valid && bq_push_ready;
  assign bq_push_valid = offer_valid;

  always_comb begin
    offer_hot = '0;
    offer_hot[offer_entry] = offer_valid;
  end

  assign pending      = valid & head & ~queued & ~offer_hot;
  assign after_last   = ~((MSHR_N'(2) << offer_entry) - MSHR_N'(1));
  assign pending_late = pending & after_last;
  assign pick         = (|pending_late) ? MSHR_W'(lowest_set(64'(pending_late)))
                                        : MSHR_W'(lowest_set(64'(pending)));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      offer_valid <= 1'b0;
      offer_entry <= '0;
    end else begin
      offer_valid <= |pending;
      if (|pending) begin
        offer_entry <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bq_push <= '0;
    end else if (|pending) begin
      bq_push.entry <= pick;
      bq_push.bank  <= e_unit[pick][7:4];
      bq_push.row   <= e_unit[pick][21:8];
      bq_push.col   <= e_unit[pick][3:0];
      bq_push.rmw   <= e_op[pick] != OP_READ;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup ports
  // --------------------------------------------------------------------------
  assign tag_value  = e_tag[tag_entry];
  assign info.op    = e_op[info_entry];
  assign info.tag   = e_tag[info_entry];
  assign info.unit  = e_unit[info_entry];
  assign info.nids  = e_nids[info_entry];
  assign info.wslot = e_wslot[info_entry];
  assign info.full  = e_full[info_entry];

  logic [MERGE_N*ID_W-1:0] info_ids;

  for (genvar k = 0; k < MERGE_N; k++) begin : g_ids
    assign info_ids[k*ID_W +: ID_W] = e_ids[info_entry][k];
  end

  assign info.ids = info_ids;

  assign idle = !(|valid) && !s2_valid;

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
      a_match : assert (!s2_valid || $onehot0(s2_match));
      a_alloc : assert (!alloc || !valid[alloc_idx]);
      a_issue : assert (!rd_issued_valid || (valid[rd_issued_entry] && head[rd_issued_entry] && queued[rd_issued_entry]));
      a_read  : assert (!read_done_valid || (valid[read_done_entry] && issued[read_done_entry]));
      a_write : assert (!wb_issued_valid || (valid[wb_issued_entry] && issued[wb_issued_entry]));
    end
  end

endmodule
