// ============================================================================
// dcc_clock_mux.sv : glitch-free hbm_a / hbm_b select with scan clock
// ============================================================================
module dcc_clock_mux (
  input  logic hbm_a,
  input  logic hbm_b,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_a,
  input  logic rst_b,
  input  logic sel_b,
  output logic a_on,
  output logic b_on,
  output logic clk_out
);

  // --------------------------------------------------------------------------
  // Leg enables
  // --------------------------------------------------------------------------
  // Each leg turns on only after the other leg's enable has fallen in that
  // leg's own domain. A reset forces leg a, so the controller restarts on
  // hbm_a even when the select flop has not been reset yet.
  logic want_a;
  logic want_b;
  logic [1:0] enable_a;
  logic [1:0] enable_b;

  assign want_a = (~sel_b | rst_a) & ~enable_b[1];
  assign want_b = sel_b & ~rst_b & ~enable_a[1];

  always_ff @(posedge hbm_a) begin
    enable_a <= {enable_a[0], want_a};
  end

  always_ff @(posedge hbm_b) begin
    enable_b <= {enable_b[0], want_b};
  end

  // --------------------------------------------------------------------------
  // Clock path
  // --------------------------------------------------------------------------
  logic gated_a;
  logic gated_b;
  logic merged;
  logic func_mode;

  ICGx1_ASAP7_75t_R u_icg_a (
    .GCLK (gated_a),
    .ENA  (enable_a[1]),
    .SE   (1'b0),
    .CLK  (hbm_a)
  );

  ICGx1_ASAP7_75t_R u_icg_b (
    .GCLK (gated_b),
    .ENA  (enable_b[1]),
    .SE   (1'b0),
    .CLK  (hbm_b)
  );

  OR2x2_ASAP7_75t_R u_or (
    .Y (merged),
    .A (gated_a),
    .B (gated_b)
  );

  assign func_mode = ~scan_mode;

  AO22x1_ASAP7_75t_R u_scan_mux (
    .Y  (clk_out),
    .A1 (merged),
    .A2 (func_mode),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

  // --------------------------------------------------------------------------
  // Leg status in the controller domain
  // --------------------------------------------------------------------------
  dcc_sync #(.WIDTH(2)) u_status_sync (
    .clk (clk_out),
    .d   ({enable_b[1], enable_a[1]}),
    .q   ({b_on, a_on})
  );

endmodule
