// ============================================================================
// ref_model.sv : transaction-level reference model of the cache
// ============================================================================
`timescale 1ps/1fs
module ref_model
  import dcc_pkg::*;
();

  // --------------------------------------------------------------------------
  // Line format and SEC-DED (144,135)
  // --------------------------------------------------------------------------
  // Loop bound held in a variable so that the loops stay loops
  int word_count;
  initial word_count = 4;

  function automatic logic [143:0] encode_word(logic [134:0] payload);
    logic [8:0] ecc = '0;
    int k = 0;
    for (int v = 3; v < 144; v++)
      if ((v & (v - 1)) != 0) begin
        if (payload[k])
          ecc[7:0] ^= v[7:0];
        k++;
      end
    ecc[8] = ^{payload, ecc[7:0]};
    return {ecc, payload};
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [134:0] decode_word(logic [143:0] word, output int status);
    logic [134:0] payload = word[134:0];
    logic [7:0]   syndrome = word[142:135];
    logic         parity = ^word;
    int k = 0;
    for (int v = 3; v < 144; v++)
      if ((v & (v - 1)) != 0) begin
        if (payload[k])
          syndrome ^= v[7:0];
        k++;
      end
    status = 0;
    if (syndrome == 0 && parity == 0)
      status = 0;
    else if (parity == 1 && (syndrome & (syndrome - 1)) == 0)
      status = 1;
    else if (parity == 1 && syndrome <= 143) begin
      status = 1;
      k = 0;
      for (int v = 3; v < 144; v++)
        if ((v & (v - 1)) != 0) begin
          if (v == int'(syndrome))
            payload[k] = ~payload[k];
          k++;
        end
    end else
      status = 2;
    return payload;
  endfunction

  function automatic logic [UNIT_BITS-1:0] encode_unit(logic [25:0] meta, logic [511:0] data);
    logic [143:0] word0 = encode_word({meta[12:0], data[121:0]});
    logic [143:0] word1 = encode_word({meta[25:13], data[377:256]});
    logic [143:0] word2 = encode_word({1'b0, data[255:122]});
    logic [143:0] word3 = encode_word({1'b0, data[511:378]});
    return {word3, word2, word1, word0};
  endfunction

  function automatic void decode_unit(logic [UNIT_BITS-1:0] raw, output logic [25:0] meta,
                                      output logic [511:0] data, output int status);
    logic [134:0] p0, p1, p2, p3;
    int s0, s1, s2, s3;
    p0 = decode_word(raw[143:0], s0);
    p1 = decode_word(raw[287:144], s1);
    p2 = decode_word(raw[431:288], s2);
    p3 = decode_word(raw[575:432], s3);
    meta = {p1[134:122], p0[134:122]};
    data = {p3[133:0], p1[121:0], p2[133:0], p0[121:0]};
    status = s0;
    if (s1 > status) status = s1;
    if (s2 > status) status = s2;
    if (s3 > status) status = s3;
  endfunction

  // Write-back of an outcome that leaves the unit unchanged. A correctable
  // unit is corrected and re-encoded. An uncorrectable one keeps its check
  // bits and the pad bits of codewords 2 and 3 as read under the decoded
  // payload, so every uncorrectable codeword stays exactly as read.
  function automatic logic [UNIT_BITS-1:0] written_back(logic [UNIT_BITS-1:0] raw);
    logic [UNIT_BITS-1:0] encoded;
    logic [UNIT_BITS-1:0] kept = raw;
    logic [134:0]         payload;
    int                   status;
    bit                   uncorrectable = 0;
    for (int c = 0; c < word_count; c++) begin
      payload = decode_word(raw[144*c +: 144], status);
      if (status == 2)
        uncorrectable = 1;
      if (c < 2)
        kept[144*c +: 135] = payload;
      else begin
        kept[144*c +: 134] = payload[133:0];
        payload[134] = 1'b0;
      end
      encoded[144*c +: 144] = encode_word(payload);
    end
    return uncorrectable ? kept : encoded;
  endfunction

  // --------------------------------------------------------------------------
  // Unit state
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                 valid;
    logic                 dirty;
    logic                 bad;
    logic [23:0]          tag;
    logic [511:0]         data;
    logic [UNIT_BITS-1:0] raw;
  } unit_t;

  function automatic unit_t empty_unit();
    unit_t u = '0;
    return u;
  endfunction

  function automatic bit same_unit(unit_t a, unit_t b);
    if (a.bad || b.bad)
      return a.bad == b.bad && a.raw == b.raw;
    if (!a.valid && !b.valid)
      return a.dirty == b.dirty && a.tag == b.tag && a.data == b.data;
    return a.valid == b.valid && a.dirty == b.dirty && a.tag == b.tag && a.data == b.data;
  endfunction

  function automatic unit_t unit_from_raw(logic [UNIT_BITS-1:0] raw);
    unit_t u = '0;
    logic [25:0] meta;
    logic [511:0] data;
    int status;
    decode_unit(raw, meta, data, status);
    if (status == 2) begin
      u.bad = 1;
      u.raw = raw;
    end else begin
      u.valid = meta[24];
      u.dirty = meta[25];
      u.tag   = meta[23:0];
      u.data  = data;
    end
    return u;
  endfunction

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  unit_t  current [int];
  unit_t  base    [int];
  bit     row_ready [16384];
  logic [511:0] capacity [longint];
  logic [511:0] capacity_expected [longint];
  longint capacity_cycle [longint];
  longint ready_after_reset;
  longint last_change [longint];

  int     errors;
  int     seq;
  int     alloc_sent;
  int     responses_checked;
  int     outcome_count [8];

  bit     record_seen [16];
  longint record_line [16];
  int     record_seq [16];
  int     record_used [16];
  int     record_bound [16];
  int     record_alloc [16];
  int     record_generation [16];
  int     record_epoch [16];
  int     reset_epoch;
  bit     untrusted_reads;
  int     miss_records [$];
  bit     record_unsure [16];
  int     trace_unit;
  initial if (!$value$plusargs("trace_unit=%h", trace_unit)) trace_unit = -1;

  typedef struct {
    int           seq;
    int           unit;
    int           op;
    bit           full;
    bit           rmw;
    bit           allocating;
    bit           live_fill;
    bit           undecided;
    int           record;
    int           outstanding;
    int           alloc_index;
    unit_t        post;
    bit           has_victim;
    longint       victim_addr;
    logic [511:0] victim_data;
    longint       addr;
    bit           used_record;
    int           used_before;
    bit           changed_line;
    bit           unchanged;
    bit           change_existed;
    longint       change_before;
    bit           capacity_existed;
    logic [511:0] capacity_before;
  } pending_t;
  pending_t pending [$];

  typedef struct {
    int           seq;
    int           unit;
    logic [2:0]   rtype;
    logic [7:0]   id;
    longint       addr;
    logic [511:0] data;
    bit           check_capacity;
    logic [511:0] capacity;
    bit           optional;
    bit           any_read;
  } expect_t;
  expect_t expected [$];

  // A read of an absent key creates the entry in Verilator, with the array's
  // default, and a random start fills that default unless it is set here. An
  // absent unit then reads as the all-zero unit that INIT writes.
  initial begin
    current           = '{default: empty_unit()};
    base              = '{default: empty_unit()};
    capacity          = '{default: '0};
    capacity_expected = '{default: '0};
    capacity_cycle    = '{default: -1};
    last_change       = '{default: -1};
    for (int r = 0; r < 16384; r++)
      row_ready[r] = 0;
  end

  initial begin
    errors            = 0;
    reset_epoch       = 0;
    untrusted_reads   = 0;
    ready_after_reset = 0;
    seq               = 0;
    alloc_sent        = 0;
    responses_checked = 0;
    for (int i = 0; i < 8; i++) outcome_count[i] = 0;
    for (int r = 0; r < 16; r++) begin
      record_seen[r]  = 0;
      record_line[r]  = -1;
      record_seq[r]   = -1;
      record_used[r]  = -1;
      record_bound[r] = 0;
      record_alloc[r] = 0;
      record_generation[r] = 0;
      record_epoch[r] = 0;
      record_unsure[r] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $error("REF %0t: %s", $realtime, text);
  endfunction

  function automatic logic [511:0] capacity_default(longint addr);
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = 32'h9e3779b9 * (addr[31:0] + i) ^ {addr[45:30], 16'h5a5a};
    return value;
  endfunction

  function automatic logic [511:0] capacity_read(longint addr);
    if (!capacity.exists(addr))
      capacity[addr] = capacity_default(addr);
    return capacity[addr];
  endfunction

  function automatic logic [511:0] capacity_expected_read(longint addr);
    if (!capacity_expected.exists(addr))
      capacity_expected[addr] = capacity_read(addr);
    return capacity_expected[addr];
  endfunction

  // A wide operand of && is read before the left one is tested in Verilator,
  // so these lookups test for the key first.
  function automatic bit capacity_holds(longint addr, logic [511:0] data);
    if (!capacity.exists(addr))
      return 0;
    return capacity[addr] == data;
  endfunction

  function automatic bit base_matches(int unit, unit_t seen);
    if (!base.exists(unit))
      return 0;
    return same_unit(base[unit], seen);
  endfunction

  function automatic unit_t unit_state(int unit);
    if (!current.exists(unit)) begin
      if (!row_ready[unit >> 8])
        fail($sformatf("unit %h used before INIT", unit));
      current[unit] = empty_unit();
    end
    return current[unit];
  endfunction

  function automatic bit has_pending(int unit);
    foreach (pending[i])
      if (pending[i].unit == unit)
        return 1;
    return 0;
  endfunction

  function automatic int outstanding_allocating();
    int n = 0;
    foreach (pending[i])
      if (pending[i].allocating)
        n++;
    return n;
  endfunction

  function automatic void push_expect(int unit, logic [2:0] rtype, logic [7:0] id, longint addr,
                                      logic [511:0] data, bit check_capacity,
                                      logic [511:0] capacity_value);
    expect_t e;
    e.seq = seq;
    e.unit = unit;
    e.rtype = rtype;
    e.id = id;
    e.addr = addr;
    e.data = data;
    e.check_capacity = check_capacity;
    e.capacity = capacity_value;
    e.optional = 0;
    e.any_read = 0;
    expected.push_back(e);
  endfunction

  // --------------------------------------------------------------------------
  // Fill records
  // --------------------------------------------------------------------------
  // Use is kept per hand-out and not compared by arrival, because a FILL of
  // the previous generation for another unit can take effect after the
  // request that hands the record out again has arrived. record_used is -1
  // until a FILL uses the current hand-out.
  function automatic bit record_live(int r, longint addr);
    longint changed = last_change.exists(addr) ? last_change[addr] : -1;
    return record_seen[r] && record_line[r] == addr && record_seq[r] > changed &&
           record_used[r] < 0;
  endfunction

  // Upper bound of allocations after record r's, if one more allocating
  // request is sent. The 16th notice after record r's hands r out again, so a
  // live FILL must reach the merge stage within 15 notices. The limits of 12
  // and 13 below leave room for the request still on the port, which the
  // model sees only once it is accepted.
  function automatic int record_pressure(int r, int extra);
    return record_bound[r] + (alloc_sent + extra - record_alloc[r] - 1);
  endfunction

  function automatic bit fill_is_safe(int r, longint addr);
    return record_live(r, addr) && !record_unsure[r] && record_pressure(r, 0) <= 12;
  endfunction

  function automatic bit allocation_allowed();
    foreach (pending[i])
      if (pending[i].live_fill && record_pressure(pending[i].record, 1) > 13)
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // A request takes effect, in arrival order
  // --------------------------------------------------------------------------
  // A FILL matches its record only if it answers the notice of the same
  // ctl_rst_n epoch. The block keeps the pairs (record, generation) running
  // across ctl_rst_n alone, so an older FILL never meets its pair again
  // within the capacity side's bound of 256 notices.
  function automatic void accept(logic [1:0] op, logic [7:0] id, longint addr, logic [63:0] be,
                                 logic [511:0] wdata, int epoch = -1);
    int       unit = int'(addr[21:0]);
    logic [23:0] tag = addr[45:22];
    unit_t    state;
    pending_t p;
    bit       full = (be == '1) || op == OP_FILL;
    bit       hit;

    if (op == OP_CONFIG)
      return;
    seq++;
    if (epoch < 0)
      epoch = reset_epoch;

    // A READ of DRAM that INIT has not covered may meet any contents, so it
    // gets exactly one response of any READ outcome
    if (op == OP_READ && untrusted_reads && !row_ready[unit >> 8] && !current.exists(unit)) begin
      push_expect(unit, RSP_DATA, id, addr, '0, 0, '0);
      expected[expected.size() - 1].any_read = 1;
      return;
    end
    state  = unit_state(unit);
    if (unit == trace_unit)
      $display("REF %0t: seq %0d accept op %0d id %h addr %h full %b, unit valid %b dirty %b bad %b tag %h",
               $realtime, seq, op, id, addr, full, state.valid, state.dirty, state.bad, state.tag);
    if (!has_pending(unit))
      base[unit] = state;
    hit = !state.bad && state.valid && state.tag == tag;

    p.seq         = seq;
    p.unit        = unit;
    p.op          = op;
    p.full        = full;
    p.rmw         = op != OP_READ;
    p.allocating  = op == OP_READ || (op == OP_WRITE && !full);
    p.live_fill   = 0;
    p.undecided   = 0;
    p.record      = id[3:0];
    p.outstanding = outstanding_allocating();
    p.alloc_index = alloc_sent;
    p.has_victim  = 0;
    p.addr        = addr;
    p.used_record = 0;
    p.changed_line = 0;
    p.unchanged   = 0;
    if (p.allocating)
      alloc_sent++;

    case (op)
      OP_READ: begin
        if (state.bad) begin
          push_expect(unit, RSP_ERROR, id, addr, '0, 0, '0);
          outcome_count[0]++;
        end else if (hit) begin
          push_expect(unit, RSP_DATA, id, addr, state.data, 0, '0);
          outcome_count[1]++;
        end else begin
          push_expect(unit, RSP_MISS, id, addr, '0, 1, capacity_expected_read(addr));
          outcome_count[2]++;
        end
      end
      OP_WRITE: begin
        if (state.bad) begin
          push_expect(unit, RSP_ERROR, id, addr, '0, 0, '0);
          if (full) begin
            state = empty_unit();
            state.valid = 1;
            state.dirty = 1;
            state.tag   = tag;
            state.data  = wdata;
            line_changed(p, addr);
          end else
            p.unchanged = 1;
          outcome_count[3]++;
        end else if (hit) begin
          for (int k = 0; k < 64; k++)
            if (be[k])
              state.data[8*k +: 8] = wdata[8*k +: 8];
          state.dirty = 1;
          line_changed(p, addr);
          outcome_count[4]++;
        end else if (full) begin
          if (state.valid && state.dirty)
            add_victim(p, unit, state);
          state = empty_unit();
          state.valid = 1;
          state.dirty = 1;
          state.tag   = tag;
          state.data  = wdata;
          line_changed(p, addr);
          outcome_count[5]++;
        end else begin
          push_expect(unit, RSP_WMISS, id, addr, '0, 1, capacity_expected_read(addr));
          p.unchanged = 1;
          outcome_count[6]++;
        end
      end
      OP_FILL: begin
        bit live = record_live(id[3:0], addr) && record_generation[id[3:0]] == int'(id[7:4]) &&
                   record_epoch[id[3:0]] == epoch;
        if (live) begin
          p.used_record = 1;
          p.used_before = record_used[id[3:0]];
          record_used[id[3:0]] = seq;
        end
        p.unchanged = !(live && (state.bad || !hit));
        if (state.bad) begin
          push_expect(unit, RSP_ERROR, id, addr, '0, 0, '0);
          p.live_fill = live;
          if (live) begin
            state = empty_unit();
            state.valid = 1;
            state.tag   = tag;
            state.data  = wdata;
            outcome_count[7]++;
          end
        end else if (!hit && live) begin
          p.live_fill = 1;
          if (state.valid && state.dirty)
            add_victim(p, unit, state);
          state = empty_unit();
          state.valid = 1;
          state.tag   = tag;
          state.data  = wdata;
          outcome_count[7]++;
        end
      end
      default: ;
    endcase

    if (p.unchanged && state.bad)
      state.raw = written_back(state.raw);
    current[unit] = state;
    p.post = state;
    pending.push_back(p);
  endfunction

  function automatic void line_changed(ref pending_t p, longint addr);
    p.changed_line   = 1;
    p.change_existed = last_change.exists(addr);
    p.change_before  = p.change_existed ? last_change[addr] : -1;
    last_change[addr] = seq;
  endfunction

  function automatic void add_victim(ref pending_t p, int unit, unit_t state);
    longint victim = {state.tag, unit[21:0]};
    p.capacity_existed = capacity_expected.exists(victim);
    p.capacity_before  = p.capacity_existed ? capacity_expected[victim] : '0;
    p.has_victim  = 1;
    p.victim_addr = victim;
    p.victim_data = state.data;
    capacity_expected[victim] = state.data;
    push_expect(unit, RSP_VICTIM, 8'd0, victim, state.data, 0, '0);
  endfunction

  // INIT takes effect between the earlier and the later requests
  function automatic void accept_init(int first, int last);
    for (int row = first; row <= last; row++) begin
      row_ready[row] = 1;
      for (int i = 0; i < 256; i++) begin
        int unit = (row << 8) | i;
        if (current.exists(unit))
          current[unit] = empty_unit();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------
  function automatic void complete(int index);
    int unit = pending[index].unit;
    int i = 0;
    while (i <= index) begin
      if (pending[i].unit == unit) begin
        base[unit] = pending[i].post;
        pending.delete(i);
        index--;
      end else
        i++;
    end
  endfunction

  function automatic void complete_read(int s);
    foreach (pending[i])
      if (pending[i].seq == s) begin
        complete(i);
        return;
      end
  endfunction

  function automatic void rmw_written(int unit, logic [UNIT_BITS-1:0] raw,
                                      logic [UNIT_BITS-1:0] read);
    bit unchanged = 0;
    if (unit == trace_unit)
      $display("REF %0t: write-back of unit %h", $realtime, unit);
    foreach (pending[i])
      if (pending[i].unit == unit && pending[i].rmw) begin
        unchanged = pending[i].unchanged && !pending[i].undecided;
        break;
      end
    check_write_back(unit, raw, read, unchanged);
    foreach (pending[i])
      if (pending[i].unit == unit && pending[i].rmw) begin
        // A write-back after noc_rst_n may hold the unit unchanged, so it decides nothing
        if (!pending[i].undecided)
          complete(i);
        return;
      end
    // A flushed write-back that lands after the reset was decided must leave the unit as decided
    if (!current.exists(unit)) begin
      fail($sformatf("write-back of unit %h with no read-modify-write outstanding and no model state",
                     unit));
    end else if (!same_unit(current[unit], unit_from_raw(raw))) begin
      unit_t seen = unit_from_raw(raw);
      fail($sformatf("write-back of unit %h with no read-modify-write outstanding (written tag %h valid %b dirty %b, model tag %h valid %b dirty %b)",
                     unit, seen.tag, seen.valid, seen.dirty, current[unit].tag,
                     current[unit].valid, current[unit].dirty));
    end
  endfunction

  // An unchanged outcome must write back exactly written_back() of the unit
  // as read. Any other write-back, or one after noc_rst_n, may differ from it
  // only in clean codewords.
  function automatic void check_write_back(int unit, logic [UNIT_BITS-1:0] raw,
                                           logic [UNIT_BITS-1:0] read, bit unchanged);
    logic [UNIT_BITS-1:0] wanted = written_back(read);
    logic [134:0]         payload;
    int                   status;
    int                   read_status;
    if (raw == wanted)
      return;
    for (int c = 0; c < word_count; c++) begin
      payload = decode_word(raw[144*c +: 144], status);
      payload = decode_word(read[144*c +: 144], read_status);
      if ((unchanged || status != 0) && raw[144*c +: 144] != wanted[144*c +: 144])
        fail($sformatf("write-back of unit %h: codeword %0d written with status %0d, read with status %0d, differs from the expected write-back in bits%s",
                       unit, c, status, read_status, bit_list(raw[144*c +: 144] ^ wanted[144*c +: 144])));
    end
  endfunction

  function automatic string bit_list(logic [143:0] mask);
    string text = "";
    for (int k = 0; k < 144; k++)
      if (mask[k])
        text = {text, $sformatf(" %0d", k)};
    return text == "" ? " none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // Response check, in order per unit
  // --------------------------------------------------------------------------
  function automatic void response(logic [2:0] rtype, logic [7:0] id, longint addr,
                                   logic [511:0] data, longint cycle);
    int unit = int'(addr[21:0]);
    int found = -1;
    int i = 0;
    responses_checked++;
    if (unit == trace_unit)
      $display("REF %0t: response type %0d id %h addr %h data %h", $realtime, rtype, id, addr, data[31:0]);
    while (i < expected.size()) begin
      if (expected[i].unit == unit) begin
        if (entry_matches(expected[i], rtype, id, addr, data)) begin
          found = i;
          break;
        end
        if (!expected[i].optional)
          break;
      end
      i++;
    end

    if (found < 0) begin
      if (rtype == RSP_VICTIM && resend_allowed && capacity_holds(addr, data)) begin
        return;
      end
      i = 0;
      while (i < expected.size() && expected[i].unit != unit)
        i++;
      if (i < expected.size())
        fail($sformatf("response type %0d id %h addr %h, expected %s id %h addr %h%s",
                       rtype, id, addr,
                       expected[i].any_read ? "any READ outcome" : $sformatf("type %0d", expected[i].rtype),
                       expected[i].id, expected[i].addr,
                       rtype == expected[i].rtype && addr == expected[i].addr ? " (data differs)" : ""));
      else
        fail($sformatf("unexpected response type %0d id %h addr %h", rtype, id, addr));
      return;
    end

    // Optional entries of this unit ahead of the match are dropped
    i = 0;
    while (i < found) begin
      if (expected[i].unit == unit) begin
        expected.delete(i);
        found--;
      end else
        i++;
    end

    begin
      expect_t e = expected[found];
      expected.delete(found);
      case (rtype)
        RSP_MISS, RSP_WMISS: begin
          int r = data[3:0];
          bit again;
          if (data[4] !== 1'b1 || data[511:9] !== '0)
            fail($sformatf("MISS addr %h carries no fill record (data %h)", addr, data[31:0]));

          // Later MISS responses of one burst repeat its hand-out
          again = record_seen[r] && record_line[r] == addr && record_epoch[r] == reset_epoch &&
                  record_generation[r] == int'(data[8:5]);
          if (!again) begin
            record_unsure[r] = 0;
            record_used[r] = -1;
          end
          record_generation[r] = data[8:5];
          record_epoch[r] = reset_epoch;
          if (e.check_capacity && capacity_read(addr) != e.capacity)
            fail($sformatf("MISS of %h before its VICTIM reached capacity memory", addr));
          record_seen[r] = 1;
          record_line[r] = addr;
          record_seq[r]  = e.seq;
          foreach (pending[j])
            if (pending[j].seq == e.seq) begin
              record_bound[r] = pending[j].outstanding;
              record_alloc[r] = pending[j].alloc_index;
            end
          miss_records.push_back(r);
        end
        RSP_VICTIM: begin
          capacity[addr] = data;
          capacity_cycle[addr] = cycle;
        end
        default: ;
      endcase
      if (rtype == RSP_DATA || rtype == RSP_MISS || (rtype == RSP_ERROR && is_read(e.seq)))
        complete_read(e.seq);
    end
  endfunction

  bit resend_allowed;
  initial resend_allowed = 0;

  function automatic bit is_read(int s);
    foreach (pending[i])
      if (pending[i].seq == s)
        return pending[i].op == OP_READ;
    return 0;
  endfunction

  function automatic bit entry_matches(expect_t e, logic [2:0] rtype, logic [7:0] id, longint addr,
                                 logic [511:0] data);
    if (e.any_read)
      return (rtype == RSP_DATA || rtype == RSP_MISS || rtype == RSP_ERROR) && e.id == id &&
             e.addr == addr && (rtype != RSP_ERROR || data == '0);
    if (e.rtype != rtype || e.addr != addr)
      return 0;
    if (rtype != RSP_VICTIM && e.id != id)
      return 0;
    if (rtype == RSP_VICTIM && id != 0)
      return 0;
    if ((rtype == RSP_DATA || rtype == RSP_VICTIM) && e.data != data)
      return 0;
    if (rtype == RSP_ERROR && data != '0)
      return 0;
    return 1;
  endfunction

  function automatic int expected_count();
    int n = 0;
    foreach (expected[i])
      if (!expected[i].optional)
        n++;
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // noc_rst_n: every outstanding response becomes optional, the units stay undecided
  function automatic void noc_reset();
    foreach (expected[i])
      expected[i].optional = 1;
    foreach (pending[i])
      pending[i].undecided = 1;
    resend_allowed = 1;
  endfunction

  // ctl_rst_n: requests and DRAM contents are gone
  function automatic void ctl_reset();
    foreach (expected[i])
      expected[i].optional = 1;
    reset_epoch++;
    pending.delete();
    current.delete();
    base.delete();
    for (int r = 0; r < 16384; r++)
      row_ready[r] = 0;
    for (int r = 0; r < 16; r++)
      record_seen[r] = 0;
    capacity_expected.delete();
  endfunction

  function automatic void drop_optional();
    int i = 0;
    while (i < expected.size())
      if (expected[i].optional)
        expected.delete(i);
      else
        i++;
  endfunction

  // After a noc_rst_n, decide each undecided unit from the DRAM contents
  function automatic void resolve(int unit, logic [UNIT_BITS-1:0] raw, bit present);
    unit_t seen;
    int    chosen = -2;
    int    n = 0;
    int    idx [$];
    if (!present) begin
      fail($sformatf("unit %h undecided and absent from DRAM", unit));
      return;
    end
    seen = unit_from_raw(raw);
    foreach (pending[i])
      if (pending[i].unit == unit && pending[i].undecided)
        idx.push_back(i);
    if (base_matches(unit, seen))
      chosen = -1;
    foreach (idx[k])
      if (same_unit(pending[idx[k]].post, seen))
        chosen = k;
    if (chosen == -2) begin
      fail($sformatf("unit %h after reset matches no prefix of its requests", unit));
      current[unit] = seen;
    end else begin
      for (int k = 0; k <= chosen; k++)
        if (pending[idx[k]].has_victim) begin
          longint v = pending[idx[k]].victim_addr;
          if (capacity_holds(v, pending[idx[k]].victim_data) &&
              capacity_cycle[v] > ready_after_reset)
            fail($sformatf("VICTIM %h sent again in NoC cycle %0d, after noc_req_ready rose in cycle %0d",
                           v, capacity_cycle[v], ready_after_reset));
          if (!capacity_holds(v, pending[idx[k]].victim_data)) begin
            foreach (idx[j])
              $display("unit %h request %0d: seq %0d op %0d full %b victim %b %h", unit, j,
                       pending[idx[j]].seq, pending[idx[j]].op, pending[idx[j]].full,
                       pending[idx[j]].has_victim, pending[idx[j]].victim_addr);
            fail($sformatf("VICTIM %h lost across the reset (unit %h holds the state after request %0d)",
                           v, unit, chosen));
          end
        end
      current[unit] = chosen == -1 ? base[unit] : pending[idx[chosen]].post;
    end

    // Dropped requests leave no trace, newest first
    for (int k = idx.size() - 1; k > chosen; k--)
      undo(pending[idx[k]], chosen == -2);

    // A FILL between two states that DRAM cannot tell apart may or may not have used its record
    if (chosen >= 0) begin
      int earliest = chosen;
      for (int k = chosen - 1; k >= -1; k--)
        if (k == -1 ? base_matches(unit, seen) : same_unit(pending[idx[k]].post, seen))
          earliest = k;
      for (int k = earliest + 1; k <= chosen; k++)
        if (pending[idx[k]].op == OP_FILL && pending[idx[k]].used_record &&
            record_used[pending[idx[k]].record] == pending[idx[k]].seq)
          record_unsure[pending[idx[k]].record] = 1;
    end

    for (int k = idx.size() - 1; k >= 0; k--)
      pending.delete(idx[k]);
  endfunction

  function automatic void undo(pending_t p, bit unknown);
    if (p.used_record && record_used[p.record] == p.seq) begin
      record_used[p.record] = p.used_before;
      if (unknown)
        record_unsure[p.record] = 1;
    end
    if (p.changed_line && last_change.exists(p.addr) && last_change[p.addr] == p.seq) begin
      if (p.change_existed)
        last_change[p.addr] = p.change_before;
      else
        last_change.delete(p.addr);
    end
    if (p.has_victim) begin
      if (p.capacity_existed)
        capacity_expected[p.victim_addr] = p.capacity_before;
      else
        capacity_expected.delete(p.victim_addr);
    end
  endfunction

  int undecided [$];

  function automatic void collect_undecided();
    undecided.delete();
    foreach (pending[i]) begin
      bit seen_before = !pending[i].undecided;
      foreach (undecided[k])
        if (undecided[k] == pending[i].unit)
          seen_before = 1;
      if (!seen_before)
        undecided.push_back(pending[i].unit);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Final check of one unit against the DRAM contents
  // --------------------------------------------------------------------------
  function automatic void check_unit(int unit, logic [UNIT_BITS-1:0] raw, bit present,
                                     bit exact = 0);
    unit_t expect_state;
    unit_t seen;
    logic [25:0] meta;
    logic [511:0] data;
    int status;
    if (!current.exists(unit))
      return;
    expect_state = current[unit];
    if (!present) begin
      fail($sformatf("unit %h missing from DRAM", unit));
      return;
    end
    seen = unit_from_raw(raw);
    if (!same_unit(expect_state, seen)) begin
      fail($sformatf("unit %h in DRAM: valid %b dirty %b bad %b tag %h, expected %b %b %b %h",
                     unit, seen.valid, seen.dirty, seen.bad, seen.tag, expect_state.valid,
                     expect_state.dirty, expect_state.bad, expect_state.tag));
      return;
    end
    decode_unit(raw, meta, data, status);
    // A unit the bench never flipped must hold the exact encoding, corrected or not
    if ((status == 0 || (exact && !expect_state.bad)) && raw != encode_unit({expect_state.dirty, expect_state.valid,
                                           expect_state.tag}, expect_state.data))
      fail($sformatf("unit %h not in the line format", unit));
  endfunction

endmodule

