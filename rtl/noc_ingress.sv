// ============================================================================
// noc_ingress.sv : request port, flit assembly and write-slot free list
// ============================================================================
module noc_ingress
  import dcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 noc_req_valid,
  output logic                 noc_req_ready,
  input  logic                 noc_req_last,
  input  logic [1:0]           noc_req_op,
  input  logic [ID_W-1:0]      noc_req_id,
  input  logic [ADDR_W-1:0]    noc_req_addr,
  input  logic [31:0]          noc_req_be,
  input  logic [FLIT_W-1:0]    noc_req_data,

  input  logic                 accept_en,
  input  logic                 drain,
  output logic                 idle,
  input  logic                 freelist_rebuild,

  output logic                 wdram_wen,
  output logic [WSLOT_W-1:0]   wdram_waddr,
  output logic [UNIT_BITS-1:0] wdram_wdata,

  output logic                 hdr_push,
  output req_hdr_t             hdr,
  input  logic                 hdr_full,

  output logic                 wslot_ret_pop,
  input  logic [WSLOT_W-1:0]   wslot_ret_slot,
  input  logic                 wslot_ret_empty
);

  typedef struct packed {
    logic              last;
    logic [1:0]        op;
    logic [ID_W-1:0]   id;
    logic [ADDR_W-1:0] addr;
    logic [31:0]       be;
    logic [FLIT_W-1:0] data;
  } flit_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // The port registers load only in cycles with ready high and hold their flit
  // otherwise, so they are the first of the two buffer places.
  logic  port_clk;
  logic  port_valid;
  flit_t port_flit;

  dcc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (noc_req_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid <= noc_req_valid;
    port_flit  <= {noc_req_last, noc_req_op, noc_req_id, noc_req_addr, noc_req_be, noc_req_data};
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------
  logic  skid_clk;
  logic  skid_valid;
  flit_t skid_flit;
  logic  move_to_skid;

  dcc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (move_to_skid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_flit <= port_flit;
  end

  // --------------------------------------------------------------------------
  // Head flit and its kind
  // --------------------------------------------------------------------------
  logic  port_used;
  logic  port_full;
  logic  head_valid;
  flit_t head;
  logic  have_flit0;
  logic  [1:0] flit0_op;
  logic  is_first;
  logic  is_single;
  logic  single_push;
  logic  second_write;
  logic  flit0_fill;
  logic  take_ok;
  logic  consume;
  logic  consume_port;
  logic  consume_skid;
  logic  store_flit0;
  logic  pick_valid;
  logic  [WSLOT_W-1:0] pick_slot;

  assign port_full    = port_valid & ~port_used;
  assign head_valid   = skid_valid | port_full;
  assign head         = skid_valid ? skid_flit : port_flit;

  assign is_first     = ~have_flit0 & ~head.last;
  assign is_single    = ~have_flit0 & head.last;
  assign single_push  = is_single & ((head.op == OP_READ) | (head.op == OP_CONFIG));
  assign second_write = have_flit0 & ((flit0_op == OP_WRITE) | (flit0_op == OP_FILL));
  assign flit0_fill   = flit0_op == OP_FILL;

  // Single-flit WRITE or FILL and two-flit READ or CONFIG are malformed and
  // are dropped, so no header ever carries a slot that was not allocated.
  assign take_ok      = drain | ~((single_push | second_write) & hdr_full) & ~(second_write & ~pick_valid);
  assign consume      = head_valid & take_ok;
  assign consume_port = consume & ~skid_valid;
  assign consume_skid = consume & skid_valid;
  assign store_flit0  = consume & ~drain & is_first;

  assign hdr_push     = consume & ~drain & (single_push | second_write);
  assign wdram_wen    = consume & ~drain & second_write;

  // --------------------------------------------------------------------------
  // Flit 0 of a two-flit request
  // --------------------------------------------------------------------------
  logic                flit0_clk;
  logic [ID_W-1:0]     flit0_id;
  logic [ADDR_W-1:0]   flit0_addr;
  logic [31:0]         flit0_be;
  logic [FLIT_W-1:0]   flit0_data;

  dcc_clock_gate u_flit0_gate (
    .clk     (clk),
    .en      (store_flit0),
    .scan_en (scan_en),
    .gclk    (flit0_clk)
  );

  always_ff @(posedge flit0_clk) begin
    flit0_id   <= head.id;
    flit0_addr <= head.addr;
    flit0_be   <= head.be;
    flit0_data <= head.data;
  end

  // --------------------------------------------------------------------------
  // Header and write-data word
  // --------------------------------------------------------------------------
  logic [BE_W-1:0] line_be;

  assign line_be     = {head.be, flit0_be} | {BE_W{flit0_fill}};

  assign hdr.op      = have_flit0 ? flit0_op : head.op;
  assign hdr.id      = have_flit0 ? flit0_id : head.id;
  assign hdr.addr    = have_flit0 ? flit0_addr : head.addr;
  assign hdr.wslot   = pick_slot;
  assign hdr.full    = have_flit0 & (&line_be);
  assign hdr.cfg     = head.data[63:0];

  assign wdram_waddr = pick_slot;
  assign wdram_wdata = {line_be, head.data, flit0_data};

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is registered, so one more flit can land after it falls. It is
  // kept high only while the skid register could still take that flit.
  // During a drain, ready is raised in every other cycle while a packet is
  // open, so the cycle that decides is never one in which a flit can land,
  // and no flit of the next packet is taken.
  logic ready_prev;
  logic pkt_open;
  logic open_now;
  logic skid_next;
  logic port_next;
  logic ready_next;

  assign open_now   = (ready_prev & port_valid) ? ~port_flit.last : pkt_open;
  assign move_to_skid = noc_req_ready & port_full & ~consume_port;
  assign skid_next  = move_to_skid | (skid_valid & ~consume_skid);
  assign port_next  = noc_req_ready | (port_full & ~consume_port);
  assign ready_next = accept_en ? ~(skid_next & port_next) : (drain & ~noc_req_ready & open_now);

  assign idle       = drain & ~noc_req_ready & ~head_valid & ~open_now & ~have_flit0;

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_req_ready <= 1'b0;
      ready_prev    <= 1'b0;
      pkt_open      <= 1'b0;
      port_used     <= 1'b1;
      skid_valid    <= 1'b0;
      have_flit0    <= 1'b0;
      flit0_op      <= OP_READ;
    end else begin
      noc_req_ready <= ready_next;
      ready_prev    <= noc_req_ready;
      pkt_open      <= open_now;
      port_used     <= ~noc_req_ready & (port_used | consume_port);
      skid_valid    <= skid_next;
      have_flit0    <= ~drain & (store_flit0 | (have_flit0 & ~consume));
      flit0_op      <= store_flit0 ? head.op : flit0_op;
    end
  end

  // --------------------------------------------------------------------------
  // Write-slot free list
  // --------------------------------------------------------------------------
  // One slot is picked ahead into pick_slot and removed from the map, so the
  // search runs on registers and a slot is ready for the next flit 1.
  localparam int GROUPS = WSLOT_N / 8;

  logic [WSLOT_N-1:0] free_map;
  logic [WSLOT_N-1:0] returned;
  logic [WSLOT_N-1:0] picked;
  logic [GROUPS-1:0]  group_any;
  logic [3:0]         group_low;
  logic [7:0]         group_bits;
  logic [2:0]         bit_low;
  logic               any_free;
  logic               refill;

  assign wslot_ret_pop = ~wslot_ret_empty;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |free_map[8*g +: 8];
  end

  always_comb begin
    group_low = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) group_low = 4'(g);
    end
  end

  assign group_bits = free_map[8*group_low +: 8];

  always_comb begin
    bit_low = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) bit_low = 3'(b);
    end
  end

  assign any_free = |group_any;
  assign refill   = (~pick_valid | wdram_wen) & any_free;
  assign returned = {{(WSLOT_N-1){1'b0}}, wslot_ret_pop} << wslot_ret_slot;
  assign picked   = {{(WSLOT_N-1){1'b0}}, refill} << {group_low, bit_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map   <= '0;
      pick_valid <= 1'b0;
      pick_slot  <= '0;
    end else if (freelist_rebuild) begin
      free_map   <= '1;
      pick_valid <= 1'b0;
      pick_slot  <= '0;
    end else begin
      free_map   <= (free_map & ~picked) | returned;
      pick_valid <= refill | (pick_valid & ~wdram_wen);
      pick_slot  <= refill ? {group_low, bit_low} : pick_slot;
    end
  end

endmodule
