diff --git a/constraints/prs_top.func.sdc b/constraints/prs_top.func.sdc
index 4e78ab0..af85efd 100644
--- a/constraints/prs_top.func.sdc
+++ b/constraints/prs_top.func.sdc
@@ -57,9 +57,12 @@ set_output_delay {*}$core_ref -min 0 $test_outputs
 set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
 
 # CORE RESET
-# rst_n is asynchronous and only enters reset_sync, whose second stage absorbs any
-# arrival, so the path is bounded to one core period and hold is not checked. It
-# takes no input delay, since one counted from the mean clock arrival would add
-# the tree's latency to a path that the bound already takes without it.
+# rst_n is asynchronous and enters reset_sync only at the first stage's D pin, on
+# both edges of the reset. The second stage absorbs any arrival, so the path is
+# bounded to one core period and hold is not checked. It takes no input delay,
+# since one counted from the mean clock arrival would add the tree's latency to a
+# path that the bound already takes without it. The synchronized reset, and the
+# forced clock-gate enables and SRAM inputs behind it, launch from the second
+# stage's clock edge and are timed as paths of core_clk.
 set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
 set_false_path -hold -from [get_ports rst_n]
diff --git a/constraints/prs_top.shift.sdc b/constraints/prs_top.shift.sdc
index 31d44af..c2d9fa2 100644
--- a/constraints/prs_top.shift.sdc
+++ b/constraints/prs_top.shift.sdc
@@ -39,7 +39,8 @@ set_output_delay {*}$axi_ref -max 3000 $axi_outputs
 set_output_delay {*}$axi_ref -min 0 $axi_outputs
 
 # CORE RESET
-# rst_n is asynchronous and only enters reset_sync, whose second stage absorbs any
-# arrival, so the path is bounded and hold is not checked
+# rst_n is asynchronous and enters reset_sync only at the first stage's D pin,
+# whose second stage absorbs any arrival, so the path is bounded and hold is not
+# checked
 set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
 set_false_path -hold -from [get_ports rst_n]
diff --git a/rtl/prs_tile.sv b/rtl/prs_tile.sv
index 56e552e..0a2efac 100644
--- a/rtl/prs_tile.sv
+++ b/rtl/prs_tile.sv
@@ -236,44 +236,47 @@ module prs_tile #(
     end
   end
 
+  // The disable condition is read at its current value, which at the edge where
+  // the reset ends is already released, so each property also requires the reset
+  // as sampled at that edge to be released.
   load_with_gate_open: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    !(|{load0, load1}) || root_enable
+    rst_n && reset_n |-> !(|{load0, load1}) || root_enable
   );
 
   result_with_gate_open: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    !res_valid || root_enable
+    rst_n && reset_n |-> !res_valid || root_enable
   );
 
   apply_with_gate_open: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    !(|{result_select, extract_pending, req_valid}) || root_enable
+    rst_n && reset_n |-> !(|{result_select, extract_pending, req_valid}) || root_enable
   );
 
   load_one_context: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    $onehot0(load0) && $onehot0(load1) && !(|(load0 & load1))
+    rst_n && reset_n |-> $onehot0(load0) && $onehot0(load1) && !(|(load0 & load1))
   );
 
   load_into_idle: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    !(|((load0 | load1) & ~idle))
+    rst_n && reset_n |-> !(|((load0 | load1) & ~idle))
   );
 
   result_for_waiting: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    !res_valid || |(result_target & waiting)
+    rst_n && reset_n |-> !res_valid || |(result_target & waiting)
   );
 
   retire_of_done: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    !ret_valid || |(retire_target & ctx_done)
+    rst_n && reset_n |-> !ret_valid || |(retire_target & ctx_done)
   );
 
   credit_in_range: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    credit_count <= 3'd4
+    rst_n && reset_n |-> credit_count <= 3'd4
   );
 
   // GATE RULES
@@ -287,43 +290,43 @@ module prs_tile #(
 
   root_shut_when_idle: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    &idle && !wake |=> !root_enable
+    rst_n && reset_n && &idle && !wake |=> !root_enable
   );
 
   request_gate_for_request: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    u_key_issue.request_enable && root_enable |=> req_valid
