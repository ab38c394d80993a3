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
  realtime last_core_edge = 0.0;

  // cycle model of the core domain

  core_model cycle_model;
  string revision = "base";

  function void cycle_miss(string what, int seen, int expected);
    fail($sformatf("cycle model, %s revision, core cycle %0d: %s, DUT %0d model %0d (model state: %s)", revision,
                   core_cycle, what, seen, expected, cycle_model.state_text()));
  endfunction

  // what the cycle model shows of the strobe flushes, for the figures of the storm test
  int flush_strobes = 0;
  int flush_inside = 0;
  int flush_chain = 0;
  int flush_chain_most = 0;
  int flush_chains_two = 0;
  int flush_chains_three = 0;
  int flush_count_most = 0;
  int flush_laps = 0;
  longint flush_start = 0;
  longint flush_last = 0;
  longint flush_longest = 0;
  longint flush_tail_longest = 0;

  function void flush_figures();
    int head_symbol = cycle_model.head / GROUPS;
    int turn_count, turn_target;
    if (!cycle_model.flush_active && flush_chain > 0) begin
      flush_chains_two += flush_chain >= 2;
      flush_chains_three += flush_chain >= 3;
      flush_chain = 0;
      if (core_cycle - flush_start > flush_longest)
        flush_longest = core_cycle - flush_start;
      if (core_cycle - flush_last > flush_tail_longest)
        flush_tail_longest = core_cycle - flush_last;
    end
    if (cycle_model.flush_count > flush_count_most)
      flush_count_most = cycle_model.flush_count;
    if (!cycle_model.drop_valid)
      return;
    flush_strobes++;
    flush_last = core_cycle;
    if (!cycle_model.flush_active) begin
      flush_chain = 1;
      flush_start = core_cycle;
      return;
    end
    flush_inside++;
    flush_chain++;
    if (flush_chain > flush_chain_most)
      flush_chain_most = flush_chain;
    turn_count = cycle_model.flush_count != 0 ? cycle_model.flush_count
                                              : cycle_model.passed(cycle_model.flush_mask, head_symbol);
    turn_target = (head_symbol + turn_count) % 4;
    if (turn_count + cycle_model.passed(cycle_model.drop_mask, turn_target) >= 6)
      flush_laps++;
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
    if (rule_strobes)
      flush_figures();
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

  // out_ready falls for good once this many more beats are taken, never while negative
  int ready_beats = -1;

  // frame strobes

  // Strobes applied to the transaction model by the interface rule: the held groups are discarded from the oldest
  // one on and the discarding stops at the first group of a kept symbol. The model's own strobe drops every held
  // group of a dropped symbol, wherever it lies in the window.
  bit rule_strobes = 0;
  int rule_kept_groups = 0;
  int rule_kept_strobes = 0;
  group_record settled_staged = null;
  int storm_drop_floor = -1;
  int storm_holds_cut = 0;

  bit frame_request = 0;
  bit frame_on_pins = 0;
  int frame_request_symbol = 0;
  bit frame_request_upstream = 0;
  int frame_request_cycles = 0;

  // The module drives the pins at the next falling edge and the slice samples them at the rising one. A strobe
  // held high for several cycles is a strobe in each of them.
  task strobe(int symbol, bit upstream, int cycles = 1);
    frame_request_symbol = symbol;
    frame_request_upstream = upstream;
    frame_request_cycles = cycles;
    frame_request = 1;
    for (int left = cycles - 1; left >= 0; left--) begin
      do
        @(posedge ports.core_clk);
      while (frame_request_cycles > left || !frame_on_pins);
      apply_strobe(symbol, upstream);
      // a repeat that the transaction model cannot judge ends the hold at the next falling edge
      if (left > 0 && rule_strobes && strobe_unsafe(symbol)) begin
        frame_request = 0;
        frame_request_cycles = 0;
        storm_holds_cut++;
        break;
      end
    end
  endtask

  function void apply_strobe(int symbol, bit upstream);
    if (rule_strobes)
      rule_strobe(symbol, upstream);
    else
      model.strobe(symbol, upstream);
  endfunction

  function bit [3:0] strobe_mask(int s);
    bit follows = model.strobe_seen && s == (model.symbol + 1) % 4;
    return (4'b0001 << ((s + 2) % 4)) | (follows ? 4'b0000 : 4'b0001 << ((s + 3) % 4));
  endfunction

  function void rule_strobe(int s, bit u);
    bit [3:0] mask = strobe_mask(s);
    int walked = 0;
    int kept = 0;
    model.previous_known = model.strobe_seen && s == (model.symbol + 1) % 4;
    model.previous_upstream = model.upstream;
    model.symbol = s;
    model.upstream = u;
    model.strobe_seen = 1;
    foreach (model.requests[r])
      model.requests[r].strobe_states.push_back(model.strobe_state());

    foreach (model.issued[i]) begin
      if (mask[model.issued[i].symbol])
        model.issued[i].maybe_dropped = 1;
      else if (model.issued[i].symbol == s)
        model.issued[i].directions |= 2'b01 << u;
    end
    if (model.staged != null && mask[model.staged.symbol]) begin
      model.group_drops++;
      model.staged = null;
    end

    // a mask names two symbols at most, so the walk ends within two of them
    if (model.window_open) begin
      while (mask[model.head / GROUPS] && walked < BEHIND) begin
        if (model.slot[model.head] != null) begin
          model.group_drops++;
          model.slot[model.head] = null;
        end
        model.head = (model.head + 1) % SEQUENCE;
        walked++;
      end
      foreach (model.slot[n])
        if (model.slot[n] != null && mask[model.slot[n].symbol])
          kept++;
      if (kept > 0) begin
        rule_kept_groups += kept;
        rule_kept_strobes++;
        $display("%s strobe %0d keeps %0d held groups of a dropped symbol behind group %0d of symbol %0d",
                 where(), s, kept, model.head % GROUPS, model.head / GROUPS);
      end
    end
    model.advance();
    model.drain_waiting();
  endfunction

  // Whether the transaction model can judge a strobe with count s. The model moves a complete group to staging
  // and issues it at once, while the slice still holds it in its slot for a load and the group interval. A strobe
  // that would stop at such a group (kept) in the slice but walk on from the model's head (dropped), or that leaves
  // an issued group of s + 1 waiting unknown, is therefore not sent while those groups are on their way.
  function bit strobe_unsafe(int s);
    bit [3:0] mask = strobe_mask(s);
    bit kept = 0;
    int symbols [$];
    foreach (model.issued[i])
      if (!model.issued[i].maybe_dropped) begin
        if (model.issued[i].symbol == (s + 1) % 4)
          return 1;
        symbols.push_back(model.issued[i].symbol);
      end
    if (model.staged != null && model.staged != settled_staged)
      symbols.push_back(model.staged.symbol);
    if (model.window_open)
      symbols.push_back(model.head / GROUPS);
    foreach (symbols[i]) begin
      if (!mask[symbols[i]])
        kept = 1;
      else if (kept)
        return 1;
    end
    return 0;
  endfunction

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
      frame_request_cycles--;
      frame_request = frame_request_cycles > 0;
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
  // stream index of the beat that completed the last delivered group of each number
  int delivered_index [SEQUENCE];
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

  // a directed test's own account of the egress: the result beats that must leave, in order, and the counters that
  // the next status report must hold
  bit beats_expected = 0;
  logic [127:0] expected_beats [$];
  bit report_expected = 0;
  status_t expected_report;

  function string beat_text(logic [127:0] beat);
    tone_set_t tones;
    if (int'(beat[127:126]) != SAMPLE_BEAT)
      return $sformatf("beat of type %0d", int'(beat[127:126]));
    for (int t = 0; t < TONES; t++)
      tones[t] = beat[24*t +: 24];
    return $sformatf("group %0d symbol %0d direction %0d line %0d%s", group_field(beat), symbol_field(beat),
                     beat[DIRECTION_BIT], int'(beat[125:123]), tones_text(tones));
  endfunction

  function string counters_text(status_t s);
    return $sformatf("late_drops %0d, window_drops %0d, group_drops %0d, groups_issued %0d", s.late_drops,
                     s.window_drops, s.group_drops, s.groups_issued);
  endfunction

  function void expect_egress(logic [127:0] beat);
    if (int'(beat[127:126]) == STATUS_BEAT) begin
      status_t seen = unpack_status(beat);
      if (report_expected && (seen.late_drops != expected_report.late_drops
                              || seen.window_drops != expected_report.window_drops
                              || seen.group_drops != expected_report.group_drops
                              || seen.groups_issued != expected_report.groups_issued))
        fail($sformatf("status report with %s, expected %s", counters_text(seen), counters_text(expected_report)));
      report_expected = 0;
      return;
    end
    if (!beats_expected)
      return;
    if (expected_beats.size() == 0)
      fail($sformatf("result beat of %s at the egress, none expected", beat_text(beat)));
    if (beat !== expected_beats[0])
      fail($sformatf("result beat of %s at the egress, expected %s", beat_text(beat), beat_text(expected_beats[0])));
    void'(expected_beats.pop_front());
  endfunction

  function void expect_all_left(string what);
    if (expected_beats.size() > 0)
      fail($sformatf("%0d result beats never left %s, the first of them %s", expected_beats.size(), what,
                     beat_text(expected_beats[0])));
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
    int group = group_field(beat);
    int symbol = symbol_field(beat);
    bit upstream = beat[DIRECTION_BIT];
    tone_set_t seen;
    result_set kept [$];
    for (int t = 0; t < TONES; t++)
      seen[t] = beat[24*t +: 24];
    if (beat[DIRECTION_BIT-1:96] !== '0)
      fail($sformatf("egress header bits %0d:96 not zero: %h", DIRECTION_BIT - 1, beat));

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
      delivered_index[n] = current_group.done_index;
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
          && offered_at - previous_first_beat < INTERVAL * core_period - link_period - 0.01)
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

  // a rising link edge at the given time after a rising core edge, so that the cases of a sweep meet the clock
  // crossings alike; clocks of one period keep the phase they have, and the wait gives up after 2000 link cycles
  task wait_link_phase(real phase_ns);
    for (int i = 0; i < 2000; i++) begin
      realtime phase;
      @(posedge ports.link_clk);
      phase = $realtime - last_core_edge;
      if (phase > phase_ns - 0.05 && phase < phase_ns + 0.05)
        return;
    end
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
          for (int pair = 0; pair < PAIRS; pair++)
            if (d != v)
              send_coef(v, coef_address(u, d, pair), random32(), gap);
        // unused words of the bank
        send_coef(v, coef_address(u, v, random_range(1, (1 << PAIR_BITS) - 1)), random32(), gap);
        send_coef(v, coef_address(u, random_range(0, 7), random_range(PAIRS, (1 << PAIR_BITS) - 1)), random32(), gap);
      end
    end
  endtask

  task random_coef_write(int k, bit upstream, int gap = 0);
    int bank = random_range(0, LINES - 1);
    int disturber = random_range(0, LINES - 1);
    if (disturber == bank)
      send_coef(bank, coef_address(upstream, bank, 0), random_exponents(), gap);
    else
      send_coef(bank, coef_address(upstream, disturber,
                                   random_range(k / 2, (k / 2 + 2) > PAIRS - 1 ? PAIRS - 1 : k / 2 + 2)),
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
      0: send_sample(random_range(0, 7), random_range(GROUPS, (1 << GROUP_BITS) - 1), random_range(0, 3), 2047,
                     traffic_gap);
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
    // a group every 200 / LANES cycles, faster than they can issue, with the link 79% busy
    traffic_gap = 24 / LANES - 1;
    stream(0, 4, upstream, 1716.0, 200.0 / LANES);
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
    if (worst > INTERVAL)
      fail($sformatf("group interval %0d core cycles exceeds %0d", worst, INTERVAL));
    if (worst != INTERVAL)
      fail($sformatf("group interval %0d core cycles, sustained traffic issues exactly %0d apart", worst, INTERVAL));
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
          for (int pair = 0; pair < PAIRS; pair++)
            image.write(v, coef_address(u, d, pair), {a_i, a_q, a_i, a_q});
        end
        image.write(v, coef_address(u, v, 0), exponents);
      end
    for (int trial = 0; trial < 48; trial++) begin
      int k = 2 * (trial % (GROUPS / 2)) + 1;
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
        for (int pair = 0; pair < PAIRS; pair++)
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
      stream(3 * phase, 3, upstream, 1716.0, 1716.0 / GROUPS);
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
      // the groups after the reset wait for the next strobe, and no more of them than the slots hold
      int hit = random_range(GROUPS - 19, GROUPS - 9);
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
        wait_core(240 / LANES);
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
    // The eight-lane coefficient load outlasts the symbol's stream, and the samples queued behind it would reach
    // the slice after the reset with no strobe, more groups than the slots hold. It is sent first there, while the
    // four-lane stream overlaps the end of its load as released.
    if (LANES > 4)
      wait_sent();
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
        stream(first, 3, upstream, 1716.0, 1716.0 / GROUPS);
        begin
          // a coefficient write behind the samples, read by later groups, sent at one time at every lane count
          wait_core(int'(1716.0 * 30 / 24));
          random_coef_write(GROUPS / 2, upstream[1]);
          wait_core(int'(1716.0 * 2 / 24));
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
    stream(first, 2, upstream, 1716.0, 1716.0 / GROUPS);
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
      random_coef_write(GROUPS - 4, 1);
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
      stream(3, 2, upstream, 1716.0, 1716.0 / GROUPS);
      begin
        wait_core(int'(1716.0 / GROUPS * (GROUPS + 4)) + 5);
        strobe(0, 1);
      end
    join
    clear_lags();
    check_status();

    // out_ready low across two strobes, with symbol 3 skipped so that the window restarts; the egress buffer,
    // staging and the slots take every group sent, so that no beat waits in the ingress FIFO across the strobes
    strobe(2, 0);
    ready_hold_low = 1;
    for (int k = 2; k < SLOTS + 3; k++) begin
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

  // Groups held complete until their strobe issue INTERVAL cycles apart from a known cycle, so that a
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
      shift = $rtoi((group_first_beat[base + k - 3] - group_first_beat[base]) / core_period + 0.5)
              - INTERVAL * (k - 3);
      issued_at = released + core_period * (release_cycles + INTERVAL * (k - 1) + shift);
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
      if (!held && spacing > INTERVAL * core_period + link_period + 0.01)
        fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, a write that neither reads held issue",
                       k - 1, k, symbol, spacing));
      if (held && spacing > (INTERVAL + 8) * core_period + link_period + 0.01)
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
    // the last anchors of the 512-word map; four-lane runs keep the stimulus of release 1.3
    if (BANK_WORDS > 256)
      last_anchors(2, random_direction());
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

  // Only the last group of a symbol reads the last anchor pair. The symbol's last two groups wait complete for their
  // strobe, which releases them INTERVAL cycles apart from a known cycle. In the flight of the first, a write to the
  // last pair is written at once, and a write to the pair that both groups read waits for that flight to end and
  // holds the last group.
  task last_anchors(int symbol, bit upstream);
    int base = symbol * GROUPS;
    int last = GROUPS - 1;
    int bank = random_range(0, LINES - 1);
    int victim = 2 * random_range(0, LINES / 2 - 1) + 1;
    int address;
    logic [31:0] word;
    realtime released;
    realtime spacing;

    // every bank's last pair and top word, while the slice is idle
    for (int v = 0; v < LINES; v++) begin
      address = coef_address(upstream, late_disturber(v), PAIRS - 1);
      word = model.coef.word[v][address] ^ 32'h0808_0808;
      require_word(base + last, v, address, word, "the last anchor pair, written before the group's issue");
      send_coef(v, address, word);
      send_coef(v, BANK_WORDS - 1, random32());
    end

    for (int k = last - 1; k <= last; k++) begin
      group_first_beat[base + k] = -1.0;
      send_group(symbol, k, 1);
    end
    wait_sent();
    wait_core(60);
    strobe(symbol, upstream);
    released = $realtime;

    // the strobe is registered at the port and the decision is a flop, so the first group issues two cycles later
    wait_until_core(released + core_period * 10);
    address = coef_address(upstream, bank == 0 ? 1 : 0, PAIRS - 1);
    word = model.coef.word[bank][address] ^ 32'h0404_0404;
    require_word(base + last, bank, address, word, "the last anchor pair, written in the flight of the group before");
    send_coef(bank, address, word);
    address = coef_address(upstream, late_disturber(victim), PAIRS - 2);
    word = model.coef.word[victim][address];
    require_word(base + last - 1, victim, address, word, "written in the group's flight, so the old word");
    require_word(base + last, victim, address, word ^ 32'h4040_4040,
                 "queued in the flight of the group before, so the group waits for it");
    send_coef(victim, address, word ^ 32'h4040_4040);
    drain();
    if (required_words.size() > 0)
      fail($sformatf("bench: %0d required words left unchecked", required_words.size()));

    if (group_first_beat[base + last - 1] < 0.0 || group_first_beat[base + last] < 0.0)
      fail($sformatf("group %0d or %0d of symbol %0d never left", last - 1, last, symbol));
    spacing = group_first_beat[base + last] - group_first_beat[base + last - 1];
    if (spacing < (INTERVAL + 2) * core_period - link_period - 0.01)
      fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, a write to their common pair did not hold the last group",
                     last - 1, last, symbol, spacing));
    if (spacing > (INTERVAL + 8) * core_period + link_period + 0.01)
      fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, the last group waited long after its write",
                     last - 1, last, symbol, spacing));
    check_status();
  endtask

  // An exponent word queued behind a held anchor write. Groups k and k + 1 wait complete for their strobe. In the
  // flight of group k a write to the pair that only group k reads is held at the head of the queue, and a write of
  // an exponent word waits behind it. Group k + 1 reads that word, so it waits for both writes.
  task test_exp_queue();
    bit upstream = random_direction();
    start(1, 1);

    // small exponents, so that a changed exponent shows in every result
    for (int u = 0; u < 2; u++)
      for (int v = 0; v < LINES; v++) begin
        logic [31:0] exponents = '0;
        for (int d = 0; d < LINES; d++)
          exponents[4*d +: 4] = 4'(random_range(0, 1));
        send_coef(v, coef_address(u, v, 0), exponents);
      end
    drain();

    // k rises from symbol to symbol, so that each case restarts the empty window rather than discarding groups
    for (int symbol = 0; symbol < 4; symbol++)
      exp_queue_case(symbol, symbol % 2 ? !upstream : upstream,
                     2 * random_range(symbol * (GROUPS / 2 - 1) / 4, (symbol + 1) * (GROUPS / 2 - 1) / 4 - 1) + 1);
  endtask

  task exp_queue_case(int symbol, bit upstream, int k);
    int base = symbol * GROUPS;
    int anchor_bank = random_range(0, LINES - 1);
    int disturber = (anchor_bank + 1 + random_range(0, LINES - 2)) % LINES;
    int exponent_bank = random_range(0, LINES - 1);
    int anchor_address = coef_address(upstream, disturber, k / 2);
    int exponent_address = coef_address(upstream, exponent_bank, 0);
    logic [31:0] anchors;
    logic [31:0] exponents;
    realtime released;
    realtime spacing;

    for (int g = k; g <= k + 1; g++) begin
      group_first_beat[base + g] = -1.0;
      send_group(symbol, g, 1, 300);
    end
    wait_sent();
    wait_core(60);
    strobe(symbol, upstream);
    released = $realtime;

    // group k is odd, so pair k / 2 is read by group k alone
    wait_until_core(released + core_period * 10);
    anchors = model.coef.word[anchor_bank][anchor_address];
    exponents = model.coef.word[exponent_bank][exponent_address];
    require_word(base + k, anchor_bank, anchor_address, anchors, "written in the group's flight, so the old word");
    send_coef(anchor_bank, anchor_address, anchors ^ 32'h4040_4040);
    require_word(base + k, exponent_bank, exponent_address, exponents,
                 "queued in the group's flight behind a held write, so the old word");
    require_word(base + k + 1, exponent_bank, exponent_address, exponents ^ 32'h2222_2222,
                 "an exponent word queued behind a held write, so the group waits for it");
    send_coef(exponent_bank, exponent_address, exponents ^ 32'h2222_2222);
    drain();
    if (required_words.size() > 0)
      fail($sformatf("bench: %0d required words left unchecked", required_words.size()));

    // the held write is done at the end of group k's flight and the exponent word in the cycle after, so group
    // k + 1 issues INTERVAL + 3 cycles after group k
    if (group_first_beat[base + k] < 0.0 || group_first_beat[base + k + 1] < 0.0)
      fail($sformatf("group %0d or %0d of symbol %0d never left", k, k + 1, symbol));
    spacing = group_first_beat[base + k + 1] - group_first_beat[base + k];
    if (spacing < (INTERVAL + 3) * core_period - link_period - 0.01)
      fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, the queued exponent word did not hold group %0d",
                     k, k + 1, symbol, spacing, k + 1));
    if (spacing > (INTERVAL + 3) * core_period + link_period + 0.01)
      fail($sformatf("first beats of groups %0d and %0d of symbol %0d are %0.3f ns apart, group %0d waited long after its writes",
                     k, k + 1, symbol, spacing, k + 1));
    $display("%s groups %0d and %0d of symbol %0d, first beats %0.3f ns apart", where(), k, k + 1, symbol, spacing);
    check_status();
  endtask

  // a group whose results equal its samples while CONTROL is 0, expected at the egress in line order
  task send_plain_group(int symbol, int k, bit upstream, int gap = 1);
    for (int line = 0; line < LINES; line++) begin
      tone_set_t tones = random_tones(2047);
      send(sample_beat(line, k, symbol, tones, filler20()), gap);
      expected_beats.push_back(result_beat(line, k, symbol, upstream, tones));
    end
  endtask

  // A status request against the issue of a group that waits for egress room. Groups 0 and 1 fill the buffer while
  // out_ready is low, and group 2 waits complete. Seven beats are then taken, which leaves the eight free entries
  // that raise the room flag, and out_ready stays low until group 2's results are due. The request is swept over
  // the link cycles around the seventh beat, so that one case has it decoded in the cycle in which the flag rises.
  task test_status_room();
    int symbol = 0;
    start(1, 1);
    send_config(CONTROL_REGISTER, 32'h0);
    for (int half = 0; half < 2; half++)
      for (int offset = -8; offset <= 8; offset++) begin
        status_room_case(symbol, random_direction(), offset, core_period * (0.25 + 0.5 * half));
        symbol = (symbol + 1) % 4;
      end
    send_config(CONTROL_REGISTER, 32'h3);
    check_status();
  endtask

  // offset is in link cycles from the seventh beat taken to the request's transfer
  task status_room_case(int symbol, bit upstream, int offset, real phase_ns);
    int taken = 7;
    int ready_at = offset < 1 - taken ? 1 - taken - offset : 0;
    int request_at = ready_at + taken - 1 + offset;
    int reports = status_beats;
    longint delivered = groups_delivered;

    ready_hold_low = 1;
    strobe(symbol, upstream);
    expected_beats.delete();
    beats_expected = 1;
    for (int k = 0; k < 3; k++)
      send_plain_group(symbol, k, upstream);
    wait_sent();
    wait_core(400);
    if (ports.out_valid !== 1'b1 || groups_delivered != delivered)
      fail($sformatf("groups 0 and 1 of symbol %0d not held in the egress buffer", symbol));
    $display("%s status request %0d link cycles after the seventh beat of symbol %0d", where(), offset, symbol);

    // out_ready rises at the falling edge after ready_at, and the request transfers at the edge after request_at
    wait_link_phase(phase_ns);
    for (int cycle = 0; cycle <= ready_at || cycle <= request_at; cycle++) begin
      @(posedge ports.link_clk);
      if (cycle == ready_at) begin
        ready_beats = taken;
        ready_hold_low = 0;
      end
      if (cycle == request_at)
        send_status_request();
    end
    wait_core(300);
    ready_beats = -1;
    drain();
    expect_all_left($sformatf("of groups 0 to 2 of symbol %0d, request %0d link cycles after the seventh beat",
                              symbol, offset));
    if (status_beats - reports != 1)
      fail($sformatf("%0d status beats for one request %0d link cycles after the seventh beat",
                     status_beats - reports, offset));
    beats_expected = 0;
  endtask

  // The strobe for symbol 2 makes symbol 0 stale while the window holds line 0 of 21 of its groups, and the strobe
  // for symbol 3 follows while those are still being discarded. Every group of symbol 0 has to go, and later groups
  // have to leave with their own samples.
  task test_strobe_flush();
    int spacing;
    start(1, 1);
    if ($value$plusargs("strobe_spacing=%d", spacing)) begin
      strobe_flush_case(spacing);
    end else begin
      strobe_flush_case(5);
      strobe_flush_case(15);
    end
  endtask

  task strobe_flush_case(int spacing);
    bit upstream = random_direction();
    power_on_reset();
    send_config(CONTROL_REGISTER, 32'h0);
    for (int k = 0; k < SLOTS; k++)
      send_sample(0, k, 0, 2047, 1);
    wait_sent();
    wait_core(100);
    if (model.held_groups() != SLOTS)
      fail($sformatf("bench: %0d groups of symbol 0 held before the strobes", model.held_groups()));

    strobe(2, upstream);
    wait_core(spacing - 1);
    strobe(3, !upstream);
    expected_beats.delete();
    beats_expected = 1;
    for (int k = 0; k < 2; k++)
      send_plain_group(3, k, !upstream);
    wait_sent();
    wait_core(60);
    strobe(0, upstream);
    send_plain_group(0, 5, upstream);
    wait_sent();
    wait_core(5 * INTERVAL + 200);
    expect_all_left($sformatf("with the strobes %0d core cycles apart", spacing));

    // the counters since the reset
    expected_report.late_drops = 0;
    expected_report.window_drops = 0;
    expected_report.group_drops = SLOTS;
    expected_report.groups_issued = 3;
    report_expected = 1;
    send_status_request();
    drain();
    if (report_expected)
      fail("no status report after the strobes");
    beats_expected = 0;
    check_status();
  endtask

  // Downstream writes in the middle of an upstream symbol sent at full rate, to words that no upstream group reads:
  // the exponent word of bank 1 and anchor pair 1 of banks 2 and 3. The base revision holds issue for a write of
  // either direction by design, so its runs leave the spacing of the groups and the ingress to the model comparison
  // and the scoreboard. In the ECO revision the writes must hold neither issue nor the ingress.
  task test_write_other_direction();
    longint earlier;
    realtime pause = 0.0;
    start(1, 1);
    strobe(0, 1);
    earlier = transfers;
    for (int k = 0; k < GROUPS; k++) begin
      group_first_beat[k] = -1.0;
      send_group(0, k, 0);
      if (k == 2) begin
        send_coef(1, coef_address(0, 1, 0), random_exponents());
        send_coef(2, coef_address(0, 3, 1), random32());
        send_coef(3, coef_address(0, 4, 1), random32());
      end
    end

    // the longest time without an ingress transfer while beats wait
    wait_transfers(earlier + 1);
    while (ingress_beats.size() > 0) begin
      @(posedge ports.link_clk);
      if ($realtime - last_transfer_at > pause)
        pause = $realtime - last_transfer_at;
    end
    drain();

    for (int k = 1; k < GROUPS; k++) begin
      realtime spacing = group_first_beat[k] - group_first_beat[k - 1];
      if (group_first_beat[k - 1] < 0.0 || group_first_beat[k] < 0.0)
        fail($sformatf("group %0d or %0d of symbol 0 never left", k - 1, k));
      if (revision == "eco" && spacing > INTERVAL * core_period + link_period + 0.01)
        fail($sformatf("first beats of groups %0d and %0d of symbol 0 are %0.1f core cycles apart, %0d due, with downstream writes queued",
                       k - 1, k, spacing / core_period, INTERVAL));
    end
    // a beat waits at most three core cycles for the parser, and a write beat briefly for a queue entry
    if (revision == "eco" && pause > 10 * core_period)
      fail($sformatf("the ingress took no beat for %0.1f core cycles with downstream writes queued", pause / core_period));
    $display("%s longest ingress pause %0.1f core cycles", where(), pause / core_period);
    check_status();
  endtask

  // A write of the direction in flight, queued when the first group of the other direction decides. The last two
  // groups of a symbol of direction d wait complete for their strobe, and group 0 of the next symbol, of the other
  // direction, waits behind them. In the flight of the last group an exponent word of direction d is written. The
  // lanes read it until the flight ends, so the write stays queued in the cycle in which group 0 decides. Only the
  // base revision holds group 0 for it. The next strobe comes in the flight of the last group, or in the flight of
  // the group before, so that the last group issues as a group of the previous symbol.
  task test_write_hazard_direction();
    bit upstream = random_direction();
    start(1, 1);
    hazard_direction_case(0, upstream, 0);
    hazard_direction_case(2, !upstream, 1);
  endtask

  task hazard_direction_case(int symbol, bit upstream, bit early_strobe);
    int base = symbol * GROUPS;
    int next = ((symbol + 1) % 4) * GROUPS;
    int last = GROUPS - 1;
    int bank = random_range(0, LINES - 1);
    int address = coef_address(upstream, bank, 0);
    logic [31:0] exponents = model.coef.word[bank][address];
    realtime released;
    realtime spacing [2];

    for (int k = last - 1; k <= last; k++) begin
      group_first_beat[base + k] = -1.0;
      send_group(symbol, k, 1);
    end
    group_first_beat[next] = -1.0;
    send_group((symbol + 1) % 4, 0, 1);
    wait_sent();
    wait_core(60);
    strobe(symbol, upstream);
    released = $realtime;

    // group last - 1 issues two cycles after the strobe and the last group INTERVAL cycles later
    if (early_strobe) begin
      wait_until_core(released + core_period * (INTERVAL / 2));
      strobe((symbol + 1) % 4, !upstream);
    end
    wait_until_core(released + core_period * (INTERVAL + 6));
    require_word(base + last, bank, address, exponents, "written in the group's flight, so the old word");
    send_coef(bank, address, exponents ^ 32'h2222_2222);
    if (!early_strobe) begin
      wait_until_core(released + core_period * (INTERVAL + INTERVAL / 2));
      strobe((symbol + 1) % 4, !upstream);
    end
    drain();
    if (required_words.size() > 0)
      fail($sformatf("bench: %0d required words left unchecked", required_words.size()));

    if (group_first_beat[base + last - 1] < 0.0 || group_first_beat[base + last] < 0.0 || group_first_beat[next] < 0.0)
      fail($sformatf("group %0d or %0d of symbol %0d or group 0 of symbol %0d never left",
                     last - 1, last, symbol, (symbol + 1) % 4));
    spacing[0] = group_first_beat[base + last] - group_first_beat[base + last - 1];
    spacing[1] = group_first_beat[next] - group_first_beat[base + last];

    // The base revision holds group 0 for a write of either direction by design, so its runs leave the spacing to
    // the model comparison.
    if (revision == "eco")
      for (int i = 0; i < 2; i++)
        if (spacing[i] < INTERVAL * core_period - link_period - 0.01
            || spacing[i] > INTERVAL * core_period + link_period + 0.01)
          fail($sformatf("first beats of group %0d of symbol %0d and the group after are %0.1f core cycles apart, %0d due, with a write of direction %0d queued",
                         last - 1 + i, symbol, spacing[i] / core_period, INTERVAL, upstream));
    $display("%s symbol %0d (direction %0d) to %0d, first beats %0.1f and %0.1f core cycles apart", where(), symbol,
             upstream, (symbol + 1) % 4, spacing[0] / core_period, spacing[1] / core_period);
    check_status();
  endtask

  // Bursts of strobes that follow each other faster than the discards they start, between stretches of traffic with
  // strobes on time. A burst meets held groups of several symbols from aligned or skewed lines, the coefficient
  // writes, status requests and malformed beats sent during it, and the sample beats sent after its last strobe,
  // which wait for the discards. Sample beats are not sent across a burst strobe, because the order of a strobe and
  // a beat still in the ingress FIFO is not visible at the ports.

  int storm_strobes = 0;
  int storm_bursts = 0;
  int storm_held = 0;
  int storm_deferred = 0;
  int storm_offsets [4];
  int storm_mark = 0;
  bit storm_side = 0;

  task test_strobe_storm();
    int bursts = 8;
    void'($value$plusargs("bursts=%d", bursts));
    start(1, 1);
    rule_strobes = 1;
    // every third burst alternates
    for (int phase = 0; phase <= bursts; phase++)
      storm_phase(phase < bursts, phase % 3 == 1);
    $display("%s storm: %0d strobe requests in %0d bursts (%0d in order, %0d repeated, %0d skipped, %0d backwards), %0d held high for 2 to 6 cycles (%0d cut short), %0d picks deferred",
             where(), storm_strobes, storm_bursts, storm_offsets[1], storm_offsets[0], storm_offsets[2],
             storm_offsets[3], storm_held, storm_holds_cut, storm_deferred);
    $display("%s storm: the interface rule kept %0d held groups of a dropped symbol at %0d strobes, which the transaction model's own strobe would drop",
             where(), rule_kept_groups, rule_kept_strobes);
    if (flush_strobes > 0)
      $display("%s storm, cycle model: %0d strobes, %0d while a flush was under way, %0d flushes took two strobes or more and %0d three or more (at most %0d), flush_count reached %0d, %0d strobes saved a lap, longest flush %0d cycles, %0d after its last strobe",
               where(), flush_strobes, flush_inside, flush_chains_two, flush_chains_three, flush_chain_most,
               flush_count_most, flush_laps, flush_longest, flush_tail_longest);
  endtask

  task storm_phase(bit burst, bit alternate);
    int symbols = burst ? random_range(3, 4) : 2;
    bit upstream [] = new[symbols];
    int kind = alternate ? 9 : random_range(0, 9);
    bit alternating = burst && kind >= 7;
    int first;
    int steps;
    int max_lag = 0;

    send_config(CONTROL_REGISTER, 32'h3);
    clear_lags();
    if (alternating || chance(67)) begin
      foreach (lag[l])
        lag[l] = random_range(0, 12);
      lag[random_range(0, 7)] = random_range(alternating ? 12 : 0, 16);
    end
    foreach (lag[l])
      if (lag[l] > max_lag)
        max_lag = lag[l];
    foreach (upstream[i])
      upstream[i] = random_direction();
    ready_percent = random_range(50, 100);
    traffic_gap = random_range(1, 3);

    // a repeated strobe drops both symbols that the window can hold, so the stream starts at group 0
    settled_staged = model.staged;
    storm_drop_floor = model.group_drops;
    first = model.window_open ? (model.head / GROUPS + 2) % 4 : random_range(0, 3);
    if (model.window_open) begin
      storm_safe_strobe(first, random_direction());
      wait_core(random_range(0, 7));
      storm_safe_strobe(first, random_direction());
    end

    // Strobes on time, with the last strobed symbol cut short or run into the next one without its strobe. An
    // alternating burst meets the last groups of the head's symbol with a few groups of the next one held.
    traffic_coef_percent = 10;
    traffic_status_percent = 5;
    if (!burst)
      steps = symbols * GROUPS + max_lag;
    else if (alternating)
      steps = symbols * GROUPS + random_range(1, 4);
    else if (chance(50))
      steps = random_range(symbols * GROUPS + 1, symbols * GROUPS + 16);
    else
      steps = random_range((symbols - 1) * GROUPS + max_lag + 1, symbols * GROUPS);
    $display("%s storm traffic from symbol %0d, %0d steps, %0d strobed symbols, lags %p", where(), first, steps,
             symbols, lag);
    storm_steps(first, 0, steps, symbols, upstream);
    traffic_coef_percent = 0;
    traffic_status_percent = 0;
    if (burst)
      storm_settle();
    else
      drain();
    check_symbol_left((first + 1) % 4);
    if (!burst) begin
      check_status();
      storm_drop_floor = -1;
      return;
    end

    settled_staged = model.staged;
    storm_drop_floor = model.group_drops;
    storm_burst(kind);
    storm_steps(first, steps, steps + max_lag + random_range(0, GROUPS / 2), 0, upstream);
    storm_release();
    check_status();
    storm_drop_floor = -1;
  endtask

  // Once the slice is idle after a burst, a strobe with the head's count lets the groups that the burst kept issue.
  // The window can also be full of complete groups of a symbol that no strobe has made known, with beats waiting
  // behind them, and the strobe is repeated until they have gone on. No other strobe follows while it works.
  task storm_release();
    for (int releases = 0; ; releases++) begin
      longint start = core_cycle;
      longint quiet_since = core_cycle;
      longint seen = transfers;
      while (core_cycle - quiet_since < 200 || model.expected_groups() > 0 || current_group != null) begin
        @(posedge ports.core_clk);
        if (transfers != seen) begin
          seen = transfers;
          quiet_since = core_cycle;
        end
        if (core_cycle - start > 40000)
          fail($sformatf("the slice did not settle after a burst: %0d groups owed, %0d beats waiting",
                         model.expected_groups(), model.waiting.size() + ingress_beats.size()));
      end
      if (releases > 0 && ingress_beats.size() == 0 && model.waiting.size() == 0)
        return;
      if (releases > 8)
        fail($sformatf("%0d beats still wait after %0d strobes for the head's symbol",
                       model.waiting.size() + ingress_beats.size(), releases));
      $display("%s strobe %0d for the head's symbol, %0d beats waiting", where(), model.head / GROUPS,
               model.waiting.size() + ingress_beats.size());
      settled_staged = model.staged;
      storm_safe_strobe(model.head / GROUPS, random_direction());
    end
  endtask

  // line L sends position p at step p + lag[L], 1,716 / G core cycles apart, and strobes open the first symbols
  task storm_steps(int first, int from, int to, int strobed, bit upstream []);
    int order [LINES];
    real step_cycles = 1716.0 / GROUPS;
    realtime origin;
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
    origin = $realtime - core_period * step_cycles * from;
    for (int step = from; step < to; step++) begin
      int symbol = step / GROUPS < upstream.size() ? step / GROUPS : upstream.size() - 1;
      wait_until_core(origin + core_period * step_cycles * step);
      if (step % GROUPS == 0 && step / GROUPS < strobed) begin
        strobe((first + step / GROUPS) % 4, upstream[symbol]);
        if (step / GROUPS == 1)
          storm_mark = model.stream_index;
      end
      for (int i = 0; i < LINES; i++) begin
        int position = step - lag[order[i]];
        if (position >= 0)
          send_sample(order[i], position % GROUPS, (first + position / GROUPS) % 4, random_amplitude(), traffic_gap);
      end
      // writes of either direction, which only the base revision holds issue for alike
      if (chance(traffic_coef_percent))
        random_coef_write(step % GROUPS, chance(50) ? upstream[symbol] : !upstream[symbol], traffic_gap);
      if (chance(traffic_status_percent))
        send_status_request(traffic_gap);
    end
  endtask

  // every beat taken, every issued group delivered, no beat waiting for the window, and time for the slice to load
  // the group that waits for its strobe into staging
  task storm_settle();
    longint start = core_cycle;
    wait_sent();
    wait_core(60);
    while (model.expected_groups() > 0 || current_group != null || model.waiting.size() > 0) begin
      @(posedge ports.core_clk);
      if (core_cycle - start > 30000)
        fail($sformatf("traffic did not settle before the burst: %0d groups owed, %0d beats waiting",
                       model.expected_groups(), model.waiting.size()));
    end
    wait_core(100);
  endtask

  function void check_symbol_left(int symbol);
    int missing [$];
    for (int k = 0; k < GROUPS; k++)
      if (delivered_index[symbol * GROUPS + k] < storm_mark)
        missing.push_back(k);
    if (missing.size() > 0)
      fail($sformatf("%0d groups of symbol %0d, sent whole after its strobe on time, never left: %p", missing.size(),
                     symbol, missing));
    $display("%s all %0d groups of symbol %0d left after its strobe on time", where(), GROUPS, symbol);
  endfunction

  task storm_safe_strobe(int s, bit upstream);
    int tries = 0;
    while (strobe_unsafe(s)) begin
      storm_deferred++;
      wait_core(4);
      if (++tries > 1000)
        fail($sformatf("bench: strobe %0d stays beyond what the transaction model can judge", s));
    end
    strobe(s, upstream);
  endtask

  // A count from the last one, in order, repeated, skipped or backwards, whichever the model can judge first. A
  // chained pick first tries the counts that drop the head's symbol, alone or with the next, so that the discards
  // keep going and the symbol starts still to pass add up, and a preferred count comes before all of them.
  function bit storm_pick(bit chained, int preferred, output int s);
    int candidates [$];
    int steps [4] = '{0, 1, 2, 3};
    if (preferred >= 0)
      candidates.push_back(preferred);
    for (int i = 3; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = steps[i];
      steps[i] = steps[j];
      steps[j] = swap;
    end
    if (model.window_open && (chained || chance(25))) begin
      int both = (model.head / GROUPS + 2) % 4;
      int alone = (model.head / GROUPS + 1) % 4;
      if (chance(50)) begin
        candidates.push_back(both);
        candidates.push_back(alone);
      end else begin
        candidates.push_back(alone);
        candidates.push_back(both);
      end
    end
    foreach (steps[i])
      candidates.push_back((model.symbol + steps[i]) % 4);
    foreach (candidates[i])
      if (!strobe_unsafe(candidates[i])) begin
        s = candidates[i];
        return 1;
      end
    return 0;
  endfunction

  // Three kinds of burst: counts at random, counts that keep the discards going, and counts that alternate between
  // two symbols two apart, each of which drops two symbols, starting one behind the last count.
  task storm_burst(int kind);
    int strobes = random_range(2, 7);
    bit chained = kind >= 4;
    int alternate = (model.symbol + 3) % 4;
    longint last = core_cycle;
    storm_bursts++;
    if (kind >= 7)
      strobes = chance(50) ? 4 : random_range(5, 7);
    storm_side = 1;
    fork
      storm_side_traffic();
    join_none
    for (int i = 0; i < strobes; i++) begin
      int s;
      int cycles = chance(20) ? random_range(2, 6) : 1;
      bit upstream = random_direction();
      int tries = 0;
      if (i > 0 && kind >= 7)
        wait_core(random_range(1, 4) - 1);
      else if (i > 0)
        wait_core((chance(chained ? 80 : 50) ? random_range(1, 12) : random_range(1, 60)) - 1);
      while (!storm_pick(chained, kind >= 7 ? (alternate + 2 * (i % 2)) % 4 : -1, s)) begin
        storm_deferred++;
        wait_core(4);
        if (++tries > 1000)
          fail("bench: no strobe count that the transaction model can judge");
      end
      storm_strobes++;
      storm_held += cycles > 1;
      storm_offsets[(s - model.symbol + 4) % 4]++;
      $display("%s storm strobe %0d of %sburst %0d: count %0d (last %0d) direction %0d, %0d cycles after the last, held %0d cycles, head at group %0d of symbol %0d",
               where(), i, kind >= 7 ? "alternating " : chained ? "chained " : "", storm_bursts, s, model.symbol, upstream,
               core_cycle + 1 - last, cycles, model.head % GROUPS, model.head / GROUPS);
      strobe(s, upstream, cycles);
      last = core_cycle;
    end
    storm_side = 0;
  endtask

  // beats that no strobe reorders: status requests, coefficient and register writes and malformed samples
  task storm_side_traffic();
    while (storm_side) begin
      wait_core(random_range(4, 30));
      if (!storm_side)
        break;
      case (random_range(0, 9))
        0, 1, 2: send_status_request(1);
        3, 4, 5: random_coef_write(random_range(0, GROUPS - 1), random_direction(), 1);
        6, 7: send_sample(random_range(0, 7), random_range(GROUPS, (1 << GROUP_BITS) - 1), random_range(0, 3), 2047, 1);
        8: send_config(random_range(2, 15), random32(), 1);
        default: send_config(CONTROL_REGISTER, {30'(random32()), chance(80) ? 2'b11 : 2'(random32())}, 1);
      endcase
    end
  endtask

  // malformed and dropped beats, clear and saturation of the counters

  task test_counters();
    start(1, 1);
    for (int i = 0; i < 12; i++)
      send_sample(random_range(0, 7), random_range(GROUPS, (1 << GROUP_BITS) - 1), random_range(0, 3), 2047, 0);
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
      group_first_beat[GROUPS - 4] = -1.0;
      group_first_beat[GROUPS - 3] = -1.0;
      send_group(0, GROUPS - 4, 1);
      send_group(0, GROUPS - 3, 1);
      wait_sent();
      wait_core(300);
      if (groups_delivered != delivered)
        fail("groups left the slice before their strobe");
      strobe(0, 0);
      drain();
      if (group_first_beat[GROUPS - 4] < 0.0 || group_first_beat[GROUPS - 3] < 0.0)
        fail($sformatf("groups %0d and %0d of symbol 0 did not both leave after a restart across the wrap", GROUPS - 4,
                       GROUPS - 3));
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
      "status_room": test_status_room();
      "strobe_flush": test_strobe_flush();
      "write_other_direction": test_write_other_direction();
      "write_hazard_direction": test_write_hazard_direction();
      "strobe_storm": test_strobe_storm();
      "strobes": test_strobes();
      "counters": test_counters();
      "egress_hold": test_egress_hold();
      "exp_queue": test_exp_queue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function new(virtual vpc_ports ports);
    this.ports = ports;
  endfunction

  // edge processes, called from the bench module

  function void ingress_edge();
    if (ports.in_valid === 1'b1 && ports.in_ready === 1'b1) begin
      int requests = model.requests.size();
      if (any_reset())
        fail("ingress beat taken during reset");
      model.beat(ports.in_data, $realtime);
      // a status beat may overtake the discards of a strobe that the model has already counted
      if (storm_drop_floor >= 0)
        for (int r = requests; r < model.requests.size(); r++)
          if (model.requests[r].low.group_drops > storm_drop_floor)
            model.requests[r].low.group_drops = storm_drop_floor;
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
    if (ready_hold_low || ready_beats == 0)
      return 1'b0;
    if (hold_line >= 0 && ports.out_valid === 1'b1 && ports.out_data[127:126] === 2'(SAMPLE_BEAT)
        && ports.out_data[125:123] === 3'(hold_line) && ports.out_data[122:GROUP_LOW] === GROUP_BITS'(hold_group)
        && ports.out_data[GROUP_LOW-1:SYMBOL_LOW] === 2'(hold_symbol)) begin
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
        if (ready_beats > 0)
          ready_beats--;
        expect_egress(ports.out_data);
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
    foreach (delivered_index[n])
      delivered_index[n] = -1;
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

  // clocks and cycle counts

  always @(posedge ports.core_clk) begin
    bench.core_cycle++;
    bench.last_core_edge = $realtime;
  end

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
