// ============================================================================
// hbm_dcc_rate_switch_tb.sv : rate switches under traffic, ctl_clk phases
// ============================================================================
`timescale 1ps/1fs
module hbm_dcc_rate_switch_tb;
  import dcc_pkg::*;

  // --------------------------------------------------------------------------
  // Probe points of ctl_clk
  // --------------------------------------------------------------------------
  // A netlist run includes the names found in that netlist. The RTL names
  // are the mux output and the scheduler's clock port.
`ifdef RATE_SWITCH_PROBES
`include "rate_switch_probes.svh"
`endif
`ifndef CTL_CLK_ROOT
`define CTL_CLK_NOTE      "RTL"
`define CTL_CLK_ROOT      dut.u_clock_mux.clk_out
`define CTL_CLK_ROOT_NAME "u_clock_mux.clk_out"
`define CTL_CLK_LEAF      dut.u_scheduler.clk
`define CTL_CLK_LEAF_NAME "u_scheduler.clk"
`endif
`ifndef NOC_CLK_LEAF
`define NOC_CLK_LEAF      dut.u_noc_clock_mux.clk_out
`define NOC_CLK_LEAF_NAME "u_noc_clock_mux.clk_out"
`endif

  localparam real PERIOD_A     = 1250.0;
  localparam real PERIOD_B     = 1666.7;
  localparam real PERIOD_NOC   = 1000.0;
  localparam real MIN_PHASE    = 500.0;
  localparam int  MIN_LINES    = 4;
  localparam real SETTLE       = 20.0;
  localparam int  MAX_SWITCHES = 32;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic hbm_a     = 1'b0;
  logic hbm_b     = 1'b0;
  logic noc_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;

  // The PHY and NoC models run on copies of the clocks. With cell delays
  // (+timed) the copies are delayed by the insertion measured during reset,
  // so the models launch and sample against the clock at the registers, as
  // the port budgets do. The PHY copy is a further phy_offset_ps later, when
  // every DFI output has settled, and the PHY takes the DFI outputs through
  // a zero-delay register on its own clock edge.
  logic hbm_a_model   = 1'b0;
  logic hbm_b_model   = 1'b0;
  logic noc_clk_model = 1'b0;
  bit   timed;
  real  phy_offset_ps;
  real  phy_delay;
  real  noc_delay;

  int   seed;
  int   switches;
  int   segment_requests;
  int   watchdog_us;
  real  offset_b;
  real  offset_noc;

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------
  logic                 noc_req_valid;
  logic                 noc_req_ready;
  logic                 noc_req_last;
  logic [1:0]           noc_req_op;
  logic [ID_W-1:0]      noc_req_id;
  logic [ADDR_W-1:0]    noc_req_addr;
  logic [31:0]          noc_req_be;
  logic [FLIT_W-1:0]    noc_req_data;
  logic                 noc_rsp_valid;
  logic                 noc_rsp_ready;
  logic                 noc_rsp_last;
  logic [2:0]           noc_rsp_type;
  logic [ID_W-1:0]      noc_rsp_id;
  logic [ADDR_W-1:0]    noc_rsp_addr;
  logic [FLIT_W-1:0]    noc_rsp_data;
  logic                 dfi_row_valid;
  logic [2:0]           dfi_row_cmd;
  logic [BANK_W-1:0]    dfi_row_bank;
  logic [ROW_W-1:0]     dfi_row_addr;
  logic                 dfi_col_valid;
  logic                 dfi_col_cmd;
  logic [BANK_W-1:0]    dfi_col_bank;
  logic [COL_W-1:0]     dfi_col_addr;
  logic                 dfi_rddata_en;
  logic [BEAT_W-1:0]    dfi_rddata;
  logic                 dfi_rddata_valid;
  logic                 dfi_wrdata_en;
  logic [BEAT_W-1:0]    dfi_wrdata;
  logic                 dfi_init_start;
  logic [1:0]           dfi_frequency;
  logic                 dfi_init_complete;

  // DFI outputs as the PHY model sees them
  localparam int DFI_OUT_W = 1 + 3 + BANK_W + ROW_W + 1 + 1 + BANK_W + COL_W + 1 + 1 + BEAT_W + 1 + 2;
  logic [DFI_OUT_W-1:0] dfi_out;
  logic [DFI_OUT_W-1:0] phy_out;
  logic                 phy_row_valid;
  logic [2:0]           phy_row_cmd;
  logic [BANK_W-1:0]    phy_row_bank;
  logic [ROW_W-1:0]     phy_row_addr;
  logic                 phy_col_valid;
  logic                 phy_col_cmd;
  logic [BANK_W-1:0]    phy_col_bank;
  logic [COL_W-1:0]     phy_col_addr;
  logic                 phy_rddata_en;
  logic                 phy_wrdata_en;
  logic [BEAT_W-1:0]    phy_wrdata;
  logic                 phy_init_start;
  logic [1:0]           phy_frequency;
  logic [15:0]          scan_out;

  hbm_dcc dut (
    .hbm_a             (hbm_a),
    .hbm_b             (hbm_b),
    .noc_clk           (noc_clk),
    .scan_clk          (scan_clk),
    .ctl_rst_n         (ctl_rst_n),
    .noc_rst_n         (noc_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .noc_req_valid     (noc_req_valid),
    .noc_req_ready     (noc_req_ready),
    .noc_req_last      (noc_req_last),
    .noc_req_op        (noc_req_op),
    .noc_req_id        (noc_req_id),
    .noc_req_addr      (noc_req_addr),
    .noc_req_be        (noc_req_be),
    .noc_req_data      (noc_req_data),
    .noc_rsp_valid     (noc_rsp_valid),
    .noc_rsp_ready     (noc_rsp_ready),
    .noc_rsp_last      (noc_rsp_last),
    .noc_rsp_type      (noc_rsp_type),
    .noc_rsp_id        (noc_rsp_id),
    .noc_rsp_addr      (noc_rsp_addr),
    .noc_rsp_data      (noc_rsp_data),
    .dfi_row_valid     (dfi_row_valid),
    .dfi_row_cmd       (dfi_row_cmd),
    .dfi_row_bank      (dfi_row_bank),
    .dfi_row_addr      (dfi_row_addr),
    .dfi_col_valid     (dfi_col_valid),
    .dfi_col_cmd       (dfi_col_cmd),
    .dfi_col_bank      (dfi_col_bank),
    .dfi_col_addr      (dfi_col_addr),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_init_start    (dfi_init_start),
    .dfi_frequency     (dfi_frequency),
    .dfi_init_complete (dfi_init_complete)
  );

  phy_model u_phy (
    .hbm_a             (hbm_a_model),
    .hbm_b             (hbm_b_model),
    .ctl_rst_n         (ctl_rst_n),
    .dfi_row_valid     (phy_row_valid),
    .dfi_row_cmd       (phy_row_cmd),
    .dfi_row_bank      (phy_row_bank),
    .dfi_row_addr      (phy_row_addr),
    .dfi_col_valid     (phy_col_valid),
    .dfi_col_cmd       (phy_col_cmd),
    .dfi_col_bank      (phy_col_bank),
    .dfi_col_addr      (phy_col_addr),
    .dfi_rddata_en     (phy_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_wrdata_en     (phy_wrdata_en),
    .dfi_wrdata        (phy_wrdata),
    .dfi_init_start    (phy_init_start),
    .dfi_frequency     (phy_frequency),
    .dfi_init_complete (dfi_init_complete)
  );

  noc_agent u_noc (
    .noc_clk       (noc_clk_model),
    .noc_rst_n     (noc_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_last  (noc_req_last),
    .noc_req_op    (noc_req_op),
    .noc_req_id    (noc_req_id),
    .noc_req_addr  (noc_req_addr),
    .noc_req_be    (noc_req_be),
    .noc_req_data  (noc_req_data),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_ready (noc_rsp_ready),
    .noc_rsp_last  (noc_rsp_last),
    .noc_rsp_type  (noc_rsp_type),
    .noc_rsp_id    (noc_rsp_id),
    .noc_rsp_addr  (noc_rsp_addr),
    .noc_rsp_data  (noc_rsp_data)
  );

  ref_model u_ref ();

  // --------------------------------------------------------------------------
  // Model clocks and the PHY's DFI capture
  // --------------------------------------------------------------------------
  always @(hbm_a)
    if (phy_delay == 0.0)
      hbm_a_model = hbm_a;
    else
      hbm_a_model <= #(phy_delay) hbm_a;

  always @(hbm_b)
    if (phy_delay == 0.0)
      hbm_b_model = hbm_b;
    else
      hbm_b_model <= #(phy_delay) hbm_b;

  always @(noc_clk)
    if (noc_delay == 0.0)
      noc_clk_model = noc_clk;
    else
      noc_clk_model <= #(noc_delay) noc_clk;

  assign dfi_out = {dfi_row_valid, dfi_row_cmd, dfi_row_bank, dfi_row_addr, dfi_col_valid,
                    dfi_col_cmd, dfi_col_bank, dfi_col_addr, dfi_rddata_en, dfi_wrdata_en,
                    dfi_wrdata, dfi_init_start, dfi_frequency};
  assign {phy_row_valid, phy_row_cmd, phy_row_bank, phy_row_addr, phy_col_valid, phy_col_cmd,
          phy_col_bank, phy_col_addr, phy_rddata_en, phy_wrdata_en, phy_wrdata, phy_init_start,
          phy_frequency} = timed ? phy_out : dfi_out;

  real dfi_changed_at  = -1.0e9;
  real phy_captured_at = -1.0e9;
  real min_settle      = 1.0e9;
  real min_after       = 1.0e9;
  int  late_outputs    = 0;
  int  early_outputs   = 0;

  // Every DFI output must settle at least SETTLE before the PHY capture and
  // must not change again until the next launching edge can have reached
  // the port (150 ps of skew and clock-to-output allowed). An output
  // launched by the clock that the PHY does not capture on breaks one of
  // the two.
  always @(dfi_out) begin
    real after;
    real window;
    after  = $realtime - phy_captured_at;
    window = (u_phy.on_b ? PERIOD_B : PERIOD_A) - phy_offset_ps - 150.0;
    if (timed && !u_phy.scan_hold && monitor_on) begin
      if (after < min_after)
        min_after = after;
      if (after < window) begin
        early_outputs++;
        if (early_outputs <= 10)
          fail($sformatf("DFI output changed %0.1f ps after the PHY capture", after));
      end
    end
    dfi_changed_at = $realtime;
  end

  task automatic phy_capture();
    real settle;
    settle = $realtime - dfi_changed_at;
    if (!u_phy.scan_hold && monitor_on) begin
      if (settle < min_settle)
        min_settle = settle;
      if (settle < SETTLE) begin
        late_outputs++;
        if (late_outputs <= 10)
          fail($sformatf("DFI output changed %0.1f ps before the PHY capture", settle));
      end
    end
    phy_captured_at = $realtime;
    phy_out <= dfi_out;
  endtask

  always @(posedge hbm_a_model)
    if (timed && !u_phy.on_b)
      phy_capture();

  always @(posedge hbm_b_model)
    if (timed && u_phy.on_b)
      phy_capture();

  // --------------------------------------------------------------------------
  // ctl_clk monitors
  // --------------------------------------------------------------------------
  bit monitor_on = 0;

  clock_phase_monitor #(.MIN_PHASE(MIN_PHASE), .PERIOD_A(PERIOD_A), .PERIOD_B(PERIOD_B))
    u_root_monitor (.clk(`CTL_CLK_ROOT), .enable(monitor_on));

  clock_phase_monitor #(.MIN_PHASE(MIN_PHASE), .PERIOD_A(PERIOD_A), .PERIOD_B(PERIOD_B))
    u_leaf_monitor (.clk(`CTL_CLK_LEAF), .enable(monitor_on));

  // Insertion from a clock pin to a leaf, taken at each rising edge of the
  // leaf from the pin's last rising edge
  real hbm_a_rise = -1.0;
  real noc_rise   = -1.0;
  real ctl_leaf_delay = -1.0;
  real noc_leaf_delay = -1.0;

  always @(posedge hbm_a)
    hbm_a_rise = $realtime;

  always @(posedge noc_clk)
    noc_rise = $realtime;

  always @(posedge `CTL_CLK_LEAF)
    if (hbm_a_rise >= 0.0)
      ctl_leaf_delay = $realtime - hbm_a_rise;

  always @(posedge `NOC_CLK_LEAF)
    if (noc_rise >= 0.0)
      noc_leaf_delay = $realtime - noc_rise;

  initial begin
    u_root_monitor.name = {"ctl_clk at ", `CTL_CLK_ROOT_NAME};
    u_leaf_monitor.name = {"ctl_clk at ", `CTL_CLK_LEAF_NAME};
  end

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int bench_errors   = 0;
  int next_id        = 0;
  int controls_sent  = 0;
  int controls_seen  = 0;
  int init_writes    = 0;
  int rmw_writes     = 0;
  int data_lines     = 0;
  int victim_lines   = 0;
  int rsp_count [8];

  // Segment k lies between switch k and switch k+1 (segment 0 before the first)
  int  segment_of_id  [int];
  int  segment_of_seq [int];
  int  lines_in       [MAX_SWITCHES + 1];
  int  checked_in     [MAX_SWITCHES + 1];
  int  reads_before   [MAX_SWITCHES];
  int  writes_before  [MAX_SWITCHES];
  int  reads_after    [MAX_SWITCHES];
  int  writes_after   [MAX_SWITCHES];
  real switch_done_ns [MAX_SWITCHES + 1];

  function automatic void fail(string text);
    bench_errors++;
    $error("RATE SWITCH %0.1f ns: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void count_pending(int segment, output int reads, output int writes);
    reads  = 0;
    writes = 0;
    foreach (u_ref.pending[i])
      if (segment_of_seq.exists(u_ref.pending[i].seq) &&
          segment_of_seq[u_ref.pending[i].seq] == segment) begin
        if (u_ref.pending[i].op == OP_READ)
          reads++;
        else
          writes++;
      end
  endfunction

  // --------------------------------------------------------------------------
  // Transaction plumbing, once per noc_clk cycle after the agent samples
  // --------------------------------------------------------------------------
  logic [1:0]   request_op;
  logic [45:0]  request_addr;
  logic [511:0] request_data;
  logic [2:0]   response_type;
  logic [7:0]   response_id;
  logic [22:0]  write_event;
  logic [UNIT_BITS-1:0] write_read;

  initial begin
    foreach (rsp_count[i])
      rsp_count[i] = 0;
    foreach (lines_in[i])
      lines_in[i] = 0;
    foreach (checked_in[i])
      checked_in[i] = 0;
    foreach (switch_done_ns[i])
      switch_done_ns[i] = -1.0;
    forever begin
      @(posedge noc_clk_model);
      #950;

      // Requests in arrival order
      while (u_noc.accepted.size() > 0) begin
        request_op   = u_noc.accepted[0].op;
        request_addr = u_noc.accepted[0].addr;
        request_data = u_noc.accepted[0].data;
        if (request_op == OP_CONFIG) begin
          if (request_addr[3:0] == CFG_INIT && request_data[32])
            u_ref.accept_init(int'(request_data[13:0]), int'(request_data[29:16]));
          if (request_addr[3:0] == CFG_CONTROL && u_phy.inits_done > 0) begin
            count_pending(controls_seen, reads_before[controls_seen], writes_before[controls_seen]);
            controls_seen++;
          end
        end else begin
          u_ref.accept(request_op, u_noc.accepted[0].id, request_addr, u_noc.accepted[0].be,
                       request_data);
          segment_of_seq[u_ref.seq] = controls_seen;
        end
        void'(u_noc.accepted.pop_front());
      end

      // Responses, each checked by the reference model
      while (u_noc.received.size() > 0) begin
        response_type = u_noc.received[0].rtype;
        response_id   = u_noc.received[0].id;
        u_ref.response(response_type, response_id, u_noc.received[0].addr,
                       u_noc.received[0].data, u_noc.cycle);
        rsp_count[response_type]++;
        if (response_type != RSP_VICTIM && segment_of_id.exists(response_id))
          checked_in[segment_of_id[response_id]]++;
        if (response_type == RSP_DATA) begin
          data_lines++;
          if (segment_of_id.exists(response_id))
            lines_in[segment_of_id[response_id]]++;
        end else if (response_type == RSP_VICTIM)
          victim_lines++;
        void'(u_noc.received.pop_front());
      end

      // DRAM writes: INIT or read-modify-write
      while (u_phy.u_dram.write_events.size() > 0) begin
        write_event = u_phy.u_dram.write_events.pop_front();
        write_read  = u_phy.u_dram.write_reads.pop_front();
        if (write_event[22]) begin
          rmw_writes++;
          u_ref.rmw_written(int'(write_event[21:0]), u_phy.u_dram.peek(int'(write_event[21:0])),
                            write_read);
        end else
          init_writes++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  int units [$];
  int tags  [$];

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [63:0] random_partial_be();
    logic [63:0] be;
    do be = {$urandom(), $urandom()} & {$urandom(), $urandom()};
    while (be == '0 || be == '1);
    return be;
  endfunction

  // Ids run from 1 to 255, so a VICTIM (id 0) is never taken for a request
  function automatic logic [7:0] new_id();
    next_id = next_id % 255 + 1;
    segment_of_id[next_id] = controls_sent;
    return next_id[7:0];
  endfunction

  function automatic void read(logic [45:0] addr);
    u_noc.send(OP_READ, new_id(), addr, '0, '0);
  endfunction

  function automatic void write_full(logic [45:0] addr);
    u_noc.send(OP_WRITE, new_id(), addr, '1, random_line());
  endfunction

  function automatic void write_partial(logic [45:0] addr);
    u_noc.send(OP_WRITE, new_id(), addr, random_partial_be(), random_line());
  endfunction

  function automatic void config_write(logic [3:0] index, logic [63:0] value);
    u_noc.send(OP_CONFIG, 8'd0, {42'd0, index}, '1, {448'd0, value});
  endfunction

  function automatic logic [45:0] random_address();
    int unit = units[$urandom_range(units.size() - 1)];
    int tag  = tags[$urandom_range(tags.size() - 1)];
    return {tag[23:0], unit[21:0]};
  endfunction

  function automatic void pick_units(int count, int first_row, int rows);
    while (units.size() < count) begin
      int unit = ((first_row + $urandom_range(rows - 1)) << 8) | ($urandom_range(15) << 4) |
                 $urandom_range(15);
      bit seen = 0;
      foreach (units[i])
        if (units[i] == unit)
          seen = 1;
      if (!seen)
        units.push_back(unit);
    end
    for (int i = 0; i < 3; i++)
      tags.push_back($urandom_range(24'hffffff));
  endfunction

  task automatic noc_cycles(int count);
    repeat (count) @(posedge noc_clk_model);
  endtask

  task automatic wait_sent();
    while (!u_noc.idle())
      @(posedge noc_clk_model);
    noc_cycles(2);
  endtask

  task automatic wait_quiet(int limit_cycles = 100000);
    int waited = 0;
    forever begin
      @(posedge noc_clk_model);
      waited++;
      if (u_noc.idle() && u_ref.expected_count() == 0 && u_ref.pending.size() == 0 &&
          u_phy.cycle - u_phy.u_dram.t_last_column > 64)
        break;
      if (waited > limit_cycles) begin
        fail($sformatf("no quiescence after %0d noc_clk cycles: %0d responses and %0d requests outstanding",
                       limit_cycles, u_ref.expected_count(), u_ref.pending.size()));
        break;
      end
    end
  endtask

  // Random reads, full and partial writes over the chosen units
  task automatic random_traffic(int count, int max_pending);
    for (int n = 0; n < count; n++) begin
      int choice;
      logic [45:0] addr;
      while (u_ref.pending.size() + u_noc.send_queue.size() >= max_pending)
        @(posedge noc_clk_model);
      choice = $urandom_range(99);
      addr   = random_address();
      if (choice < 40)
        read(addr);
      else if (choice < 75)
        write_full(addr);
      else
        write_partial(addr);
      while (u_noc.send_queue.size() > 0)
        @(posedge noc_clk_model);
      if ($urandom_range(30) == 0)
        noc_cycles($urandom_range(150));
    end
  endtask

  // Writes and reads back to back, so both are in flight at once
  task automatic burst(int count);
    logic [45:0] addr [$];
    for (int i = 0; i < count; i++) begin
      addr.push_back(random_address());
      write_full(addr[i]);
    end
    for (int i = 0; i < count; i++)
      read(addr[i]);
  endtask

  // --------------------------------------------------------------------------
  // Bring-up and switches
  // --------------------------------------------------------------------------
  task automatic bring_up();
    int inits;
    u_phy.period_a = PERIOD_A;
    u_phy.high_a   = PERIOD_A / 2.0;
    u_phy.period_b = PERIOD_B;
    u_phy.high_b   = PERIOD_B / 2.0;
    u_phy.u_dram.set_default_timing();
    ctl_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    #30000;
    if (timed) begin
      if (ctl_leaf_delay <= 0.0 || ctl_leaf_delay >= PERIOD_A || noc_leaf_delay <= 0.0 ||
          noc_leaf_delay >= PERIOD_NOC)
        fail($sformatf("no insertion measured in reset: ctl_clk %0.3f ps, noc_clk %0.3f ps",
                       ctl_leaf_delay, noc_leaf_delay));
      phy_delay = ctl_leaf_delay + phy_offset_ps;
      noc_delay = noc_leaf_delay;
      $display("rate_switch: cell delays: insertion %0.3f ps from hbm_a to the ctl_clk leaf and %0.3f ps from noc_clk to the noc_clk leaf, PHY model clocks %0.3f ps and NoC model clock %0.3f ps behind the pins",
               ctl_leaf_delay, noc_leaf_delay, phy_delay, noc_delay);
    end
    #10000;
    ctl_rst_n = 1'b1;
    #3000;
    noc_rst_n = 1'b1;
    #10000;
    u_phy.scan_hold = 0;
    monitor_on = 1;
    $display("rate_switch: monitors on at %0.3f ps", $realtime);

    // DFI initialisation at 6.4 Gb/s on the reset timing sets
    inits = u_phy.inits_done;
    u_phy.init_allowed = 1;
    config_write(CFG_CONTROL, 64'b10);
    wait_sent();
    while (u_phy.inits_done == inits)
      @(posedge noc_clk_model);

    // INIT of rows 1 and 2
    u_phy.u_dram.init_allowed = 1;
    config_write(CFG_INIT, {31'd0, 1'b1, 2'd0, 14'd2, 2'd0, 14'd1});
    wait_sent();
    while (init_writes < 512)
      @(posedge noc_clk_model);
    noc_cycles(20);
    u_phy.u_dram.init_allowed = 0;
  endtask

  task automatic switch_rate(int rate);
    int done = u_phy.switches_done;
    int segment;
    burst(4);
    controls_sent++;
    segment = controls_sent;
    config_write(CFG_CONTROL, {62'd0, 1'b1, rate[0]});
    burst(4);
    random_traffic(20, 14);
    while (u_phy.switches_done == done)
      @(posedge noc_clk_model);
    switch_done_ns[segment] = $realtime / 1000.0;
    count_pending(segment, reads_after[segment - 1], writes_after[segment - 1]);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    seed        = 1;
    switches         = 4;
    segment_requests = 100;
    watchdog_us      = 200;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("segment_requests=%d", segment_requests));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    timed         = $test$plusargs("timed");
    // The slowest DFI output (dfi_frequency) settles about 330 ps after the
    // leaf at SS, so the PHY captures at 400 ps. It then launches at 500 ps,
    // later than the 35% input budget at 6.4 Gb/s (437.5 ps), which makes
    // the DFI inputs' setup only harder.
    phy_offset_ps = 400.0;
    void'($value$plusargs("phy_offset_ps=%f", phy_offset_ps));
    if (switches > MAX_SWITCHES)
      switches = MAX_SWITCHES;
    void'($urandom(seed));
    offset_b   = real'($urandom_range(1666699)) / 1000.0;
    offset_noc = real'($urandom_range(999999)) / 1000.0;
    void'($value$plusargs("offset_b=%f", offset_b));
    $display("rate_switch: design %s", `CTL_CLK_NOTE);
    $display("rate_switch: seed %0d, hbm_a period %0.1f ps from 1 ps, hbm_b period %0.1f ps rising %0.3f ps after hbm_a, noc_clk %0.3f ps after hbm_a, phase limit %0.1f ps",
             seed, PERIOD_A, PERIOD_B, offset_b, offset_noc, MIN_PHASE);

    // The registers start unknown, so ctl_clk and the DFI outputs can change
    // on an hbm_b edge before the reset has settled the mux. The PHY model
    // would take that for a clock change, so its checks wait for the reset.
    // The hold is set after the model's own start at time 0.
    #0.5;
    u_phy.scan_hold = 1;

    fork
      begin
        #0.5;
        forever begin
          hbm_a = 1'b1;
          #(PERIOD_A / 2.0);
          hbm_a = 1'b0;
          #(PERIOD_A / 2.0);
        end
      end
      begin
        #(0.5 + offset_b);
        forever begin
          hbm_b = 1'b1;
          #(PERIOD_B / 2.0);
          hbm_b = 1'b0;
          #(PERIOD_B / 2.0);
        end
      end
      begin
        #(0.5 + offset_noc);
        forever begin
          noc_clk = 1'b1;
          #(PERIOD_NOC / 2.0);
          noc_clk = 1'b0;
          #(PERIOD_NOC / 2.0);
        end
      end
      forever #5000 scan_clk = ~scan_clk;
      begin
        #(real'(watchdog_us) * 1.0e6);
        fail($sformatf("watchdog after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    bring_up();
    pick_units(12, 1, 2);
    u_noc.gap_percent   = 15;
    u_noc.stall_percent = 20;
    random_traffic(segment_requests, 14);
    for (int k = 0; k < switches; k++) begin
      switch_rate(k % 2 == 0 ? 1 : 0);
      random_traffic(segment_requests, 14);
    end
    burst(4);
    wait_quiet();
    foreach (u_ref.current[unit])
      u_ref.check_unit(unit, u_phy.u_dram.peek(unit), u_phy.u_dram.present(unit), 1);
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  function automatic void finish_run();
    int total;
    int fewest_checked = 1 << 30;
    int fewest_lines   = 1 << 30;

    for (int k = 1; k <= controls_sent; k++) begin
      if (switch_done_ns[k] < 0.0) begin
        fail($sformatf("switch %0d did not complete", k));
        continue;
      end
      $display("rate_switch: switch %0d to %s done at %0.1f ns: in flight before %0d reads %0d writes, queued behind %0d reads %0d writes, requests checked %0d before and %0d after, data lines checked %0d before and %0d after",
               k, k % 2 == 1 ? "4.8 Gb/s (hbm_b)" : "6.4 Gb/s (hbm_a)", switch_done_ns[k],
               reads_before[k - 1], writes_before[k - 1], reads_after[k - 1], writes_after[k - 1],
               checked_in[k - 1], checked_in[k], lines_in[k - 1], lines_in[k]);
      $display("rate_switch: checked switch=%0d to=%s before=%0d after=%0d lines_before=%0d lines_after=%0d",
               k, k % 2 == 1 ? "4800" : "6400", checked_in[k - 1], checked_in[k], lines_in[k - 1],
               lines_in[k]);
      fewest_checked = checked_in[k - 1] < fewest_checked ? checked_in[k - 1] : fewest_checked;
      fewest_checked = checked_in[k] < fewest_checked ? checked_in[k] : fewest_checked;
      fewest_lines   = lines_in[k - 1] < fewest_lines ? lines_in[k - 1] : fewest_lines;
      fewest_lines   = lines_in[k] < fewest_lines ? lines_in[k] : fewest_lines;
      if (reads_before[k - 1] == 0 || writes_before[k - 1] == 0 || reads_after[k - 1] == 0 ||
          writes_after[k - 1] == 0)
        fail($sformatf("switch %0d without reads and writes in flight on both sides", k));
      if (lines_in[k - 1] < MIN_LINES || lines_in[k] < MIN_LINES)
        fail($sformatf("switch %0d has fewer than %0d checked data lines on a side", k, MIN_LINES));
    end

    if (controls_sent < 2)
      fail($sformatf("%0d switches, at least two are needed", controls_sent));
    if (u_phy.switches_done != controls_sent)
      fail($sformatf("PHY saw %0d switches, %0d were requested", u_phy.switches_done,
                     controls_sent));
    if (u_root_monitor.source_changes != controls_sent)
      fail($sformatf("ctl_clk changed its source %0d times at the mux output, %0d switches were requested",
                     u_root_monitor.source_changes, controls_sent));
    if (u_leaf_monitor.source_changes != controls_sent)
      fail($sformatf("ctl_clk changed its source %0d times at the leaf, %0d switches were requested",
                     u_leaf_monitor.source_changes, controls_sent));
    if (u_root_monitor.highs == 0 || u_leaf_monitor.highs == 0)
      fail("no ctl_clk phase was measured");

    if (controls_sent % 2 != 0)
      fail($sformatf("%0d switches end on 4.8 Gb/s, so the way back is not covered", controls_sent));

    total = bench_errors + u_root_monitor.errors() + u_leaf_monitor.errors() + u_ref.errors +
            u_phy.errors + u_phy.u_dram.errors + u_noc.errors;
    $display("rate_switch: %s", u_root_monitor.report());
    $display("rate_switch: %s", u_leaf_monitor.report());
    $display("rate_switch: %0d request flits, %0d responses checked (DATA %0d, MISS %0d, WMISS %0d, VICTIM %0d, ERROR %0d), %0d write-backs, %0d units compared with DRAM",
             u_noc.request_flits, u_ref.responses_checked, rsp_count[RSP_DATA],
             rsp_count[RSP_MISS], rsp_count[RSP_WMISS], rsp_count[RSP_VICTIM],
             rsp_count[RSP_ERROR], rmw_writes, u_ref.current.num());
    $display("rate_switch: DFI launches seen by the PHY model: shortest same-clock gap %0.1f ps, shortest phase across a change %0.1f ps",
             u_phy.min_launch_gap, u_phy.min_phase);
    if (timed)
      $display("rate_switch: DFI outputs settled at least %0.1f ps before the PHY capture (%0d later than %0.1f ps) and changed at least %0.1f ps after it (%0d too early)",
               min_settle, late_outputs, SETTLE, min_after, early_outputs);
    $display("rate_switch: summary seed %0d offset %0.3f ps: %0d switches, %0d data lines checked (%0d DATA, %0d VICTIM), min high %0.3f ps, min low %0.3f ps, leaf min high %0.3f ps, leaf min low %0.3f ps, %0d errors",
             seed, offset_b, u_phy.switches_done, data_lines + victim_lines, data_lines,
             victim_lines, u_root_monitor.min_high, u_root_monitor.min_low,
             u_leaf_monitor.min_high, u_leaf_monitor.min_low, total);
    $display("rate_switch: figures seed=%0d offset=%0.3f switches=%0d lines=%0d checked=%0d fewest_checked=%0d fewest_lines=%0d min_high=%0.3f min_low=%0.3f min_switch_low=%0.3f leaf_min_high=%0.3f leaf_min_low=%0.3f errors=%0d",
             seed, offset_b, u_phy.switches_done, data_lines + victim_lines, u_ref.responses_checked,
             fewest_checked, fewest_lines, u_root_monitor.min_high, u_root_monitor.min_low,
             u_root_monitor.min_switch_low, u_leaf_monitor.min_high, u_leaf_monitor.min_low, total);
    if (total != 0)
      $display("RATE SWITCH FAIL");
    else
      $display("RATE SWITCH PASS");
    $finish;
  endfunction

endmodule
