`timescale 1ns / 1ps

import vpc_model::*;

interface vpc_ports;
  logic core_clk;
  logic link_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic frame_strobe;
  logic frame_upstream;
  logic [1:0] frame_symbol;
endinterface

class vpc_bench;
  virtual vpc_ports ports;
  real core_period = 12.121;
  real link_period = 10.0;
  real link_phase = 3.7;
  real watchdog_ns = 4.0e6;
  string test_name = "workload";
  int seed = 1;

  slice_model model;

  // random numbers of the bench's own, so that every simulator sees the same stimulus
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clocks and cycle counts

  longint core_cycle = 0;
  longint link_cycle = 0;
  realtime last_link_edge = 0.0;

  // cycle model of the core domain

  core_model cycle_model;
  string revision = "base";

  function void cycle_miss(string what, int seen, int expected);
    fail($sformatf("cycle model, %s revision, core cycle %0d: %s, DUT %0d model %0d (model state: %s)", revision,
                   core_cycle, what, seen, expected, cycle_model.state_text()));
  endfunction

  function void core_step(logic reset_n, logic fifo_valid, logic fifo_ready, logic [127:0] fifo_data,
                          logic strobe, logic [1:0] strobe_symbol, logic strobe_upstream, logic [4:0] read_pointer,
                          logic issue, logic late, logic window, logic discard, logic flush_discard,
                          logic staging_drop, logic write_line, logic [2:0] line, logic write_status);
    core_events_t e;
    if (reset_n !== 1'b1) begin
      cycle_model.reset();
      return;
    end
    cycle_model.cycle = core_cycle;
    cycle_model.step(fifo_valid === 1'b1, fifo_data, strobe === 1'b1, int'(strobe_symbol), strobe_upstream === 1'b1,
                     int'(read_pointer), e);
    if (fifo_valid === 1'b1 && fifo_ready !== e.ready)
      cycle_miss("beat read from the ingress FIFO", fifo_ready, e.ready);
    if (issue !== e.issue)
      cycle_miss("issue decision", issue, e.issue);
    if (late !== e.late)
      cycle_miss("late drop", late, e.late);
    if (window !== e.window)
      cycle_miss("window drop", window, e.window);
    if (discard !== e.discard)
      cycle_miss("discard of the head group for a lost line", discard, e.discard);
    if (flush_discard !== e.flush_discard)
      cycle_miss("strobe flush of the head group", flush_discard, e.flush_discard);
    if (staging_drop !== e.staging_drop)
      cycle_miss("staging drop", staging_drop, e.staging_drop);
    if (write_line !== e.write_line)
      cycle_miss($sformatf("egress write of line %0d", e.line), write_line, e.write_line);
    if (write_line === 1'b1 && int'(line) != e.line)
      cycle_miss("line of the egress write", int'(line), e.line);
    if (write_status !== e.write_status)
      cycle_miss("egress write of the status beat", write_status, e.write_status);
  endfunction

  // failures

  int errors = 0;

  function string where();
    return $sformatf("[%s t=%0.3f ns core %0d link %0d]", test_name, $realtime, core_cycle, link_cycle);
  endfunction

  function void fail(string message);
    errors++;
    $display("%s MISMATCH %s", where(), message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // resets

  function bit any_reset();
    return !ports.core_rst_n || !ports.link_rst_n;
  endfunction

  bit reset_done = 0;
  realtime reset_asserted_at = -1.0;
  realtime reset_released_at = -1.0;
  int reset_epoch = 0;
  real release_limit_ns = 0.0;

  // ingress driver

  logic [127:0] ingress_beats [$];
  int ingress_gaps [$];
  int gap_count = 0;
  longint transfers = 0;
  realtime last_transfer_at = 0.0;

  task send(logic [127:0] beat, int gap = 0);
    ingress_beats.push_back(beat);
    ingress_gaps.push_back(gap);
  endtask

  task wait_sent(int limit_cycles = 100000);
    longint start = link_cycle;
    while (ingress_beats.size() > 0) begin
      @(posedge ports.link_clk);
      if (link_cycle - start > limit_cycles)
        fail($sformatf("%0d beats still unsent after %0d link cycles", ingress_beats.size(), limit_cycles));
    end
  endtask

  function logic [19:0] filler20();
    return 20'(random32());
  endfunction

  function tone_set_t random_tones(int amplitude);
    tone_set_t tones;
    for (int t = 0; t < TONES; t++) begin
      tones[t].i = 12'(random_range(-amplitude - 1, amplitude));
      tones[t].q = 12'(random_range(-amplitude - 1, amplitude));
    end
    return tones;
  endfunction

  function int random_amplitude();
    case (random_range(0, 3))
      0: return 2047;
      1: return 1023;
      2: return 300;
      default: return 60;
    endcase
  endfunction

  task send_sample(int line, int group, int symbol, int amplitude, int gap);
    send(sample_beat(line, group, symbol, random_tones(amplitude), filler20()), gap);
  endtask

  task send_coef(int bank, int address, logic [31:0] data, int gap = 0);
    send(coef_beat(bank, address, data, {random32(), random32(), 19'(random32())}), gap);
  endtask

  task send_config(int number, logic [31:0] data, int gap = 0);
    send(config_beat(number, data, {random32(), random32(), 26'(random32())}), gap);
  endtask

  task send_status_request(int gap = 0);
    send(request_beat({random32(), random32(), random32(), 30'(random32())}), gap);
  endtask

  // egress ready

  int ready_percent = 100;
  bit ready_hold_low = 0;
  realtime last_ready_low = 0.0;

  // out_ready held low while one chosen result beat is offered
  int hold_line = -1;
  int hold_group = 0;
  int hold_symbol = 0;
  bit hold_engaged = 0;
  int hold_beats = 0;

  // frame strobes

  bit frame_request = 0;
  bit frame_on_pins = 0;
  int frame_request_symbol = 0;
  bit frame_request_upstream = 0;

  // the module drives the pins at the next falling edge, the slice samples them at the rising one
  task strobe(int symbol, bit upstream);
    frame_request_symbol = symbol;
    frame_request_upstream = upstream;
    frame_request = 1;
    do
      @(posedge ports.core_clk);
    while (frame_request || !frame_on_pins);
    model.strobe(symbol, upstream);
  endtask

  // a strobe that drops groups must not meet beats still on their way to the parser
  task quiet_strobe(int symbol, bit upstream);
    wait_sent();
    wait_core(60);
    strobe(symbol, upstream);
  endtask

  function void frame_values(output logic strobe_value, output logic upstream_value, output logic [1:0] symbol_value);
    if (frame_request) begin
      strobe_value = 1'b1;
      symbol_value = 2'(frame_request_symbol);
      upstream_value = frame_request_upstream;
      frame_request = 0;
      frame_on_pins = 1;
    end else begin
      strobe_value = 1'b0;
      symbol_value = 2'(random32());
      upstream_value = 1'(random32());
      frame_on_pins = 0;
    end
  endfunction

  // port rules: flops only, reset values, held offers

  bit offered = 0;
  logic [127:0] offered_data;
  realtime offered_since = 0.0;
  realtime previous_link_edge = 0.0;

  // scoreboard

  group_record current_group = null;
  int current_line = 0;
  bit current_upstream = 0;
  string current_rules = "";
  result_set candidates [$];
  result_set first_candidate;
  longint groups_delivered = 0;
  realtime group_first_beat [SEQUENCE];
  realtime previous_first_beat = -1.0;
  int previous_first_n = -1;
  int status_beats = 0;
  int later_matches = 0;

  // words that a group must read as given, for writes whose timing against the schedule the bench controls
  typedef struct {
    int n;
    int bank;
    int address;
    logic [31:0] data;
    string reason;
  } required_word_t;
  required_word_t required_words [$];

  function void require_word(int n, int bank, int address, logic [31:0] data, string reason);
    required_word_t r;
    r.n = n;
    r.bank = bank;
    r.address = address;
    r.data = data;
    r.reason = reason;
    required_words.push_back(r);
  endfunction

  function string tones_text(tone_set_t tones);
    string text = "";
    for (int t = 0; t < TONES; t++)
      text = {text, $sformatf(" (%0d,%0d)", tones[t].i, tones[t].q)};
    return text;
  endfunction

  task egress(logic [127:0] beat, realtime offered_at);
    int kind = int'(beat[127:126]);
    if (kind == SAMPLE_BEAT)
      egress_sample(beat, offered_at);
    else if (kind == STATUS_BEAT)
      egress_status(beat);
    else
      fail($sformatf("egress beat of type %0d: %h", kind, beat));
  endtask

  task egress_sample(logic [127:0] beat, realtime offered_at);
    int line = int'(beat[125:123]);
    int group = int'(beat[122:118]);
    int symbol = int'(beat[117:116]);
    bit upstream = beat[115];
    tone_set_t seen;
    result_set kept [$];
    for (int t = 0; t < TONES; t++)
      seen[t] = beat[24*t +: 24];
    if (beat[114:96] !== '0)
      fail($sformatf("egress header bits 114:96 not zero: %h", beat));

    if (current_group != null && current_group.k == hold_group && current_group.symbol == hold_symbol
        && symbol == hold_symbol && group == hold_group)
      hold_beats++;
    if (current_group == null) begin
      int n = symbol * GROUPS + group;
      int position;
      coef_image images [$];
      bit [1:0] controls [$];
      if (group == hold_group && symbol == hold_symbol)
        hold_beats = 1;
      if (line != 0)
        fail($sformatf("group %0d of symbol %0d starts with line %0d", group, symbol, line));
      if (group >= GROUPS)
        fail($sformatf("egress group %0d out of range", group));
      position = model.find_issued(n);
      if (position < 0) begin
        string expected = "none";
        if (model.issued.size() > 0)
          expected = $sformatf("group %0d of symbol %0d", model.issued[0].k, model.issued[0].symbol);
        fail($sformatf("unexpected group %0d of symbol %0d at the egress, expected %s", group, symbol, expected));
      end
      current_group = model.issued[position];
      model.deliver(position);
      if (!current_group.directions[upstream])
        fail($sformatf("group %0d of symbol %0d carries direction %0d, expected %b", group, symbol, upstream,
                       current_group.directions));
      if (!current_group.coef.group_known(current_group.k, upstream))
        fail($sformatf("bench: group %0d of symbol %0d reads a coefficient word that the bench never wrote",
                       group, symbol));
      model.candidate_images(current_group, images);
      current_rules = "";
      for (int r = required_words.size() - 1; r >= 0; r--)
        if (required_words[r].n == n) begin
          coef_image matching [$];
          foreach (images[i])
            if (images[i].word[required_words[r].bank][required_words[r].address] === required_words[r].data)
              matching.push_back(images[i]);
          if (matching.size() == 0)
            fail($sformatf("bench: no coefficient image of group %0d of symbol %0d holds word %0d of bank %0d as %h",
                           group, symbol, required_words[r].address, required_words[r].bank, required_words[r].data));
          images = matching;
          current_rules = {current_rules, "; ", required_words[r].reason};
          required_words.delete(r);
        end
      model.candidate_controls(current_group, controls);
      candidates.delete();
      foreach (controls[c])
        foreach (images[i]) begin
          result_set r = new();
          group_result(images[i], current_group.x, current_group.k, upstream, controls[c][upstream], r.y);
          candidates.push_back(r);
        end
      first_candidate = candidates[0];
      current_line = 0;
      current_upstream = upstream;
      groups_delivered++;
      group_first_beat[n] = offered_at;
      if (previous_first_beat >= 0.0 && last_ready_low < previous_first_beat - 150.0 * core_period
          && offered_at - previous_first_beat < 56.0 * core_period - link_period - 0.01)
        fail($sformatf("first beats of groups %0d and %0d only %0.3f ns apart", previous_first_n % GROUPS, group,
                       offered_at - previous_first_beat));
      previous_first_beat = offered_at;
      previous_first_n = n;
    end else begin
      if (group != current_group.k || symbol != current_group.symbol || upstream != current_upstream)
        fail($sformatf("beat of group %0d symbol %0d direction %0d inside group %0d symbol %0d direction %0d",
                       group, symbol, upstream, current_group.k, current_group.symbol, current_upstream));
      if (line != current_line)
        fail($sformatf("line %0d of group %0d follows line %0d", line, group, current_line - 1));
    end

    foreach (candidates[c]) begin
      bit same = 1;
      for (int t = 0; t < TONES; t++)
        if (candidates[c].y[line][t] !== seen[t])
          same = 0;
      if (same)
        kept.push_back(candidates[c]);
    end
    if (kept.size() == 0) begin
      string text = $sformatf("group %0d symbol %0d direction %0d line %0d: seen%s expected%s", group, symbol,
                              upstream, line, tones_text(seen), tones_text(candidates[0].y[line]));
      for (int t = 0; t < TONES; t++)
        if (candidates[0].y[line][t] !== seen[t])
          text = {text, $sformatf(" tone %0d differs", t)};
      fail({text, current_rules});
    end
    candidates = kept;
    current_line++;
    if (current_line == LINES) begin
      if (candidates[0] != first_candidate)
        later_matches++;
      current_group = null;
    end
  endtask

  function bit state_in(bit [3:0] list [$], bit [3:0] value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  function bit control_in(bit [1:0] list [$], bit [1:0] value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  function bit flag_in(bit list [$], bit value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  task egress_status(logic [127:0] beat);
    status_t seen, now, low;
    status_request r;
    if (current_group != null)
      fail($sformatf("status beat inside group %0d after line %0d", current_group.k, current_line - 1));
    if (beat[125:87] !== '0)
      fail($sformatf("status beat with nonzero reserved bits: %h", beat));
    if (model.requests.size() == 0)
      fail($sformatf("status beat with no request: %h", beat));
    r = model.requests.pop_front();
    seen = unpack_status(beat);
    now = model.status();
    low = r.low;
    status_beats++;
    if (r.exact) begin
      if (!status_equal(seen, now))
        fail($sformatf("status report\n  seen     %s\n  expected %s", status_text(seen), status_text(now)));
    end else begin
      int issued_high = model.groups_issued + model.issued.size() + (current_group != null);
      int drops_high = model.group_drops + model.issued.size();
      if (seen.late_drops < low.late_drops || seen.late_drops > now.late_drops
          || seen.window_drops < low.window_drops || seen.window_drops > now.window_drops
          || seen.bad_beats < low.bad_beats || seen.bad_beats > now.bad_beats
          || seen.group_drops < low.group_drops || seen.group_drops > saturate(drops_high)
          || seen.groups_issued < low.groups_issued % 65536 || seen.groups_issued > issued_high % 65536
          || !control_in(r.controls, seen.control)
          || !flag_in(r.unconfirmed, seen.coef_unconfirmed)
          || !state_in(r.strobe_states, {seen.strobe_seen, seen.upstream, 2'(seen.symbol)}))
        fail($sformatf("status report out of range\n  seen  %s\n  from  %s\n  to    %s (issued up to %0d, group drops up to %0d)",
                       status_text(seen), status_text(low), status_text(now), issued_high, drops_high));
    end
  endtask

  // waits

  task wait_core(int cycles);
    repeat (cycles) @(posedge ports.core_clk);
  endtask

  task wait_link(int cycles);
    repeat (cycles) @(posedge ports.link_clk);
  endtask

  task wait_until_core(real at_ns);
    while ($realtime < at_ns)
      @(posedge ports.core_clk);
  endtask

  function bit egress_owed();
    if (current_group != null)
      return 1;
    if (model.expected_groups() > 0)
      return 1;
    foreach (model.requests[i])
      if (!model.requests[i].optional)
        return 1;
    return 0;
  endfunction

  // everything sent is taken and every owed beat has left
  task drain(int limit_cycles = 20000);
    longint start = core_cycle;
    longint quiet = 0;
    longint seen_transfers;
    longint seen_beats;
    while (quiet < 200) begin
      seen_transfers = transfers;
      seen_beats = groups_delivered + status_beats;
      @(posedge ports.core_clk);
      if (ingress_beats.size() == 0 && !egress_owed() && transfers == seen_transfers
          && groups_delivered + status_beats == seen_beats && ports.out_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (core_cycle - start > limit_cycles)
        fail($sformatf("drain timed out: %0d beats unsent, %0d groups owed, %0d requests, model waiting %0d",
                       ingress_beats.size(), model.expected_groups(), model.requests.size(),
                       model.waiting.size()));
    end
    model.settle();
    while (model.requests.size() > 0 && model.requests[0].optional)
      void'(model.requests.pop_front());
  endtask

  task check_status();
    longint earlier;
    drain();
    earlier = transfers;
    send_status_request();
    while (transfers == earlier)
      @(posedge ports.link_clk);
    if (model.requests.size() == 0)
      fail("bench: status request not recorded");
    model.requests[model.requests.size() - 1].exact = 1;
    drain();
    $display("%s status %s", where(), status_text(model.status()));
  endtask

  // resets

  // the bench module carries out the request, at a given time or at once
  bit reset_pending = 0;
  bit reset_busy = 0;
  bit reset_core = 0;
  bit reset_link = 0;
  real reset_length = 0.0;
  real reset_stagger = 0.0;
  realtime reset_at = -1.0;
  bit release_watch = 0;
  int release_edges = 0;

  task apply_reset(bit core, bit link, real length_ns, real stagger_ns = 0.0, realtime at = -1.0);
    reset_core = core;
    reset_link = link;
    reset_length = length_ns;
    reset_stagger = stagger_ns;
    reset_at = at;
    reset_busy = 1;
    reset_pending = 1;
    while (reset_busy)
      @(posedge ports.core_clk or posedge ports.link_clk);
  endtask

  function void reset_asserted();
    reset_epoch++;
    reset_asserted_at = $realtime;
    release_watch = 0;
    model.reset($realtime);
    current_group = null;
    candidates.delete();
    required_words.delete();
    previous_first_beat = -1.0;
    offered = 0;
  endfunction

  function void reset_released();
    reset_done = 1;
    reset_released_at = $realtime;
    release_watch = 1;
    release_edges = 0;
  endfunction

  // the ports stay closed for the synchronizers and open within six link edges after them
  function void release_check();
    if (!release_watch)
      return;
    release_edges++;
    if (release_edges <= 2 && (ports.in_ready !== 1'b0 || ports.out_valid !== 1'b0))
      fail($sformatf("in_ready or out_valid high at link edge %0d after reset release", release_edges));
    if (ports.in_ready === 1'b1)
      release_watch = 0;
    else if ($realtime - reset_released_at > release_limit_ns)
      fail("in_ready still low well after reset release");
  endfunction

  task power_on_reset();
    apply_reset(1, 1, 20.0 * core_period);
    wait_link(30);
  endtask

  // coefficients

  function logic [31:0] random_exponents();
    logic [31:0] word;
    for (int d = 0; d < LINES; d++)
      word[4*d +: 4] = chance(70) ? 4'(random_range(0, 3)) : 4'(random_range(0, 15));
    return word;
  endfunction

  task load_coefficients(bit downstream, bit upstream, int gap = 0);
    for (int u = 0; u < 2; u++) begin
      if ((u == 0 && !downstream) || (u == 1 && !upstream))
        continue;
      for (int v = 0; v < LINES; v++) begin
        send_coef(v, coef_address(u, v, 0), random_exponents(), gap);
        for (int d = 0; d < LINES; d++)
          for (int pair = 0; pair < 13; pair++)
            if (d != v)
              send_coef(v, coef_address(u, d, pair), random32(), gap);
        // unused words of the bank
        send_coef(v, coef_address(u, v, random_range(1, 15)), random32(), gap);
        send_coef(v, coef_address(u, random_range(0, 7), random_range(13, 15)), random32(), gap);
      end
    end
  endtask

  task random_coef_write(int k, bit upstream, int gap = 0);
    int bank = random_range(0, LINES - 1);
    int disturber = random_range(0, LINES - 1);
    if (disturber == bank)
      send_coef(bank, coef_address(upstream, bank, 0), random_exponents(), gap);
    else
      send_coef(bank, coef_address(upstream, disturber, random_range(k / 2, (k / 2 + 2) > 12 ? 12 : k / 2 + 2)),
                random32(), gap);
  endtask

  task start(bit down, bit up);
    power_on_reset();
    load_coefficients(down, up);
    send_config(COMMAND_REGISTER, 32'h1);
    check_status();
  endtask

  // group traffic

  task send_group(int symbol, int k, int gap, int amplitude = -1);
    for (int line = 0; line < LINES; line++)
      send_sample(line, k, symbol, amplitude < 0 ? random_amplitude() : amplitude, gap);
  endtask

  // line L sends position p at step p + lag[L], steps run step_cycles apart inside a symbol,
  // and a strobe opens each symbol, symbol_cycles apart
  int lag [LINES];
  int lost_line = -1;
  int lost_position = -1;
  int traffic_coef_percent = 0;
  int traffic_status_percent = 0;
  int traffic_junk_percent = 0;
  int traffic_control_percent = 0;
  int traffic_gap = 3;

  task stream(int first_symbol, int symbols, bit upstream [], real symbol_cycles, real step_cycles);
    int max_lag = 0;
    int order [LINES];
    real origin;
    foreach (lag[l])
      if (lag[l] > max_lag)
        max_lag = lag[l];
    // lines that lag most go last in a step
    for (int l = 0; l < LINES; l++)
      order[l] = l;
    for (int i = 0; i < LINES; i++)
      for (int j = 0; j < LINES - 1 - i; j++)
        if (lag[order[j]] > lag[order[j + 1]]) begin
          int swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    @(posedge ports.core_clk);
    origin = $realtime;
    for (int step = 0; step < GROUPS * symbols + max_lag; step++) begin
      wait_until_core(origin + core_period * ((step / GROUPS) * symbol_cycles + (step % GROUPS) * step_cycles));
      if (step % GROUPS == 0 && step / GROUPS < symbols)
        strobe((first_symbol + step / GROUPS) % 4, upstream[step / GROUPS]);
      for (int i = 0; i < LINES; i++) begin
        int line = order[i];
        int position = step - lag[line];
        if (position < 0 || position >= GROUPS * symbols)
          continue;
        if (line == lost_line && position == lost_position)
          continue;
        send_sample(line, position % GROUPS, (first_symbol + position / GROUPS) % 4, random_amplitude(),
                    traffic_gap);
      end
      if (chance(traffic_coef_percent))
        random_coef_write(step % GROUPS, upstream[(step / GROUPS) % symbols], traffic_gap);
      if (chance(traffic_status_percent))
        send_status_request(traffic_gap);
      if (chance(traffic_junk_percent))
        send_junk();
      if (chance(traffic_control_percent))
        send_config(CONTROL_REGISTER, {30'(random32()), chance(80) ? 2'b11 : 2'(random32())}, traffic_gap);
    end
  endtask

  // malformed, doubled and stale beats
  task send_junk();
    case (random_range(0, 3))
      0: send_sample(random_range(0, 7), random_range(24, 31), random_range(0, 3), 2047, traffic_gap);
      1: send_config(random_range(2, 15), random32(), traffic_gap);
      default: send(ingress_beats.size() > 0 ? ingress_beats[ingress_beats.size() - 1] : request_beat('0),
                    traffic_gap);
    endcase
  endtask

  function void clear_lags();
    foreach (lag[l])
      lag[l] = 0;
    lost_line = -1;
    lost_position = -1;
  endfunction

  // figures

  realtime latency_worst = 0.0;
  bit latency_measured = 0;
  realtime burst_worst = 0.0;
  bit burst_measured = 0;

  function int cycles_up(realtime ns);
    return int'($ceil(ns / core_period - 1.0e-6));
  endfunction

  // the group's last beat enters an empty ingress FIFO of an idle slice
  task measure_latency(int symbol, int k, bit back_to_back);
    realtime sent_at;
    int n = symbol * GROUPS + k;
    int cycles;
    drain();
    group_first_beat[n] = -1.0;
    if (back_to_back) begin
      send_group(symbol, k, 0);
    end else begin
      for (int line = 0; line < LINES - 1; line++)
        send_sample(line, k, symbol, random_amplitude(), 2);
      wait_sent();
      wait_core(60);
      send_sample(LINES - 1, k, symbol, random_amplitude(), 0);
    end
    wait_sent();
    sent_at = last_transfer_at;
    drain();
    if (group_first_beat[n] < 0.0)
      fail($sformatf("group %0d of symbol %0d never left", k, symbol));
    cycles = cycles_up(group_first_beat[n] - sent_at);
    $display("%s group %0d latency %0d core cycles%s", where(), k, cycles, back_to_back ? " (back to back)" : "");
    if (back_to_back) begin
      burst_measured = 1;
      if (cycles > burst_worst)
        burst_worst = cycles;
      if (cycles > 80 + 3 * (LINES - 1))
        fail($sformatf("back-to-back latency %0d core cycles exceeds %0d", cycles, 80 + 3 * (LINES - 1)));
    end else begin
      latency_measured = 1;
      if (cycles > latency_worst)
        latency_worst = cycles;
      if (cycles > 80)
        fail($sformatf("latency %0d core cycles exceeds 80", cycles));
    end
  endtask

  task print_latency();
    if (latency_measured)
      $display("FIGURE latency_cycles %0d", int'(latency_worst));
    if (burst_measured)
      $display("FIGURE burst_latency_cycles %0d", int'(burst_worst));
  endtask

  // stalls seen by the ingress

  longint ingress_stalls = 0;

  task wait_transfers(longint count);
    while (transfers < count)
      @(posedge ports.link_clk);
  endtask

  function bit [0:0] random_direction();
    return 1'(random32());
  endfunction

  // sustained traffic at the real strobe spacing

  task test_workload();
    bit upstream [] = new[4];
    realtime first, last;
    int worst = 0;
    start(1, 1);
    foreach (upstream[s])
      upstream[s] = random_direction();
    traffic_gap = 5;
    stream(0, 4, upstream, 1716.0, 50.0);
    drain();
    for (int s = 0; s < 4; s++) begin
      int interval;
      first = group_first_beat[s * GROUPS];
      last = group_first_beat[s * GROUPS + GROUPS - 1];
      if (first < 0.0 || last < 0.0)
        fail($sformatf("symbol %0d lacks its first or last group", s));
      interval = $rtoi((last - first) / core_period / (GROUPS - 1) + 0.5);
      $display("%s symbol %0d group interval %0.3f core cycles", where(), s,
               (last - first) / core_period / (GROUPS - 1));
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE group_interval_cycles %0d", worst);
    if (worst > 56)
      fail($sformatf("group interval %0d core cycles exceeds 56", worst));
    if (worst != 56)
      fail($sformatf("group interval %0d core cycles, sustained traffic issues exactly 56 apart", worst));
    check_status();
    if (model.groups_issued != 4 * GROUPS || model.group_drops != 0)
      fail("workload lost groups");
  endtask

  // uncontended and back-to-back latency, flat coefficients, enables and counter clear

  task check_flat_model();
    coef_image image = new();
    line_set_t x, y;
    for (int u = 0; u < 2; u++)
      for (int v = 0; v < LINES; v++) begin
        logic [31:0] exponents = '0;
        for (int d = 0; d < LINES; d++) begin
          int e = (v + d + u) % 3;
          logic [7:0] a_i = 8'(16 << e);
          logic [7:0] a_q = 8'(-(16 << e));
          if (d == v)
            continue;
          exponents[4*d +: 4] = 4'(e);
          for (int pair = 0; pair < 13; pair++)
            image.write(v, coef_address(u, d, pair), {a_i, a_q, a_i, a_q});
        end
        image.write(v, coef_address(u, v, 0), exponents);
      end
    for (int trial = 0; trial < 48; trial++) begin
      int k = 2 * (trial % 12) + 1;
      foreach (x[l, t]) begin
        x[l][t].i = 12'(random_range(-2048, 2047));
        x[l][t].q = 12'(random_range(-2048, 2047));
      end
      group_result(image, x, k, trial % 2, 1, y);
      for (int v = 0; v < LINES; v++)
        for (int t = 0; t < TONES; t++) begin
          longint sum_i = 0, sum_q = 0;
          for (int d = 0; d < LINES; d++)
            if (d != v) begin
              sum_i += longint'(x[d][t].i) + longint'(x[d][t].q);
              sum_q += longint'(x[d][t].q) - longint'(x[d][t].i);
            end
          if (int'(y[v][t].i) != sat12((512 * longint'(x[v][t].i) + 64 * sum_i + 256) >>> 9)
              || int'(y[v][t].q) != sat12((512 * longint'(x[v][t].q) + 64 * sum_q + 256) >>> 9))
            fail($sformatf("model: flat coefficient 1/8 (1 - j) wrong at group %0d line %0d tone %0d", k, v, t));
        end
    end
  endtask

  task load_flat(bit upstream);
    for (int v = 0; v < LINES; v++) begin
      logic [31:0] exponents = '0;
      for (int d = 0; d < LINES; d++) begin
        int e = (v + d + upstream) % 3;
        logic [7:0] a_i = 8'(16 << e);
        logic [7:0] a_q = 8'(-(16 << e));
        if (d == v)
          continue;
        exponents[4*d +: 4] = 4'(e);
        for (int pair = 0; pair < 13; pair++)
          send_coef(v, coef_address(upstream, d, pair), {a_i, a_q, a_i, a_q});
      end
      send_coef(v, coef_address(upstream, v, 0), exponents);
    end
  endtask

  task test_latency();
    bit upstream = random_direction();
    check_flat_model();
    start(1, 1);
    strobe(0, upstream);
    wait_core(20);
    for (int k = 0; k < 4; k++)
      measure_latency(0, k, 0);
    for (int k = 4; k < 6; k++)
      measure_latency(0, k, 1);
    for (int k = 6; k < GROUPS; k++)
      send_group(0, k, 3);
    drain();
    print_latency();

    // flat coefficients on every group and tone
    load_flat(!upstream);
    strobe(1, !upstream);
    for (int k = 0; k < GROUPS; k++) begin
      send_group(1, k, 3);
      wait_core(30);
    end
    check_status();

    // a disabled direction passes samples unchanged
    send_config(CONTROL_REGISTER, 32'h2);
    strobe(2, 0);
    for (int k = 0; k < 3; k++)
      send_group(2, k, 2);
    check_status();
    send_config(CONTROL_REGISTER, 32'h1);
    strobe(3, 1);
    for (int k = 0; k < 3; k++)
      send_group(3, k, 2, 2047);
    check_status();
    send_config(CONTROL_REGISTER, {30'(random32()), 2'b11});
    send_config(COMMAND_REGISTER, 32'h2);
    check_status();
    if (model.groups_issued != 0)
      fail("bench: counters not cleared in the model");
  endtask

  // random traffic with line skew, backpressure and coefficient writes

  bit stall_pulses = 0;
  int random_phases = 2;

  task ready_stalls();
    while (stall_pulses) begin
      wait_core(random_range(100, 600));
      if (!stall_pulses)
        break;
      ready_hold_low = 1;
      wait_core(random_range(10, 150));
      ready_hold_low = 0;
    end
  endtask

  task test_random();
    bit upstream [] = new[3];
    start(1, 1);
    for (int phase = 0; phase < random_phases; phase++) begin
      clear_lags();
      foreach (lag[l])
        lag[l] = random_range(0, 12);
      lag[random_range(0, 7)] = random_range(0, 20);
      foreach (upstream[s])
        upstream[s] = random_direction();
      ready_percent = random_range(40, 95);
      traffic_coef_percent = 30;
      traffic_status_percent = 8;
      traffic_junk_percent = 8;
      traffic_control_percent = 4;
      traffic_gap = random_range(1, 4);
      stall_pulses = 1;
      fork
        ready_stalls();
      join_none
      stream(3 * phase, 3, upstream, 1716.0, 71.5);
      stall_pulses = 0;
      traffic_coef_percent = 0;
      traffic_status_percent = 0;
      traffic_junk_percent = 0;
      traffic_control_percent = 0;
      ready_percent = 100;
      check_status();
      send_config(CONTROL_REGISTER, 32'(random_range(0, 3)));
    end
    send_config(CONTROL_REGISTER, 32'h3);
    check_status();
  endtask

  // a reset of one domain during traffic and during a coefficient burst

  task test_reset_traffic(bit core, bit link);
    start(1, 1);
    for (int s = 0; s < 4; s++) begin
      bit upstream = random_direction();
      int hit = random_range(5, 15);
      strobe(s, upstream);
      ready_percent = 80;
      for (int k = 0; k < GROUPS; k++) begin
        send_group(s, k, 2);
        if (k == hit) begin
          wait_link(random_range(0, 30));
          // a beat stays offered through the reset and into the first link cycle after it
          send_config(random_range(2, 15), random32());
          apply_reset(core, link, core_period * random_range(4, 20) + 0.37 * random_range(0, 9));
        end
        wait_core(60);
      end
      ready_percent = 100;
      check_status();
      send_config(COMMAND_REGISTER, 32'h1);
    end
    strobe(0, 0);
    for (int k = 0; k < 3; k++)
      send_group(0, k, 2);
    check_status();

    // reset inside a coefficient burst
    model.write_margin = 1000.0;
    for (int trial = 0; trial < 3; trial++) begin
      int k = random_range(0, GROUPS - 1);
      bit upstream = random_direction();
      longint earlier = transfers;
      realtime burst_start;
      for (int u = 0; u < 2; u++)
        for (int v = 0; v < LINES; v++) begin
          send_coef(v, coef_address(u, v, 0), random_exponents());
          for (int d = 0; d < LINES; d++)
            if (d != v) begin
              send_coef(v, coef_address(u, d, k / 2), random32());
              if ((k + 1) / 2 != k / 2)
                send_coef(v, coef_address(u, d, (k + 1) / 2), random32());
            end
        end
      wait_transfers(earlier + 1);
      burst_start = $realtime;
      while ($realtime < burst_start + 1200.0 + 300.0 * trial)
        @(posedge ports.link_clk);
      #(0.37 * random_range(0, 20));
      apply_reset(core, link, core_period * random_range(4, 12) + 0.53 * random_range(0, 9));
      check_status();
      if (!model.coef_unconfirmed)
        fail("bench: model lost coef_unconfirmed");
      for (int v = 0; v < LINES; v++) begin
        int list [$];
        model.coef.group_words(v, k, upstream, list);
        foreach (list[i])
          if (!model.coef.known[v][list[i]])
            send_coef(v, list[i], random32());
      end
      send_config(COMMAND_REGISTER, 32'h1);
      check_status();
      strobe(trial, upstream);
      send_group(trial, k, 1);
      check_status();
    end
    model.write_margin = 2000.0;
  endtask

  // minimum-length resets across the clock crossings

  task test_reset_min();
    real minimum = 4.0 * core_period + 0.05;
    bit upstream [] = new[1];

    // a minimum reset from the power-up state, then one from random traffic
    apply_reset(1, 1, minimum);
    wait_link(30);
    check_status();
    load_coefficients(1, 1);
    send_config(COMMAND_REGISTER, 32'h1);
    upstream[0] = random_direction();
    foreach (lag[l])
      lag[l] = random_range(0, 6);
    ready_percent = 60;
    traffic_coef_percent = 20;
    traffic_gap = 1;
    stream(0, 1, upstream, 1716.0, 40.0);
    traffic_coef_percent = 0;
    wait_core(random_range(0, 300));
    case (random_range(0, 2))
      0: apply_reset(1, 0, minimum);
      1: apply_reset(0, 1, minimum);
      default: apply_reset(1, 1, minimum);
    endcase
    clear_lags();
    ready_percent = 100;
    check_status();
    load_coefficients(1, 1);
    send_config(COMMAND_REGISTER, 32'h1);
    strobe(2, upstream[0]);
    for (int k = 0; k < 3; k++)
      send_group(2, k, 1);
    check_status();
    model.write_margin = 1.0e9;
    send_config(COMMAND_REGISTER, 32'h1);
    drain(20000);

    // sweep the reset over a status request's way in and out
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 24; offset++) begin
        longint earlier;
        drain(20000);
        send_config(random_range(2, 15), random32());
        send_status_request();
        earlier = transfers;
        wait_transfers(earlier + 2);
        #(offset * (link_period + 0.37) + 0.1);
        fork
          case (kind)
            0: apply_reset(1, 0, minimum);
            1: apply_reset(0, 1, minimum);
            2: apply_reset(1, 1, minimum);
            default: apply_reset(1, 1, minimum, 0.4 * core_period * (offset % 6));
          endcase
          begin
            #(1.0);
            send_config(random_range(2, 15), random32());
          end
        join
        check_status();
        if (model.status().bad_beats != 1)
          fail("bench: the beat offered during reset was not counted");
      end
    model.write_margin = 2000.0;
  endtask

  // the skew window

  task test_skew();
    bit upstream [] = new[3];
    int first = 0;
    int lags [3] = '{15, 16, 21};
    int held;
    start(1, 1);
    for (int i = 0; i < 3; i++) begin
      longint stalls_before = ingress_stalls;
      clear_lags();
      lag[random_range(0, 7)] = lags[i];
      foreach (upstream[s])
        upstream[s] = (s + i) % 2;
      traffic_gap = 3;
      fork
        stream(first, 3, upstream, 1716.0, 71.5);
        begin
          // a coefficient write behind the samples, read by later groups
          wait_core(int'(71.5 * 30));
          random_coef_write(12, upstream[1]);
          wait_core(int'(71.5 * 2));
          send_status_request(3);
        end
      join
      drain();
      check_status();
      if (lags[i] <= 16) begin
        if (ingress_stalls != stalls_before)
          fail($sformatf("ingress stalled %0d link cycles with a line %0d groups behind",
                         ingress_stalls - stalls_before, lags[i]));
        if (model.window_drops != 0 || model.late_drops != 0 || model.group_drops != 0)
          fail($sformatf("bench: drops with a line %0d groups behind", lags[i]));
      end else if (model.window_drops == 0) begin
        fail("bench: no window drops with a line 21 groups behind");
      end
      send_config(COMMAND_REGISTER, 32'h2);
      first = (first + 3) % 4;
    end

    // a lost beat while another line lags 16 groups, and the groups left incomplete by the last run
    held = model.held_groups();
    clear_lags();
    lag[7] = 16;
    lost_line = 2;
    lost_position = 10;
    upstream[0] = 0;
    upstream[1] = 1;
    stream(first, 2, upstream, 1716.0, 71.5);
    clear_lags();
    check_status();
    if (model.group_drops != 1 + held)
      fail($sformatf("bench: %0d groups dropped for one lost beat and %0d left", model.group_drops, held));
    first = (first + 2) % 4;

    // every slot holds a complete group before the strobe
    begin
      longint stalls_before = ingress_stalls;
      int drops = model.group_drops;
      int late = model.late_drops;
      int window = model.window_drops;
      longint delivered = groups_delivered;
      for (int k = 0; k < GROUPS; k++)
        send_group(first, k, 1);
      random_coef_write(20, 1);
      send_status_request();
      wait_core(1500);
      if (ingress_stalls == stalls_before)
        fail("beats beyond 21 complete groups were not held back");
      if (groups_delivered != delivered)
        fail("groups left the slice before their strobe");
      strobe(first, 1);
      drain();
      if (model.group_drops != drops || model.window_drops != window || model.late_drops != late)
        fail($sformatf("bench: drops with every slot full before the strobe: %0d groups, %0d late, %0d window",
                       model.group_drops - drops, model.late_drops - late, model.window_drops - window));
      check_status();
    end
  endtask

  // lost and doubled strobes, and strobes that pass a stalled egress

  task test_strobes();
    bit upstream [] = new[2];
    int earlier;
    longint delivered;
    start(1, 1);
    strobe(0, 0);
    for (int k = 0; k < GROUPS; k++)
      send_group(0, k, 2);
    check_status();

    // strobe 1 is lost, so symbol 1 waits and strobe 2 drops it
    for (int k = 0; k < GROUPS; k++) begin
      send_group(1, k, 2);
      wait_core(40);
    end
    wait_core(800);
    if (groups_delivered != GROUPS)
      fail("groups of a symbol without its strobe left the slice");
    strobe(2, 1);
    for (int k = 0; k < GROUPS; k++)
      send_group(2, k, 2);
    check_status();

    // strobe 0 doubled while line 5 still sends symbol 3, with a new direction
    clear_lags();
    lag[5] = 10;
    upstream[0] = 1;
    upstream[1] = 0;
    fork
      stream(3, 2, upstream, 1716.0, 71.5);
      begin
        wait_core(int'(71.5 * 28) + 5);
        strobe(0, 1);
      end
    join
    clear_lags();
    check_status();

    // out_ready low across two strobes, with symbol 3 skipped so that the window restarts
    strobe(2, 0);
    ready_hold_low = 1;
    for (int k = 2; k < GROUPS; k++) begin
      send_group(2, k, 2);
      wait_core(40);
    end
    wait_core(400);
    strobe(3, 1);
    wait_core(400);
    strobe(0, 0);
    wait_core(200);
    ready_hold_low = 0;
    drain();
    model.settle();
    strobe(1, 1);
    for (int k = 0; k < 3; k++)
      send_group(1, k, 2);
    check_status();

    // egress stall and release, a status request while the egress is full, writes queued meanwhile
    strobe(2, 0);
    delivered = groups_delivered;
    ready_hold_low = 1;
    for (int k = 0; k < 6; k++)
      send_group(2, k, 2);
    wait_core(800);
    earlier = status_beats;
    for (int i = 0; i < 3; i++)
      send_status_request(5);
    for (int i = 0; i < 4; i++)
      send_coef(random_range(0, 7), coef_address(0, random_range(0, 7), random_range(1, 4)), random32());
    wait_core(400);
    if (groups_delivered != delivered)
      fail("groups left the slice while out_ready was low");
    ready_hold_low = 0;
    for (int k = 6; k < 9; k++)
      send_group(2, k, 2);
    drain();
    if (status_beats - earlier < 1 || status_beats - earlier > 2)
      fail($sformatf("%0d status beats for three requests while the egress was full", status_beats - earlier));
    check_status();

    // writes to one word while the group that reads it is in flight
    for (int k = 9; k < 12; k++) begin
      int bank = random_range(0, 7);
      int disturber = (bank + 1 + random_range(0, 6)) % 8;
      group_first_beat[2 * GROUPS + k] = -1.0;
      send_group(2, k, 1);
      while (group_first_beat[2 * GROUPS + k] < 0.0)
        @(posedge ports.link_clk);
      for (int i = 0; i < 4; i++)
        send_coef(bank, coef_address(0, disturber, (k + 1) / 2), random32());
      wait_core(100);
    end
    check_status();

    // writes timed against groups that their strobe releases together
    timed_writes(3, 0);
    check_status();
    timed_writes(0, 1);
    check_status();
  endtask

  // Groups held complete until their strobe issue 56 cycles apart from a known cycle, so that a
  // write sent at a chosen offset is taken in a known part of a group's schedule. Each case writes
  // in the flight of group k - 1. Line 7 of later groups follows the writes, except in the third
  // case, where group k must already be complete.

  function int late_disturber(int victim);
    return victim == LINES - 1 ? LINES - 2 : LINES - 1;
  endfunction

  task timed_writes(int symbol, bit upstream);
    int cases [5] = '{3, 6, 9, 13, 17};
    int line7_until [5] = '{6, 13, 13, 17, GROUPS};
    int line7_sent = cases[0];
    int base = symbol * GROUPS;
    // the strobe is registered at the port and the decision is a flop
    int release_cycles = 2;
    realtime released;

    // small exponents, so that every anchor shows in the results
    for (int v = 0; v < LINES; v++) begin
      logic [31:0] exponents = '0;
      for (int d = 0; d < LINES; d++)
        exponents[4*d +: 4] = 4'(random_range(0, 1));
      send_coef(v, coef_address(upstream, v, 0), exponents);
    end

    // the window's groups, without line 7 from the first case on
    for (int k = 0; k < SLOTS; k++)
      for (int line = 0; line < LINES; line++)
        if (line < LINES - 1 || k < cases[0])
          send_sample(line, k, symbol, 300, 1);
    wait_sent();
    wait_core(60);
    for (int k = 0; k < GROUPS; k++)
      group_first_beat[base + k] = -1.0;
    strobe(symbol, upstream);
    released = $realtime;

    foreach (cases[c]) begin
      int k = cases[c];
      int shift;
      realtime issued_at;
      realtime send_at;
      int bank = random_range(0, LINES - 1);
      int disturber = (bank + 1 + random_range(0, LINES - 2)) % LINES;
      int victim = 2 * random_range(0, LINES / 2 - 1) + 1;
      int address;
      logic [31:0] word;

      // the holds of earlier cases delay the schedule, as the first beats of group k - 3 show
      while (group_first_beat[base + k - 3] < 0.0)
        @(posedge ports.core_clk);
      shift = $rtoi((group_first_beat[base + k - 3] - group_first_beat[base]) / core_period + 0.5) - 56 * (k - 3);
      issued_at = released + core_period * (release_cycles + 56 * (k - 1) + shift);
      send_at = issued_at + core_period * (c == 3 ? -6 : 8);
      if ($realtime > send_at)
        fail($sformatf("bench: group %0d of symbol %0d left too late to time the writes of group %0d", k - 3, symbol, k));
      wait_until_core(send_at);
      case (c)
        // words that neither group reads: an unused word of bank b, and the first pair
        0: send_coef(bank, coef_address(upstream, bank, k / 2), random32());
        1: send_coef(bank, coef_address(upstream, disturber, 0), random32());

        // a word that group k - 1 reads late in its schedule, then one that only group k reads
        2: begin
          address = coef_address(upstream, late_disturber(victim), k / 2);
          word = model.coef.word[victim][address];
          require_word(base + k - 1, victim, address, word, "written in the group's flight, so the old word");
          require_word(base + k, victim, address, word ^ 32'h4040_4040, "written before the group's issue");
          send_coef(victim, address, word ^ 32'h4040_4040);
          address = coef_address(upstream, disturber, (k + 1) / 2);
          word = model.coef.word[bank][address] ^ 32'h4040_4040;
          require_word(base + k, bank, address, word, "queued behind a held write, before the group's issue");
          send_coef(bank, address, word);
        end

        // writes of the other direction, taken one a cycle around the issue of group k - 1 and
        // written at once, then one to the pair of both groups in a cycle without issue
        3: begin
          for (int i = 0; i < 7; i++) begin
            int other = random_range(0, LINES - 1);
            send_coef(other, coef_address(!upstream, (other + 1 + random_range(0, LINES - 2)) % LINES, 10), random32());
          end
          wait_until_core(issued_at + core_period * 8);
          address = coef_address(upstream, late_disturber(victim), k / 2);
          word = model.coef.word[victim][address];
          require_word(base + k - 1, victim, address, word, "written in the group's flight, so the old word");
          require_word(base + k, victim, address, word ^ 32'h4040_4040,
                       "queued while the previous group was in flight, so the group waits for it");
          send_coef(victim, address, word ^ 32'h4040_4040);
        end

        // the other direction's write to the pair of group k - 1 first, held, then one behind it
        default: begin
          send_coef(bank, coef_address(!upstream, disturber, k / 2), random32());
          address = coef_address(upstream, late_disturber(victim), (k + 1) / 2);
          word = model.coef.word[victim][address] ^ 32'h4040_4040;
          require_word(base + k, victim, address, word, "queued behind a held write, so the group waits for it");
          send_coef(victim, address, word);
        end
      endcase
      for (int g = line7_sent; g < line7_until[c]; g++)
        for (int line = 0; line < LINES; line++)
          if (line == LINES - 1 || g >= SLOTS)
            send_sample(line, g, symbol, 300, 1);
      line7_sent = line7_until[c];
    end
    drain();
    if (required_words.size() > 0)
      fail($sformatf("bench: %0d required words left unchecked", required_words.size()));

    // only the writes that a group reads may hold it, and only until they are written
    for (int k = 1; k < GROUPS; k++) begin
      realtime spacing = group_first_beat[base + k] - group_first_beat[base + k - 1];
      bit held = k == cases[2] || k == cases[3] || k == cases[4];
      if (group_first_beat[base + k - 1] < 0.0 || group_first_beat[base + k] < 0.0)
        fail($sformatf("group %0d or %0d of symbol %0d never left", k - 1, k, symbol));
      if (!held && spacing > 56.0 * core_period + link_period + 0.01)
        fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, a write that neither reads held issue",
                       k - 1, k, symbol, spacing));
      if (held && spacing > 64.0 * core_period + link_period + 0.01)
        fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, group %0d waited long after its writes",
                       k - 1, k, symbol, spacing, k));
    end
  endtask

  // a group stalled at its fourth result beat across one strobe or two

  task hold_watch(int cycles, logic [127:0] held);
    repeat (cycles) begin
      @(posedge ports.link_clk);
      if (ports.out_valid !== 1'b1 || ports.out_data !== held)
        fail($sformatf("held beat not kept: out_valid %b out_data %h, held %h", ports.out_valid, ports.out_data,
                       held));
    end
  endtask

  task hold_case(int symbol, bit upstream, int strobes);
    longint delivered = groups_delivered;
    longint start = link_cycle;
    logic [127:0] held;
    strobe(symbol, upstream);
    hold_group = 0;
    hold_symbol = symbol;
    hold_engaged = 0;
    hold_beats = 0;
    hold_line = 3;
    for (int k = 0; k < 6; k++)
      send_group(symbol, k, 2);
    while (!hold_engaged) begin
      @(posedge ports.link_clk);
      if (link_cycle - start > 5000)
        fail($sformatf("line 3 of group 0 of symbol %0d never offered", symbol));
    end
    @(posedge ports.link_clk);
    held = ports.out_data;
    hold_watch(400, held);
    for (int s = 1; s <= strobes; s++) begin
      strobe((symbol + s) % 4, s % 2 ? !upstream : upstream);
      hold_watch(400, held);
    end
    hold_line = -1;
    drain();
    if (hold_beats != LINES)
      fail($sformatf("group 0 of symbol %0d gave %0d beats with its own symbol count", symbol, hold_beats));

    // one more group fits the buffer behind the stalled one, the rest wait for room
    if (strobes == 1 && groups_delivered - delivered != 6)
      fail($sformatf("%0d groups of symbol %0d left after a stall across one strobe, expected 6",
                     groups_delivered - delivered, symbol));
    if (strobes == 2 && groups_delivered - delivered != 2)
      fail($sformatf("%0d groups of symbol %0d left after a stall across two strobes, expected the 2 issued",
                     groups_delivered - delivered, symbol));
    check_status();

    // later groups of the symbol now current
    delivered = groups_delivered;
    for (int k = 0; k < 3; k++)
      send_group((symbol + strobes) % 4, k, 2);
    drain();
    if (groups_delivered - delivered != 3)
      fail($sformatf("%0d of 3 groups of symbol %0d left after the stall", groups_delivered - delivered,
                     (symbol + strobes) % 4));
    check_status();
  endtask

  task test_egress_hold();
    start(1, 1);
    hold_case(0, random_direction(), 1);
    hold_case(2, random_direction(), 2);
    cross_write(1, random_direction());
  endtask

  // a write of the other direction to pair 0, taken in the flight of group 0, waits in the queue
  // for that flight to end, and only the base revision holds group 1 for it
  task cross_write(int symbol, bit upstream);
    realtime released;
    int bank = random_range(0, LINES - 1);
    int disturber = (bank + 1 + random_range(0, LINES - 2)) % LINES;
    for (int k = 0; k < 4; k++)
      send_group(symbol, k, 1);
    wait_sent();
    wait_core(60);
    strobe(symbol, upstream);
    released = $realtime;
    wait_until_core(released + core_period * 10);
    send_coef(bank, coef_address(!upstream, disturber, 0), random32());
    check_status();
  endtask

  // malformed and dropped beats, clear and saturation of the counters

  task test_counters();
    start(1, 1);
    for (int i = 0; i < 12; i++)
      send_sample(random_range(0, 7), random_range(24, 31), random_range(0, 3), 2047, 0);
    for (int i = 0; i < 12; i++)
      send_config(random_range(2, 15), random32());
    check_status();

    // doubled lines and beats behind the window are late, a line too far ahead is out of the window
    strobe(0, 1);
    for (int k = 0; k < 4; k++)
      send_group(0, k, 1);
    send_sample(3, 3, 0, 100, 0);
    drain();
    send_sample(5, 1, 0, 100, 0);
    for (int line = 0; line < 7; line++)
      send_sample(line, 4, 0, 100, 1);
    send_sample(2, 1, 1, 100, 1);
    send_sample(2, 5, 1, 100, 1);
    send_sample(7, 4, 0, 100, 1);
    for (int k = 5; k < GROUPS; k++)
      send_group(0, k, 1);
    check_status();
    send_config(COMMAND_REGISTER, 32'h3);
    check_status();

    // saturation
    for (int i = 0; i < 65540; i++)
      send_config(random_range(2, 15), random32());
    drain(400000);
    check_status();
    if (model.status().bad_beats != COUNTER_MAX)
      fail("bench: bad beats did not saturate");
    strobe(1, 0);
    send_group(1, 0, 0);
    for (int i = 0; i < 65540; i++)
      send_sample(i % 8, 0, 1, 10, 0);
    drain(400000);
    check_status();
    send_config(COMMAND_REGISTER, 32'h2);
    check_status();

    // a window restart that crosses the wrap of the group count
    quiet_strobe(3, 1);
    if (model.held_groups() != 0 || model.head != 3 * GROUPS)
      fail($sformatf("bench: window at group %0d with %0d held before the restart", model.head, model.held_groups()));
    begin
      int drops = model.group_drops;
      int late = model.late_drops;
      int window = model.window_drops;
      longint delivered = groups_delivered;
      group_first_beat[20] = -1.0;
      group_first_beat[21] = -1.0;
      send_group(0, 20, 1);
      send_group(0, 21, 1);
      wait_sent();
      wait_core(300);
      if (groups_delivered != delivered)
        fail("groups left the slice before their strobe");
      strobe(0, 0);
      drain();
      if (group_first_beat[20] < 0.0 || group_first_beat[21] < 0.0)
        fail("groups 20 and 21 of symbol 0 did not both leave after a restart across the wrap");
      if (model.group_drops != drops || model.window_drops != window || model.late_drops != late)
        fail($sformatf("bench: drops after a restart across the wrap: %0d groups, %0d late, %0d window",
                       model.group_drops - drops, model.late_drops - late, model.window_drops - window));
    end
    check_status();
  endtask

  task run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "reset_core": test_reset_traffic(1, 0);
      "reset_link": test_reset_traffic(0, 1);
      "reset_min": test_reset_min();
      "skew": test_skew();
      "strobes": test_strobes();
      "counters": test_counters();
      "egress_hold": test_egress_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function new(virtual vpc_ports ports);
    this.ports = ports;
  endfunction

  // edge processes, called from the bench module

  function void ingress_edge();
    if (ports.in_valid === 1'b1 && ports.in_ready === 1'b1) begin
      if (any_reset())
        fail("ingress beat taken during reset");
      model.beat(ports.in_data, $realtime);
      transfers++;
      last_transfer_at = $realtime;
      void'(ingress_beats.pop_front());
      void'(ingress_gaps.pop_front());
      gap_count = 0;
    end
  endfunction

  function void ingress_values(output logic valid, output logic [127:0] data);
    if (ingress_beats.size() > 0 && gap_count >= ingress_gaps[0]) begin
      valid = 1'b1;
      data = ingress_beats[0];
    end else begin
      if (ingress_beats.size() > 0)
        gap_count++;
      valid = 1'b0;
      data = {random32(), random32(), random32(), random32()};
    end
  endfunction

  function logic ready_value();
    if (ready_hold_low)
      return 1'b0;
    if (hold_line >= 0 && ports.out_valid === 1'b1 && ports.out_data[127:126] === 2'(SAMPLE_BEAT)
        && ports.out_data[125:123] === 3'(hold_line) && ports.out_data[122:118] === 5'(hold_group)
        && ports.out_data[117:116] === 2'(hold_symbol)) begin
      hold_engaged = 1;
      return 1'b0;
    end
    return chance(ready_percent);
  endfunction

  function void output_changed();
    if (reset_done && $realtime != last_link_edge && $realtime != reset_asserted_at)
      fail($sformatf("in_ready, out_valid or out_data changed between link edges (in_ready %b out_valid %b)",
                     ports.in_ready, ports.out_valid));
  endfunction

  function void core_checks();
    if (reset_done && any_reset() && reset_asserted_at >= 0.0 && $realtime > reset_asserted_at)
      if (ports.in_ready !== 1'b0 || ports.out_valid !== 1'b0)
        fail("in_ready or out_valid high during reset, at a core edge");
  endfunction

  task link_checks();
    release_check();
    if (!reset_done)
      return;
    if (ports.out_ready !== 1'b1)
      last_ready_low = $realtime;
    if (!any_reset() && reset_done && ports.in_valid === 1'b1 && ports.in_ready !== 1'b1)
      ingress_stalls++;
    if (reset_done) begin
      if ($isunknown(ports.in_ready) || $isunknown(ports.out_valid))
        fail("in_ready or out_valid unknown");
      if (ports.out_valid === 1'b1 && $isunknown(ports.out_data))
        fail("out_data unknown while out_valid is high");
    end
    if (any_reset() && $realtime > reset_asserted_at && reset_asserted_at >= 0.0) begin
      if (ports.in_ready !== 1'b0)
        fail("in_ready high during reset");
      if (ports.out_valid !== 1'b0)
        fail("out_valid high during reset");
    end
    if (offered && !any_reset() && reset_asserted_at < offered_since) begin
      if (ports.out_valid !== 1'b1)
        fail("out_valid fell before the beat was taken");
      else if (ports.out_data !== offered_data)
        fail($sformatf("out_data changed before the beat was taken: %h then %h", offered_data, ports.out_data));
    end
    if (ports.out_valid === 1'b1 && !any_reset()) begin
      if (!offered) begin
        offered_since = previous_link_edge;
        offered_data = ports.out_data;
      end
      if (ports.out_ready === 1'b1) begin
        egress(ports.out_data, offered_since);
        offered = 0;
      end else begin
        offered = 1;
      end
    end else begin
      offered = 0;
    end
    previous_link_edge = $realtime;
  endtask

  // run control

  function void configure();
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("link_period_ns=%f", value))
      link_period = value;
    if ($value$plusargs("link_phase_ns=%f", value))
      link_phase = value;
    if ($value$plusargs("watchdog_ns=%f", value))
      watchdog_ns = value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", random_phases));
    // three edges of each clock for the synchronizers, six link edges after the later one, one of margin
    release_limit_ns = 3.0 * core_period + 7.0 * link_period + 0.5;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < 8; i++)
      void'(random32());
    void'($value$plusargs("revision=%s", revision));
    if (revision != "base" && revision != "eco")
      fail($sformatf("unknown revision %s", revision));
    model = new();
    cycle_model = new(revision == "eco");
    void'($value$plusargs("first_result=%d", cycle_model.first_result));
    clear_lags();
    foreach (group_first_beat[n])
      group_first_beat[n] = -1.0;
    $display("%s core %0.3f ns, link %0.3f ns, link phase %0.3f ns, seed %0d", where(), core_period, link_period,
             link_phase, seed);
  endfunction

  task run();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
      end
      begin
        run_test();
        drain();
        if (model.empty_discards > 0)
          $display("%s note: %0d empty groups discarded by the window", where(), model.empty_discards);
        if (errors == 0) begin
          $display("%s done, %0d groups and %0d status beats checked, %0d groups matched a write or CONTROL value sent after their last beat",
                   where(), groups_delivered, status_beats, later_matches);
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish(0);
      end
    join_none
  endtask
endclass

module vpc_slice_tb;
  vpc_ports ports ();
  vpc_bench bench;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vpc_slice dut (
    .core_clk      (ports.core_clk),
    .link_clk      (ports.link_clk),
    .core_rst_n    (ports.core_rst_n),
    .link_rst_n    (ports.link_rst_n),
    .in_valid      (ports.in_valid),
    .in_ready      (ports.in_ready),
    .in_data       (ports.in_data),
    .out_valid     (ports.out_valid),
    .out_ready     (ports.out_ready),
    .out_data      (ports.out_data),
    .frame_strobe  (ports.frame_strobe),
    .frame_upstream(ports.frame_upstream),
    .frame_symbol  (ports.frame_symbol),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    ports.core_clk = 1'b0;
    ports.link_clk = 1'b0;
    ports.core_rst_n = 1'b0;
    ports.link_rst_n = 1'b0;
    ports.in_valid = 1'b0;
    ports.in_data = '0;
    ports.out_ready = 1'b0;
    ports.frame_strobe = 1'b0;
    ports.frame_upstream = 1'b0;
    ports.frame_symbol = 2'd0;
    bench = new(ports);
    bench.configure();
    fork
      forever begin
        #(bench.core_period / 2.0);
        ports.core_clk = ~ports.core_clk;
      end
      begin
        #(bench.link_phase);
        forever begin
          #(bench.link_period / 2.0);
          ports.link_clk = ~ports.link_clk;
        end
      end
      bench.run();
      resets();
    join_none
  end

  // pins are written here and never by the bench class, whose writes through a virtual
  // interface did not reach the slice's combinational reset logic in the simulator

  task automatic resets();
    forever begin
      @(posedge ports.core_clk or negedge ports.core_clk or posedge ports.link_clk or negedge ports.link_clk);
      if (bench.reset_pending) begin
        bench.reset_pending = 0;
        // a request for now lands just after the edge, so that the edge's transfers come first
        if (bench.reset_at > $realtime)
          #(bench.reset_at - $realtime);
        else
          #(0.25);
        if (bench.reset_core)
          ports.core_rst_n = 1'b0;
        if (bench.reset_link && bench.reset_stagger == 0.0)
          ports.link_rst_n = 1'b0;
        bench.reset_asserted();
        if (bench.reset_link && bench.reset_stagger != 0.0) begin
          #(bench.reset_stagger);
          ports.link_rst_n = 1'b0;
        end
        #(bench.reset_length);
        ports.core_rst_n = 1'b1;
        if (bench.reset_link && bench.reset_stagger != 0.0)
          #(bench.reset_stagger);
        ports.link_rst_n = 1'b1;
        bench.reset_released();
        bench.reset_busy = 0;
      end
    end
  endtask

  always @(negedge ports.link_clk) begin
    logic valid;
    logic [127:0] data;
    bench.ingress_values(valid, data);
    ports.in_valid <= valid;
    ports.in_data <= data;
    ports.out_ready <= bench.ready_value();
  end

  always @(negedge ports.core_clk) begin
    logic strobe_value;
    logic upstream_value;
    logic [1:0] symbol_value;
    bench.frame_values(strobe_value, upstream_value, symbol_value);
    ports.frame_strobe <= strobe_value;
    ports.frame_upstream <= upstream_value;
    ports.frame_symbol <= symbol_value;
  end

  // the core domain's view of its neighbours, and the events that the cycle model predicts
  always @(negedge ports.core_clk)
    if (bench != null)
      bench.core_step(dut.core_reset_n, dut.fifo_valid, dut.fifo_ready, dut.fifo_data, dut.u_issue_sequencer.strobe,
                      dut.u_issue_sequencer.strobe_symbol, dut.u_issue_sequencer.strobe_upstream,
                      dut.u_egress_buffer.read_binary_sync, dut.issue, dut.u_corner_turn.beat_late,
                      dut.u_corner_turn.beat_window, dut.u_corner_turn.beat_discard,
                      dut.u_corner_turn.flush_discard, dut.u_corner_turn.staging_drop,
                      dut.u_egress_buffer.write_line, dut.u_egress_buffer.line, dut.u_egress_buffer.write_status);

  // clocks and cycle counts

  always @(posedge ports.core_clk)
    bench.core_cycle++;

  always @(posedge ports.link_clk) begin
    bench.link_cycle++;
    bench.last_link_edge = $realtime;
  end

  always @(negedge ports.core_rst_n or negedge ports.link_rst_n)
    bench.reset_asserted_at = $realtime;

  // ingress driver

  always @(posedge ports.link_clk)
    bench.ingress_edge();

  always @(posedge ports.link_clk)
    bench.link_checks();

  always @(posedge ports.core_clk)
    bench.core_checks();

  always @(ports.in_ready or ports.out_valid or ports.out_data)
    bench.output_changed();
endmodule
