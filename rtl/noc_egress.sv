// ============================================================================
// noc_egress.sv : response port fed from the response RAM
// ============================================================================
module noc_egress
  import dcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  output logic                 noc_rsp_valid,
  input  logic                 noc_rsp_ready,
  output logic                 noc_rsp_last,
  output logic [2:0]           noc_rsp_type,
  output logic [ID_W-1:0]      noc_rsp_id,
  output logic [ADDR_W-1:0]    noc_rsp_addr,
  output logic [FLIT_W-1:0]    noc_rsp_data,

  input  logic                 drain,
  output logic                 idle,
  output logic                 empty,

  output logic                 hdr_pop,
  input  rsp_hdr_t             hdr,
  input  logic                 hdr_empty,

  output logic [1:0]           rsram_ren,
  output logic [RSLOT_W-1:0]   rsram_raddr,
  input  logic [LINE_W-1:0]    rsram_rdata,

  output logic                 ret_push,
  output rslot_ret_t           ret,
  input  logic                 ret_full
);

  // --------------------------------------------------------------------------
  // Header queue, two places
  // --------------------------------------------------------------------------
  // Each half of the response RAM holds one flit and keeps it on its outputs
  // until the port register takes it. The lower half is read for the next
  // packet as soon as flit 0 has left, and the upper half as soon as flit 1
  // has left, so packets follow each other without a gap. lo_read and hi_read
  // say that the half holds the flit of that place, lo_sent that flit 0 of
  // place 0 is in the port register.
  rsp_hdr_t head;
  rsp_hdr_t next;
  logic     head_valid;
  logic     next_valid;
  logic     head_lo_read;
  logic     head_hi_read;
  logic     head_lo_sent;
  logic     next_lo_read;
  logic     next_hi_read;

  logic head_data;
  logic next_data;

  assign head_data = head_valid & ((head.rtype == RSP_DATA) | (head.rtype == RSP_VICTIM));
  assign next_data = next_valid & ((next.rtype == RSP_DATA) | (next.rtype == RSP_VICTIM));

  // --------------------------------------------------------------------------
  // Response RAM reads
  // --------------------------------------------------------------------------
  logic read_head_lo;
  logic read_head_hi;
  logic read_next_lo;
  logic read_next_hi;

  assign read_head_lo = head_data & ~head_lo_read;
  assign read_head_hi = head_data & ~head_hi_read;
  assign read_next_lo = next_data & ~next_lo_read & ~drain & (~head_data | (head_lo_sent & head_hi_read));
  assign read_next_hi = next_data & ~next_hi_read & ~drain & ~head_data;

  assign rsram_ren[0] = read_head_lo | read_next_lo;
  assign rsram_ren[1] = read_head_hi | read_next_hi;
  assign rsram_raddr  = (read_next_lo | read_next_hi) ? next.rslot : head.rslot;

  // --------------------------------------------------------------------------
  // Port register load
  // --------------------------------------------------------------------------
  logic send_single;
  logic send_first;
  logic send_second;
  logic need_ret;
  logic victim_ret;
  logic ret_pending;
  logic ret_wait;
  logic candidate;
  logic out_load;
  logic retire;

  assign send_single = head_valid & ~head_data;
  assign send_first  = head_data & ~head_lo_sent & head_lo_read;
  assign send_second = head_data & head_lo_sent & head_hi_read;
  assign need_ret    = send_second & ((head.rtype == RSP_VICTIM) | head.last_use);
  assign victim_ret  = need_ret & (head.rtype == RSP_VICTIM);

  // A drain finishes a packet whose flit 0 has left and starts no other
  assign candidate   = ((send_single | send_first) & ~drain) | (send_second & ~(need_ret & (ret_pending | ret_wait)));
  assign out_load    = candidate & (~noc_rsp_valid | noc_rsp_ready);
  assign retire      = out_load & (send_single | send_second);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic              out_clk;
  logic              notice;
  logic [FLIT_W-1:0] out_data;

  // MISS and WMISS carry their fill record in data[8:0]
  assign notice   = (head.rtype == RSP_MISS) | (head.rtype == RSP_WMISS);
  assign out_data = send_first ? rsram_rdata[FLIT_W-1:0]
                  : send_second ? rsram_rdata[LINE_W-1:FLIT_W]
                  : FLIT_W'(notice ? head.record : 9'd0);

  dcc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    noc_rsp_id   <= (head.rtype == RSP_VICTIM) ? '0 : head.id;
    noc_rsp_addr <= head.addr;
    noc_rsp_data <= out_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_rsp_valid <= 1'b0;
      noc_rsp_last  <= 1'b0;
      noc_rsp_type  <= RSP_DATA;
    end else begin
      noc_rsp_valid <= out_load | (noc_rsp_valid & ~noc_rsp_ready);
      noc_rsp_last  <= out_load ? ~send_first : noc_rsp_last;
      noc_rsp_type  <= out_load ? head.rtype : noc_rsp_type;
    end
  end

  // --------------------------------------------------------------------------
  // Response-slot return
  // --------------------------------------------------------------------------
  // The slot goes back after its last flit has left the RAM outputs. It is
  // held one cycle in a register to keep noc_rsp_ready out of the crossing.
  // A VICTIM slot goes back only once its last flit has been accepted,
  // because the controller frees the retained victim then, and a NoC reset
  // drops a flit still waiting in the port register.
  logic rsp_accepted;

  assign rsp_accepted = noc_rsp_valid & noc_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_wait    <= 1'b0;
      ret_pending <= 1'b0;
      ret         <= '0;
    end else begin
      ret_wait    <= ~drain & ((out_load & victim_ret) | (ret_wait & ~rsp_accepted));
      ret_pending <= ~drain & ((out_load & need_ret & ~victim_ret) | (ret_wait & rsp_accepted) | (ret_pending & ret_full));
      ret         <= (out_load & need_ret) ? {head.rtype == RSP_VICTIM, head.rslot} : ret;
    end
  end

  assign ret_push = ret_pending & ~ret_full;

  // --------------------------------------------------------------------------
  // Queue update
  // --------------------------------------------------------------------------
  logic keep_head;
  logic keep_next;
  logic shift;
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign hdr_pop   = ~hdr_empty & ~drain & ~next_valid;
  assign keep_head = head_valid & ~retire & ~(drain & ~head_lo_sent);
  assign keep_next = next_valid & ~drain;
  assign shift     = retire & keep_next;
  assign head_load = ~keep_head & (shift | hdr_pop);
  assign next_load = hdr_pop & (keep_head | shift);

  dcc_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  dcc_clock_gate u_next_gate (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= shift ? next : hdr;
  end

  always_ff @(posedge next_clk) begin
    next <= hdr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      head_lo_read <= 1'b0;
      head_hi_read <= 1'b0;
      head_lo_sent <= 1'b0;
      next_valid   <= 1'b0;
      next_lo_read <= 1'b0;
      next_hi_read <= 1'b0;
    end else begin
      head_valid   <= keep_head | shift | hdr_pop;
      head_lo_read <= keep_head ? (head_lo_read | read_head_lo) : shift & (next_lo_read | read_next_lo);
      head_hi_read <= keep_head ? (head_hi_read | read_head_hi) : shift & (next_hi_read | read_next_hi);
      head_lo_sent <= keep_head & (head_lo_sent | (out_load & send_first));
      next_valid   <= (keep_next & ~retire) | next_load;
      next_lo_read <= keep_next & ~retire & (next_lo_read | read_next_lo);
      next_hi_read <= keep_next & ~retire & (next_hi_read | read_next_hi);
    end
  end

  assign idle  = drain & ~noc_rsp_valid & ~(head_valid & head_lo_sent) & ~ret_pending;
  assign empty = ~head_valid & ~next_valid & ~noc_rsp_valid;

endmodule
