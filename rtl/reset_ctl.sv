// ============================================================================
// reset_ctl.sv : controller side of the reset-clear handshake
// ============================================================================
module reset_ctl (
  input  logic clk,
  input  logic rst,

  input  logic noc_clr_req,
  input  logic noc_clr_ack,
  output logic ctl_clr_req,
  output logic ctl_clr_ack,

  input  logic inflight_idle,
  input  logic resend_done,

  output logic fifo_rclear,
  output logic fifo_wclear,
  output logic hold,
  output logic flush,
  output logic victim_resend,
  output logic accepting
);

  // --------------------------------------------------------------------------
  // Crossing inputs
  // --------------------------------------------------------------------------
  logic noc_req_seen;
  logic noc_ack_seen;

  dcc_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({noc_clr_ack, noc_clr_req}),
    .q   ({noc_ack_seen, noc_req_seen})
  );

  // --------------------------------------------------------------------------
  // Own request: clear the NoC side after a controller reset
  // --------------------------------------------------------------------------
  // The write sides are cleared only once the NoC side holds its read sides
  // empty, so no reader sees a write pointer jump back to zero.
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
      OWN_WAIT_ACK:     if (noc_ack_seen) own_next = OWN_CLEAR;
      OWN_CLEAR:        if (own_count == 2'd3) own_next = OWN_WAIT_RELEASE;
      OWN_WAIT_RELEASE: if (!noc_ack_seen) own_next = OWN_DONE;
      default:          own_next = OWN_DONE;
    endcase
  end

  // --------------------------------------------------------------------------
  // Serving a NoC-side reset
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SRV_IDLE    = 3'd0,
    SRV_FLUSH   = 3'd1,
    SRV_CLEAR   = 3'd2,
    SRV_ACK     = 3'd3,
    SRV_RELEASE = 3'd4,
    SRV_RESEND  = 3'd5
  } serve_state_t;

  serve_state_t serve_state;
  serve_state_t serve_next;
  logic [1:0]   serve_count;

  // The resend engine needs a cycle after victim_resend to load its
  // pointers, so resend_done is sampled from the second cycle on.
  always_comb begin
    serve_next = serve_state;
    case (serve_state)
      SRV_IDLE:    if (noc_req_seen) serve_next = SRV_FLUSH;
      SRV_FLUSH:   if (inflight_idle) serve_next = SRV_CLEAR;
      SRV_CLEAR:   if (serve_count == 2'd3) serve_next = SRV_ACK;
      SRV_ACK:     if (!noc_req_seen) serve_next = SRV_RELEASE;
      SRV_RELEASE: serve_next = SRV_RESEND;
      SRV_RESEND: begin
        if (noc_req_seen) begin
          serve_next = SRV_FLUSH;
        end else if (resend_done && serve_count != 2'd0) begin
          serve_next = SRV_IDLE;
        end
      end
      default:     serve_next = SRV_IDLE;
    endcase
  end

  // --------------------------------------------------------------------------
  // State and registered outputs
  // --------------------------------------------------------------------------
  logic own_holding;
  logic serve_clearing;

  assign own_holding    = (own_next == OWN_WAIT_ACK) | (own_next == OWN_CLEAR);
  assign serve_clearing = (serve_next == SRV_CLEAR) | (serve_next == SRV_ACK);

  always_ff @(posedge clk) begin
    if (rst) begin
      own_state     <= OWN_WAIT_ACK;
      own_count     <= 2'd0;
      serve_state   <= SRV_IDLE;
      serve_count   <= 2'd0;
      ctl_clr_req   <= 1'b1;
      ctl_clr_ack   <= 1'b0;
      fifo_rclear   <= 1'b1;
      fifo_wclear   <= 1'b0;
      hold          <= 1'b1;
      flush         <= 1'b0;
      victim_resend <= 1'b0;
      accepting     <= 1'b0;
    end else begin
      own_state     <= own_next;
      own_count     <= (own_state == OWN_CLEAR) ? own_count + 2'd1 : 2'd0;
      serve_state   <= serve_next;
      serve_count   <= (serve_next != serve_state) ? 2'd0 : (serve_count == 2'd3) ? 2'd3 : serve_count + 2'd1;
      ctl_clr_req   <= own_holding;
      ctl_clr_ack   <= serve_next == SRV_ACK;
      fifo_rclear   <= own_holding | serve_clearing;
      fifo_wclear   <= (own_next == OWN_CLEAR) | serve_clearing;
      hold          <= own_holding;
      flush         <= (serve_next == SRV_FLUSH) | serve_clearing;
      victim_resend <= serve_next == SRV_RELEASE;
      accepting     <= (own_next == OWN_DONE) & (serve_next == SRV_IDLE) & ~noc_req_seen;
    end
  end

endmodule
