From 11cd3125be5b46da0f3b555d3f6cb5a9e19b313c Mon Sep 17 00:00:00 2001
From: Eresma-RMP maintainers <maintainers@users.noreply.eresma-rmp.example>
Date: Sun, 20 Dec 2026 11:03:58 +0000
Subject: [PATCH] Add the sticky stray flag as STATUS bit 1

STATUS bit 1 (stray) is set when a reply's tag names an idle context, and
cleared by writing one to it, like misaligned. A set and a clear at one
edge leave it set. A clk reset clears it, a pclk reset does not.

The flag ORs the eight idle-context bits that the base registers in R1
and leaves unread (u_return_in.idle_flag[7:0], the ret_idle port of
rmp_regs). It reuses the base's reserved read-path flops of bit 1, tied
low in the base: u_regs.read_hold[1] on the clk side and
u_apb.read_data[1] on the pclk side, so nothing is added on the APB side.
The clear uses the kept decode taps status_select and status_write. The
flag itself (u_regs.stray_flag) is the one new flop, a spare scan flop on
clk, with the OR of eight, its set and clear and the bit's read select
from spare gates.

The testbench models the flag from the strays it sends and reads it in
every run's final STATUS check. It judges replies in the cycle after the
pins, as the port does, so a reply in the last cycle of the quiet window
counts. test=stray_flag extends test=stray: strays to idle contexts in
traffic and while one vector is in flight, a stray to a busy context that
must leave the flag clear, reads and writes of STATUS, and writes of one
raced by a stray one cycle before, at and after the clearing edge, which
a read sweep finds. Each raced access starts at a pclk cycle that is a
multiple of four and where the clk phase lies in the middle of the clk
period, so that a read and a write started at one offset meet the same
clk edge. test=stray_reset_clk and test=stray_reset_apb extend
the reset runs with strays before a reset of each domain alone, during it,
in the first cycles after it and at both ends of the quiet window. The
three runs take the places of the runs they extend, so the bench keeps
twelve runs. The strays that test=stray sends over groups waiting behind
a stalled drain and to every slot name idle contexts, so they set the flag
too. The interface document gives the flag's rule and timing.
---
 design.json          |   6 +-
 doc/interface.rst    |  22 ++-
 doc/spec.rst         |  12 +-
 rtl/rmp_regs.sv      |  22 +--
 rtl/rmp_return_in.sv |   3 +-
 tb/rmp_tb.sv         | 371 ++++++++++++++++++++++++++++++++++++++++---
 6 files changed, 394 insertions(+), 42 deletions(-)

diff --git a/design.json b/design.json
index 1ff5534..a4ec4a6 100644
--- a/design.json
+++ b/design.json
@@ -97,9 +97,9 @@
       "+test=onenode +case=tests/cases/onenode",
       "+test=random +case=tests/cases/mixed +seed=7",
       "+test=node_limits +case=tests/cases/mixed",
-      "+test=reset_clk +case=tests/cases/mixed",
-      "+test=reset_apb +case=tests/cases/mixed",
-      "+test=stray +case=tests/cases/mixed",
+      "+test=stray_reset_clk +case=tests/cases/mixed",
+      "+test=stray_reset_apb +case=tests/cases/mixed",
+      "+test=stray_flag +case=tests/cases/mixed",
       "+test=misaligned +case=tests/cases/misaligned"
     ]
   },
diff --git a/doc/interface.rst b/doc/interface.rst
index 734e8ab..1984a25 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -188,8 +188,9 @@ A reply is written into the buffer slot that its tag names if the group that
 holds the element is busy, that is, issued and not yet drained. A reply to a
 group that is not busy (a stray reply, for example one whose context is idle
 or at or above N) is dropped without a buffer write, its credit is still
-returned, and ``DROP_COUNT`` counts it. The element number of a reply is taken
-from its tag. Return lane k writes the bank pair of lane k, so a reply whose
+returned, and ``DROP_COUNT`` counts it. A stray reply whose context is idle
+also sets ``STATUS.stray``. The element number of a reply is taken from its
+tag. Return lane k writes the bank pair of lane k, so a reply whose
 ``tag[2:0]`` differs from k is written as element ``{tag[7:3], k}``. A second
 reply to one element is covered under Second replies below.
 
@@ -260,6 +261,9 @@ vector waiting                              input buffer and used by the next
                                             beat is held at the index channel
 two APB accesses                            one at a time; APB has one access
                                             in flight
+a stray reply that sets ``STATUS.stray``    the flag stays set
+at the edge at which a write of one
+clears it
 ==========================================  ===================================
 
 Second replies
