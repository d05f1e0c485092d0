// ============================================================================
// dcc_secded_dec.sv : (144,135) SEC-DED syndrome and correction
// ============================================================================
module dcc_secded_dec
  import dcc_pkg::*;
(
  input  logic [143:0] codeword,
  output logic [8:0]   syndrome,
  input  logic [8:0]   syndrome_q,
  output logic [134:0] payload,
  output logic         corrected,
  output logic         uncorrectable
);

  // --------------------------------------------------------------------------
  // Syndrome masks
  // --------------------------------------------------------------------------
  // Syndrome bit j covers check bit j and every payload bit whose position
  // has bit j set.
  function automatic logic [143:0] syndrome_mask(input int j);
    logic [143:0] mask;
    logic [7:0]   pos;
    mask = '0;
    for (int k = 0; k < 135; k++) begin
      pos = secded_position(k);
      mask[k] = pos[j];
    end
    mask[135 + j] = 1'b1;
    syndrome_mask = mask;
  endfunction

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------
  for (genvar j = 0; j < 8; j++) begin : g_syndrome
    localparam logic [143:0] MASK = syndrome_mask(j);
    assign syndrome[j] = ^(codeword & MASK);
  end

  assign syndrome[8] = ^codeword;

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // The caller registers the syndrome between the two parts and holds the
  // codeword for both cycles.
  logic       parity;
  logic [7:0] check;

  assign parity = syndrome_q[8];
  assign check  = syndrome_q[7:0];

  for (genvar k = 0; k < 135; k++) begin : g_fix
    localparam logic [7:0] POS = secded_position(k);
    assign payload[k] = codeword[k] ^ (parity & (check == POS));
  end

  // With odd parity, a syndrome above the last payload position (143) names
  // no bit of the word.
  assign uncorrectable = parity ? (check > 8'd143) : (check != 8'd0);
  assign corrected     = parity & ~uncorrectable;

endmodule