+    rst_n && reset_n && u_key_issue.request_enable && root_enable |=> req_valid
   );
 
   result_gate_for_result: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    u_result_apply.result_enable |-> res_valid
+    rst_n && reset_n && u_result_apply.result_enable |-> res_valid
   );
 
   extract_gate_after_hit: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    u_result_apply.extract_enable |-> $past(res_valid && res_hit)
+    rst_n && reset_n && u_result_apply.extract_enable |-> $past(res_valid && res_hit)
   );
 
   output_gate_after_retire: assert property (
     @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-    u_retire_port.output_enable |-> ret_valid || $past(ret_valid)
+    rst_n && reset_n && u_retire_port.output_enable |-> ret_valid || $past(ret_valid)
   );
 
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_gate_rules
     window_gate_on_load: assert property (
       @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-      g_context[c].u_context.u_window.window_enable |-> load0[c] || load1[c]
+      rst_n && reset_n && g_context[c].u_context.u_window.window_enable |-> load0[c] || load1[c]
     );
 
     parse_gate_on_load_or_result: assert property (
       @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-      g_context[c].u_context.parse_enable |-> load0[c] || load1[c] || $past(res_valid && res_ctx == 3'(c))
+      rst_n && reset_n && g_context[c].u_context.parse_enable |-> load0[c] || load1[c] || $past(res_valid && res_ctx == 3'(c))
     );
 
     vector_gate_on_load_or_append: assert property (
       @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
-      g_context[c].u_context.vector_enable |-> load0[c] || load1[c] || $past(res_valid && res_hit && res_ctx == 3'(c), 2)
+      rst_n && reset_n && g_context[c].u_context.vector_enable |-> load0[c] || load1[c] || $past(res_valid && res_hit && res_ctx == 3'(c), 2)
     );
 
     leaf_gates_open_in_reset: assert property (
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index 1c7012e..ea7d800 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,4 +1,4 @@
-// Reset synchronizer: asserts at once, releases on the second clock edge.
+// Reset synchronizer: asserts and releases on the second clock edge.
 module reset_sync (
   input  logic clk,
   input  logic rst_in_n,
@@ -9,13 +9,16 @@ module reset_sync (
   logic stage2_qn;
   logic stage1;
 
-  // Kit cells because scan flops have no asynchronous reset
+  // The reset enters as data, so that the output and every clock-gate enable
+  // and SRAM input behind it change only after a clock edge. The flops are the
+  // kit cells of release 1.1 with their asynchronous pins tied off, which keeps
+  // them off the scan chains and the change in metal.
   assign stage1 = ~stage1_qn;
 
   DFFASRHQNx1_ASAP7_75t_R u_stage1 (
     .CLK    (clk),
-    .D      (1'b1),
-    .RESETN (rst_in_n),
+    .D      (rst_in_n),
+    .RESETN (1'b1),
     .SETN   (1'b1),
     .QN     (stage1_qn)
   );
@@ -23,7 +26,7 @@ module reset_sync (
   DFFASRHQNx1_ASAP7_75t_R u_stage2 (
     .CLK    (clk),
     .D      (stage1),
-    .RESETN (rst_in_n),
+    .RESETN (1'b1),
     .SETN   (1'b1),
     .QN     (stage2_qn)
   );
diff --git a/tb/gate_checks.sv b/tb/gate_checks.sv
index 655e24e..bd67e28 100644
--- a/tb/gate_checks.sv
+++ b/tb/gate_checks.sv
@@ -7,7 +7,9 @@ module gate_watch (
   input logic enable_pin
 );
 
-  localparam int CORE_RESET_EDGES = 6;
+  // The synchronized reset asserts on the second or third edge at which rst_n
+  // is low, and the last gate behind the tile's root gate opens five edges later
+  localparam int CORE_RESET_EDGES = 8;
 
   string place;
   bit    axi_domain;
diff --git a/tb/prs_tb.sv b/tb/prs_tb.sv
index 5640937..2cbe0c0 100644
--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -160,12 +160,12 @@ module prs_tb;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.941;
 
-    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
-    $readmemh({"tests/cases/", test_name, "_segments.hex"}, segments);
-    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expected);
+    $readmemh({"build/eco/tests/cases/", test_name, "_script.hex"}, script);
+    $readmemh({"build/eco/tests/cases/", test_name, "_segments.hex"}, segments);
+    $readmemh({"build/eco/tests/cases/", test_name, "_expect.hex"}, expected);
     has_alternates = test_name == "tablewrite" || test_name == "resets";
     if (has_alternates)
-      $readmemh({"tests/cases/", test_name, "_alternates.hex"}, alternates);
+      $readmemh({"build/eco/tests/cases/", test_name, "_alternates.hex"}, alternates);
     allow_no_context = test_name == "saturate" || test_name == "mixed" ||
                        test_name == "tablewrite" || test_name == "order";
     test_mode = test_name == "bist";
@@ -199,6 +199,35 @@ module prs_tb;
     return $sformatf("window %0d (expected %h)", index, expected[index][207:0]);
   endfunction
 
+  // CORE RESET ENTRY
+  localparam int SYNC_WINDOW_PS = 20;  // setup or hold window taken for the synchronizer
+
+  int          reset_seed = 1;
+  logic [31:0] offset_state;
+  bit          core_reset_on = 1'b0;
+  bit          core_entering = 1'b0;
+  int          fall_edges = 0;   // rising edges of clk since rst_n fell
+  int          entry_edges = 2;  // the last of them after which a vector may leave
+  int          fall_delay_ps = 0;
+  int          fall_kinds [3] = '{default: 0};
+  int          late_falls = 0;
+  int          entry_vectors = 0;
+
+  initial begin
+    void'($value$plusargs("seed=%d", reset_seed));
+    offset_state = 32'h2545F491 ^ 32'(reset_seed) * 32'h9E3779B9;
+  end
+
+  always @(posedge clk)
+    fall_edges <= rst_n ? 0 : fall_edges + 1;
+
+  function automatic int draw(int range);
+    offset_state ^= offset_state << 13;
+    offset_state ^= offset_state >> 17;
+    offset_state ^= offset_state << 5;
+    return int'(offset_state % 32'(range));
+  endfunction
+
   // SCOREBOARD
   int  formed = 0;
   int  pointer = 0;
@@ -211,9 +240,6 @@ module prs_tb;
   int  delivered_total = 0;
   int  dropped_total = 0;
   int  lost_total = 0;
-  int  grace_from = 0;
-  int  grace_to = 0;
-  int  grace_until = -1;
 
   int  delivered_epoch = 0;
   int  dropped_epoch = 0;
@@ -279,18 +305,6 @@ module prs_tb;
       end
     end
 
-    // A vector already in the output registers as a core reset starts may still leave.
-    if (found < 0 && cycle <= grace_until) begin
-      for (int index = grace_from; index < grace_to; index++) begin
-        if (version_of(index, vector) != 0) begin
-          $display("note cycle %0d: %s left as the core reset started", cycle, describe(index));
-          grace_from = index + 1;
-          lost_total--;
-          return;
-        end
-      end
-    end
-
     if (found < 0) begin
       if (pointer < formed)
         error($sformatf("port %0d gave %h, which matches no window; next is %s",
@@ -309,6 +323,7 @@ module prs_tb;
 
     delivered_total++;
     delivered_epoch++;
+    entry_vectors += int'(core_entering);
     lookups_epoch += int'(vector[203:200]);
     end_count_epoch[vector[206:204] & 3'd3]++;
     latency[found] = cycle - formed_cycle[found];
@@ -352,9 +367,6 @@ module prs_tb;
   endtask
 
   task automatic lose_windows();
-    grace_from = pointer;
-    grace_to = formed;
-    grace_until = cycle + 2;
     lost_total += formed - pointer;
     pointer = formed;
     delivered_epoch = 0;
@@ -420,7 +432,6 @@ module prs_tb;
   bit  axi_reset_request = 1'b0;
   int  axi_reset_length = 0;
   int  axi_reset_left = 0;
-  int  core_reset_age = 0;
 
   bit  hs_aw, hs_w, hs_b, hs_ar, hs_r;
   bit  last_bvalid = 1'b0;
@@ -436,6 +447,18 @@ module prs_tb;
   int  any_slverr = 0;
   int  aborted = 0;
 
+  // table writes open at a core reset, by cycles from the handshake to the operation
+  localparam int CUT_FIRST = -8;
+  localparam int CUT_LAST  = 40;
+  bit           cut_open = 1'b0;
+  int           cut_cycle = 0;
+  int           cut_slverr [CUT_FIRST:CUT_LAST] = '{default: 0};
+  int           cut_okay   [CUT_FIRST:CUT_LAST] = '{default: 0};
+  bit           repair_pending = 1'b0;
+  logic [127:0] repair;
+  logic [2:0]   written_version = '0;
+  int           repairs = 0;
+
   function automatic bit transfer_is_write();
     return transfer[127:120] == OP_WRITE || transfer[127:120] == OP_WRITE_READ;
   endfunction
@@ -445,6 +468,17 @@ module prs_tb;
     logic [15:0] address;
     logic [31:0] data;
     transfer = axi_queue.pop_front();
+    cut_open = 1'b0;
+
+    // The word of a table write that a core reset cut is written again just
+    // ahead of the write that sets parse_enable, and no other word is.
+    if (repair_pending && transfer[127:120] == OP_WRITE && transfer[111:96] == REG_CTRL && transfer[64]) begin
+      axi_queue.push_front(transfer);
+      transfer = repair;
+      repair_pending = 1'b0;
+      repairs++;
+    end
+
     op = transfer[127:120];
     address = transfer[111:96];
     data = transfer[95:64];
@@ -489,11 +523,31 @@ module prs_tb;
                       s_axi_bresp, flags[1:0]));
     end
 
+    if (cut_open && address >= 16'h1000 && cut_cycle - accept_cycle >= CUT_FIRST &&
+        cut_cycle - accept_cycle <= CUT_LAST) begin
+      if (s_axi_bresp == 2'd2)
+        cut_slverr[cut_cycle - accept_cycle]++;
+      else
+        cut_okay[cut_cycle - accept_cycle]++;
+    end
+    if (s_axi_bresp == 2'd2 && address >= 16'h1000 && (flags & FLAG_ANY_RESPONSE)) begin
+      repair = transfer;
+      repair[119:112] = 8'h00;
+      repair_pending = 1'b1;
+      written_version = transfer[6:4];
+    end
+
     if (s_axi_bresp == 2'd0) begin
       if (transfer[127:120] == OP_WRITE && transfer[6:4] != 0)
         version_mask = transfer[6:4];
-      if (address == REG_CTRL && data[0] && !data[1])
+      if (address == REG_CTRL && data[0] && !data[1]) begin
         enable_known = 1'b1;
+
+        // Once parsing is enabled, every bank must hold the cut word as written.
+        if (written_version != 0)
+          version_mask = written_version;
+        written_version = '0;
+      end
       if (address >= 16'h1000 && rst_n) begin
         elapsed = response_wait;
         if (flags & FLAG_ASYNC) begin
@@ -568,7 +622,7 @@ module prs_tb;
       error("a read was taken ahead of a waiting write");
     if ((s_axi_awready || s_axi_arready) && axi_busy && ((!aw_open && b_open) || (!ar_open && r_open)))
       error("ready raised before the previous response was taken");
-    if (core_reset_age >= 4 && (s_axi_awready || s_axi_arready))
+    if (core_reset_on && fall_edges >= entry_edges + 3 && (s_axi_awready || s_axi_arready))
       error("ready raised while the core is in reset");
 
     if (last_bvalid && (!s_axi_bvalid || s_axi_bresp != last_bresp))
@@ -831,9 +885,7 @@ module prs_tb;
       end
 
       OP_CORE_RESET: begin
-        rst_n = 1'b0;
-        core_reset_left = int'(argument);
-        lose_windows();
+        fall_core_reset(int'(argument));
         consumed = 1'b0;
         pc++;
       end
@@ -985,6 +1037,43 @@ module prs_tb;
       error("the run has no pair on an idle block");
   endtask
 
+  task automatic report_core_resets();
+    string slverr = "";
+    string okay = "";
+    int last_cut = CUT_FIRST - 1;
+    int first_okay = CUT_LAST + 1;
+    for (int offset = CUT_FIRST; offset <= CUT_LAST; offset++) begin
+      if (cut_slverr[offset] != 0) begin
+        slverr = {slverr, $sformatf(" %0d", offset)};
+        last_cut = offset;
+      end
+      if (cut_okay[offset] != 0) begin
+        okay = {okay, $sformatf(" %0d", offset)};
+        if (offset > 0 && offset < first_okay)
+          first_okay = offset;
+      end
+    end
+    $display("core resets, seed %0d: rst_n fell %0d times just before a rising edge of clk, %0d just after one, %0d anywhere",
+             reset_seed, fall_kinds[0], fall_kinds[1], fall_kinds[2]);
+    $display("falls in the window of an edge: %0d; vectors that left while the core entered reset: %0d",
+             late_falls, entry_vectors);
+    $display("table writes open at a core reset, cycles from the handshake: SLVERR at%s; OKAY at%s",
+             slverr, okay);
+    $display("cut table words written again before parse_enable: %0d", repairs);
+
+    if (fall_kinds[0] == 0 || fall_kinds[1] == 0 || fall_kinds[2] == 0)
+      error("rst_n did not fall in every part of the clock cycle");
+    if (entry_vectors == 0)
+      error("no vector left while the core entered reset");
+    if (repairs == 0)
+      error("no cut table word was written again");
+    if (last_cut < 0 || first_okay > CUT_LAST)
+      error("the core resets did not cover a table write from its handshake to its response");
+    for (int offset = 0; offset <= last_cut; offset++)
+      if (cut_slverr[offset] == 0)
+        error($sformatf("no table write was cut %0d cycles after its handshake", offset));
+  endtask
+
   task automatic report();
     if (test_name == "latency")
       report_latency();
@@ -1013,6 +1102,7 @@ module prs_tb;
                groups_old);
       if (any_slverr == 0 || aborted == 0)
         error("no transfer was cut by a core reset or an AXI reset");
+      report_core_resets();
     end
     if (test_name == "bist")
       report_sweep();
@@ -1053,6 +1143,40 @@ module prs_tb;
   always @(posedge s_axi_aclk)
     axi_reset_edges <= s_axi_aresetn ? 0 : axi_reset_edges + 1;
 
+  // CORE RESET ASSERTION
+  // rst_n falls a drawn number of picoseconds after a falling edge of clk, just
+  // before or just after the next rising edge or anywhere in the cycle. No
+  // simulation can show a clock pulse clipped by the fall, so a netlist check
+  // covers that fault, and these resets test that the tables are kept. The low
+  // time is counted from the fall and ends on a falling edge.
+  task automatic fall_core_reset(int length);
+    int low_ps = period_ps - high_ps;
+    int kind = draw(3);
+    case (kind)
+      0: fall_delay_ps = low_ps - 1 - draw(8);
+      1: fall_delay_ps = low_ps + 1 + draw(8);
+      default: fall_delay_ps = 1 + draw(period_ps - 1);
+    endcase
+    if (fall_delay_ps == low_ps)
+      fall_delay_ps++;
+    fall_kinds[kind]++;
+
+    // a fall in the window of the next edge may enter reset one edge later
+    entry_edges = low_ps - fall_delay_ps > 0 && low_ps - fall_delay_ps <= SYNC_WINDOW_PS ? 3 : 2;
+    late_falls += int'(entry_edges == 3);
+    core_reset_left = length + 1;
+    cut_open = axi_busy && transfer_is_write() && transfer[111:96] >= 16'h1000;
+    cut_cycle = cycle;
+    fork
+      begin
+        #(real'(fall_delay_ps) / 1000.0);
+        rst_n = 1'b0;
+        core_reset_on = 1'b1;
+        core_entering = 1'b1;
+      end
+    join_none
+  endtask
+
   // CORE RESET RELEASE
 `ifdef RESET_WINDOW
   // rst_n rises 1 ps after a clk edge, inside the first synchronizer stage's
@@ -1118,6 +1242,12 @@ module prs_tb;
   always @(negedge clk) begin
     bit consumed;
     version_history[cycle <= CYCLE_LIMIT ? cycle : CYCLE_LIMIT] = version_mask;
+
+    // the core's registers have taken the reset, and the windows left are lost
+    if (core_entering && fall_edges > entry_edges) begin
+      core_entering = 1'b0;
+      lose_windows();
+    end
     monitor();
 
     if (cycle > CYCLE_LIMIT) begin
@@ -1143,10 +1273,11 @@ module prs_tb;
 
       if (core_reset_left > 0) begin
         core_reset_left--;
-        if (core_reset_left == 0)
+        if (core_reset_left == 0) begin
           release_core_reset();
+          core_reset_on = 1'b0;
+        end
       end
-      core_reset_age = rst_n ? 0 : core_reset_age + 1;
 
       drive_idle();
       consumed = hold_script;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index e63e38f..8972bca 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -62,6 +62,11 @@ TAG_CONTEXT = 0x80
 # cycles after rst_n rises in which the receive bus is still ignored
 RX_IGNORED_AFTER_RESET = 3
 
+# rst_n falls inside the cycle after its operation, and rises on the falling
+# edge of clk that follows the low time counted from the fall
+CORE_RESET_CYCLES = 8
+RESET_FALL_CYCLES = 1
+
 WIRE_BYTES_PER_CYCLE = 800e9 / 8 / 1.0625e9
 WIRE_OVERHEAD = 20
 
@@ -407,10 +412,10 @@ class Script:
     def mark(self, code):
         self.record(OP_MARK, 0, code)
 
-    def core_reset(self, cycles=8):
+    def core_reset(self, cycles=CORE_RESET_CYCLES):
         self.record(OP_CORE_RESET, 0, cycles)
         self.block.core_reset()
-        self.reset_cycles = cycles + RX_IGNORED_AFTER_RESET
+        self.reset_cycles = cycles + RESET_FALL_CYCLES + RX_IGNORED_AFTER_RESET
 
     def axi_reset(self, cycles=2):
         self.record(OP_AXI_RESET, 0, cycles)
@@ -741,23 +746,30 @@ def run_tablewrite():
     return script
 
 
-# The cut action write is queued a few cycles into traffic just under line rate. The banks
+# The cut table write is queued a few cycles into traffic just under line rate. The banks
 # then take the word in different cycles, where saturation would hold them all idle for the
-# same one. The delays cover the whole write.
+# same one. The delays cover the whole write, and every third reset is longer than the minimum.
 CUT_WRITE_START = 12
 CUT_WRITE_DELAYS = range(1, 29)
 CUT_WRITE_RATE = 0.9
 
-# Packets in a row after the rewrite, enough that every bank serves the rewritten word.
+# Packets in a row after the reset, enough that every bank serves the cut word.
 BANK_PROBE_PACKETS = 32
 
+# Core resets in mid-traffic at a drawn cycle of a stream, every other one longer than the
+# minimum by a drawn number of cycles.
+MID_TRAFFIC_RESETS = 16
+LONGEST_EXTRA_CYCLES = 24
+
 
 def run_resets():
     script = Script("resets")
     script.versions = vxlan_versions()
     script.alternates = []
     script.setup(RUN_CONFIG)
+    rng = random.Random(8)
     serial = 1
+    released = CORE_RESET_CYCLES + RESET_FALL_CYCLES
 
     def traffic(count, rate=BACKGROUND_RATE, hooks=None):
         nonlocal serial
@@ -772,20 +784,33 @@ def run_resets():
             serial += 1
             script.beat(0x1, 0x2, pieces + [None, None])
 
+    # The tables are kept, so only the parse settings and parse_enable are written.
     def access_after_reset(s):
         s.read(model.REG_CTRL, asynchronous=True)
         s.write(model.REG_PARSE_CFG, RUN_CONFIG.word(), asynchronous=True)
         s.write(model.REG_CTRL, 1, asynchronous=True)
 
+    def reset_of(cycles):
+        return lambda s: s.core_reset(cycles)
+
     # core reset alone in mid-traffic
-    traffic(200, hooks={100: lambda s: s.core_reset(), 108: access_after_reset})
+    traffic(200, hooks={100: reset_of(CORE_RESET_CYCLES), 100 + released: access_after_reset})
     script.drain()
     script.check()
     script.read_counters(["RX_STARTS", "DROP_RUNT", "DROP_EXTRA_START", "ERR_FRAMING"])
 
-    # the receive bus is ignored only in the first cycle after a core reset
+    # more of them, at the minimum length and longer
+    for trial in range(MID_TRAFFIC_RESETS):
+        cycles = CORE_RESET_CYCLES + (rng.randrange(1, LONGEST_EXTRA_CYCLES) if trial % 2 else 0)
+        at = rng.randrange(30, 60)
+        traffic(at + cycles + 40, hooks={at: reset_of(cycles),
+                                        at + cycles + RESET_FALL_CYCLES: access_after_reset})
+        script.drain()
+        script.check()
+
+    # beats are taken again from the fourth edge after rst_n rises
     script.core_reset()
-    script.idle(8)
+    script.idle(released)
     script.read(model.REG_CTRL, asynchronous=True)
     lone_packets(RX_IGNORED_AFTER_RESET + 3)
     script.idle(16)
@@ -804,7 +829,7 @@ def run_resets():
             script.write(address, script.block.actions[E_UDP], asynchronous=True, any_response=True)
         script.idle(delay)
         script.core_reset()
-        script.idle(8)
+        script.idle(released)
         access_after_reset(script)
         lone_packets(RX_IGNORED_AFTER_RESET + 1)
         script.drain()
@@ -836,32 +861,40 @@ def run_resets():
         script.mark(MARK_GROUP_END)
         script.write(model.action_address(E_VXLAN), VXLAN_OLD.word(), version=VERSION_OLD)
 
-    # core reset in each cycle of an action write under load, then the word is written again
-    # before parse_enable, and every bank must give the new action (DR-17)
-    words = [(VXLAN_OLD, VERSION_OLD), (VXLAN_NEW, VERSION_NEW)]
-    address = model.action_address(E_VXLAN)
-    for delay in CUT_WRITE_DELAYS:
-        action, version = words[delay % 2]
-
-        def cut_write(s, action=action, version=version):
-            s.write(address, action.word(), asynchronous=True, any_response=True, version=version)
-
-        traffic(CUT_WRITE_START + delay + 4, rate=CUT_WRITE_RATE,
-                hooks={CUT_WRITE_START: cut_write, CUT_WRITE_START + delay: lambda s: s.core_reset()})
-        script.idle(RX_IGNORED_AFTER_RESET + 8)
-        script.write(address, action.word(), version=version)
-        script.write(model.REG_PARSE_CFG, RUN_CONFIG.word())
-        script.write(model.REG_CTRL, 1)
-        traffic(BANK_PROBE_PACKETS, rate=None)
-        script.drain()
-        script.check()
+    # Core reset in each cycle of a table write under load, first of the VXLAN action word,
+    # then of the match word that holds the entry's bit for key byte 2. Only the parse settings
+    # and parse_enable are written after the reset, and the bench writes a word answered SLVERR
+    # again ahead of parse_enable (DR-17). Every bank must then give the version last written.
+    def cut_writes(address, words):
+        for delay in CUT_WRITE_DELAYS:
+            word, version = words[delay % 2]
+            cycles = CORE_RESET_CYCLES + (delay if delay % 3 == 0 else 0)
+
+            def cut_write(s, word=word, version=version):
+                s.write(address, word, asynchronous=True, any_response=True, version=version)
+
+            traffic(CUT_WRITE_START + delay + 4, rate=CUT_WRITE_RATE,
+                    hooks={CUT_WRITE_START: cut_write, CUT_WRITE_START + delay: reset_of(cycles)})
+            script.idle(script.reset_cycles)
+            script.write(model.REG_PARSE_CFG, RUN_CONFIG.word())
+            script.write(model.REG_CTRL, 1)
+            traffic(BANK_PROBE_PACKETS, rate=None)
+            script.drain()
+            script.check()
+
+    cut_writes(model.action_address(E_VXLAN),
+               [(VXLAN_OLD.word(), VERSION_OLD), (VXLAN_NEW.word(), VERSION_NEW)])
+    byte2 = VXLAN_PORT & 0xFF
+    live = script.block.match[2][byte2]
+    cut_writes(model.match_address(2, byte2),
+               [(live, VERSION_OLD), (live & ~(1 << E_VXLAN), VERSION_DISABLED)])
 
     # both resets together in mid-traffic
     def both_now(s):
         s.core_reset()
         s.axi_reset()
 
-    traffic(200, hooks={80: both_now, 88: access_after_reset})
+    traffic(200, hooks={80: both_now, 80 + released: access_after_reset})
     finish_counters(script, checked=False)
     return script
 
