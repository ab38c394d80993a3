--- a/model/vpc_model.sv
+++ b/model/vpc_model.sv
@@ -52,6 +52,7 @@
     int symbol;
     bit upstream;
     bit [1:0] control;
+    bit window_restarted;
   } status_t;
 
   // beat layout
@@ -132,6 +133,7 @@
     beat[83:82] = 2'(s.symbol);
     beat[84] = s.upstream;
     beat[86:85] = s.control;
+    beat[87] = s.window_restarted;
     return beat;
   endfunction
 
@@ -147,20 +149,21 @@
     s.symbol = int'(beat[83:82]);
     s.upstream = beat[84];
     s.control = beat[86:85];
+    s.window_restarted = beat[87];
     return s;
   endfunction
 
   function automatic string status_text(status_t s);
-    return $sformatf("late %0d window %0d group %0d bad %0d issued %0d unconfirmed %0d seen %0d symbol %0d up %0d control %0d",
+    return $sformatf("late %0d window %0d group %0d bad %0d issued %0d unconfirmed %0d seen %0d symbol %0d up %0d control %0d restarted %0d",
                      s.late_drops, s.window_drops, s.group_drops, s.bad_beats, s.groups_issued,
-                     s.coef_unconfirmed, s.strobe_seen, s.symbol, s.upstream, s.control);
+                     s.coef_unconfirmed, s.strobe_seen, s.symbol, s.upstream, s.control, s.window_restarted);
   endfunction
 
   function automatic bit status_equal(status_t a, status_t b);
     return a.late_drops == b.late_drops && a.window_drops == b.window_drops && a.group_drops == b.group_drops
         && a.bad_beats == b.bad_beats && a.groups_issued == b.groups_issued
         && a.coef_unconfirmed == b.coef_unconfirmed && a.strobe_seen == b.strobe_seen && a.symbol == b.symbol
-        && a.upstream == b.upstream && a.control == b.control;
+        && a.upstream == b.upstream && a.control == b.control && a.window_restarted == b.window_restarted;
   endfunction
 
   function automatic int saturate(int count);
@@ -345,10 +348,12 @@
     bit exact;
     bit [1:0] controls [$];
     bit unconfirmed [$];
+    bit restarted [$];
     bit [3:0] strobe_states [$];
   endclass
 
   class slice_model;
+    bit metal;
     coef_image coef;
     bit [1:0] control;
     bit coef_unconfirmed;
@@ -357,6 +362,7 @@
     int group_drops;
     int bad_beats;
     int groups_issued;
+    bit window_restarted;
 
     bit strobe_seen;
     int symbol;
@@ -393,6 +399,7 @@
       group_drops = 0;
       bad_beats = 0;
       groups_issued = 0;
+      window_restarted = 0;
       strobe_seen = 0;
       symbol = 0;
       upstream = 0;
@@ -429,6 +436,7 @@
       s.symbol = symbol;
       s.upstream = upstream;
       s.control = control;
+      s.window_restarted = window_restarted;
       return s;
     endfunction
 
@@ -528,6 +536,7 @@
               group_drops = 0;
               bad_beats = 0;
               groups_issued = 0;
+              set_restarted(0);
             end
           end else begin
             bad_beats++;
@@ -540,6 +549,7 @@
           r.exact = 0;
           r.controls.push_back(control);
           r.unconfirmed.push_back(coef_unconfirmed);
+          r.restarted.push_back(window_restarted);
           r.strobe_states.push_back(strobe_state());
           requests.push_back(r);
         end
@@ -561,6 +571,7 @@
         if (!window_open || (held_groups() == 0 && d >= SLOTS && d < BEHIND)) begin
           window_open = 1;
           head = n;
+          set_restarted(metal);
           store(n, line, tones, index);
           return 1;
         end
@@ -587,6 +598,15 @@
       end
     endfunction
 
