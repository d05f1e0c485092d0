// ============================================================================
// noc_agent.sv : NoC request driver, response sink and port monitor
// ============================================================================
`timescale 1ps/1fs
module noc_agent
  import dcc_pkg::*;
(
  input  logic                 noc_clk,
  input  logic                 noc_rst_n,
  input  logic                 ctl_rst_n,

  output logic                 noc_req_valid,
  input  logic                 noc_req_ready,
  output logic                 noc_req_last,
  output logic [1:0]           noc_req_op,
  output logic [ID_W-1:0]      noc_req_id,
  output logic [ADDR_W-1:0]    noc_req_addr,
  output logic [31:0]          noc_req_be,
  output logic [FLIT_W-1:0]    noc_req_data,

  input  logic                 noc_rsp_valid,
  output logic                 noc_rsp_ready,
  input  logic                 noc_rsp_last,
  input  logic [2:0]           noc_rsp_type,
  input  logic [ID_W-1:0]      noc_rsp_id,
  input  logic [ADDR_W-1:0]    noc_rsp_addr,
  input  logic [FLIT_W-1:0]    noc_rsp_data
);

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]   op;
    logic [7:0]   id;
    logic [45:0]  addr;
    logic [63:0]  be;
    logic [511:0] data;
    int           epoch;
  } request_t;

  typedef struct packed {
    logic [2:0]   rtype;
    logic [7:0]   id;
    logic [45:0]  addr;
    logic [511:0] data;
    longint       cycle;
  } response_t;

  request_t  send_queue [$];
  request_t  accepted [$];
  response_t received [$];

  real    period;
  int     gap_percent;
  int     stall_percent;
  bit     hold_ready_low;
  bit     passive;
  int     errors;
  longint cycle;

  // Reset observations for the testbench
  longint ready_rise_cycle;
  longint first_accept_cycle;
  longint ctl_reset_cycle;
  int     starts_after_ctl_reset;
  int     requests_dropped;
  int     responses_dropped;
  int     request_flits;
  int     response_flits;
  bit     trace;

  function automatic void fail(string text);
    errors++;
    $error("NOC cycle %0d: %s", cycle, text);
  endfunction

  // A FILL carries the ctl_rst_n epoch of the notice that it answers, -1 for
  // the current one
  function automatic void send(logic [1:0] op, logic [7:0] id, logic [45:0] addr,
                               logic [63:0] be, logic [511:0] data, int epoch = -1);
    send_queue.push_back('{op: op, id: id, addr: addr, be: be, data: data, epoch: epoch});
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && !driving;
  endfunction

  initial begin
    period          = 1000.0;
    gap_percent     = 0;
    stall_percent   = 0;
    hold_ready_low  = 0;
    passive         = 0;
    errors          = 0;
    cycle           = 0;
    ready_rise_cycle   = -1;
    first_accept_cycle = -1;
    ctl_reset_cycle    = -1;
    starts_after_ctl_reset = 0;
    requests_dropped  = 0;
    responses_dropped = 0;
    request_flits     = 0;
    response_flits    = 0;
    trace             = $test$plusargs("noc_trace");
    noc_req_valid = 1'b0;
    noc_req_last  = 1'b0;
    noc_req_op    = '0;
    noc_req_id    = '0;
    noc_req_addr  = '0;
    noc_req_be    = '0;
    noc_req_data  = '0;
    noc_rsp_ready = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Request driver
  // --------------------------------------------------------------------------
  bit       driving;
  int       flit;
  request_t current;
  bit       req_transfer;
  bit       ready_before;
  bit       in_ctl_reset;
  bit       ctl_quiet;
  bit       request_open;
  int       noc_reset_cycles;

  initial begin
    driving      = 0;
    flit         = 0;
    current      = '0;
    req_transfer = 0;
    ready_before = 0;
    in_ctl_reset = 0;
    ctl_quiet    = 0;
    request_open = 0;
    noc_reset_cycles = 0;
    forever begin
      @(posedge noc_clk);
      cycle++;
      #100;
      drive_request();
      drive_ready();
      #(period - 200.0);
      if (!passive) begin
        sample_request();
        sample_response();
      end
    end
  end

  function automatic void present();
    noc_req_valid = 1'b1;
    noc_req_op    = current.op;
    noc_req_id    = current.id;
    noc_req_addr  = current.addr;
    noc_req_last  = (current.op == OP_READ || current.op == OP_CONFIG) ? 1'b1 : (flit == 1);
    noc_req_be    = flit == 0 ? current.be[31:0] : current.be[63:32];
    noc_req_data  = flit == 0 ? current.data[255:0] : current.data[511:256];
  endfunction

  task automatic drive_request();
    bit hold;
    if (!noc_rst_n) begin
      if (driving && flit == 1)
        requests_dropped++;

      // The router port is reset with ours, so a packet not yet taken is gone too
      driving = 0;
      noc_req_valid = 1'b0;
      return;
    end
    hold = noc_req_valid && !req_transfer;
    if (req_transfer) begin
      if (noc_req_last)
        driving = 0;
      else
        flit = 1;
    end
    if (!driving && send_queue.size() > 0 && ($urandom_range(99) >= gap_percent)) begin
      current = send_queue.pop_front();
      driving = 1;
      flit    = 0;
      hold    = 1;
    end
    if (driving && (hold || $urandom_range(99) >= gap_percent))
      present();
    else
      noc_req_valid = 1'b0;
  endtask

  task automatic sample_request();
    req_transfer = 0;
    if (!noc_rst_n) begin
      if (trace && noc_reset_cycles == 0)
        $display("NOC cycle %0d: noc_rst_n low", cycle);
      noc_reset_cycles++;
      if (noc_reset_cycles > 2 && noc_req_ready !== 1'b0)
        fail("noc_req_ready high during noc_rst_n");
      ready_before = 0;
      return;
    end
    noc_reset_cycles = 0;
    if (noc_req_ready === 1'b1 && !ready_before && ready_rise_cycle < 0)
      ready_rise_cycle = cycle;
    if (trace && (noc_req_ready === 1'b1) != ready_before)
      $display("NOC cycle %0d: noc_req_ready %b", cycle, noc_req_ready);
    ready_before = noc_req_ready === 1'b1;
    if (noc_req_ready !== 1'b0 && noc_req_ready !== 1'b1 && cycle > 50)
      fail("noc_req_ready unknown");
    if (in_ctl_reset && noc_req_ready === 1'b1 && !request_open &&
        cycle - ctl_reset_cycle > 30)
      fail("noc_req_ready high at a packet boundary during ctl_rst_n");
    if (noc_req_valid && noc_req_ready === 1'b1) begin
      req_transfer = 1;
      request_flits++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      if (!in_ctl_reset)
        ctl_quiet = 0;
      request_open = !noc_req_last;
      if (noc_req_last) begin
        if (!(current.op == OP_READ || current.op == OP_CONFIG) && flit != 1)
          fail("request packet ended before its second flit");
        accepted.push_back(current);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Response sink and monitor
  // --------------------------------------------------------------------------
  bit        rsp_waiting;
  bit        rsp_open;
  int        rsp_flit;
  response_t rsp_current;
  logic [2+8+46+256:0] rsp_held;

  initial begin
    rsp_waiting = 0;
    rsp_open    = 0;
    rsp_flit    = 0;
    rsp_current = '0;
    rsp_held    = '0;
  end

  task automatic drive_ready();
    if (!noc_rst_n) begin
      noc_rsp_ready = 1'b0;
      return;
    end
    noc_rsp_ready = !hold_ready_low && ($urandom_range(99) >= stall_percent);
  endtask

  function automatic bit two_flits(logic [2:0] rtype);
    return rtype == RSP_DATA || rtype == RSP_VICTIM;
  endfunction

  task automatic sample_response();
    logic [2+8+46+256:0] now_bits;
    if (!ctl_rst_n && !in_ctl_reset) begin
      in_ctl_reset    = 1;
      ctl_quiet       = 1;
      ctl_reset_cycle = cycle;
    end
    if (ctl_rst_n)
      in_ctl_reset = 0;
    if (!noc_rst_n) begin
      if (rsp_open)
        responses_dropped++;
      rsp_open    = 0;
      rsp_waiting = 0;
      if (noc_reset_cycles > 2 && noc_rsp_valid !== 1'b0)
        fail("noc_rsp_valid high during noc_rst_n");
      return;
    end
    if (noc_rsp_valid !== 1'b0 && noc_rsp_valid !== 1'b1 && cycle > 50)
      fail("noc_rsp_valid unknown");
    now_bits = {noc_rsp_type, noc_rsp_id, noc_rsp_addr, noc_rsp_data, noc_rsp_last};
    if (rsp_waiting && (noc_rsp_valid !== 1'b1 || now_bits !== rsp_held))
      fail("response flit withdrawn or changed before it was accepted");
    rsp_waiting = noc_rsp_valid === 1'b1 && noc_rsp_ready !== 1'b1;
    rsp_held    = now_bits;
    if (noc_rsp_valid === 1'b1 && noc_rsp_ready === 1'b1) begin
      response_flits++;
      if (!rsp_open) begin
        rsp_current.rtype = noc_rsp_type;
        rsp_current.id    = noc_rsp_id;
        rsp_current.addr  = noc_rsp_addr;
        rsp_current.data  = '0;
        rsp_current.data[255:0] = noc_rsp_data;
        rsp_current.cycle = cycle;
        rsp_flit = 0;
        if (ctl_quiet && cycle - ctl_reset_cycle > 20) begin
          starts_after_ctl_reset++;
          fail("response to a request accepted before ctl_rst_n");
        end
        if (noc_rsp_type > RSP_ERROR)
          fail($sformatf("response type %0d is not defined", noc_rsp_type));
        if (two_flits(noc_rsp_type)) begin
          if (noc_rsp_last)
            fail($sformatf("two-flit response type %0d ends after one flit", noc_rsp_type));
          else
            rsp_open = 1;
        end else begin
          if (!noc_rsp_last)
            fail($sformatf("one-flit response type %0d without last", noc_rsp_type));
          rsp_current.data[255:0] = noc_rsp_data;
          received.push_back(rsp_current);
          if (trace)
            $display("NOC cycle %0d: response %0d id %h addr %h", cycle, rsp_current.rtype,
                     rsp_current.id, rsp_current.addr);
        end
      end else begin
        if (noc_rsp_type != rsp_current.rtype || noc_rsp_id != rsp_current.id ||
            noc_rsp_addr != rsp_current.addr)
          fail("response header changed within a packet");
        if (!noc_rsp_last)
          fail("second flit of a response without last");
        rsp_current.data[511:256] = noc_rsp_data;
        rsp_open = 0;
        received.push_back(rsp_current);
        if (trace)
          $display("NOC cycle %0d: response %0d id %h addr %h", cycle, rsp_current.rtype,
                   rsp_current.id, rsp_current.addr);
      end
    end
  endtask

endmodule

