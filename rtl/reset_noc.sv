// ============================================================================
// reset_noc.sv : NoC side of the reset-clear handshake
// ============================================================================
module reset_noc (
  input  logic clk,
  input  logic rst,

  input  logic ctl_clr_req,
  input  logic ctl_clr_ack,
  output logic noc_clr_req,
  output logic noc_clr_ack,
  input  logic ctl_accepting,

  input  logic ingress_idle,
  input  logic egress_idle,
  input  logic rsp_empty,
  input  logic egress_empty,

  output logic fifo_rclear,
  output logic fifo_wclear,
  output logic drain,
  output logic accept_en,
  output logic freelist_rebuild
);

  // --------------------------------------------------------------------------
  // Crossing inputs
  // --------------------------------------------------------------------------
  logic ctl_req_seen;
  logic ctl_ack_seen;
  logic ctl_accepting_seen;

  dcc_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({ctl_accepting, ctl_clr_ack, ctl_clr_req}),
    .q   ({ctl_accepting_seen, ctl_ack_seen, ctl_req_seen})
  );

  // --------------------------------------------------------------------------
  // Own request: clear the controller side after a NoC reset
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    OWN_WAIT_ACK     = 2'd0,
    OWN_CLEAR        = 2'd1,
    OWN_WAIT_RELEASE = 2'd2,
    OWN_DONE         = 2'd3
  } own_state_t;

  own_state_t own_state;
  own_state_t own_next;
  logic [1:0] own_count;

  always_comb begin
    own_next = own_state;
    case (own_state)
      OWN_WAIT_ACK:     if (ctl_ack_seen) own_next = OWN_CLEAR;
      OWN_CLEAR:        if (own_count == 2'd3) own_next = OWN_WAIT_RELEASE;
      OWN_WAIT_RELEASE: if (!ctl_ack_seen) own_next = OWN_DONE;
      default:          own_next = OWN_DONE;
    endcase
  end

  // --------------------------------------------------------------------------
  // Serving a controller reset
  // --------------------------------------------------------------------------
  // The request stays latched here from the first cycle it is seen until the
  // controller drops it, however long the drain waits on noc_rsp_ready.
  typedef enum logic [1:0] {
    SRV_IDLE  = 2'd0,
    SRV_DRAIN = 2'd1,
    SRV_CLEAR = 2'd2,
    SRV_ACK   = 2'd3
  } serve_state_t;

  serve_state_t serve_state;
  serve_state_t serve_next;
  logic [1:0]   serve_count;

  always_comb begin
    serve_next = serve_state;
    case (serve_state)
      SRV_IDLE:  if (ctl_req_seen) serve_next = SRV_DRAIN;
      SRV_DRAIN: if (ingress_idle && egress_idle) serve_next = SRV_CLEAR;
      SRV_CLEAR: if (serve_count == 2'd3) serve_next = SRV_ACK;
      default:   if (!ctl_req_seen) serve_next = SRV_IDLE;
    endcase
  end

  // --------------------------------------------------------------------------
  // State and registered outputs
  // --------------------------------------------------------------------------
  logic       own_holding;
  logic       serve_clearing;
  logic       link_up;
  logic       port_ready;
  logic       rebuild_needed;
  logic       resend_wait;
  logic [1:0] settle_count;

  assign own_holding    = (own_next == OWN_WAIT_ACK) | (own_next == OWN_CLEAR);
  assign serve_clearing = (serve_next == SRV_CLEAR) | (serve_next == SRV_ACK);
  assign link_up        = (own_next == OWN_DONE) & (serve_next == SRV_IDLE) & ~ctl_req_seen & ctl_accepting_seen;
  assign port_ready     = link_up & ~resend_wait;

  // Victims resent by the controller after a NoC reset must leave the port
  // before ready rises. The controller reports accepting only after their
  // headers are in the response FIFO, and the FIFO's empty flag can trail
  // the accepting flag by two cycles, so the check starts on the third
  // cycle of link_up.
  always_ff @(posedge clk) begin
    if (rst) begin
      resend_wait  <= 1'b1;
      settle_count <= 2'd0;
    end else begin
      resend_wait  <= resend_wait & ~(link_up & (settle_count == 2'd3) & rsp_empty & egress_empty);
      settle_count <= ~link_up ? 2'd0 : (settle_count == 2'd3) ? 2'd3 : settle_count + 2'd1;
    end
  end

  // drain rises one cycle after accept_en falls, so the ready register is
  // already low when the ingress starts to look for a packet boundary.
  // The free list is rebuilt once after every handshake, and accept_en
  // rises the cycle after, so the first slot is picked from the new list.
  always_ff @(posedge clk) begin
    if (rst) begin
      own_state        <= OWN_WAIT_ACK;
      own_count        <= 2'd0;
      serve_state      <= SRV_IDLE;
      serve_count      <= 2'd0;
      noc_clr_req      <= 1'b1;
      noc_clr_ack      <= 1'b0;
      fifo_rclear      <= 1'b1;
      fifo_wclear      <= 1'b0;
      drain            <= 1'b0;
      rebuild_needed   <= 1'b1;
      freelist_rebuild <= 1'b0;
      accept_en        <= 1'b0;
    end else begin
      own_state        <= own_next;
      own_count        <= (own_state == OWN_CLEAR) ? own_count + 2'd1 : 2'd0;
      serve_state      <= serve_next;
      serve_count      <= (serve_state == SRV_CLEAR) ? serve_count + 2'd1 : 2'd0;
      noc_clr_req      <= own_holding;
      noc_clr_ack      <= serve_next == SRV_ACK;
      fifo_rclear      <= own_holding | serve_clearing;
      fifo_wclear      <= (own_next == OWN_CLEAR) | serve_clearing;
      drain            <= serve_state != SRV_IDLE;
      rebuild_needed   <= (rebuild_needed & ~port_ready) | (serve_next == SRV_DRAIN);
      freelist_rebuild <= port_ready & rebuild_needed;
      accept_en        <= port_ready & ~rebuild_needed;
    end
  end

endmodule
