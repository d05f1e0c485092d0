// ============================================================================
// bank_queue.sv : per-bank request queues and pick candidates
// ============================================================================
module bank_queue
  import dcc_pkg::*;
#(
  parameter  int DEPTH  = 4,
  localparam int SLOT_W = $clog2(DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      flush,

  input  logic                      push_valid,
  output logic                      push_ready,
  input  bq_push_t                  push,

  input  logic [NBANK-1:0]          bank_open,
  input  logic [NBANK*ROW_W-1:0]    open_row,
  input  logic                      pop_valid,
  input  logic [BANK_W-1:0]         pop_bank,
  input  logic [SLOT_W-1:0]         pop_slot,

  output logic [NBANK-1:0]          col_valid,
  output logic [NBANK*SLOT_W-1:0]   col_slot,
  output logic [NBANK*MSHR_W-1:0]   col_entry,
  output logic [NBANK*COL_W-1:0]    col_col,
  output logic [NBANK-1:0]          col_rmw,
  output logic [NBANK*NBANK-1:0]    col_older,
  output logic [NBANK-1:0]          row_valid,
  output logic [NBANK*ROW_W-1:0]    row_addr,
  output logic [NBANK*NBANK-1:0]    row_older,
  output logic                      empty
);

  localparam int PASS_W = $clog2(HIT_LIMIT + 1);

  // --------------------------------------------------------------------------
  // Arrival stamps
  // --------------------------------------------------------------------------
  // A push that opens a new quarter of the stamp space waits until the
  // opposite quarter has no live entry. Live stamps then span less than half
  // the space, so the wrapped comparison below stays exact even with timing
  // registers set far above their defaults.
  logic [STAMP_W-1:0] stamp_next;
  logic [6:0]         quarter_count [4];
  logic [1:0]         quarter_far;
  logic               stamp_ok;
  logic               push_fire;
  logic [1:0]         pop_quarter;

  assign quarter_far = stamp_next[7:6] + 2'd2;
  assign stamp_ok    = (stamp_next[5:0] != 6'd0) || (quarter_count[quarter_far] == 7'd0);

  // --------------------------------------------------------------------------
  // Queue storage
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0]   valid      [NBANK];
  logic [MSHR_W-1:0]  slot_entry [NBANK][DEPTH];
  logic [ROW_W-1:0]   slot_row   [NBANK][DEPTH];
  logic [COL_W-1:0]   slot_col   [NBANK][DEPTH];
  logic               slot_rmw   [NBANK][DEPTH];
  logic [STAMP_W-1:0] slot_stamp [NBANK][DEPTH];
  logic [PASS_W-1:0]  slot_pass  [NBANK][DEPTH];
  logic [NBANK-1:0]   room;
  logic [NBANK-1:0]   any_valid;

  for (genvar b = 0; b < NBANK; b++) begin : g_room
    assign room[b]      = !valid[b][DEPTH-1];
    assign any_valid[b] = valid[b][0];
  end

  assign push_ready = !flush && room[push.bank] && stamp_ok;
  assign push_fire  = push_valid && push_ready;
  assign empty      = !(|any_valid);

  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    logic             pushing;
    logic             removing;
    logic [DEPTH-1:0] shift;
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] load;
    logic             gclk;
    logic [DEPTH-1:0] pop_above;

    assign pop_above = {DEPTH{1'b1}} << pop_slot;
    assign pushing  = push_fire && (push.bank == b);
    assign removing = pop_valid && (pop_bank == b);

    // slots at and above the popped one move down by one
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      assign shift[s] = removing && pop_above[s];
      if (s < DEPTH - 1) begin : g_upper
        assign kept[s] = shift[s] ? valid[b][s+1] : valid[b][s];
      end else begin : g_top
        assign kept[s] = shift[s] ? 1'b0 : valid[b][s];
      end
      if (s == 0) begin : g_first
        assign load[s] = pushing && !kept[s];
      end else begin : g_next
        assign load[s] = pushing && !kept[s] && kept[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        valid[b] <= '0;
      end else begin
        valid[b] <= kept | load;
      end
    end

    dcc_clock_gate u_gate (
      .clk     (clk),
      .en      (pushing || removing),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [MSHR_W-1:0]  entry_q [DEPTH];
    logic [ROW_W-1:0]   row_q   [DEPTH];
    logic [COL_W-1:0]   col_q   [DEPTH];
    logic               rmw_q   [DEPTH];
    logic [STAMP_W-1:0] stamp_q [DEPTH];
    logic [PASS_W-1:0]  pass_q  [DEPTH];

    always_ff @(posedge gclk) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (load[s]) begin
          entry_q[s] <= push.entry;
          row_q[s]   <= push.row;
          col_q[s]   <= push.col;
          rmw_q[s]   <= push.rmw;
          stamp_q[s] <= stamp_next;
          pass_q[s]  <= '0;
        end else if (shift[s] && (s < DEPTH - 1)) begin
          entry_q[s] <= entry_q[s+1];
          row_q[s]   <= row_q[s+1];
          col_q[s]   <= col_q[s+1];
          rmw_q[s]   <= rmw_q[s+1];
          stamp_q[s] <= stamp_q[s+1];
          pass_q[s]  <= pass_q[s+1];
        end else if (removing && !shift[s] && (pass_q[s] != PASS_W'(HIT_LIMIT))) begin
          pass_q[s]  <= pass_q[s] + 1'b1;
        end
      end
    end

    for (genvar s = 0; s < DEPTH; s++) begin : g_out
      assign slot_entry[b][s] = entry_q[s];
      assign slot_row[b][s]   = row_q[s];
      assign slot_col[b][s]   = col_q[s];
      assign slot_rmw[b][s]   = rmw_q[s];
      assign slot_stamp[b][s] = stamp_q[s];
      assign slot_pass[b][s]  = pass_q[s];
    end
  end

  // --------------------------------------------------------------------------
  // Stamp counter and live entries per quarter
  // --------------------------------------------------------------------------
  assign pop_quarter = slot_stamp[pop_bank][pop_slot][7:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_next <= '0;
    end else if (push_fire) begin
      stamp_next <= stamp_next + 1'b1;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic up;
    logic down;

    assign up   = push_fire && (stamp_next[7:6] == q);
    assign down = pop_valid && (pop_quarter == q);

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        quarter_count[q] <= '0;
      end else if (up && !down) begin
        quarter_count[q] <= quarter_count[q] + 1'b1;
      end else if (down && !up) begin
        quarter_count[q] <= quarter_count[q] - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-bank candidates
  // --------------------------------------------------------------------------
  // The column candidate is the oldest row hit of a bank. The row candidate
  // is the bank's oldest entry when it misses the open row and no hit may
  // pass it any more.
  logic [STAMP_W-1:0] col_stamp_d [NBANK];
  logic [STAMP_W-1:0] row_stamp_d [NBANK];

  for (genvar b = 0; b < NBANK; b++) begin : g_cand
    logic [DEPTH-1:0]  hit;
    logic [SLOT_W-1:0] first;
    logic              any_hit;
    logic              bound;
    logic              col_ok;
    logic              row_ok;

    for (genvar s = 0; s < DEPTH; s++) begin : g_hit
      assign hit[s] = valid[b][s] && bank_open[b] && (slot_row[b][s] == open_row[b*ROW_W +: ROW_W]);
    end

    always_comb begin
      first = '0;
      for (int s = DEPTH - 1; s >= 0; s--) begin
        if (hit[s]) begin
          first = SLOT_W'(s);
        end
      end
    end

    assign any_hit = |hit;
    assign bound   = slot_pass[b][0] == PASS_W'(HIT_LIMIT);
    assign col_ok  = any_hit && (hit[0] || !bound);
    assign row_ok  = valid[b][0] && !hit[0] && (!any_hit || bound);

    assign col_stamp_d[b] = slot_stamp[b][first];
    assign row_stamp_d[b] = slot_stamp[b][0];

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        col_valid[b] <= 1'b0;
        row_valid[b] <= 1'b0;
      end else begin
        col_valid[b] <= col_ok;
        row_valid[b] <= row_ok;
      end
    end

    logic [SLOT_W-1:0] slot_q;

    always_ff @(posedge clk) begin
      slot_q <= first;
    end

    // A candidate's slot does not move while it is valid, because pushes
    // append and the cycle after a pop is never used for a column command,
    // so its fields are read straight from the queue.
    assign col_slot[b*SLOT_W +: SLOT_W]  = slot_q;
    assign col_entry[b*MSHR_W +: MSHR_W] = slot_entry[b][slot_q];
    assign col_col[b*COL_W +: COL_W]     = slot_col[b][slot_q];
    assign col_rmw[b]                    = slot_rmw[b][slot_q];
    assign row_addr[b*ROW_W +: ROW_W]    = slot_row[b][0];
  end

  // --------------------------------------------------------------------------
  // Age comparison of the candidates
  // --------------------------------------------------------------------------
  // Stamp a is older than stamp b when a - b wraps negative, which needs
  // only the top bits and a 7-bit magnitude compare.
  function automatic logic older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    return a[7] ^ b[7] ^ (a[6:0] < b[6:0]);
  endfunction

  localparam int PAIRS = NBANK * (NBANK - 1) / 2;

  logic [PAIRS-1:0] col_pair;
  logic [PAIRS-1:0] row_pair;

  for (genvar i = 0; i < NBANK; i++) begin : g_age_row
    for (genvar j = i + 1; j < NBANK; j++) begin : g_age_col
      localparam int P = i * (2 * NBANK - i - 1) / 2 + (j - i - 1);

      always_ff @(posedge clk) begin
        col_pair[P] <= older(col_stamp_d[i], col_stamp_d[j]);
        row_pair[P] <= older(row_stamp_d[i], row_stamp_d[j]);
      end
    end
  end

  for (genvar i = 0; i < NBANK; i++) begin : g_matrix_row
    for (genvar j = 0; j < NBANK; j++) begin : g_matrix_col
      if (i < j) begin : g_upper
        localparam int P = i * (2 * NBANK - i - 1) / 2 + (j - i - 1);
        assign col_older[i*NBANK + j] = col_pair[P];
        assign row_older[i*NBANK + j] = row_pair[P];
      end else if (i > j) begin : g_lower
        localparam int P = j * (2 * NBANK - j - 1) / 2 + (i - j - 1);
        assign col_older[i*NBANK + j] = !col_pair[P];
        assign row_older[i*NBANK + j] = !row_pair[P];
      end else begin : g_self
        assign col_older[i*NBANK + j] = 1'b1;
        assign row_older[i*NBANK + j] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A random start state is not a state of the design, so the checks start
  // at the first reset. The flag is set by an assertion's pass action, which
  // synthesis leaves out with the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_reset : assert (rst) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      a_pop : assert (!pop_valid || valid[pop_bank][pop_slot]);
    end
  end

endmodule
