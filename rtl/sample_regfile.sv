module sample_regfile #(
  parameter int LANES = 4,
  localparam int V = 8 / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [767:0]           stage_data,
  output logic [LANES-1:0][23:0] dist_sample,
  output logic [LANES-1:0][23:0] vict_sample
);

  // with one victim a lane the victim index is a constant
  localparam int VW = V > 1 ? $clog2(V) : 1;

  logic [95:0] lines [8];

  // line registers
  for (genvar line = 0; line < 8; line++) begin : g_line
    logic line_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(line_clk)
    );

    logic [95:0] line_data;

    always_ff @(posedge line_clk) begin
      line_data <= stage_data[96*line +: 96];
    end

    assign lines[line] = line_data;
  end

  // step counter
  logic          active;
  logic [VW-1:0] victim;
  logic [2:0]    slot;
  logic [1:0]    tone;
  logic          last;
  logic          active_next;
  logic [VW-1:0] victim_next;
  logic [2:0]    slot_next;
  logic [1:0]    tone_next;

  assign last = victim == VW'(V - 1) && slot == 3'd6 && tone == 2'd3;

  always_comb begin
    active_next = active && !last;
    victim_next = victim;
    slot_next = slot;
    tone_next = tone;
    if (active) begin
      tone_next = tone + 2'd1;
      if (tone == 2'd3) begin
        if (slot == 3'd6) begin
          slot_next = 3'd0;
          victim_next = VW'((victim + 1) % V);
        end else begin
          slot_next = slot + 3'd1;
        end
      end
    end
    if (load) begin
      active_next = 1'b1;
      victim_next = '0;
      slot_next = '0;
      tone_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      tone <= '0;
    end else begin
      active <= active_next;
      slot <= slot_next;
      tone <= tone_next;
    end
  end

  if (V > 1) begin : g_victim
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        victim <= '0;
      end else begin
        victim <= victim_next;
      end
    end
  end else begin : g_one_victim
    assign victim = '0;
  end

  // disturber selects
  logic [LANES-1:0][2:0] dist_line;
  logic [LANES-1:0][2:0] dist_line_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_next < 3'(V * lane) + 3'(victim_next)) begin
        dist_line_next[lane] = slot_next;
      end else begin
        dist_line_next[lane] = slot_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_line <= '0;
    end else begin
      dist_line <= dist_line_next;
    end
  end

  // victim selects
  // The victim's samples are wanted five steps after its first pair is
  // selected, which is while the counter is on the victim's second pair.
  logic          vict_active;
  logic [VW-1:0] vict_victim;
  logic [1:0]    vict_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vict_active <= 1'b0;
      vict_tone <= '0;
    end else begin
      vict_active <= active && slot == 3'd1;
      vict_tone <= tone;
    end
  end

  if (V > 1) begin : g_vict_victim
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vict_victim <= '0;
      end else begin
        vict_victim <= victim;
      end
    end
  end else begin : g_one_vict_victim
    assign vict_victim = '0;
  end

  // selected samples
  logic dist_clk;
  logic vict_clk;

  clock_gate u_dist_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gclk(dist_clk)
  );

  clock_gate u_vict_gate (
    .clk(clk),
    .enable(vict_active),
    .test_enable(scan_en),
    .gclk(vict_clk)
  );

  always_ff @(posedge dist_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      dist_sample[lane] <= lines[dist_line[lane]][24*tone +: 24];
    end
  end

  always_ff @(posedge vict_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      vict_sample[lane] <= lines[3'(V * lane) + 3'(vict_victim)][24*vict_tone +: 24];
    end
  end

  // every select of a group falls before the next load takes effect
  // they start after the first reset, because the registers that they read are unknown before it, whatever
  // level the reset pin shows
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || rst_n === 1'b0;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !load || !active || last);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !vict_active || active);
`endif

endmodule
