// ============================================================================
// miter.sv : req_decode and scheduler against mutant 8
// ============================================================================
package mutant8_pkg;
  import dcc_pkg::*;

  localparam int BANK_QUEUE_DEPTH = 3;
  localparam int SLOT_W           = $clog2(BANK_QUEUE_DEPTH);

  typedef struct packed {
    logic                    scan_en;
    logic                    hold;
    logic                    flush;
    req_hdr_t                hdr;
    logic                    hdr_empty;
    logic                    mreq_ready;
    logic                    mshr_idle;
    logic [NBANK-1:0]        col_valid;
    logic [NBANK*SLOT_W-1:0] col_slot;
    logic [NBANK*MSHR_W-1:0] col_entry;
    logic [NBANK*COL_W-1:0]  col_col;
    logic [NBANK-1:0]        col_rmw;
    logic [NBANK*NBANK-1:0]  col_older;
    logic [NBANK-1:0]        row_valid;
    logic [NBANK*ROW_W-1:0]  row_addr;
    logic [NBANK*NBANK-1:0]  row_older;
    logic                    q_empty;
    logic                    read_done_valid;
    logic                    dp_burst_ok;
    logic                    wb_ready_valid;
    wb_ready_t               wb_ready;
    logic                    rsp_slot_free_valid;
    logic [RSLOT_W-1:0]      rsp_slot_free;
    logic                    vcredit_return;
    logic                    vs_alloc_req;
    rslot_ret_t              rslot_data;
    logic                    rslot_empty;
    logic                    leg_a_on;
    logic                    leg_b_on;
    logic                    dfi_init_complete;
  } pair_in_t;

  typedef struct packed {
    logic                   hdr_pop;
    logic                   mreq_valid;
    mshr_req_t              mreq;
    timing_t                timing_a;
    timing_t                timing_b;
    logic                   control_rate;
    logic                   control_enable;
    logic                   init_valid;
    logic [ROW_W-1:0]       init_first;
    logic [ROW_W-1:0]       init_last;
    logic                   cfg_ack;
    logic                   dfi_ready;
    logic                   sched_idle;
    logic                   inflight_idle;
    logic [NBANK-1:0]       bank_open;
    logic [NBANK*ROW_W-1:0] open_row;
    logic                   pop_valid;
    logic [BANK_W-1:0]      pop_bank;
    logic [SLOT_W-1:0]      pop_slot;
    logic                   rd_issued_valid;
    logic [MSHR_W-1:0]      rd_issued_entry;
    logic                   wb_issued_valid;
    logic [MSHR_W-1:0]      wb_issued_entry;
    logic                   burst_push;
    burst_t                 burst;
    logic                   wb_send_valid;
    logic [WB_W-1:0]        wb_send_idx;
    logic                   wb_send_init;
    logic                   vs_alloc_gnt;
    logic [RSLOT_W-1:0]     vs_alloc_slot;
    logic                   rslot_pop;
    logic                   rslot_ret_valid;
    rslot_ret_t             rslot_ret_data;
    logic                   clk_sel_b;
    logic                   dfi_row_valid;
    logic [2:0]             dfi_row_cmd;
    logic [BANK_W-1:0]      dfi_row_bank;
    logic [ROW_W-1:0]       dfi_row_addr;
    logic                   dfi_col_valid;
    logic                   dfi_col_cmd;
    logic [BANK_W-1:0]      dfi_col_bank;
    logic [COL_W-1:0]       dfi_col_addr;
    logic                   dfi_rddata_en;
    logic                   dfi_init_start;
    logic [1:0]             dfi_frequency;
  } pair_out_t;

endpackage

