# ============================================================================
# tb.patch : write-back rule and its directed test, release 1.2
# ============================================================================
--- a/tb/dram_model.sv
+++ b/tb/dram_model.sv
@@ -49,8 +49,11 @@
   int      count_wr;
   int      count_sre;
 
-  // Observed writes, drained by the testbench: {rmw, unit index}
+  // Observed writes, drained by the testbench: {rmw, unit index}, each with
+  // the unit as last read before it
   logic [22:0] write_events [$];
+  logic [UNIT_BITS-1:0] write_reads [$];
+  logic [UNIT_BITS-1:0] last_read [int];
 
   // Command log for ordering checks: {cycle, kind, bank, row, col}
   typedef struct packed {
@@ -100,6 +103,7 @@
 
   function automatic void power_up(longint cycle, int new_rate);
     units.delete();
+    last_read.delete();
     for (int b = 0; b < NBANK; b++) begin
       open_bank[b] = 0;
       open_row[b]  = 0;
@@ -278,6 +282,7 @@
         value = units[index];
       else
         fail(cycle, $sformatf("RD of unit %h, never written since initialisation", index));
+      last_read[index] = value;
     end else begin
       need(cycle, t_rd_any, t.t_rtw, "tRTW");
       t_wr[b]  = cycle;
@@ -301,6 +306,10 @@
     end
     units[index] = value;
     write_events.push_back({was_read, index[21:0]});
+    if (was_read && last_read.exists(index))
+      write_reads.push_back(last_read[index]);
+    else
+      write_reads.push_back('0);
   endfunction
 
   function automatic bit take_read_mark(int b, int col);
--- a/tb/hbm_dcc_tb.sv
+++ b/tb/hbm_dcc_tb.sv
@@ -264,6 +264,7 @@
   logic [45:0]  response_addr;
   logic [511:0] response_data;
   logic [22:0]  write_event;
+  logic [UNIT_BITS-1:0] write_read;
 
   initial begin
     forever begin
@@ -292,9 +293,11 @@
       end
       while (u_phy.u_dram.write_events.size() > 0) begin
         write_event = u_phy.u_dram.write_events.pop_front();
+        write_read  = u_phy.u_dram.write_reads.pop_front();
         if (write_event[22]) begin
           rmw_writes++;
-          u_ref.rmw_written(int'(write_event[21:0]), u_phy.u_dram.peek(int'(write_event[21:0])));
+          u_ref.rmw_written(int'(write_event[21:0]), u_phy.u_dram.peek(int'(write_event[21:0])),
+                            write_read);
         end else
           init_writes++;
       end
@@ -1632,6 +1635,269 @@
     end
   endtask
 
