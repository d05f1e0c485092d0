// ============================================================================
// hbm_dcc_scan_shift_tb.sv : shift test of every scan chain
// ============================================================================
`timescale 1ns/10ps
module hbm_dcc_scan_shift_tb;
  import dcc_pkg::*;

  `include "scan_chains.svh"

  localparam real HBM_A_HALF  = 0.625;
  localparam real HBM_B_HALF  = 0.83335;
  localparam real NOC_HALF    = 0.5;
  localparam real SCAN_HALF   = 5.0;
  localparam int  SETTLE_NS   = 23;
  localparam int  CYCLES      = 6 * WINDOW;
  localparam int  PRINT_LIMIT = 5;

  // Pattern segments, each WINDOW cycles long and so longer than any chain
  localparam int ZEROS_END  = WINDOW;
  localparam int SINGLE_END = 2 * WINDOW;
  localparam int ONES_END   = 3 * WINDOW;
  localparam int RANDOM_END = 5 * WINDOW;

  // --------------------------------------------------------------------------
  // Clocks and shift controls
  // --------------------------------------------------------------------------
  // The functional clocks keep running, so that a test clock mux that lets
  // one of them through shows up as a shift error.
  logic hbm_a     = 1'b0;
  logic hbm_b     = 1'b0;
  logic noc_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic ctl_rst_n = 1'b1;
  logic noc_rst_n = 1'b1;
  logic scan_en   = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;

  always #(HBM_A_HALF) hbm_a = ~hbm_a;
  always #(HBM_B_HALF) hbm_b = ~hbm_b;
  always #(NOC_HALF) noc_clk = ~noc_clk;

  // --------------------------------------------------------------------------
  // Idle functional inputs
  // --------------------------------------------------------------------------
  logic                 noc_req_valid     = 1'b0;
  logic                 noc_req_last      = 1'b0;
  logic [1:0]           noc_req_op        = '0;
  logic [ID_W-1:0]      noc_req_id        = '0;
  logic [ADDR_W-1:0]    noc_req_addr      = '0;
  logic [31:0]          noc_req_be        = '0;
  logic [FLIT_W-1:0]    noc_req_data      = '0;
  logic                 noc_rsp_ready     = 1'b1;
  logic [BEAT_W-1:0]    dfi_rddata        = '0;
  logic                 dfi_rddata_valid  = 1'b0;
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
  // Patterns and samples
  // --------------------------------------------------------------------------
  bit   stream  [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];
  int   flop_errors [CHAINS];
  int   flop_checks = 0;

  // Zeros, a single one, ones, a random stream of two windows, then zeros
  // again to unload it. Every chain gets its own random stream, so that
  // crossed chains cannot match.
  task automatic make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < ZEROS_END)
          stream[chain][cycle] = 1'b0;
        else if (cycle < SINGLE_END)
          stream[chain][cycle] = (cycle == ZEROS_END);
        else if (cycle < ONES_END)
          stream[chain][cycle] = 1'b1;
        else if (cycle < RANDOM_END)
          stream[chain][cycle] = 1'($urandom());
        else
          stream[chain][cycle] = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Flop contents
  // --------------------------------------------------------------------------
  // After the shift edge of cycle C, the flop at position P of a chain holds
  // the bit driven in cycle C - P, inverted as often as the chain up to it.
  function automatic void check_flop(int chain, int position, bit parity, logic value,
                                     string name, int cycle);
    logic expected;
    if (cycle < position)
      return;
    flop_checks++;
    expected = stream[chain][cycle - position] ^ parity;
    if (value !== expected) begin
      flop_errors[chain]++;
      if (flop_errors[chain] <= PRINT_LIMIT)
        $display("chain %0d position %0d (%s) holds %b after cycle %0d, expected %b",
                 chain, position, name, value, cycle, expected);
    end
  endfunction

  `include "scan_flops.svh"

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][cycle] = scan_out[chain];
      if (cycle == ZEROS_END - 1 || cycle == ONES_END - 1 || cycle == RANDOM_END - WINDOW - 1 ||
          cycle == RANDOM_END - 1)
        check_flops(cycle);
      scan_clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Chain results
  // --------------------------------------------------------------------------
  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // The single one gives the measured length and polarity. The whole stream
  // is then compared at the traced length and polarity, from the first cycle
  // in which the chain has been flushed once.
  function automatic bit report_chain(int chain);
    logic base;
    int   measured = 0;
    int   errors   = 0;
    int   unknown  = 0;
    int   length   = TRACED_LENGTH[chain];
    int   first;
    bit   passed;
    logic expected;

    base = sampled[chain][ZEROS_END - 1];
    if (!$isunknown(base)) begin
      for (int cycle = ZEROS_END; cycle < SINGLE_END && measured == 0; cycle++)
        if (sampled[chain][cycle] !== base)
          measured = cycle - ZEROS_END + 1;
    end

    first = length > 0 ? length - 1 : ZEROS_END;
    for (int cycle = first; cycle < CYCLES; cycle++) begin
      if ($isunknown(sampled[chain][cycle]))
        unknown++;
      if (length > 0) begin
        expected = stream[chain][cycle - length + 1] ^ TRACED_INVERTED[chain];
        if (sampled[chain][cycle] !== expected) begin
          errors++;
          if (errors <= PRINT_LIMIT)
            $display("chain %0d scan_out is %b after cycle %0d, expected %b", chain,
                     sampled[chain][cycle], cycle, expected);
        end
      end
    end

    passed = TRACED_OK[chain] && measured == length && base === TRACED_INVERTED[chain] &&
             errors == 0 && unknown == 0 && flop_errors[chain] == 0;
    $display("%s  chain %2d  %s  length %4d  traced %4d  polarity %s  traced %s  errors %0d  unknown %0d  flop errors %0d",
             passed ? "pass" : "FAIL", chain, padded(TRACED_DOMAIN[chain], 4), measured, length,
             padded($isunknown(base) ? "unknown" : base ? "inverted" : "direct", 8),
             padded(TRACED_INVERTED[chain] ? "inverted" : "direct", 8), errors, unknown,
             flop_errors[chain]);
    return passed;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int passed;

    make_streams();
    #(SETTLE_NS);
    shift();

    $display("flop contents checked: %0d in %0d chains", flop_checks, CHAINS);
    if (flop_checks == 0)
      $error("no flop content was checked");
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      passed += report_chain(chain);
    if (passed != CHAINS)
      $error("%0d of %0d scan chains failed to shift", CHAINS - passed, CHAINS);
    $display("scan_shift: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
