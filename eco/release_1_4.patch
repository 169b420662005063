diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index 814b460..ea7d800 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,23 +1,20 @@
-// Reset synchronizer: asserts on the second clock edge and holds the reset for at least five cycles.
+// Reset synchronizer: asserts and releases on the second clock edge.
 module reset_sync (
   input  logic clk,
   input  logic rst_in_n,
   output logic rst_out_n
 );
 
-  logic       stage1_qn;
-  logic       stage2_qn;
-  logic       stage2_d;
-  logic       in_reset_n;                 // synchronized reset, active low
-  logic [3:0] held;                       // cycles in reset, as a thermometer
-  logic [3:1] held_d;
-  logic       hold;                       // in reset for fewer than four cycles
+  logic stage1_qn;
+  logic stage2_qn;
+  logic stage1;
 
-  // SYNCHRONIZER
   // The reset enters as data, so that the output and every clock-gate enable
   // and SRAM input behind it change only after a clock edge. The flops are the
   // kit cells of release 1.1 with their asynchronous pins tied off, which keeps
-  // them off the scan chains.
+  // them off the scan chains and the change in metal.
+  assign stage1 = ~stage1_qn;
+
   DFFASRHQNx1_ASAP7_75t_R u_stage1 (
     .CLK    (clk),
     .D      (rst_in_n),
@@ -28,80 +25,12 @@ module reset_sync (
 
   DFFASRHQNx1_ASAP7_75t_R u_stage2 (
     .CLK    (clk),
-    .D      (stage2_d),
+    .D      (stage1),
     .RESETN (1'b1),
     .SETN   (1'b1),
     .QN     (stage2_qn)
   );
 
-  INVx1_ASAP7_75t_R u_out_inv (
-    .A (stage2_qn),
-    .Y (in_reset_n)
-  );
-
-  assign rst_out_n = in_reset_n;
-
-  // STRETCHER
-  // A low level of rst_n that the first stage samples at a single edge would
-  // give a one-cycle reset, which reaches the top but not the last tile
-  // registers. The second stage therefore stays low until it has been low for
-  // five cycles. held fills with ones while the reset is asserted and clears in
-  // the first cycle after it ends. It counts only from that cleared state, so at
-  // power-up, when it starts at random, rst_n itself must last the five cycles.
-  // Each cell is one that the spare groups beside the second stage hold, so that
-  // the stretcher could be added to a routed block in metal.
-  DFFHQNx1_ASAP7_75t_R u_held0 (
-    .CLK (clk),
-    .D   (in_reset_n),
-    .QN  (held[0])
-  );
-
-  NAND2x1_ASAP7_75t_R u_fill1 (
-    .A (stage2_qn),
-    .B (held[0]),
-    .Y (held_d[1])
-  );
-
-  DFFHQNx1_ASAP7_75t_R u_held1 (
-    .CLK (clk),
-    .D   (held_d[1]),
-    .QN  (held[1])
-  );
-
-  NAND2x1_ASAP7_75t_R u_fill2 (
-    .A (stage2_qn),
-    .B (held[1]),
-    .Y (held_d[2])
-  );
-
-  DFFHQNx1_ASAP7_75t_R u_held2 (
-    .CLK (clk),
-    .D   (held_d[2]),
-    .QN  (held[2])
-  );
-
-  NAND2x1_ASAP7_75t_R u_fill3 (
-    .A (stage2_qn),
-    .B (held[2]),
-    .Y (held_d[3])
-  );
-
-  DFFHQNx1_ASAP7_75t_R u_held3 (
-    .CLK (clk),
-    .D   (held_d[3]),
-    .QN  (held[3])
-  );
-
-  NOR2x1_ASAP7_75t_R u_hold_nor (
-    .A (in_reset_n),
-    .B (held[3]),
-    .Y (hold)
-  );
-
-  NOR2x1_ASAP7_75t_R u_stage2_nor (
-    .A (stage1_qn),
-    .B (hold),
-    .Y (stage2_d)
-  );
+  assign rst_out_n = ~stage2_qn;
 
 endmodule
