# ============================================================================
# rate_switch.patch : the rate-switch bench on the release 1.2 testbench
# ============================================================================
# The testbench patch gives the reference model's write-back hook the unit
# as the DRAM model last read it, so that it can check the write-back rule.
# The rate-switch bench calls that hook too, and passes the same argument.
--- a/checks/rate_switch/hbm_dcc_rate_switch_tb.sv
+++ b/checks/rate_switch/hbm_dcc_rate_switch_tb.sv
@@ -376,6 +376,7 @@
   logic [2:0]   response_type;
   logic [7:0]   response_id;
   logic [22:0]  write_event;
+  logic [UNIT_BITS-1:0] write_read;
 
   initial begin
     foreach (rsp_count[i])
@@ -431,9 +432,11 @@
       // DRAM writes: INIT or read-modify-write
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
