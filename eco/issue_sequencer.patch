--- a/rtl/issue_sequencer.sv
+++ b/rtl/issue_sequencer.sv
@@ -19,10 +19,7 @@
   input  logic [PAIR_BITS-1:0]  enq_pair,
   input  logic                  enq_exp,
   input  logic                  enq_anchor,
-  // the base revision holds issue in either direction, so only the eco reads enq_dir
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                  enq_dir,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic                  commit_ok,
   output logic                  issue,
   output logic [GROUP_BITS-1:0] issue_group,
@@ -62,9 +59,11 @@
   logic [PAIR_BITS-1:0] head_pair;
   logic                 head_exp;
   logic                 head_anchor;
+  logic                 head_dir;
   logic [PAIR_BITS-1:0] tail_pair;
   logic                 tail_exp;
   logic                 tail_anchor;
+  logic                 tail_dir;
   logic                 commit;
   logic                 enq_head;
   logic                 enq_tail;
@@ -128,8 +127,9 @@
   assign eligible = strobe_seen && (stage_current || stage_previous);
   assign stage_dir = stage_current ? cur_dir : previous_dir;
 
-  assign hazard = (entry_valid[0] && reads_word(head_pair, head_exp, head_anchor, stage_group))
-               || (entry_valid[1] && reads_word(tail_pair, tail_exp, tail_anchor, stage_group));
+  // only a write of the staged group's direction holds its issue
+  assign hazard = (entry_valid[0] && head_dir == stage_dir && reads_word(head_pair, head_exp, head_anchor, stage_group))
+               || (entry_valid[1] && tail_dir == stage_dir && reads_word(tail_pair, tail_exp, tail_anchor, stage_group));
 
   // issue decision
   // every term comes straight from a register, so issue drives its fanout with no logic in front
@@ -170,7 +170,9 @@
 
   // the lanes read their words from the decision cycle to INTERVAL - 1 cycles after it
   assign in_flight = issue || interval != '0 || interval_tail;
-  assign commit_ok = !(entry_valid[0] && in_flight && reads_word(head_pair, head_exp, head_anchor, issue_group));
+  // a write waits only for a group in flight of its own direction that reads its word
+  assign commit_ok = !(entry_valid[0] && in_flight && head_dir == issue_dir
+                       && reads_word(head_pair, head_exp, head_anchor, issue_group));
 
   // hazard copy of the write queue
   assign commit = entry_valid[0] && commit_ok;
@@ -198,6 +200,7 @@
     head_pair <= enq_head ? enq_pair : tail_pair;
     head_exp <= enq_head ? enq_exp : tail_exp;
     head_anchor <= enq_head ? enq_anchor : tail_anchor;
+    head_dir <= enq_head ? enq_dir : tail_dir;
   end
 
   clock_gate u_tail_gate (
@@ -211,6 +214,7 @@
     tail_pair <= enq_pair;
     tail_exp <= enq_exp;
     tail_anchor <= enq_anchor;
+    tail_dir <= enq_dir;
   end
 
   // the checks start after the first reset, because the registers that they read are unknown before it,
