module issue_sequencer #(
  parameter int LANES = 4,
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5,
  localparam int PAIR_BITS = GROUP_BITS - 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_strobe,
  input  logic                  frame_upstream,
  input  logic [1:0]            frame_symbol,
  input  logic                  stage_full,
  input  logic [1:0]            stage_symbol,
  input  logic [GROUP_BITS-1:0] stage_group,
  input  logic                  egress_room,
  input  logic                  down_enable,
  input  logic                  up_enable,
  input  logic                  enq,
  input  logic [PAIR_BITS-1:0]  enq_pair,
  input  logic                  enq_exp,
  input  logic                  enq_anchor,
  // the base revision holds issue in either direction, so only the eco reads enq_dir
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  enq_dir,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  commit_ok,
  output logic                  issue,
  output logic [GROUP_BITS-1:0] issue_group,
  output logic [1:0]            issue_symbol,
  output logic                  issue_dir,
  output logic                  issue_enable,
  output logic                  drop_valid,
  output logic [3:0]            drop_mask,
  output logic                  strobe_seen,
  output logic [1:0]            cur_symbol,
  output logic                  cur_dir
);

  localparam int INTERVAL = 224 / LANES;

  logic       strobe;
  logic       strobe_upstream;
  logic [1:0] strobe_symbol;
  logic       previous_known;
  logic       previous_dir;
  logic       follows;
  logic [1:0] strobe_older;
  logic [1:0] strobe_stale;

  logic       stage_current;
  logic       stage_previous;
  logic       eligible;
  logic       stage_dir;
  logic       hazard;
  logic       decide;

  logic [6:0] interval;
  logic       interval_tail;
  logic       in_flight;

  logic [1:0]           entry_valid;
  logic [PAIR_BITS-1:0] head_pair;
  logic                 head_exp;
  logic                 head_anchor;
  logic [PAIR_BITS-1:0] tail_pair;
  logic                 tail_exp;
  logic                 tail_anchor;
  logic                 commit;
  logic                 enq_head;
  logic                 enq_tail;
  logic                 head_load;
  logic                 head_gclk;
  logic                 tail_gclk;

  // whether a write of this word changes what the group reads
  function automatic logic reads_word(input logic [PAIR_BITS-1:0] pair, input logic exp, input logic anchor,
                                      input logic [GROUP_BITS-1:0] group);
    logic [PAIR_BITS-1:0] low_pair;
    logic [PAIR_BITS-1:0] high_pair;
    low_pair = group[GROUP_BITS-1:1];
    high_pair = group[GROUP_BITS-1:1] + PAIR_BITS'(group[0]);
    return exp || (anchor && (pair == low_pair || pair == high_pair));
  endfunction

  // frame inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_upstream <= 1'b0;
      strobe_symbol <= '0;
    end else begin
      strobe <= frame_strobe;
      strobe_upstream <= frame_upstream;
      strobe_symbol <= frame_symbol;
    end
  end

  // strobe history
  assign follows = strobe_seen && strobe_symbol == cur_symbol + 2'd1;
  assign strobe_older = strobe_symbol - 2'd1;
  assign strobe_stale = strobe_symbol + 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      cur_symbol <= '0;
      cur_dir <= 1'b0;
      previous_known <= 1'b0;
      previous_dir <= 1'b0;
      drop_valid <= 1'b0;
      drop_mask <= '0;
    end else begin
      drop_valid <= strobe;
      if (strobe) begin
        strobe_seen <= 1'b1;
        cur_symbol <= strobe_symbol;
        cur_dir <= strobe_upstream;
        previous_known <= follows;
        previous_dir <= cur_dir;
        drop_mask <= (4'd1 << strobe_stale) | (follows ? 4'd0 : 4'd1 << strobe_older);
      end
    end
  end

  // staged group
  assign stage_current = stage_symbol == cur_symbol;
  assign stage_previous = previous_known && stage_symbol == cur_symbol - 2'd1;
  assign eligible = strobe_seen && (stage_current || stage_previous);
  assign stage_dir = stage_current ? cur_dir : previous_dir;

  assign hazard = (entry_valid[0] && reads_word(head_pair, head_exp, head_anchor, stage_group))
               || (entry_valid[1] && reads_word(tail_pair, tail_exp, tail_anchor, stage_group));

  // issue decision
  // every term comes straight from a register, so issue drives its fanout with no logic in front
  assign decide = stage_full && eligible && egress_room && interval == '0 && !hazard && !issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issue_group <= '0;
      issue_symbol <= '0;
      issue_dir <= 1'b0;
      issue_enable <= 1'b0;
    end else begin
      issue <= decide;
      if (decide) begin
        issue_group <= stage_group;
        issue_symbol <= stage_symbol;
        issue_dir <= stage_dir;
        issue_enable <= stage_dir ? up_enable : down_enable;
      end
    end
  end

  // lane interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      interval_tail <= 1'b0;
    end else begin
      if (issue) begin
        interval <= 7'(INTERVAL - 2);
      end else if (interval != '0) begin
        interval <= interval - 7'd1;
      end
      interval_tail <= interval == 7'd1;
    end
  end

  // the lanes read their words from the decision cycle to INTERVAL - 1 cycles after it
  assign in_flight = issue || interval != '0 || interval_tail;
  assign commit_ok = !(entry_valid[0] && in_flight && reads_word(head_pair, head_exp, head_anchor, issue_group));

  // hazard copy of the write queue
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
    head_pair <= enq_head ? enq_pair : tail_pair;
    head_exp <= enq_head ? enq_exp : tail_exp;
    head_anchor <= enq_head ? enq_anchor : tail_anchor;
  end

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(enq_tail),
    .test_enable(scan_en),
    .gclk(tail_gclk)
  );

  always_ff @(posedge tail_gclk) begin
    tail_pair <= enq_pair;
    tail_exp <= enq_exp;
    tail_anchor <= enq_anchor;
  end

  // the checks start after the first reset, because the registers that they read are unknown before it,
  // whatever level the reset pin shows
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || rst_n === 1'b0;
    if (reset_seen && rst_n === 1'b1) begin
      assert (!issue || (stage_full && interval == '0 && !interval_tail));
      assert (!enq || !entry_valid[1]);
    end
  end
`endif

endmodule
