# ============================================================================
# rtl.patch : corrected write-back of unchanged units, release 1.2
# ============================================================================
--- a/rtl/read_path.sv
+++ b/rtl/read_path.sv
@@ -22,6 +22,7 @@
 );
 
   localparam int CW_W  = 144;
+  localparam int PL_W  = 135;
   localparam int CTX_N = RD_INFLIGHT_MAX;
   localparam int CTX_W = $clog2(CTX_N);
 
@@ -222,15 +223,22 @@
   );
 
   always_ff @(posedge half0_clk) begin
-    raw0_q     <= beat0;
-    data0_q[0] <= fix0[0][121:0];
-    data0_q[1] <= fix0[1][121:0];
-    meta_q     <= meta_fixed;
-    hit_q      <= hit_d;
-    cor0_q     <= |cor0;
-    unc0_q     <= |unc0;
-    ctx_q      <= ctx_head;
-  end
+    raw0_q[CW_W-1:PL_W]        <= beat0[CW_W-1:PL_W];
+    raw0_q[BEAT_W-1:CW_W+PL_W] <= beat0[BEAT_W-1:CW_W+PL_W];
+    data0_q[0]                 <= fix0[0][121:0];
+    data0_q[1]                 <= fix0[1][121:0];
+    meta_q                     <= meta_fixed;
+    hit_q                      <= hit_d;
+    cor0_q                     <= |cor0;
+    unc0_q                     <= |unc0;
+    ctx_q                      <= ctx_head;
+  end
+
+  // Only the check bits are registered as read. The decoder flips no payload
+  // bit of an uncorrectable codeword, so the corrected registers stand in for
+  // the raw payload.
+  assign raw0_q[PL_W-1:0]         = {meta_q[12:0], data0_q[0]};
+  assign raw0_q[CW_W+PL_W-1:CW_W] = {meta_q[25:13], data0_q[1]};
 
   // --------------------------------------------------------------------------
   // Stage 3: beat 1 corrected
@@ -242,7 +250,8 @@
   logic              unc1_q;
   logic [1:0]        pad_unused;
 
-  // Bit 134 of codewords 2 and 3 is a constant zero pad.
+  // Bit 134 of codewords 2 and 3 is a constant zero pad. Its raw register
+  // is kept, since no corrected register holds it.
   assign pad_unused = {fix1[1][134], fix1[0][134]};
 
   dcc_clock_gate u_half1_gate (
@@ -253,13 +262,18 @@
   );
 
   always_ff @(posedge half1_clk) begin
-    raw1_q     <= beat1;
-    data1_q[0] <= fix1[0][133:0];
-    data1_q[1] <= fix1[1][133:0];
-    cor1_q     <= |cor1;
-    unc1_q     <= |unc1;
+    raw1_q[CW_W-1:PL_W-1]        <= beat1[CW_W-1:PL_W-1];
+    raw1_q[BEAT_W-1:CW_W+PL_W-1] <= beat1[BEAT_W-1:CW_W+PL_W-1];
+    data1_q[0]                   <= fix1[0][133:0];
+    data1_q[1]                   <= fix1[1][133:0];
+    cor1_q                       <= |cor1;
+    unc1_q                       <= |unc1;
   end
 
+  // corrected payload below the pads
+  assign raw1_q[PL_W-2:0]         = data1_q[0];
+  assign raw1_q[CW_W+PL_W-2:CW_W] = data1_q[1];
+
   // --------------------------------------------------------------------------
   // Output record
   // --------------------------------------------------------------------------
--- a/rtl/merge_path.sv
+++ b/rtl/merge_path.sv
@@ -405,6 +405,7 @@
   logic [LINE_W-1:0]     new_line;
   logic [META_W-1:0]     new_meta;
   logic [3:0][PL_W-1:0]  new_payload;
+  logic [3:0][PL_W-1:0]  kept_payload;
   logic [UNIT_BITS-1:0]  unit_d;
 
   assign wword = word[use_sel];
@@ -419,9 +420,18 @@
   assign new_payload[2] = {1'b0, new_line[255:122]};
   assign new_payload[3] = {1'b0, new_line[511:378]};
 
-  // In raw mode the payload is the one read and the check bits stay as read.
+  // The raw record holds the payload as the decoder gave it and the check
+  // bits as read. No corrected register keeps the pads, so a pad stays as
+  // read only where the check bits do, in an uncorrectable unit.
+  assign kept_payload[0] = in.raw[0 +: PL_W];
+  assign kept_payload[1] = in.raw[CW_W +: PL_W];
+  assign kept_payload[2] = {in.raw[CW_W*2 + PL_W - 1] & unc, in.raw[CW_W*2 +: PL_W - 1]};
+  assign kept_payload[3] = {in.raw[CW_W*3 + PL_W - 1] & unc, in.raw[CW_W*3 +: PL_W - 1]};
+
+  // The check bits go on as read, and stage 5 re-encodes them unless the
+  // unit is uncorrectable.
   for (genvar c = 0; c < 4; c++) begin : g_unit
-    assign unit_d[CW_W*c +: PL_W]       = raw_mode ? in.raw[CW_W*c +: PL_W] : new_payload[c];
+    assign unit_d[CW_W*c +: PL_W]       = raw_mode ? kept_payload[c] : new_payload[c];
     assign unit_d[CW_W*c + PL_W +: 9]   = in.raw[CW_W*c + PL_W +: 9];
   end
 
@@ -498,7 +508,7 @@
 
   always_ff @(posedge s5_clk) begin
     s5_unit  <= unit_d;
-    s5_raw   <= raw_mode;
+    s5_raw   <= raw_mode & unc;
     s5_wb    <= in.ctx.wb_idx;
     s5_bank  <= info.unit[BANK_W+COL_W-1:COL_W];
     s5_col   <= info.unit[COL_W-1:0];
