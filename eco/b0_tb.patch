# ============================================================================
# b0_tb.patch : B0 starvation steps, remote bursts, owner pin monitor, arbiter assertions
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
@@ -258,6 +258,7 @@
   int             serial_count;
   longint         accept_cycle_of [int];
   longint         done_cycle_of   [int];
+  logic [1023:0]  kept_loads      [int];
   longint         load_responses  [4];
   longint         store_acks      [4];
   longint         first_accept_after_reset;
@@ -334,6 +335,8 @@
     id = int'(rsp_id[core]);
     if (id_busy[core][id]) begin
       done_cycle_of[id_serial[core][id]] = cycle + 1;
+      if (kept_loads.exists(id_serial[core][id]))
+        kept_loads[id_serial[core][id]] = rsp_data[core];
       id_busy[core][id] = 0;
     end
     if (rsp_write[core])
@@ -435,10 +438,146 @@
         finish_run();
       end
     end
+    if (owner_pins_on)
+      watch_owners();
     -> stepped;
   end
 
   // ===========================================================================
+  // Owner pins: remote grants and local issues
+  // ===========================================================================
+  // Each partition's rc_ and lc_ pins are sampled with the core ports, in the
+  // cycle that follows the edge which loaded them. A remote read whose
+  // rc_valid is seen in cycle n is granted in cycle n + 2 at the earliest,
+  // when its rc_credit is seen (n + 3 at BANKS = 2), and a local command
+  // leaves the command FIFO in the cycle of its lc_credit. The round-robin
+  // pointer is followed from the grants: group 0 after reset, then the group
+  // after the last one granted.
+  typedef struct {
+    int          group;
+    longint      arrived;
+    longint      granted;
+    int          pointer;
+    bit [2:0]    pending;
+  } remote_grant_t;
+
+  typedef struct {
+    logic [2:0]  op;
+    longint      arrived;
+    longint      issued;
+  } local_issue_t;
+
+  logic          owner_rst_n     [4];
+  logic [2:0]    owner_rc_valid  [4];
+  logic [2:0]    owner_rc_credit [4];
+  logic          owner_lc_valid  [4];
+  logic [2:0]    owner_lc_op     [4];
+  logic          owner_lc_credit [4];
+
+  // The pins are driven by tb/owner_pins.sv, bound into this bench, which the
+  // project's simulator runs. Without it the monitor stays off.
+  bit            owner_pins_on = 1'b0;
+
+
+  int            grant_phases = 1;
+  longint        remote_arrivals [4][3][$];
+  remote_grant_t remote_grants   [4][$];
+  int            rr_pointer      [4];
+  local_issue_t  local_waiting   [4][$];
+  local_issue_t  local_issues    [4][$];
+  longint        owner_reset_seen [4] = '{default: -1};
+
+  function automatic void watch_owners();
+    remote_grant_t grant;
+    local_issue_t  command;
+    int            group;
+
+    for (int part = 0; part < 4; part++) begin
+      if (owner_rst_n[part] !== 1'b1) begin
+        if (owner_reset_seen[part] < 0)
+          owner_reset_seen[part] = cycle;
+        for (int g = 0; g < 3; g++)
+          remote_arrivals[part][g].delete();
+        local_waiting[part].delete();
+        rr_pointer[part] = 0;
+        continue;
+      end
+
+      // grants before arrivals, since a read seen arriving now is not granted now
+      if ($isunknown(owner_rc_credit[part]) || !$onehot0(owner_rc_credit[part]))
+        fail($sformatf("cycle %0d partition %0d: rc_credit is %b", cycle, part, owner_rc_credit[part]));
+      else if (owner_rc_credit[part] != 3'b000) begin
+        group = owner_rc_credit[part][0] ? 0 : (owner_rc_credit[part][1] ? 1 : 2);
+        grant.group   = group;
+        grant.granted = cycle;
+        grant.pointer = rr_pointer[part];
+        grant.pending = '0;
+        for (int g = 0; g < 3; g++)
+          grant.pending[g] = remote_arrivals[part][g].size() > 0 &&
+                             remote_arrivals[part][g][0] <= cycle - 1 - grant_phases;
+        if (!grant.pending[group]) begin
+          fail($sformatf("cycle %0d partition %0d: rc_credit for group %0d, which has no read in its FIFO", cycle,
+                         part, group));
+          grant.arrived = -1;
+        end else
+          grant.arrived = remote_arrivals[part][group].pop_front();
+        remote_grants[part].push_back(grant);
+        rr_pointer[part] = (group + 1) % 3;
+      end
+      for (int g = 0; g < 3; g++)
+        if (owner_rc_valid[part][g] === 1'b1)
+          remote_arrivals[part][g].push_back(cycle);
+
+      if (owner_lc_credit[part] === 1'b1) begin
+        if (local_waiting[part].size() == 0)
+          fail($sformatf("cycle %0d partition %0d: lc_credit with no command in the FIFO", cycle, part));
+        else begin
+          command        = local_waiting[part].pop_front();
+          command.issued = cycle;
+          local_issues[part].push_back(command);
+        end
+      end
+      if (owner_lc_valid[part] === 1'b1) begin
+        command.op      = owner_lc_op[part];
+        command.arrived = cycle;
+        command.issued  = -1;
+        local_waiting[part].push_back(command);
+      end
+    end
+  endfunction
+
+  function automatic int group_at(int owner, int requester);
+    return (requester - owner + 3) % 4;
+  endfunction
+
+  // The first grant at the owner of a read of the group that reached the
+  // owner's pins no earlier than four edges after its load was taken
+  function automatic bit find_grant(int owner, int requester, longint accepted, output remote_grant_t grant);
+    grant.granted = -1;
+    grant.arrived = -1;
+    foreach (remote_grants[owner][k])
+      if (remote_grants[owner][k].group == group_at(owner, requester) &&
+          remote_grants[owner][k].arrived >= accepted + 4) begin
+        grant = remote_grants[owner][k];
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  function automatic remote_grant_t grant_of(int owner, int requester, longint accepted);
+    remote_grant_t grant;
+    if (!find_grant(owner, requester, accepted, grant))
+      fail($sformatf("core %0d remote read taken at edge %0d has no grant at core %0d's pins", requester, accepted,
+                     owner));
+    return grant;
+  endfunction
+
+  // At BANKS = 2 rc_credit follows the read's second cycle
+  function automatic longint pin_wait(remote_grant_t grant);
+    return grant.granted - grant.arrived - 1 - grant_phases;
+  endfunction
+
+  // ===========================================================================
   // Run end
   // ===========================================================================
   function automatic void finish_run();
@@ -2335,11 +2474,20 @@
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
@@ -2355,51 +2503,591 @@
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
+    int            banks;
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
+    bit [39:0]     more_lines[$];
+    int            rotated;
+    int            rotation_grants;
+    longint        rotation_wait;
+    longint        after_write;
+    longint        inherited;
+    longint        reset_wait;
+    longint        reset_accept;
+    longint        worst_rotation_wait;
+    longint        worst_after_write;
+    longint        worst_inherited;
+    longint        worst_reset_wait;
+    longint        worst_reset_accept;
 
+    if (!owner_pins_on)
+      fail("the starvation test reads the partitions' pins, and tb/owner_pins.sv is not in this build");
     stream = 300;
     void'($value$plusargs("stream=%d", stream));
+    stepping = "b0";
+    void'($value$plusargs("stepping=%s", stepping));
+    if (!$value$plusargs("banks=%d", banks))
+      banks = 4;
+    if (banks != 4 && !(banks == 2 && stepping == "b0"))
+      fail($sformatf("no bounds for %0d banks in stepping %s", banks, stepping));
+    grant_phases = 4 / banks;
+    if (!$value$plusargs("remote_wait_bound=%d", wait_bound))
+      wait_bound = banks == 4 ? 4 : 5;
+    if (!$value$plusargs("remote_wait_head_bound=%d", head_bound))
+      head_bound = banks == 4 ? 14 : 17;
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
+
+    rotated             = 0;
+    worst_rotation_wait = 0;
+    worst_after_write   = 0;
+    worst_inherited     = 0;
+    worst_reset_wait    = 0;
+    worst_reset_accept  = 0;
 
     for (int owner = 0; owner < 4; owner++) begin
       stream_lines.delete();
       targets.delete();
+      more_lines.delete();
       for (int i = 0; i < STREAM_LINES; i++)
         stream_lines.push_back(private_line(owner, 0, i));
       for (int i = 0; i < 3 * TARGETS; i++)
         targets.push_back(private_line(owner, 1, STREAM_LINES + i));
+      for (int i = 0; i < 16; i++)
+        more_lines.push_back(private_line(owner, 2, i));
       warm(owner, stream_lines);
       warm(owner, targets);
+      warm(owner, more_lines);
       wait_quiet();
 
       for (int distance = 1; distance < 4; distance++) begin
         requester = (owner + distance) % 4;
-        one_cycle_wait(requester, owner, stream_lines, targets, TARGETS * (distance - 1), sectors[distance - 1]);
+        base      = TARGETS * (distance - 1);
+        if (banks == 4)
+          one_cycle_wait(requester, owner, stream_lines, targets, base, sectors[distance - 1]);
+        reads.delete();
+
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
+          if (reads[k].waited < AGE_LIMIT || reads[k].waited > wait_bound)
+            fail($sformatf("core %0d remote read from core %0d waited %0d cycles at the banks, bound %0d to %0d",
+                           requester, owner, reads[k].waited, AGE_LIMIT, wait_bound));
+          if (reads[k].waited > worst)
+            worst = reads[k].waited;
+          if (banks == 2)
+            continue;
+
+          waited_behind_stream(owner, reads[k]);
+          if (pin_wait(grant_of(owner, requester, accept_cycle_of[reads[k].serial])) != reads[k].waited)
+            fail($sformatf("core %0d remote read from core %0d waited %0d cycles at the owner's pins, %0d by its latency",
+                           requester, owner, pin_wait(grant_of(owner, requester, accept_cycle_of[reads[k].serial])),
+                           reads[k].waited));
+          if (stream_answered.exists(reads[k].granted + LOCAL_HIT_EDGES - GRANT_EDGE))
+            fail($sformatf("core %0d remote read from core %0d: a local READ of core %0d was granted with it at edge %0d",
+                           requester, owner, owner, reads[k].granted));
+          if (latency(reads[k].serial) > starved_bound)
+            fail($sformatf("core %0d remote hit from core %0d under its owner's stream took %0d cycles, bound %0d",
+                           requester, owner, latency(reads[k].serial), starved_bound));
+          if (latency(reads[k].serial) > latency_worst)
+            latency_worst = latency(reads[k].serial);
+        end
+        if (stream_rate < lowest_rate)
+          lowest_rate = stream_rate;
+      end
 
-        // one read inside the stream, granted in the cycle after its last READ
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
+
+        rotation_after_aged_grants(owner, stream_lines, more_lines[0:7], wait_bound, rotation_wait,
+                                   rotation_grants);
+        rotated += rotation_grants;
+        if (rotation_wait > worst_rotation_wait)
+          worst_rotation_wait = rotation_wait;
+        if (banks == 2)
+          continue;
+
+        held_at_age_limit(owner, stream_lines, more_lines[8], more_lines[9], HOLD_ALONE, after_write, inherited);
+        if (after_write > worst_after_write)
+          worst_after_write = after_write;
+        held_at_age_limit(owner, stream_lines, more_lines[10], more_lines[11], HOLD_START, after_write, inherited);
+        if (inherited > worst_inherited)
+          worst_inherited = inherited;
+        held_at_age_limit(owner, stream_lines, more_lines[12], more_lines[13], WRITE_SLOT, after_write, inherited);
+
+        reset_during_aged_wait(owner, stream_lines, more_lines[14], more_lines[15], reset_wait, reset_accept);
+        if (reset_wait > worst_reset_wait)
+          worst_reset_wait = reset_wait;
+        if (reset_accept > worst_reset_accept)
+          worst_reset_accept = reset_accept;
+      end
+    end
+
+    if (stepping == "a0") begin
+      $display("FIGURE remote_wait_cycles_a0 %0d", worst);
+    end else if (banks == 2) begin
+      $display("FIGURE remote_wait_cycles_b0_two_banks %0d", worst);
+      $display("FIGURE remote_wait_head_cycles_b0_two_banks %0d", head_worst);
+      $display("FIGURE remote_rotation_grants_b0_two_banks %0d", rotated);
+      $display("FIGURE remote_rotation_first_wait_b0_two_banks %0d", worst_rotation_wait);
+      $display("FIGURE starve_owner_loads_per_cycle_two_banks %0.3f", lowest_rate);
+    end else begin
+      $display("FIGURE remote_wait_cycles_b0 %0d", worst);
+      $display("FIGURE remote_wait_head_cycles_b0 %0d", head_worst);
+      $display("FIGURE remote_hit_starved_cycles %0d", latency_worst);
+      $display("FIGURE starve_owner_loads_per_cycle %0.3f", lowest_rate);
+      $display("FIGURE remote_rotation_grants_b0 %0d", rotated);
+      $display("FIGURE remote_rotation_first_wait_b0 %0d", worst_rotation_wait);
+      $display("FIGURE remote_held_grant_after_write_cycles %0d", worst_after_write);
+      $display("FIGURE remote_wait_inherited_age_cycles %0d", worst_inherited);
+      $display("FIGURE remote_wait_after_reset_b0 %0d", worst_reset_wait);
+      $display("FIGURE starve_reset_first_accept_cycles %0d", worst_reset_accept);
+    end
+  endtask
+
+  // Reads of all three groups, two or three a group, reach their heads in one
+  // cycle under the owner's stream. The group at the pointer is granted after
+  // four cycles (four or five at BANKS = 2), and every grant, forced or in a
+  // gap of the stream, goes to the first group at or after the pointer with a
+  // read in its FIFO. With more than one read a group, a pointer that stays
+  // on a forced grant gives the same group twice.
+  function automatic int first_pending(remote_grant_t grant);
+    for (int n = 0; n < 3; n++)
+      if (grant.pending[(grant.pointer + n) % 3])
+        return (grant.pointer + n) % 3;
+    return -1;
+  endfunction
+
+  task automatic rotation_after_aged_grants(input int owner, input bit [39:0] stream_lines[$],
+                                            input bit [39:0] lines[$], input int wait_bound, output longint first_wait,
+                                            output int checked);
+    int            reads[3];
+    int            requester;
+    int            first_grant;
+    int            prior[$];
+    int            next;
+    longint        start;
+    remote_grant_t grant;
+
+    for (int g = 0; g < 3; g++)
+      reads[g] = g == owner % 3 ? 2 : 3;
+    first_grant = remote_grants[owner].size();
+    start       = cycle + 2;
+    for (int i = 0; i < 120; i++)
+      void'(load(owner, stream_lines[i % STREAM_LINES], 4'hF, start + i));
+    next = 0;
+    for (int g = 0; g < 3; g++) begin
+      requester = (owner + 1 + g) % 4;
+      for (int i = 0; i < reads[g]; i++) begin
+        prior.push_back(u_l2.read_count(requester, lines[next]));
+        void'(load(requester, lines[next], 4'hF, start + STREAM_LINES + i));
+        next++;
       end
     end
+    wait_quiet();
+    wait_cycles(20);
+
+    next = 0;
+    for (int g = 0; g < 3; g++)
+      for (int i = 0; i < reads[g]; i++) begin
+        expect_reads((owner + 1 + g) % 4, lines[next], prior[next], 0, "remote hit among three groups' reads");
+        next++;
+      end
+
+    checked = remote_grants[owner].size() - first_grant;
+    if (checked != next)
+      fail($sformatf("core %0d granted %0d remote reads for the %0d of three groups", owner, checked, next));
+    for (int k = first_grant; k < remote_grants[owner].size(); k++) begin
+      grant = remote_grants[owner][k];
+      $display("core %0d remote grant %0d: group %0d at edge %0d, pointer %0d, reads waiting in groups %b", owner,
+               k - first_grant, grant.group, grant.granted, grant.pointer, grant.pending);
+      if (grant.group != first_pending(grant))
+        fail($sformatf("core %0d granted group %0d at edge %0d, but the round robin from group %0d gives group %0d",
+                       owner, grant.group, grant.granted, grant.pointer, first_pending(grant)));
+    end
+    first_wait = pin_wait(remote_grants[owner][first_grant]);
+    if (first_wait < AGE_LIMIT || first_wait > wait_bound)
+      fail($sformatf("the first of three groups' reads at core %0d waited %0d cycles, bound %0d to %0d", owner,
+                     first_wait, AGE_LIMIT, wait_bound));
+  endtask
+
+  // A read ages to 4 under the owner's stream, and the owner's store to its
+  // line is taken four cycles after the remote load. The STORE reaches lc_
+  // as the count reaches 4, and the hold flag, registered from lc_, stands
+  // in the cycle in which the read would be granted. The read is held (R15),
+  // the count stays at 4, and the read is granted in the cycle after the
+  // STORE's write, ahead of the next local command, with the stored bytes.
+  // The store poisons its fill, so the requester's next load of the line
+  // reaches the owner again. A read of another group can meet the hold:
+  //   HOLD_START  in the first cycle of the hold, in which the STORE is the
+  //               local command. It takes the count of 4 and is granted at
+  //               once, and the held read counts from 0 after the write.
+  //   WRITE_SLOT  in the cycle of the STORE's write, on its bank. It waits
+  //               with the count at 4, and one of the two reads is granted
+  //               in the next cycle.
+  localparam int HOLD_ALONE = 0;
+  localparam int HOLD_START = 1;
+  localparam int WRITE_SLOT = 2;
+
+  task automatic held_at_age_limit(input int owner, input bit [39:0] stream_lines[$], input bit [39:0] line,
+                                   input bit [39:0] other_line, input int meet, output longint after_write,
+                                   output longint other_wait);
+    int            group;
+    int            requester;
+    int            other;
+    int            sector;
+    int            read_serial;
+    int            store_serial;
+    int            other_serial;
+    int            prior;
+    longint        start;
+    longint        taken;
+    longint        write_edge;
+    longint        first;
+    longint        last;
+    remote_grant_t read_grant;
+    remote_grant_t other_grant;
+    local_issue_t  stored;
+    bit [255:0]    returned;
+    bit [34:0]     sector_addr;
+
+    group     = (owner + meet) % 3;
+    requester = (owner + 1 + group) % 4;
+    other     = (owner + 1 + (group + 1) % 3) % 4;
+    sector    = (owner + meet) % 4;
+    start     = cycle + 2;
+    for (int i = 0; i < 60; i++)
+      if (i == STREAM_LINES + AGE_LIMIT)
+        store_serial = store(owner, line, sector, '1, start + i);
+      else
+        void'(load(owner, stream_lines[i % STREAM_LINES], 4'hF, start + i));
+    prior       = u_l2.read_count(requester, line);
+    read_serial = load(requester, line, 4'hF, start + STREAM_LINES);
+    kept_loads[read_serial] = '0;
+    if (meet != HOLD_ALONE)
+      other_serial = load(other, other_line, 4'hF,
+                          start + STREAM_LINES + AGE_LIMIT + (meet == WRITE_SLOT ? 2 : 0));
+    wait_quiet();
+    wait_cycles(20);
 
-    $display("FIGURE remote_wait_cycles_a0 %0d", worst);
+    taken = accept_cycle_of[read_serial];
+    if (accept_cycle_of[store_serial] != taken + AGE_LIMIT)
+      fail($sformatf("core %0d store taken at edge %0d, %0d cycles after core %0d's remote load, expected %0d", owner,
+                     accept_cycle_of[store_serial], accept_cycle_of[store_serial] - taken, requester, AGE_LIMIT));
+    read_grant    = grant_of(owner, requester, taken);
+    stored.issued = -1;
+    foreach (local_issues[owner][k])
+      if (local_issues[owner][k].op == l1d_pkg::OP_STORE &&
+          local_issues[owner][k].arrived >= accept_cycle_of[store_serial]) begin
+        stored = local_issues[owner][k];
+        break;
+      end
+    write_edge  = stored.issued + 2;
+    after_write = read_grant.granted - write_edge;
+    $display("core %0d remote read from core %0d: at the pins edge %0d, STORE on lc_ at %0d, issued at %0d, %s%0d, %s%0d",
+             requester, owner, read_grant.arrived, stored.arrived, stored.issued, "written at ", write_edge,
+             "read granted at ", read_grant.granted);
+    if (stored.arrived != read_grant.arrived + AGE_LIMIT)
+      fail($sformatf("core %0d STORE reached lc_ at edge %0d, not as core %0d's read reached a count of 4", owner,
+                     stored.arrived, requester));
+
+    case (meet)
+      HOLD_ALONE: begin
+        if (after_write != 1)
+          fail($sformatf("core %0d remote read from core %0d held at a count of 4 was granted %0d cycles %s",
+                         requester, owner, after_write, "after the write, expected 1"));
+        if (!local_waited(owner, read_grant.granted))
+          fail($sformatf("core %0d remote read from core %0d at edge %0d did not win over a waiting local command",
+                         requester, owner, read_grant.granted));
+      end
+
+      HOLD_START: begin
+        other_grant = grant_of(owner, other, accept_cycle_of[other_serial]);
+        other_wait  = pin_wait(other_grant);
+        $display("core %0d remote read from core %0d in the first cycle of the hold: at the pins edge %0d, %s%0d",
+                 other, owner, other_grant.arrived, "granted at ", other_grant.granted);
+        if (other_grant.arrived != read_grant.arrived + AGE_LIMIT)
+          fail($sformatf("core %0d remote read from core %0d did not reach its head in the first cycle of the hold",
+                         other, owner));
+        if (other_wait != 0)
+          fail($sformatf("core %0d remote read from core %0d arriving during a hold at a count of 4 waited %0d %s",
+                         other, owner, other_wait, "cycles, expected 0"));
+        if (!local_waited(owner, other_grant.granted))
+          fail($sformatf("core %0d remote read from core %0d at edge %0d did not win over a waiting local command", other,
+                         owner, other_grant.granted));
+        if (after_write < 1 || after_write > 1 + AGE_LIMIT)
+          fail($sformatf("core %0d remote read from core %0d was granted %0d cycles after the write that held it, %s%0d",
+                         requester, owner, after_write, "bound 1 to ", 1 + AGE_LIMIT));
+      end
+
+      WRITE_SLOT: begin
+        other_grant = grant_of(owner, other, accept_cycle_of[other_serial]);
+        other_wait  = pin_wait(other_grant);
+        first       = read_grant.granted < other_grant.granted ? read_grant.granted : other_grant.granted;
+        last        = read_grant.granted < other_grant.granted ? other_grant.granted : read_grant.granted;
+        $display("core %0d remote read from core %0d in the write slot: at the pins edge %0d, granted at %0d", other,
+                 owner, other_grant.arrived, other_grant.granted);
+        if (other_grant.arrived + 1 + grant_phases != write_edge)
+          fail($sformatf("core %0d remote read from core %0d did not reach its head in the cycle of the write", other,
+                         owner));
+        if (first != write_edge + 1 || !local_waited(owner, first))
+          fail($sformatf("core %0d: reads waiting through a write at a count of 4 granted at edges %0d and %0d, %s%0d",
+                         owner, read_grant.granted, other_grant.granted, "the first expected ahead of a local command at ",
+                         write_edge + 1));
+        if (last > first + 1 + AGE_LIMIT)
+          fail($sformatf("core %0d: the second read after the write was granted %0d cycles after the first, bound %0d",
+                         owner, last - first, 1 + AGE_LIMIT));
+      end
+    endcase
+
+    // the stored bytes, and a poisoned fill
+    sector_addr = sector_address(line, sector);
+    returned    = kept_loads[read_serial][256 * sector +: 256];
+    if (returned != reference_model.memory_image(sector_addr) || returned == fill_pattern(sector_addr))
+      fail($sformatf("core %0d remote read from core %0d held by its STORE returned sector %0d without the stored bytes",
+                     requester, owner, sector));
+    prior        = u_l2.read_count(requester, line);
+    other_serial = load(requester, line);
+    wait_quiet();
+    expect_reads(requester, line, prior, 0, "remote hit after a fill poisoned by the owner's store");
+    if (!find_grant(owner, requester, accept_cycle_of[other_serial], other_grant))
+      fail($sformatf("core %0d load after its fill was poisoned by core %0d's store did not reach core %0d, %s",
+                     requester, owner, owner, "so the fill was installed"));
+    wait_cycles(20);
+  endtask
+
+  // A local command that uses a bank waited for the remote grant of this
+  // cycle: none issued in it and one in the next
+  function automatic bit local_waited(int owner, longint granted);
+    bit next;
+    next = 0;
+    foreach (local_issues[owner][k])
+      if (local_issues[owner][k].op inside {l1d_pkg::OP_READ, l1d_pkg::OP_STORE, l1d_pkg::OP_FILL}) begin
+        if (local_issues[owner][k].issued == granted)
+          return 0;
+        if (local_issues[owner][k].issued == granted + 1)
+          next = 1;
+      end
+    return next;
+  endfunction
+
+  // rst_n falls while a read waits at a count of 3 or 4. The bank arbiters
+  // take rst_n one edge after the partition's pin and count once more, so the
+  // reset clears a count of the pin's first low cycle less the cycle in which
+  // the read reached the pins. Every core presents a load through the reset,
+  // so that it is taken in the first cycle with ready high, and it must be
+  // answered and miss. After the owner's lines are loaded again a read under
+  // its stream waits exactly four cycles.
+  task automatic reset_during_aged_wait(input int owner, input bit [39:0] stream_lines[$], input bit [39:0] line,
+                                        input bit [39:0] later_line, output longint later_wait,
+                                        output longint first_accept);
+    longint        age;
+    int            requester;
+    int            read_serial;
+    int            firsts[4];
+    int            prior[4];
+    int            waited;
+    longint        start;
+    longint        arrived;
+    longint        released;
+    remote_grant_t later_grant;
+
+    requester = (owner + 1 + (owner + 2) % 3) % 4;
+    start     = cycle + 2;
+    for (int i = 0; i < 100; i++)
+      void'(load(owner, stream_lines[i % STREAM_LINES], 4'hF, start + i));
+    read_serial = load(requester, line, 4'hF, start + STREAM_LINES);
+    waited = 0;
+    while (!accept_cycle_of.exists(read_serial) && waited < stall_cycles) begin
+      @(stepped);
+      waited++;
+    end
+    arrived = accept_cycle_of[read_serial] + 4;
+    while (cycle < arrived + 2 + owner % 2)
+      @(stepped);
+
+    request_queue[owner].delete();
+    for (int core = 0; core < 4; core++) begin
+      owner_reset_seen[core] = -1;
+      prior[core]  = u_l2.read_count(core, private_line(core, 3, owner));
+      firsts[core] = load(core, private_line(core, 3, owner));
+    end
+    cluster_reset(4);
+    released = cycle;
+    wait_quiet();
+
+    age = owner_reset_seen[owner] - arrived;
+    $display("core %0d remote read from core %0d: at the pins edge %0d, reset at the pins at %0d, count %0d", requester,
+             owner, arrived, owner_reset_seen[owner], age);
+    if (age != 3 + owner % 2)
+      fail($sformatf("rst_n reached core %0d's arbiters at a count of %0d, expected %0d", owner, age, 3 + owner % 2));
+    foreach (remote_grants[owner][k])
+      if (remote_grants[owner][k].arrived == arrived)
+        fail($sformatf("core %0d remote read from core %0d was granted at edge %0d, before the reset", requester, owner,
+                       remote_grants[owner][k].granted));
+
+    first_accept = 0;
+    for (int core = 0; core < 4; core++) begin
+      if (!done(firsts[core])) begin
+        fail($sformatf("core %0d load presented through the reset was not answered", core));
+        continue;
+      end
+      expect_reads(core, private_line(core, 3, owner), prior[core], 1, "first access after the reset");
+      if (accept_cycle_of[firsts[core]] - released > first_accept)
+        first_accept = accept_cycle_of[firsts[core]] - released;
+    end
+    $display("loads presented through the reset taken up to %0d cycles after it ended", first_accept);
+
+    // the count starts from 0
+    warm(owner, stream_lines);
+    warm(owner, '{later_line});
+    wait_quiet();
+    wait_cycles(20);
+    start = cycle + 2;
+    for (int i = 0; i < 60; i++)
+      void'(load(owner, stream_lines[i % STREAM_LINES], 4'hF, start + i));
+    prior[0]    = u_l2.read_count(requester, later_line);
+    read_serial = load(requester, later_line, 4'hF, start + STREAM_LINES);
+    wait_quiet();
+    wait_cycles(20);
+    expect_reads(requester, later_line, prior[0], 0, "remote hit after the reset");
+    later_grant = grant_of(owner, requester, accept_cycle_of[read_serial]);
+    later_wait  = pin_wait(later_grant);
+    $display("core %0d remote read from core %0d after the reset: waited %0d at the banks", requester, owner, later_wait);
+    if (later_wait != AGE_LIMIT)
+      fail($sformatf("core %0d remote read from core %0d after a reset in an aged wait waited %0d cycles, expected %0d",
+                     requester, owner, later_wait, AGE_LIMIT));
+  endtask
+
+  // Each requester in turn sends three bursts of four remote reads to an
+  // owner that streams local hits: the first three reads one a cycle, and
+  // the last one cycle after them, then two, then three. In B0 the first read
+  // of a burst waits four cycles at the owner's banks, so the owner's queue
+  // of that group holds all four commands at once, the last for two cycles
+  // or for one before it moves up (an odd and an even count, so that a
+  // stored bit that flips in each cycle of its hold is seen too), and each
+  // moves up through every place of the queue. The data of each read are
+  // checked as in every test.
+  localparam int BURST_READS  = 4;
+  localparam int BURST_STARTS = 3;
+
+  task automatic test_remote_burst();
+    bit [39:0] stream_lines[$];
+    bit [39:0] lines[$];
+    bit [39:0] line;
+    int        serials[$];
+    int        priors[$];
+    int        requester;
+    int        offset;
+    longint    start;
+    longint    worst;
+
+    u_l2.set_latency(10);
+    worst = 0;
+    for (int owner = 0; owner < 4; owner++) begin
+      stream_lines.delete();
+      lines.delete();
+      for (int i = 0; i < STREAM_LINES; i++)
+        stream_lines.push_back(private_line(owner, 0, i));
+      for (int i = 0; i < 3 * BURST_STARTS * BURST_READS; i++)
+        lines.push_back(private_line(owner, 1, STREAM_LINES + i));
+      warm(owner, stream_lines);
+      warm(owner, lines);
+      wait_quiet();
+
+      for (int distance = 1; distance < 4; distance++) begin
+        requester = (owner + distance) % 4;
+        for (int b = 0; b < BURST_STARTS; b++) begin
+          serials.delete();
+          priors.delete();
+          start = cycle + 2;
+          for (int i = 0; i < 48; i++)
+            void'(load(owner, stream_lines[i % STREAM_LINES], 4'hF, start + i));
+          for (int k = 0; k < BURST_READS; k++) begin
+            line = lines[((distance - 1) * BURST_STARTS + b) * BURST_READS + k];
+            priors.push_back(u_l2.read_count(requester, line));
+            serials.push_back(load(requester, line, 4'hF,
+                                   start + STREAM_LINES + 4 * b + k + (k == BURST_READS - 1 ? b : 0)));
+          end
+          wait_quiet();
+          wait_cycles(20);
+          for (int k = 0; k < BURST_READS; k++) begin
+            line = lines[((distance - 1) * BURST_STARTS + b) * BURST_READS + k];
+            if (!done(serials[k])) begin
+              fail($sformatf("core %0d remote read %0d of a burst to core %0d was not answered", requester, k, owner));
+              continue;
+            end
+            expect_reads(requester, line, priors[k], 0, "remote hit in a burst under its owner's stream");
+            if (latency(serials[k]) > worst)
+              worst = latency(serials[k]);
+          end
+          offset = int'(accept_cycle_of[serials[BURST_READS - 1]] - accept_cycle_of[serials[0]]);
+          if (offset != BURST_READS - 1 + b)
+            fail($sformatf("core %0d burst to core %0d was accepted over %0d cycles, expected %0d", requester, owner,
+                           offset + 1, BURST_READS + b));
+        end
+      end
+    end
+    $display("remote bursts: worst latency %0d cycles", worst);
   endtask
 
   function automatic starved_read_t starved_read(int core, bit [39:0] line, bit [3:0] sectors, int offset);
