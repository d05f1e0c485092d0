// ============================================================================
// req_decode.sv : request decode and configuration registers
// ============================================================================
module req_decode
  import dcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             flush,

  output logic             hdr_pop,
  input  req_hdr_t         hdr,
  input  logic             hdr_empty,

  output logic             mreq_valid,
  input  logic             mreq_ready,
  output mshr_req_t        mreq,

  input  logic             mshr_idle,
  input  logic             sched_idle,
  input  logic             dfi_ready,

  output timing_t          timing_a,
  output timing_t          timing_b,
  output logic             control_valid,
  output logic             control_rate,
  output logic             control_enable,
  output logic             init_valid,
  output logic [ROW_W-1:0] init_first,
  output logic [ROW_W-1:0] init_last,
  input  logic             cfg_ack
);

  // --------------------------------------------------------------------------
  // Current request
  // --------------------------------------------------------------------------
  logic       cur_valid;
  req_hdr_t   cur;
  logic       is_config;
  logic       launched;
  logic       apply;
  logic       launch;
  logic       config_done;
  logic       advance;
  logic       barrier_clear;

  // Before the DFI has started nothing issues, so the requests ahead of a
  // CONFIG could never complete. They wait in the miss-status file and the
  // bank queues, and the CONFIG takes effect at once. dfi_ready also falls
  // in a rate switch, while the launched CONTROL holds this stage anyway.
  assign barrier_clear = !dfi_ready || (mshr_idle && sched_idle);

  assign is_config   = cur.op == OP_CONFIG;
  assign apply       = cur_valid && is_config && !launched && !flush && barrier_clear;
  assign launch      = apply && ((cur.addr[3:0] == CFG_CONTROL) || ((cur.addr[3:0] == CFG_INIT) && cur.cfg[32]));
  assign config_done = (apply && !launch) || (launched && cfg_ack);
  assign mreq_valid  = cur_valid && !is_config && !flush;
  assign advance     = config_done || (mreq_valid && mreq_ready);
  assign hdr_pop     = !hdr_empty && !hold && !flush && (!cur_valid || advance);

  // A CONFIG already handed to the scheduler survives a flush, so that its
  // acknowledgement is never taken for a later one.
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (flush && !launched) begin
      cur_valid <= 1'b0;
    end else if (hdr_pop) begin
      cur_valid <= 1'b1;
    end else if (advance) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_pop) begin
      cur <= hdr;
    end
  end

  assign mreq.op    = cur.op;
  assign mreq.id    = cur.id;
  assign mreq.tag   = cur.addr[ADDR_W-1:UNIT_W];
  assign mreq.unit  = cur.addr[UNIT_W-1:0];
  assign mreq.wslot = cur.wslot;
  assign mreq.full  = cur.full;

  // --------------------------------------------------------------------------
  // Timing registers
  // --------------------------------------------------------------------------
  // tRL and tWL are held at 2 or more. Write beat 0 follows its WR by two
  // cycles at the earliest, and the write-data word of a fused write reaches
  // the merge stage in time only for read beats two or more cycles after
  // the RD.
  localparam logic [7:0] T_RL_MIN = 8'd2;
  localparam logic [7:0] T_WL_MIN = 8'd2;

  logic       write_a;
  logic       write_b;
  logic [1:0] field_group;

  assign write_a     = apply && (cur.addr[3:2] == 2'b00) && (cur.addr[1:0] != 2'b11);
  assign write_b     = apply && (cur.addr[3:2] == 2'b01) && (cur.addr[1:0] != 2'b11);
  assign field_group = cur.addr[1:0];

  function automatic timing_t write_fields(input timing_t old, input logic [1:0] group, input logic [63:0] value);
    timing_t result;
    result = old;
    case (group)
      2'd0: begin
        result.t_rcd = value[7:0];
        result.t_rp  = value[15:8];
        result.t_ras = value[23:16];
        result.t_rc  = value[31:24];
        result.t_rrd = value[39:32];
        result.t_faw = value[47:40];
        result.t_rl  = (value[55:48] < T_RL_MIN) ? T_RL_MIN : value[55:48];
        result.t_wl  = (value[63:56] < T_WL_MIN) ? T_WL_MIN : value[63:56];
      end
      2'd1: begin
        result.t_ccd = value[7:0];
        result.t_wr  = value[15:8];
        result.t_rtp = value[23:16];
        result.t_wtr = value[31:24];
        result.t_rtw = value[39:32];
        result.t_rfc = value[51:40];
        result.t_xs  = value[63:52];
      end
      default: begin
        result.t_refi = value[15:0];
      end
    endcase
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      timing_a.t_rcd  <= 8'd12;
      timing_a.t_rp   <= 8'd12;
      timing_a.t_ras  <= 8'd27;
      timing_a.t_rc   <= 8'd39;
      timing_a.t_rrd  <= 8'd4;
      timing_a.t_faw  <= 8'd16;
      timing_a.t_rl   <= 8'd16;
      timing_a.t_wl   <= 8'd8;
      timing_a.t_ccd  <= 8'd2;
      timing_a.t_wr   <= 8'd13;
      timing_a.t_rtp  <= 8'd6;
      timing_a.t_wtr  <= 8'd8;
      timing_a.t_rtw  <= 8'd10;
      timing_a.t_rfc  <= 12'd280;
      timing_a.t_xs   <= 12'd300;
      timing_a.t_refi <= 16'd3120;
      timing_b.t_rcd  <= 8'd9;
      timing_b.t_rp   <= 8'd9;
      timing_b.t_ras  <= 8'd20;
      timing_b.t_rc   <= 8'd29;
      timing_b.t_rrd  <= 8'd3;
      timing_b.t_faw  <= 8'd12;
      timing_b.t_rl   <= 8'd12;
      timing_b.t_wl   <= 8'd6;
      timing_b.t_ccd  <= 8'd2;
      timing_b.t_wr   <= 8'd10;
      timing_b.t_rtp  <= 8'd5;
      timing_b.t_wtr  <= 8'd6;
      timing_b.t_rtw  <= 8'd8;
      timing_b.t_rfc  <= 12'd210;
      timing_b.t_xs   <= 12'd225;
      timing_b.t_refi <= 16'd2340;
    end else begin
      if (write_a) begin
        timing_a <= write_fields(timing_a, field_group, cur.cfg);
      end
      if (write_b) begin
        timing_b <= write_fields(timing_b, field_group, cur.cfg);
      end
    end
  end

  // --------------------------------------------------------------------------
  // CONTROL and INIT requests to the scheduler
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      launched       <= 1'b0;
      control_valid  <= 1'b0;
      control_rate   <= 1'b0;
      control_enable <= 1'b0;
      init_valid     <= 1'b0;
      init_first     <= '0;
      init_last      <= '0;
    end else if (launch) begin
      launched <= 1'b1;
      if (cur.addr[3:0] == CFG_CONTROL) begin
        control_valid  <= 1'b1;
        control_rate   <= cur.cfg[0];
        control_enable <= cur.cfg[1];
      end else begin
        init_valid <= 1'b1;
        init_first <= cur.cfg[13:0];
        init_last  <= cur.cfg[29:16];
      end
    end else if (cfg_ack) begin
      launched      <= 1'b0;
      control_valid <= 1'b0;
      init_valid    <= 1'b0;
    end
  end

endmodule
