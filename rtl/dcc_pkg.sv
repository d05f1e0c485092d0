// ============================================================================
// dcc_pkg.sv : shared sizes, codes and records of hbm_dcc
// ============================================================================
package dcc_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int ADDR_W     = 46;
  localparam int TAG_W      = 24;
  localparam int UNIT_W     = 22;
  localparam int ROW_W      = 14;
  localparam int BANK_W     = 4;
  localparam int COL_W      = 4;
  localparam int ID_W       = 8;
  localparam int NBANK      = 16;
  localparam int META_W     = 26;
  localparam int LINE_W     = 512;
  localparam int BE_W       = 64;
  localparam int BEAT_W     = 288;
  localparam int UNIT_BITS  = 576;
  localparam int FLIT_W     = 256;
  localparam int MSHR_N     = 32;
  localparam int MSHR_W     = 5;
  localparam int MERGE_N    = 4;
  localparam int WSLOT_N    = 128;
  localparam int WSLOT_W    = 7;
  localparam int RSLOT_N    = 64;
  localparam int RSLOT_W    = 6;
  localparam int VSLOT_N    = 64;
  localparam int VSLOT_W    = 6;
  localparam int WB_N       = 4;
  localparam int WB_W       = 2;
  localparam int STAMP_W    = 8;
  localparam int HIT_LIMIT  = 8;
  localparam int RD_INFLIGHT_MAX = 16;

  // ----------------------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------------------
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_FILL   = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  localparam logic [2:0] RSP_DATA   = 3'd0;
  localparam logic [2:0] RSP_MISS   = 3'd1;
  localparam logic [2:0] RSP_WMISS  = 3'd2;
  localparam logic [2:0] RSP_VICTIM = 3'd3;
  localparam logic [2:0] RSP_ERROR  = 3'd4;

  localparam logic [2:0] ROW_ACT  = 3'd1;
  localparam logic [2:0] ROW_PRE  = 3'd2;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_REF  = 3'd4;
  localparam logic [2:0] ROW_SRE  = 3'd5;
  localparam logic [2:0] ROW_SRX  = 3'd6;

  localparam logic COL_RD = 1'b0;
  localparam logic COL_WR = 1'b1;

  localparam logic [3:0] CFG_TIMING_A0 = 4'd0;
  localparam logic [3:0] CFG_TIMING_A1 = 4'd1;
  localparam logic [3:0] CFG_TIMING_A2 = 4'd2;
  localparam logic [3:0] CFG_TIMING_B0 = 4'd4;
  localparam logic [3:0] CFG_TIMING_B1 = 4'd5;
  localparam logic [3:0] CFG_TIMING_B2 = 4'd6;
  localparam logic [3:0] CFG_CONTROL   = 4'd8;
  localparam logic [3:0] CFG_INIT      = 4'd9;

  // ----------------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  t_rcd;
    logic [7:0]  t_rp;
    logic [7:0]  t_ras;
    logic [7:0]  t_rc;
    logic [7:0]  t_rrd;
    logic [7:0]  t_faw;
    logic [7:0]  t_rl;
    logic [7:0]  t_wl;
    logic [7:0]  t_ccd;
    logic [7:0]  t_wr;
    logic [7:0]  t_rtp;
    logic [7:0]  t_wtr;
    logic [7:0]  t_rtw;
    logic [11:0] t_rfc;
    logic [11:0] t_xs;
    logic [15:0] t_refi;
  } timing_t;

  typedef struct packed {
    logic [1:0]         op;
    logic [ID_W-1:0]    id;
    logic [ADDR_W-1:0]  addr;
    logic [WSLOT_W-1:0] wslot;
    logic               full;
    logic [63:0]        cfg;
  } req_hdr_t;

  typedef struct packed {
    logic [2:0]         rtype;
    logic [ID_W-1:0]    id;
    logic [ADDR_W-1:0]  addr;
    logic [RSLOT_W-1:0] rslot;
    logic               last_use;
    logic [8:0]         record;
  } rsp_hdr_t;

  typedef struct packed {
    logic               victim;
    logic [RSLOT_W-1:0] rslot;
  } rslot_ret_t;

  typedef struct packed {
    logic [1:0]         op;
    logic [ID_W-1:0]    id;
    logic [TAG_W-1:0]   tag;
    logic [UNIT_W-1:0]  unit;
    logic [WSLOT_W-1:0] wslot;
    logic               full;
  } mshr_req_t;

  typedef struct packed {
    logic [1:0]                 op;
    logic [TAG_W-1:0]           tag;
    logic [UNIT_W-1:0]          unit;
    logic [MERGE_N*ID_W-1:0]    ids;
    logic [2:0]                 nids;
    logic [WSLOT_W-1:0]         wslot;
    logic                       full;
  } mshr_info_t;

  typedef struct packed {
    logic [MSHR_W-1:0] entry;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [COL_W-1:0]  col;
    logic              rmw;
  } bq_push_t;

  typedef struct packed {
    logic [MSHR_W-1:0]  entry;
    logic [RSLOT_W-1:0] rsp_slot;
    logic [WB_W-1:0]    wb_idx;
    logic               rmw;
  } burst_t;

  typedef struct packed {
    logic [WB_W-1:0]   wb_idx;
    logic [BANK_W-1:0] bank;
    logic [COL_W-1:0]  col;
    logic [MSHR_W-1:0] entry;
  } wb_ready_t;

  typedef struct packed {
    burst_t                 ctx;
    logic [UNIT_BITS-1:0]   raw;
    logic [LINE_W-1:0]      data;
    logic [META_W-1:0]      meta;
    logic                   hit;
    logic                   uncorrectable;
    logic                   corrected;
  } rp_out_t;

  // ----------------------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------------------
  // Lowest set bit of a map of up to 64, as eight groups of eight. A narrower
  // map is zero-extended, and its empty upper groups fold away in synthesis.
  function automatic logic [5:0] lowest_set(input logic [63:0] map);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] member;
    logic [2:0] bit_index;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |map[8*g +: 8];
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    member = map[8*group +: 8];
    bit_index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (member[k]) begin
        bit_index = 3'(k);
      end
    end
    return {group, bit_index};
  endfunction

  // SEC-DED payload bit k sits at the (k+1)-th Hamming position from 3
  // upwards that is not a power of two.
  function automatic logic [7:0] secded_position(input int k);
    int found;
    secded_position = '0;
    found = 0;
    for (int candidate = 3; candidate < 144; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (found == k) begin
          secded_position = 8'(candidate);
        end
        found = found + 1;
      end
    end
  endfunction

endpackage
