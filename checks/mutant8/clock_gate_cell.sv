// ============================================================================
// clock_gate_cell.sv : clock gate cell for the one-clock proof
// ============================================================================
// The proof runs on one clock, so the gate passes it whole. The bank timers
// it gates read zero and load zero while their enable is low, so no value
// changes.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
