// ============================================================================
// dcc_test_clock_mux.sv : scan clock select for a functional clock
// ============================================================================
module dcc_test_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = ~scan_mode;

  AO22x1_ASAP7_75t_R u_scan_mux (
    .Y  (clk_out),
    .A1 (clk),
    .A2 (func_mode),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

endmodule
