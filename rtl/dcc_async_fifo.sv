// ============================================================================
// dcc_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================
module dcc_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  scan_en,

  input  logic                  wclk,
  input  logic                  wclear,
  input  logic                  push,
  input  logic [WIDTH-1:0]      wdata,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   wfree,

  input  logic                  rclk,
  input  logic                  rclear,
  input  logic                  pop,
  output logic [WIDTH-1:0]      rdata,
  output logic                  empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [PTR_W-1:0] wbin;
  logic [PTR_W-1:0] wgray;
  logic [PTR_W-1:0] rbin;
  logic [PTR_W-1:0] rgray;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0] wbin_next;
  logic [PTR_W-1:0] rgray_at_w;
  logic [PTR_W-1:0] wused_next;
  logic             rclear_at_w;
  logic             write_en;

  dcc_sync #(.WIDTH(PTR_W + 1)) u_rptr_sync (
    .clk (wclk),
    .d   ({rclear, rgray}),
    .q   ({rclear_at_w, rgray_at_w})
  );

  assign write_en   = push & ~full;
  assign wbin_next  = wbin + {{(PTR_W-1){1'b0}}, write_en};
  assign wused_next = wbin_next - from_gray(rgray_at_w);

  // The write side reports itself full while either side is being cleared,
  // because the pointer seen across the crossing is not valid then.
  always_ff @(posedge wclk) begin
    if (wclear) begin
      wbin  <= '0;
      wgray <= '0;
      full  <= 1'b1;
      wfree <= '0;
    end else begin
      wbin  <= wbin_next;
      wgray <= to_gray(wbin_next);
      full  <= rclear_at_w | (wused_next == PTR_W'(DEPTH));
      wfree <= rclear_at_w ? '0 : PTR_W'(DEPTH) - wused_next;
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] store [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_en;
    logic entry_clk;

    assign entry_en = write_en & (wbin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(e));

    dcc_clock_gate u_gate (
      .clk     (wclk),
      .en      (entry_en),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= wdata;
    end

    assign store[e] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0] rbin_next;
  logic [PTR_W-1:0] wgray_at_r;
  logic             read_en;

  dcc_sync #(.WIDTH(PTR_W)) u_wptr_sync (
    .clk (rclk),
    .d   (wgray),
    .q   (wgray_at_r)
  );

  assign read_en   = pop & ~empty;
  assign rbin_next = rbin + {{(PTR_W-1){1'b0}}, read_en};

  always_ff @(posedge rclk) begin
    if (rclear) begin
      rbin  <= '0;
      rgray <= '0;
      empty <= 1'b1;
    end else begin
      rbin  <= rbin_next;
      rgray <= to_gray(rbin_next);
      empty <= to_gray(rbin_next) == wgray_at_r;
    end
  end

  assign rdata = store[rbin[DEPTH_LOG2-1:0]];

endmodule
