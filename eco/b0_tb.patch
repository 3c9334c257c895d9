# ============================================================================
# b0_tb.patch : B0 starvation bounds and arbiter assertions
# ============================================================================

diff -ruN a/tb/bank_arbiter_checks.sv b/tb/bank_arbiter_checks.sv
--- a/tb/bank_arbiter_checks.sv
+++ b/tb/bank_arbiter_checks.sv
@@ -0,0 +1,120 @@
+// ============================================================================
+// bank_arbiter_checks.sv : B0 age count and grant assertions
+// ============================================================================
+
+module bank_arbiter_checks
+  import l1d_pkg::*;
+  import l1d_reference_pkg::fail;
+#(
+  parameter int BANKS = 4
+) (
+  input  logic                         clk,
+  input  logic                         rst_n,
+
+  input  logic                         local_request,
+  input  logic [BANKS-1:0]             local_banks,
+  input  logic [RC_GROUPS-1:0]         remote_request,
+  input  logic [RC_GROUPS*BANKS-1:0]   remote_banks,
+  input  logic [BANKS-1:0]             blocked_banks,
+
+  input  logic                         local_start,
+  input  logic                         local_last,
+  input  logic [RC_GROUPS-1:0]         candidate,
+  input  logic [RC_GROUPS-1:0]         winner,
+  input  logic                         remote_start,
+  input  logic                         bank_local,
+  input  logic [RC_GROUPS-1:0]         bank_remote,
+
+  input  logic [2:0]                   remote_age,
+  input  logic                         remote_ready,
+  input  logic                         remote_first
+);
+
+  logic [RC_GROUPS-1:0] shares_local;
+  logic [RC_GROUPS-1:0] shares_write;
+  logic                 waiting;
+
+  assign waiting = remote_ready & ~remote_start;
+
+  always_comb begin
+    for (int g = 0; g < RC_GROUPS; g++) begin
+      shares_local[g] = |(remote_banks[g*BANKS +: BANKS] & local_banks);
+      shares_write[g] = |(remote_banks[g*BANKS +: BANKS] & blocked_banks);
+    end
+  end
+
+  default clocking @(posedge clk); endclocking
+  default disable iff (!rst_n);
+
+  // ---------------------------------------------------------------------------
+  // Age count
+  // ---------------------------------------------------------------------------
+  age_range: assert property (remote_age <= 3'd4)
+    else fail($sformatf("%m: remote_age is %0d", $sampled(remote_age)));
+
+  age_clear: assert property (remote_start |=> remote_age == 3'd0)
+    else fail($sformatf("%m: remote_age is %0d after a remote grant", $sampled(remote_age)));
+
+  age_count: assert property (!remote_start && remote_ready && remote_age < 3'd4 |=> remote_age == $past(remote_age) + 3'd1)
+    else fail($sformatf("%m: remote_age went from %0d to %0d while a read waited", $past(remote_age),
+                        $sampled(remote_age)));
+
+  age_hold: assert property (!remote_start && !(remote_ready && remote_age < 3'd4) |=> remote_age == $past(remote_age))
+    else fail($sformatf("%m: remote_age went from %0d to %0d with no read waiting", $past(remote_age),
+                        $sampled(remote_age)));
+
+  age_first: assert property (remote_first == (remote_age == 3'd4 && remote_ready))
+    else fail($sformatf("%m: remote_first is %b at remote_age %0d", $sampled(remote_first), $sampled(remote_age)));
+
+  // ---------------------------------------------------------------------------
+  // An aged read wins
+  // ---------------------------------------------------------------------------
+  aged_local_waits: assert property (remote_first |-> !local_start)
+    else fail($sformatf("%m: the local command started at remote_age 4"));
+
+  aged_candidate_wins: assert property (remote_first && |candidate |-> winner == candidate)
+    else fail($sformatf("%m: candidate %b not granted at remote_age 4 (winner %b)", $sampled(candidate),
+                        $sampled(winner)));
+
+  // Four cycles of a ready read without a grant, then a grant of the candidate
+  aged_after_four: assert property (|candidate && $past(waiting, 1) && $past(waiting, 2) && $past(waiting, 3) &&
+                                    $past(waiting, 4) |-> remote_start)
+    else fail($sformatf("%m: a ready read went ungranted for a fifth cycle"));
+
+  // ---------------------------------------------------------------------------
+  // Grant in one cycle
+  // ---------------------------------------------------------------------------
+  one_remote: assert property ($onehot0(winner) && (winner & ~candidate) == '0)
+    else fail($sformatf("%m: remote grants %b for candidate %b", $sampled(winner), $sampled(candidate)));
+
+  candidate_granted: assert property (|candidate && !(local_start && |(candidate & shares_local)) |-> winner == candidate)
+    else fail($sformatf("%m: candidate %b, clear of the local command, not granted in its cycle",
+                        $sampled(candidate)));
+
+  candidate_ready: assert property ($onehot0(candidate) && (candidate & ~remote_request) == '0)
+    else fail($sformatf("%m: candidate %b is not one ready read (%b)", $sampled(candidate),
+                        $sampled(remote_request)));
+
+  bank_alone: assert property (!(bank_local && |bank_remote))
+    else fail($sformatf("%m: the bank is given to the local command and a remote read in one cycle"));
+
+  remote_clear_of_local: assert property (!(local_start && |(winner & shares_local)))
+    else fail($sformatf("%m: remote read %b granted on the banks of the starting local command", $sampled(winner)));
+
+  remote_clear_of_write: assert property (|(winner & shares_write) == 1'b0)
+    else fail($sformatf("%m: remote read %b granted on the banks of a STORE's write", $sampled(winner)));
+
+  // At BANKS = 4 a requesting local command starts in its cycle unless held
+  // back for a remote start. At BANKS = 2 a local read keeps local_request
+  // high in its second cycle, in which nothing starts for it.
+  if (BANKS == 4) begin : g_one_phase
+    aged_stream_grant: assert property (remote_first && local_request |-> remote_start)
+      else fail($sformatf("%m: a local command was held back at remote_age 4 and no remote read started"));
+
+    local_granted: assert property (local_request && !remote_first |-> local_start && local_last)
+      else fail($sformatf("%m: a local command without an aged read was not granted in its cycle"));
+  end
+
+endmodule
+
+bind bank_arbiter bank_arbiter_checks #(.BANKS(BANKS)) u_b0_checks (.*);
diff -ruN a/tb/lorgues_l1d_tb.sv b/tb/lorgues_l1d_tb.sv
--- a/tb/lorgues_l1d_tb.sv
+++ b/tb/lorgues_l1d_tb.sv
@@ -2260,11 +2260,20 @@
   // since both are granted at edge 6. The owner load is swept over five
   // offsets, and only that one may delay the remote hit. A stream load
   // answered at edge e was granted at edge e - 3.
+  //
+  // In B0 each bank arbiter counts the cycles in which a remote read is ready
+  // and none is granted, and at a count of 4 the round-robin candidate wins
+  // over the local command, which waits whole for that cycle. A read alone
+  // at the head of its group then waits exactly four cycles, twice in each
+  // stream so that a count that is never cleared fails, and the last of three
+  // reads that reach the heads together waits at most 14. +stepping=a0 keeps
+  // the A0 expectation, for the A0 RTL.
   localparam int GRANT_EDGE      = 6;
   localparam int LOCAL_HIT_EDGES = 9;
   localparam int STREAM_LINES    = 16;
   localparam int CALIBRATION     = 5;
-  localparam int TARGETS         = CALIBRATION + 1;
+  localparam int TARGETS         = CALIBRATION + 3;
+  localparam int AGE_LIMIT       = 4;
 
   typedef struct {
     int          core;
@@ -2280,21 +2289,44 @@
   longint one_cycle_latency [4];
   bit     stream_answered   [longint];
   longint stream_last_answer;
+  real    stream_rate;
 
   task automatic test_starvation();
     bit [39:0]     stream_lines[$];
     bit [39:0]     targets[$];
     bit [3:0]      sectors[3] = '{4'hF, 4'b0100, 4'b1001};
     starved_read_t reads[$];
+    string         stepping;
     int            stream;
     int            requester;
+    int            base;
+    int            wait_bound;
+    int            head_bound;
+    int            starved_bound;
     longint        worst;
+    longint        head_worst;
+    longint        latency_worst;
+    longint        last_wait;
+    real           lowest_rate;
 
     stream = 300;
     void'($value$plusargs("stream=%d", stream));
+    stepping = "b0";
+    void'($value$plusargs("stepping=%s", stepping));
+    if (!$value$plusargs("remote_wait_bound=%d", wait_bound))
+      wait_bound = 4;
+    if (!$value$plusargs("remote_wait_head_bound=%d", head_bound))
+      head_bound = 14;
+    if (!$value$plusargs("remote_starved_bound=%d", starved_bound))
+      starved_bound = 27;
+    if (stepping != "a0" && stepping != "b0")
+      fail($sformatf("unknown stepping '%s'", stepping));
     u_l2.set_latency(10);
-    u_l2.order = L2_ORDER_ARRIVAL;
-    worst      = 0;
+    u_l2.order    = L2_ORDER_ARRIVAL;
+    worst         = 0;
+    head_worst    = 0;
+    latency_worst = 0;
+    lowest_rate   = 1.0;
 
     for (int owner = 0; owner < 4; owner++) begin
       stream_lines.delete();
@@ -2309,22 +2341,79 @@
 
       for (int distance = 1; distance < 4; distance++) begin
         requester = (owner + distance) % 4;
-        one_cycle_wait(requester, owner, stream_lines, targets, TARGETS * (distance - 1), sectors[distance - 1]);
+        base      = TARGETS * (distance - 1);
+        one_cycle_wait(requester, owner, stream_lines, targets, base, sectors[distance - 1]);
+        reads.delete();
 
-        // one read inside the stream, granted in the cycle after its last READ
+        // A0: one read inside the stream, granted in the cycle after its last READ
+        if (stepping == "a0") begin
+          reads.push_back(starved_read(requester, targets[base + CALIBRATION], sectors[distance - 1], STREAM_LINES));
+          starved_reads(owner, stream_lines, stream, reads);
+          waited_behind_stream(owner, reads[0]);
+          if (stream_last_answer != reads[0].granted + LOCAL_HIT_EDGES - GRANT_EDGE - 1)
+            fail($sformatf("core %0d remote read from core %0d was granted at edge %0d, the last stream READ at %0d",
+                           requester, owner, reads[0].granted, stream_last_answer - (LOCAL_HIT_EDGES - GRANT_EDGE)));
+          if (reads[0].waited > worst)
+            worst = reads[0].waited;
+          continue;
+        end
+
+        // B0: two reads, one early and one late in the stream, each granted
+        // after four cycles in place of a local READ
+        reads.push_back(starved_read(requester, targets[base + CALIBRATION], sectors[distance - 1], STREAM_LINES));
+        reads.push_back(starved_read(requester, targets[base + CALIBRATION + 1], sectors[distance - 1], stream / 2));
+        starved_reads(owner, stream_lines, stream, reads);
+        foreach (reads[k]) begin
+          waited_behind_stream(owner, reads[k]);
+          if (reads[k].waited < AGE_LIMIT || reads[k].waited > wait_bound)
+            fail($sformatf("core %0d remote read from core %0d waited %0d cycles at the banks, bound %0d to %0d",
+                           requester, owner, reads[k].waited, AGE_LIMIT, wait_bound));
+          if (stream_answered.exists(reads[k].granted + LOCAL_HIT_EDGES - GRANT_EDGE))
+            fail($sformatf("core %0d remote read from core %0d: a local READ of core %0d was granted with it at edge %0d",
+                           requester, owner, owner, reads[k].granted));
+          if (latency(reads[k].serial) > starved_bound)
+            fail($sformatf("core %0d remote hit from core %0d under its owner's stream took %0d cycles, bound %0d",
+                           requester, owner, latency(reads[k].serial), starved_bound));
+          if (reads[k].waited > worst)
+            worst = reads[k].waited;
+          if (latency(reads[k].serial) > latency_worst)
+            latency_worst = latency(reads[k].serial);
+        end
+        if (stream_rate < lowest_rate)
+          lowest_rate = stream_rate;
+      end
+
+      // B0: the three other cores' reads reach their heads in one cycle. Each
+      // wait is taken up to the line leaving the owner, which is at least its
+      // wait at the banks.
+      if (stepping == "b0") begin
         reads.delete();
-        reads.push_back(starved_read(requester, targets[TARGETS * distance - 1], sectors[distance - 1], STREAM_LINES));
+        for (int distance = 1; distance < 4; distance++)
+          reads.push_back(starved_read((owner + distance) % 4, targets[TARGETS * distance - 1], sectors[distance - 1],
+                                       STREAM_LINES));
         starved_reads(owner, stream_lines, stream, reads);
-        waited_behind_stream(owner, reads[0]);
-        if (stream_last_answer != reads[0].granted + LOCAL_HIT_EDGES - GRANT_EDGE - 1)
-          fail($sformatf("core %0d remote read from core %0d was granted at edge %0d, the last stream READ at %0d",
-                         requester, owner, reads[0].granted, stream_last_answer - (LOCAL_HIT_EDGES - GRANT_EDGE)));
-        if (reads[0].waited > worst)
-          worst = reads[0].waited;
+        last_wait = 0;
+        foreach (reads[k])
+          if (reads[k].waited > last_wait)
+            last_wait = reads[k].waited;
+        if (last_wait > head_bound)
+          fail($sformatf("the last of three remote reads from core %0d waited %0d cycles, bound %0d", owner, last_wait,
+                         head_bound));
+        if (last_wait > head_worst)
+          head_worst = last_wait;
+        if (stream_rate < lowest_rate)
+          lowest_rate = stream_rate;
       end
     end
 
-    $display("FIGURE remote_wait_cycles_a0 %0d", worst);
+    if (stepping == "a0") begin
+      $display("FIGURE remote_wait_cycles_a0 %0d", worst);
+    end else begin
+      $display("FIGURE remote_wait_cycles_b0 %0d", worst);
+      $display("FIGURE remote_wait_head_cycles_b0 %0d", head_worst);
+      $display("FIGURE remote_hit_starved_cycles %0d", latency_worst);
+      $display("FIGURE starve_owner_loads_per_cycle %0.3f", lowest_rate);
+    end
   endtask
 
   function automatic starved_read_t starved_read(int core, bit [39:0] line, bit [3:0] sectors, int offset);
@@ -2359,6 +2448,7 @@
     for (int i = 0; i < stream; i++)
       stream_answered[done_cycle_of[first_serial + i]] = 1;
     stream_last_answer = done_cycle_of[first_serial + stream - 1];
+    stream_rate        = real'(stream) / real'(stream_last_answer - done_cycle_of[first_serial] + 1);
 
     foreach (reads[k]) begin
       expect_reads(reads[k].core, reads[k].line, reads[k].prior, 0, "remote hit under its owner's local-hit stream");
@@ -2368,6 +2458,7 @@
       $display("core %0d remote read from core %0d under a stream of %0d loads: %0d cycles, waited %0d at the banks",
                reads[k].core, owner, stream, latency(reads[k].serial), reads[k].waited);
     end
+    $display("core %0d stream: %0.3f loads a cycle", owner, stream_rate);
   endtask
 
   // A read alone at its head loses each cycle of its wait to a local READ
diff -ruN a/tb/sim.f b/tb/sim.f
--- a/tb/sim.f
+++ b/tb/sim.f
@@ -35,6 +35,7 @@
 tb/models/fakeram7_64x256.v
 tb/models/fakeram_256x128.v
 tb/l1d_reference.sv
+tb/bank_arbiter_checks.sv
 tb/l2_model.sv
 tb/ahb_master.sv
 tb/lorgues_l1d_tb.sv