+  // ==========================================================================
+  // Write-back of units that an access leaves unchanged
+  // ==========================================================================
+  localparam int OUTCOME_WMISS = 0;
+  localparam int OUTCOME_WERR  = 1;
+  localparam int OUTCOME_HIT   = 2;
+  localparam int OUTCOME_STALE = 3;
+  localparam int OUTCOME_FLUSH = 4;
+
+  localparam int ERROR_NONE    = 0;
+  localparam int ERROR_PAYLOAD = 1;
+  localparam int ERROR_TAG     = 2;
+  localparam int ERROR_CHECK   = 3;
+  localparam int ERROR_PARITY  = 4;
+  localparam int ERROR_PAD     = 5;
+
+  string outcome_names [5] = '{"partial WRITE miss", "partial WRITE to an uncorrectable unit",
+                                "FILL hit", "stale FILL", "flush by noc_rst_n"};
+  string error_names   [6] = '{"no single error", "payload error", "tag error", "check-bit error",
+                                "parity-bit error", "pad-bit error"};
+  int    ecc_cases      = 0;
+  int    ecc_row        = 1;
+  int    write_back_gap = -1;
+
+  typedef struct {
+    int outcome;
+    int kind;
+    int word;
+    int double_word;
+    bit double_pad;
+  } ecc_plan_t;
+  ecc_plan_t ecc_plan [$];
+
+  function automatic void plan_case(int outcome, int kind, int word, int double_word = -1,
+                                    bit double_pad = 0);
+    ecc_plan_t entry;
+    entry.outcome     = outcome;
+    entry.kind        = kind;
+    entry.word        = word;
+    entry.double_word = double_word;
+    entry.double_pad  = double_pad;
+    ecc_plan.push_back(entry);
+  endfunction
+
+  // Codeword of each single error, per outcome that a single error may meet
+  // (rows) and per kind (payload, tag, check, parity). Every outcome meets
+  // every codeword, and tag bits lie in codewords 0 and 1 only.
+  int single_outcomes [4]    = '{OUTCOME_WMISS, OUTCOME_HIT, OUTCOME_STALE, OUTCOME_FLUSH};
+  int single_words    [4][4] = '{'{3, 0, 2, 1}, '{2, 1, 0, 3}, '{1, 0, 3, 2}, '{0, 1, 2, 3}};
+
+  // Codeword of the double error with data and check bits, per outcome
+  int double_outcomes [3]    = '{OUTCOME_WERR, OUTCOME_STALE, OUTCOME_FLUSH};
+  int double_words    [3]    = '{1, 3, 0};
+
+  // Unit bit of a single error: a data bit, tag[3] or tag[21], one of ecc[7:1],
+  // ecc[8], or the pad bit of codeword 2 or 3
+  function automatic int error_bit(int kind, int word);
+    case (kind)
+      ERROR_PAYLOAD: return 144 * word + 17 + 29 * word;
+      ERROR_TAG:     return 144 * word + 125 + 5 * word;
+      ERROR_CHECK:   return 144 * word + 136 + (3 * word) % 7;
+      ERROR_PAD:     return 144 * word + 134;
+      default:       return 144 * word + 143;
+    endcase
+  endfunction
+
+  // First column command of the given kind to the unit in the command log, or -1
+  function automatic longint logged_cycle(int unit, logic [3:0] kind, output int count);
+    longint first = -1;
+    count = 0;
+    foreach (u_phy.u_dram.command_log[i])
+      if (u_phy.u_dram.command_log[i].kind == kind &&
+          {u_phy.u_dram.command_log[i].row, u_phy.u_dram.command_log[i].bank,
+           u_phy.u_dram.command_log[i].col} == unit[21:0]) begin
+        if (first < 0)
+          first = u_phy.u_dram.command_log[i].cycle;
+        count++;
+      end
+    return first;
+  endfunction
+
+  // Errors go into the resident unit, then one access leaves it unchanged. The
+  // unit must then hold exactly what the write-back rule gives for the unit as
+  // read, after one RD and one WR spaced as on a clean unit.
+  task automatic ecc_case(int outcome, int kind, int word, int double_word, bit double_pad);
+    int          number   = ecc_cases;
+    logic [45:0] resident = line(24'h0e0000 + number, ecc_row, number % 16, number / 16);
+    logic [45:0] other    = line(24'h0f0000 + number, ecc_row, number % 16, number / 16);
+    logic [45:0] probe    = line(24'h0d0000 + number, ecc_row + 1, number % 16, number / 16);
+    int          unit     = int'(resident[21:0]);
+    int          record;
+    int          first_record;
+    int          reads;
+    int          writes;
+    longint      read_cycle;
+    longint      write_cycle;
+    logic [UNIT_BITS-1:0] as_read;
+    logic [UNIT_BITS-1:0] expected;
+    logic [UNIT_BITS-1:0] written;
+    string       name = {outcome_names[outcome], ", ", error_names[kind]};
+    if (kind != ERROR_NONE)
+      name = {name, $sformatf(" in codeword %0d", word)};
+    if (double_word >= 0)
+      name = {name, $sformatf(", double error in codeword %0d%s", double_word,
+                              double_pad ? " at the pad and a check bit" : "")};
+    ecc_cases++;
+    step(name);
+
+    // Resident line, and the records that the FILLs name
+    if (outcome == OUTCOME_HIT) begin
+      read(resident);
+      wait_quiet();
+      first_record = u_ref.miss_records[u_ref.miss_records.size() - 1];
+      read(resident);
+      wait_quiet();
+      record = u_ref.miss_records[u_ref.miss_records.size() - 1];
+      fill(resident, first_record);
+    end else
+      write_full(resident, random_line());
+    wait_quiet();
+    if (outcome == OUTCOME_STALE) begin
+      read(other);
+      wait_quiet();
+      record = u_ref.miss_records[u_ref.miss_records.size() - 1];
+    end
+
+    // Errors
+    if (kind != ERROR_NONE)
+      u_phy.u_dram.flip(unit, error_bit(kind, word));
+    if (double_word >= 0) begin
+      u_phy.u_dram.flip(unit, 144 * double_word + (double_pad ? 134 : 40));
+      u_phy.u_dram.flip(unit, 144 * double_word + (double_pad ? 138 : 140));
+      u_ref.current[unit].bad = 1;
+      u_ref.current[unit].raw = u_phy.u_dram.peek(unit);
+    end
+    if (kind != ERROR_NONE || double_word >= 0)
+      flipped[unit] = 1;
+    as_read = u_phy.u_dram.peek(unit);
+
+    // The access
+    u_phy.u_dram.command_log.delete();
+    u_phy.u_dram.log_enable = 1;
+    case (outcome)
+      OUTCOME_WMISS: write_partial(other, random_partial_be(), random_line());
+      OUTCOME_WERR:  write_partial(resident, random_partial_be(), random_line());
+      OUTCOME_HIT:   fill(resident, record);
+      OUTCOME_STALE: fill_generation(other, record, u_ref.record_generation[record] + 1);
+      default: begin
+        write_full(other, random_line());
+        while (logged_cycle(unit, 4'd8, reads) < 0)
+          @(posedge noc_clk);
+        u_ref.noc_reset();
+        noc_rst_n = 1'b0;
+        #20000;
+        noc_rst_n = 1'b1;
+        recover(0, 1, 0, 1, 1, probe);
+      end
+    endcase
+    wait_quiet();
+    u_phy.u_dram.log_enable = 0;
+
+    // Contents
+    expected = u_ref.written_back(as_read);
+    written  = u_phy.u_dram.peek(unit);
+    for (int c = 0; c < bound_4; c++)
+      if (written[144*c +: 144] !== expected[144*c +: 144])
+        fail($sformatf("%s: unit %h codeword %0d differs from the expected write-back in bits%s, as read in bits%s",
+                       name, unit, c, u_ref.bit_list(written[144*c +: 144] ^ expected[144*c +: 144]),
+                       u_ref.bit_list(as_read[144*c +: 144] ^ expected[144*c +: 144])));
+
+    // Traffic and write-back latency
+    read_cycle  = logged_cycle(unit, 4'd8, reads);
+    write_cycle = logged_cycle(unit, 4'd9, writes);
+    if (reads != 1 || writes != 1)
+      fail($sformatf("%s: unit %h read %0d and written %0d times", name, unit, reads, writes));
+    else if (outcome != OUTCOME_FLUSH) begin
+      if (write_back_gap < 0)
+        write_back_gap = int'(write_cycle - read_cycle);
+      if (write_cycle - read_cycle != write_back_gap)
+        fail($sformatf("%s: write-back %0d cycles after the read, %0d on a clean unit", name,
+                       write_cycle - read_cycle, write_back_gap));
+    end
+  endtask
+
+  // A live FILL installs over an uncorrectable unit and answers ERROR
+  task automatic ecc_live_fill();
+    int          number   = ecc_cases;
+    logic [45:0] resident = line(24'h0e0000 + number, ecc_row, number % 16, number / 16);
+    logic [45:0] other    = line(24'h0f0000 + number, ecc_row, number % 16, number / 16);
+    int          unit     = int'(resident[21:0]);
+    int          record;
+    ecc_cases++;
+    write_full(resident, random_line());
+    wait_quiet();
+    read(other);
+    wait_quiet();
+    record = u_ref.miss_records[u_ref.miss_records.size() - 1];
+    u_phy.u_dram.flip(unit, 144 * 3 + 12);
+    u_phy.u_dram.flip(unit, 144 * 3 + 99);
+    u_ref.current[unit].bad = 1;
+    u_ref.current[unit].raw = u_phy.u_dram.peek(unit);
+    flipped[unit] = 1;
+    fill(other, record);
+    wait_quiet();
+    u_ref.check_unit(unit, u_phy.u_dram.peek(unit), u_phy.u_dram.present(unit), 1);
+  endtask
+
+  // The cases are listed first and run from one loop, because the simulator
+  // expands every call of a task in the test's own code. The directed test
+  // runs them after its own cases, in rows of their own.
+  task automatic test_ecc_write_back(int first_row);
+    if (first_row == 1)
+      bring_up(0, 1, 2);
+    else begin
+      wait_quiet();
+      init_rows(first_row, first_row + 1);
+    end
+    ecc_row = first_row;
+
+    // Single errors before each outcome that leaves the unit unchanged
+    for (int row = 0; row < bound_4; row++) begin
+      plan_case(single_outcomes[row], ERROR_NONE, 0);
+      for (int kind = ERROR_PAYLOAD; kind <= ERROR_PARITY; kind++)
+        plan_case(single_outcomes[row], kind, single_words[row][kind - 1]);
+    end
+
+    // The pad bit is not held corrected, so it is re-encoded as zero in a
+    // correctable unit
+    for (int row = 0; row < bound_4; row++)
+      for (int word = 2; word < 4; word++)
+        plan_case(single_outcomes[row], ERROR_PAD, word);
+
+    // Double errors before the partial WRITE, the stale FILL and the flush. In
+    // codewords 2 and 3 the pad is one of the two errors, and it must stay as
+    // read with the check bits.
+    for (int row = 0; row < bound_3; row++) begin
+      plan_case(double_outcomes[row], ERROR_NONE, 0, double_words[row], 0);
+      for (int word = 2; word < 4; word++)
+        plan_case(double_outcomes[row], ERROR_NONE, 0, word, 1);
+    end
+
+    // Mixed units: one codeword uncorrectable, another with a single error
+    plan_case(OUTCOME_WERR, ERROR_PAYLOAD, 2, 0, 0);
+    plan_case(OUTCOME_WERR, ERROR_TAG, 1, 3, 1);
+    plan_case(OUTCOME_WERR, ERROR_CHECK, 3, 1, 0);
+    plan_case(OUTCOME_WERR, ERROR_PARITY, 0, 2, 1);
+    plan_case(OUTCOME_WERR, ERROR_PAD, 2, 1, 0);
+    plan_case(OUTCOME_WERR, ERROR_PAD, 3, 0, 0);
+    plan_case(OUTCOME_STALE, ERROR_PAYLOAD, 3, 2, 1);
+    plan_case(OUTCOME_STALE, ERROR_PAD, 2, 3, 1);
+    // A unit after noc_rst_n is matched on its raw bits, so the mixed units
+    // that are flushed have their single error where it stays as read
+    plan_case(OUTCOME_FLUSH, ERROR_CHECK, 2, 3, 0);
+    plan_case(OUTCOME_FLUSH, ERROR_PAD, 3, 1, 0);
+
+    for (int n = 0; n < ecc_plan.size(); n++)
+      ecc_case(ecc_plan[n].outcome, ecc_plan[n].kind, ecc_plan[n].word, ecc_plan[n].double_word,
+               ecc_plan[n].double_pad);
+
+    step("live FILL over an uncorrectable unit");
+    ecc_live_fill();
+  endtask
+
   initial begin
     #2;
     case (test_name)
@@ -1649,12 +1915,15 @@
       "cross_both":  test_cross(1, 1);
       "config":      test_config();
       "scan":        test_scan();
+      "ecc_writeback": ;
       default: begin
         fail({"unknown test ", test_name});
         $display("BENCH FAIL");
         $finish;
       end
     endcase
+    if (test_name == "directed" || test_name == "ecc_writeback")
+      test_ecc_write_back(test_name == "directed" ? 3 : 1);
     finish_run();
   end
 
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -9,6 +9,10 @@
   // --------------------------------------------------------------------------
   // Line format and SEC-DED (144,135)
   // --------------------------------------------------------------------------
+  // Loop bound held in a variable so that the loops stay loops
+  int word_count;
+  initial word_count = 4;
+
   function automatic logic [143:0] encode_word(logic [134:0] payload);
     logic [8:0] ecc = '0;
     int k = 0;
@@ -77,6 +81,31 @@
     if (s3 > status) status = s3;
   endfunction
 
+  // Write-back of an outcome that leaves the unit unchanged. A correctable
+  // unit is corrected and re-encoded. An uncorrectable one keeps its check
+  // bits and the pad bits of codewords 2 and 3 as read under the decoded
+  // payload, so every uncorrectable codeword stays exactly as read.
+  function automatic logic [UNIT_BITS-1:0] written_back(logic [UNIT_BITS-1:0] raw);
+    logic [UNIT_BITS-1:0] encoded;
+    logic [UNIT_BITS-1:0] kept = raw;
+    logic [134:0]         payload;
+    int                   status;
+    bit                   uncorrectable = 0;
+    for (int c = 0; c < word_count; c++) begin
+      payload = decode_word(raw[144*c +: 144], status);
+      if (status == 2)
+        uncorrectable = 1;
+      if (c < 2)
+        kept[144*c +: 135] = payload;
+      else begin
+        kept[144*c +: 134] = payload[133:0];
+        payload[134] = 1'b0;
+      end
+      encoded[144*c +: 144] = encode_word(payload);
+    end
+    return uncorrectable ? kept : encoded;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Unit state
   // --------------------------------------------------------------------------
@@ -170,6 +199,7 @@
     bit           used_record;
     int           used_before;
     bit           changed_line;
+    bit           unchanged;
     bit           change_existed;
     longint       change_before;
     bit           capacity_existed;
@@ -364,6 +394,7 @@
     p.addr        = addr;
     p.used_record = 0;
     p.changed_line = 0;
+    p.unchanged   = 0;
     if (p.allocating)
       alloc_sent++;
 
@@ -390,7 +421,8 @@
             state.tag   = tag;
             state.data  = wdata;
             line_changed(p, addr);
-          end
+          end else
+            p.unchanged = 1;
           outcome_count[3]++;
         end else if (hit) begin
           for (int k = 0; k < 64; k++)
@@ -411,6 +443,7 @@
           outcome_count[5]++;
         end else begin
           push_expect(unit, RSP_WMISS, id, addr, '0, 1, capacity_expected_read(addr));
+          p.unchanged = 1;
           outcome_count[6]++;
         end
       end
@@ -421,9 +454,18 @@
           p.used_before = record_used[id[3:0]];
           record_used[id[3:0]] = seq;
         end
-        if (state.bad)
-          fail($sformatf("bench sent a FILL to uncorrectable unit %h", unit));
-        if (!hit && live) begin
+        p.unchanged = !(live && (state.bad || !hit));
+        if (state.bad) begin
+          push_expect(unit, RSP_ERROR, id, addr, '0, 0, '0);
+          p.live_fill = live;
+          if (live) begin
+            state = empty_unit();
+            state.valid = 1;
+            state.tag   = tag;
+            state.data  = wdata;
+            outcome_count[7]++;
+          end
+        end else if (!hit && live) begin
           p.live_fill = 1;
           if (state.valid && state.dirty)
             add_victim(p, unit, state);
@@ -437,6 +479,8 @@
       default: ;
     endcase
 
+    if (p.unchanged && state.bad)
+      state.raw = written_back(state.raw);
     current[unit] = state;
     p.post = state;
     pending.push_back(p);
@@ -496,11 +540,19 @@
       end
   endfunction
 
-  function automatic void rmw_written(int unit, logic [UNIT_BITS-1:0] raw);
+  function automatic void rmw_written(int unit, logic [UNIT_BITS-1:0] raw,
+                                      logic [UNIT_BITS-1:0] read);
+    bit unchanged = 0;
     if (unit == trace_unit)
       $display("REF %0t: write-back of unit %h", $realtime, unit);
     foreach (pending[i])
       if (pending[i].unit == unit && pending[i].rmw) begin
+        unchanged = pending[i].unchanged && !pending[i].undecided;
+        break;
+      end
+    check_write_back(unit, raw, read, unchanged);
+    foreach (pending[i])
+      if (pending[i].unit == unit && pending[i].rmw) begin
         // A write-back after noc_rst_n may hold the unit unchanged, so it decides nothing
         if (!pending[i].undecided)
           complete(i);
@@ -518,6 +570,34 @@
     end
   endfunction
 
+  // An unchanged outcome must write back exactly written_back() of the unit
+  // as read. Any other write-back, or one after noc_rst_n, may differ from it
+  // only in clean codewords.
+  function automatic void check_write_back(int unit, logic [UNIT_BITS-1:0] raw,
+                                           logic [UNIT_BITS-1:0] read, bit unchanged);
+    logic [UNIT_BITS-1:0] wanted = written_back(read);
+    logic [134:0]         payload;
+    int                   status;
+    int                   read_status;
+    if (raw == wanted)
+      return;
+    for (int c = 0; c < word_count; c++) begin
+      payload = decode_word(raw[144*c +: 144], status);
+      payload = decode_word(read[144*c +: 144], read_status);
+      if ((unchanged || status != 0) && raw[144*c +: 144] != wanted[144*c +: 144])
+        fail($sformatf("write-back of unit %h: codeword %0d written with status %0d, read with status %0d, differs from the expected write-back in bits%s",
+                       unit, c, status, read_status, bit_list(raw[144*c +: 144] ^ wanted[144*c +: 144])));
+    end
+  endfunction
+
+  function automatic string bit_list(logic [143:0] mask);
+    string text = "";
+    for (int k = 0; k < 144; k++)
+      if (mask[k])
+        text = {text, $sformatf(" %0d", k)};
+    return text == "" ? " none" : text;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Response check, in order per unit
   // --------------------------------------------------------------------------
