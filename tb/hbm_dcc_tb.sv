// ============================================================================
// hbm_dcc_tb.sv : self-checking top-level testbench of hbm_dcc
// ============================================================================
`timescale 1ps/1fs
module hbm_dcc_tb;
  import dcc_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic hbm_a     = 1'b0;
  logic hbm_b     = 1'b0;
  logic noc_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  real  period_a  = 1250.0;
  real  high_b    = 833.35;
  real  offset_b  = 313.35;
  real  offset_noc = 171.0;

  initial begin
    #1;
    forever begin
      hbm_a = 1'b1;
      #(period_a / 2.0);
      hbm_a = 1'b0;
      #(period_a / 2.0);
    end
  end

  initial begin
    #(offset_b);
    forever begin
      hbm_b = 1'b1;
      #(high_b);
      hbm_b = 1'b0;
      #(high_b);
    end
  end

  initial begin
    #(offset_noc);
    forever begin
      noc_clk = 1'b1;
      #500;
      noc_clk = 1'b0;
      #500;
    end
  end

  initial forever begin
    #5000 scan_clk = ~scan_clk;
  end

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
  logic [15:0]          scan_out;

  hbm_dcc dut (
    .hbm_a             (hbm_a),
    .hbm_b             (hbm_b),
    .noc_clk           (noc_clk),
    .scan_clk          (scan_clk),
    .ctl_rst_n         (ctl_rst_n),
    .noc_rst_n         (noc_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (scan_mode),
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
    .hbm_a             (hbm_a),
    .hbm_b             (hbm_b),
    .ctl_rst_n         (ctl_rst_n),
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

  noc_agent u_noc (
    .noc_clk       (noc_clk),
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
  // Run settings
  // --------------------------------------------------------------------------
  string   test_name;
  int      seed;
  real     period_ns;
  timing_t timing_a;
  timing_t timing_b;
  int      rate;
  int      next_id;
  int      init_writes;
  int      rmw_writes;
  int      bench_errors;
  int      watchdog_ns;

  // Loop bounds held in variables so that the loops stay loops
  int bound_3;
  int bound_4;
  int bound_8;
  int bound_16;
  int bound_32;
  int bound_36;
  int bound_48;
  int bound_96;

  function automatic void fail(string text);
    bench_errors++;
    $error("BENCH %0t: %s", $realtime, text);
  endfunction

  // The run cannot go on once the block has stopped serving
  task automatic stop_run(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    test_name    = "workload";
    seed         = 1;
    rate         = 0;
    next_id      = 16;
    init_writes  = 0;
    rmw_writes   = 0;
    bench_errors = 0;
    watchdog_ns  = 200000;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("resolve_wait=%d", resolve_wait))
      ;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.5 && period_ns < 2.0)
      period_a = period_ns * 1000.0;
    void'($urandom(seed));
    bound_3 = 3;
    bound_4 = 4;
    bound_8 = 8;
    bound_16 = 16;
    bound_32 = 32;
    bound_36 = 36;
    bound_48 = 48;
    bound_96 = 96;
    offset_b   = 313.35 + real'($urandom_range(400));
    offset_noc = 171.0 + real'($urandom_range(700));
    u_phy.period_a = period_a;
    u_phy.high_a   = period_a / 2.0;
    u_phy.period_b = 2.0 * high_b;
    u_phy.high_b   = high_b;
    bench_timing();
  end

  // Timing sets sent at bring-up
  function automatic void bench_timing();
    timing_a = '{t_rcd: 14, t_rp: 14, t_ras: 30, t_rc: 44, t_rrd: 5, t_faw: 20, t_rl: 18, t_wl: 9,
                 t_ccd: 2, t_wr: 14, t_rtp: 7, t_wtr: 9, t_rtw: 12, t_rfc: 300, t_xs: 320,
                 t_refi: 3120};
    timing_b = '{t_rcd: 10, t_rp: 10, t_ras: 22, t_rc: 32, t_rrd: 4, t_faw: 14, t_rl: 13, t_wl: 7,
                 t_ccd: 2, t_wr: 11, t_rtp: 6, t_wtr: 7, t_rtw: 9, t_rfc: 220, t_xs: 240,
                 t_refi: 2340};
  endfunction

  // --------------------------------------------------------------------------
  // Transaction plumbing, once per noc_clk cycle after the monitors sample
  // --------------------------------------------------------------------------
  logic [1:0]   request_op;
  logic [7:0]   request_id;
  logic [45:0]  request_addr;
  logic [63:0]  request_be;
  logic [511:0] request_data;
  int           request_epoch;
  logic [2:0]   response_type;
  logic [7:0]   response_id;
  logic [45:0]  response_addr;
  logic [511:0] response_data;
  logic [22:0]  write_event;
  logic [UNIT_BITS-1:0] write_read;

  initial begin
    forever begin
      @(posedge noc_clk);
      #950;
      while (u_noc.accepted.size() > 0) begin
        request_op   = u_noc.accepted[0].op;
        request_id   = u_noc.accepted[0].id;
        request_addr = u_noc.accepted[0].addr;
        request_be   = u_noc.accepted[0].be;
        request_data = u_noc.accepted[0].data;
        request_epoch = u_noc.accepted[0].epoch;
        void'(u_noc.accepted.pop_front());
        if (request_op == OP_CONFIG) begin
          if (request_addr[3:0] == CFG_INIT && request_data[32])
            u_ref.accept_init(int'(request_data[13:0]), int'(request_data[29:16]));
        end else
          u_ref.accept(request_op, request_id, request_addr, request_be, request_data, request_epoch);
      end
      while (u_noc.received.size() > 0) begin
        response_type = u_noc.received[0].rtype;
        response_id   = u_noc.received[0].id;
        response_addr = u_noc.received[0].addr;
        response_data = u_noc.received[0].data;
        void'(u_noc.received.pop_front());
        u_ref.response(response_type, response_id, response_addr, response_data, u_noc.cycle);
      end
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
  // Request functions
  // --------------------------------------------------------------------------
  function automatic logic [45:0] line(int tag, int row, int bank, int slot);
    return {tag[23:0], row[13:0], bank[3:0], slot[3:0]};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] v;
    for (int i = 0; i < 16; i++)
      v[32*i +: 32] = $urandom();
    return v;
  endfunction

  function automatic logic [7:0] new_id();
    next_id = (next_id + 1) % 256;
    return next_id[7:0];
  endfunction

  function automatic void read(logic [45:0] addr);
    u_noc.send(OP_READ, new_id(), addr, '0, '0);
  endfunction

  function automatic void write_full(logic [45:0] addr, logic [511:0] data);
    u_noc.send(OP_WRITE, new_id(), addr, '1, data);
  endfunction

  function automatic void write_partial(logic [45:0] addr, logic [63:0] be, logic [511:0] data);
    u_noc.send(OP_WRITE, new_id(), addr, be, data);
  endfunction

  function automatic void fill(logic [45:0] addr, int record);
    fill_generation(addr, record, u_ref.record_generation[record]);
  endfunction

  function automatic void fill_generation(logic [45:0] addr, int record, int generation);
    u_noc.send(OP_FILL, {generation[3:0], record[3:0]}, addr, '1, u_ref.capacity_read(addr),
               u_ref.record_epoch[record]);
  endfunction

  function automatic void config_write(logic [3:0] index, logic [63:0] value);
    u_noc.send(OP_CONFIG, 8'd0, {42'd0, index}, '1, {448'd0, value});
  endfunction

  function automatic logic [63:0] timing_word(timing_t t, int word);
    case (word)
      0: return {t.t_wl, t.t_rl, t.t_faw, t.t_rrd, t.t_rc, t.t_ras, t.t_rp, t.t_rcd};
      1: return {t.t_xs, t.t_rfc, t.t_rtw, t.t_wtr, t.t_rtp, t.t_wr, t.t_ccd};
      default: return {48'd0, t.t_refi};
    endcase
  endfunction

  function automatic void step(string name);
    $display("step %0.1f ns: %s", $realtime / 1000.0, name);
  endfunction

  task automatic noc_cycles(int n);
    repeat (n) @(posedge noc_clk);
  endtask

  task automatic wait_sent();
    while (!u_noc.idle())
      @(posedge noc_clk);
    noc_cycles(2);
  endtask

  // Nothing queued, nothing expected, no column command for 64 cycles
  task automatic wait_quiet(int limit_ns = 60000);
    int waited = 0;
    forever begin
      @(posedge noc_clk);
      waited++;
      if (u_noc.idle() && u_ref.expected_count() == 0 && u_ref.pending.size() == 0 &&
          u_phy.cycle - u_phy.u_dram.t_last_column > 64)
        break;
      if (waited > limit_ns) begin
        fail($sformatf("no quiescence after %0d ns: %0d responses and %0d requests outstanding",
                       limit_ns, u_ref.expected_count(), u_ref.pending.size()));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Controller clock after ctl_rst_n
  // --------------------------------------------------------------------------
  // A reset of the minimum length leaves the mux on hbm_a, so from the release
  // until CONTROL is sent every DFI output must change on an hbm_a edge.
  real last_rise_a = -1.0;
  real last_rise_b = -1.0;
  bit  on_hbm_a    = 0;

  always @(posedge hbm_a)
    last_rise_a = $realtime;

  always @(posedge hbm_b)
    last_rise_b = $realtime;

  always @(posedge ctl_rst_n)
    on_hbm_a = 1;

  always @(dfi_row_valid or dfi_row_cmd or dfi_row_bank or dfi_row_addr or dfi_col_valid or
           dfi_col_cmd or dfi_col_bank or dfi_col_addr or dfi_rddata_en or dfi_wrdata_en or
           dfi_wrdata or dfi_init_start or dfi_frequency)
    if (on_hbm_a && ctl_rst_n && $realtime != last_rise_a)
      fail($sformatf("DFI output changed %0.1f ps after an hbm_a edge, after ctl_rst_n and before CONTROL",
                     $realtime - last_rise_a));

  // --------------------------------------------------------------------------
  // Bring-up: resets, timing sets, DFI initialisation, INIT of rows
  // --------------------------------------------------------------------------
  // Both resets at the minimum length, which must also clear a random start
  task automatic apply_resets();
    ctl_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    #20000;
    ctl_rst_n = 1'b1;
    noc_rst_n = 1'b1;
  endtask

  task automatic configure(int new_rate, bit send_timing = 1);
    int inits = u_phy.inits_done;
    int waited = 0;
    if (send_timing) begin
      for (int w = 0; w < bound_3; w++)
        config_write(4'(w), timing_word(timing_a, w));
      for (int w = 0; w < bound_3; w++)
        config_write(4'(4 + w), timing_word(timing_b, w));
      u_phy.u_dram.timing[0] = timing_a;
      u_phy.u_dram.timing[1] = timing_b;
    end else
      u_phy.u_dram.set_default_timing();
    wait_sent();
    on_hbm_a = 0;
    u_phy.expect_init(new_rate);
    config_write(CFG_CONTROL, {62'd0, 1'b1, new_rate[0]});
    wait_sent();
    while (u_phy.inits_done == inits && waited < 20000) begin
      @(posedge noc_clk);
      waited++;
    end
    if (u_phy.inits_done == inits)
      stop_run($sformatf("DFI initialization at rate %0d not completed 20000 ns after CONTROL",
                         new_rate));
    rate = new_rate;
  endtask

  task automatic init_rows(int first, int last);
    int target = init_writes + 256 * (last - first + 1);
    u_phy.u_dram.init_allowed = 1;
    config_write(CFG_INIT, {31'd0, 1'b1, 2'd0, 14'(last), 2'd0, 14'(first)});
    wait_sent();
    while (init_writes < target)
      @(posedge noc_clk);
    noc_cycles(20);
    u_phy.u_dram.init_allowed = 0;
  endtask

  task automatic bring_up(int new_rate, int first_row, int last_row);
    apply_resets();
    configure(new_rate);
    init_rows(first_row, last_row);
  endtask

  // --------------------------------------------------------------------------
  // Final checks
  // --------------------------------------------------------------------------
  task automatic check_contents();
    wait_quiet();
    foreach (u_ref.current[unit])
      u_ref.check_unit(unit, u_phy.u_dram.peek(unit), u_phy.u_dram.present(unit),
                       !flipped.exists(unit));
  endtask

  task automatic finish_run();
    int total;
    check_contents();
    if (u_phy.min_launch_gap < 1000.0)
      fail($sformatf("DFI launches %0.1f ps apart, shorter than two 500 ps phases",
                     u_phy.min_launch_gap));
    total = bench_errors + u_ref.errors + u_phy.errors + u_phy.u_dram.errors + u_noc.errors;
    $display("summary: test %s seed %0d, %0d requests, %0d responses checked, %0d write-backs",
             test_name, seed, u_noc.request_flits, u_ref.responses_checked, rmw_writes);
    $display("summary: ACT %0d PRE %0d REF %0d RD %0d WR %0d SRE %0d, min phase %0.1f ps",
             u_phy.u_dram.count_act, u_phy.u_dram.count_pre, u_phy.u_dram.count_ref,
             u_phy.u_dram.count_rd, u_phy.u_dram.count_wr, u_phy.u_dram.count_sre,
             u_phy.min_phase);
    $display("summary: outcomes err %0d rdhit %0d rdmiss %0d werr %0d whit %0d winstall %0d wmiss %0d fill %0d",
             u_ref.outcome_count[0], u_ref.outcome_count[1], u_ref.outcome_count[2],
             u_ref.outcome_count[3], u_ref.outcome_count[4], u_ref.outcome_count[5],
             u_ref.outcome_count[6], u_ref.outcome_count[7]);
    if (total != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Every test of a run gets the full limit from its own start. The end is
  // kept in whole picoseconds, so that the wait never shrinks to zero.
  longint watchdog_end;

  initial begin
    #1;
    watchdog_end = longint'(watchdog_ns) * 1000;
    while ($time < watchdog_end)
      #(watchdog_end - $time);
    fail($sformatf("watchdog: a test still running %0d ns after its start", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  // ==========================================================================
  // Common scenarios
  // ==========================================================================
  int random_units [$];
  int random_tags  [$];
  int flipped      [int];

  function automatic void pick_units(int count, int first_row, int rows, int banks);
    random_units.delete();
    random_tags.delete();
    while (random_units.size() < count) begin
      int unit = ((first_row + $urandom_range(rows - 1)) << 8) | ($urandom_range(banks - 1) << 4) |
                 $urandom_range(15);
      bit seen_before = 0;
      foreach (random_units[i])
        if (random_units[i] == unit)
          seen_before = 1;
      if (!seen_before)
        random_units.push_back(unit);
    end
    for (int i = 0; i < bound_3; i++)
      random_tags.push_back($urandom_range(24'hffffff));
  endfunction

  function automatic logic [45:0] random_line_address();
    int unit = random_units[$urandom_range(random_units.size() - 1)];
    int tag  = random_tags[$urandom_range(random_tags.size() - 1)];
    return {tag[23:0], unit[21:0]};
  endfunction

  // The entry is read only once it is known to exist, since a read of a
  // missing key creates it.
  function automatic bit unit_bad(int unit);
    if (!u_ref.current.exists(unit))
      return 0;
    return u_ref.current[unit].bad;
  endfunction

  function automatic logic [63:0] random_partial_be();
    logic [63:0] be;
    do be = {$urandom(), $urandom()} & {$urandom(), $urandom()};
    while (be == '0 || be == '1);
    return be;
  endfunction

  // One random request over the chosen units, within the fill-record budget
  task automatic random_request(int max_pending, int epoch);
    int choice;
    logic [45:0] addr;
    while (u_ref.pending.size() + u_noc.send_queue.size() >= max_pending)
      @(posedge noc_clk);
    if (epoch != traffic_epoch)
      return;
    choice = $urandom_range(99);
    addr = random_line_address();
    if (choice < 30) begin
      if (u_ref.allocation_allowed())
        read(addr);
      else
        write_full(addr, random_line());
    end else if (choice < 50) begin
      write_full(addr, random_line());
    end else if (choice < 68) begin
      if (u_ref.allocation_allowed())
        write_partial(addr, random_partial_be(), random_line());
      else
        write_full(addr, random_line());
    end else begin
      int r = $urandom_range(15);
      longint target = u_ref.record_line[r];
      int unit = int'(target[21:0]);
      if (u_ref.record_seen[r] && !unit_bad(unit) && u_ref.fill_is_safe(r, target))
        fill(target, r);
      else if (u_ref.record_seen[r] && !unit_bad(unit) && !u_ref.record_live(r, target) &&
               !u_ref.has_pending(unit) && !u_ref.record_unsure[r])
        fill(target, r);
      else if (!unit_bad(int'(addr[21:0])) && !u_ref.has_pending(int'(addr[21:0])) &&
               !u_ref.record_live(r, addr) && !u_ref.record_unsure[r] && $urandom_range(3) == 0)
        fill(addr, r);
      else if (u_ref.record_seen[r] && !unit_bad(unit) && !u_ref.has_pending(unit) &&
               $urandom_range(3) == 0)
        fill_generation(target, r, u_ref.record_generation[r] + 1 + $urandom_range(14));
      else if (u_ref.allocation_allowed())
        read(addr);
      else
        write_full(addr, random_line());
    end
    // Sent through the queue at once, so the ref model sees the same order
    wait_queue_below(1);
  endtask

  task automatic wait_queue_below(int n);
    while (u_noc.send_queue.size() >= n)
      @(posedge noc_clk);
  endtask

  // Requests still queued, on the port or not yet passed to the reference model
  function automatic bit unit_in_transit(int unit);
    if (u_noc.driving && int'(u_noc.current.addr[21:0]) == unit)
      return 1;
    foreach (u_noc.send_queue[i])
      if (int'(u_noc.send_queue[i].addr[21:0]) == unit)
        return 1;
    foreach (u_noc.accepted[i])
      if (int'(u_noc.accepted[i].addr[21:0]) == unit)
        return 1;
    return 0;
  endfunction

  // A unit with a request in transit is left alone, because a FILL sent to
  // it could otherwise meet an uncorrectable unit (random, seeds 44 and 50).
  task automatic inject_error(bit double_error);
    int unit = random_units[$urandom_range(random_units.size() - 1)];
    int word = $urandom_range(3);
    int first = word * 144 + $urandom_range(143);
    int second;
    if (u_ref.has_pending(unit) || unit_in_transit(unit) || flipped.exists(unit) ||
        !u_phy.u_dram.present(unit) || unit_bad(unit))
      return;
    if (!u_ref.current.exists(unit))
      void'(u_ref.unit_state(unit));
    flipped[unit] = 1;
    u_phy.u_dram.flip(unit, first);
    if (double_error) begin
      do second = word * 144 + $urandom_range(143);
      while (second == first);
      u_phy.u_dram.flip(unit, second);
      u_ref.current[unit].bad = 1;
      u_ref.current[unit].raw = u_phy.u_dram.peek(unit);
    end
  endtask

  int traffic_epoch = 0;
  int home_rate = 0;
  int resolve_wait = 200;

  task automatic random_traffic(int count, int max_pending, bit ecc);
    int epoch = traffic_epoch;
    for (int n = 0; n < count && epoch == traffic_epoch; n++) begin
      random_request(max_pending, epoch);
      if (ecc && n % 25 == 12)
        inject_error(n % 50 == 37);
      if ($urandom_range(40) == 0)
        noc_cycles($urandom_range(200));
    end
  endtask

  // Fill units with dirty data so reads hit
  task automatic write_units(int first_row, int last_row, int tag);
    for (int row = first_row; row <= last_row; row++)
      for (int bank = 0; bank < bound_16; bank++)
        for (int slot = 0; slot < bound_16; slot++)
          write_full(line(tag, row, bank, slot), random_line());
    wait_quiet();
  endtask

  // Response pool exhausted, then a four-way READ merge inside a row-hit stream
  task automatic merge_under_stall(int row, int tag, int extra_reads, int hold_ns);
    u_noc.hold_ready_low = 1;
    for (int i = 0; i < extra_reads; i++)
      read(line(tag, row, (i + 4) % 16, (i / 16) % 16));
    for (int slot = 0; slot < bound_16; slot++) begin
      read(line(tag, row, 3, slot));
      if (slot == 6)
        repeat (3) read(line(tag, row, 3, slot));
    end
    noc_cycles(hold_ns);
    if (u_noc.idle())
      $display("stall: every request was accepted while responses were held");
    else
      $display("stall: request port blocked with %0d requests waiting", u_noc.send_queue.size());
    u_noc.hold_ready_low = 0;
    wait_quiet();
  endtask

  // Busy-wait on the PHY's cycle counter
  task automatic ctl_cycles(int n);
    longint target = u_phy.cycle + n;
    while (u_phy.cycle < target)
      @(posedge noc_clk);
  endtask

  task automatic wait_dram_idle(int cycles, int limit_ns = 40000);
    int waited = 0;
    while (!(u_noc.idle() && u_phy.cycle - u_phy.u_dram.t_last_column > cycles &&
             noc_req_ready === 1'b1)) begin
      @(posedge noc_clk);
      waited++;
      if (waited > limit_ns) begin
        fail("controller never went idle after the reset");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pulse_reset(bit ctl, bit noc);
    #($urandom_range(900) * 1.0);
    if (noc)
      u_ref.noc_reset();
    if (ctl)
      ctl_rst_n = 1'b0;
    if (noc)
      noc_rst_n = 1'b0;
    #20000;
    ctl_rst_n = 1'b1;
    noc_rst_n = 1'b1;
  endtask

  // After the reset: first-cycle access, recovery, and a resolved reference model
  task automatic recover(bit ctl, bit noc, bit send_timing, int first_row, int last_row,
                         logic [45:0] probe);
    longint release_cycle = u_noc.cycle;
    if (ctl) begin
      u_ref.ctl_reset();

      // A packet not yet started would reach units before INIT, so the requester withdraws it
      if (!u_noc.request_open)
        u_noc.driving = 0;
      fork
        begin
          noc_cycles(25);
          u_ref.drop_optional();
        end
      join_none
      u_noc.first_accept_cycle = -1;
      u_noc.ready_rise_cycle   = -1;
      configure(home_rate, send_timing);
      if (u_noc.first_accept_cycle != u_noc.ready_rise_cycle)
        fail($sformatf("first request after ctl_rst_n accepted in cycle %0d, ready rose in %0d",
                       u_noc.first_accept_cycle, u_noc.ready_rise_cycle));
      init_rows(first_row, last_row);
    end else begin
      u_noc.first_accept_cycle = -1;
      u_noc.ready_rise_cycle   = -1;
      write_full(probe, random_line());
      wait_sent();
      if (u_noc.first_accept_cycle != u_noc.ready_rise_cycle || u_noc.ready_rise_cycle < release_cycle)
        fail($sformatf("first request after noc_rst_n accepted in cycle %0d, ready rose in %0d",
                       u_noc.first_accept_cycle, u_noc.ready_rise_cycle));
      wait_dram_idle(200);
      noc_cycles(resolve_wait);
      u_ref.ready_after_reset = u_noc.ready_rise_cycle;
      u_ref.collect_undecided();
      foreach (u_ref.undecided[i])
        u_ref.resolve(u_ref.undecided[i], u_phy.u_dram.peek(u_ref.undecided[i]),
                      u_phy.u_dram.present(u_ref.undecided[i]));
      u_ref.drop_optional();
      wait_quiet();
    end
  endtask

  // Wait for a point in a two-flit transfer: 0/1 request flit, 2/3 response flit
  task automatic wait_transfer_point(int point, int limit_ns = 20000);
    int waited = 0;
    if (point < 2) begin
      while (!u_noc.request_open && waited < limit_ns) begin
        @(posedge noc_clk);
        #920;
        waited++;
      end
    end else begin
      while (!u_noc.rsp_open && waited < limit_ns) begin
        @(posedge noc_clk);
        #920;
        waited++;
      end
    end
    if (waited >= limit_ns)
      fail($sformatf("no two-flit transfer for reset point %0d", point));
    if (point % 2 == 1)
      @(posedge noc_clk);
  endtask

  task automatic reset_mid_traffic(bit ctl, bit noc, int point, int first_row, int last_row);
    u_noc.stall_percent = 30;
    u_noc.gap_percent   = 10;
    fork
      random_traffic(1000000, 14, 0);
    join_none
    noc_cycles(300 + $urandom_range(300));
    wait_transfer_point(point);
    traffic_epoch++;
    pulse_reset(ctl, noc);
    u_noc.send_queue.delete();
    recover(ctl, noc, point % 2 == 0, first_row, last_row,
            line(random_tags[0] ^ 24'h800000, first_row, 15, point));
  endtask

  // Finding 8: noc_rst_n in each ctl cycle from the read of a dirty-victim install to its write
  task automatic victim_install_reset(int offset, int row);
    logic [45:0] y = line(24'h0a0a0 + offset, row, 6, offset % 16);
    logic [45:0] x = line(24'h0b0b0 + offset, row, 6, offset % 16);
    logic [45:0] z = line(24'h0c0c0 + offset, row, 7, offset % 16);
    int unit = int'(y[21:0]);
    int logged;
    write_full(y, random_line());
    wait_quiet();
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;
    write_full(x, random_line());
    logged = 0;
    while (logged == 0) begin
      @(posedge noc_clk);
      foreach (u_phy.u_dram.command_log[i])
        if (u_phy.u_dram.command_log[i].kind == 4'd8 &&
            {u_phy.u_dram.command_log[i].row, u_phy.u_dram.command_log[i].bank,
             u_phy.u_dram.command_log[i].col} == unit[21:0])
          logged = 1;
    end
    u_phy.u_dram.log_enable = 0;
    ctl_cycles(offset);
    u_ref.noc_reset();
    noc_rst_n = 1'b0;
    #20000;
    noc_rst_n = 1'b1;
    recover(0, 1, 0, row, row, z);
    read(x);
    read(y);
    read(z);
    wait_quiet();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    real    figure;
    int     act_before;
    int     pre_before;
    timing_a.t_refi = 16'hffff;
    bring_up(0, 5, 6);
    write_units(5, 5, 24'h00c0de);
    act_before = u_phy.u_dram.count_act;
    pre_before = u_phy.u_dram.count_pre;
    u_phy.measure_start();
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;
    for (int bank = 0; bank < bound_16; bank++)
      for (int slot = 0; slot < bound_16; slot++)
        read(line(24'h00c0de, 5, bank, slot));
    wait_quiet();
    u_phy.u_dram.log_enable = 0;
    begin
      longint previous = -1;
      int     late = 0;
      int     lost = 0;
      string  where = "";
      foreach (u_phy.u_dram.command_log[i])
        if (u_phy.u_dram.command_log[i].kind == 4'd8) begin
          if (previous >= 0 && u_phy.u_dram.command_log[i].cycle - previous > 2) begin
            late++;
            lost += int'(u_phy.u_dram.command_log[i].cycle - previous - 2);
            if (late <= 12)
              where = {where, $sformatf(" %0d:%0d+%0d", u_phy.u_dram.command_log[i].bank,
                                        u_phy.u_dram.command_log[i].col,
                                        u_phy.u_dram.command_log[i].cycle - previous)};
          end
          previous = u_phy.u_dram.command_log[i].cycle;
        end
      $display("stream: %0d gaps between reads longer than 2 cycles, %0d cycles lost;%s",
               late, lost, where);
      if (late != 0)
        fail($sformatf("row-hit stream below one unit every 2 cycles:%s", where));
    end
    if (u_phy.beats != 512)
      fail($sformatf("stream returned %0d beats, expected 512", u_phy.beats));
    if (u_phy.u_dram.count_act != act_before || u_phy.u_dram.count_pre != pre_before)
      fail($sformatf("row-hit stream issued %0d ACT and %0d PRE",
                     u_phy.u_dram.count_act - act_before, u_phy.u_dram.count_pre - pre_before));
    figure = real'(u_phy.last_beat - u_phy.first_beat + 1) / 256.0;
    $display("FIGURE stream_cycles_per_line %0.3f", figure);
    miss_latency();
  endtask

  // Two row misses in a row to each bank: every PRE after the same delay in every bank
  task automatic miss_latency();
    int    arrival [2];
    int    fastest [2] = '{1 << 30, 1 << 30};
    int    slowest [2] = '{0, 0};
    string listing = "";
    for (int pass = 0; pass < bound_4; pass++)
      for (int bank = 0; bank < bound_16; bank++) begin
        longint start;
        longint first_act = -1;
        int     pres = 0;
        arrival = '{-1, -1};
        u_noc.first_accept_cycle = -1;
        u_phy.u_dram.command_log.delete();
        u_phy.u_dram.log_enable = 1;
        write_full(line(24'h00c0de + pass, 6, bank, pass), random_line());
        write_full(line(24'h00c0de + pass, 5, bank, pass), random_line());
        while (u_noc.first_accept_cycle < 0)
          @(posedge noc_clk);
        start = u_phy.cycle;
        wait_quiet();
        u_phy.u_dram.log_enable = 0;

        // First PRE from the arrival, second PRE from the first ACT
        foreach (u_phy.u_dram.command_log[i])
          if (u_phy.u_dram.command_log[i].bank == bank) begin
            if (u_phy.u_dram.command_log[i].kind == {1'b0, ROW_ACT} && first_act < 0)
              first_act = u_phy.u_dram.command_log[i].cycle;
            if (u_phy.u_dram.command_log[i].kind == {1'b0, ROW_PRE} && pres < 2) begin
              arrival[pres] = int'(u_phy.u_dram.command_log[i].cycle - (pres == 0 ? start : first_act));
              pres++;
            end
          end
        if (pres < 2 || first_act < 0)
          fail($sformatf("two row misses in bank %0d issued %0d PRE", bank, pres));
        for (int k = 0; k < 2; k++) begin
          if (arrival[k] < fastest[k])
            fastest[k] = arrival[k];
          if (arrival[k] > slowest[k])
            slowest[k] = arrival[k];
        end
        listing = {listing, $sformatf(" %0d/%0d", arrival[0], arrival[1])};
      end
    $display("row miss PRE from arrival / second PRE from first ACT, cycles:%s", listing);
    for (int k = 0; k < 2; k++)
      if (slowest[k] > fastest[k] + 6)
        fail($sformatf("%s PRE delayed in some bank: %0d to %0d cycles", k == 0 ? "first" : "second",
                       fastest[k], slowest[k]));
  endtask

  task automatic test_random(bit ecc);
    bring_up(0, 3, 4);
    pick_units(8, 3, 2, 4);
    u_noc.gap_percent   = 20;
    u_noc.stall_percent = 25;
    random_traffic(500, 12, ecc);
  endtask

  task automatic test_stall();
    bring_up(0, 1, 2);
    write_units(1, 1, 24'h5a5a5);
    merge_under_stall(1, 24'h5a5a5, 80, 2000);
    u_noc.stall_percent = 50;
    merge_under_stall(1, 24'h5a5a5, 40, 1000);

    // Response buffer and victim buffer full behind stalled responses, then drained
    u_noc.hold_ready_low = 1;
    for (int i = 0; i < bound_96 + bound_48; i++)
      write_full(line(24'h6b6b6, 1, i % 16, i / 16), random_line());
    noc_cycles(4000);
    u_noc.hold_ready_low = 0;
    wait_quiet();
  endtask

  task automatic test_rate_switch();
    int switches;
    bring_up(0, 1, 2);
    pick_units(10, 1, 2, 16);
    u_noc.gap_percent   = 15;
    u_noc.stall_percent = 20;
    for (int phase = 0; phase < bound_3; phase++) begin
      switches = u_phy.switches_done;
      random_traffic(80, 14, 0);
      config_write(CFG_CONTROL, {62'd0, 1'b1, phase == 1 ? 1'b0 : 1'b1});
      random_traffic(60, 14, 0);
      while (u_phy.switches_done == switches)
        @(posedge noc_clk);
      rate = phase == 1 ? 0 : 1;
    end
    random_traffic(60, 14, 0);

    // ctl_rst_n in each hbm_a cycle after the PHY acknowledges a switch to hbm_b
    wait_quiet();
    switches = u_phy.switches_done;
    config_write(CFG_CONTROL, {62'd0, 1'b1, 1'b0});
    while (u_phy.switches_done == switches)
      @(posedge noc_clk);
    for (int edges = 1; edges < bound_8; edges++)
      reset_in_switch(edges);
    rate = 0;
    init_rows(1, 2);
    random_traffic(40, 14, 0);
  endtask

  // The pulse starts midway between the counted hbm_a edge and the next hbm_b
  // edge, so one of the counts finds neither leg of the mux running.
  task automatic reset_in_switch(int edges);
    config_write(CFG_CONTROL, {62'd0, 1'b1, 1'b1});
    @(posedge dfi_init_start);
    @(negedge dfi_init_start);
    repeat (edges) @(posedge hbm_a);
    #((last_rise_b + 2.0 * high_b - $realtime) / 2.0);
    u_ref.ctl_reset();
    ctl_rst_n = 1'b0;
    #20000;
    ctl_rst_n = 1'b1;
    configure(0);
  endtask

  task automatic test_reset(bit ctl, bit noc);
    bring_up(0, 1, 1);
    pick_units(8, 1, 1, 8);
    write_units(1, 1, random_tags[0]);
    if (noc && !ctl)
      for (int offset = 0; offset < bound_36; offset += 1)
        victim_install_reset(offset, 1);
    for (int point = 0; point < bound_4; point++)
      reset_mid_traffic(ctl, noc, point, 1, 1);
    random_traffic(60, 12, 0);
  endtask

  // ==========================================================================
  // Resets in each cycle of a word crossing between the clocks
  // ==========================================================================
  // A request word is followed from the noc_clk edge that takes its last flit
  // at the port, a response word from the ctl_clk edge that registers the
  // first read beat at the DFI. Both windows run past the word's read from
  // its crossing FIFO at either rate.
  int cross_request_noc  = 12;
  int cross_request_ctl  = 8;
  int cross_response_ctl = 14;
  int cross_response_noc = 18;

  task automatic ctl_edges(int n);
    repeat (n)
      if (u_phy.on_b)
        @(posedge hbm_b);
      else
        @(posedge hbm_a);
  endtask

  // The pulse starts at a random point of the counted cycle
  task automatic cross_reset(bit ctl, bit noc, bit response, bit on_ctl, int offset);
    int          unit  = (1 << 8) | $urandom_range(255);
    logic [45:0] addr  = {24'($urandom_range(24'hffffff)), unit[21:0]};
    logic [45:0] probe = {24'($urandom_range(24'hffffff)), 22'((1 << 8) | ((unit + 1) & 8'hff))};
    real         period;
    int          flits;
    if (response) begin
      write_full(addr, random_line());
      wait_quiet();
      read(addr);
      @(posedge dfi_rddata_valid);
      ctl_edges(1);
    end else begin
      flits = u_noc.request_flits;
      write_full(addr, random_line());
      while (u_noc.request_flits < flits + 2)
        @(posedge noc_clk);
    end
    if (on_ctl) begin
      ctl_edges(offset);
      period = u_phy.on_b ? 2.0 * high_b : period_a;
    end else begin
      repeat (offset) @(posedge noc_clk);
      period = 1000.0;
    end
    #(real'($urandom_range(int'(period) - 1)));
    if (noc)
      u_ref.noc_reset();
    if (ctl)
      ctl_rst_n = 1'b0;
    if (noc)
      noc_rst_n = 1'b0;
    #20000;
    ctl_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    u_noc.send_queue.delete();
    recover(ctl, noc, offset % 2 == 0, 1, 1, probe);
    wait_quiet();
  endtask

  task automatic test_cross(bit ctl, bit noc);
    home_rate = seed % 2;
    bring_up(home_rate, 1, 1);
    step("request word, noc_clk cycles");
    for (int k = 0; k < cross_request_noc; k++)
      cross_reset(ctl, noc, 0, 0, k);
    step("request word, ctl_clk cycles");
    for (int k = 0; k < cross_request_ctl; k++)
      cross_reset(ctl, noc, 0, 1, k);
    step("response word, ctl_clk cycles");
    for (int k = 0; k < cross_response_ctl; k++)
      cross_reset(ctl, noc, 1, 1, k);
    step("response word, noc_clk cycles");
    for (int k = 0; k < cross_response_noc; k++)
      cross_reset(ctl, noc, 1, 0, k);
    pick_units(8, 1, 1, 16);
    random_traffic(60, 12, 0);
  endtask

  task automatic test_config();
    int refresh_interval = 700;
    // Short refresh interval under traffic
    step("Short refresh interval under traffic");
    if ($value$plusargs("refi=%d", refresh_interval))
      ;
    timing_a.t_refi = 16'(refresh_interval);
    bring_up(0, 2, 3);
    pick_units(12, 2, 2, 16);
    u_noc.gap_percent   = 5;
    u_noc.stall_percent = 10;
    random_traffic(200, 20, 0);

    // INIT behind earlier requests: their writes are wiped, later ones survive
    step("INIT behind earlier requests: their writes are wiped, later ones survive");
    for (int slot = 0; slot < bound_16; slot++)
      write_full(line(24'h3c3c3, 2, slot, slot), random_line());
    u_phy.u_dram.init_allowed = 1;
    config_write(CFG_INIT, {31'd0, 1'b1, 2'd0, 14'd2, 2'd0, 14'd2});
    for (int slot = 0; slot < bound_16; slot++)
      read(line(24'h3c3c3, 2, slot, slot));
    for (int slot = 0; slot < bound_8; slot++)
      write_full(line(24'h3c3c3, 2, slot, (slot + 1) % 16), random_line());
    wait_quiet();
    u_phy.u_dram.init_allowed = 0;

    random_traffic(100, 20, 0);
    wait_quiet();
  endtask

  task automatic test_directed();
    logic [45:0] x, y, x2, z, w;
    int          r;
    int          refreshes;
    int          order [$];

    // 4.8 Gb/s part: CONTROL rate 1 before any DFI initialisation
    step("4.8 Gb/s part: CONTROL rate 1 before any DFI initialisation");
    u_phy.supports_a = 0;
    home_rate = 1;
    apply_resets();
    configure(1);
    init_rows(0, 2);

    // Finding 1: two lines of one unit over dirty Y
    step("Finding 1: two lines of one unit over dirty Y");
    y  = line(24'h111111, 1, 2, 3);
    x  = line(24'h222222, 1, 2, 3);
    x2 = line(24'h222223, 1, 2, 3);
    write_full(y, random_line());
    wait_quiet();
    write_full(x, random_line());
    write_full(x2, random_line());
    read(x);
    read(x2);
    read(y);
    wait_quiet();

    // Finding 1: full miss-status file, stalled responses, VICTIM before MISS
    step("Finding 1: full miss-status file, stalled responses, VICTIM before MISS");
    y = line(24'h333333, 1, 9, 9);
    x = line(24'h444444, 1, 9, 9);
    write_full(y, random_line());
    wait_quiet();
    u_noc.hold_ready_low = 1;
    for (int i = 0; i < bound_48; i++)
      read(line(24'h555555, 0, i % 16, i / 16));
    write_full(x, random_line());
    read(y);
    noc_cycles(3000);
    u_noc.hold_ready_low = 0;
    wait_quiet();

    // Finding 2: READ, partial WRITE, READ of one line, present and absent
    step("Finding 2: READ, partial WRITE, READ of one line, present and absent");
    z = line(24'h666666, 1, 4, 5);
    write_full(z, random_line());
    wait_quiet();
    read(z);
    write_partial(z, 64'h00ff_0000_f0f0_0001, random_line());
    read(z);
    z = line(24'h777777, 1, 4, 6);
    read(z);
    write_partial(z, 64'h8000_0000_0000_ff00, random_line());
    read(z);
    wait_quiet();

    // Finding 3: slot pool exhausted, four-way merge in a row-hit stream
    step("Finding 3: slot pool exhausted, four-way merge in a row-hit stream");
    write_units(2, 2, 24'h0abcde);
    merge_under_stall(2, 24'h0abcde, 70, 3000);

    // Finding 4: FILL then a row-miss READ in the same bank
    step("Finding 4: FILL then a row-miss READ in the same bank");
    x = line(24'h888888, 1, 5, 1);
    w = line(24'h888888, 2, 5, 1);
    read(x);
    wait_quiet();
    r = u_ref.miss_records[u_ref.miss_records.size() - 1];
    fill(x, r);
    read(w);
    wait_quiet();
    read(x);
    wait_quiet();

    // Finding 4: refresh due during read-modify-writes
    step("Finding 4: refresh due during read-modify-writes");
    // The old interval may run out first, so counting starts at the first REF after the change
    config_write(CFG_TIMING_B2, 64'd400);
    wait_sent();
    refreshes = u_phy.u_dram.count_ref;
    u_phy.u_dram.refresh_base = u_phy.cycle + 2 * timing_b.t_refi;
    while (u_phy.u_dram.count_ref == refreshes)
      @(posedge noc_clk);
    u_phy.u_dram.timing[1].t_refi = 400;
    u_phy.u_dram.refresh_base  = u_phy.cycle;
    u_phy.u_dram.refresh_count = 0;
    for (int i = 0; i < bound_96 * 2; i++)
      write_full(line(24'h999999 + i / 64, 1, i % 16, (i / 16) % 16), random_line());
    wait_quiet();
    config_write(CFG_TIMING_B2, {48'd0, timing_b.t_refi});
    wait_sent();
    noc_cycles(100);
    u_phy.u_dram.timing[1].t_refi = timing_b.t_refi;
    u_phy.u_dram.refresh_base  = u_phy.cycle + 400;
    u_phy.u_dram.refresh_count = 0;

    // Finding 12: units at both ends of adjacent rows
    step("Finding 12: units at both ends of adjacent rows");
    write_full(line(24'h121212, 1, 4, 15), random_line());
    write_full(line(24'h121212, 2, 4, 0), random_line());
    read(line(24'h121212, 1, 4, 15));
    read(line(24'h121212, 2, 4, 0));
    wait_quiet();

    // Finding 13: both arrival orders, and the row-hit bound
    step("Finding 13: both arrival orders, and the row-hit bound");
    for (int arrival = 0; arrival < bound_3; arrival++)
      pick_order(arrival, 0);
    for (int bank = 1; bank < bound_16; bank++)
      pick_order(2, bank);

    // Arrival stamps wrap while one request waits out a long tRCD
    step("Arrival stamps wrap while one request waits out a long tRCD");
    for (int round = 0; round < bound_4; round++)
      stamp_wrap(round);

    // An older row hit waits between two refused requests for full banks
    step("An older row hit waits between two refused requests for full banks");
    offer_rotation();

    // Late FILL over a newer, already evicted write
    step("Late FILL over a newer, already evicted write");
    x = line(24'h0f0f0f, 1, 11, 7);
    y = line(24'h0e0e0e, 1, 11, 7);
    read(x);
    wait_quiet();
    r = u_ref.miss_records[u_ref.miss_records.size() - 1];
    write_full(x, random_line());
    write_full(y, random_line());
    fill(x, r);
    read(x);
    wait_quiet();

    // A FILL of another line naming a live record leaves that record live
    step("A FILL of another line naming a live record leaves that record live");
    x = line(24'h1d1d1d, 1, 12, 8);
    y = line(24'h1e1e1e, 1, 13, 8);
    read(x);
    wait_quiet();
    r = u_ref.miss_records[u_ref.miss_records.size() - 1];
    fill(y, r);
    wait_quiet();
    fill(x, r);
    read(x);
    wait_quiet();

    // Finding 5: walking one through VICTIM data and address
    step("Finding 5: walking one through VICTIM data and address");
    for (int round = 0; round < bound_16; round++) begin
      for (int k = 0; k < bound_32; k++) begin
        int bit_index = round * 32 + k;
        int tag = (1 << (bit_index % 24)) ^ (round % 2 == 0 ? 0 : 24'hffffff);
        logic [511:0] one = '0;
        one[bit_index] = 1'b1;
        write_full(line(tag, (k / 16) * 2, k % 16, 15), round % 2 == 0 ? one : ~one);
      end
      wait_quiet();
    end
    for (int k = 0; k < bound_32; k++)
      write_full(line(24'h0, (k / 16) * 2, k % 16, 15), '0);
    wait_quiet();

    step("Case 3.1: record handed out again for the same line, old FILL held");
    record_reuse();

    step("Case 3.2: WRITE linked in the cycle in which a READ completes");
    link_at_completion(0, 13);
    step("Case 3.2: WRITE linked in the cycle of a write-back");
    link_at_completion(1, 14);

    step("Findings 7 and 8 once each");
    pick_units(6, 1, 1, 8);
    reset_mid_traffic(1, 0, 2, 0, 2);
    step("Finding 8: noc_rst_n in mid-traffic");
    pick_units(6, 1, 1, 8);
    reset_mid_traffic(0, 1, 0, 0, 2);
    step("Finding 8: noc_rst_n between the read and the write of a victim install");
    victim_install_reset(9, 1);
  endtask

  // ==========================================================================
  // Cases from the protocol model
  // ==========================================================================
  task automatic record_reuse();
    logic [45:0] x = line(24'h313131, 1, 14, 3);
    logic [45:0] w = line(24'h323232, 1, 14, 3);
    int          r;
    int          generation;
    read(x);
    wait_quiet();
    r = u_ref.miss_records[u_ref.miss_records.size() - 1];
    generation = u_ref.record_generation[r];
    write_full(x, random_line());
    write_full(w, random_line());
    wait_quiet();

    // Fifteen notices bring the round-robin pointer back to r
    for (int slot = 0; slot < bound_16 - 1; slot++)
      read(line(24'h333333, 1, 15, slot));
    wait_quiet();
    read(x);
    wait_quiet();
    if (u_ref.miss_records[u_ref.miss_records.size() - 1] != r ||
        u_ref.record_generation[r] != (generation + 1) % 16)
      fail($sformatf("READ X took record %0d generation %0d, expected record %0d generation %0d",
                     u_ref.miss_records[u_ref.miss_records.size() - 1],
                     u_ref.record_generation[r], r, (generation + 1) % 16));

    // The held FILL must be dropped, so X still misses and a current FILL installs it
    fill_generation(x, r, generation);
    wait_quiet();
    read(x);
    wait_quiet();
    fill(x, u_ref.miss_records[u_ref.miss_records.size() - 1]);
    read(x);
    wait_quiet();
  endtask

  // The WRITE goes out 12 to 39 noc_clk cycles after the RD of the first
  // access of the unit, twice at each delay with the clock phases moved on,
  // so that some reach stage 2 of the miss-status file in the cycle in which
  // that access completes: the READ's burst at the merge stage (about 22
  // cycles at 4.8 Gb/s), or the write-back of a partial WRITE (about 28).
  int link_first = 12;
  int link_last  = 39;

  task automatic link_at_completion(bit write_back, int bank);
    for (int attempt = 0; attempt < 2 * (link_last - link_first + 1); attempt++) begin
      int          delay  = link_first + attempt / 2;
      logic [45:0] target = line(24'h3a3a3a + attempt, 2, bank, attempt % 16);
      int          unit   = int'(target[21:0]);
      bit          issued = 0;
      write_full(target, random_line());
      wait_quiet();
      u_phy.u_dram.command_log.delete();
      u_phy.u_dram.log_enable = 1;
      u_noc.hold_ready_low = 1;
      if (write_back)
        write_partial(target, random_partial_be(), random_line());
      else
        read(target);
      while (!issued) begin
        @(posedge noc_clk);
        foreach (u_phy.u_dram.command_log[i])
          if (u_phy.u_dram.command_log[i].kind == 4'd8 &&
              {u_phy.u_dram.command_log[i].row, u_phy.u_dram.command_log[i].bank,
               u_phy.u_dram.command_log[i].col} == unit[21:0])
            issued = 1;
      end
      u_phy.u_dram.log_enable = 0;
      noc_cycles(delay);
      write_full(target, random_line());
      wait_sent();
      noc_cycles(40);
      u_noc.hold_ready_low = 0;
      read(target);
      wait_quiet();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test mode: every flop on scan_clk
  // --------------------------------------------------------------------------
  real last_rise_scan = -1.0;
  bit  scan_checking  = 0;
  int  scan_dfi_changes;
  int  scan_noc_changes;

  always @(posedge scan_clk)
    last_rise_scan = $realtime;

  always @(dfi_row_valid or dfi_row_cmd or dfi_row_bank or dfi_row_addr or dfi_col_valid or
           dfi_col_cmd or dfi_col_bank or dfi_col_addr or dfi_rddata_en or dfi_wrdata_en or
           dfi_wrdata or dfi_init_start or dfi_frequency)
    if (scan_checking) begin
      scan_dfi_changes++;
      if ($realtime != last_rise_scan)
        fail($sformatf("DFI output changed in test mode %0.1f ps after the scan_clk edge",
                       $realtime - last_rise_scan));
    end

  always @(noc_req_ready or noc_rsp_valid or noc_rsp_last or noc_rsp_type or noc_rsp_id or
           noc_rsp_addr or noc_rsp_data)
    if (scan_checking) begin
      scan_noc_changes++;
      if ($realtime != last_rise_scan)
        fail($sformatf("NoC output changed in test mode %0.1f ps after the scan_clk edge",
                       $realtime - last_rise_scan));
    end

  // Misses queued at the egress and reads in flight, then scan_mode with scan_en low
  task automatic test_scan();
    int prior_errors;
    int entry_errors;
    bring_up(0, 1, 1);
    u_noc.hold_ready_low = 1;
    for (int bank = 0; bank < bound_16; bank++)
      read(line(24'h5ca000, 1, bank, 0));
    wait_sent();
    noc_cycles(2000);
    for (int bank = 0; bank < bound_16; bank++)
      read(line(24'h5ca001, 1, bank, 1));
    wait_sent();
    prior_errors = bench_errors + u_ref.errors + u_phy.errors + u_phy.u_dram.errors + u_noc.errors;
    entry_errors = bench_errors;

    // Switch while hbm_a, noc_clk and scan_clk are all low, so no clock sees an extra edge
    @(negedge scan_clk);
    while (hbm_a !== 1'b0 || noc_clk !== 1'b0)
      #10;
    u_phy.scan_hold      = 1;
    u_noc.passive        = 1;
    u_noc.stall_percent  = 0;
    u_noc.gap_percent    = 0;
    u_noc.hold_ready_low = 0;
    scan_mode            = 1'b1;
    scan_dfi_changes     = 0;
    scan_noc_changes     = 0;
    scan_checking        = 1;
    #2000000;
    scan_checking = 0;
    $display("scan: %0d DFI and %0d NoC output changes in test mode", scan_dfi_changes,
             scan_noc_changes);
    if (scan_dfi_changes == 0 || scan_noc_changes == 0)
      fail("no DFI or NoC activity in test mode to check");
    $display("summary: test %s seed %0d, %0d requests before test mode", test_name, seed,
             u_noc.request_flits);
    if (prior_errors + bench_errors - entry_errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Three READs queued behind a long tWTR; arrival 0: r1 r2 r3, 1: r1 r3 r2, 2: row-hit bound
  task automatic pick_order(int arrival, int bank);
    logic [45:0] r1 = line(24'h131313, 2, bank, 1);
    logic [45:0] r2 = line(24'h131313, 2, bank, 2);
    logic [45:0] r3 = line(24'h131313, 2, 5, 3);
    logic [45:0] miss = line(24'h131313, 1, bank, 4);
    timing_t slow = timing_b;
    int rd_units [$];
    int passed;
    longint start;
    slow.t_wtr = 200;
    read(r1);
    read(r3);
    wait_quiet();
    config_write(CFG_TIMING_B1, timing_word(slow, 1));
    wait_sent();
    noc_cycles(100);
    u_phy.u_dram.timing[1] = slow;
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;
    start = u_phy.cycle;
    write_full(line(24'h141414, 2, 9, 9), random_line());
    while (u_phy.u_dram.t_wr[9] < start)
      @(posedge noc_clk);
    u_phy.u_dram.command_log.delete();
    if (arrival == 0) begin
      read(r1); read(r2); read(r3);
    end else if (arrival == 1) begin
      read(r1); read(r3); read(r2);
    end else begin
      read(r1);
      read(miss);
      for (int slot = 5; slot < bound_16; slot++)
        read(line(24'h131313, 2, bank, slot));
    end
    wait_quiet();
    u_phy.u_dram.log_enable = 0;
    foreach (u_phy.u_dram.command_log[i])
      if (u_phy.u_dram.command_log[i].kind == 4'd8)
        rd_units.push_back({u_phy.u_dram.command_log[i].row, u_phy.u_dram.command_log[i].bank,
                            u_phy.u_dram.command_log[i].col});
      else if (arrival == 2 && u_phy.u_dram.command_log[i].kind == {1'b0, ROW_PRE} &&
               u_phy.u_dram.command_log[i].bank == bank)
        rd_units.push_back(-1);
    if (arrival < 2) begin
      int expect_second = arrival == 0 ? int'(r2[21:0]) : int'(r3[21:0]);
      if (rd_units.size() < 3 || rd_units[0] != int'(r1[21:0]) || rd_units[1] != expect_second)
        fail($sformatf("arrival order %0d: reads issued as %p, expected %h first and %h second",
                       arrival, rd_units, r1[21:0], expect_second));
    end else begin
      passed = 0;
      foreach (rd_units[i]) begin
        if (rd_units[i] == -1 || rd_units[i] == int'(miss[21:0]))
          break;
        if (rd_units[i] != int'(r1[21:0]))
          passed++;
      end
      // Eleven younger hits stay queued, so the miss waits for exactly the bound
      if (passed != 8)
        fail($sformatf("row miss in bank %0d passed by %0d younger row hits, expected 8",
                       bank, passed));
    end
    config_write(CFG_TIMING_B1, timing_word(timing_b, 1));
    wait_sent();
    noc_cycles(300);
    u_phy.u_dram.timing[1] = timing_b;
  endtask

  // Banks 10 and 11 fill with row misses behind a long tRCD, and three more
  // READs wait for them. A READ of an open row in bank 12 follows, then 14
  // younger row hits of bank 12 one by one, which may pass it at most 8 times.
  task automatic offer_rotation();
    logic [45:0] older = line(24'h1a1a1a, 2, 12, 1);
    timing_t     slow  = timing_b;
    int          rd_slots [$];
    int          passed;
    int          refreshes;
    slow.t_rcd = 250;
    config_write(CFG_TIMING_B0, timing_word(slow, 0));
    wait_sent();
    noc_cycles(600);
    u_phy.u_dram.timing[1] = slow;

    // Start after a refresh, so that the next one is an interval away
    refreshes = u_phy.u_dram.count_ref;
    while (u_phy.u_dram.count_ref == refreshes)
      @(posedge noc_clk);
    for (int bank = 10; bank < 13; bank++)
      read(line(24'h1a1a1a, 2, bank, 0));
    wait_quiet();
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;

    for (int slot = 1; slot < bound_4; slot++)
      read(line(24'h1a1a1a, 1, 10, slot));
    for (int slot = 1; slot < bound_4; slot++)
      read(line(24'h1a1a1a, 1, 11, slot));
    read(line(24'h1a1a1a, 1, 10, 4));
    read(line(24'h1a1a1a, 1, 11, 4));
    read(line(24'h1a1a1a, 1, 10, 5));
    read(older);
    wait_sent();
    noc_cycles(30);
    for (int slot = 2; slot < bound_16; slot++) begin
      read(line(24'h1a1a1a, 2, 12, slot));
      noc_cycles(6);
    end
    wait_quiet();
    u_phy.u_dram.log_enable = 0;

    foreach (u_phy.u_dram.command_log[i])
      if (u_phy.u_dram.command_log[i].kind == 4'd8 && u_phy.u_dram.command_log[i].bank == 12)
        rd_slots.push_back(u_phy.u_dram.command_log[i].col);
    passed = 0;
    foreach (rd_slots[i]) begin
      if (rd_slots[i] == 1)
        break;
      passed++;
    end
    $display("bank 12 reads in slot order %p, older READ passed %0d times", rd_slots, passed);
    if (passed > 8 || rd_slots.size() != 15)
      fail($sformatf("READ of bank 12 passed by %0d younger row hits, bank read %0d units",
                     passed, rd_slots.size()));
    config_write(CFG_TIMING_B0, timing_word(timing_b, 0));
    wait_sent();
    noc_cycles(300);
    u_phy.u_dram.timing[1] = timing_b;
  endtask

  // One row miss in bank 7 waits out a long tRCD while 191 row hits in the other banks
  // arrive, so later stamps pass the half range. Every round adds 192 stamps, so four
  // rounds start the miss in each quarter.
  task automatic stamp_wrap(int round);
    logic [45:0] miss = line(24'h171717, round % 2, 7, round);
    timing_t slow = timing_b;
    longint  last_act = -1;
    longint  miss_rd = -1;
    int      sent = 0;
    slow.t_rcd = 250;
    if (round == 0) begin
      for (int bank = 0; bank < bound_16; bank++)
        read(line(24'h171717, 2, bank, 0));
      wait_quiet();
      config_write(CFG_TIMING_B0, timing_word(slow, 0));
      wait_sent();

      // The DRAM model takes the new tRCD only after the last ACT under the old one has aged
      noc_cycles(600);
      u_phy.u_dram.timing[1] = slow;
    end
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;
    read(miss);
    for (int bank = 0; bank < bound_16; bank++)
      for (int slot = 0; slot < bound_16; slot++)
        if (bank != 7 && sent < 191) begin
          read(line(24'h181818 + round, 2, bank, slot));
          sent++;
        end
    wait_quiet();
    u_phy.u_dram.log_enable = 0;
    foreach (u_phy.u_dram.command_log[i])
      if (u_phy.u_dram.command_log[i].bank == 7 && miss_rd < 0) begin
        if (u_phy.u_dram.command_log[i].kind == {1'b0, ROW_ACT})
          last_act = u_phy.u_dram.command_log[i].cycle;
        if (u_phy.u_dram.command_log[i].kind == 4'd8)
          miss_rd = u_phy.u_dram.command_log[i].cycle;
      end
    $display("stamp wrap round %0d: bank 7 ACT at %0d, RD at %0d", round, last_act, miss_rd);

    // The oldest row hit goes first, so only the pick pipeline may add to tRCD
    if (last_act < 0 || miss_rd < 0 || miss_rd - last_act > slow.t_rcd + 6)
      fail($sformatf("oldest request in bank 7 read %0d cycles after its ACT, tRCD is %0d",
                     miss_rd - last_act, slow.t_rcd));
    if (round == 3) begin
      config_write(CFG_TIMING_B0, timing_word(timing_b, 0));
      wait_sent();
      noc_cycles(300);
      u_phy.u_dram.timing[1] = timing_b;
    end
  endtask

  // ==========================================================================
  // Write-back of units that an access leaves unchanged
  // ==========================================================================
  localparam int OUTCOME_WMISS = 0;
  localparam int OUTCOME_WERR  = 1;
  localparam int OUTCOME_HIT   = 2;
  localparam int OUTCOME_STALE = 3;
  localparam int OUTCOME_FLUSH = 4;

  localparam int ERROR_NONE    = 0;
  localparam int ERROR_PAYLOAD = 1;
  localparam int ERROR_TAG     = 2;
  localparam int ERROR_CHECK   = 3;
  localparam int ERROR_PARITY  = 4;
  localparam int ERROR_PAD     = 5;

  string outcome_names [5] = '{"partial WRITE miss", "partial WRITE to an uncorrectable unit",
                                "FILL hit", "stale FILL", "flush by noc_rst_n"};
  string error_names   [6] = '{"no single error", "payload error", "tag error", "check-bit error",
                                "parity-bit error", "pad-bit error"};
  int    ecc_cases      = 0;
  int    ecc_row        = 1;
  int    write_back_gap = -1;

  typedef struct {
    int outcome;
    int kind;
    int word;
    int double_word;
    bit double_pad;
  } ecc_plan_t;
  ecc_plan_t ecc_plan [$];

  function automatic void plan_case(int outcome, int kind, int word, int double_word = -1,
                                    bit double_pad = 0);
    ecc_plan_t entry;
    entry.outcome     = outcome;
    entry.kind        = kind;
    entry.word        = word;
    entry.double_word = double_word;
    entry.double_pad  = double_pad;
    ecc_plan.push_back(entry);
  endfunction

  // Codeword of each single error, per outcome that a single error may meet
  // (rows) and per kind (payload, tag, check, parity). Every outcome meets
  // every codeword, and tag bits lie in codewords 0 and 1 only.
  int single_outcomes [4]    = '{OUTCOME_WMISS, OUTCOME_HIT, OUTCOME_STALE, OUTCOME_FLUSH};
  int single_words    [4][4] = '{'{3, 0, 2, 1}, '{2, 1, 0, 3}, '{1, 0, 3, 2}, '{0, 1, 2, 3}};

  // Codeword of the double error with data and check bits, per outcome
  int double_outcomes [3]    = '{OUTCOME_WERR, OUTCOME_STALE, OUTCOME_FLUSH};
  int double_words    [3]    = '{1, 3, 0};

  // Unit bit of a single error: a data bit, tag[3] or tag[21], one of ecc[7:1],
  // ecc[8], or the pad bit of codeword 2 or 3
  function automatic int error_bit(int kind, int word);
    case (kind)
      ERROR_PAYLOAD: return 144 * word + 17 + 29 * word;
      ERROR_TAG:     return 144 * word + 125 + 5 * word;
      ERROR_CHECK:   return 144 * word + 136 + (3 * word) % 7;
      ERROR_PAD:     return 144 * word + 134;
      default:       return 144 * word + 143;
    endcase
  endfunction

  // First column command of the given kind to the unit in the command log, or -1
  function automatic longint logged_cycle(int unit, logic [3:0] kind, output int count);
    longint first = -1;
    count = 0;
    foreach (u_phy.u_dram.command_log[i])
      if (u_phy.u_dram.command_log[i].kind == kind &&
          {u_phy.u_dram.command_log[i].row, u_phy.u_dram.command_log[i].bank,
           u_phy.u_dram.command_log[i].col} == unit[21:0]) begin
        if (first < 0)
          first = u_phy.u_dram.command_log[i].cycle;
        count++;
      end
    return first;
  endfunction

  // Errors go into the resident unit, then one access leaves it unchanged. The
  // unit must then hold exactly what the write-back rule gives for the unit as
  // read, after one RD and one WR spaced as on a clean unit.
  task automatic ecc_case(int outcome, int kind, int word, int double_word, bit double_pad);
    int          number   = ecc_cases;
    logic [45:0] resident = line(24'h0e0000 + number, ecc_row, number % 16, number / 16);
    logic [45:0] other    = line(24'h0f0000 + number, ecc_row, number % 16, number / 16);
    logic [45:0] probe    = line(24'h0d0000 + number, ecc_row + 1, number % 16, number / 16);
    int          unit     = int'(resident[21:0]);
    int          record;
    int          first_record;
    int          reads;
    int          writes;
    longint      read_cycle;
    longint      write_cycle;
    logic [UNIT_BITS-1:0] as_read;
    logic [UNIT_BITS-1:0] expected;
    logic [UNIT_BITS-1:0] written;
    string       name = {outcome_names[outcome], ", ", error_names[kind]};
    if (kind != ERROR_NONE)
      name = {name, $sformatf(" in codeword %0d", word)};
    if (double_word >= 0)
      name = {name, $sformatf(", double error in codeword %0d%s", double_word,
                              double_pad ? " at the pad and a check bit" : "")};
    ecc_cases++;
    step(name);

    // Resident line, and the records that the FILLs name
    if (outcome == OUTCOME_HIT) begin
      read(resident);
      wait_quiet();
      first_record = u_ref.miss_records[u_ref.miss_records.size() - 1];
      read(resident);
      wait_quiet();
      record = u_ref.miss_records[u_ref.miss_records.size() - 1];
      fill(resident, first_record);
    end else
      write_full(resident, random_line());
    wait_quiet();
    if (outcome == OUTCOME_STALE) begin
      read(other);
      wait_quiet();
      record = u_ref.miss_records[u_ref.miss_records.size() - 1];
    end

    // Errors
    if (kind != ERROR_NONE)
      u_phy.u_dram.flip(unit, error_bit(kind, word));
    if (double_word >= 0) begin
      u_phy.u_dram.flip(unit, 144 * double_word + (double_pad ? 134 : 40));
      u_phy.u_dram.flip(unit, 144 * double_word + (double_pad ? 138 : 140));
      u_ref.current[unit].bad = 1;
      u_ref.current[unit].raw = u_phy.u_dram.peek(unit);
    end
    if (kind != ERROR_NONE || double_word >= 0)
      flipped[unit] = 1;
    as_read = u_phy.u_dram.peek(unit);

    // The access
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;
    case (outcome)
      OUTCOME_WMISS: write_partial(other, random_partial_be(), random_line());
      OUTCOME_WERR:  write_partial(resident, random_partial_be(), random_line());
      OUTCOME_HIT:   fill(resident, record);
      OUTCOME_STALE: fill_generation(other, record, u_ref.record_generation[record] + 1);
      default: begin
        write_full(other, random_line());
        while (logged_cycle(unit, 4'd8, reads) < 0)
          @(posedge noc_clk);
        u_ref.noc_reset();
        noc_rst_n = 1'b0;
        #20000;
        noc_rst_n = 1'b1;
        recover(0, 1, 0, 1, 1, probe);
      end
    endcase
    wait_quiet();
    u_phy.u_dram.log_enable = 0;

    // Contents
    expected = u_ref.written_back(as_read);
    written  = u_phy.u_dram.peek(unit);
    for (int c = 0; c < bound_4; c++)
      if (written[144*c +: 144] !== expected[144*c +: 144])
        fail($sformatf("%s: unit %h codeword %0d differs from the expected write-back in bits%s, as read in bits%s",
                       name, unit, c, u_ref.bit_list(written[144*c +: 144] ^ expected[144*c +: 144]),
                       u_ref.bit_list(as_read[144*c +: 144] ^ expected[144*c +: 144])));

    // Traffic and write-back latency
    read_cycle  = logged_cycle(unit, 4'd8, reads);
    write_cycle = logged_cycle(unit, 4'd9, writes);
    if (reads != 1 || writes != 1)
      fail($sformatf("%s: unit %h read %0d and written %0d times", name, unit, reads, writes));
    else if (outcome != OUTCOME_FLUSH) begin
      if (write_back_gap < 0)
        write_back_gap = int'(write_cycle - read_cycle);
      if (write_cycle - read_cycle != write_back_gap)
        fail($sformatf("%s: write-back %0d cycles after the read, %0d on a clean unit", name,
                       write_cycle - read_cycle, write_back_gap));
    end
  endtask

  // A live FILL installs over an uncorrectable unit and answers ERROR
  task automatic ecc_live_fill();
    int          number   = ecc_cases;
    logic [45:0] resident = line(24'h0e0000 + number, ecc_row, number % 16, number / 16);
    logic [45:0] other    = line(24'h0f0000 + number, ecc_row, number % 16, number / 16);
    int          unit     = int'(resident[21:0]);
    int          record;
    ecc_cases++;
    write_full(resident, random_line());
    wait_quiet();
    read(other);
    wait_quiet();
    record = u_ref.miss_records[u_ref.miss_records.size() - 1];
    u_phy.u_dram.flip(unit, 144 * 3 + 12);
    u_phy.u_dram.flip(unit, 144 * 3 + 99);
    u_ref.current[unit].bad = 1;
    u_ref.current[unit].raw = u_phy.u_dram.peek(unit);
    flipped[unit] = 1;
    fill(other, record);
    wait_quiet();
    u_ref.check_unit(unit, u_phy.u_dram.peek(unit), u_phy.u_dram.present(unit), 1);
  endtask

  // The cases are listed first and run from one loop, because the simulator
  // expands every call of a task in the test's own code. The directed test
  // runs them after its own cases, in rows of their own.
  task automatic test_ecc_write_back(int first_row);
    if (first_row == 1)
      bring_up(0, 1, 2);
    else begin
      wait_quiet();
      init_rows(first_row, first_row + 1);
    end
    ecc_row = first_row;

    // Single errors before each outcome that leaves the unit unchanged
    for (int row = 0; row < bound_4; row++) begin
      plan_case(single_outcomes[row], ERROR_NONE, 0);
      for (int kind = ERROR_PAYLOAD; kind <= ERROR_PARITY; kind++)
        plan_case(single_outcomes[row], kind, single_words[row][kind - 1]);
    end

    // The pad bit is not held corrected, so it is re-encoded as zero in a
    // correctable unit
    for (int row = 0; row < bound_4; row++)
      for (int word = 2; word < 4; word++)
        plan_case(single_outcomes[row], ERROR_PAD, word);

    // Double errors before the partial WRITE, the stale FILL and the flush. In
    // codewords 2 and 3 the pad is one of the two errors, and it must stay as
    // read with the check bits.
    for (int row = 0; row < bound_3; row++) begin
      plan_case(double_outcomes[row], ERROR_NONE, 0, double_words[row], 0);
      for (int word = 2; word < 4; word++)
        plan_case(double_outcomes[row], ERROR_NONE, 0, word, 1);
    end

    // Mixed units: one codeword uncorrectable, another with a single error
    plan_case(OUTCOME_WERR, ERROR_PAYLOAD, 2, 0, 0);
    plan_case(OUTCOME_WERR, ERROR_TAG, 1, 3, 1);
    plan_case(OUTCOME_WERR, ERROR_CHECK, 3, 1, 0);
    plan_case(OUTCOME_WERR, ERROR_PARITY, 0, 2, 1);
    plan_case(OUTCOME_WERR, ERROR_PAD, 2, 1, 0);
    plan_case(OUTCOME_WERR, ERROR_PAD, 3, 0, 0);
    plan_case(OUTCOME_STALE, ERROR_PAYLOAD, 3, 2, 1);
    plan_case(OUTCOME_STALE, ERROR_PAD, 2, 3, 1);
    // A unit after noc_rst_n is matched on its raw bits, so the mixed units
    // that are flushed have their single error where it stays as read
    plan_case(OUTCOME_FLUSH, ERROR_CHECK, 2, 3, 0);
    plan_case(OUTCOME_FLUSH, ERROR_PAD, 3, 1, 0);

    for (int n = 0; n < ecc_plan.size(); n++)
      ecc_case(ecc_plan[n].outcome, ecc_plan[n].kind, ecc_plan[n].word, ecc_plan[n].double_word,
               ecc_plan[n].double_pad);

    step("live FILL over an uncorrectable unit");
    ecc_live_fill();
  endtask

  // ==========================================================================
  // Initialization at 4.8 Gb/s
  // ==========================================================================
  // From the CONTROL on, every step of the handshake must be launched by
  // hbm_b, so the mux must reach hbm_b before dfi_frequency changes. The
  // fall of dfi_init_start answers the PHY's dfi_init_complete, so it also
  // shows the clock that sampled it.
  bit  init_watch = 0;
  int  init_start_rises;
  int  init_start_falls;
  real init_start_rise_time;
  real init_start_fall_time;

  always @(dfi_frequency or dfi_init_start)
    if (init_watch && ctl_rst_n && $realtime != last_rise_b)
      fail($sformatf("dfi_frequency %0d and dfi_init_start %b launched %s, %0.1f ps after the last hbm_b edge: a 4.8 Gb/s initialization must launch every step on hbm_b",
                     dfi_frequency, dfi_init_start, $realtime == last_rise_a ? "by hbm_a" : "on no clock edge",
                     $realtime - last_rise_b));

  always @(posedge dfi_init_start)
    if (init_watch) begin
      init_start_rises++;
      init_start_rise_time = $realtime;
      if (dfi_frequency !== 2'd1)
        fail($sformatf("dfi_init_start rose with dfi_frequency %0d, CONTROL selected rate 1",
                       dfi_frequency));
    end

  always @(negedge dfi_init_start)
    if (init_watch) begin
      init_start_falls++;
      init_start_fall_time = $realtime;
    end

  task automatic initialize_4800();
    init_start_rises = 0;
    init_start_falls = 0;
    init_watch       = 1;
    configure(1, 0);
    init_watch = 0;
    $display("init_4800: dfi_init_start rose at %0.1f ns and fell at %0.1f ns, initialization done by %0.1f ns",
             init_start_rise_time / 1000.0, init_start_fall_time / 1000.0, $realtime / 1000.0);
    if (init_start_rises != 1 || init_start_falls != 1)
      fail($sformatf("dfi_init_start rose %0d and fell %0d times in one initialization",
                     init_start_rises, init_start_falls));
  endtask

  task automatic test_init_4800();
    u_phy.supports_a = 0;
    home_rate = 1;
    step("CONTROL with rate 1 as the first request after power-up");
    apply_resets();
    initialize_4800();
    init_rows(1, 1);
    pick_units(8, 1, 1, 16);
    random_traffic(80, 12, 0);
    wait_quiet();

    step("CONTROL with rate 1 as the first request after ctl_rst_n");
    u_ref.ctl_reset();
    ctl_rst_n = 1'b0;
    #20000;
    ctl_rst_n = 1'b1;
    initialize_4800();
    init_rows(1, 1);
    random_traffic(80, 12, 0);
  endtask

  // ==========================================================================
  // Requests ahead of CONTROL
  // ==========================================================================
  // READs sent before the DFI is started wait in the block, and the CONTROL
  // behind them must start it. They meet DRAM that INIT has not covered, so
  // each may get any READ outcome, but exactly one, and only once the DFI
  // initialization has completed.
  int start_limit_ns = 4000;

  task automatic withdraw_requests();
    u_noc.send_queue.delete();
    if (!u_noc.request_open)
      u_noc.driving = 0;
  endtask

  task automatic ctl_pulse();
    u_ref.ctl_reset();
    ctl_rst_n = 1'b0;
    #20000;
    ctl_rst_n = 1'b1;
  endtask

  // CONTROL at 6.4 Gb/s queued behind the given number of requests
  task automatic start_behind(string what, int ahead, output bit started);
    int inits = u_phy.inits_done;
    int responses;
    int waited = 0;
    started = 0;
    u_phy.u_dram.set_default_timing();
    on_hbm_a = 0;
    u_phy.expect_init(0);
    config_write(CFG_CONTROL, 64'b10);
    while (!u_noc.idle() && waited < start_limit_ns) begin
      @(posedge noc_clk);
      waited++;
    end
    if (!u_noc.idle()) begin
      fail($sformatf("%s: CONTROL not taken within %0d ns, %0d requests still waiting for the request port",
                     what, start_limit_ns, u_noc.send_queue.size() + 1));
      return;
    end
    responses = u_noc.response_flits;
    waited = 0;
    while (dfi_init_start !== 1'b1 && waited < start_limit_ns) begin
      @(posedge noc_clk);
      waited++;
    end
    if (dfi_init_start !== 1'b1) begin
      fail($sformatf("%s: dfi_init_start did not rise within %0d ns of the CONTROL, taken behind %0d requests",
                     what, start_limit_ns, ahead));
      return;
    end
    while (u_phy.inits_done == inits)
      @(posedge noc_clk);
    if (u_noc.response_flits != responses)
      fail($sformatf("%s: %0d response flits left before the DFI initialization completed", what,
                     u_noc.response_flits - responses));
    started = 1;
  endtask

  // After a start that failed, ctl_rst_n and a plain bring-up
  task automatic restart();
    withdraw_requests();
    ctl_pulse();
    u_ref.drop_optional();
    configure(0, 0);
  endtask

  task automatic test_early_request();
    bit          started;
    real         asserted;
    int          waited;
    logic [45:0] held = line(24'h0e0e0a, 7, 9, 2);
    u_phy.u_dram.untrusted_reads = 1;
    u_ref.untrusted_reads = 1;

    step("one READ ahead of CONTROL after power-up");
    apply_resets();
    read(line(24'h0e0e01, 6, 3, 5));
    wait_sent();
    start_behind("one READ after power-up", 1, started);
    if (started)
      wait_quiet();
    else
      restart();

    step("eight READs ahead of CONTROL after ctl_rst_n");
    ctl_pulse();
    for (int k = 0; k < bound_8; k++)
      read(line(24'h0e0e02 + k, 6 + k % 2, k, 15 - k));
    start_behind("eight READs after ctl_rst_n", 8, started);
    if (started)
      wait_quiet();
    else
      restart();

    // The READ goes on the port only once ready has fallen, so that it
    // cannot be taken before the reset
    step("READ held at the port across ctl_rst_n, then CONTROL");
    u_ref.ctl_reset();
    ctl_rst_n = 1'b0;
    asserted  = $realtime;
    waited    = 0;
    while (noc_req_ready !== 1'b0 && waited < 100) begin
      @(posedge noc_clk);
      waited++;
    end
    read(held);
    noc_cycles(3);
    if (!(noc_req_valid === 1'b1 && noc_req_ready === 1'b0))
      fail("READ not held at the request port during ctl_rst_n");
    if ($realtime < asserted + 20000.0)
      #(asserted + 20000.0 - $realtime);
    u_noc.first_accept_cycle = -1;
    u_noc.ready_rise_cycle   = -1;
    ctl_rst_n = 1'b1;
    wait_sent();
    if (u_noc.first_accept_cycle != u_noc.ready_rise_cycle)
      fail($sformatf("READ held across ctl_rst_n taken in cycle %0d, noc_req_ready rose in cycle %0d",
                     u_noc.first_accept_cycle, u_noc.ready_rise_cycle));
    start_behind("READ held across ctl_rst_n", 1, started);
    if (started)
      wait_quiet();
    else
      restart();

    // No FILL here, since records handed out for the READs above name
    // units that INIT has not covered
    step("INIT and checked requests");
    init_rows(1, 1);
    for (int bank = 0; bank < bound_16; bank++) begin
      logic [45:0] addr = line(24'h0e0e10, 1, bank, bank);
      read(addr);
      write_full(addr, random_line());
      write_partial(addr, random_partial_be(), random_line());
      read(addr);
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // Write-back inside a row-hit stream
  // ==========================================================================
  int stream_reads = 2400;

  task automatic test_writeback_stream();
    logic [45:0] partial = line(24'h0b5b5b, 0, 15, 9);
    int          unit    = int'(partial[21:0]);
    timing_t     t;
    int          reads;
    int          writes;
    int          bound;
    longint      read_cycle;
    longint      write_cycle;
    timing_a.t_refi = 16'hffff;
    bring_up(0, 0, 0);
    write_units(0, 0, 24'h0b5b5b);

    // READs of banks 0 to 14 as fast as the port takes them, one partial
    // WRITE of bank 15 as the 301st request
    u_phy.u_dram.command_log.delete();
    u_phy.u_dram.log_enable = 1;
    for (int n = 0; n < stream_reads; n++) begin
      if (n == 300)
        write_partial(partial, 64'hff, random_line());
      read(line(24'h0b5b5b, 0, n % 15, (n / 15) % 16));
    end
    wait_quiet();
    u_phy.u_dram.log_enable = 0;

    // From its RD at T the unit's beat 0 is on the pins at T + tRL + the PHY's
    // read delay and in the port register one cycle later. It is ready for its
    // WR 6 cycles after that (Specification, section 12.2), by when RDs must
    // stop. One more RD already picked may issue, the WR waits tRTW (at least
    // tCCD) after it and takes one cycle of its own pick.
    t     = u_phy.u_dram.current();
    bound = int'(t.t_rl) + u_phy.read_delay + 1 + 6 + 1 +
            (t.t_rtw > t.t_ccd ? int'(t.t_rtw) : int'(t.t_ccd)) + 1;
    read_cycle  = logged_cycle(unit, 4'd8, reads);
    write_cycle = logged_cycle(unit, 4'd9, writes);
    $display("writeback_stream: partial WRITE read in cycle %0d, written in cycle %0d, %0d cycles apart, bound %0d",
             read_cycle, write_cycle, write_cycle - read_cycle, bound);
    if (reads != 1 || writes != 1)
      fail($sformatf("unit %h of the partial WRITE read %0d and written %0d times", unit, reads,
                     writes));
    else if (write_cycle - read_cycle > bound)
      fail($sformatf("write-back WR of the partial WRITE issued %0d cycles after its RD while row hits streamed, bound %0d (tRL %0d, read delay %0d, 6 to ready, tRTW %0d)",
                     write_cycle - read_cycle, bound, t.t_rl, u_phy.read_delay, t.t_rtw));
  endtask

  // ==========================================================================
  // FILL held across ctl_rst_n
  // ==========================================================================
  // The capacity side has sent the FILL of a notice from before ctl_rst_n,
  // and the NoC delivers it one notice after the reset. It answers a record
  // handed out before a write of its line, so it must be dropped.
  //
  // The case runs three times from a bring-up with both resets together, so
  // that the held notice is the first of its records: ctl_rst_n alone, then
  // ctl_rst_n and noc_rst_n one after the other in either order. The second
  // pulse starts 1 ns after the first ends, so the pins are never low
  // together and the fill records must keep running.
  string held_fill_orders [$] = '{"ctl_rst_n alone", "ctl_rst_n, then noc_rst_n",
                                  "noc_rst_n, then ctl_rst_n"};

  task automatic noc_pulse();
    u_ref.noc_reset();
    noc_rst_n = 1'b0;
    #20000;
    noc_rst_n = 1'b1;
  endtask

  task automatic held_fill_resets(int order);
    if (order == 2) begin
      noc_pulse();
      #1000;
    end
    ctl_pulse();
    if (order == 1) begin
      #1000;
      noc_pulse();
    end
  endtask

  task automatic held_fill(int order);
    logic [45:0]  x        = line(24'h0f1f1f, 1, 6, 6);
    logic [45:0]  w        = line(24'h0f2f2f, 1, 6, 6);
    int           unit     = int'(x[21:0]);
    logic [511:0] new_data = random_line();
    logic [511:0] old_data;
    int           record;
    int           generation;
    int           epoch;
    int           notices;
    logic [25:0]  meta;
    logic [511:0] data;
    int           status;
    step({"held FILL across ", held_fill_orders[order]});
    if (order > 0)
      u_ref.ctl_reset();
    bring_up(0, 1, 1);

    step("1: READ X misses");
    notices = u_ref.miss_records.size();
    read(x);
    wait_quiet();
    record     = u_ref.miss_records[u_ref.miss_records.size() - 1];
    generation = u_ref.record_generation[record];
    epoch      = u_ref.record_epoch[record];

    // Records restart at both resets
    // The passes before this one have handed out records, so a block that
    // kept its pointer or generations names another record here.
    if (order > 0) begin
      if (u_ref.miss_records.size() == notices)
        fail("no MISS or WMISS after both resets of the bring-up");
      else if (u_ref.miss_records[notices] != 0 ||
               u_ref.record_generation[u_ref.miss_records[notices]] != 1)
        fail($sformatf("the first MISS after both resets of the bring-up names record %0d generation %0d, expected record 0 generation 1",
                       u_ref.miss_records[notices],
                       u_ref.record_generation[u_ref.miss_records[notices]]));
    end

    step("2: the capacity side reads X and sends its FILL, which the NoC holds");
    old_data = u_ref.capacity_read(x);

    step({"3: ", held_fill_orders[order], ", then CONTROL and INIT"});
    held_fill_resets(order);
    u_ref.drop_optional();
    configure(0);
    init_rows(1, 1);

    step("4 and 5: full WRITE X, then full WRITE W evicts X to capacity memory");
    write_full(x, new_data);
    write_full(w, random_line());
    wait_quiet();
    if (!u_ref.capacity_holds(x, new_data))
      fail("the VICTIM of X did not carry the line written after the resets");

    step("6: READ X misses again");
    read(x);
    wait_quiet();
    if (u_ref.miss_records[u_ref.miss_records.size() - 1] == record &&
        u_ref.record_generation[record] == generation)
      fail($sformatf("the MISS after %s names record %0d generation %0d, as the MISS whose FILL is held",
                     held_fill_orders[order], record, generation));

    step("7: the held FILL reaches the request port");
    u_noc.send(OP_FILL, {generation[3:0], record[3:0]}, x, '1, old_data, epoch);
    wait_quiet();
    u_ref.decode_unit(u_phy.u_dram.peek(unit), meta, data, status);
    if (status != 2 && meta[24] && meta[23:0] == x[45:22] && data == old_data)
      stop_run($sformatf("the FILL of record %0d generation %0d, sent before %s, installed X with the data of capacity memory from before the resets",
                         record, generation, held_fill_orders[order]));

    step("8: READ X, then a FILL of its notice and READ X");
    read(x);
    wait_quiet();
    fill(x, u_ref.miss_records[u_ref.miss_records.size() - 1]);
    read(x);
    wait_quiet();
    u_ref.decode_unit(u_phy.u_dram.peek(unit), meta, data, status);
    if (status == 2 || !meta[24] || meta[23:0] != x[45:22] || data != new_data)
      fail($sformatf("after %s, X is not held with the line written after the resets",
                     held_fill_orders[order]));
  endtask

  task automatic test_fill_across_reset();
    for (int order = 0; order < held_fill_orders.size(); order++)
      held_fill(order);
  endtask

  // ==========================================================================
  // Short read and write latencies
  // ==========================================================================
  // The PHY returns read beats in the cycles of dfi_rddata_en. A tRL or tWL
  // below the registers' minimum acts as that minimum.
  int short_latency_requests = 2000;

  // A tREFI below the interval that the other fields of the set allow acts as
  // that interval, in the block and in the DRAM model. With the bench set
  // that interval is 332 cycles, of which tRFC takes 300, so a request takes
  // about 0.6 us and each part gets a watchdog limit of its own.
  int short_refresh_values [$] = '{9, 0};
  int short_refresh_requests   = 80;

  task automatic check_first_write(string what);
    timing_t t = u_phy.u_dram.current();
    if (u_phy.first_wr < 0 || u_phy.first_wr_enable < 0)
      fail($sformatf("%s: no WR and write data seen", what));
    else if (u_phy.first_wr_enable - u_phy.first_wr != longint'(t.t_wl))
      fail($sformatf("%s: WR in cycle %0d, dfi_wrdata_en and beat 0 at T + %0d, expected T + %0d (tWL written %0d)",
                     what, u_phy.first_wr, u_phy.first_wr_enable - u_phy.first_wr, t.t_wl,
                     u_phy.u_dram.timing[0].t_wl));
  endtask

  task automatic check_first_read(string what);
    timing_t t = u_phy.u_dram.current();
    if (u_phy.first_rd < 0 || u_phy.first_rd_enable < 0)
      fail($sformatf("%s: no RD and read enable seen", what));
    else if (u_phy.first_rd_enable - u_phy.first_rd != longint'(t.t_rl))
      stop_run($sformatf("%s: RD in cycle %0d, dfi_rddata_en at T + %0d, expected T + %0d (tRL written %0d)",
                         what, u_phy.first_rd, u_phy.first_rd_enable - u_phy.first_rd, t.t_rl,
                         u_phy.u_dram.timing[0].t_rl));
  endtask

  task automatic test_short_latency();
    logic [45:0] probe = line(24'h0c1c1c, 1, 2, 3);
    u_phy.read_delay = 0;

    step("set A at its defaults with tWL 1, bring-up and INIT");
    u_phy.u_dram.set_default_timing();
    timing_a = u_phy.u_dram.timing[0];
    timing_b = u_phy.u_dram.timing[1];
    timing_a.t_wl = 1;
    apply_resets();
    configure(0);
    u_phy.watch_first_commands();
    init_rows(1, 1);
    check_first_write("first WR of INIT");
    if (u_phy.first_wr_beat !== '0)
      fail("beat 0 of the first WR of INIT is not the all-zero unit's");
    write_full(probe, random_line());
    read(probe);
    write_partial(probe, random_partial_be(), random_line());
    read(probe);
    wait_quiet();

    step("set A with tRL 1, short tWL and refresh interval, every other field 1");
    timing_a = '{t_rcd: 1, t_rp: 1, t_ras: 1, t_rc: 1, t_rrd: 1, t_faw: 1, t_rl: 1,
                 t_wl: 8'(2 + $urandom_range(2)), t_ccd: 2, t_wr: 1, t_rtp: 1, t_wtr: 1, t_rtw: 1,
                 t_rfc: 1, t_xs: 1, t_refi: 16'(200 + $urandom_range(100))};
    $display("short_latency: tWL %0d, tREFI %0d", timing_a.t_wl, timing_a.t_refi);
    ctl_pulse();
    configure(0);
    init_rows(3, 4);
    u_phy.watch_first_commands();
    write_full(line(24'h0c2c2c, 3, 0, 0), random_line());
    read(line(24'h0c2c2c, 3, 0, 0));
    wait_quiet();
    check_first_read("first RD after the change");
    check_first_write("first WR after the change");

    step("random READ, WRITE and FILL over 24 units");
    pick_units(24, 3, 2, 16);
    u_noc.gap_percent   = 20;
    u_noc.stall_percent = 25;
    random_traffic(short_latency_requests, 12, 0);
    wait_quiet();

    for (int k = 0; k < short_refresh_values.size(); k++)
      short_refresh(short_refresh_values[k]);
  endtask

  task automatic short_refresh(int written);
    timing_t t;
    int      refreshes;
    step($sformatf("bench timing set with tREFI written as %0d, INIT and random requests", written));
    watchdog_end = $time + longint'(watchdog_ns) * 1000;
    bench_timing();
    timing_a.t_refi  = 16'(written);
    u_phy.read_delay = 2;
    ctl_pulse();
    configure(0);
    refreshes = u_phy.u_dram.count_ref;
    init_rows(5, 6);
    pick_units(12, 5, 2, 16);
    random_traffic(short_refresh_requests, 12, 0);
    wait_quiet();
    t = u_phy.u_dram.current();
    $display("short_latency: tREFI written %0d, interval in force %0d, %0d REF since CONTROL",
             written, t.t_refi, u_phy.u_dram.count_ref - refreshes);
  endtask

  // ==========================================================================
  // Clean start within a run
  // ==========================================================================
  // The bench resets reach the block and the PHY but no model, so a test
  // that follows another in the same run would meet its settings, its units,
  // records and capacity lines, and its optional responses. The finished
  // test's DRAM contents are checked first, then everything goes back to its
  // power-up value. Both resets together restart the block's record
  // generations and pointer, as the cleared records of the model do.
  //
  // Every repair test asserts both resets in its first time step, so the
  // models never judge the block, as the test before left it, by these
  // settings.
  task automatic clean_start(string name);
    step({"clean start of ", name});
    check_contents();
    watchdog_end = $time + longint'(watchdog_ns) * 1000;

    // Bench
    bench_timing();
    rate      = 0;
    home_rate = 0;
    next_id   = 16;
    on_hbm_a  = 0;
    random_units.delete();
    random_tags.delete();
    flipped.delete();

    // PHY and DRAM models
    u_phy.supports_a = 1;
    u_phy.supports_b = 1;
    u_phy.read_delay = 2;
    u_phy.measure_start();
    u_phy.watch_first_commands();
    u_phy.u_dram.set_default_timing();
    u_phy.u_dram.init_allowed    = 0;
    u_phy.u_dram.untrusted_reads = 0;
    u_phy.u_dram.log_enable      = 0;
    u_phy.u_dram.command_log.delete();

    // NoC agent
    u_noc.gap_percent        = 0;
    u_noc.stall_percent      = 0;
    u_noc.hold_ready_low     = 0;
    u_noc.first_accept_cycle = -1;
    u_noc.ready_rise_cycle   = -1;

    // Reference model
    u_ref.ctl_reset();
    u_ref.drop_optional();
    u_ref.reset_epoch       = 0;
    u_ref.seq               = 0;
    u_ref.alloc_sent        = 0;
    u_ref.untrusted_reads   = 0;
    u_ref.resend_allowed    = 0;
    u_ref.ready_after_reset = 0;
    u_ref.capacity.delete();
    u_ref.capacity_cycle.delete();
    u_ref.last_change.delete();
    u_ref.miss_records.delete();
    u_ref.undecided.delete();
    for (int r = 0; r < bound_16; r++) begin
      u_ref.record_line[r]       = -1;
      u_ref.record_seq[r]        = -1;
      u_ref.record_used[r]       = -1;
      u_ref.record_bound[r]      = 0;
      u_ref.record_alloc[r]      = 0;
      u_ref.record_generation[r] = 0;
      u_ref.record_epoch[r]      = 0;
      u_ref.record_unsure[r]     = 0;
    end
  endtask

  // ==========================================================================
  // Repair tests, alone or at the end of the directed run
  // ==========================================================================
  // A queue, so that the loops over it stay loops
  string repair_tests [$] = '{"init_4800", "early_request", "writeback_stream",
                              "fill_across_reset", "short_latency"};

  function automatic bit is_repair_test(string name);
    foreach (repair_tests[k])
      if (repair_tests[k] == name)
        return 1;
    return 0;
  endfunction

  task automatic repair_test(string name);
    case (name)
      "init_4800":         test_init_4800();
      "early_request":     test_early_request();
      "writeback_stream":  test_writeback_stream();
      "fill_across_reset": test_fill_across_reset();
      default:             test_short_latency();
    endcase
  endtask

  // Every test task has one call below, because the simulator expands each
  // call in place.
  initial begin
    #2;
    case (test_name)
      "workload":    test_workload();
      "random":      test_random(seed % 2 == 0);
      "random_ecc":  test_random(1);
      "directed":    test_directed();
      "stall":       test_stall();
      "rate_switch": test_rate_switch();
      "reset_ctl":   test_reset(1, 0);
      "reset_noc":   test_reset(0, 1);
      "reset_both":  test_reset(1, 1);
      "cross_ctl":   test_cross(1, 0);
      "cross_noc":   test_cross(0, 1);
      "cross_both":  test_cross(1, 1);
      "config":      test_config();
      "scan":        test_scan();
      "ecc_writeback": ;
      default:
        if (!is_repair_test(test_name)) begin
          fail({"unknown test ", test_name});
          $display("BENCH FAIL");
          $finish;
        end
    endcase
    if (test_name == "directed" || test_name == "ecc_writeback")
      test_ecc_write_back(test_name == "directed" ? 3 : 1);

    // The directed run ends with the five repair tests, each from a clean start
    foreach (repair_tests[k])
      if (test_name == "directed" || test_name == repair_tests[k]) begin
        if (test_name == "directed")
          clean_start(repair_tests[k]);
        repair_test(repair_tests[k]);
      end
    finish_run();
  end

endmodule

