// ============================================================================
// hbm_dcc.sv : DRAM-cache controller for one HBM3 pseudo-channel
// ============================================================================
module hbm_dcc
  import dcc_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 3
) (
  input  logic                 hbm_a,
  input  logic                 hbm_b,
  input  logic                 noc_clk,
  input  logic                 scan_clk,
  input  logic                 ctl_rst_n,
  input  logic                 noc_rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  input  logic                 noc_req_valid,
  output logic                 noc_req_ready,
  input  logic                 noc_req_last,
  input  logic [1:0]           noc_req_op,
  input  logic [ID_W-1:0]      noc_req_id,
  input  logic [ADDR_W-1:0]    noc_req_addr,
  input  logic [31:0]          noc_req_be,
  input  logic [FLIT_W-1:0]    noc_req_data,

  output logic                 noc_rsp_valid,
  input  logic                 noc_rsp_ready,
  output logic                 noc_rsp_last,
  output logic [2:0]           noc_rsp_type,
  output logic [ID_W-1:0]      noc_rsp_id,
  output logic [ADDR_W-1:0]    noc_rsp_addr,
  output logic [FLIT_W-1:0]    noc_rsp_data,

  output logic                 dfi_row_valid,
  output logic [2:0]           dfi_row_cmd,
  output logic [BANK_W-1:0]    dfi_row_bank,
  output logic [ROW_W-1:0]     dfi_row_addr,
  output logic                 dfi_col_valid,
  output logic                 dfi_col_cmd,
  output logic [BANK_W-1:0]    dfi_col_bank,
  output logic [COL_W-1:0]     dfi_col_addr,
  output logic                 dfi_rddata_en,
  input  logic [BEAT_W-1:0]    dfi_rddata,
  input  logic                 dfi_rddata_valid,
  output logic                 dfi_wrdata_en,
  output logic [BEAT_W-1:0]    dfi_wrdata,
  output logic                 dfi_init_start,
  output logic [1:0]           dfi_frequency,
  input  logic                 dfi_init_complete
);

  // --------------------------------------------------------------------------
  // Scan outputs, stitched after synthesis
  // --------------------------------------------------------------------------
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic ctl_clk;
  logic noc_clk_tree;
  logic clk_sel_b;
  logic leg_a_on;
  logic leg_b_on;
  logic leg_a_rst;
  logic leg_b_rst;

  dcc_reset_sync u_leg_a_reset_sync (
    .clk       (hbm_a),
    .rst_n     (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst       (leg_a_rst)
  );

  dcc_reset_sync u_leg_b_reset_sync (
    .clk       (hbm_b),
    .rst_n     (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst       (leg_b_rst)
  );

  dcc_clock_mux u_clock_mux (
    .hbm_a     (hbm_a),
    .hbm_b     (hbm_b),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .rst_a     (leg_a_rst),
    .rst_b     (leg_b_rst),
    .sel_b     (clk_sel_b),
    .a_on      (leg_a_on),
    .b_on      (leg_b_on),
    .clk_out   (ctl_clk)
  );

  dcc_test_clock_mux u_noc_clock_mux (
    .clk       (noc_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (noc_clk_tree)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic ctl_rst;
  logic noc_rst;
  logic both_rst;

  dcc_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst       (ctl_rst)
  );

  dcc_reset_sync u_noc_reset_sync (
    .clk       (noc_clk_tree),
    .rst_n     (noc_rst_n),
    .scan_mode (scan_mode),
    .rst       (noc_rst)
  );

  // Both resets together
  // Its input is low only while both pins are low, so two resets one after
  // the other never restart the fill records.
  dcc_reset_sync u_both_reset_sync (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n | noc_rst_n),
    .scan_mode (scan_mode),
    .rst       (both_rst)
  );

  // --------------------------------------------------------------------------
  // Reset bridge between the domains
  // --------------------------------------------------------------------------
  logic ctl_clr_req;
  logic ctl_clr_ack;
  logic noc_clr_req;
  logic noc_clr_ack;
  logic ctl_accepting;
  logic ctl_fifo_rclear;
  logic ctl_fifo_wclear;
  logic noc_fifo_rclear;
  logic noc_fifo_wclear;
  logic flush;
  logic inflight_idle;
  logic victim_resend;
  logic resend_done;
  logic noc_accept_en;
  logic noc_drain;
  logic ingress_idle;
  logic egress_idle;
  logic egress_empty;
  logic freelist_rebuild;
  logic ctl_hold;
  logic rsp_empty;

  reset_ctl u_reset_ctl (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .noc_clr_req    (noc_clr_req),
    .noc_clr_ack    (noc_clr_ack),
    .ctl_clr_req    (ctl_clr_req),
    .ctl_clr_ack    (ctl_clr_ack),
    .inflight_idle  (inflight_idle),
    .resend_done    (resend_done),
    .fifo_rclear    (ctl_fifo_rclear),
    .fifo_wclear    (ctl_fifo_wclear),
    .hold           (ctl_hold),
    .flush          (flush),
    .victim_resend  (victim_resend),
    .accepting      (ctl_accepting)
  );

  reset_noc u_reset_noc (
    .clk              (noc_clk_tree),
    .rst              (noc_rst),
    .ctl_clr_req      (ctl_clr_req),
    .ctl_clr_ack      (ctl_clr_ack),
    .noc_clr_req      (noc_clr_req),
    .noc_clr_ack      (noc_clr_ack),
    .ctl_accepting    (ctl_accepting),
    .ingress_idle     (ingress_idle),
    .egress_idle      (egress_idle),
    .rsp_empty        (rsp_empty),
    .egress_empty     (egress_empty),
    .fifo_rclear      (noc_fifo_rclear),
    .fifo_wclear      (noc_fifo_wclear),
    .drain            (noc_drain),
    .accept_en        (noc_accept_en),
    .freelist_rebuild (freelist_rebuild)
  );

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------
  logic       req_push;
  req_hdr_t   req_wdata;
  logic       req_full;
  logic       req_pop;
  req_hdr_t   req_rdata;
  logic       req_empty;

  logic       rsp_push;
  rsp_hdr_t   rsp_wdata;
  logic       rsp_full;
  logic [4:0] rsp_wfree;
  logic       rsp_pop;
  rsp_hdr_t   rsp_rdata;

  logic               wslot_push;
  logic [WSLOT_W-1:0] wslot_wdata;
  logic               wslot_full;
  logic               wslot_pop;
  logic [WSLOT_W-1:0] wslot_rdata;
  logic               wslot_empty;

  logic       rslot_push;
  rslot_ret_t rslot_wdata;
  logic       rslot_full;
  logic       rslot_pop;
  rslot_ret_t rslot_rdata;
  logic       rslot_empty;

  dcc_async_fifo #(.WIDTH($bits(req_hdr_t)), .DEPTH_LOG2(3)) u_req_fifo (
    .scan_en (scan_en),
    .wclk   (noc_clk_tree),
    .wclear (noc_fifo_wclear),
    .push   (req_push),
    .wdata  (req_wdata),
    .full   (req_full),
    .wfree  (),
    .rclk   (ctl_clk),
    .rclear (ctl_fifo_rclear),
    .pop    (req_pop),
    .rdata  (req_rdata),
    .empty  (req_empty)
  );

  dcc_async_fifo #(.WIDTH($bits(rsp_hdr_t)), .DEPTH_LOG2(4)) u_rsp_fifo (
    .scan_en (scan_en),
    .wclk   (ctl_clk),
    .wclear (ctl_fifo_wclear),
    .push   (rsp_push),
    .wdata  (rsp_wdata),
    .full   (rsp_full),
    .wfree  (rsp_wfree),
    .rclk   (noc_clk_tree),
    .rclear (noc_fifo_rclear),
    .pop    (rsp_pop),
    .rdata  (rsp_rdata),
    .empty  (rsp_empty)
  );

  dcc_async_fifo #(.WIDTH(WSLOT_W), .DEPTH_LOG2(3)) u_wslot_fifo (
    .scan_en (scan_en),
    .wclk   (ctl_clk),
    .wclear (ctl_fifo_wclear),
    .push   (wslot_push),
    .wdata  (wslot_wdata),
    .full   (wslot_full),
    .wfree  (),
    .rclk   (noc_clk_tree),
    .rclear (noc_fifo_rclear),
    .pop    (wslot_pop),
    .rdata  (wslot_rdata),
    .empty  (wslot_empty)
  );

  dcc_async_fifo #(.WIDTH($bits(rslot_ret_t)), .DEPTH_LOG2(3)) u_rslot_fifo (
    .scan_en (scan_en),
    .wclk   (noc_clk_tree),
    .wclear (noc_fifo_wclear),
    .push   (rslot_push),
    .wdata  (rslot_wdata),
    .full   (rslot_full),
    .wfree  (),
    .rclk   (ctl_clk),
    .rclear (ctl_fifo_rclear),
    .pop    (rslot_pop),
    .rdata  (rslot_rdata),
    .empty  (rslot_empty)
  );

  // --------------------------------------------------------------------------
  // Write-data RAM: 128 lines of {byte enables, data}
  // --------------------------------------------------------------------------
  logic                 wdram_wen;
  logic [WSLOT_W-1:0]   wdram_waddr;
  logic [UNIT_BITS-1:0] wdram_wdata;
  logic                 wdram_ren;
  logic [WSLOT_W-1:0]   wdram_raddr;
  logic [UNIT_BITS-1:0] wdram_rdata;

  for (genvar m = 0; m < 9; m++) begin : g_wdram
    mem_rf128x64 u_ram (
      .wclk  (noc_clk_tree),
      .wen   (wdram_wen),
      .waddr (wdram_waddr),
      .wdata (wdram_wdata[64*m +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (ctl_clk),
      .ren   (wdram_ren),
      .raddr (wdram_raddr),
      .rdata (wdram_rdata[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Response RAM: 64 lines of read or victim data
  // --------------------------------------------------------------------------
  // Macros 0 to 3 hold flit 0 and macros 4 to 7 flit 1. Each half has its
  // own read enable, so the egress can reread one half while the other
  // still holds a flit for the port.
  logic               rsram_wen;
  logic [RSLOT_W-1:0] rsram_waddr;
  logic [LINE_W-1:0]  rsram_wdata;
  logic [1:0]         rsram_ren;
  logic [RSLOT_W-1:0] rsram_raddr;
  logic [LINE_W-1:0]  rsram_rdata;

  for (genvar m = 0; m < 8; m++) begin : g_rsram
    mem_rf64x64 u_ram (
      .wclk  (ctl_clk),
      .wen   (rsram_wen),
      .waddr (rsram_waddr),
      .wdata (rsram_wdata[64*m +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (noc_clk_tree),
      .ren   (rsram_ren[m / 4]),
      .raddr (rsram_raddr),
      .rdata (rsram_rdata[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Victim RAM: 64 lines, west half and east half of the data
  // --------------------------------------------------------------------------
  logic               vram_ce;
  logic               vram_we;
  logic [VSLOT_W-1:0] vram_addr;
  logic [LINE_W-1:0]  vram_wdata;
  logic [LINE_W-1:0]  vram_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_vram
    mem_sp64x256 u_ram (
      .clk   (ctl_clk),
      .ce    (vram_ce),
      .we    (vram_we),
      .addr  (vram_addr),
      .wdata (vram_wdata[256*m +: 256]),
      .rdata (vram_rdata[256*m +: 256])
    );
  end

  // --------------------------------------------------------------------------
  // NoC side
  // --------------------------------------------------------------------------
  noc_ingress u_noc_ingress (
    .clk              (noc_clk_tree),
    .rst              (noc_rst),
    .scan_en          (scan_en),
    .noc_req_valid    (noc_req_valid),
    .noc_req_ready    (noc_req_ready),
    .noc_req_last     (noc_req_last),
    .noc_req_op       (noc_req_op),
    .noc_req_id       (noc_req_id),
    .noc_req_addr     (noc_req_addr),
    .noc_req_be       (noc_req_be),
    .noc_req_data     (noc_req_data),
    .accept_en        (noc_accept_en),
    .drain            (noc_drain),
    .idle             (ingress_idle),
    .freelist_rebuild (freelist_rebuild),
    .wdram_wen        (wdram_wen),
    .wdram_waddr      (wdram_waddr),
    .wdram_wdata      (wdram_wdata),
    .hdr_push         (req_push),
    .hdr              (req_wdata),
    .hdr_full         (req_full),
    .wslot_ret_pop    (wslot_pop),
    .wslot_ret_slot   (wslot_rdata),
    .wslot_ret_empty  (wslot_empty)
  );

  noc_egress u_noc_egress (
    .clk            (noc_clk_tree),
    .rst            (noc_rst),
    .scan_en        (scan_en),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_last   (noc_rsp_last),
    .noc_rsp_type   (noc_rsp_type),
    .noc_rsp_id     (noc_rsp_id),
    .noc_rsp_addr   (noc_rsp_addr),
    .noc_rsp_data   (noc_rsp_data),
    .drain          (noc_drain),
    .idle           (egress_idle),
    .empty          (egress_empty),
    .hdr_pop        (rsp_pop),
    .hdr            (rsp_rdata),
    .hdr_empty      (rsp_empty),
    .rsram_ren      (rsram_ren),
    .rsram_raddr    (rsram_raddr),
    .rsram_rdata    (rsram_rdata),
    .ret_push       (rslot_push),
    .ret            (rslot_wdata),
    .ret_full       (rslot_full)
  );

  // --------------------------------------------------------------------------
  // Controller side
  // --------------------------------------------------------------------------
  logic       mreq_valid;
  logic       mreq_ready;
  mshr_req_t  mreq;
  logic       mshr_idle;
  logic       sched_idle;
  logic       dfi_ready;
  timing_t    timing_a;
  timing_t    timing_b;
  logic       control_valid;
  logic       control_rate;
  logic       control_enable;
  logic       init_valid;
  logic [ROW_W-1:0] init_first;
  logic [ROW_W-1:0] init_last;
  logic       cfg_ack;

  logic       bq_push_valid;
  logic       bq_push_ready;
  bq_push_t   bq_push;
  logic       rd_issued_valid;
  logic [MSHR_W-1:0] rd_issued_entry;
  logic       wb_issued_valid;
  logic [MSHR_W-1:0] wb_issued_entry;
  logic       read_done_valid;
  logic [MSHR_W-1:0] read_done_entry;

  logic [MSHR_W-1:0] tag_entry;
  logic [TAG_W-1:0]  tag_value;
  logic [MSHR_W-1:0] info_entry;
  mshr_info_t        info;

  logic       burst_push;
  burst_t     burst;
  logic       dp_burst_ok;
  logic       wb_ready_valid;
  wb_ready_t  wb_ready;
  logic       wb_send_valid;
  logic [WB_W-1:0] wb_send_idx;
  logic       wb_send_init;
  logic       rsp_slot_free_valid;
  logic [RSLOT_W-1:0] rsp_slot_free;
  logic       vcredit_return;
  logic       rslot_ret_valid;
  rslot_ret_t rslot_ret_data;
  logic       vs_alloc_req;
  logic       vs_alloc_gnt;
  logic [RSLOT_W-1:0] vs_alloc_slot;

  logic       rp_valid;
  rp_out_t    rp_out;

  req_decode u_req_decode (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .hold           (ctl_hold),
    .flush          (flush),
    .hdr_pop        (req_pop),
    .hdr            (req_rdata),
    .hdr_empty      (req_empty),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq           (mreq),
    .mshr_idle      (mshr_idle),
    .sched_idle     (sched_idle),
    .dfi_ready      (dfi_ready),
    .timing_a       (timing_a),
    .timing_b       (timing_b),
    .control_valid  (control_valid),
    .control_rate   (control_rate),
    .control_enable (control_enable),
    .init_valid     (init_valid),
    .init_first     (init_first),
    .init_last      (init_last),
    .cfg_ack        (cfg_ack)
  );

  mshr u_mshr (
    .clk             (ctl_clk),
    .rst             (ctl_rst),
    .scan_en         (scan_en),
    .flush           (flush),
    .mreq_valid      (mreq_valid),
    .mreq_ready      (mreq_ready),
    .mreq            (mreq),
    .bq_push_valid   (bq_push_valid),
    .bq_push_ready   (bq_push_ready),
    .bq_push         (bq_push),
    .rd_issued_valid (rd_issued_valid),
    .rd_issued_entry (rd_issued_entry),
    .wb_issued_valid (wb_issued_valid),
    .wb_issued_entry (wb_issued_entry),
    .read_done_valid (read_done_valid),
    .read_done_entry (read_done_entry),
    .tag_entry       (tag_entry),
    .tag_value       (tag_value),
    .info_entry      (info_entry),
    .info            (info),
    .idle            (mshr_idle)
  );

  localparam int BQ_SLOT_W = $clog2(BANK_QUEUE_DEPTH);

  logic [NBANK-1:0]             bank_open;
  logic [NBANK*ROW_W-1:0]       open_row;
  logic [NBANK-1:0]             cand_col_valid;
  logic [NBANK*BQ_SLOT_W-1:0]   cand_col_slot;
  logic [NBANK*MSHR_W-1:0]      cand_col_entry;
  logic [NBANK*COL_W-1:0]       cand_col_col;
  logic [NBANK-1:0]             cand_col_rmw;
  logic [NBANK*NBANK-1:0]       cand_col_older;
  logic [NBANK-1:0]             cand_row_valid;
  logic [NBANK*ROW_W-1:0]       cand_row_addr;
  logic [NBANK*NBANK-1:0]       cand_row_older;
  logic                         bq_empty;
  logic                         bq_pop_valid;
  logic [BANK_W-1:0]            bq_pop_bank;
  logic [BQ_SLOT_W-1:0]         bq_pop_slot;

  bank_queue #(.DEPTH(BANK_QUEUE_DEPTH)) u_bank_queue (
    .clk             (ctl_clk),
    .rst             (ctl_rst),
    .scan_en         (scan_en),
    .flush           (flush),
    .push_valid      (bq_push_valid),
    .push_ready      (bq_push_ready),
    .push            (bq_push),
    .bank_open       (bank_open),
    .open_row        (open_row),
    .pop_valid       (bq_pop_valid),
    .pop_bank        (bq_pop_bank),
    .pop_slot        (bq_pop_slot),
    .col_valid       (cand_col_valid),
    .col_slot        (cand_col_slot),
    .col_entry       (cand_col_entry),
    .col_col         (cand_col_col),
    .col_rmw         (cand_col_rmw),
    .col_older       (cand_col_older),
    .row_valid       (cand_row_valid),
    .row_addr        (cand_row_addr),
    .row_older       (cand_row_older),
    .empty           (bq_empty)
  );

  scheduler #(.DEPTH(BANK_QUEUE_DEPTH)) u_scheduler (
    .clk                 (ctl_clk),
    .rst                 (ctl_rst),
    .scan_en             (scan_en),
    .flush               (flush),
    .timing_a            (timing_a),
    .timing_b            (timing_b),
    .control_valid       (control_valid),
    .control_rate        (control_rate),
    .control_enable      (control_enable),
    .init_valid          (init_valid),
    .init_first          (init_first),
    .init_last           (init_last),
    .cfg_ack             (cfg_ack),
    .dfi_ready           (dfi_ready),
    .sched_idle          (sched_idle),
    .inflight_idle       (inflight_idle),
    .bank_open           (bank_open),
    .open_row            (open_row),
    .col_valid           (cand_col_valid),
    .col_slot            (cand_col_slot),
    .col_entry           (cand_col_entry),
    .col_col             (cand_col_col),
    .col_rmw             (cand_col_rmw),
    .col_older           (cand_col_older),
    .row_valid           (cand_row_valid),
    .row_addr            (cand_row_addr),
    .row_older           (cand_row_older),
    .q_empty             (bq_empty),
    .pop_valid           (bq_pop_valid),
    .pop_bank            (bq_pop_bank),
    .pop_slot            (bq_pop_slot),
    .rd_issued_valid     (rd_issued_valid),
    .rd_issued_entry     (rd_issued_entry),
    .wb_issued_valid     (wb_issued_valid),
    .wb_issued_entry     (wb_issued_entry),
    .read_done_valid     (read_done_valid),
    .burst_push          (burst_push),
    .burst               (burst),
    .dp_burst_ok         (dp_burst_ok),
    .wb_ready_valid      (wb_ready_valid),
    .wb_ready            (wb_ready),
    .wb_send_valid       (wb_send_valid),
    .wb_send_idx         (wb_send_idx),
    .wb_send_init        (wb_send_init),
    .rsp_slot_free_valid (rsp_slot_free_valid),
    .rsp_slot_free       (rsp_slot_free),
    .vcredit_return      (vcredit_return),
    .vs_alloc_req        (vs_alloc_req),
    .vs_alloc_gnt        (vs_alloc_gnt),
    .vs_alloc_slot       (vs_alloc_slot),
    .rslot_pop           (rslot_pop),
    .rslot_data          (rslot_rdata),
    .rslot_empty         (rslot_empty),
    .rslot_ret_valid     (rslot_ret_valid),
    .rslot_ret_data      (rslot_ret_data),
    .clk_sel_b           (clk_sel_b),
    .leg_a_on            (leg_a_on),
    .leg_b_on            (leg_b_on),
    .dfi_row_valid       (dfi_row_valid),
    .dfi_row_cmd         (dfi_row_cmd),
    .dfi_row_bank        (dfi_row_bank),
    .dfi_row_addr        (dfi_row_addr),
    .dfi_col_valid       (dfi_col_valid),
    .dfi_col_cmd         (dfi_col_cmd),
    .dfi_col_bank        (dfi_col_bank),
    .dfi_col_addr        (dfi_col_addr),
    .dfi_rddata_en       (dfi_rddata_en),
    .dfi_init_start      (dfi_init_start),
    .dfi_frequency       (dfi_frequency),
    .dfi_init_complete   (dfi_init_complete)
  );

  read_path u_read_path (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .scan_en          (scan_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .burst_push       (burst_push),
    .burst            (burst),
    .tag_entry        (tag_entry),
    .tag_value        (tag_value),
    .out_valid        (rp_valid),
    .out              (rp_out)
  );

  merge_path u_merge_path (
    .clk                 (ctl_clk),
    .rst                 (ctl_rst),
    .both_rst            (both_rst),
    .scan_en             (scan_en),
    .flush               (flush),
    .in_valid            (rp_valid),
    .in                  (rp_out),
    .burst_push          (burst_push),
    .burst               (burst),
    .dp_burst_ok         (dp_burst_ok),
    .info_entry          (info_entry),
    .info                (info),
    .read_done_valid     (read_done_valid),
    .read_done_entry     (read_done_entry),
    .wdram_ren           (wdram_ren),
    .wdram_raddr         (wdram_raddr),
    .wdram_rdata         (wdram_rdata),
    .wslot_push          (wslot_push),
    .wslot_data          (wslot_wdata),
    .wslot_full          (wslot_full),
    .rsram_wen           (rsram_wen),
    .rsram_waddr         (rsram_waddr),
    .rsram_wdata         (rsram_wdata),
    .vram_ce             (vram_ce),
    .vram_we             (vram_we),
    .vram_addr           (vram_addr),
    .vram_wdata          (vram_wdata),
    .vram_rdata          (vram_rdata),
    .rsp_push            (rsp_push),
    .rsp_hdr             (rsp_wdata),
    .rsp_full            (rsp_full),
    .rsp_wfree           (rsp_wfree),
    .wb_ready_valid      (wb_ready_valid),
    .wb_ready            (wb_ready),
    .wb_send_valid       (wb_send_valid),
    .wb_send_idx         (wb_send_idx),
    .wb_send_init        (wb_send_init),
    .rsp_slot_free_valid (rsp_slot_free_valid),
    .rsp_slot_free       (rsp_slot_free),
    .vcredit_return      (vcredit_return),
    .rslot_ret_valid     (rslot_ret_valid),
    .rslot_ret_data      (rslot_ret_data),
    .victim_resend       (victim_resend),
    .resend_done         (resend_done),
    .vs_alloc_req        (vs_alloc_req),
    .vs_alloc_gnt        (vs_alloc_gnt),
    .vs_alloc_slot       (vs_alloc_slot),
    .dfi_wrdata_en       (dfi_wrdata_en),
    .dfi_wrdata          (dfi_wrdata)
  );

endmodule