+    // the metal revision's sticky flag, with every value that a waiting request may report
+    function void set_restarted(bit value);
+      if (value == window_restarted)
+        return;
+      window_restarted = value;
+      foreach (requests[r])
+        requests[r].restarted.push_back(value);
+    endfunction
+
     function void store(int n, int line, tone_set_t tones, int index);
       if (slot[n] == null)
         slot[n] = new(n);
@@ -775,6 +795,7 @@
 
   class core_model;
     bit eco;
+    bit metal;
     // victim i of a lane has its result in D + first_result + 28 i
     int first_result;
 
@@ -837,6 +858,25 @@
     longint decisions [$];
     longint cycle;
 
+    int late_drops;
+    int window_drops;
+    int group_drops;
+    int bad_beats;
+    int groups_issued;
+    bit coef_unconfirmed;
+    bit [1:0] control;
+    bit window_restarted;
+    bit late_pulse;
+    bit window_pulse;
+    bit group_pulse;
+    bit restart_pulse;
+    longint examine_cycle;
+    longint restart_cycle;
+    longint clear_cycle;
+    longint status_cycle;
+    longint issue_cycle;
+    longint staging_drop_cycle;
+
     function new(bit eco_revision);
       eco = eco_revision;
       first_result = 37;
@@ -890,6 +930,35 @@
       status_room_issue = 0;
       egress_room = 0;
       decisions.delete();
+      late_drops = 0;
+      window_drops = 0;
+      group_drops = 0;
+      bad_beats = 0;
+      groups_issued = 0;
+      coef_unconfirmed = 1;
+      control = 2'b11;
+      window_restarted = 0;
+      late_pulse = 0;
+      window_pulse = 0;
+      group_pulse = 0;
+      restart_pulse = 0;
+    endfunction
+
+    // the report as the registers stand in the cycle of its egress write
+    function logic [127:0] status_word();
+      status_t s;
+      s.late_drops = late_drops;
+      s.window_drops = window_drops;
+      s.group_drops = group_drops;
+      s.bad_beats = bad_beats;
+      s.groups_issued = groups_issued;
+      s.coef_unconfirmed = coef_unconfirmed;
+      s.strobe_seen = strobe_seen;
+      s.symbol = symbol;
+      s.upstream = upstream;
+      s.control = control;
+      s.window_restarted = metal && window_restarted;
+      return status_beat(s);
     endfunction
 
     // whether a queued write changes a word that group k reads
@@ -921,7 +990,7 @@
     endfunction
 
     function void step(bit fifo_valid, logic [127:0] fifo_data, bit strobe, int strobe_symbol, bit strobe_upstream,
-                       int read_pointer, output core_events_t e);
+                       int read_pointer, output core_events_t e, output logic [127:0] word);
       int kind, beat_line, beat_group, beat_symbol, n, d, head_symbol;
       bit sample, smp_valid, coefficient, status_request, enq, enq_head, enq_tail;
       bit current, previous, eligible, stage_upstream, hazard, decide, in_flight, commit;
@@ -931,6 +1000,7 @@
       bit [7:0] head_row, candidates;
       bit [VICTIMS-1:0] done;
       bit write, status_new, finish;
+      bit configuration, bad, clear, group_drop;
       int committed, next_pointer;
 
       // parser
@@ -943,6 +1013,9 @@
       coefficient = beat_valid && kind == COEF_BEAT;
       status_request = beat_valid && kind == STATUS_BEAT;
       enq = coefficient && !entry_valid[1];