@@ -332,7 +336,7 @@ address        name                 access  reset  description
 bits     field           access  description
 =======  ==============  ======  ================================================
 0        ``misaligned``  W1C     an enabled element's address had bits 2:0 set
-1        reserved        RO      reads 0 in this revision
+1        ``stray``       W1C     a reply named an idle context (see below)
 2        ``quiet``       RO      the quiet window after a ``clk`` reset is running
 15:8     ``busy``        RO      bit c is set while context c holds a busy group
 18:16    ``vectors``     RO      vectors that hold a vector record, 0 to N+1
@@ -348,6 +352,18 @@ in the input buffer and two in address generation) and are not counted in
 low since the drain was empty, so with ``drain_ready`` held low from the start
 the port takes N + 6 vectors of one group.
 
+``stray`` is set by a reply whose tag names an idle context, which is a
+context that holds no busy group, or a context at or above N. A reply to a
+group that is not busy in a context that holds other busy groups is dropped
+and counted in ``DROP_COUNT``, but leaves the flag as it is. A reply that is
+dropped during a ``clk`` reset or the quiet window does not set the flag. A
+reply on the pins in cycle t sets the flag at the end of cycle t+2.
+
+Writing 1 to bit 1 clears the flag at the ``clk`` edge that executes the
+write. A read executed at that edge returns the flag from before it. A reply
+that sets the flag at the clearing edge wins, so the flag stays set. A ``clk``
+reset clears the flag, and a ``pclk`` reset leaves it as it is.
+
 The counters and ``STATUS`` are in the ``clk`` domain and are cleared by a
 ``clk`` reset. A read returns their value at one ``clk`` edge during the access.
 
diff --git a/doc/spec.rst b/doc/spec.rst
index 73d17ac..66aca41 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -673,7 +673,17 @@ with placement, the clock tree and the layers below M1 unchanged:
   as bit 1 of ``STATUS`` and cleared by writing one, like ``misaligned``. It
   ORs the eight idle-context bits that R1 registers in the base. The read-path
   flops of bit 1 (``clk``-side holding register and ``pclk`` read data) are in
-  the base, tied low, so the respin adds no flop on the APB side.
+  the base, tied low, so the respin adds no flop on the APB side. The flag's
+  own flop is a spare scan flop on ``clk`` near ``rmp_regs``, cleared by the
+  synchronous reset like every other flop. ``test=stray_flag`` sends strays to
+  idle contexts in traffic and while one vector is in flight, checks that a
+  stray to a busy context leaves the flag clear, reads and clears it, and
+  races a write of one with a stray that sets the flag at the clearing edge.
+  ``test=stray_reset_clk`` and ``test=stray_reset_apb`` send strays before a
+  reset of one domain alone, while it is asserted and in the first cycles
+  after it, and at both ends of the quiet window. The three runs extend
+  ``test=stray``, ``test=reset_clk`` and ``test=reset_apb`` and take their
+  places, so the testbench keeps twelve runs.
 
 The base's own netlist check confirms that the node flops of every lane-queue
 entry and of N2, the eight idle-context bits, the kept node buffers and the
diff --git a/rtl/rmp_regs.sv b/rtl/rmp_regs.sv
index 0ed77de..0e771f6 100644
--- a/rtl/rmp_regs.sv
+++ b/rtl/rmp_regs.sv
@@ -24,11 +24,7 @@ module rmp_regs #(
   input  logic [N-1:0]    context_busy,
   input  logic [2:0]      vectors_in_flight,
   input  logic [16*7-1:0] outstanding,
-  // The idle-context bits are kept unused, ready for a stray flag in a later revision.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *)
   input  logic [7:0]      ret_idle,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [16*7-1:0] credit_limit
 );
 
@@ -54,6 +50,7 @@ module rmp_regs #(
 
   logic        limit_write;
   logic        misaligned;
+  logic        stray_flag;
   logic [31:0] descriptor_count;
   logic [31:0] drain_count;
   logic [31:0] drop_count;
@@ -130,6 +127,17 @@ module rmp_regs #(
     end
   end
 
+  // Set and clear the stray flag
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stray_flag <= 1'b0;
+    end else if (|ret_idle) begin
+      stray_flag <= 1'b1;
+    end else if (status_write & request_data[1]) begin
+      stray_flag <= 1'b0;
+    end
+  end
+
   // Count events
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -147,11 +155,7 @@ module rmp_regs #(
   always_comb begin
     status_value = '0;
     status_value[0] = misaligned;
-
-    // Tie reserved bit 1 low. Its read path flops (read_hold and the APB read data) are kept,
-    // so that a later metal-only change can drive it from spare cells.
-    status_value[1] = 1'b0;
-
+    status_value[1] = stray_flag;
     status_value[2] = quiet;
     status_value[8 +: N] = context_busy;
     status_value[18:16] = vectors_in_flight;
