// ============================================================================
// phy_model.sv : DFI PHY model with clock-domain capture checks
// ============================================================================
`timescale 1ps/1fs
module phy_model
  import dcc_pkg::*;
(
  input  logic                 hbm_a,
  input  logic                 hbm_b,
  input  logic                 ctl_rst_n,
  input  logic                 dfi_row_valid,
  input  logic [2:0]           dfi_row_cmd,
  input  logic [BANK_W-1:0]    dfi_row_bank,
  input  logic [ROW_W-1:0]     dfi_row_addr,
  input  logic                 dfi_col_valid,
  input  logic                 dfi_col_cmd,
  input  logic [BANK_W-1:0]    dfi_col_bank,
  input  logic [COL_W-1:0]     dfi_col_addr,
  input  logic                 dfi_rddata_en,
  output logic [BEAT_W-1:0]    dfi_rddata,
  output logic                 dfi_rddata_valid,
  input  logic                 dfi_wrdata_en,
  input  logic [BEAT_W-1:0]    dfi_wrdata,
  input  logic                 dfi_init_start,
  input  logic [1:0]           dfi_frequency,
  output logic                 dfi_init_complete
);

  dram_model u_dram ();

  // --------------------------------------------------------------------------
  // Settings from the testbench
  // --------------------------------------------------------------------------
  localparam int INIT_DELAY = 24;
  localparam int ACK_DELAY  = 3;

  bit      supports_a;
  bit      supports_b;
  bit      init_allowed;
  int      init_rate;
  int      read_delay;
  bit      scan_hold;
  real     period_a;
  real     period_b;
  real     high_a;
  real     high_b;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum int {UNINIT, UNINIT_ACK, READY, SWITCH_WAIT_ACK, SWITCH_ACKED, RAISE} phy_state_t;

  phy_state_t state;
  bit      on_b;
  bit      any_clock;
  longint  cycle;
  int      errors;
  int      target_rate;
  int      delay_count;
  int      inits_done;
  int      switches_done;

  real     last_rise_a;
  real     last_rise_b;
  real     last_launch;
  bit      last_launch_b;
  real     min_launch_gap;
  real     min_phase;

  longint  first_beat;
  longint  last_beat;
  int      beats;

  // First column commands and their data cycles, for the latency checks
  longint  first_rd;
  longint  first_rd_enable;
  longint  first_wr;
  longint  first_wr_enable;
  logic [BEAT_W-1:0] first_wr_beat;

  typedef struct packed {
    longint              cycle;
    logic [BEAT_W-1:0]   beat;
  } beat_t;

  longint  rd_enable_due [$];
  beat_t   rd_return [$];

  typedef struct packed {
    longint     cycle;
    logic [3:0] bank;
    logic [13:0] row;
    logic [3:0] col;
    logic       was_read;
  } write_t;
  write_t  wr_due [$];
  logic [BEAT_W-1:0] wr_beat0;

  function automatic void fail(string text);
    errors++;
    $error("PHY cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    supports_a     = 1;
    supports_b     = 1;
    init_allowed   = 0;
    init_rate      = -1;
    read_delay     = 2;
    scan_hold      = 0;
    period_a       = 1250.0;
    period_b       = 1666.7;
    high_a         = 625.0;
    high_b         = 833.35;
    state          = UNINIT;
    on_b           = 0;
    any_clock      = 1;
    cycle          = 0;
    errors         = 0;
    target_rate    = 0;
    delay_count    = 0;
    inits_done     = 0;
    switches_done  = 0;
    last_rise_a    = -1.0e9;
    last_rise_b    = -1.0e9;
    last_launch    = -1.0e9;
    last_launch_b  = 0;
    min_launch_gap = 1.0e9;
    min_phase      = 1.0e9;
    first_beat     = -1;
    last_beat      = -1;
    beats          = 0;
    first_rd        = -1;
    first_rd_enable = -1;
    first_wr        = -1;
    first_wr_enable = -1;
    first_wr_beat   = '0;
    dfi_rddata       = '0;
    dfi_rddata_valid = 1'b0;
    dfi_init_complete = 1'b0;
    wr_beat0         = '0;
  end

  function automatic void measure_start();
    first_beat = -1;
    last_beat  = -1;
    beats      = 0;
  endfunction

  function automatic void watch_first_commands();
    first_rd        = -1;
    first_rd_enable = -1;
    first_wr        = -1;
    first_wr_enable = -1;
  endfunction

  // The PHY of the part captures on the clock of the given rate from the
  // CONTROL on, so every handshake step must be launched by that clock.
  function automatic void expect_init(int rate);
    init_allowed = 1;
    init_rate    = rate;
    on_b         = rate == 1;
    any_clock    = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Launch check: every DFI output must change on an edge of the believed clock
  // --------------------------------------------------------------------------
  always @(posedge hbm_a) last_rise_a = $realtime;
  always @(posedge hbm_b) last_rise_b = $realtime;

  // ctl_rst_n can move the mux back to hbm_a before the next sample here, so
  // any clock is accepted from the assertion on.
  always @(negedge ctl_rst_n) any_clock = 1;

  // From a random start both legs of the clock mux can be on until the first
  // ctl_rst_n has cleared them, so launches are judged only after its release.
  bit powered_up = 0;

  always @(posedge ctl_rst_n) powered_up = 1;

  always @(dfi_row_valid or dfi_row_cmd or dfi_row_bank or dfi_row_addr or dfi_col_valid or
           dfi_col_cmd or dfi_col_bank or dfi_col_addr or dfi_rddata_en or dfi_wrdata_en or
           dfi_wrdata or dfi_init_start or dfi_frequency) begin
    real now;
    real gap;
    bit  from_a;
    bit  from_b;
    now    = $realtime;
    from_a = (now == last_rise_a);
    from_b = (now == last_rise_b);
    if (now > 0.0 && !scan_hold && powered_up) begin
      if (!from_a && !from_b)
        fail($sformatf("DFI output changed at %0.3f ps, on no clock edge", now));
      else if (!any_clock && (on_b ? !from_b : !from_a))
        fail($sformatf("DFI output launched by %s while the PHY captures on %s",
                       on_b ? "hbm_a" : "hbm_b", on_b ? "hbm_b" : "hbm_a"));
      if (now != last_launch && last_launch > 0.0) begin
        if (from_b == last_launch_b) begin
          if (now - last_launch < min_launch_gap)
            min_launch_gap = now - last_launch;
        end else begin
          // First launch on the other clock: the low phase before it is at least this
          gap = now - (last_launch + (last_launch_b ? high_b : high_a));
          if (gap < min_phase)
            min_phase = gap;
          if (gap < 500.0)
            fail($sformatf("ctl clock phase of %0.1f ps across the clock change", gap));
        end
      end
      if (now != last_launch) begin
        last_launch   = now;
        last_launch_b = from_b && !from_a;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle loop on the believed clock
  // --------------------------------------------------------------------------
  initial begin
    forever begin
      bit  use_b;
      real period;
      use_b = on_b;
      if (use_b)
        @(posedge hbm_b);
      else
        @(posedge hbm_a);
      period = use_b ? period_b : period_a;
      cycle++;
      #100;
      if (!scan_hold)
        drive_outputs();
      #(period - 200.0);
      if (!scan_hold)
        sample_inputs();
    end
  end

  // --------------------------------------------------------------------------
  // Outputs for this cycle
  // --------------------------------------------------------------------------
  task automatic drive_outputs();
    dfi_rddata_valid = 1'b0;
    if (rd_return.size() > 0 && rd_return[0].cycle == cycle) begin
      dfi_rddata       = rd_return[0].beat;
      dfi_rddata_valid = 1'b1;
      if (first_beat < 0)
        first_beat = cycle;
      last_beat = cycle;
      beats++;
      void'(rd_return.pop_front());
    end else if (rd_return.size() > 0 && rd_return[0].cycle < cycle) begin
      fail("read beat lost in the PHY model");
      void'(rd_return.pop_front());
    end
  endtask

  // --------------------------------------------------------------------------
  // Capture of the DFI inputs at the end of the cycle
  // --------------------------------------------------------------------------
  task automatic sample_inputs();
    timing_t t;
    bit      expect_rd;
    bit      expect_wr;

    if (!ctl_rst_n) begin
      reset_state();
      return;
    end
    t = u_dram.current();

    // Read enable window
    expect_rd = rd_enable_due.size() > 0 && rd_enable_due[0] == cycle;
    if (expect_rd)
      void'(rd_enable_due.pop_front());
    if (dfi_rddata_en !== expect_rd)
      fail($sformatf("dfi_rddata_en %b, expected %b", dfi_rddata_en, expect_rd));
    if (dfi_rddata_en === 1'b1 && first_rd >= 0 && first_rd_enable < 0)
      first_rd_enable = cycle;

    // Write data window
    expect_wr = wr_due.size() > 0 && (wr_due[0].cycle == cycle || wr_due[0].cycle + 1 == cycle);
    if (dfi_wrdata_en !== expect_wr)
      fail($sformatf("dfi_wrdata_en %b, expected %b", dfi_wrdata_en, expect_wr));
    if (dfi_wrdata_en === 1'b1 && first_wr >= 0 && first_wr_enable < 0) begin
      first_wr_enable = cycle;
      first_wr_beat   = dfi_wrdata;
    end
    if (expect_wr && wr_due[0].cycle == cycle)
      wr_beat0 = dfi_wrdata;
    if (expect_wr && wr_due[0].cycle + 1 == cycle) begin
      u_dram.write_data(cycle, wr_due[0].bank, wr_due[0].row, wr_due[0].col,
                        {dfi_wrdata, wr_beat0}, wr_due[0].was_read);
      void'(wr_due.pop_front());
    end

    // Commands
    if (dfi_col_valid === 1'b1) begin
      logic [UNIT_BITS-1:0] value;
      int b = dfi_col_bank;
      value = u_dram.column_command(cycle, dfi_col_cmd, b, dfi_col_addr);
      if (dfi_col_cmd == COL_RD) begin
        if (first_rd < 0)
          first_rd = cycle;
        rd_enable_due.push_back(cycle + t.t_rl);
        rd_enable_due.push_back(cycle + t.t_rl + 1);
        rd_return.push_back('{cycle: cycle + t.t_rl + read_delay, beat: value[BEAT_W-1:0]});
        rd_return.push_back('{cycle: cycle + t.t_rl + read_delay + 1,
                              beat: value[UNIT_BITS-1:BEAT_W]});
      end else begin
        if (first_wr < 0)
          first_wr = cycle;
        wr_due.push_back('{cycle: cycle + t.t_wl, bank: b, row: u_dram.open_row[b],
                           col: dfi_col_addr, was_read: u_dram.take_read_mark(b, dfi_col_addr)});
      end
    end else if (dfi_col_valid !== 1'b0 && inits_done > 0) begin
      fail("dfi_col_valid unknown");
    end
    if (dfi_row_valid === 1'b1)
      u_dram.row_command(cycle, dfi_row_cmd, dfi_row_bank, dfi_row_addr);
    else if (dfi_row_valid !== 1'b0 && inits_done > 0)
      fail("dfi_row_valid unknown");
    u_dram.tick(cycle);

    handshake();
  endtask

  // --------------------------------------------------------------------------
  // Initialisation and frequency-change handshake
  // --------------------------------------------------------------------------
  function automatic bit rate_supported(int rate);
    return rate == 0 ? supports_a : supports_b;
  endfunction

  task automatic handshake();
    case (state)
      UNINIT: begin
        if (dfi_init_start === 1'b1) begin
          any_clock = 0;
          if (!init_allowed)
            fail("dfi_init_start before CONTROL enable was sent");
          if (init_rate >= 0 && dfi_frequency !== 2'(init_rate))
            fail($sformatf("initialisation at dfi_frequency %0d, CONTROL selected rate %0d",
                           dfi_frequency, init_rate));
          target_rate = dfi_frequency;
          if (dfi_frequency > 1 || !rate_supported(dfi_frequency))
            fail($sformatf("PHY refuses initialisation at dfi_frequency %0d", dfi_frequency));
          else
            state = UNINIT_ACK;
        end
      end
      UNINIT_ACK: begin
        if (dfi_frequency != target_rate)
          fail("dfi_frequency changed during initialisation");
        if (dfi_init_start === 1'b0) begin
          on_b        = (target_rate == 1);
          delay_count = INIT_DELAY;
          state       = RAISE;
        end
      end
      READY: begin
        if (dfi_init_start === 1'b1) begin
          target_rate = dfi_frequency;
          if (dfi_frequency > 1 || !rate_supported(dfi_frequency))
            fail($sformatf("PHY refuses frequency change to %0d", dfi_frequency));
          if (!u_dram.self_refresh)
            fail("frequency change requested outside self-refresh");
          delay_count = ACK_DELAY;
          state       = SWITCH_WAIT_ACK;
        end else if (dfi_frequency != u_dram.rate) begin
          fail("dfi_frequency changed without a request");
        end
      end
      SWITCH_WAIT_ACK: begin
        if (dfi_init_start !== 1'b1)
          fail("dfi_init_start dropped before the acknowledgement");
        if (delay_count > 0)
          delay_count--;
        else begin
          dfi_init_complete = 1'b0;
          state = SWITCH_ACKED;
        end
      end
      SWITCH_ACKED: begin
        if (dfi_init_start === 1'b0) begin
          on_b        = (target_rate == 1);
          delay_count = INIT_DELAY;
          state       = RAISE;
        end
      end
      RAISE: begin
        if (dfi_init_start === 1'b1)
          fail("dfi_init_start raised again during initialisation");
        if (delay_count > 0)
          delay_count--;
        else begin
          if (inits_done == 0 || !u_dram.running) begin
            u_dram.power_up(cycle, target_rate);
          end else begin
            u_dram.rate = target_rate;
            switches_done++;
          end
          inits_done++;
          dfi_init_complete = 1'b1;
          state = READY;
        end
      end
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // ctl_rst_n: the PHY starts over and the DRAM contents are lost
  // --------------------------------------------------------------------------
  task automatic reset_state();
    state             = UNINIT;
    any_clock         = 1;
    on_b              = 0;
    init_allowed      = 0;
    init_rate         = -1;
    dfi_init_complete = 1'b0;
    dfi_rddata_valid  = 1'b0;
    rd_enable_due.delete();
    rd_return.delete();
    wr_due.delete();
    u_dram.power_down();
  endtask

endmodule

