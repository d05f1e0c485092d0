// ============================================================================
// hbm_dcc_fourstate_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ps/1fs
module hbm_dcc_fourstate_tb;
  import dcc_pkg::*;

  localparam real HBM_A_HALF   = 625.0;
  localparam real HBM_B_HALF   = 833.35;
  localparam real NOC_HALF     = 500.0;
  localparam real SCAN_HALF    = 5000.0;
  localparam int  RESET_PS     = 25000;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  INIT_CYCLES  = 300;
  localparam int  PHY_DELAY    = 20;
  localparam int  ACCEPT_LIMIT = 200;
  localparam int  INIT_LIMIT   = 400;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic hbm_a    = 1'b0;
  logic hbm_b    = 1'b0;
  logic noc_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;

  always #(HBM_A_HALF) hbm_a = ~hbm_a;
  always #(HBM_B_HALF) hbm_b = ~hbm_b;
  always #(NOC_HALF) noc_clk = ~noc_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Idle, known inputs
  // --------------------------------------------------------------------------
  logic                 scan_en          = 1'b0;
  logic                 scan_mode        = 1'b0;
  logic [15:0]          scan_in          = '0;
  logic                 noc_req_valid    = 1'b0;
  logic                 noc_req_last     = 1'b0;
  logic [1:0]           noc_req_op       = '0;
  logic [ID_W-1:0]      noc_req_id       = '0;
  logic [ADDR_W-1:0]    noc_req_addr     = '0;
  logic [31:0]          noc_req_be       = '0;
  logic [FLIT_W-1:0]    noc_req_data     = '0;
  logic                 noc_rsp_ready    = 1'b1;
  logic [BEAT_W-1:0]    dfi_rddata       = '0;
  logic                 dfi_rddata_valid = 1'b0;
  logic                 dfi_init_complete = 1'b0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  wire [15:0]           scan_out;
  wire                  noc_req_ready;
  wire                  noc_rsp_valid;
  wire                  noc_rsp_last;
  wire [2:0]            noc_rsp_type;
  wire [ID_W-1:0]       noc_rsp_id;
  wire [ADDR_W-1:0]     noc_rsp_addr;
  wire [FLIT_W-1:0]     noc_rsp_data;
  wire                  dfi_row_valid;
  wire [2:0]            dfi_row_cmd;
  wire [BANK_W-1:0]     dfi_row_bank;
  wire [ROW_W-1:0]      dfi_row_addr;
  wire                  dfi_col_valid;
  wire                  dfi_col_cmd;
  wire [BANK_W-1:0]     dfi_col_bank;
  wire [COL_W-1:0]      dfi_col_addr;
  wire                  dfi_rddata_en;
  wire                  dfi_wrdata_en;
  wire [BEAT_W-1:0]     dfi_wrdata;
  wire                  dfi_init_start;
  wire [1:0]            dfi_frequency;

  hbm_dcc u_dut (.*);

  // --------------------------------------------------------------------------
  // Control output checks
  // --------------------------------------------------------------------------
  bit checking = 0;
  int samples  = 0;
  int unknowns = 0;

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $error("unknown %s = %0b at %0t", name, value, $time);
    end
  endtask

  task automatic check_outputs();
    samples++;
    expect_known("noc_req_ready", 16'(noc_req_ready));
    expect_known("noc_rsp_valid", 16'(noc_rsp_valid));
    expect_known("noc_rsp_last", 16'(noc_rsp_last));
    expect_known("noc_rsp_type", 16'(noc_rsp_type));
    expect_known("dfi_row_valid", 16'(dfi_row_valid));
    expect_known("dfi_row_cmd", 16'(dfi_row_cmd));
    expect_known("dfi_col_valid", 16'(dfi_col_valid));
    expect_known("dfi_col_cmd", 16'(dfi_col_cmd));
    expect_known("dfi_rddata_en", 16'(dfi_rddata_en));
    expect_known("dfi_wrdata_en", 16'(dfi_wrdata_en));
    expect_known("dfi_init_start", 16'(dfi_init_start));
    expect_known("dfi_frequency", 16'(dfi_frequency));
    expect_known("scan_out", scan_out);
  endtask

  // Narrow outputs are widened with zeros, so only their own bits can be
  // unknown. They are sampled on the falling edge of each clock,
  // away from the edges that change them.
  always @(negedge noc_clk) if (checking) check_outputs();
  always @(negedge hbm_a) if (checking) check_outputs();
  always @(negedge hbm_b) if (checking) check_outputs();

  // --------------------------------------------------------------------------
  // PHY initialisation handshake
  // --------------------------------------------------------------------------
  bit init_seen = 0;

  initial begin
    wait (dfi_init_start === 1'b1);
    init_seen = 1;
    wait (dfi_init_start === 1'b0);
    repeat (PHY_DELAY) @(posedge hbm_a);
    dfi_init_complete = 1'b1;
  end

  // --------------------------------------------------------------------------
  // CONFIG write of one register
  // --------------------------------------------------------------------------
  task automatic config_write(logic [3:0] index, logic [63:0] value);
    int waited = 0;
    @(negedge noc_clk);
    noc_req_valid = 1'b1;
    noc_req_last  = 1'b1;
    noc_req_op    = 2'd3;
    noc_req_addr  = ADDR_W'(index);
    noc_req_be    = '1;
    noc_req_data  = FLIT_W'(value);
    do begin
      @(posedge noc_clk);
      waited++;
    end while (noc_req_ready !== 1'b1 && waited < ACCEPT_LIMIT);
    if (noc_req_ready !== 1'b1)
      $error("CONFIG write of register %0d not accepted in %0d cycles", index, ACCEPT_LIMIT);
    @(negedge noc_clk);
    noc_req_valid = 1'b0;
    noc_req_last  = 1'b0;
    noc_req_op    = '0;
    noc_req_addr  = '0;
    noc_req_be    = '0;
    noc_req_data  = '0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int waited;

    $timeformat(-9, 3, " ns", 0);

    // Reset, released away from every clock edge
    #(RESET_PS + 137);
    ctl_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    checking  = 1;

    // Idle after reset
    repeat (IDLE_CYCLES) @(posedge noc_clk);

    // DFI initialisation at 6.4 Gb/s
    config_write(CFG_CONTROL, 64'b10);
    waited = 0;
    while (dfi_init_complete !== 1'b1 && waited < INIT_LIMIT) begin
      @(posedge noc_clk);
      waited++;
    end
    if (!init_seen)
      $error("dfi_init_start never rose after CONTROL enable");
    else if (dfi_init_complete !== 1'b1)
      $error("DFI initialisation did not finish in %0d cycles", INIT_LIMIT);
    repeat (INIT_CYCLES) @(posedge noc_clk);

    checking = 0;
    if (samples == 0)
      $error("no output was sampled");
    $display("fourstate: %0d samples, %0d unknown, DFI init %s after %0d cycles", samples,
             unknowns, dfi_init_complete === 1'b1 ? "complete" : "not complete", waited);
    $finish;
  end

endmodule
