--- a/rtl/issue_sequencer.sv
+++ b/rtl/issue_sequencer.sv
@@ -171,7 +171,7 @@
   // the lanes read their words from the decision cycle to INTERVAL - 1 cycles after it
   assign in_flight = issue || interval != '0 || interval_tail;
   // a write waits only for a group in flight of its own direction that reads its word
-  assign commit_ok = !(entry_valid[0] && in_flight && head_dir == issue_dir
+  assign commit_ok = !(entry_valid[0] && in_flight && 1'b1
                        && reads_word(head_pair, head_exp, head_anchor, issue_group));
 
   // hazard copy of the write queue
