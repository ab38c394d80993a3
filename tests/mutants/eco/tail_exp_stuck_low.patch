--- a/rtl/issue_sequencer.sv
+++ b/rtl/issue_sequencer.sv
@@ -210,7 +210,7 @@
 
   always_ff @(posedge tail_gclk) begin
     tail_pair <= enq_pair;
-    tail_exp <= enq_exp;
+    tail_exp <= 1'b0;
     tail_anchor <= enq_anchor;
     tail_dir <= enq_dir;
   end