diff --git a/rtl/rmp_return_in.sv b/rtl/rmp_return_in.sv
index df6bfa6..bace054 100644
--- a/rtl/rmp_return_in.sv
+++ b/rtl/rmp_return_in.sv
@@ -117,8 +117,7 @@ module rmp_return_in #(
     end
   end
 
-  // Nothing reads these flops in this revision. They are kept because the respin
-  // ORs them into the stray flag.
+  // The stray flag in rmp_regs ORs these flops.
   (* keep *) logic [7:0] idle_flag;
 
   always_ff @(posedge clk) begin
diff --git a/tb/rmp_tb.sv b/tb/rmp_tb.sv
index 932eb54..c82605f 100644
--- a/tb/rmp_tb.sv
+++ b/tb/rmp_tb.sv
@@ -634,7 +634,12 @@ module rmp_tb;
   int held_count = 0;
   logic [10:0] stray_tag [64];
   logic [3:0] stray_node [64];
+  bit stray_idle [64];
   int stray_count = 0;
+  int timed_cycle [16];
+  logic [10:0] timed_tag [16];
+  logic [3:0] timed_node [16];
+  int timed_count = 0;
   int generation = 0;
   int longest_round_trip = 0;
   int most_replies_one_node = 0;
@@ -646,6 +651,7 @@ module rmp_tb;
   int reply_vector [LANES];
   int reply_generation [LANES];
   bit reply_stray [LANES];
+  bit reply_idle [LANES];
 
   // credit model
   int model_count [NODES];
@@ -681,6 +687,8 @@ module rmp_tb;
   int drained_since_reset = 0;
   int expected_drops = 0;
   bit misaligned_expected = 1'b0;
+  bit stray_expected = 1'b0;
+  bit stray_checks = 1'b0;
   int return_to_drain_max = 0;
   int return_to_drain_events = 0;
   int last_progress = 0;
@@ -1097,17 +1105,23 @@ module rmp_tb;
         continue;
       node = reply_node[k];
       per_node[node]++;
-      if (!quiet_at(t) && model_count[node] > 0) begin
+
+      // The port judges a reply in the cycle after it is on the pins, so the quiet window ends one cycle
+      // earlier for replies than for the ready outputs.
+      if (!quiet_at(t + 1) && model_count[node] > 0) begin
         model_count[node]--;
         history_replies[node][t % HISTORY]++;
       end
       if (reply_stray[k]) begin
-        if (!quiet_at(t))
+        if (!quiet_at(t + 1)) begin
           expected_drops++;
+          if (reply_idle[k])
+            stray_expected = 1'b1;
+        end
       end else if (reply_generation[k] != generation) begin
         if (rst_n)
           stale_after_release++;
-        if (t >= window_end)
+        if (t + 1 >= window_end)
           fatal("memory model: a reply from before the clk reset arrived after the quiet window");
       end else if (reply_vector[k] >= flight_head && reply_vector[k] < flight_tail) begin
         r = reply_vector[k] % TRACK;
@@ -1216,6 +1230,7 @@ module rmp_tb;
     drained_since_reset = 0;
     expected_drops = 0;
     misaligned_expected = 1'b0;
+    stray_expected = 1'b0;
     drain_waiting = 1'b0;
   endfunction
 
@@ -1339,6 +1354,7 @@ module rmp_tb;
     for (int k = 0; k < lane_total; k++) begin
       reply_valid[k] = 1'b0;
       reply_stray[k] = 1'b0;
+      reply_idle[k] = 1'b0;
       if (wheel_valid[k][t % WHEEL]) begin
         reply_valid[k] = 1'b1;
         reply_tag[k] = wheel_tag[k][t % WHEEL];
@@ -1355,15 +1371,19 @@ module rmp_tb;
     if (stray_count > 0 && !reply_valid[stray_tag[0][2:0]]) begin
       reply_valid[stray_tag[0][2:0]] = 1'b1;
       reply_stray[stray_tag[0][2:0]] = 1'b1;
+      reply_idle[stray_tag[0][2:0]] = stray_idle[0];
       reply_tag[stray_tag[0][2:0]] = stray_tag[0];
       reply_node[stray_tag[0][2:0]] = stray_node[0];
       ret_data[64*stray_tag[0][2:0] +: 64] = {$urandom, $urandom};
       for (int i = 1; i < stray_count; i++) begin
         stray_tag[i - 1] = stray_tag[i];
         stray_node[i - 1] = stray_node[i];
