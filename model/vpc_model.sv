package vpc_model;

  localparam int LANES = `VPC_LANES;
  localparam int LINES = 8;
  localparam int TONES = 4;
  localparam int VICTIMS = LINES / LANES;
  localparam int GROUPS = 6 * LANES;
  localparam int SEQUENCE = 4 * GROUPS;
  localparam int SLOTS = 21;
  localparam int BEHIND = 2 * GROUPS;
  localparam int INTERVAL = 224 / LANES;
  localparam int PAIRS = 3 * LANES + 1;
  localparam int COUNTER_MAX = 65535;

  // eight lanes widen the group field by a bit and the word address by a bit, and shift the fields below them
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5;
  localparam int ADDRESS_BITS = LANES > 4 ? 9 : 8;
  localparam int PAIR_BITS = ADDRESS_BITS - 4;
  localparam int BANK_WORDS = 1 << ADDRESS_BITS;
  localparam int GROUP_LOW = 123 - GROUP_BITS;
  localparam int SYMBOL_LOW = GROUP_LOW - 2;
  localparam int DIRECTION_BIT = SYMBOL_LOW - 1;
  localparam int ADDRESS_LOW = 123 - ADDRESS_BITS;

  // at eight lanes the staging loader also starts in the cycle of issue, so that groups can issue 28 cycles apart
  localparam bit EARLY_LOAD = LANES == 8;

  localparam int SAMPLE_BEAT = 0;
  localparam int COEF_BEAT = 1;
  localparam int CONFIG_BEAT = 2;
  localparam int STATUS_BEAT = 3;

  localparam int CONTROL_REGISTER = 0;
  localparam int COMMAND_REGISTER = 1;

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } sample_t;

  typedef sample_t tone_set_t [TONES];
  typedef sample_t line_set_t [LINES][TONES];

  typedef struct {
    int late_drops;
    int window_drops;
    int group_drops;
    int bad_beats;
    int groups_issued;
    bit coef_unconfirmed;
    bit strobe_seen;
    int symbol;
    bit upstream;
    bit [1:0] control;
  } status_t;

  // beat layout

  function automatic logic [127:0] sample_beat(int line, int group, int symbol, tone_set_t tones,
                                               logic [19:0] filler);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'(SAMPLE_BEAT);
    beat[125:123] = 3'(line);
    beat[122:GROUP_LOW] = GROUP_BITS'(group);
    beat[GROUP_LOW-1:SYMBOL_LOW] = 2'(symbol);
    beat[SYMBOL_LOW-1:96] = filler[SYMBOL_LOW-97:0];
    for (int t = 0; t < TONES; t++)
      beat[24*t +: 24] = tones[t];
    return beat;
  endfunction

  function automatic logic [127:0] result_beat(int line, int group, int symbol, bit upstream,
                                               tone_set_t tones);
    logic [127:0] beat;
    beat = sample_beat(line, group, symbol, tones, '0);
    beat[DIRECTION_BIT] = upstream;
    return beat;
  endfunction

  function automatic logic [127:0] coef_beat(int bank, int address, logic [31:0] data,
                                             logic [82:0] filler);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'(COEF_BEAT);
    beat[125:123] = 3'(bank);
    beat[122:ADDRESS_LOW] = ADDRESS_BITS'(address);
    beat[ADDRESS_LOW-1:32] = filler[ADDRESS_LOW-33:0];
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic int group_field(logic [127:0] beat);
    return int'(beat[122:GROUP_LOW]);
  endfunction

  function automatic int symbol_field(logic [127:0] beat);
    return int'(beat[GROUP_LOW-1:SYMBOL_LOW]);
  endfunction

  function automatic int address_field(logic [127:0] beat);
    return int'(beat[122:ADDRESS_LOW]);
  endfunction

  function automatic logic [127:0] config_beat(int number, logic [31:0] data, logic [89:0] filler);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'(CONFIG_BEAT);
    beat[125:122] = 4'(number);
    beat[121:32] = filler;
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic logic [127:0] request_beat(logic [125:0] filler);
    logic [127:0] beat;
    beat = {2'(STATUS_BEAT), filler};
    return beat;
  endfunction

  function automatic logic [127:0] status_beat(status_t s);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'(STATUS_BEAT);
    beat[15:0] = 16'(s.late_drops);
    beat[31:16] = 16'(s.window_drops);
    beat[47:32] = 16'(s.group_drops);
    beat[63:48] = 16'(s.bad_beats);
    beat[79:64] = 16'(s.groups_issued);
    beat[80] = s.coef_unconfirmed;
    beat[81] = s.strobe_seen;
    beat[83:82] = 2'(s.symbol);
    beat[84] = s.upstream;
    beat[86:85] = s.control;
    return beat;
  endfunction

  function automatic status_t unpack_status(logic [127:0] beat);
    status_t s;
    s.late_drops = int'(beat[15:0]);
    s.window_drops = int'(beat[31:16]);
    s.group_drops = int'(beat[47:32]);
    s.bad_beats = int'(beat[63:48]);
    s.groups_issued = int'(beat[79:64]);
    s.coef_unconfirmed = beat[80];
    s.strobe_seen = beat[81];
    s.symbol = int'(beat[83:82]);
    s.upstream = beat[84];
    s.control = beat[86:85];
    return s;
  endfunction

  function automatic string status_text(status_t s);
    return $sformatf("late %0d window %0d group %0d bad %0d issued %0d unconfirmed %0d seen %0d symbol %0d up %0d control %0d",
                     s.late_drops, s.window_drops, s.group_drops, s.bad_beats, s.groups_issued,
                     s.coef_unconfirmed, s.strobe_seen, s.symbol, s.upstream, s.control);
  endfunction

  function automatic bit status_equal(status_t a, status_t b);
    return a.late_drops == b.late_drops && a.window_drops == b.window_drops && a.group_drops == b.group_drops
        && a.bad_beats == b.bad_beats && a.groups_issued == b.groups_issued
        && a.coef_unconfirmed == b.coef_unconfirmed && a.strobe_seen == b.strobe_seen && a.symbol == b.symbol
        && a.upstream == b.upstream && a.control == b.control;
  endfunction

  function automatic int saturate(int count);
    return (count > COUNTER_MAX) ? COUNTER_MAX : count;
  endfunction

  // arithmetic

  function automatic int sat12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic int coef_address(bit upstream, int disturber, int pair);
    return (int'(upstream) << (ADDRESS_BITS - 1)) | (disturber << PAIR_BITS) | pair;
  endfunction

  function automatic int address_pair(int address);
    return address % (1 << PAIR_BITS);
  endfunction

  function automatic int address_disturber(int address);
    return (address >> PAIR_BITS) % LINES;
  endfunction

  function automatic bit address_upstream(int address);
    return bit'(address >> (ADDRESS_BITS - 1));
  endfunction

  class coef_image;
    logic [31:0] word [LINES][BANK_WORDS];
    bit known [LINES][BANK_WORDS];

    function new();
      foreach (word[b, a]) begin
        word[b][a] = '0;
        known[b][a] = 0;
      end
    endfunction

    function coef_image copy();
      coef_image image = new();
      image.word = word;
      image.known = known;
      return image;
    endfunction

    function void write(int bank, int address, logic [31:0] data);
      word[bank][address] = data;
      known[bank][address] = 1;
    endfunction

    function void forget(int bank, int address);
      known[bank][address] = 0;
    endfunction

    // anchor k sits in word k / 2, the odd one in the upper half
    function void anchor(int victim, int disturber, bit upstream, int k, output int a_i, output int a_q);
      logic [31:0] data;
      logic [15:0] half;
      data = word[victim][coef_address(upstream, disturber, k / 2)];
      half = (k % 2) ? data[31:16] : data[15:0];
      a_i = int'($signed(half[15:8]));
      a_q = int'($signed(half[7:0]));
    endfunction

    function int exponent(int victim, int disturber, bit upstream);
      logic [31:0] data;
      data = word[victim][coef_address(upstream, victim, 0)];
      return int'(data[4*disturber +: 4]);
    endfunction

    // the words that group k of direction upstream reads from bank victim
    function void group_words(int victim, int k, bit upstream, ref int list [$]);
      list.push_back(coef_address(upstream, victim, 0));
      for (int d = 0; d < LINES; d++) begin
        if (d == victim)
          continue;
        list.push_back(coef_address(upstream, d, k / 2));
        if ((k + 1) / 2 != k / 2)
          list.push_back(coef_address(upstream, d, (k + 1) / 2));
      end
    endfunction

    function bit group_known(int k, bit upstream);
      int list [$];
      for (int v = 0; v < LINES; v++) begin
        list.delete();
        group_words(v, k, upstream, list);
        foreach (list[i])
          if (!known[v][list[i]])
            return 0;
      end
      return 1;
    endfunction
  endclass

  function automatic void group_result(coef_image c, line_set_t x, int k, bit upstream, bit enable,
                                       output line_set_t y);
    longint acc_i, acc_q, product_i, product_q;
    int a0_i, a0_q, a1_i, a1_q, m_i, m_q, e;
    for (int v = 0; v < LINES; v++) begin
      for (int t = 0; t < TONES; t++) begin
        acc_i = longint'(x[v][t].i) * 512;
        acc_q = longint'(x[v][t].q) * 512;
        if (enable) begin
          for (int d = 0; d < LINES; d++) begin
            if (d == v)
              continue;
            c.anchor(v, d, upstream, k, a0_i, a0_q);
            c.anchor(v, d, upstream, k + 1, a1_i, a1_q);
            m_i = (4 - t) * a0_i + t * a1_i;
            m_q = (4 - t) * a0_q + t * a1_q;
            product_i = longint'(x[d][t].i) * m_i - longint'(x[d][t].q) * m_q;
            product_q = longint'(x[d][t].i) * m_q + longint'(x[d][t].q) * m_i;
            e = c.exponent(v, d, upstream);
            acc_i += product_i >>> e;
            acc_q += product_q >>> e;
          end
        end
        y[v][t].i = 12'(sat12((acc_i + 256) >>> 9));
        y[v][t].q = 12'(sat12((acc_q + 256) >>> 9));
      end
    end
  endfunction

  class result_set;
    line_set_t y;
  endclass

  // one group from its first beat to its delivery or discard

  class group_record;
    int n;
    int k;
    int symbol;
    line_set_t x;
    bit [LINES-1:0] present;
    int done_index;
    coef_image coef;
    bit [1:0] control;
    bit [1:0] directions;
    bit maybe_dropped;

    function new(int sequence_number);
      n = sequence_number;
      k = sequence_number % GROUPS;
      symbol = sequence_number / GROUPS;
      present = '0;
      directions = '0;
      maybe_dropped = 0;
      foreach (x[l, t])
        x[l][t] = '0;
    endfunction
  endclass

  typedef struct {
    int index;
    int bank;
    int address;
    logic [31:0] data;
    realtime at;
  } coef_write_t;

  typedef struct {
    int index;
    bit [1:0] control;
  } control_write_t;

  typedef struct {
    logic [127:0] beat;
    int index;
    realtime at;
  } pending_beat_t;

  class status_request;
    status_t low;
    bit optional;
    bit exact;
    bit [1:0] controls [$];
    bit unconfirmed [$];
    bit [3:0] strobe_states [$];
  endclass

  class slice_model;
    coef_image coef;
    bit [1:0] control;
    bit coef_unconfirmed;
    int late_drops;
    int window_drops;
    int group_drops;
    int bad_beats;
    int groups_issued;

    bit strobe_seen;
    int symbol;
    bit upstream;
    bit previous_known;
    bit previous_upstream;

    bit window_open;
    int head;
    group_record slot [SEQUENCE];
    group_record staged;
    group_record issued [$];
    pending_beat_t waiting [$];

    int stream_index;
    coef_write_t writes [$];
    control_write_t controls [$];
    status_request requests [$];
    int empty_discards;
    realtime write_margin;

    function new();
      coef = new();
      write_margin = 2000.0;
      reset(0.0);
      writes.delete();
    endfunction

    function void reset(realtime now);
      control = 2'b11;
      coef_unconfirmed = 1;
      late_drops = 0;
      window_drops = 0;
      group_drops = 0;
      bad_beats = 0;
      groups_issued = 0;
      strobe_seen = 0;
      symbol = 0;
      upstream = 0;
      previous_known = 0;
      previous_upstream = 0;
      window_open = 0;
      head = 0;
      foreach (slot[n])
        slot[n] = null;
      staged = null;
      issued.delete();
      waiting.delete();
      controls.delete();
      requests.delete();
      // accepted writes may be lost, so words written shortly before the reset are unknown
      foreach (writes[i])
        if (writes[i].at > now - write_margin)
          coef.forget(writes[i].bank, writes[i].address);
    endfunction

    function bit [3:0] strobe_state();
      return {strobe_seen, upstream, 2'(symbol)};
    endfunction

    function status_t status();
      status_t s;
      s.late_drops = saturate(late_drops);
      s.window_drops = saturate(window_drops);
      s.group_drops = saturate(group_drops);
      s.bad_beats = saturate(bad_beats);
      s.groups_issued = groups_issued % 65536;
      s.coef_unconfirmed = coef_unconfirmed;
      s.strobe_seen = strobe_seen;
      s.symbol = symbol;
      s.upstream = upstream;
      s.control = control;
      return s;
    endfunction

    function bit known(int s);
      if (!strobe_seen)
        return 0;
      if (s == symbol)
        return 1;
      return previous_known && s == (symbol + 3) % 4;
    endfunction

    function bit direction_of(int s);
      return (s == symbol) ? upstream : previous_upstream;
    endfunction

    // written without short-circuit operators, which the simulator may evaluate in full
    function bit has_line(int n, int line);
      if (slot[n] == null)
        return 0;
      return slot[n].present[line];
    endfunction

    function bit complete(int n);
      if (slot[n] == null)
        return 0;
      return &slot[n].present;
    endfunction

    function int held_groups();
      int count = 0;
      foreach (slot[n])
        if (slot[n] != null)
          count++;
      return count;
    endfunction

    // ingress, in the order of transfer

    function void beat(logic [127:0] data, realtime at);
      pending_beat_t p;
      p.beat = data;
      p.index = stream_index++;
      p.at = at;
      waiting.push_back(p);
      drain_waiting();
    endfunction

    function void drain_waiting();
      while (waiting.size() > 0) begin
        if (!parse(waiting[0]))
          break;
        void'(waiting.pop_front());
      end
    endfunction

    function bit parse(pending_beat_t p);
      logic [127:0] b;
      b = p.beat;
      case (int'(b[127:126]))
        SAMPLE_BEAT: begin
          tone_set_t tones;
          for (int t = 0; t < TONES; t++)
            tones[t] = b[24*t +: 24];
          return sample(int'(b[125:123]), group_field(b), symbol_field(b), tones, p.index);
        end
        COEF_BEAT: begin
          coef_write_t w;
          w.index = p.index;
          w.bank = int'(b[125:123]);
          w.address = address_field(b);
          w.data = b[31:0];
          w.at = p.at;
          coef.write(w.bank, w.address, w.data);
          writes.push_back(w);
          if (writes.size() > 4096)
            void'(writes.pop_front());
        end
        CONFIG_BEAT: begin
          int number = int'(b[125:122]);
          if (number == CONTROL_REGISTER) begin
            control_write_t c;
            control = b[1:0];
            c.index = p.index;
            c.control = control;
            controls.push_back(c);
            foreach (requests[r])
              requests[r].controls.push_back(control);
          end else if (number == COMMAND_REGISTER) begin
            if (b[0]) begin
              coef_unconfirmed = 0;
              foreach (requests[r])
                requests[r].unconfirmed.push_back(0);
            end
            if (b[1]) begin
              late_drops = 0;
              window_drops = 0;
              group_drops = 0;
              bad_beats = 0;
              groups_issued = 0;
            end
          end else begin
            bad_beats++;
          end
        end
        STATUS_BEAT: begin
          status_request r = new();
          r.low = status();
          r.optional = requests.size() > 0;
          r.exact = 0;
          r.controls.push_back(control);
          r.unconfirmed.push_back(coef_unconfirmed);
          r.strobe_states.push_back(strobe_state());
          requests.push_back(r);
        end
      endcase
      return 1;
    endfunction

    // the skew window, rule by rule, returning 0 when the beat has to wait

    function bit sample(int line, int group, int s, tone_set_t tones, int index);
      int n, d;
      if (group >= GROUPS) begin
        bad_beats++;
        return 1;
      end
      n = s * GROUPS + group;
      forever begin
        d = (n - head + SEQUENCE) % SEQUENCE;
        if (!window_open || (held_groups() == 0 && d >= SLOTS && d < BEHIND)) begin
          window_open = 1;
          head = n;
          store(n, line, tones, index);
          return 1;
        end
        if (d < SLOTS && has_line(n, line)) begin
          late_drops++;
          return 1;
        end
        if (d > 0 && d < BEHIND && !has_line(head, line)) begin
          discard_head();
          continue;
        end
        if (d < SLOTS) begin
          store(n, line, tones, index);
          return 1;
        end
        if (d < BEHIND) begin
          if (complete(head))
            return 0;
          window_drops++;
          return 1;
        end
        late_drops++;
        return 1;
      end
    endfunction

    function void store(int n, int line, tone_set_t tones, int index);
      if (slot[n] == null)
        slot[n] = new(n);
      slot[n].present[line] = 1;
      for (int t = 0; t < TONES; t++)
        slot[n].x[line][t] = tones[t];
      if (&slot[n].present) begin
        slot[n].done_index = index;
        slot[n].coef = coef.copy();
        slot[n].control = control;
      end
      advance();
    endfunction

    function void discard_head();
      if (slot[head] != null)
        group_drops++;
      else begin
        group_drops++;
        empty_discards++;
      end
      slot[head] = null;
      head = (head + 1) % SEQUENCE;
      advance();
    endfunction

    // complete groups leave the slots through staging, which holds one that cannot issue yet
    function void advance();
      forever begin
        if (staged != null) begin
          if (!known(staged.symbol))
            return;
          issue(staged);
          staged = null;
        end
        if (!window_open || !complete(head))
          return;
        staged = slot[head];
        slot[head] = null;
        head = (head + 1) % SEQUENCE;
      end
    endfunction

    function void issue(group_record g);
      g.directions = 2'b01 << direction_of(g.symbol);
      issued.push_back(g);
    endfunction

    // frame strobes

    function void strobe(int s, bit u);
      bit [3:0] mask;
      int steps;
      previous_known = strobe_seen && s == (symbol + 1) % 4;
      previous_upstream = upstream;
      symbol = s;
      upstream = u;
      strobe_seen = 1;
      foreach (requests[r])
        requests[r].strobe_states.push_back(strobe_state());
      mask = 4'b0001 << ((s + 2) % 4);
      if (!previous_known)
        mask |= 4'b0001 << ((s + 3) % 4);

      // issued groups may still have been waiting for the egress
      foreach (issued[i]) begin
        if (mask[issued[i].symbol])
          issued[i].maybe_dropped = 1;
        else if (issued[i].symbol == s)
          issued[i].directions |= 2'b01 << u;
      end
      if (staged != null) begin
        if (mask[staged.symbol]) begin
          group_drops++;
          staged = null;
        end
      end
      if (window_open) begin
        foreach (slot[n])
          if (slot[n] != null) begin
            if (mask[slot[n].symbol]) begin
              group_drops++;
              slot[n] = null;
            end
          end
        steps = 0;
        while (mask[head / GROUPS] && slot[head] == null && steps < SEQUENCE) begin
          head = (head + 1) % SEQUENCE;
          steps++;
        end
      end
      advance();
      drain_waiting();
    endfunction

    // egress bookkeeping, called by the scoreboard

    function int find_issued(int n);
      foreach (issued[i]) begin
        if (issued[i].n == n)
          return i;
        if (!issued[i].maybe_dropped)
          return -1;
      end
      return -1;
    endfunction

    // groups before position i were discarded while waiting for the egress
    function void deliver(int i);
      for (int j = 0; j < i; j++) begin
        void'(issued.pop_front());
        group_drops++;
      end
      void'(issued.pop_front());
      groups_issued++;
    endfunction

    function int expected_groups();
      int count = 0;
      foreach (issued[i])
        if (!issued[i].maybe_dropped)
          count++;
      return count;
    endfunction

    function void settle();
      while (issued.size() > 0 && issued[0].maybe_dropped) begin
        void'(issued.pop_front());
        group_drops++;
      end
    endfunction

    // the coefficient images a group may have read: writes after its last beat
    // and before its first result count as either landed or not, in order
    function void candidate_images(group_record g, ref coef_image images [$]);
      coef_image image;
      int list [$];
      images.delete();
      image = g.coef.copy();
      images.push_back(image);
      foreach (writes[i]) begin
        bit used = 0;
        if (writes[i].index <= g.done_index)
          continue;
        for (int u = 0; u < 2; u++) begin
          if (!g.directions[u])
            continue;
          list.delete();
          g.coef.group_words(writes[i].bank, g.k, u, list);
          foreach (list[j])
            if (list[j] == writes[i].address)
              used = 1;
        end
        if (!used)
          continue;
        image = image.copy();
        image.write(writes[i].bank, writes[i].address, writes[i].data);
        images.push_back(image);
      end
    endfunction

    function void candidate_controls(group_record g, ref bit [1:0] list [$]);
      list.delete();
      list.push_back(g.control);
      foreach (controls[i])
        if (controls[i].index > g.done_index)
          list.push_back(controls[i].control);
    endfunction
  endclass

  // the core domain, cycle by cycle, from the ingress FIFO's read side, the registered strobe and
  // the synchronized read pointer of the egress FIFO

  typedef struct {
    bit ready;
    bit issue;
    bit late;
    bit window;
    bit discard;
    bit flush_discard;
    bit staging_drop;
    bit write_line;
    int line;
    bit write_status;
  } core_events_t;

  class core_model;
    bit eco;
    // victim i of a lane has its result in D + first_result + 28 i
    int first_result;

    bit beat_valid;
    logic [127:0] beat;
    bit [1:0] entry_valid;
    int entry_bank [2];
    int entry_address [2];

    bit anchored;
    int head;
    bit [7:0] presence [SEQUENCE];
    int held;
    bit write_busy;
    int write_word;
    bit write_restart;
    int write_n;
    int write_line;
    bit discard_pending;
    bit flush_active;
    bit [3:0] flush_mask;
    int flush_count;
    bit load_busy;
    int load_line;
    int load_word;
    bit [7:0] requested;
    bit fetch_valid;
    int fetch_line;
    int fetch_word;
    bit land_valid;
    int land_line;
    int land_word;
    bit [7:0] staged;
    bit stage_full;
    int stage_symbol;
    int stage_group;

    bit strobe_seen;
    int symbol;
    bit upstream;
    bit previous_known;
    bit previous_upstream;
    bit drop_valid;
    bit [3:0] drop_mask;
    bit issue;
    int issue_group;
    bit issue_upstream;
    int interval;
    bit interval_tail;

    int line;
    bit [VICTIMS-1:0] visible;
    int reserved;
    bit status_pending;
    int write_pointer;
    int used;
    bit status_room;
    bit status_room_issue;
    bit egress_room;
    longint decisions [$];
    longint cycle;

    function new(bit eco_revision);
      eco = eco_revision;
      first_result = 37;
      reset();
    endfunction

    function void reset();
      beat_valid = 0;
      beat = '0;
      entry_valid = '0;
      anchored = 0;
      head = 0;
      foreach (presence[n])
        presence[n] = '0;
      held = 0;
      write_busy = 0;
      write_word = 0;
      write_restart = 0;
      discard_pending = 0;
      flush_active = 0;
      flush_mask = '0;
      flush_count = 0;
      load_busy = 0;
      load_word = 0;
      requested = '0;
      fetch_valid = 0;
      land_valid = 0;
      staged = '0;
      stage_full = 0;
      stage_symbol = 0;
      stage_group = 0;
      strobe_seen = 0;
      symbol = 0;
      upstream = 0;
      previous_known = 0;
      previous_upstream = 0;
      drop_valid = 0;
      drop_mask = '0;
      issue = 0;
      issue_group = 0;
      issue_upstream = 0;
      interval = 0;
      interval_tail = 0;
      line = 0;
      visible = '0;
      reserved = 0;
      status_pending = 0;
      write_pointer = 0;
      used = 0;
      status_room = 0;
      status_room_issue = 0;
      egress_room = 0;
      decisions.delete();
    endfunction

    // whether a queued write changes a word that group k reads
    function bit reads(int i, int k);
      int bank = entry_bank[i];
      int address = entry_address[i];
      int pair = address_pair(address);
      int disturber = address_disturber(address);
      if (disturber == bank && pair == 0)
        return 1;
      return disturber != bank && (pair == k / 2 || pair == k / 2 + k % 2);
    endfunction

    function bit holds(int i, int k, bit direction);
      if (!entry_valid[i] || !reads(i, k))
        return 0;
      return !eco || address_upstream(entry_address[i]) == direction;
    endfunction

    function int passed(bit [3:0] mask, int symbol);
      return mask[symbol] ? (mask[(symbol + 1) % 4] ? 2 : 1) : 0;
    endfunction

    function int lowest(bit [7:0] lines);
      for (int l = 0; l < LINES; l++)
        if (lines[l])
          return l;
      return 0;
    endfunction

    function void step(bit fifo_valid, logic [127:0] fifo_data, bit strobe, int strobe_symbol, bit strobe_upstream,
                       int read_pointer, output core_events_t e);
      int kind, beat_line, beat_group, beat_symbol, n, d, head_symbol;
      bit sample, smp_valid, coefficient, status_request, enq, enq_head, enq_tail;
      bit current, previous, eligible, stage_upstream, hazard, decide, in_flight, commit;
      bit near, in_range, mid, ahead, restart, flushing, beat_new, store;
      bit [3:0] active_mask;
      bit discard, complete, advance, write_last, load_start, head_last;
      bit [7:0] head_row, candidates;
      bit [VICTIMS-1:0] done;
      bit write, status_new, finish;
      int committed, next_pointer;

      // parser
      kind = int'(beat[127:126]);
      beat_line = int'(beat[125:123]);
      beat_group = group_field(beat);
      beat_symbol = symbol_field(beat);
      sample = beat_valid && kind == SAMPLE_BEAT;
      smp_valid = sample && beat_group < GROUPS;
      coefficient = beat_valid && kind == COEF_BEAT;
      status_request = beat_valid && kind == STATUS_BEAT;
      enq = coefficient && !entry_valid[1];

      // decision and write commit
      current = stage_symbol == symbol;
      previous = previous_known && stage_symbol == (symbol + 3) % 4;
      eligible = strobe_seen && (current || previous);
      stage_upstream = current ? upstream : previous_upstream;
      hazard = holds(0, stage_group, stage_upstream) || holds(1, stage_group, stage_upstream);
      decide = stage_full && eligible && egress_room && interval == 0 && !hazard && !issue;
      in_flight = issue || interval != 0 || interval_tail;
      commit = entry_valid[0] && !(in_flight && reads(0, issue_group)
                                   && (!eco || address_upstream(entry_address[0]) == issue_upstream));

      // window rules
      n = beat_symbol * GROUPS + beat_group;
      d = (n - head + SEQUENCE) % SEQUENCE;
      near = d < SLOTS;
      in_range = d < BEHIND;
      mid = !near && in_range;
      ahead = d != 0 && in_range;
      head_row = presence[head];
      restart = !anchored || (held == 0 && mid);
      flushing = drop_valid || flush_active;
      beat_new = smp_valid && !write_busy && !flushing && !discard_pending;
      store = 0;
      e = '{default: 0};
      if (beat_new) begin
        if (restart)
          store = 1;
        else if (near && presence[n][beat_line])
          e.late = 1;
        else if (ahead && !head_row[beat_line])
          e.discard = 1;
        else if (near)
          store = 1;
        else if (mid)
          e.window = !(&head_row);
        else
          e.late = 1;
      end

      // strobe flush and loader
      head_symbol = head / GROUPS;
      head_last = head % GROUPS == GROUPS - 1;
      active_mask = drop_valid ? drop_mask | (flush_active ? flush_mask : 4'd0) : flush_mask;
      e.staging_drop = flushing && stage_full && active_mask[stage_symbol] && !issue && !discard_pending;
      e.flush_discard = flush_active && !drop_valid && !write_busy && !e.staging_drop
                        && (flush_count != 0 || flush_mask[head_symbol]);
      discard = discard_pending || e.flush_discard;
      complete = land_valid && land_word == 2 && (staged | (8'd1 << land_line)) == 8'hff && !discard
                 && flush_count == 0;
      advance = discard || complete;
      write_last = write_busy && write_word == 2;
      candidates = head_row & ~requested;
      load_start = (!stage_full || (EARLY_LOAD && issue)) && candidates != 0 && (!load_busy || load_word == 2);

      e.ready = !beat_valid || (smp_valid ? (e.late || e.window || write_last) : (!coefficient || !entry_valid[1]));
      e.issue = issue;

      // egress writes
      while (decisions.size() > 0 && decisions[0] < cycle - first_result - 28 * (VICTIMS - 1))
        void'(decisions.pop_front());
      done = '0;
      foreach (decisions[i])
        for (int victim = 0; victim < VICTIMS; victim++)
          if (decisions[i] + first_result + 28 * victim == cycle)
            done[victim] = 1;
      e.line = line;
      e.write_line = visible[line % VICTIMS] || done[line % VICTIMS];
      e.write_status = status_pending && (issue ? status_room_issue : status_room) && line == 0 && !done[0];
      finish = e.write_line && line == LINES - 1;
      write = e.write_line || e.write_status;
      status_new = status_request && !status_pending;
      committed = used + reserved + int'(status_pending);

      // next state: egress
      if (issue)
        decisions.push_back(cycle);
      next_pointer = (write_pointer + int'(write)) % 32;
      if (issue)
        egress_room = committed == 0 && !status_new;
      else
        egress_room = committed + int'(status_new) <= 8;
      status_room = used + reserved + (issue ? 8 : 0) < 16;
      status_room_issue = used + reserved + (issue ? 8 : 0) < 8;
      used = (next_pointer - read_pointer + 32) % 32;
      write_pointer = next_pointer;
      status_pending = status_pending ? !e.write_status : status_request;
      reserved = reserved + (issue ? 8 : 0) - int'(e.write_line);
      visible = finish ? '0 : visible | done;
      line = (line + int'(e.write_line)) % LINES;

      // corner turn
      if (decide) begin
        issue_group = stage_group;
        issue_upstream = stage_upstream;
      end
      if (complete) begin
        stage_symbol = head_symbol;
        stage_group = head % GROUPS;
      end
      stage_full = complete ? 1'b1 : (issue || e.staging_drop) ? 1'b0 : stage_full;
      if (discard || complete)
        staged = '0;
      else if (land_valid && land_word == 2)
        staged[land_line] = 1;
      land_valid = fetch_valid && !discard;
      land_line = fetch_line;
      land_word = fetch_word;
      fetch_valid = load_busy && !discard;
      fetch_line = load_line;
      fetch_word = load_word;
      if (discard || complete) begin
        load_busy = 0;
        requested = '0;
      end else if (load_start) begin
        load_busy = 1;
        load_line = lowest(candidates);
        load_word = 0;
        requested[load_line] = 1;
      end else if (load_busy) begin
        load_busy = load_word != 2;
        load_word = (load_word + 1) % 4;
      end
      if (advance && presence[head] != 0) begin
        presence[head] = '0;
        held--;
      end
      if (write_last) begin
        if (presence[write_n] == 0)
          held++;
        presence[write_n][write_line] = 1;
      end
      if (write_restart) begin
        anchored = 1;
        head = write_n;
      end else if (advance) begin
        head = (head + 1) % SEQUENCE;
      end
      // a strobe during a flush: the symbol starts still to pass, then those of its own mask
      if (drop_valid) begin
        if (flush_active) begin
          int turn_symbol, turn_count, turn_target, sum;
          turn_symbol = (head_symbol + int'(complete && head_last)) % 4;
          turn_count = flush_count != 0 ? flush_count : passed(flush_mask, turn_symbol);
          turn_target = flush_count != 0 ? (head_symbol + flush_count) % 4 : (turn_symbol + turn_count) % 4;
          sum = turn_count + passed(drop_mask, turn_target);
          flush_count = sum >= 6 ? sum - 4 : sum;
        end else begin
          flush_count = 0;
        end
        flush_active = 1;
        flush_mask = drop_mask;
      end else if (e.flush_discard && flush_count != 0 && head_last) begin
        flush_count--;
      end else if (flush_active && !write_busy && !e.staging_drop && flush_count == 0 && !flush_mask[head_symbol]) begin
        flush_active = 0;
      end
      if (store) begin
        write_busy = 1;
        write_restart = restart;
        write_word = 1;
        write_n = n;
        write_line = beat_line;
      end else if (write_busy) begin
        write_busy = !write_last;
        write_restart = 0;
        write_word = (write_word + 1) % 4;
      end
      discard_pending = e.discard;

      // sequencer
      interval_tail = interval == 1;
      if (issue)
        interval = INTERVAL - 2;
      else if (interval != 0)
        interval--;
      issue = decide;
      drop_valid = strobe;
      if (strobe) begin
        bit follows = strobe_seen && strobe_symbol == (symbol + 1) % 4;
        drop_mask = (4'd1 << ((strobe_symbol + 2) % 4)) | (follows ? 4'd0 : 4'd1 << ((strobe_symbol + 3) % 4));
        previous_known = follows;
        previous_upstream = upstream;
        strobe_seen = 1;
        symbol = strobe_symbol;
        upstream = strobe_upstream;
      end

      // write queue
      enq_head = enq && (!entry_valid[0] || (commit && !entry_valid[1]));
      enq_tail = enq && !enq_head;
      if (enq_head) begin
        entry_bank[0] = beat_line;
        entry_address[0] = address_field(beat);
      end else if (commit && entry_valid[1]) begin
        entry_bank[0] = entry_bank[1];
        entry_address[0] = entry_address[1];
      end
      if (enq_tail) begin
        entry_bank[1] = beat_line;
        entry_address[1] = address_field(beat);
      end
      entry_valid = {!commit && (entry_valid[1] || enq_tail), (commit ? entry_valid[1] : entry_valid[0]) || enq};

      // beat register
      if (e.ready) begin
        beat_valid = fifo_valid;
        if (fifo_valid)
          beat = fifo_data;
      end
      cycle++;
    endfunction

    function string state_text();
      return $sformatf("head %0d held %0d staged %b stage_full %0d group %0d symbol %0d, strobe %0d/%0d/%0d known prev %0d, interval %0d, room %0d, queue %b, line %0d reserved %0d used %0d status %0d",
                       head, held, staged, stage_full, stage_group, stage_symbol, strobe_seen, symbol, upstream,
                       previous_known, interval, egress_room, entry_valid, line, reserved, used, status_pending);
    endfunction
  endclass

endpackage