module mutant8_pair
  import dcc_pkg::*;
  import mutant8_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  pair_in_t                inputs,
  output pair_out_t               observed
);

  logic control_valid;

  // Both forms of the decoder take the same connections
  `define DECODE_PORTS \
    .clk            (clk),                         \
    .rst            (rst),                         \
    .hold           (inputs.hold),                 \
    .flush          (inputs.flush),                \
    .hdr_pop        (observed.hdr_pop),            \
    .hdr            (inputs.hdr),                  \
    .hdr_empty      (inputs.hdr_empty),            \
    .mreq_valid     (observed.mreq_valid),         \
    .mreq_ready     (inputs.mreq_ready),           \
    .mreq           (observed.mreq),               \
    .mshr_idle      (inputs.mshr_idle),            \
    .sched_idle     (observed.sched_idle),         \
    .dfi_ready      (observed.dfi_ready),          \
    .timing_a       (observed.timing_a),           \
    .timing_b       (observed.timing_b),           \
    .control_valid  (control_valid),               \
    .control_rate   (observed.control_rate),       \
    .control_enable (observed.control_enable),     \
    .init_valid     (observed.init_valid),         \
    .init_first     (observed.init_first),         \
    .init_last      (observed.init_last),          \
    .cfg_ack        (observed.cfg_ack)

  // --------------------------------------------------------------------------
  // Request decode, original or mutated
  // --------------------------------------------------------------------------
  if (MUTANT) begin : g_decode
    req_decode_m8 u_req_decode (
      `DECODE_PORTS
    );
  end else begin : g_decode
    req_decode u_req_decode (
      `DECODE_PORTS
    );
  end

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  scheduler #(.DEPTH(BANK_QUEUE_DEPTH)) u_scheduler (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (inputs.scan_en),
    .flush               (inputs.flush),
    .timing_a            (observed.timing_a),
    .timing_b            (observed.timing_b),
    .control_valid       (control_valid),
    .control_rate        (observed.control_rate),
    .control_enable      (observed.control_enable),
    .init_valid          (observed.init_valid),
    .init_first          (observed.init_first),
    .init_last           (observed.init_last),
    .cfg_ack             (observed.cfg_ack),
    .dfi_ready           (observed.dfi_ready),
    .sched_idle          (observed.sched_idle),
    .inflight_idle       (observed.inflight_idle),
    .bank_open           (observed.bank_open),
    .open_row            (observed.open_row),
    .col_valid           (inputs.col_valid),
    .col_slot            (inputs.col_slot),
    .col_entry           (inputs.col_entry),
    .col_col             (inputs.col_col),
    .col_rmw             (inputs.col_rmw),
    .col_older           (inputs.col_older),
    .row_valid           (inputs.row_valid),
    .row_addr            (inputs.row_addr),
    .row_older           (inputs.row_older),
    .q_empty             (inputs.q_empty),
    .pop_valid           (observed.pop_valid),
    .pop_bank            (observed.pop_bank),
    .pop_slot            (observed.pop_slot),
    .rd_issued_valid     (observed.rd_issued_valid),
    .rd_issued_entry     (observed.rd_issued_entry),
    .wb_issued_valid     (observed.wb_issued_valid),
    .wb_issued_entry     (observed.wb_issued_entry),
    .read_done_valid     (inputs.read_done_valid),
    .burst_push          (observed.burst_push),
    .burst               (observed.burst),
    .dp_burst_ok         (inputs.dp_burst_ok),
    .wb_ready_valid      (inputs.wb_ready_valid),
    .wb_ready            (inputs.wb_ready),
    .wb_send_valid       (observed.wb_send_valid),
    .wb_send_idx         (observed.wb_send_idx),
    .wb_send_init        (observed.wb_send_init),
    .rsp_slot_free_valid (inputs.rsp_slot_free_valid),
    .rsp_slot_free       (inputs.rsp_slot_free),
    .vcredit_return      (inputs.vcredit_return),
    .vs_alloc_req        (inputs.vs_alloc_req),
    .vs_alloc_gnt        (observed.vs_alloc_gnt),
    .vs_alloc_slot       (observed.vs_alloc_slot),
    .rslot_pop           (observed.rslot_pop),
    .rslot_data          (inputs.rslot_data),
    .rslot_empty         (inputs.rslot_empty),
    .rslot_ret_valid     (observed.rslot_ret_valid),
    .rslot_ret_data      (observed.rslot_ret_data),
    .clk_sel_b           (observed.clk_sel_b),
    .leg_a_on            (inputs.leg_a_on),
    .leg_b_on            (inputs.leg_b_on),
    .dfi_row_valid       (observed.dfi_row_valid),
    .dfi_row_cmd         (observed.dfi_row_cmd),
    .dfi_row_bank        (observed.dfi_row_bank),
    .dfi_row_addr        (observed.dfi_row_addr),
    .dfi_col_valid       (observed.dfi_col_valid),
    .dfi_col_cmd         (observed.dfi_col_cmd),
    .dfi_col_bank        (observed.dfi_col_bank),
    .dfi_col_addr        (observed.dfi_col_addr),
    .dfi_rddata_en       (observed.dfi_rddata_en),
    .dfi_init_start      (observed.dfi_init_start),
    .dfi_frequency       (observed.dfi_frequency),
    .dfi_init_complete   (inputs.dfi_init_complete)
  );

  `undef DECODE_PORTS

endmodule

module mutant8_miter
  import dcc_pkg::*;
  import mutant8_pkg::*;
#(
  parameter bit LEMMAS = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  pair_in_t                inputs
);

  `define SAME(path) (u_original.path == u_mutated.path)

  // --------------------------------------------------------------------------
  // Two pairs on the same inputs
  // --------------------------------------------------------------------------
  pair_out_t original;
  pair_out_t mutated;

  mutant8_pair #(.MUTANT(1'b0)) u_original (.*, .observed(original));
  mutant8_pair #(.MUTANT(1'b1)) u_mutated  (.*, .observed(mutated));

  // --------------------------------------------------------------------------
  // Reset and start state
  // --------------------------------------------------------------------------
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  // Registers without reset, and refi_wait, which loads from the timing
  // registers while they reset, still hold power-up values after the first
  // reset. Both pairs take the same ones, as two builds of one chip would.
  always_comb begin
    if (age == 2'd0) begin
      assume (rst);
    end
    if (age == 2'd1) begin
      assume (`SAME(g_decode.u_req_decode.cur));
      assume (`SAME(u_scheduler.init_complete));
      assume (`SAME(u_scheduler.open_row));
      assume (`SAME(u_scheduler.wb_bank));
      assume (`SAME(u_scheduler.wb_col));
      assume (`SAME(u_scheduler.wb_entry));
      assume (`SAME(u_scheduler.wb_init));
      assume (`SAME(u_scheduler.wb_count));
      assume (`SAME(u_scheduler.ready_fifo));
      assume (`SAME(u_scheduler.init_open_seq));
      assume (`SAME(u_scheduler.init_write_seq));
      assume (`SAME(u_scheduler.init_close_seq));
      assume (`SAME(u_scheduler.init_col));
      assume (`SAME(u_scheduler.due_fifo));
      assume (`SAME(u_scheduler.refi_wait));
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  always_comb begin
    if (age != 2'd0) begin
      a_ports : assert (original == mutated);
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // The port check alone is not inductive. These add that every other
  // register of the two pairs agrees, and that the scheduler does not read
  // a control_valid held by the original alone. The bad case leaves them
  // out, so that it fails at the ports.
  if (LEMMAS) begin : g_lemmas
    // Codes of the scheduler's state_t
    localparam logic [3:0] STATE_OFF = 4'd0;
    localparam logic [3:0] STATE_RUN = 4'd1;

    logic held_original;
    logic held_mutated;
    logic launched;
    logic read_control;

    assign held_original = u_original.g_decode.u_req_decode.control_valid;
    assign held_mutated  = u_mutated.g_decode.u_req_decode.control_valid;
    assign launched      = u_original.g_decode.u_req_decode.launched;
    assign read_control  = !u_original.u_scheduler.cfg_ack
                        && (u_original.u_scheduler.state inside {STATE_OFF, STATE_RUN});

    always_comb begin
      if (age != 2'd0) begin
        a_held     : assert (!held_mutated || held_original);
        a_launched : assert (!held_original || launched);
        a_unread   : assert ((held_original == held_mutated) || !read_control);
        assert (`SAME(g_decode.u_req_decode.cur_valid));
        assert (`SAME(g_decode.u_req_decode.cur));
        assert (`SAME(g_decode.u_req_decode.launched));
        assert (`SAME(u_scheduler.init_complete));
        assert (`SAME(u_scheduler.row_recent));
        assert (`SAME(u_scheduler.rrd_wait));
        assert (`SAME(u_scheduler.faw_wait));
        assert (`SAME(u_scheduler.faw_ptr));
        assert (`SAME(u_scheduler.ccd_wait));
        assert (`SAME(u_scheduler.rd_wait));
        assert (`SAME(u_scheduler.wr_wait));
        assert (`SAME(u_scheduler.all_wait));
        assert (`SAME(u_scheduler.col_recent));
        assert (`SAME(u_scheduler.wb_state));
        assert (`SAME(u_scheduler.wb_bank));
        assert (`SAME(u_scheduler.wb_col));
        assert (`SAME(u_scheduler.wb_entry));
        assert (`SAME(u_scheduler.wb_init));
        assert (`SAME(u_scheduler.wb_count));
        assert (`SAME(u_scheduler.ready_fifo));
        assert (`SAME(u_scheduler.ready_rd));
        assert (`SAME(u_scheduler.ready_wr));
        assert (`SAME(u_scheduler.flush_q));
        assert (`SAME(u_scheduler.slot_free));
        assert (`SAME(u_scheduler.slot_next));
        assert (`SAME(u_scheduler.slot_avail));
        assert (`SAME(u_scheduler.vcredit));
        assert (`SAME(u_scheduler.inflight));
        assert (`SAME(u_scheduler.state));
        assert (`SAME(u_scheduler.switching));
        assert (`SAME(u_scheduler.target_rate));
        assert (`SAME(u_scheduler.cur_rate));
        assert (`SAME(u_scheduler.refi_wait));
        assert (`SAME(u_scheduler.ref_owed));
        assert (`SAME(u_scheduler.init_active));
        assert (`SAME(u_scheduler.init_open_seq));
        assert (`SAME(u_scheduler.init_write_seq));
        assert (`SAME(u_scheduler.init_close_seq));
        assert (`SAME(u_scheduler.init_col));
        assert (`SAME(u_scheduler.now));
        assert (`SAME(u_scheduler.due_fifo));
        assert (`SAME(u_scheduler.due_rd));
        assert (`SAME(u_scheduler.due_wr));
        assert (`SAME(u_scheduler.due_hit_last));
      end
    end

    for (genvar b = 0; b < NBANK; b++) begin : g_bank
      always_comb begin
        if (age != 2'd0) begin
          assert (`SAME(u_scheduler.g_bank[b].act_wait));
          assert (`SAME(u_scheduler.g_bank[b].pre_wait));
          assert (`SAME(u_scheduler.g_bank[b].rcd_wait));
        end
      end
    end
  end

  `undef SAME

endmodule