+      configuration = beat_valid && kind == CONFIG_BEAT;
+      bad = (sample && !smp_valid) || (configuration && int'(beat[125:122]) > COMMAND_REGISTER);
+      clear = configuration && int'(beat[125:122]) == COMMAND_REGISTER && beat[1];
 
       // decision and write commit
       current = stage_symbol == symbol;
@@ -1017,6 +1090,46 @@
       status_new = status_request && !status_pending;
       committed = used + reserved + int'(status_pending);
 
+      word = e.write_status ? status_word() : '0;
+      if (e.write_status)
+        status_cycle = cycle;
+
+      // next state: status registers
+      group_drop = discard_pending || e.staging_drop || (e.flush_discard && head_row != 0);
+      if (clear) begin
+        late_drops = 0;
+        window_drops = 0;
+        group_drops = 0;
+        bad_beats = 0;
+        groups_issued = 0;
+        window_restarted = 0;
+        clear_cycle = cycle;
+      end else begin
+        late_drops = saturate(late_drops + int'(late_pulse));
+        window_drops = saturate(window_drops + int'(window_pulse));
+        group_drops = saturate(group_drops + int'(group_pulse));
+        bad_beats = saturate(bad_beats + int'(bad));
+        groups_issued = (groups_issued + int'(issue)) % 65536;
+      end
+      if (restart_pulse)
+        window_restarted = 1;
+      late_pulse = e.late;
+      window_pulse = e.window;
+      group_pulse = group_drop;
+      restart_pulse = store && restart;
+      if (beat_new)
+        examine_cycle = cycle;
+      if (store && restart)
+        restart_cycle = cycle;
+      if (issue)
+        issue_cycle = cycle;
+      if (e.staging_drop)
+        staging_drop_cycle = cycle;
+      if (configuration && int'(beat[125:122]) == COMMAND_REGISTER && beat[0])
+        coef_unconfirmed = 0;
+      if (configuration && int'(beat[125:122]) == CONTROL_REGISTER)
+        control = beat[1:0];
+
       // next state: egress
       if (issue)
         decisions.push_back(cycle);
--- a/tb/cycle_probe.sv
+++ b/tb/cycle_probe.sv
@@ -42,6 +42,8 @@
 
   final begin
     $display("CYCLE MODEL compared %0d core cycles", compared);
+    $display("CYCLE MODEL compared %0d egress writes at the port, %0d of them status words",
+             vpc_slice_tb.bench.egress_compared, vpc_slice_tb.bench.status_compared);
   end
 
 endmodule
--- a/tb/vpc_slice_tb.sv
+++ b/tb/vpc_slice_tb.sv
@@ -59,6 +59,15 @@
   core_model cycle_model;
   string revision = "base";
 
+  // egress writes that the cycle model predicted and that have not left yet, in order: the line, or -1 for a
+  // status word
+  bit probed = 0;
+  int egress_lines [$];
+  logic [127:0] egress_words [$];
+  longint egress_cycles [$];
+  longint egress_compared = 0;
+  longint status_compared = 0;
+
   function void cycle_miss(string what, int seen, int expected);
     fail($sformatf("cycle model, %s revision, core cycle %0d: %s, DUT %0d model %0d (model state: %s)", revision,
                    core_cycle, what, seen, expected, cycle_model.state_text()));
@@ -117,15 +126,20 @@
                           logic issue, logic late, logic window, logic discard, logic flush_discard,
                           logic staging_drop, logic write_line, logic [2:0] line, logic write_status);
     core_events_t e;
+    logic [127:0] word;
+    probed = 1;
     if (reset_n !== 1'b1) begin
       cycle_model.reset();
+      egress_lines.delete();
+      egress_words.delete();
+      egress_cycles.delete();
       return;
     end
     cycle_model.cycle = core_cycle;
     if (rule_strobes)
       flush_figures();
     cycle_model.step(fifo_valid === 1'b1, fifo_data, strobe === 1'b1, int'(strobe_symbol), strobe_upstream === 1'b1,
-                     int'(read_pointer), e);
+                     int'(read_pointer), e, word);
     if (fifo_valid === 1'b1 && fifo_ready !== e.ready)
       cycle_miss("beat read from the ingress FIFO", fifo_ready, e.ready);
     if (issue !== e.issue)
@@ -146,6 +160,40 @@
       cycle_miss("line of the egress write", int'(line), e.line);
     if (write_status !== e.write_status)
       cycle_miss("egress write of the status beat", write_status, e.write_status);
+    if (e.write_line) begin
+      egress_lines.push_back(e.line);
+      egress_words.push_back('0);
+      egress_cycles.push_back(core_cycle);
+    end
+    if (e.write_status) begin
+      egress_lines.push_back(-1);
+      egress_words.push_back(word);
+      egress_cycles.push_back(core_cycle);
+    end
+  endfunction
+
+  // every beat that leaves is the next egress write of the cycle model, and a status word matches bit for bit
+  function void egress_compare(logic [127:0] beat);
+    int line;
+    logic [127:0] word;
+    longint written;
+    if (!probed)
+      return;
+    if (egress_lines.size() == 0)
+      fail($sformatf("cycle model, %s revision: egress beat %h without a predicted write", revision, beat));
+    line = egress_lines.pop_front();
+    word = egress_words.pop_front();
+    written = egress_cycles.pop_front();
+    egress_compared++;
+    if (line >= 0 && (beat[127:126] !== 2'(SAMPLE_BEAT) || int'(beat[125:123]) != line))
+      fail($sformatf("cycle model, %s revision: egress beat %h where line %0d was written", revision, beat, line));
+    if (line < 0) begin
+      status_compared++;
+      if (beat !== word)
+        fail($sformatf("cycle model, %s revision: status word written in core cycle %0d\n  seen     %s (%h)\n  expected %s (%h)",
+                       revision, written, status_text(unpack_status(beat)), beat,
+                       status_text(unpack_status(word)), word));
+    end
   endfunction
 
   // failures
@@ -424,6 +472,7 @@
   int previous_first_n = -1;
   int status_beats = 0;
   int later_matches = 0;
+  status_t report;
 
   // words that a group must read as given, for writes whose timing against the schedule the bench controls
   typedef struct {
@@ -502,6 +551,7 @@
 
   task egress(logic [127:0] beat, realtime offered_at);
     int kind = int'(beat[127:126]);
+    egress_compare(beat);
     if (kind == SAMPLE_BEAT)
       egress_sample(beat, offered_at);
     else if (kind == STATUS_BEAT)
@@ -645,12 +695,13 @@
     status_request r;
     if (current_group != null)
       fail($sformatf("status beat inside group %0d after line %0d", current_group.k, current_line - 1));
-    if (beat[125:87] !== '0)
+    if (beat[125:88] !== '0 || (revision != "metal" && beat[87] !== 1'b0))
       fail($sformatf("status beat with nonzero reserved bits: %h", beat));
     if (model.requests.size() == 0)
       fail($sformatf("status beat with no request: %h", beat));
     r = model.requests.pop_front();
     seen = unpack_status(beat);
+    report = seen;
     now = model.status();
     low = r.low;
     status_beats++;
@@ -667,6 +718,7 @@
           || seen.groups_issued < low.groups_issued % 65536 || seen.groups_issued > issued_high % 65536
           || !control_in(r.controls, seen.control)
           || !flag_in(r.unconfirmed, seen.coef_unconfirmed)
+          || !flag_in(r.restarted, seen.window_restarted)
           || !state_in(r.strobe_states, {seen.strobe_seen, seen.upstream, 2'(seen.symbol)}))
         fail($sformatf("status report out of range\n  seen  %s\n  from  %s\n  to    %s (issued up to %0d, group drops up to %0d)",
                        status_text(seen), status_text(low), status_text(now), issued_high, drops_high));
@@ -734,6 +786,9 @@
     model.settle();
     while (model.requests.size() > 0 && model.requests[0].optional)
       void'(model.requests.pop_front());
+    if (egress_lines.size() > 0)
+      fail($sformatf("cycle model, %s revision: %0d predicted egress writes never left", revision,
+                     egress_lines.size()));
   endtask
 
   task check_status();
@@ -780,6 +835,9 @@
     reset_asserted_at = $realtime;
     release_watch = 0;
     model.reset($realtime);
+    egress_lines.delete();
+    egress_words.delete();
+    egress_cycles.delete();
     current_group = null;
     candidates.delete();
     required_words.delete();
@@ -2407,6 +2465,299 @@
     check_status();
   endtask
 
+  // the status flag window_restarted of the metal revision; the other revisions report it as zero
+
+  task expect_flag(bit value, string reason);
+    bit expected = revision == "metal" ? value : 1'b0;
+    check_status();
+    if (report.window_restarted !== expected)
+      fail($sformatf("window_restarted reported %0d, expected %0d: %s", report.window_restarted, expected, reason));
+  endtask
+
+  function void expect_cycles(string what, longint seen, longint expected);
+    if (probed && seen != expected)
+      fail($sformatf("bench: %s %0d core cycles apart, the case needs %0d", what, seen, expected));
+  endfunction
+
+  // the first access after the reset is a status request, and the next sample beat is the first after reset
+  task reset_in_traffic(bit core, bit link, int symbol);
+    int hit = random_range(3, 8);
+    longint earlier;
+    string pin = core ? "core_rst_n" : "link_rst_n";
+    strobe(symbol, random_direction());
+    ready_percent = 70;
+    for (int k = 0; k <= hit; k++)
+      send_group(symbol, k, 0);
+    wait_sent();
+    wait_link(random_range(0, 20));
+    if (model.window_restarted != model.metal)
+      fail("bench: window_restarted not set before the reset");
+    earlier = transfers;
+    fork
+      apply_reset(core, link, core_period * random_range(4, 12) + 0.37 * random_range(0, 9));
+      begin
+        #(1.0);
+        send_status_request();
+      end
+    join
+    wait_transfers(earlier + 1);
+    model.requests[model.requests.size() - 1].exact = 1;
+    drain();
+    ready_percent = 100;
+    if (report.window_restarted !== 1'b0 || report.coef_unconfirmed !== 1'b1)
+      fail($sformatf("first report after %s alone in traffic: window_restarted %0d coef_unconfirmed %0d", pin,
+                     report.window_restarted, report.coef_unconfirmed));
+    send_sample(random_range(0, 7), random_range(0, GROUPS - 1), random_range(0, 3), 300, 0);
+    expect_flag(1, $sformatf("first sample beat after %s alone", pin));
+  endtask
+
+  task test_restart_reset();
+    power_on_reset();
+    expect_flag(0, "no sample beat since reset");
+    load_coefficients(1, 1);
+    send_config(COMMAND_REGISTER, 32'h1);
+    for (int i = 0; i < 4; i++)
+      send_sample(random_range(0, 7), random_range(24, 31), random_range(0, 3), 2047, 0);
+    expect_flag(0, "malformed sample beats only");
+    send_sample(0, 0, 0, 300, 0);
+    expect_flag(1, "the first sample beat after reset");
+    for (int line = 1; line < LINES; line++)
+      send_sample(line, 0, 0, 300, 1);
+    expect_flag(1, "stored beats after the restart");
+    reset_in_traffic(1, 0, 0);
+    apply_reset(1, 1, 6.0 * core_period);
+    wait_link(30);
+    reset_in_traffic(0, 1, 2);
+  endtask
+
+  task test_restart_traffic();
+    int window;
+    start(1, 1);
+    strobe(0, 0);
+    for (int k = 0; k < 4; k++)
+      send_group(0, k, 2);
+    expect_flag(1, "restart at the first beat after reset");
+    send_config(COMMAND_REGISTER, 32'h2);
+    expect_flag(0, "cleared with the counters");
+
+    // late and window drops and a lost line, each without a restart
+    ready_percent = 70;
+    for (int line = 0; line < LINES - 1; line++)
+      send_sample(line, 4, 0, 300, 1);
+    send_sample(3, 4, 0, 300, 1);
+    send_sample(0, 5, 1, 300, 1);
+    send_sample(5, 1, 0, 300, 1);
+    send_sample(LINES - 1, 4, 0, 300, 1);
+    for (int line = 0; line < LINES; line++)
+      if (line != 2)
+        send_sample(line, 5, 0, 300, 1);
+    for (int k = 6; k < 8; k++)
+      send_group(0, k, 1);
+    drain();
+    if (model.late_drops != 2 || model.window_drops != 1 || model.group_drops != 1)
+      fail($sformatf("bench: drops %0d late, %0d window, %0d groups, the case sends 2, 1 and 1", model.late_drops,
+                     model.window_drops, model.group_drops));
+    expect_flag(0, "late, window and lost-line drops");
+
+    // every line jumps 25 groups ahead while complete groups still wait in the slots, so the first beat waits
+    // and restarts the window once no line is held
+    window = model.window_drops;
+    for (int k = 8; k < 14; k++)
+      send_group(0, k, 0);
+    send_group(1, 15, 0);
+    for (int k = 16; k < 20; k++)
+      send_group(1, k, 1);
+    wait_sent();
+    strobe(1, 1);
+    drain();
+    ready_percent = 100;
+    if (model.window_drops != window || groups_delivered == 0)
+      fail("bench: the jump ahead was dropped");
+    expect_flag(1, "restart in traffic");
+    for (int k = 20; k < GROUPS; k++)
+      send_group(1, k, 1);
+    expect_flag(1, "traffic after the restart");
+  endtask
+
+  // A strobe two counts ahead of the head's symbol drops that symbol and the next, one empty group a cycle, and
+  // sample beats wait in the parser meanwhile. Beats sent behind it reach the parser back to back, and the first
+  // sample beat among them is examined in the cycle in which the flush ends.
+  task gated_beats(int symbol, logic [127:0] beats [$]);
+    strobe((symbol + 2) % 4, random_direction());
+    foreach (beats[i])
+      send(beats[i]);
+    drain();
+  endtask
+
+  // the window's head after the flush of gated_beats lies at group 0 of symbol + 2
+  function logic [127:0] restart_beat(int symbol);
+    return sample_beat(random_range(0, 7), 1, (symbol + 3) % 4, random_tones(300), filler20());
+  endfunction
+
+  function logic [127:0] late_beat(int symbol);
+    return sample_beat(random_range(0, 7), 12, symbol, random_tones(300), filler20());
+  endfunction
+
+  function logic [127:0] clear_beat();
+    return config_beat(COMMAND_REGISTER, 32'h2, {random32(), random32(), 26'(random32())});
+  endfunction
+
+  // after a reset, one beat restarts the window at group k of symbol s and stays held
+  task restarted_at(int symbol, int k);
+    apply_reset(1, 1, 6.0 * core_period);
+    wait_link(30);
+    send_sample(0, k, symbol, 300, 0);
+    wait_sent();
+    wait_core(20);
+  endtask
+
+  task test_restart_clear();
+    logic [127:0] beats [$];
+    status_t restarted, dropped;
+    start(1, 1);
+    send_sample(0, 3, 1, 300, 0);
+    expect_flag(1, "the first sample beat after reset");
+    send_config(COMMAND_REGISTER, 32'h2);
+    expect_flag(0, "a clear");
+
+    // the clear decodes in the first cycle after the restart beat's third write
+    restarted_at(0, random_range(0, 10));
+    beats = '{restart_beat(0), clear_beat()};
+    gated_beats(0, beats);
+    expect_cycles("restart and the clear after it", cycle_model.clear_cycle - cycle_model.restart_cycle, 3);
+    expect_flag(0, "a restart just before a clear");
+
+    // the restart beat follows the clear into the parser
+    restarted_at(1, random_range(0, 10));
+    beats = '{late_beat(1), clear_beat(), restart_beat(1)};
+    gated_beats(1, beats);
+    expect_cycles("clear and the restart after it", cycle_model.restart_cycle - cycle_model.clear_cycle, 1);
+    expect_flag(1, "a restart just after a clear");
+
+    // the status beat enters the egress buffer in the cycle of the restart, and in its twin in the cycle in which
+    // a late beat is examined; the late beat before the request is counted in both
+    restarted_at(2, random_range(0, 10));
+    beats = '{clear_beat(), late_beat(2), request_beat('0), restart_beat(2)};
+    gated_beats(2, beats);
+    expect_cycles("status write and restart", cycle_model.status_cycle - cycle_model.restart_cycle, 0);
+    restarted = report;
+    expect_flag(1, "after a restart in the cycle of a status write");
+    restarted_at(3, random_range(0, 10));
+    beats = '{clear_beat(), late_beat(3), request_beat('0), late_beat(3)};
+    gated_beats(3, beats);
+    expect_cycles("status write and late drop", cycle_model.status_cycle - cycle_model.examine_cycle, 0);
+    dropped = report;
+    if (restarted.late_drops != 1 || dropped.late_drops != 1)
+      fail($sformatf("late drops reported %0d and %0d, the beat before the request counts and the one in the cycle of its write does not",
+                     restarted.late_drops, dropped.late_drops));
+    if (restarted.window_restarted !== 1'b0)
+      fail("window_restarted reported in the cycle of its restart, where a drop of the beat is not yet counted");
+  endtask
+
+  // The status request waits behind the eight egress writes of the one group in flight, and a sample beat waits
+  // for a strobe flush that ends at a chosen offset from that group's issue, so that it is examined from three
+  // cycles before the status write to one after it. The beat restarts the window, or is dropped as late, or, with
+  // lines held behind the flushed groups, dropped out of the window.
+  task status_case(int offset, int kind, output status_t seen);
+    int symbol = random_range(0, 3);
+    int drops;
+    longint earlier;
+    apply_reset(1, 1, 6.0 * core_period);
+    wait_link(30);
+    send_group(symbol, 20, 0);
+    if (kind == 4)
+      send_group((symbol + 1) % 4, 0, 0);
+    wait_sent();
+    wait_core(60);
+    send_config(COMMAND_REGISTER, 32'h2);
+    wait_sent();
+    wait_core(10);
+    strobe(symbol, random_direction());
+
+    // the next group, of a symbol not yet known, waits in staging until the strobe drops it
+    if (kind == 4) begin
+      int waited = 35;
+      wait_core(35);
+      earlier = transfers;
+      send_status_request();
+      while (transfers == earlier) begin
+        @(posedge ports.core_clk);
+        waited++;
+      end
+      wait_core(71 + offset - waited);
+      strobe((symbol + 3) % 4, random_direction());
+      drain();
+      expect_cycles("issue and status write", cycle_model.status_cycle - cycle_model.issue_cycle, 72);
+      expect_cycles("staging drop and status write", cycle_model.status_cycle - cycle_model.staging_drop_cycle,
+                    1 - offset);
+      seen = report;
+      return;
+    end
+
+    // a restart at group 4 of symbol + 2, with line 0 held in its last group and in the first of symbol + 3
+    if (kind == 2) begin
+      send_sample(0, 4, (symbol + 2) % 4, 300, 0);
+      send_sample(0, 23, (symbol + 2) % 4, 300, 0);
+      send_sample(0, 0, (symbol + 3) % 4, 300, 0);
+      wait_core(49 + offset);
+      drops = model.group_drops;
+      strobe((symbol + 3) % 4, random_direction());
+    end else begin
+      wait_core(42 + offset);
+      strobe((symbol + 2) % 4, random_direction());
+    end
+    earlier = transfers;
+    send_status_request();
+    case (kind)
+      0: send(restart_beat(symbol));
+      1: send(late_beat(symbol));
+      2: send(sample_beat(0, 1, symbol, random_tones(300), filler20()));
+      default: send(sample_beat(random_range(0, 7), 1, (symbol + 2) % 4, random_tones(300), filler20()));
+    endcase
+
+    // the request is decoded while the strobe still discards the held groups, so the report may lack them
+    wait_transfers(earlier + 1);
+    if (kind == 2)
+      model.requests[model.requests.size() - 1].low.group_drops = drops;
+    drain();
+    expect_cycles("issue and status write", cycle_model.status_cycle - cycle_model.issue_cycle, 72);
+    // a lost-line discard takes the beat again two cycles later
+    expect_cycles("sample beat and status write", cycle_model.status_cycle - cycle_model.examine_cycle,
+                  kind == 3 ? -1 - offset : 1 - offset);
+    seen = report;
+  endtask
+
+  task test_restart_status();
+    int offsets [5] = '{-2, -1, 0, 1, 2};
+    status_t restarted [5];
+    status_t late [5];
+    status_t window [5];
+    status_t lost [5];
+    status_t staged [5];
+    start(1, 1);
+    foreach (offsets[i]) begin
+      status_case(offsets[i], 0, restarted[i]);
+      status_case(offsets[i], 1, late[i]);
+      status_case(offsets[i], 2, window[i]);
+      status_case(offsets[i], 3, lost[i]);
+      status_case(offsets[i], 4, staged[i]);
+      $display("%s beat examined %0d cycles before the status write: window_restarted %0d, late drop %0d, window drop %0d, lost-line discard %0d, staging drop %0d",
+               where(), 1 - offsets[i], restarted[i].window_restarted, late[i].late_drops, window[i].window_drops,
+               lost[i].group_drops, staged[i].group_drops);
+    end
+    foreach (offsets[i]) begin
+      if (late[i].late_drops != window[i].window_drops)
+        fail($sformatf("a late and a window drop %0d cycles before the status write reported as %0d and %0d",
+                       1 - offsets[i], late[i].late_drops, window[i].window_drops));
+      if (revision == "metal" && restarted[i].window_restarted !== (late[i].late_drops == 1))
+        fail($sformatf("restart %0d cycles before the status write reported %0d, a drop there counted %0d",
+                       1 - offsets[i], restarted[i].window_restarted, late[i].late_drops));
+    end
+    if (late[0].late_drops != 1 || late[4].late_drops != 0)
+      fail("bench: the beats do not cross the status write");
+    expect_flag(0, "cleared before the staging drop, with no restart since");
+  endtask
+
   task run_test();
     case (test_name)
       "workload": test_workload();
@@ -2423,6 +2774,16 @@
       "strobes": test_strobes();
       "counters": test_counters();
       "egress_hold": test_egress_hold();
+      "restart_reset": test_restart_reset();
+      "restart_traffic": test_restart_traffic();
+      "restart_clear": test_restart_clear();
+      "restart_status": test_restart_status();
+      "restart": begin
+        test_restart_reset();
+        test_restart_traffic();
+        test_restart_clear();
+        test_restart_status();
+      end
       "exp_queue": test_exp_queue();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2556,10 +2917,12 @@
     for (int i = 0; i < 8; i++)
       void'(random32());
     void'($value$plusargs("revision=%s", revision));
-    if (revision != "base" && revision != "eco")
+    if (revision != "base" && revision != "eco" && revision != "metal")
       fail($sformatf("unknown revision %s", revision));
     model = new();
+    model.metal = revision == "metal";
     cycle_model = new(revision == "eco");
+    cycle_model.metal = revision == "metal";
     void'($value$plusargs("first_result=%d", cycle_model.first_result));
     clear_lags();
     foreach (group_first_beat[n])
@@ -2581,6 +2944,8 @@
         drain();
         if (model.empty_discards > 0)
           $display("%s note: %0d empty groups discarded by the window", where(), model.empty_discards);
+        if (probed && status_compared == 0)
+          fail("cycle model: no status word compared");
         if (errors == 0) begin
           $display("%s done, %0d groups and %0d status beats checked, %0d groups matched a write or CONTROL value sent after their last beat",
                    where(), groups_delivered, status_beats, later_matches);