@@ -2434,15 +3122,20 @@
     for (int i = 0; i < stream; i++)
       stream_answered[done_cycle_of[first_serial + i]] = 1;
     stream_last_answer = done_cycle_of[first_serial + stream - 1];
+    stream_rate        = real'(stream) / real'(stream_last_answer - done_cycle_of[first_serial] + 1);
 
     foreach (reads[k]) begin
       expect_reads(reads[k].core, reads[k].line, reads[k].prior, 0, "remote hit under its owner's local-hit stream");
       arrived          = accept_cycle_of[reads[k].serial] + GRANT_EDGE;
-      reads[k].waited  = latency(reads[k].serial) - one_cycle_latency[reads[k].core] + 1;
+      if (grant_phases == 1)
+        reads[k].waited = latency(reads[k].serial) - one_cycle_latency[reads[k].core] + 1;
+      else
+        reads[k].waited = pin_wait(grant_of(owner, reads[k].core, accept_cycle_of[reads[k].serial]));
       reads[k].granted = arrived + reads[k].waited;
       $display("core %0d remote read from core %0d under a stream of %0d loads: %0d cycles, waited %0d at the banks",
                reads[k].core, owner, stream, latency(reads[k].serial), reads[k].waited);
     end
+    $display("core %0d stream: %0.3f loads a cycle", owner, stream_rate);
   endtask
 
   // A read alone at its head loses each cycle of its wait to a local READ