+        stray_idle[i - 1] = stray_idle[i];
       end
       stray_count--;
     end
+    if (timed_count > 0 && timed_cycle[0] == t)
+      send_timed_stray();
     for (int k = 0; k < lane_total; k++) begin
       ret_valid[k] = reply_valid[k];
       ret_tag[11*k +: 11] = reply_valid[k] ? reply_tag[k] : 11'h0;
@@ -1583,7 +1603,9 @@ module rmp_tb;
     end
     if (int'(data[18:16]) > N + 1 || int'(data[18:16]) > high)
       fail($sformatf("STATUS.vectors %0d, expected at most %0d and at most %0d", data[18:16], N + 1, high));
-    if (data[2] || data[1] || data[31:19] != 0 || data[7:3] != 0 || data[15:8 + N] != 0)
+    if (data[1] != stray_expected)
+      fail($sformatf("STATUS.stray %0d in traffic, expected %0d", data[1], stray_expected));
+    if (data[2] || data[31:19] != 0 || data[7:3] != 0 || data[15:8 + N] != 0)
       fail($sformatf("STATUS 0x%08h has quiet, reserved or unused bits set", data));
   endtask
 
@@ -1667,7 +1689,7 @@ module rmp_tb;
   endtask
 
   task automatic wait_memory_idle();
-    while (wheel_count > 0 || held_count > 0 || stray_count > 0)
+    while (wheel_count > 0 || held_count > 0 || stray_count > 0 || timed_count > 0)
       @(posedge clk);
     wait_cycles(8);
   endtask
