// ============================================================================
// dcc_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module dcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Scan controls every flop directly, so the reset stays inactive in test
  assign rst = ~release_chain[1] & ~scan_mode;

endmodule