@@ -2606,7 +3299,13 @@
     case (test_name)
       "workload":   test_workload();
       "latency":    test_latency();
-      "remote":     test_remote();
+      // B0: the remote bursts follow the remote hits, within the sign-off's
+      // count of bench runs
+      "remote":     begin
+                      test_remote();
+                      wait_quiet();
+                      test_remote_burst();
+                    end
       "miss":       test_miss();
       "store":      test_store();
       "mixed":      test_mixed();
@@ -2615,6 +3314,7 @@
       "reset":      test_reset();
       "races":      test_races();
       "starvation": test_starvation();
+      "remote_burst": test_remote_burst();
       "random":     test_random();
       default:      fail($sformatf("unknown test '%s'", test_name));
     endcase
diff -ruN a/tb/owner_pins.sv b/tb/owner_pins.sv
--- a/tb/owner_pins.sv
+++ b/tb/owner_pins.sv
@@ -0,0 +1,41 @@
+// ============================================================================
+// owner_pins.sv : partition pins for the bench's owner monitor
+// ============================================================================
+
+// Bound into the bench, outside the sign-off bench's sources, since it
+// reads pins inside the design
+module owner_pins;
+
+  initial lorgues_l1d_tb.owner_pins_on = 1'b1;
+
+  assign lorgues_l1d_tb.owner_rst_n[0]      = lorgues_l1d_tb.dut.u_part0.rst_n;
+  assign lorgues_l1d_tb.owner_rc_valid[0]   = lorgues_l1d_tb.dut.u_part0.rc_valid;
+  assign lorgues_l1d_tb.owner_rc_credit[0]  = lorgues_l1d_tb.dut.u_part0.rc_credit;
+  assign lorgues_l1d_tb.owner_lc_valid[0]   = lorgues_l1d_tb.dut.u_part0.lc_valid;
+  assign lorgues_l1d_tb.owner_lc_op[0]      = lorgues_l1d_tb.dut.u_part0.lc_op;
+  assign lorgues_l1d_tb.owner_lc_credit[0]  = lorgues_l1d_tb.dut.u_part0.lc_credit;
+
+  assign lorgues_l1d_tb.owner_rst_n[1]      = lorgues_l1d_tb.dut.u_part1.rst_n;
+  assign lorgues_l1d_tb.owner_rc_valid[1]   = lorgues_l1d_tb.dut.u_part1.rc_valid;
+  assign lorgues_l1d_tb.owner_rc_credit[1]  = lorgues_l1d_tb.dut.u_part1.rc_credit;
+  assign lorgues_l1d_tb.owner_lc_valid[1]   = lorgues_l1d_tb.dut.u_part1.lc_valid;
+  assign lorgues_l1d_tb.owner_lc_op[1]      = lorgues_l1d_tb.dut.u_part1.lc_op;
+  assign lorgues_l1d_tb.owner_lc_credit[1]  = lorgues_l1d_tb.dut.u_part1.lc_credit;
+
+  assign lorgues_l1d_tb.owner_rst_n[2]      = lorgues_l1d_tb.dut.u_part2.rst_n;
+  assign lorgues_l1d_tb.owner_rc_valid[2]   = lorgues_l1d_tb.dut.u_part2.rc_valid;
+  assign lorgues_l1d_tb.owner_rc_credit[2]  = lorgues_l1d_tb.dut.u_part2.rc_credit;
+  assign lorgues_l1d_tb.owner_lc_valid[2]   = lorgues_l1d_tb.dut.u_part2.lc_valid;
+  assign lorgues_l1d_tb.owner_lc_op[2]      = lorgues_l1d_tb.dut.u_part2.lc_op;
+  assign lorgues_l1d_tb.owner_lc_credit[2]  = lorgues_l1d_tb.dut.u_part2.lc_credit;
+
+  assign lorgues_l1d_tb.owner_rst_n[3]      = lorgues_l1d_tb.dut.u_part3.rst_n;
+  assign lorgues_l1d_tb.owner_rc_valid[3]   = lorgues_l1d_tb.dut.u_part3.rc_valid;
+  assign lorgues_l1d_tb.owner_rc_credit[3]  = lorgues_l1d_tb.dut.u_part3.rc_credit;
+  assign lorgues_l1d_tb.owner_lc_valid[3]   = lorgues_l1d_tb.dut.u_part3.lc_valid;
+  assign lorgues_l1d_tb.owner_lc_op[3]      = lorgues_l1d_tb.dut.u_part3.lc_op;
+  assign lorgues_l1d_tb.owner_lc_credit[3]  = lorgues_l1d_tb.dut.u_part3.lc_credit;
+
+endmodule
+
+bind lorgues_l1d_tb owner_pins u_owner_pins ();
diff -ruN a/tb/sim.f b/tb/sim.f
--- a/tb/sim.f
+++ b/tb/sim.f
@@ -35,6 +35,8 @@
 tb/models/fakeram7_64x256.v
 tb/models/fakeram_256x128.v
 tb/l1d_reference.sv
+tb/bank_arbiter_checks.sv
 tb/l2_model.sv
 tb/ahb_master.sv
+tb/owner_pins.sv
 tb/lorgues_l1d_tb.sv
