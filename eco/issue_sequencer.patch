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
@@ -198,6 +198,7 @@
     head_pair <= enq_head ? enq_pair : tail_pair;
     head_exp <= enq_head ? enq_exp : tail_exp;
     head_anchor <= enq_head ? enq_anchor : tail_anchor;
+    head_dir <= enq_head ? enq_dir : tail_dir;
   end
 
   clock_gate u_tail_gate (
@@ -211,6 +212,7 @@
     tail_pair <= enq_pair;
     tail_exp <= enq_exp;
     tail_anchor <= enq_anchor;
+    tail_dir <= enq_dir;
   end
 
   // the checks start after the first reset, because the registers that they read are unknown before it,
