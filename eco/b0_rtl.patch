# ============================================================================
# b0_rtl.patch : B0 remote age count in each bank arbiter
# ============================================================================

--- a/rtl/partition/bank_arbiter.sv
+++ b/rtl/partition/bank_arbiter.sv
@@ -33,8 +33,8 @@
   // Each bank keeps its own copy of the decision for the whole partition.
   // A command is granted in all its banks in the same cycle, and each copy
   // drives the controls of its own SRAMs from logic placed beside them. The
-  // copies see the same requests, so their pointers stay equal, and
-  // synthesis must not merge them.
+  // copies see the same requests, so their pointers and age counts stay
+  // equal, and synthesis must not merge them.
 
   localparam int PHASES = SECTORS / BANKS;
 
@@ -48,17 +48,20 @@
   logic [RC_GROUPS-1:0] winner;
   logic [BANKS-1:0]     busy;
   logic                 remote_open;
+  logic [2:0]           remote_age;
+  logic                 remote_ready;
+  logic                 remote_first;
 
   // ---------------------------------------------------------------------------
-  // Local command, first in A0
+  // Local command, first unless a remote read has aged
   // ---------------------------------------------------------------------------
   // Local commands wait for a STORE's write before they request, so only
   // remote reads are checked against the write slot.
   if (PHASES == 1) begin : g_one_phase
     assign busy          = blocked_banks;
-    assign local_start   = local_request;
-    assign local_grant   = local_request;
-    assign local_last    = local_request;
+    assign local_start   = local_request & ~remote_first;
+    assign local_grant   = local_start;
+    assign local_last    = local_start;
     assign remote_open   = 1'b1;
     assign remote_grant  = winner;
     assign remote_last   = winner;
@@ -79,7 +82,7 @@
     end
 
     assign busy          = blocked_banks | reserved;
-    assign local_start   = local_request & ~local_second & ~(|(local_banks & busy));
+    assign local_start   = local_request & ~local_second & ~(|(local_banks & busy)) & ~remote_first;
     assign local_grant   = local_start | local_second;
     assign local_last    = local_second;
     assign remote_open   = ~(|remote_second);
@@ -101,6 +104,28 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Remote age
+  // ---------------------------------------------------------------------------
+  // Any remote grant clears the count, which is the arbiter's and not one
+  // read's. At 4 the whole local command waits, even where it shares no bank
+  // with the candidate, to keep the round-robin chain off the local grant. A
+  // held read is not ready, so the write that it waits for is never stopped.
+  assign remote_ready = |remote_request;
+  assign remote_first = remote_age[2] & remote_ready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      remote_age <= '0;
+    end
+    else if (remote_start) begin
+      remote_age <= '0;
+    end
+    else if (remote_ready & ~remote_age[2]) begin
+      remote_age <= remote_age + 3'd1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Remote candidate, round robin
   // ---------------------------------------------------------------------------
--- a/rtl/partition/l1d_partition.sv
+++ b/rtl/partition/l1d_partition.sv
@@ -467,4 +467,32 @@
     .ro_taken     (ro_taken)
   );
 
+`ifndef SYNTHESIS
+  // ---------------------------------------------------------------------------
+  // Bank decision copies
+  // ---------------------------------------------------------------------------
+  // Compared once a reset has reached the banks, since the copies power up
+  // in any state
+  bit copies_reset = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!bank_rst_n[0]) begin
+      copies_reset <= 1'b1;
+    end
+  end
+
+  for (genvar b = 1; b < BANKS; b++) begin : g_copy_check
+    always_ff @(posedge clk) begin
+      if (copies_reset && bank_rst_n[b] && bank_rst_n[0]) begin
+        copies_equal: assert (g_bank[b].u_bank.u_arbiter.remote_age == g_bank[0].u_bank.u_arbiter.remote_age
+                              && g_bank[b].u_bank.u_arbiter.pointer == g_bank[0].u_bank.u_arbiter.pointer
+                              && bank_local_last[b] == bank_local_last[0]
+                              && bank_remote_last[b*RC_GROUPS +: RC_GROUPS] == bank_remote_last[0 +: RC_GROUPS]
+                              && bank_remote_start[b] == bank_remote_start[0])
+          else $fatal(1, "%m: bank %0d's arbiter differs from bank 0's", b);
+      end
+    end
+  end
+`endif
+
 endmodule
