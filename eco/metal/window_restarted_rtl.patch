diff -ruN a/rtl/corner_turn.sv b/rtl/corner_turn.sv
--- a/rtl/corner_turn.sv
+++ b/rtl/corner_turn.sv
@@ -20,7 +20,8 @@
   output logic [767:0]          stage_data,
   output logic                  late_drop,
   output logic                  window_drop,
-  output logic                  group_drop
+  output logic                  group_drop,
+  output logic                  window_restart
 );
 
   localparam int GROUPS = 6 * LANES;
@@ -354,6 +355,9 @@
     end
   end
 
+  // the registered restart comes a cycle after the beat's decision, as the drop pulses do
+  assign window_restart = write_restart;
+
   assign wr_en = store || write_busy;
   assign wr_addr = write_busy ? write_address + 9'(write_word) : store_address;
 
diff -ruN a/rtl/ingress_parser.sv b/rtl/ingress_parser.sv
--- a/rtl/ingress_parser.sv
+++ b/rtl/ingress_parser.sv
@@ -34,6 +34,7 @@
   input  logic                    late_drop,
   input  logic                    window_drop,
   input  logic                    group_drop,
+  input  logic                    window_restart,
   input  logic                    group_issued,
   input  logic                    strobe_seen,
   input  logic [1:0]              cur_symbol,
@@ -90,6 +91,7 @@
   logic [15:0]  group_drops;
   logic [15:0]  bad_beats;
   logic [15:0]  groups_issued;
+  logic         window_restarted;
 
   // beat register
   assign beat_load = rd_valid && rd_ready;
@@ -255,8 +257,20 @@
     end
   end
 
-  assign status_report = {9'd0, up_enable, down_enable, cur_dir, cur_symbol, strobe_seen, coef_unconfirmed,
-                          groups_issued, bad_beats, group_drops, window_drops, late_drops};
+  // window restart flag
+  // on the free clock, because the metal revision takes its flop from a spare on an ungated leaf
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_restarted <= 1'b0;
+    end else if (clear_counters) begin
+      window_restarted <= 1'b0;
+    end else if (window_restart) begin
+      window_restarted <= 1'b1;
+    end
+  end
+
+  assign status_report = {8'd0, window_restarted, up_enable, down_enable, cur_dir, cur_symbol, strobe_seen,
+                          coef_unconfirmed, groups_issued, bad_beats, group_drops, window_drops, late_drops};
 
   // the checks start after the first reset, because the registers that they read are unknown before it,
   // whatever level the reset pin shows
@@ -267,6 +281,7 @@
     reset_seen <= reset_seen || rst_n === 1'b0;
     if (reset_seen && rst_n === 1'b1) begin
       assert (!smp_ready || smp_valid);
+      assert (!(clear_counters && window_restart));
     end
   end
 `endif
diff -ruN a/rtl/vpc_slice.sv b/rtl/vpc_slice.sv
--- a/rtl/vpc_slice.sv
+++ b/rtl/vpc_slice.sv
@@ -62,6 +62,7 @@
   logic         late_drop;
   logic         window_drop;
   logic         group_drop;
+  logic         window_restart;
   logic         strobe_seen;
   logic [1:0]   cur_symbol;
   logic         cur_dir;
@@ -149,6 +150,7 @@
     .late_drop(late_drop),
     .window_drop(window_drop),
     .group_drop(group_drop),
+    .window_restart(window_restart),
     .group_issued(issue),
     .strobe_seen(strobe_seen),
     .cur_symbol(cur_symbol),
@@ -175,7 +177,8 @@
     .stage_data(stage_data),
     .late_drop(late_drop),
     .window_drop(window_drop),
-    .group_drop(group_drop)
+    .group_drop(group_drop),
+    .window_restart(window_restart)
   );
 
   // issue
