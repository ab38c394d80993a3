module vpc_slice #(
  parameter int LANES = `VPC_LANES,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   link_clk,
  input  logic                   core_rst_n,
  input  logic                   link_rst_n,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,
  input  logic                   frame_strobe,
  input  logic                   frame_upstream,
  input  logic [1:0]             frame_symbol,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int V = 8 / LANES;
  // the group field keeps its released five bits up to four lanes
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5;
  localparam int PAIR_BITS = GROUP_BITS - 1;
  localparam int ADDRESS_BITS = PAIR_BITS + 4;
  localparam int BANK_WORDS = 2 ** ADDRESS_BITS;

  logic raw_reset_n;
  logic core_reset_n;
  logic link_reset_n;

  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_ready;

  logic                  smp_valid;
  logic [2:0]            smp_line;
  logic [1:0]            smp_symbol;
  logic [GROUP_BITS-1:0] smp_group;
  logic [95:0]           smp_data;
  logic                  smp_ready;

  logic                    wr_en;
  logic [2:0]              wr_bank;
  logic [ADDRESS_BITS-1:0] wr_addr;
  logic [31:0]             wr_data;
  // kept as a net of its own, so that a change of the write rule can be made at its driver alone
  (* keep *) logic         commit_ok;
  logic                    enq;
  logic [PAIR_BITS-1:0]    enq_pair;
  logic                    enq_exp;
  logic                    enq_anchor;
  logic                    enq_dir;

  logic         down_enable;
  logic         up_enable;
  logic         status_request;
  logic [95:0]  status_report;
  logic         late_drop;
  logic         window_drop;
  logic         group_drop;
  logic         strobe_seen;
  logic [1:0]   cur_symbol;
  logic         cur_dir;

  logic                  drop_valid;
  logic [3:0]            drop_mask;
  logic                  stage_full;
  logic [1:0]            stage_symbol;
  logic [GROUP_BITS-1:0] stage_group;
  logic [767:0]          stage_data;

  logic                  issue;
  logic [GROUP_BITS-1:0] issue_group;
  logic [1:0]            issue_symbol;
  logic                  issue_dir;
  logic                  issue_enable;
  logic                  egress_room;

  logic [LANES-1:0][23:0]        dist_sample;
  logic [LANES-1:0][23:0]        vict_sample;
  logic [7:0]                    bank_rd_en;
  logic [7:0][ADDRESS_BITS-1:0]  bank_rd_addr;
  logic [7:0][31:0]              bank_rd_data;
  logic [LANES-1:0][V-1:0][95:0] lane_result;
  logic [LANES-1:0][V-1:0]       lane_done;

  // resets
  assign raw_reset_n = core_rst_n && link_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(raw_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_link_reset (
    .clk(link_clk),
    .rst_in_n(raw_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(link_reset_n)
  );

  // ingress
  ingress_fifo #(.LANES(LANES)) u_ingress_fifo (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_ready(fifo_ready)
  );

  ingress_parser #(.LANES(LANES)) u_ingress_parser (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_ready(fifo_ready),
    .smp_valid(smp_valid),
    .smp_line(smp_line),
    .smp_symbol(smp_symbol),
    .smp_group(smp_group),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .wr_en(wr_en),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .commit_ok(commit_ok),
    .enq(enq),
    .enq_pair(enq_pair),
    .enq_exp(enq_exp),
    .enq_anchor(enq_anchor),
    .enq_dir(enq_dir),
    .down_enable(down_enable),
    .up_enable(up_enable),
    .status_request(status_request),
    .late_drop(late_drop),
    .window_drop(window_drop),
    .group_drop(group_drop),
    .group_issued(issue),
    .strobe_seen(strobe_seen),
    .cur_symbol(cur_symbol),
    .cur_dir(cur_dir),
    .status_report(status_report)
  );

  corner_turn #(.LANES(LANES)) u_corner_turn (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_line(smp_line),
    .smp_symbol(smp_symbol),
    .smp_group(smp_group),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .drop_valid(drop_valid),
    .drop_mask(drop_mask),
    .issue(issue),
    .stage_full(stage_full),
    .stage_symbol(stage_symbol),
    .stage_group(stage_group),
    .stage_data(stage_data),
    .late_drop(late_drop),
    .window_drop(window_drop),
    .group_drop(group_drop)
  );

  // issue
  issue_sequencer #(.LANES(LANES)) u_issue_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .frame_strobe(frame_strobe),
    .frame_upstream(frame_upstream),
    .frame_symbol(frame_symbol),
    .stage_full(stage_full),
    .stage_symbol(stage_symbol),
    .stage_group(stage_group),
    .egress_room(egress_room),
    .down_enable(down_enable),
    .up_enable(up_enable),
    .enq(enq),
    .enq_pair(enq_pair),
    .enq_exp(enq_exp),
    .enq_anchor(enq_anchor),
    .enq_dir(enq_dir),
    .commit_ok(commit_ok),
    .issue(issue),
    .issue_group(issue_group),
    .issue_symbol(issue_symbol),
    .issue_dir(issue_dir),
    .issue_enable(issue_enable),
    .drop_valid(drop_valid),
    .drop_mask(drop_mask),
    .strobe_seen(strobe_seen),
    .cur_symbol(cur_symbol),
    .cur_dir(cur_dir)
  );

  sample_regfile #(.LANES(LANES)) u_sample_regfile (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .load(issue),
    .stage_data(stage_data),
    .dist_sample(dist_sample),
    .vict_sample(vict_sample)
  );

  // coefficient banks, bank b read by lane b / V
  // a bank is a generate block, so that its macro keeps the name u_sram.u_macro that constraints and sign-off use,
  // and the 512-word banks of eight lanes take the corner turn's wrapper
  for (genvar b = 0; b < 8; b++) begin : g_bank
    if (BANK_WORDS == 256) begin : u_bank
      logic write;

      assign write = wr_en && wr_bank == 3'(b);

      sram_bank u_sram (
        .clk(core_clk),
        // the wrapper's gates stand open in shift and while the reset is asserted
        .scan_en(scan_en || !core_reset_n),
        .wr_en(write),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rd_en(bank_rd_en[b]),
        .rd_addr(bank_rd_addr[b]),
        .rd_data(bank_rd_data[b])
      );
    end else begin : u_bank
      logic write;

      assign write = wr_en && wr_bank == 3'(b);

      sram_ct u_sram (
        .clk(core_clk),
        .scan_en(scan_en || !core_reset_n),
        .wr_en(write),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rd_en(bank_rd_en[b]),
        .rd_addr(bank_rd_addr[b]),
        .rd_data(bank_rd_data[b])
      );
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(.LANE(l), .LANES(LANES)) u_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .start(issue),
      .start_group(issue_group),
      .start_dir(issue_dir),
      .start_enable(issue_enable),
      .dist_sample(dist_sample[l]),
      .vict_sample(vict_sample[l]),
      .rd_en(bank_rd_en[V*l +: V]),
      .rd_addr(bank_rd_addr[V*l +: V]),
      .rd_data(bank_rd_data[V*l +: V]),
      .result(lane_result[l]),
      .done(lane_done[l])
    );
  end

  // egress
  // the lanes run in lockstep, so lane 0's done flags time every line
  egress_buffer #(.LANES(LANES)) u_egress_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .scan_en(scan_en),
    .issue(issue),
    .issue_group(issue_group),
    .issue_symbol(issue_symbol),
    .issue_dir(issue_dir),
    .line_result(lane_result),
    .done(lane_done[0]),
    .status_request(status_request),
    .status_report(status_report),
    .egress_room(egress_room),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
