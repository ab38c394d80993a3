module corner_turn #(
  parameter int LANES = 4,
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  smp_valid,
  input  logic [2:0]            smp_line,
  input  logic [1:0]            smp_symbol,
  input  logic [GROUP_BITS-1:0] smp_group,
  input  logic [95:0]           smp_data,
  output logic                  smp_ready,
  input  logic                  drop_valid,
  input  logic [3:0]            drop_mask,
  input  logic                  issue,
  output logic                  stage_full,
  output logic [1:0]            stage_symbol,
  output logic [GROUP_BITS-1:0] stage_group,
  output logic [767:0]          stage_data,
  output logic                  late_drop,
  output logic                  window_drop,
  output logic                  group_drop
);

  localparam int GROUPS = 6 * LANES;
  localparam int SEQUENCE = 4 * GROUPS;
  localparam int BEHIND = 2 * GROUPS;
  localparam int SLOTS = 21;
  localparam int SEQUENCE_BITS = $clog2(SEQUENCE);
  localparam int WRAP = 2 ** SEQUENCE_BITS - SEQUENCE;
  // at eight lanes the loader also starts in the cycle of issue, because a start a cycle after staging is released
  // would space groups 29 cycles apart instead of 28. Fewer lanes keep the released timing.
  localparam bit LOAD_AT_ISSUE = LANES > 4;

  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] slots, input int amount);
    logic [SLOTS-1:0] rotated;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rotated[(slot + amount) % SLOTS] = slots[slot];
    end
    return rotated;
  endfunction

  logic                     anchored;
  logic [SEQUENCE_BITS-1:0] head_sequence;
  logic [1:0]               head_symbol;
  logic [GROUP_BITS-1:0]    head_group;
  logic [SLOTS-1:0]         head_select;
  logic [SLOTS-1:0]         base_select;
  logic [SLOTS-1:0][7:0]    presence;

  logic                   write_busy;
  logic                   write_restart;
  logic                   discard_pending;
  logic [1:0]             write_word;
  logic [4:0]             write_slot;
  logic [8:0]             write_address;

  logic                   flush_active;
  logic [3:0]             flush_mask;
  logic [2:0]             flush_count;
  logic                   flush_skip;
  logic                   head_last;
  logic [1:0]             turn_symbol;
  logic [1:0]             turn_target;
  logic [2:0]             turn_count;
  logic [1:0]             strobe_count;
  logic [3:0]             flush_sum;

  logic                   load_busy;
  logic [2:0]             load_line;
  logic [1:0]             load_word;
  logic [7:0]             requested;
  logic [7:0]             staged;
  logic                   fetch_valid;
  logic [2:0]             fetch_line;
  logic [1:0]             fetch_word;
  logic                   land_valid;
  logic [2:0]             land_line;
  logic [1:0]             land_word;

  logic [SEQUENCE_BITS-1:0] beat_sequence;
  logic [SEQUENCE_BITS:0]   difference;
  logic                     near;
  logic                     in_range;
  logic                     mid;
  logic                     ahead;
  logic [SLOTS-1:0]         lap_select;
  logic [SLOTS-1:0]         next_lap_select;
  logic [SLOTS-1:0]         beat_select;
  logic [SLOTS-1:0]         line_column;
  logic                     line_held;
  logic [7:0]               head_row;
  logic                     held_any;
  logic                     restart;

  logic                   flushing;
  logic [3:0]             active_mask;
  logic                   beat_new;
  logic                   store;
  logic                   beat_discard;
  logic                   beat_late;
  logic                   beat_window;
  logic                   staging_drop;
  logic                   flush_discard;
  logic                   discard;
  logic                   complete;
  logic                   advance;
  logic                   write_last;
  logic [4:0]             line_offset;
  logic [4:0]             store_slot;
  logic [5:0]             slot_base;
  logic [8:0]             store_address;

  logic [7:0]             candidates;
  logic [2:0]             next_line;
  logic                   load_start;
  logic [8:0]             head_base;
  logic                   rd_en;
  logic [8:0]             rd_addr;
  logic [31:0]            rd_data;
  logic                   wr_en;
  logic [8:0]             wr_addr;
  logic [31:0]            wr_data;

  // beat distance from the head
  assign beat_sequence = SEQUENCE_BITS'(smp_symbol) * SEQUENCE_BITS'(GROUPS) + SEQUENCE_BITS'(smp_group);
  assign difference = {1'b0, beat_sequence} - {1'b0, head_sequence};

  // the distance is the difference modulo SEQUENCE; the flags compare the raw difference to avoid waiting for that correction
  assign near = difference[SEQUENCE_BITS] ? difference[SEQUENCE_BITS-1:0] < SEQUENCE_BITS'(SLOTS + WRAP)
                                          : difference[SEQUENCE_BITS-1:0] < SEQUENCE_BITS'(SLOTS);
  assign in_range = difference[SEQUENCE_BITS] ? difference[SEQUENCE_BITS-1:0] < SEQUENCE_BITS'(BEHIND + WRAP)
                                              : difference[SEQUENCE_BITS-1:0] < SEQUENCE_BITS'(BEHIND);
  assign mid = !near && in_range;
  assign ahead = difference != '0 && in_range;

  // group n lies in slot (base + n) mod 21, or (base + n + SEQUENCE) mod 21 once the count has wrapped past the head
  always_comb begin
    lap_select = base_select;
    for (int position = 0; position < GROUP_BITS; position++) begin
      if (smp_group[position]) begin
        lap_select = rotate(lap_select, (1 << position) % SLOTS);
      end
    end
    if (smp_symbol[0]) begin
      lap_select = rotate(lap_select, GROUPS % SLOTS);
    end
    if (smp_symbol[1]) begin
      lap_select = rotate(lap_select, 2 * GROUPS % SLOTS);
    end
  end

  assign next_lap_select = rotate(lap_select, SEQUENCE % SLOTS);
  assign beat_select = difference[SEQUENCE_BITS] ? next_lap_select : lap_select;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      line_column[slot] = presence[slot][smp_line];
    end
  end

  assign line_held = difference[SEQUENCE_BITS] ? |(next_lap_select & line_column) : |(lap_select & line_column);

  always_comb begin
    head_row = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_row = head_row | (head_select[slot] ? presence[slot] : 8'd0);
    end
  end

  assign held_any = |presence;
  assign restart = !anchored || (!held_any && mid);

  // window rules, in table order
  assign flushing = drop_valid || flush_active;
  assign beat_new = smp_valid && !write_busy && !flushing && !discard_pending;

  always_comb begin
    store = 1'b0;
    beat_discard = 1'b0;
    beat_late = 1'b0;
    beat_window = 1'b0;
    if (beat_new) begin
      if (restart) begin
        store = 1'b1;
      end else if (near && line_held) begin
        beat_late = 1'b1;
      end else if (ahead && !head_row[smp_line]) begin
        beat_discard = 1'b1;
      end else if (near) begin
        store = 1'b1;
      end else if (mid) begin
        // a complete head group holds the beat until it moves on to staging
        beat_window = !(&head_row);
      end else begin
        beat_late = 1'b1;
      end
    end
  end

  // strobe flush
  // a flush discards while the head's symbol is in its mask. A strobe during a flush turns the rest of it into a
  // count of symbol starts to pass (flush_count), adds the starts that its own mask passes from there, and leaves its
  // mask to judge the head at the end, so that every strobe takes effect in order
  function automatic logic [1:0] passed(input logic [3:0] mask, input logic [1:0] symbol);
    return mask[symbol] ? (mask[symbol + 2'd1] ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  assign flush_skip = flush_count != '0;
  assign head_last = head_group == GROUP_BITS'(GROUPS - 1);
  assign active_mask = drop_valid ? drop_mask | (flush_active ? flush_mask : 4'd0) : flush_mask;
  assign staging_drop = flushing && stage_full && active_mask[stage_symbol] && !issue && !discard_pending;
  assign flush_discard = flush_active && !drop_valid && !write_busy && !staging_drop
                         && (flush_skip || flush_mask[head_symbol]);

  // a group completing now moves the head, and only then, since no discard or restart acts in a strobe's cycle
  assign turn_symbol = head_symbol + 2'(complete && head_last);
  assign turn_count = flush_skip ? flush_count : 3'(passed(flush_mask, turn_symbol));
  assign turn_target = flush_skip ? head_symbol + flush_count[1:0] : turn_symbol + turn_count[1:0];
  assign strobe_count = passed(drop_mask, turn_target);
  assign flush_sum = 4'(turn_count) + 4'(strobe_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_mask <= '0;
      flush_count <= '0;
    end else if (drop_valid) begin
      flush_active <= 1'b1;
      flush_mask <= drop_mask;
      // a whole lap past empty groups is not walked
      if (!flush_active) begin
        flush_count <= '0;
      end else if (flush_sum >= 4'd6) begin
        flush_count <= 3'(flush_sum - 4'd4);
      end else begin
        flush_count <= 3'(flush_sum);
      end
    end else if (flush_discard && flush_skip && head_last) begin
      flush_count <= flush_count - 3'd1;
    end else if (flush_active && !write_busy && !staging_drop && !flush_skip && !flush_mask[head_symbol]) begin
      flush_active <= 1'b0;
    end
  end

  // the head moves one cycle after the decision, and the beat is examined again after that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_pending <= 1'b0;
    end else begin
      discard_pending <= beat_discard;
    end
  end

  assign discard = discard_pending || flush_discard;
  assign advance = discard || complete;

  // drop pulses, one a cycle, registered because only the status counters read them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drop <= 1'b0;
      window_drop <= 1'b0;
      group_drop <= 1'b0;
    end else begin
      late_drop <= beat_late;
      window_drop <= beat_window;
      group_drop <= discard_pending || staging_drop || (flush_discard && |head_row);
    end
  end

  assign smp_ready = beat_late || beat_window || (write_busy && write_word == 2'd2);

  // window head
  always_comb begin
    head_symbol = '0;
    for (int symbol = 1; symbol < 4; symbol++) begin
      if (head_sequence >= SEQUENCE_BITS'(symbol * GROUPS)) begin
        head_symbol = 2'(symbol);
      end
    end
    head_group = GROUP_BITS'(head_sequence - SEQUENCE_BITS'(head_symbol) * SEQUENCE_BITS'(GROUPS));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchored <= 1'b0;
      head_sequence <= '0;
      head_select <= SLOTS'(1);
      base_select <= SLOTS'(1);
    end else if (write_restart) begin
      // the restart moves the head one cycle after its decision, while the beat and the head still give the same slot
      anchored <= 1'b1;
      head_sequence <= beat_sequence;
      head_select <= beat_select;
      if (difference[SEQUENCE_BITS]) begin
        base_select <= rotate(base_select, SEQUENCE % SLOTS);
      end
    end else if (advance) begin
      head_sequence <= head_sequence == SEQUENCE_BITS'(SEQUENCE - 1) ? '0 : head_sequence + SEQUENCE_BITS'(1);
      head_select <= rotate(head_select, 1);
      if (head_sequence == SEQUENCE_BITS'(SEQUENCE - 1)) begin
        base_select <= rotate(base_select, SEQUENCE % SLOTS);
      end
    end
  end

  // beat writer, three words on port 0
  // a restart takes the slot that the beat's count gives, which is free because no line is held
  assign line_offset = 5'(smp_line) * 5'd3;

  // word slot * 24 + line * 3, formed from the one-hot slot without a carry chain
  always_comb begin
    store_slot = '0;
    slot_base = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (beat_select[slot]) begin
        store_slot = store_slot | 5'(slot);
        slot_base = slot_base | (6'(3 * slot) + 6'(line_offset[4:3]));
      end
    end
  end

  assign store_address = {slot_base, line_offset[2:0]};
  assign write_last = write_busy && write_word == 2'd2;

  // the beat writer's registers change only at a store and while it writes, so their clock is gated by those
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(store || write_busy),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_restart <= 1'b0;
      write_word <= '0;
      write_slot <= '0;
      write_address <= '0;
    end else if (store) begin
      write_busy <= 1'b1;
      write_restart <= restart;
      write_word <= 2'd1;
      write_slot <= store_slot;
      write_address <= store_address;
    end else if (write_busy) begin
      write_busy <= !write_last;
      write_restart <= 1'b0;
      write_word <= write_word + 2'd1;
    end
  end

  assign wr_en = store || write_busy;
  assign wr_addr = write_busy ? write_address + 9'(write_word) : store_address;

  always_comb begin
    case ({write_busy, write_word})
      3'b101: wr_data = smp_data[63:32];
      3'b110: wr_data = smp_data[95:64];
      default: wr_data = smp_data[31:0];
    endcase
  end

  // line presence
  // it changes only as the head advances or a beat's last word is written, so its clock is gated by those
  logic presence_clk;

  clock_gate u_presence_gate (
    .clk(clk),
    .enable(advance || write_last),
    .test_enable(scan_en),
    .gclk(presence_clk)
  );

  always_ff @(posedge presence_clk or negedge rst_n) begin
    if (!rst_n) begin
      presence <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (advance && head_select[slot]) begin
          presence[slot] <= '0;
        end
        if (write_last && write_slot == 5'(slot)) begin
          presence[slot][smp_line] <= 1'b1;
        end
      end
    end
  end

  // loader, three words of a line on port 1
  assign candidates = head_row & ~requested;

  always_comb begin
    next_line = '0;
    for (int line = 7; line >= 0; line--) begin
      if (candidates[line]) begin
        next_line = 3'(line);
      end
    end
  end

  assign load_start = (!stage_full || (LOAD_AT_ISSUE && issue)) && |candidates && (!load_busy || load_word == 2'd2);

  always_comb begin
    head_base = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_select[slot]) begin
        head_base = head_base | 9'(slot * 24);
      end
    end
  end

  assign rd_en = load_busy;
  assign rd_addr = head_base + 9'(load_line) * 9'd3 + 9'(load_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_line <= '0;
      load_word <= '0;
      requested <= '0;
    end else if (discard || complete) begin
      load_busy <= 1'b0;
      requested <= '0;
    end else if (load_start) begin
      load_busy <= 1'b1;
      load_line <= next_line;
      load_word <= '0;
      requested[next_line] <= 1'b1;
    end else if (load_busy) begin
      load_busy <= load_word != 2'd2;
      load_word <= load_word + 2'd1;
    end
  end

  // read data lands two cycles after its address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_line <= '0;
      fetch_word <= '0;
      land_valid <= 1'b0;
      land_line <= '0;
      land_word <= '0;
    end else begin
      fetch_valid <= load_busy && !discard;
      fetch_line <= load_line;
      fetch_word <= load_word;
      land_valid <= fetch_valid && !discard;
      land_line <= fetch_line;
      land_word <= fetch_word;
    end
  end

  assign complete = land_valid && land_word == 2'd2 && (staged | (8'd1 << land_line)) == 8'hff && !discard && !flush_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (discard || complete) begin
      staged <= '0;
    end else if (land_valid && land_word == 2'd2) begin
      staged[land_line] <= 1'b1;
    end
  end

  // staging register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      stage_symbol <= '0;
      stage_group <= '0;
    end else begin
      if (complete) begin
        stage_full <= 1'b1;
        stage_symbol <= head_symbol;
        stage_group <= head_group;
      end else if (issue || staging_drop) begin
        stage_full <= 1'b0;
      end
    end
  end

  // staging words
  for (genvar word = 0; word < 24; word++) begin : g_stage
    logic        load;
    logic        gclk;
    logic [31:0] value;

    assign load = land_valid && land_line == 3'(word / 3) && land_word == 2'(word % 3);

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value <= rd_data;
    end

    assign stage_data[32*word +: 32] = value;
  end

  sram_ct u_sram (
    .clk(clk),
    // the wrapper's gates stand open in shift and while the reset is asserted
    .scan_en(scan_en || !rst_n),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // the checks start after the first reset, because the registers that they read are unknown before it,
  // whatever level the reset pin shows
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || rst_n === 1'b0;
    if (reset_seen && rst_n === 1'b1) begin
      assert (!issue || stage_full);
      // the register file takes staging at issue, before a word of the next group lands
      assert (!issue || !land_valid);
      assert (!(wr_en && rd_en && wr_addr == rd_addr));
      assert (32'(late_drop) + 32'(window_drop) + 32'(group_drop) <= 32'd1);
      assert (flush_count <= 3'd5);
      assert (!flush_skip || (flush_active && !write_busy));
    end
  end
`endif

endmodule
