// ============================================================================
// merge_path.sv : merge, install, victims, responses and write-back
// ============================================================================
module merge_path
  import dcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 both_rst,
  input  logic                 scan_en,
  input  logic                 flush,

  input  logic                 in_valid,
  input  rp_out_t              in,

  input  logic                 burst_push,
  input  burst_t               burst,
  output logic                 dp_burst_ok,

  output logic [MSHR_W-1:0]    info_entry,
  input  mshr_info_t           info,

  output logic                 read_done_valid,
  output logic [MSHR_W-1:0]    read_done_entry,

  output logic                 wdram_ren,
  output logic [WSLOT_W-1:0]   wdram_raddr,
  input  logic [UNIT_BITS-1:0] wdram_rdata,

  output logic                 wslot_push,
  output logic [WSLOT_W-1:0]   wslot_data,
  input  logic                 wslot_full,

  output logic                 rsram_wen,
  output logic [RSLOT_W-1:0]   rsram_waddr,
  output logic [LINE_W-1:0]    rsram_wdata,

  output logic                 vram_ce,
  output logic                 vram_we,
  output logic [VSLOT_W-1:0]   vram_addr,
  output logic [LINE_W-1:0]    vram_wdata,
  input  logic [LINE_W-1:0]    vram_rdata,

  output logic                 rsp_push,
  output rsp_hdr_t             rsp_hdr,
  input  logic                 rsp_full,
  input  logic [4:0]           rsp_wfree,

  output logic                 wb_ready_valid,
  output wb_ready_t            wb_ready,
  input  logic                 wb_send_valid,
  input  logic [WB_W-1:0]      wb_send_idx,
  input  logic                 wb_send_init,

  output logic                 rsp_slot_free_valid,
  output logic [RSLOT_W-1:0]   rsp_slot_free,
  output logic                 vcredit_return,

  input  logic                 rslot_ret_valid,
  input  rslot_ret_t           rslot_ret_data,

  input  logic                 victim_resend,
  output logic                 resend_done,
  output logic                 vs_alloc_req,
  input  logic                 vs_alloc_gnt,
  input  logic [RSLOT_W-1:0]   vs_alloc_slot,

  output logic                 dfi_wrdata_en,
  output logic [BEAT_W-1:0]    dfi_wrdata
);

  localparam int CW_W     = 144;
  localparam int PL_W     = 135;
  localparam int WORD_N   = 2;
  localparam int PFQ_W    = $clog2(WB_N);
  localparam int HQ_N     = 16;
  localparam int HQ_W     = $clog2(HQ_N);
  localparam int RES_W    = 7;
  localparam int RECORD_N = 16;
  localparam int RECORD_W = 4;

  // The corrected flag, the burst's response slot (which arrives with the
  // read data) and the returned slot number are not needed here.
  logic [12:0] inputs_unused;

  assign inputs_unused = {in.corrected, burst.rsp_slot, rslot_ret_data.rslot};

  typedef struct packed {
    logic [2:0]              rtype;
    logic [ADDR_W-1:0]       addr;
    logic [RSLOT_W-1:0]      rslot;
    logic [8:0]              record;
    logic [MERGE_N*ID_W-1:0] ids;
    logic [2:0]              count;
    logic [2:0]              est;
    logic                    read;
    logic [MSHR_W-1:0]       entry;
  } group_t;

  typedef enum logic [2:0] {
    RS_IDLE    = 3'd0,
    RS_ALLOC   = 3'd1,
    RS_READ    = 3'd2,
    RS_CAPTURE = 3'd3,
    RS_WRITE   = 3'd4
  } resend_state_t;

  // ==========================================================================
  // Burst lookup
  // ==========================================================================
  // Each burst reads its miss-status entry once soon after issue, for the
  // header count and the write slot. The lookup yields the port to the merge
  // stage, which reads it in every cycle with in_valid.
  logic              lookup_pend;
  logic [MSHR_W-1:0] lookup_entry;
  logic              lookup_rmw;
  logic [WB_W-1:0]   lookup_wb;
  logic              lookup_go;

  assign lookup_go  = lookup_pend & ~in_valid;
  assign info_entry = in_valid ? in.ctx.entry : lookup_entry;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_pend <= 1'b0;
    else
      lookup_pend <= burst_push | (lookup_pend & ~lookup_go);
  end

  always_ff @(posedge clk) begin
    if (burst_push) begin
      lookup_entry <= burst.entry;
      lookup_rmw   <= burst.rmw;
      lookup_wb    <= burst.wb_idx;
    end
  end

  logic               known_valid;
  logic               known_rmw;
  logic [2:0]         known_est;
  logic [WSLOT_W-1:0] known_wslot;
  logic [WB_W-1:0]    known_wb;

  always_ff @(posedge clk) begin
    if (rst)
      known_valid <= 1'b0;
    else
      known_valid <= lookup_go;
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      known_rmw   <= lookup_rmw;
      known_est   <= lookup_rmw ? 3'd1 : info.nids;
      known_wslot <= info.wslot;
      known_wb    <= lookup_wb;
    end
  end

  // ==========================================================================
  // Write-data prefetch
  // ==========================================================================
  // Read-modify-writes fetch their write-data word in issue order into two
  // word buffers, which the merge stage uses in the same order.
  logic [PFQ_W:0]               pfq_wptr;
  logic [PFQ_W:0]               pfq_rptr;
  logic [WB_N-1:0][WSLOT_W-1:0] pfq_slot;
  logic [WB_N-1:0][WB_W-1:0]    pfq_wb;
  logic                         pfq_push;
  logic                         pfq_empty;

  assign pfq_push  = known_valid & known_rmw;
  assign pfq_empty = pfq_wptr == pfq_rptr;

  always_ff @(posedge clk) begin
    if (pfq_push) begin
      pfq_slot[pfq_wptr[PFQ_W-1:0]] <= known_wslot;
      pfq_wb[pfq_wptr[PFQ_W-1:0]]   <= known_wb;
    end
  end

  logic [WORD_N-1:0] word_busy;
  logic              fill_sel;
  logic              use_sel;
  logic              fetch;
  logic              fetch1_sel;
  logic [WB_W-1:0]   fetch1_wb;
  logic              fetch2_valid;
  logic              fetch2_sel;
  logic              consume;

  assign fetch   = ~pfq_empty & ~word_busy[fill_sel];
  assign consume = in_valid & in.ctx.rmw;

  always_ff @(posedge clk) begin
    if (rst) begin
      pfq_wptr     <= '0;
      pfq_rptr     <= '0;
      word_busy    <= '0;
      fill_sel     <= 1'b0;
      use_sel      <= 1'b0;
      wdram_ren    <= 1'b0;
      fetch2_valid <= 1'b0;
    end else begin
      pfq_wptr     <= pfq_wptr + (PFQ_W + 1)'(pfq_push);
      pfq_rptr     <= pfq_rptr + (PFQ_W + 1)'(fetch);
      word_busy    <= (word_busy | ({WORD_N{fetch}} & (WORD_N'(1) << fill_sel)))
                      & ~({WORD_N{consume}} & (WORD_N'(1) << use_sel));
      fill_sel     <= fill_sel ^ fetch;
      use_sel      <= use_sel ^ consume;
      wdram_ren    <= fetch & ~flush;
      fetch2_valid <= wdram_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      wdram_raddr <= pfq_slot[pfq_rptr[PFQ_W-1:0]];
      fetch1_sel  <= fill_sel;
      fetch1_wb   <= pfq_wb[pfq_rptr[PFQ_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    fetch2_sel <= fetch1_sel;
  end

  logic [WORD_N-1:0][UNIT_BITS-1:0] word;

  for (genvar w = 0; w < WORD_N; w++) begin : g_word
    logic word_en;
    logic word_clk;

    assign word_en = fetch2_valid & (fetch2_sel == 1'(w));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (word_en),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [UNIT_BITS-1:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= wdram_rdata;
    end

    assign word[w] = word_q;
  end

  // ==========================================================================
  // Write-slot return
  // ==========================================================================
  // A returned slot is held by the write-back buffer entry of its burst. The
  // entry is not announced until the slot has been pushed, so a stalled
  // return FIFO can never lose a slot to a reused entry.
  logic [WB_N-1:0]              ret_pend;
  logic [WB_N-1:0][WSLOT_W-1:0] ret_slot;
  logic [WB_W-1:0]              ret_pick;

  always_comb begin
    ret_pick = '0;
    for (int i = WB_N - 1; i >= 0; i--) begin
      if (ret_pend[i]) begin
        ret_pick = WB_W'(i);
      end
    end
  end

  assign wslot_push = (|ret_pend) & ~wslot_full & ~flush;
  assign wslot_data = ret_slot[ret_pick];

  always_ff @(posedge clk) begin
    if (rst | flush)
      ret_pend <= '0;
    else
      ret_pend <= (ret_pend | ({WB_N{wdram_ren}} & (WB_N'(1) << fetch1_wb)))
                  & ~({WB_N{wslot_push}} & (WB_N'(1) << ret_pick));
  end

  always_ff @(posedge clk) begin
    if (wdram_ren) begin
      ret_slot[fetch1_wb] <= wdram_raddr;
    end
  end

  // ==========================================================================
  // Outcome of the unit as read (cycle 4)
  // ==========================================================================
  logic rmw;
  logic is_write;
  logic is_fill;
  logic full;
  logic hit;
  logic unc;
  logic other_dirty;
  logic victim;
  logic wmiss;
  logic raw_mode;
  logic read_data;
  logic uses_slot;
  logic produce;
  logic fill_ok;
  logic fill_drop;
  logic notice;

  assign rmw         = in.ctx.rmw;
  assign is_write    = info.op == OP_WRITE;
  assign is_fill     = info.op == OP_FILL;
  assign full        = info.full | is_fill;
  assign hit         = in.hit;
  assign unc         = in.uncorrectable;
  assign other_dirty = in.meta[TAG_W] & in.meta[TAG_W+1] & ~hit & ~unc;
  assign fill_drop   = is_fill & ((hit & ~unc) | ~fill_ok);
  assign victim      = rmw & ~flush & full & other_dirty & ~fill_drop;
  assign wmiss       = is_write & ~full & ~hit & ~unc;
  assign notice      = ~flush & ((~rmw & ~unc & ~hit) | wmiss);
  assign raw_mode    = flush | (is_write & ~full & (~hit | unc)) | fill_drop;
  assign read_data   = ~rmw & ~flush & ~unc & hit;
  assign uses_slot   = read_data | victim;
  assign produce     = in_valid & victim;

  // --------------------------------------------------------------------------
  // Fill records
  // --------------------------------------------------------------------------
  // A FILL installs only while the record named in its id[3:0] is live,
  // holds its line and still has the generation in id[7:4], so a FILL that
  // returns after a newer write of the line is dropped, also when its record
  // has since been handed to the same line again. Records change at the end
  // of the merge cycle, and the next burst reaches the merge stage two cycles
  // later at the earliest.
  //
  // The generations and the record pointer are cleared only while both
  // reset pins are low together. A reset of one domain keeps them, so the
  // pairs handed out after it continue the sequence, and a FILL sent before
  // the reset matches no record handed out after it within the capacity
  // side's bound of 256 notices.
  logic [RECORD_N-1:0] record_live;
  logic [RECORD_N-1:0] record_match;
  logic [RECORD_N-1:0] record_clear;
  logic [RECORD_W-1:0] record_ptr;
  logic [RECORD_W-1:0] fill_record;
  logic [RECORD_W-1:0] fill_gen;
  logic [RECORD_W-1:0] record_gen [RECORD_N];
  logic [RECORD_W-1:0] alloc_gen;
  logic [ADDR_W-1:0]   line_addr;
  logic                record_alloc;
  logic                line_written;
  logic                fill_used;
  logic                fill_named;

  assign line_addr   = {info.tag, info.unit};
  assign fill_record = info.ids[RECORD_W-1:0];
  assign fill_gen    = info.ids[2*RECORD_W-1:RECORD_W];
  assign alloc_gen   = record_gen[record_ptr] + RECORD_W'(1);

  for (genvar k = 0; k < RECORD_N; k++) begin : g_record
    logic addr_en;
    logic addr_clk;

    assign addr_en = record_alloc & (record_ptr == RECORD_W'(k));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (addr_en),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    logic [ADDR_W-1:0] addr_q;

    always_ff @(posedge addr_clk) begin
      addr_q <= line_addr;
    end

    assign record_match[k] = addr_q == line_addr;

    always_ff @(posedge clk) begin
      if (both_rst) begin
        record_gen[k] <= '0;
      end else if (addr_en) begin
        record_gen[k] <= alloc_gen;
      end
    end
  end

  assign fill_named   = record_match[fill_record] & (record_gen[fill_record] == fill_gen);
  assign fill_ok      = record_live[fill_record] & fill_named;
  assign record_alloc = in_valid & notice;
  assign line_written = in_valid & ~flush & is_write & (full | (hit & ~unc));
  // Only the FILL that its record was handed out for may use it up. A stale
  // FILL naming a record since given to another line leaves it live.
  assign fill_used    = in_valid & ~flush & is_fill & fill_named;
  assign record_clear = ({RECORD_N{line_written}} & record_match)
                        | ({RECORD_N{fill_used}} & (RECORD_N'(1) << fill_record));

  always_ff @(posedge clk) begin
    if (rst) begin
      record_live <= '0;
    end else begin
      record_live <= (record_live & ~record_clear) | ({RECORD_N{record_alloc}} & (RECORD_N'(1) << record_ptr));
    end
  end

  always_ff @(posedge clk) begin
    if (both_rst) begin
      record_ptr <= '0;
    end else begin
      record_ptr <= record_ptr + RECORD_W'(record_alloc);
    end
  end

  // --------------------------------------------------------------------------
  // Byte merge and new unit
  // --------------------------------------------------------------------------
  logic [UNIT_BITS-1:0]  wword;
  logic [LINE_W-1:0]     new_line;
  logic [META_W-1:0]     new_meta;
  logic [3:0][PL_W-1:0]  new_payload;
  logic [3:0][PL_W-1:0]  kept_payload;
  logic [UNIT_BITS-1:0]  unit_d;

  assign wword = word[use_sel];

  for (genvar b = 0; b < BE_W; b++) begin : g_byte
    assign new_line[8*b +: 8] = (full | wword[LINE_W + b]) ? wword[8*b +: 8] : in.data[8*b +: 8];
  end

  assign new_meta       = {is_write, 1'b1, info.tag};
  assign new_payload[0] = {new_meta[12:0], new_line[121:0]};
  assign new_payload[1] = {new_meta[25:13], new_line[377:256]};
  assign new_payload[2] = {1'b0, new_line[255:122]};
  assign new_payload[3] = {1'b0, new_line[511:378]};

  // The raw record holds the payload as the decoder gave it and the check
  // bits as read. No corrected register keeps the pads, so a pad stays as
  // read only where the check bits do, in an uncorrectable unit.
  assign kept_payload[0] = in.raw[0 +: PL_W];
  assign kept_payload[1] = in.raw[CW_W +: PL_W];
  assign kept_payload[2] = {in.raw[CW_W*2 + PL_W - 1] & unc, in.raw[CW_W*2 +: PL_W - 1]};
  assign kept_payload[3] = {in.raw[CW_W*3 + PL_W - 1] & unc, in.raw[CW_W*3 +: PL_W - 1]};

  // The check bits go on as read, and stage 5 re-encodes them unless the
  // unit is uncorrectable.
  for (genvar c = 0; c < 4; c++) begin : g_unit
    assign unit_d[CW_W*c +: PL_W]       = raw_mode ? kept_payload[c] : new_payload[c];
    assign unit_d[CW_W*c + PL_W +: 9]   = in.raw[CW_W*c + PL_W +: 9];
  end

  // --------------------------------------------------------------------------
  // Header group
  // --------------------------------------------------------------------------
  logic [ADDR_W-1:0] victim_addr;
  group_t            pipe_group;

  assign victim_addr = {in.meta[TAG_W-1:0], info.unit};

  always_comb begin
    if (unc)
      pipe_group.rtype = RSP_ERROR;
    else if (!rmw)
      pipe_group.rtype = hit ? RSP_DATA : RSP_MISS;
    else if (victim)
      pipe_group.rtype = RSP_VICTIM;
    else
      pipe_group.rtype = RSP_WMISS;

    if (flush)
      pipe_group.count = 3'd0;
    else if (!rmw)
      pipe_group.count = info.nids;
    else
      pipe_group.count = {2'b00, unc | victim | wmiss};

    pipe_group.addr   = victim ? victim_addr : line_addr;
    pipe_group.rslot  = in.ctx.rsp_slot;
    pipe_group.record = notice ? {alloc_gen, 1'b1, record_ptr} : 9'd0;
    pipe_group.ids    = victim ? '0 : info.ids;
    pipe_group.est    = rmw ? 3'd1 : info.nids;
    pipe_group.read   = ~rmw;
    pipe_group.entry  = in.ctx.entry;
  end

  // --------------------------------------------------------------------------
  // Stage 5 registers
  // --------------------------------------------------------------------------
  logic                 s5_valid;
  logic                 s5_clk;
  logic [UNIT_BITS-1:0] s5_unit;
  logic                 s5_raw;
  logic [WB_W-1:0]      s5_wb;
  logic [BANK_W-1:0]    s5_bank;
  logic [COL_W-1:0]     s5_col;
  logic [MSHR_W-1:0]    s5_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid            <= 1'b0;
      rsp_slot_free_valid <= 1'b0;
      vcredit_return      <= 1'b0;
    end else begin
      s5_valid            <= consume;
      rsp_slot_free_valid <= in_valid & ~uses_slot;
      vcredit_return      <= consume & ~victim;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      rsp_slot_free <= in.ctx.rsp_slot;
    end
  end

  dcc_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (consume),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_unit  <= unit_d;
    s5_raw   <= raw_mode & unc;
    s5_wb    <= in.ctx.wb_idx;
    s5_bank  <= info.unit[BANK_W+COL_W-1:COL_W];
    s5_col   <= info.unit[COL_W-1:0];
    s5_entry <= in.ctx.entry;
  end

  // ==========================================================================
  // Victim ring
  // ==========================================================================
  // Slots are written in production order, handed to the egress from the
  // send pointer and freed in the same order as the egress reports them.
  logic [VSLOT_W:0]                  write_ptr;
  logic [VSLOT_W:0]                  send_ptr;
  logic [VSLOT_W:0]                  free_ptr;
  logic [VSLOT_N-1:0][ADDR_W-1:0]    vaddr_store;
  logic                              victim_freed;

  assign victim_freed = rslot_ret_valid & rslot_ret_data.victim;

  for (genvar e = 0; e < VSLOT_N; e++) begin : g_vaddr
    logic vaddr_en;
    logic vaddr_clk;

    assign vaddr_en = produce & (write_ptr[VSLOT_W-1:0] == VSLOT_W'(e));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (vaddr_en),
      .scan_en (scan_en),
      .gclk    (vaddr_clk)
    );

    logic [ADDR_W-1:0] vaddr_q;

    always_ff @(posedge vaddr_clk) begin
      vaddr_q <= victim_addr;
    end

    assign vaddr_store[e] = vaddr_q;
  end

  // --------------------------------------------------------------------------
  // Resend engine
  // --------------------------------------------------------------------------
  resend_state_t      rs_state;
  resend_state_t      rs_next;
  logic               ring_pending;
  logic               copy_read;
  logic               copy_capture;
  logic               copy_write;
  logic [RSLOT_W-1:0] copy_slot;
  logic [ADDR_W-1:0]  copy_addr;
  logic [RES_W-1:0]   reserved;
  logic [1:0]         st_count;

  assign ring_pending = send_ptr != write_ptr;
  assign vs_alloc_req = (rs_state == RS_ALLOC) & ~flush & ring_pending & (reserved == '0) & (st_count != 2'd2);
  assign copy_read    = vs_alloc_req & vs_alloc_gnt;
  assign copy_capture = rs_state == RS_CAPTURE;
  assign copy_write   = rs_state == RS_WRITE;

  always_comb begin
    rs_next = rs_state;
    case (rs_state)
      RS_IDLE: begin
        if (victim_resend) begin
          rs_next = RS_ALLOC;
        end
      end
      RS_ALLOC: begin
        if (flush | ~ring_pending) begin
          rs_next = RS_IDLE;
        end else if (copy_read) begin
          rs_next = RS_READ;
        end
      end
      RS_READ:    rs_next = RS_CAPTURE;
      RS_CAPTURE: rs_next = RS_WRITE;
      RS_WRITE:   rs_next = RS_ALLOC;
      default:    rs_next = RS_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_state  <= RS_IDLE;
      write_ptr <= '0;
      send_ptr  <= '0;
      free_ptr  <= '0;
    end else begin
      rs_state  <= rs_next;
      write_ptr <= write_ptr + (VSLOT_W + 1)'(produce);
      free_ptr  <= free_ptr + (VSLOT_W + 1)'(victim_freed);
      if ((rs_state == RS_IDLE) & victim_resend)
        send_ptr <= free_ptr;
      else
        send_ptr <= send_ptr + (VSLOT_W + 1)'(produce | copy_write);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read) begin
      copy_slot <= vs_alloc_slot;
      copy_addr <= vaddr_store[send_ptr[VSLOT_W-1:0]];
    end
  end

  // ==========================================================================
  // Response and victim RAM ports
  // ==========================================================================
  logic rsram_load;
  logic rsram_clk;

  assign rsram_load = (in_valid & uses_slot) | copy_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsram_wen <= 1'b0;
      vram_ce   <= 1'b0;
      vram_we   <= 1'b0;
    end else begin
      rsram_wen <= rsram_load;
      vram_ce   <= produce | copy_read;
      vram_we   <= produce;
    end
  end

  dcc_clock_gate u_rsram_gate (
    .clk     (clk),
    .en      (rsram_load),
    .scan_en (scan_en),
    .gclk    (rsram_clk)
  );

  // The resend copy passes the victim RAM output through this register's
  // input mux, whose select is static for the copy. The register also feeds
  // the victim RAM, because every victim is written to a response slot in the
  // same cycle and the victim RAM writes only then.
  always_ff @(posedge rsram_clk) begin
    rsram_waddr <= copy_capture ? copy_slot : in.ctx.rsp_slot;
    rsram_wdata <= copy_capture ? vram_rdata : in.data;
  end

  always_ff @(posedge clk) begin
    if (produce | copy_read) begin
      vram_addr <= copy_read ? send_ptr[VSLOT_W-1:0] : write_ptr[VSLOT_W-1:0];
    end
  end

  assign vram_wdata = rsram_wdata;

  // ==========================================================================
  // Encode and write-back buffer (cycle 5)
  // ==========================================================================
  logic [UNIT_BITS-1:0] wb_unit;

  for (genvar c = 0; c < 4; c++) begin : g_encode
    logic [8:0] ecc;

    dcc_secded_enc u_enc (
      .payload (s5_unit[CW_W*c +: PL_W]),
      .ecc     (ecc)
    );

    assign wb_unit[CW_W*c +: PL_W]     = s5_unit[CW_W*c +: PL_W];
    assign wb_unit[CW_W*c + PL_W +: 9] = s5_raw ? s5_unit[CW_W*c + PL_W +: 9] : ecc;
  end

  logic [WB_N-1:0][UNIT_BITS-1:0] wb_data;
  logic [WB_N-1:0][BANK_W-1:0]    wb_bank;
  logic [WB_N-1:0][COL_W-1:0]     wb_col;
  logic [WB_N-1:0][MSHR_W-1:0]    wb_entry;

  for (genvar i = 0; i < WB_N; i++) begin : g_wb
    logic wb_en;
    logic wb_clk;

    assign wb_en = s5_valid & (s5_wb == WB_W'(i));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (wb_en),
      .scan_en (scan_en),
      .gclk    (wb_clk)
    );

    logic [UNIT_BITS-1:0] data_q;
    logic [BANK_W-1:0]    bank_q;
    logic [COL_W-1:0]     col_q;
    logic [MSHR_W-1:0]    entry_q;

    always_ff @(posedge wb_clk) begin
      data_q  <= wb_unit;
      bank_q  <= s5_bank;
      col_q   <= s5_col;
      entry_q <= s5_entry;
    end

    assign wb_data[i]  = data_q;
    assign wb_bank[i]  = bank_q;
    assign wb_col[i]   = col_q;
    assign wb_entry[i] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Write-back announcement
  // --------------------------------------------------------------------------
  logic [WB_N-1:0] announce;
  logic [WB_N-1:0] ready_mask;
  logic [WB_W-1:0] ready_pick;

  assign ready_mask = announce & ~ret_pend;

  always_comb begin
    ready_pick = '0;
    for (int i = WB_N - 1; i >= 0; i--) begin
      if (ready_mask[i]) begin
        ready_pick = WB_W'(i);
      end
    end
  end

  assign wb_ready_valid  = |ready_mask;
  assign wb_ready.wb_idx = ready_pick;
  assign wb_ready.bank   = wb_bank[ready_pick];
  assign wb_ready.col    = wb_col[ready_pick];
  assign wb_ready.entry  = wb_entry[ready_pick];

  always_ff @(posedge clk) begin
    if (rst)
      announce <= '0;
    else
      announce <= (announce | ({WB_N{s5_valid}} & (WB_N'(1) << s5_wb)))
                  & ~({WB_N{wb_ready_valid}} & (WB_N'(1) << ready_pick));
  end

  // --------------------------------------------------------------------------
  // DFI write data port registers
  // --------------------------------------------------------------------------
  // wb_send_valid in cycle S puts beat 0 on the pins in S+1 and beat 1 in S+2.
  logic                 send_second;
  logic [WB_W-1:0]      send_idx_q;
  logic                 send_init_q;
  logic [WB_W-1:0]      beat_entry;
  logic                 beat_zero;
  logic [UNIT_BITS-1:0] beat_unit;
  logic [BEAT_W-1:0]    beat_data;
  logic                 wrdata_load;
  logic                 wrdata_clk;

  assign beat_entry  = send_second ? send_idx_q : wb_send_idx;
  assign beat_zero   = send_second ? send_init_q : wb_send_init;
  assign beat_unit   = wb_data[beat_entry];
  assign beat_data   = beat_zero ? '0 : (send_second ? beat_unit[UNIT_BITS-1:BEAT_W] : beat_unit[BEAT_W-1:0]);
  assign wrdata_load = wb_send_valid | send_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_second   <= 1'b0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      send_second   <= wb_send_valid;
      dfi_wrdata_en <= wrdata_load;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_send_valid) begin
      send_idx_q  <= wb_send_idx;
      send_init_q <= wb_send_init;
    end
  end

  dcc_clock_gate u_wrdata_gate (
    .clk     (clk),
    .en      (wrdata_load),
    .scan_en (scan_en),
    .gclk    (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    dfi_wrdata <= beat_data;
  end

  // ==========================================================================
  // Header groups and expansion
  // ==========================================================================
  // A group holds every header of one burst. Groups wait in a two-place
  // queue and are expanded one header a cycle into the header queue.
  group_t                       copy_group;
  group_t                       st_wdata;
  group_t [1:0]                 st_group;
  group_t                       head;
  logic                         st_push;
  logic                         st_wsel;
  logic                         st_rsel;
  logic                         head_valid;
  logic [1:0]                   ex_idx;
  logic                         last_hdr;
  logic                         group_done;
  logic                         hq_write;
  logic                         hq_pop;
  logic                         hq_room;
  logic [HQ_W:0]                hq_count;
  logic [HQ_W-1:0]              hq_wptr;
  logic [HQ_W-1:0]              hq_rptr;
  rsp_hdr_t                     hq_wdata;
  logic [MERGE_N-1:0][ID_W-1:0] head_ids;
  rsp_hdr_t [HQ_N-1:0]          hq_store;

  always_comb begin
    copy_group       = '0;
    copy_group.rtype = RSP_VICTIM;
    copy_group.addr  = copy_addr;
    copy_group.rslot = copy_slot;
    copy_group.count = {2'b00, ~flush};
  end

  assign st_push  = in_valid | copy_write;
  assign st_wdata = copy_write ? copy_group : pipe_group;

  for (genvar e = 0; e < 2; e++) begin : g_stage
    logic st_en;
    logic st_clk;

    assign st_en = st_push & (st_wsel == 1'(e));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (st_en),
      .scan_en (scan_en),
      .gclk    (st_clk)
    );

    group_t group_q;

    always_ff @(posedge st_clk) begin
      group_q <= st_wdata;
    end

    assign st_group[e] = group_q;
  end

  assign head       = st_group[st_rsel];
  assign head_valid = st_count != 2'd0;
  assign hq_pop     = (hq_count != '0) & ~rsp_full & ~flush;
  assign hq_room    = (hq_count != (HQ_W + 1)'(HQ_N)) | hq_pop;
  assign hq_write   = head_valid & ~flush & (head.count != 3'd0) & hq_room;
  assign last_hdr   = {1'b0, ex_idx} == (head.count - 3'd1);
  assign group_done = head_valid & (flush | (head.count == 3'd0) | (hq_write & last_hdr));

  assign read_done_valid = group_done & head.read;
  assign read_done_entry = head.entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_count <= '0;
      st_wsel  <= 1'b0;
      st_rsel  <= 1'b0;
      ex_idx   <= '0;
    end else begin
      st_count <= st_count + 2'(st_push) - 2'(group_done);
      st_wsel  <= st_wsel ^ st_push;
      st_rsel  <= st_rsel ^ group_done;
      ex_idx   <= group_done ? 2'd0 : ex_idx + 2'(hq_write);
    end
  end

  // --------------------------------------------------------------------------
  // Header queue into the response FIFO
  // --------------------------------------------------------------------------
  assign hq_wdata.rtype    = head.rtype;
  assign head_ids         = head.ids;
  assign hq_wdata.id       = head_ids[ex_idx];
  assign hq_wdata.addr     = head.addr;
  assign hq_wdata.rslot    = head.rslot;
  assign hq_wdata.record   = head.record;
  assign hq_wdata.last_use = (head.rtype == RSP_VICTIM) | ((head.rtype == RSP_DATA) & last_hdr);

  for (genvar e = 0; e < HQ_N; e++) begin : g_hq
    logic hq_en;
    logic hq_clk;

    assign hq_en = hq_write & (hq_wptr == HQ_W'(e));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (hq_en),
      .scan_en (scan_en),
      .gclk    (hq_clk)
    );

    rsp_hdr_t hdr_q;

    always_ff @(posedge hq_clk) begin
      hdr_q <= hq_wdata;
    end

    assign hq_store[e] = hdr_q;
  end

  // Headers still queued when a NoC reset starts belong to the old NoC
  // session, so flush drops them.
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      hq_count <= '0;
      hq_wptr  <= '0;
      hq_rptr  <= '0;
    end else begin
      hq_count <= hq_count + (HQ_W + 1)'(hq_write) - (HQ_W + 1)'(hq_pop);
      hq_wptr  <= hq_wptr + HQ_W'(hq_write);
      hq_rptr  <= hq_rptr + HQ_W'(hq_pop);
    end
  end

  assign rsp_push = hq_pop;
  assign rsp_hdr  = hq_store[hq_rptr];

  // The resend is done once its last header is in the response FIFO, so the
  // NoC side sees every resent VICTIM there when accepting reaches it.
  assign resend_done = (rs_state == RS_IDLE) & (st_count == 2'd0) & (hq_count == '0);

  // ==========================================================================
  // Header reservation
  // ==========================================================================
  // A burst holds four header places from issue until its lookup, then its
  // own count until its group is expanded. Places are the free header queue
  // entries and the response FIFO's free entries. One more place is kept
  // back for the header written in the cycle its group completes. With
  // nothing reserved or queued the header queue alone has room for a burst,
  // so the response FIFO's count is ignored then. This keeps its unknown
  // value out of dp_burst_ok until the FIFO is first cleared after reset.
  logic [RES_W-1:0] reserved_next;
  logic [1:0]       multi;
  logic [1:0]       multi_next;
  logic [4:0]       fifo_room;
  logic [7:0]       places;
  logic [7:0]       needed;
  logic             known_multi;
  logic             head_multi;

  assign known_multi   = known_valid & (known_est > 3'd1);
  assign head_multi    = group_done & (head.est > 3'd1);
  assign reserved_next = reserved
                         + (burst_push ? RES_W'(4) : RES_W'(0))
                         - (known_valid ? RES_W'(3'd4 - known_est) : RES_W'(0))
                         - (group_done ? RES_W'(head.est) : RES_W'(0));
  assign multi_next    = multi + 2'(known_multi) - 2'(head_multi);
  assign fifo_room     = ((hq_count != '0) | (reserved_next != '0)) ? rsp_wfree : 5'd0;
  assign places        = 8'(HQ_N) + 8'(fifo_room) - 8'(hq_count);
  assign needed        = 8'(reserved_next) + 8'd5;

  // While a burst with merged reads waits for expansion, no burst is let in,
  // so at most one group can queue behind a four-header group.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved    <= '0;
      multi       <= '0;
      dp_burst_ok <= 1'b0;
    end else begin
      reserved    <= reserved_next;
      multi       <= multi_next;
      dp_burst_ok <= (rs_next == RS_IDLE) & (multi_next == 2'd0) & (needed <= places);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A random start state is not a state of the design, so the checks start
  // at the first reset. The flag is set by an assertion's pass action, which
  // synthesis leaves out with the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_reset : assert (rst) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      a_lookup   : assert (!burst_push || !lookup_pend || lookup_go);
      a_prefetch : assert (!pfq_push || (pfq_wptr ^ (PFQ_W + 1)'(WB_N)) != pfq_rptr);
      a_word     : assert (!consume || (word_busy[use_sel]
                                        && !(wdram_ren && fetch1_sel == use_sel)
                                        && !(fetch2_valid && fetch2_sel == use_sel)));
      a_staging  : assert (!st_push || st_count != 2'd2 || group_done);
      a_ring     : assert (!produce || (write_ptr ^ (VSLOT_W + 1)'(VSLOT_N)) != free_ptr);
      a_freed    : assert (!victim_freed || free_ptr != write_ptr);
      a_send     : assert (!wb_send_valid || !send_second);
      a_resend   : assert (!in_valid || rs_state == RS_IDLE);
    end
  end

  // A line to send is in the response RAM in cycle 5, one cycle after the
  // merge, which closes the 6-cycle read budget. Lines of a flushed burst,
  // misses and errors are never written.
  a_line_write : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   in_valid && uses_slot |=> rsram_wen && rsram_waddr == $past(in.ctx.rsp_slot));

  // one write into the response RAM a cycle
  a_one_write  : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !(in_valid && uses_slot && copy_capture));

  // A slot handed back unused must hold no new line, or the pool could give
  // it out again while the egress still reads it.
  a_slot_used  : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   rsp_slot_free_valid |-> !(rsram_wen && rsram_waddr == rsp_slot_free));

  // The fill records and the shared lookup port expect bursts two cycles
  // apart at the merge stage.
  a_merge_gap  : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   in_valid |=> !in_valid);

endmodule
