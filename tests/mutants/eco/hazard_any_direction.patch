--- a/rtl/issue_sequencer.sv
+++ b/rtl/issue_sequencer.sv
@@ -128,7 +128,7 @@
   assign stage_dir = stage_current ? cur_dir : previous_dir;
 
   // only a write of the staged group's direction holds its issue
-  assign hazard = (entry_valid[0] && head_dir == stage_dir && reads_word(head_pair, head_exp, head_anchor, stage_group))
+  assign hazard = (entry_valid[0] && 1'b1 && reads_word(head_pair, head_exp, head_anchor, stage_group))
                || (entry_valid[1] && tail_dir == stage_dir && reads_word(tail_pair, tail_exp, tail_anchor, stage_group));
 
   // issue decision
