module ingress_parser #(
  parameter int LANES = 4,
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5,
  localparam int PAIR_BITS = GROUP_BITS - 1,
  localparam int ADDRESS_BITS = PAIR_BITS + 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    rd_ready,
  output logic                    smp_valid,
  output logic [2:0]              smp_line,
  output logic [1:0]              smp_symbol,
  output logic [GROUP_BITS-1:0]   smp_group,
  output logic [95:0]             smp_data,
  input  logic                    smp_ready,
  output logic                    wr_en,
  output logic [2:0]              wr_bank,
  output logic [ADDRESS_BITS-1:0] wr_addr,
  output logic [31:0]             wr_data,
  input  logic                    commit_ok,
  output logic                    enq,
  output logic [PAIR_BITS-1:0]    enq_pair,
  output logic                    enq_exp,
  output logic                    enq_anchor,
  output logic                    enq_dir,
  output logic                    down_enable,
  output logic                    up_enable,
  output logic                    status_request,
  input  logic                    late_drop,
  input  logic                    window_drop,
  input  logic                    group_drop,
  input  logic                    group_issued,
  input  logic                    strobe_seen,
  input  logic [1:0]              cur_symbol,
  input  logic                    cur_dir,
  output logic [95:0]             status_report
);

  localparam int GROUPS = 6 * LANES;
  localparam int HEADER_BITS = GROUP_BITS + 8;

  localparam logic [1:0] SAMPLE = 2'd0;
  localparam logic [1:0] COEFFICIENT = 2'd1;
  localparam logic [1:0] CONFIGURATION = 2'd2;
  localparam logic [1:0] STATUS = 2'd3;

  logic                   beat_valid;
  logic [HEADER_BITS-1:0] header;
  logic [95:0]            payload;
  logic                   beat_load;
  logic                   beat_gclk;
  logic                   beat_done;
  logic [1:0]             beat_type;
  logic                   sample;
  logic                   coefficient;
  logic                   configuration;
  logic [3:0]             register;
  logic                   control_write;
  logic                   command_write;
  logic                   bad_beat;
  logic                   confirm;
  logic                   clear_counters;

  logic [2:0]              beat_bank;
  logic [ADDRESS_BITS-1:0] beat_addr;

  logic [1:0]              entry_valid;
  logic [2:0]              head_bank;
  logic [ADDRESS_BITS-1:0] head_addr;
  logic [31:0]             head_data;
  logic [2:0]              tail_bank;
  logic [ADDRESS_BITS-1:0] tail_addr;
  logic [31:0]             tail_data;
  logic                    commit;
  logic                    enq_head;
  logic                    enq_tail;
  logic                    head_load;
  logic                    head_gclk;
  logic                    tail_gclk;

  logic [1:0]   control;
  logic         coef_unconfirmed;
  logic [15:0]  late_drops;
  logic [15:0]  window_drops;
  logic [15:0]  group_drops;
  logic [15:0]  bad_beats;
  logic [15:0]  groups_issued;

  // beat register
  assign beat_load = rd_valid && rd_ready;
  assign rd_ready = !beat_valid || beat_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (rd_ready) begin
      beat_valid <= rd_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gclk(beat_gclk)
  );

  // the header bits below the used ones are ignored, so they are not stored
  always_ff @(posedge beat_gclk) begin
    header <= rd_data[127-:HEADER_BITS];
    payload <= rd_data[95:0];
  end

  // decode
  assign beat_type = header[HEADER_BITS-1-:2];
  assign smp_line = header[HEADER_BITS-3-:3];
  assign smp_group = header[GROUP_BITS+2:3];
  assign smp_symbol = header[2:1];
  assign smp_data = payload;
  assign beat_bank = header[HEADER_BITS-3-:3];
  assign beat_addr = header[ADDRESS_BITS-1:0];
  assign register = header[HEADER_BITS-3-:4];

  assign sample = beat_valid && beat_type == SAMPLE;
  assign coefficient = beat_valid && beat_type == COEFFICIENT;
  assign configuration = beat_valid && beat_type == CONFIGURATION;
  assign status_request = beat_valid && beat_type == STATUS;

  assign smp_valid = sample && smp_group < GROUP_BITS'(GROUPS);
  assign enq = coefficient && !entry_valid[1];
  assign control_write = configuration && register == 4'd0;
  assign command_write = configuration && register == 4'd1;
  assign bad_beat = (sample && smp_group >= GROUP_BITS'(GROUPS)) || (configuration && register > 4'd1);
  assign confirm = command_write && payload[0];
  assign clear_counters = command_write && payload[1];

  // samples wait for the corner turn and coefficient writes for a free entry
  assign beat_done = smp_valid ? smp_ready : (!coefficient || !entry_valid[1]);

  // queue event for the sequencer
  assign enq_pair = beat_addr[PAIR_BITS-1:0];
  assign enq_exp = beat_addr[PAIR_BITS+2:PAIR_BITS] == beat_bank && beat_addr[PAIR_BITS-1:0] == PAIR_BITS'(0);
  assign enq_anchor = beat_addr[PAIR_BITS+2:PAIR_BITS] != beat_bank;
  assign enq_dir = beat_addr[ADDRESS_BITS-1];

  // write queue
  assign commit = entry_valid[0] && commit_ok;
  assign enq_head = enq && (!entry_valid[0] || (commit && !entry_valid[1]));
  assign enq_tail = enq && !enq_head;
  assign head_load = enq_head || (commit && entry_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= (commit ? entry_valid[1] : entry_valid[0]) || enq;
      entry_valid[1] <= !commit && (entry_valid[1] || enq_tail);
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_bank <= enq_head ? beat_bank : tail_bank;
    head_addr <= enq_head ? beat_addr : tail_addr;
    head_data <= enq_head ? payload[31:0] : tail_data;
  end

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(enq_tail),
    .test_enable(scan_en),
    .gclk(tail_gclk)
  );

  always_ff @(posedge tail_gclk) begin
    tail_bank <= beat_bank;
    tail_addr <= beat_addr;
    tail_data <= payload[31:0];
  end

  assign wr_en = commit;
  assign wr_bank = head_bank;
  assign wr_addr = head_addr;
  assign wr_data = head_data;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'b11;
      coef_unconfirmed <= 1'b1;
    end else begin
      if (control_write) begin
        control <= payload[1:0];
      end
      if (confirm) begin
        coef_unconfirmed <= 1'b0;
      end
    end
  end

  assign down_enable = control[0];
  assign up_enable = control[1];

  // status counters
  // they change only when cleared or counting, so their clock is gated by those events
  logic counter_clk;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(clear_counters || late_drop || window_drop || group_drop || bad_beat || group_issued),
    .test_enable(scan_en),
    .gclk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drops <= '0;
      window_drops <= '0;
      group_drops <= '0;
      bad_beats <= '0;
      groups_issued <= '0;
    end else if (clear_counters) begin
      late_drops <= '0;
      window_drops <= '0;
      group_drops <= '0;
      bad_beats <= '0;
      groups_issued <= '0;
    end else begin
      if (late_drop && late_drops != 16'hffff) begin
        late_drops <= late_drops + 16'd1;
      end
      if (window_drop && window_drops != 16'hffff) begin
        window_drops <= window_drops + 16'd1;
      end
      if (group_drop && group_drops != 16'hffff) begin
        group_drops <= group_drops + 16'd1;
      end
      if (bad_beat && bad_beats != 16'hffff) begin
        bad_beats <= bad_beats + 16'd1;
      end
      if (group_issued) begin
        groups_issued <= groups_issued + 16'd1;
      end
    end
  end

  assign status_report = {9'd0, up_enable, down_enable, cur_dir, cur_symbol, strobe_seen, coef_unconfirmed,
                          groups_issued, bad_beats, group_drops, window_drops, late_drops};

  // the checks start after the first reset, because the registers that they read are unknown before it,
  // whatever level the reset pin shows
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || rst_n === 1'b0;
    if (reset_seen && rst_n === 1'b1) begin
      assert (!smp_ready || smp_valid);
    end
  end
`endif

endmodule
