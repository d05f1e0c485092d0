// ============================================================================
// dcc_secded_enc.sv : (144,135) SEC-DED check-bit encoder
// ============================================================================
module dcc_secded_enc
  import dcc_pkg::*;
(
  input  logic [134:0] payload,
  output logic [8:0]   ecc
);

  // --------------------------------------------------------------------------
  // Check masks
  // --------------------------------------------------------------------------
  // Check bit j covers every payload bit whose position has bit j set.
  function automatic logic [134:0] check_mask(input logic [2:0] j);
    logic [134:0] mask;
    logic [7:0]   pos;
    for (int k = 0; k < 135; k++) begin
      pos = secded_position(k);
      mask[k] = pos[j];
    end
    check_mask = mask;
  endfunction

  // The overall parity covers the payload and ecc[7:0]. Folding ecc[7:0] in
  // leaves every payload bit whose position has an even weight.
  function automatic logic [134:0] parity_mask();
    logic [134:0] mask;
    logic [7:0]   pos;
    for (int k = 0; k < 135; k++) begin
      pos = secded_position(k);
      mask[k] = ~^pos;
    end
    parity_mask = mask;
  endfunction

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------
  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [134:0] MASK = check_mask(3'(j));
    assign ecc[j] = ^(payload & MASK);
  end

  localparam logic [134:0] PARITY_MASK = parity_mask();

  assign ecc[8] = ^(payload & PARITY_MASK);

endmodule
