// ============================================================================
// read_path.sv : DFI read registers, SEC-DED decode and tag check
// ============================================================================
module read_path
  import dcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [BEAT_W-1:0]   dfi_rddata,
  input  logic                dfi_rddata_valid,

  input  logic                burst_push,
  input  burst_t              burst,

  output logic [MSHR_W-1:0]   tag_entry,
  input  logic [TAG_W-1:0]    tag_value,

  output logic                out_valid,
  output rp_out_t             out
);

  localparam int CW_W  = 144;
  localparam int PL_W  = 135;
  localparam int CTX_N = RD_INFLIGHT_MAX;
  localparam int CTX_W = $clog2(CTX_N);

  // --------------------------------------------------------------------------
  // DFI read port registers
  // --------------------------------------------------------------------------
  logic [BEAT_W-1:0] port_data;
  logic              port_valid;

  always_ff @(posedge clk) begin
    port_data <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= dfi_rddata_valid;
  end

  // --------------------------------------------------------------------------
  // Burst context FIFO
  // --------------------------------------------------------------------------
  // The head belongs to the burst in stages 0 to 2. It is popped when beat 0
  // leaves stage 2, which is before the next burst reaches stage 1.
  logic [CTX_W:0]          ctx_wptr;
  logic [CTX_W:0]          ctx_rptr;
  logic                    ctx_pop;
  burst_t [CTX_N-1:0]      ctx_store;
  burst_t                  ctx_head;

  for (genvar e = 0; e < CTX_N; e++) begin : g_ctx
    logic entry_en;
    logic entry_clk;

    assign entry_en = burst_push & (ctx_wptr[CTX_W-1:0] == CTX_W'(e));

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_en),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    burst_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= burst;
    end

    assign ctx_store[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wptr <= '0;
      ctx_rptr <= '0;
    end else begin
      ctx_wptr <= ctx_wptr + (CTX_W + 1)'(burst_push);
      ctx_rptr <= ctx_rptr + (CTX_W + 1)'(ctx_pop);
    end
  end

  assign ctx_head  = ctx_store[ctx_rptr[CTX_W-1:0]];
  assign tag_entry = ctx_head.entry;

  // --------------------------------------------------------------------------
  // Beat capture
  // --------------------------------------------------------------------------
  logic              beat_odd;
  logic              take0;
  logic              take1;
  logic              stage1;
  logic              stage2;
  logic              stage3;
  logic [BEAT_W-1:0] beat0;
  logic [BEAT_W-1:0] beat1;
  logic              beat0_clk;
  logic              beat1_clk;

  assign take0 = port_valid & ~beat_odd;
  assign take1 = port_valid & beat_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_odd  <= 1'b0;
      stage1    <= 1'b0;
      stage2    <= 1'b0;
      stage3    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      beat_odd  <= beat_odd ^ port_valid;
      stage1    <= take0;
      stage2    <= stage1;
      stage3    <= stage2;
      out_valid <= stage3;
    end
  end

  assign ctx_pop = stage2;

  dcc_clock_gate u_beat0_gate (
    .clk     (clk),
    .en      (take0),
    .scan_en (scan_en),
    .gclk    (beat0_clk)
  );

  dcc_clock_gate u_beat1_gate (
    .clk     (clk),
    .en      (take1),
    .scan_en (scan_en),
    .gclk    (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= port_data;
  end

  always_ff @(posedge beat1_clk) begin
    beat1 <= port_data;
  end

  // --------------------------------------------------------------------------
  // Request tag, read one cycle ahead of the check
  // --------------------------------------------------------------------------
  logic [TAG_W-1:0] tag_q;

  always_ff @(posedge clk) begin
    tag_q <= tag_value;
  end

  // --------------------------------------------------------------------------
  // Decoders, one slice per half of the DFI pins
  // --------------------------------------------------------------------------
  // Half h carries codeword h in beat 0 and codeword h+2 in beat 1, which is
  // data[256h+255:256h] and meta[13h+12:13h].
  logic [1:0][8:0]   syn0_d;
  logic [1:0][8:0]   syn0_q;
  logic [1:0][8:0]   syn1_d;
  logic [1:0][8:0]   syn1_q;
  logic [1:0][134:0] fix0;
  logic [1:0][134:0] fix1;
  logic [1:0]        cor0;
  logic [1:0]        cor1;
  logic [1:0]        unc0;
  logic [1:0]        unc1;

  for (genvar h = 0; h < 2; h++) begin : g_half
    dcc_secded_dec u_dec_beat0 (
      .codeword      (beat0[CW_W*h +: CW_W]),
      .syndrome      (syn0_d[h]),
      .syndrome_q    (syn0_q[h]),
      .payload       (fix0[h]),
      .corrected     (cor0[h]),
      .uncorrectable (unc0[h])
    );

    dcc_secded_dec u_dec_beat1 (
      .codeword      (beat1[CW_W*h +: CW_W]),
      .syndrome      (syn1_d[h]),
      .syndrome_q    (syn1_q[h]),
      .payload       (fix1[h]),
      .corrected     (cor1[h]),
      .uncorrectable (unc1[h])
    );
  end

  always_ff @(posedge clk) begin
    syn0_q <= syn0_d;
    syn1_q <= syn1_d;
  end

  // --------------------------------------------------------------------------
  // Stage 2: beat 0 corrected, tag check
  // --------------------------------------------------------------------------
  // Each half of the output loads in its own stage and is read by the merge
  // path only in the cycle that out_valid is high.
  logic [META_W-1:0] meta_fixed;
  logic              hit_d;
  logic              half0_clk;
  logic [BEAT_W-1:0] raw0_q;
  logic [1:0][121:0] data0_q;
  logic [META_W-1:0] meta_q;
  logic              hit_q;
  logic              cor0_q;
  logic              unc0_q;
  burst_t            ctx_q;

  assign meta_fixed = {fix0[1][134:122], fix0[0][134:122]};
  assign hit_d      = meta_fixed[24] & (meta_fixed[TAG_W-1:0] == tag_q);

  dcc_clock_gate u_half0_gate (
    .clk     (clk),
    .en      (stage2),
    .scan_en (scan_en),
    .gclk    (half0_clk)
  );

  always_ff @(posedge half0_clk) begin
    raw0_q[CW_W-1:PL_W]        <= beat0[CW_W-1:PL_W];
    raw0_q[BEAT_W-1:CW_W+PL_W] <= beat0[BEAT_W-1:CW_W+PL_W];
    data0_q[0]                 <= fix0[0][121:0];
    data0_q[1]                 <= fix0[1][121:0];
    meta_q                     <= meta_fixed;
    hit_q                      <= hit_d;
    cor0_q                     <= |cor0;
    unc0_q                     <= |unc0;
    ctx_q                      <= ctx_head;
  end

  // Only the check bits are registered as read. The decoder flips no payload
  // bit of an uncorrectable codeword, so the corrected registers stand in for
  // the raw payload.
  assign raw0_q[PL_W-1:0]         = {meta_q[12:0], data0_q[0]};
  assign raw0_q[CW_W+PL_W-1:CW_W] = {meta_q[25:13], data0_q[1]};

  // --------------------------------------------------------------------------
  // Stage 3: beat 1 corrected
  // --------------------------------------------------------------------------
  logic              half1_clk;
  logic [BEAT_W-1:0] raw1_q;
  logic [1:0][133:0] data1_q;
  logic              cor1_q;
  logic              unc1_q;
  logic [1:0]        pad_unused;

  // Bit 134 of codewords 2 and 3 is a constant zero pad. Its raw register
  // is kept, since no corrected register holds it.
  assign pad_unused = {fix1[1][134], fix1[0][134]};

  dcc_clock_gate u_half1_gate (
    .clk     (clk),
    .en      (stage3),
    .scan_en (scan_en),
    .gclk    (half1_clk)
  );

  always_ff @(posedge half1_clk) begin
    raw1_q[CW_W-1:PL_W-1]        <= beat1[CW_W-1:PL_W-1];
    raw1_q[BEAT_W-1:CW_W+PL_W-1] <= beat1[BEAT_W-1:CW_W+PL_W-1];
    data1_q[0]                   <= fix1[0][133:0];
    data1_q[1]                   <= fix1[1][133:0];
    cor1_q                       <= |cor1;
    unc1_q                       <= |unc1;
  end

  // corrected payload below the pads
  assign raw1_q[PL_W-2:0]         = data1_q[0];
  assign raw1_q[CW_W+PL_W-2:CW_W] = data1_q[1];

  // --------------------------------------------------------------------------
  // Output record
  // --------------------------------------------------------------------------
  assign out.ctx           = ctx_q;
  assign out.raw           = {raw1_q, raw0_q};
  assign out.data          = {data1_q[1], data0_q[1], data1_q[0], data0_q[0]};
  assign out.meta          = meta_q;
  assign out.hit           = hit_q;
  assign out.uncorrectable = unc0_q | unc1_q;
  assign out.corrected     = cor0_q | cor1_q;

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
      a_beat_pair : assert (!stage1 || take1);
      a_context   : assert (!take0 || ctx_wptr != ctx_rptr);
      a_overflow  : assert (!burst_push || ctx_wptr != (ctx_rptr ^ (CTX_W + 1)'(CTX_N)));
    end
  end

  // Beat 0 registered at the port in cycle 0 reaches the merge stage in
  // cycle 4 with nothing that can hold it, so the merge path writes its line
  // in cycle 5.
  a_latency : assert property (@(posedge clk) disable iff (rst || !reset_seen)
                $past(take0, 4) |-> out_valid);

endmodule