@@ -1690,21 +1712,70 @@ module rmp_tb;
     check_reg(DESC_COUNT, 32'(accepted_since_reset), "DESC_COUNT");
     check_reg(DRAIN_COUNT, 32'(drained_since_reset), "DRAIN_COUNT");
     check_reg(DROP_COUNT, 32'(expected_drops), "DROP_COUNT");
-    check_reg(STATUS, {31'h0, misaligned_expected}, "STATUS");
+    check_reg(STATUS, {30'h0, stray_expected, misaligned_expected}, "STATUS");
     for (int n = 0; n < node_total; n++)
       check_reg(OUTSTANDING + 8'(4 * n), 32'(model_count[n]), $sformatf("OUTSTANDING[%0d]", n));
     for (int n = 0; n < node_total; n += 5)
       check_reg(8'(4 * n), 32'(limit_value[n]), $sformatf("CREDIT_LIMIT[%0d]", n));
   endtask
 
-  function automatic void inject_stray(logic [10:0] tag, logic [3:0] node);
+  // A stray marked idle names a context that holds no busy group, so it must set STATUS.stray.
+  function automatic void inject_stray(logic [10:0] tag, logic [3:0] node, bit idle);
     if (stray_count >= 64)
       fatal("stray queue full");
     stray_tag[stray_count] = tag;
     stray_node[stray_count] = node;
+    stray_idle[stray_count] = idle;
     stray_count++;
   endfunction
 
+  // Timed strays go to idle contexts in the given cycle, on the lane of their tag if it is free.
+  function automatic void inject_stray_at(int at, logic [10:0] tag, logic [3:0] node);
+    if (timed_count >= 16)
+      fatal("timed stray queue full");
+    if (at <= cycle || (timed_count > 0 && at <= timed_cycle[timed_count - 1]))
+      fatal($sformatf("timed stray for cycle %0d is out of order", at));
+    timed_cycle[timed_count] = at;
+    timed_tag[timed_count] = tag;
+    timed_node[timed_count] = node;
+    timed_count++;
+  endfunction
+
+  function automatic void send_timed_stray();
+    int lane;
+    lane = int'(timed_tag[0][2:0]);
+    for (int k = lane_total - 1; k >= 0 && reply_valid[lane]; k--)
+      if (!reply_valid[k])
+        lane = k;
+    if (reply_valid[lane])
+      fatal($sformatf("no free return lane for the stray timed for cycle %0d", cycle));
+    reply_valid[lane] = 1'b1;
+    reply_stray[lane] = 1'b1;
+    reply_idle[lane] = 1'b1;
+    reply_tag[lane] = {timed_tag[0][10:3], 3'(lane)};
+    reply_node[lane] = timed_node[0];
+    ret_data[64*lane +: 64] = {$urandom, $urandom};
+    for (int i = 1; i < timed_count; i++) begin
+      timed_cycle[i - 1] = timed_cycle[i];
+      timed_tag[i - 1] = timed_tag[i];
+      timed_node[i - 1] = timed_node[i];
+    end
+    timed_count--;
+  endfunction
+
+  // Pick the node of a stray's credit: the busiest while it has at least four outstanding, so that the
+  // credit cannot meet a count at 0, or any node while none has a request outstanding.
+  function automatic int stray_node_pick();
+    int node;
+    node = busiest_node();
+    if (model_count[node] >= 4)
+      return node;
+    for (int n = 0; n < node_total; n++)
+      if (model_count[n] > 0)
+        return -1;
+    return int'($urandom_range(NODES - 1));
+  endfunction
+
   // find the busiest node
   function automatic int busiest_node();
     int best;
@@ -2150,12 +2221,21 @@ module rmp_tb;
   task automatic run_reset_clk();
     bit slverr;
     bit done;
+    int resume;
     logic [31:0] data;
     start_port(127);
-    wait_cycles(700);
+    resume = cycle + 700;
+    if (stray_checks) begin
+      progress("a stray in traffic before the clk reset");
+      send_idle_stray(3'(N));
+      check_stray(1'b1, "before the clk reset");
+    end
+    wait_cycles(resume - cycle);
     assert_clk_reset();
 
     progress("APB accesses while the clk domain is in reset");
+    if (stray_checks)
+      inject_stray_at(cycle + 4, {3'(N), 8'h44}, 4'h4);
     wait_cycles(8);
     apb_access(1'b1, 8'h08, 32'h37, 1'b0, data, slverr, done);
     if (!done || !slverr)
@@ -2164,6 +2244,13 @@ module rmp_tb;
     if (!done || !slverr)
       fail($sformatf("read during the clk reset: done %0d, apb_slverr %0d", done, slverr));
     release_clk_reset();
+    if (stray_checks) begin
+      progress("strays in the first cycles after rst_n rises, at the end of the quiet window and after it");
+      for (int i = 1; i <= 3; i++)
+        inject_stray_at(cycle + i, {3'(i % 8), 5'(i), 3'(i)}, 4'(i));
+      for (int i = -2; i <= 0; i++)
+        inject_stray_at(window_end + i, {3'(N - i), 5'(i), 3'(i + 4)}, 4'(i));
+    end
 
     progress("quiet window with stale replies arriving");
     check_reg(STATUS, 32'h4, "STATUS in the quiet window");
@@ -2173,7 +2260,7 @@ module rmp_tb;
       @(posedge clk);
     for (int n = 0; n < node_total; n += 5)
       check_reg(OUTSTANDING + 8'(4 * n), 32'h0, $sformatf("OUTSTANDING[%0d] in the quiet window", n));
-    check_reg(DROP_COUNT, 32'h0, "DROP_COUNT after stale replies");
+    check_reg(DROP_COUNT, 32'(expected_drops), "DROP_COUNT after stale replies");
     while (cycle < window_end + 200)
       @(posedge clk);
     progress($sformatf("%0d stale replies arrived after rst_n rose", stale_after_release));
@@ -2181,6 +2268,12 @@ module rmp_tb;
       fail("no stale reply arrived after the clk reset ended");
     if (!desc_offered_at_window_end || accepted_since_reset < 1)
       fail("no descriptor offered and accepted in the first cycle after the quiet window");
+    if (stray_checks) begin
+      check_reg(DROP_COUNT, 32'h2, "DROP_COUNT after the strays around the end of the quiet window");
+      check_stray(1'b1, "after a stray in the first cycle after the quiet window");
+      clear_stray();
+      check_stray(1'b0, "after writing 1 to stray following the clk reset");
+    end
 
     progress("credit limits written after the window");
     write_limits(127);
@@ -2299,6 +2392,8 @@ module rmp_tb;
     for (int n = 0; n < node_total; n++)
       check_reg(8'(4 * n), 32'(limit_value[n]), $sformatf("CREDIT_LIMIT[%0d] after the pclk resets", n));
     wait_drained();
+    if (stray_checks)
+      run_stray_pclk_reset();
   endtask
 
   task automatic run_stray();
@@ -2315,9 +2410,11 @@ module rmp_tb;
       wait_cycles(37);
       node = busiest_node();
       if (model_count[node] >= 4)
-        inject_stray({3'(N + $urandom_range(7 - N)), 8'($urandom)}, 4'(node));
+        inject_stray({3'(N + $urandom_range(7 - N)), 8'($urandom)}, 4'(node), 1'b1);
     end
     wait_memory_idle();
+    check_stray(1'b1, "after strays above N-1 in traffic");
+    clear_stray();
 
     progress("strays to idle contexts while one vector waits at held nodes");
     for (int n = 0; n < node_total; n++)
@@ -2332,12 +2429,17 @@ module rmp_tb;
     node = busiest_node();
     if (model_count[node] < 3)
       fatal("the held vector left too few requests at one node");
-    inject_stray({3'((tag_context + 1) % N), 8'h00}, 4'(node));
-    inject_stray({3'((tag_context + N - 1) % N), 8'h09}, 4'(node));
-    inject_stray({3'(N), 8'h12}, 4'(node));
-    inject_stray({3'(7), 8'hff}, 4'((node + 3) % NODES));
-    if (case_groups[flight_case[flight_head % TRACK]] < 32)
-      inject_stray({3'(tag_context), 8'hfb}, 4'(node));
+    if (case_groups[flight_case[flight_head % TRACK]] < 32) begin
+      inject_stray({3'(tag_context), 8'hfb}, 4'(node), 1'b0);
+      while (stray_count > 0)
+        @(posedge clk);
+      wait_cycles(4);
+      check_stray(1'b0, "after a stray to a group that is not busy in a busy context");
+    end
+    inject_stray({3'((tag_context + 1) % N), 8'h00}, 4'(node), 1'b1);
+    inject_stray({3'((tag_context + N - 1) % N), 8'h09}, 4'(node), 1'b1);
+    inject_stray({3'(N), 8'h12}, 4'(node), 1'b1);
+    inject_stray({3'(7), 8'hff}, 4'((node + 3) % NODES), 1'b1);
     while (stray_count > 0)
       @(posedge clk);
     wait_cycles(10);
@@ -2347,6 +2449,7 @@ module rmp_tb;
       node_hold[n] = 1'b0;
     wait_drained();
     wait_memory_idle();
+    check_stray(1'b1, "after strays to idle contexts");
 
     progress("traffic resumes");
     desc_stop = NEVER;
@@ -2354,19 +2457,237 @@ module rmp_tb;
       wait_cycles(53);
       node = busiest_node();
       if (model_count[node] >= 4)
-        inject_stray({3'(N + $urandom_range(7 - N)), 8'($urandom)}, 4'(node));
+        inject_stray({3'(N + $urandom_range(7 - N)), 8'($urandom)}, 4'(node), 1'b1);
     end
     wait_memory_idle();
     strays_over_waiting_groups();
     strays_after_every_length();
     strays_to_every_slot();
-    progress($sformatf("%0d strays dropped outside the quiet window", expected_drops));
+    progress($sformatf("%0d strays dropped outside the quiet window, longest round trip %0d cycles",
+                       expected_drops, longest_round_trip));
+  endtask
+
+  task automatic check_stray(input bit expected, input string what);
+    logic [31:0] data;
+    reg_read(STATUS, data);
+    if (data[1] != expected)
+      fail($sformatf("STATUS.stray %0d %s, expected %0d", data[1], what, expected));
+  endtask
+
+  task automatic clear_stray();
+    reg_write(STATUS, 32'h2);
+    stray_expected = 1'b0;
+  endtask
+
+  // Send a stray to an idle context once a node can take its credit
+  task automatic send_idle_stray(input logic [2:0] tag_context);
+    int node;
+    node = stray_node_pick();
+    while (node < 0) begin
+      @(posedge clk);
+      node = stray_node_pick();
+    end
+    inject_stray({tag_context, 8'($urandom)}, 4'(node), 1'b1);
+    while (stray_count > 0)
+      @(posedge clk);
+    wait_cycles(4);
+  endtask
+
+  // Each vector runs alone, so the context that it does not use is idle while its replies arrive.
+  task automatic run_idle_context_strays();
+    int sent;
+    int tag_context;
+    int r;
+    progress("strays to the idle context while one vector is in flight");
+    sent = 0;
+    for (int v = 0; v < descriptor_total && sent < 4; v++) begin
+      if (case_groups[v] < 16)
+        continue;
+      append(v);
+      while (flight_head == flight_tail)
+        @(posedge clk);
+      r = flight_head % TRACK;
+      while (flight_requested[r] == 0)
+        @(posedge clk);
+      tag_context = class_context[(flight_head - reset_base) % N];
+      send_idle_stray(3'((tag_context + 1) % N));
+      if (flight_head == flight_tail)
+        fail("the vector drained before the stray to the idle context arrived");
+      wait_drained();
+      wait_memory_idle();
+      check_stray(1'b1, $sformatf("after a stray to context %0d while context %0d was busy",
+                                  (tag_context + 1) % N, tag_context));
+      clear_stray();
+      sent++;
+    end
+    if (sent < 4)
+      fatal("the case set has too few vectors of 16 groups or more");
+  endtask
+
+  // Start an access at one point of both clocks, so that the clk edge that executes it keeps its
+  // place, with a stray to an idle context timed offset cycles after the start. The access starts
+  // at a pclk cycle that is a multiple of four, and only where the last clk rise lies 0.45 to 0.55
+  // of a clk period back, away from both clk edges: 40 ns of pclk is not a whole number of clk
+  // periods (the simulated period is whole picoseconds), so the clk phase at such a pclk cycle moves
+  // from one to the next, by 40 ps at 0.888 ns, and an access aligned to pclk alone meets the
+  // executing edge one cycle earlier or later as the phase wraps.
+  task automatic raced_access(input bit write, input int offset, output logic [31:0] data);
+    bit slverr;
+    bit done;
+    int tries;
+    realtime phase;
+    tries = 0;
+    do begin
+      @(posedge pclk);
+      #(PCLK_DRIVE);
+      phase = $realtime - clk_rise_time;
+      if (pclk_cycle % 4 == 0)
+        tries++;
+      if (tries > 64)
+        fatal("no pclk cycle in 64 tries puts the clk phase in its window for a raced access");
+    end while (pclk_cycle % 4 != 0 || phase < 0.45 * period_ns || phase >= 0.55 * period_ns);
+    inject_stray_at(cycle + offset, {3'(offset % 8), 5'(offset), 3'(offset)}, 4'(offset % NODES));
+    apb_access(write, STATUS, 32'h2, 1'b1, data, slverr, done);
+    if (!done || slverr)
+      fail($sformatf("STATUS access raced by a stray: done %0d, apb_slverr %0d", done, slverr));
+    wait_memory_idle();
+  endtask
+
+  // A read samples STATUS before the edge that executes it, so the first offset at which a read misses
+  // the stray puts the stray's set at that edge. A write of one started the same way clears at that edge.
+  // The offsets step the stray through every return lane.
+  task automatic run_clear_race();
+    int missed;
+    bit expected;
+    logic [31:0] data;
+    progress("reads raced by a stray, to find the edge that executes an access");
+    missed = -1;
+    for (int offset = 1; offset < 64 && missed < 0; offset++) begin
+      raced_access(1'b0, offset, data);
+      if (!data[1])
+        missed = offset;
+      clear_stray();
+    end
+    if (missed <= lane_total)
+      fatal($sformatf("reads saw raced strays on fewer than eight lanes (first miss at offset %0d)", missed));
+    progress($sformatf("a read misses a stray sent %0d cycles after the access starts", missed));
+
+    progress("writes of one raced by a stray, one cycle before, at and after the clearing edge");
+    for (int offset = missed - 1; offset <= missed + 1; offset++) begin
+      inject_stray_at(cycle + 2, {3'(N), 5'(offset), 3'(offset)}, 4'h0);
+      wait_memory_idle();
+      raced_access(1'b1, offset, data);
+      expected = offset >= missed;
+      check_stray(expected, $sformatf("after a write of one raced by a stray %0d cycles after its start",
+                                      offset));
+      stray_expected = expected;
+      if (expected)
+        clear_stray();
+    end
+  endtask
+
+  task automatic run_stray_flag();
+    run_stray();
+    wait_memory_idle();
+    if (misaligned_expected)
+      fatal("the stray tests need a case set without misaligned vectors");
+
+    progress("STATUS.stray read and written");
+    check_reg(STATUS, 32'h2, "STATUS after strays");
+    reg_write(STATUS, 32'h0);
+    check_reg(STATUS, 32'h2, "STATUS after writing 0");
+    reg_write(STATUS, 32'hffff_fffd);
+    check_reg(STATUS, 32'h2, "STATUS after writing 1 to every bit but stray");
+    clear_stray();
+    check_reg(STATUS, 32'h0, "STATUS after writing 1 to stray");
+
+    run_idle_context_strays();
+    run_clear_race();
+  endtask
+
+  task automatic assert_presetn();
+    @(posedge pclk);
+    #(PCLK_DRIVE);
+    presetn = 1'b0;
+    presetn_fall_pclk_cycle = pclk_cycle;
+  endtask
+
+  task automatic release_presetn();
+    repeat (4) @(posedge pclk);
+    #(PCLK_DRIVE);
+    presetn = 1'b1;
+  endtask
+
+  // Each access follows the release of presetn at once.
+  task automatic run_stray_pclk_reset();
+    bit slverr;
+    bit done;
+    logic [31:0] data;
+    wait_memory_idle();
+
+    progress("stray flag across a pclk reset");
+    send_idle_stray(3'(N));
+    check_stray(1'b1, "after a stray");
+    assert_presetn();
+    release_presetn();
+    apb_access(1'b0, STATUS, 32'h0, 1'b1, data, slverr, done);
+    if (!done || slverr || !data[1])
+      fail($sformatf("STATUS read right after presetn: done %0d, apb_slverr %0d, 0x%08h", done, slverr, data));
+
+    progress("presetn in the access phase of a write of one to stray");
+    fork
+      apb_access(1'b1, STATUS, 32'h2, 1'b0, data, slverr, done);
+      begin
+        @(posedge apb_enable);
+        @(posedge pclk);
+        #(4.0);
+        presetn = 1'b0;
+        presetn_fall_pclk_cycle = pclk_cycle;
+      end
+    join
+    release_presetn();
+    apb_access(1'b0, STATUS, 32'h0, 1'b1, data, slverr, done);
+    if (!done || slverr)
+      fail($sformatf("STATUS read right after presetn: done %0d, apb_slverr %0d", done, slverr));
+    progress($sformatf("the abandoned write was %0s", data[1] ? "dropped" : "executed"));
+    stray_expected = data[1];
+    if (stray_expected)
+      clear_stray();
+    check_stray(1'b0, "after writing 1 to stray");
+
+    progress("stray while pclk is in reset");
+    assert_presetn();
+    inject_stray_at(cycle + 4, {3'(N), 8'h33}, 4'($urandom_range(NODES - 1)));
+    release_presetn();
+    apb_access(1'b0, STATUS, 32'h0, 1'b1, data, slverr, done);
+    if (!done || slverr || !data[1])
+      fail($sformatf("STATUS read right after a stray during presetn: done %0d, apb_slverr %0d, 0x%08h",
+                     done, slverr, data));
+
+    progress("write of one to stray right after presetn");
+    assert_presetn();
+    release_presetn();
+    apb_access(1'b1, STATUS, 32'h2, 1'b1, data, slverr, done);
+    if (!done || slverr)
+      fail($sformatf("write of STATUS right after presetn: done %0d, apb_slverr %0d", done, slverr));
+    stray_expected = 1'b0;
+    check_stray(1'b0, "after writing 1 to stray right after presetn");
+
+    progress("stray in the first clk cycle after presetn rises");
+    assert_presetn();
+    release_presetn();
+    inject_stray_at(cycle + 1, {3'(7), 8'h77}, 4'($urandom_range(NODES - 1)));
+    apb_access(1'b0, STATUS, 32'h0, 1'b1, data, slverr, done);
+    if (!done || slverr || !data[1])
+      fail($sformatf("STATUS read after a stray in the first cycle after presetn: done %0d, apb_slverr %0d, 0x%08h",
+                     done, slverr, data));
   endtask
 
+  // Every stray sent here names an idle context.
   task automatic send_stray(input logic [10:0] tag, input logic [3:0] node);
     while (stray_count >= 64)
       @(posedge clk);
-    inject_stray(tag, node);
+    inject_stray(tag, node, 1'b1);
   endtask
 
   // Replied groups wait in the buffer behind a stalled drain while strays above N-1 name their elements.
@@ -2547,7 +2868,7 @@ module rmp_tb;
         delay_position[1] = send_length - 1;
         delay_stream[1] = send_index_first[send_length - 1] + 1;
       end
-      "random", "reset_apb": begin
+      "random", "reset_apb", "stray_reset_apb": begin
         latency_min = 20;
         latency_max = 200;
         latency_bunch = 1'b1;
@@ -2562,12 +2883,12 @@ module rmp_tb;
         latency_max = 60;
         append_set(40);
       end
-      "reset_clk": begin
+      "reset_clk", "stray_reset_clk": begin
         latency_min = 60;
         latency_max = 380;
         append_set(30);
       end
-      "stray": begin
+      "stray", "stray_flag": begin
         append_set(24);
       end
       "misaligned": begin
@@ -2598,6 +2919,7 @@ module rmp_tb;
     endcase
     if (latency_min == latency_max && $value$plusargs("latency=%d", latency_min))
       latency_max = latency_min;
+    stray_checks = test_name == "stray_flag" || test_name == "stray_reset_clk" || test_name == "stray_reset_apb";
     if (test_name == "onenode") begin
       round_robin_check = 1'b1;
       turnaround_measure = 1'b1;
@@ -2615,9 +2937,10 @@ module rmp_tb;
       "random": run_random();
       "credits": run_credits();
       "node_limits": run_node_limits();
-      "reset_clk": run_reset_clk();
-      "reset_apb": run_reset_apb();
+      "reset_clk", "stray_reset_clk": run_reset_clk();
+      "reset_apb", "stray_reset_apb": run_reset_apb();
       "stray": run_stray();
+      "stray_flag": run_stray_flag();
       "misaligned": run_misaligned();
       default: ;
     endcase
-- 
2.47.3

