module mac_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4,
  localparam int V = 8 / LANES,
  localparam int GROUP_BITS = LANES > 4 ? 6 : 5,
  localparam int PAIR_BITS = GROUP_BITS - 1,
  localparam int ADDRESS_BITS = PAIR_BITS + 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic [GROUP_BITS-1:0]          start_group,
  input  logic                           start_dir,
  input  logic                           start_enable,
  input  logic [23:0]                    dist_sample,
  input  logic [23:0]                    vict_sample,
  output logic [V-1:0]                   rd_en,
  output logic [V-1:0][ADDRESS_BITS-1:0] rd_addr,
  input  logic [V-1:0][31:0]             rd_data,
  output logic [V-1:0][95:0]             result,
  output logic [V-1:0]                   done
);

  // with one victim a lane the victim index is a constant
  localparam int VW = V > 1 ? $clog2(V) : 1;

  function automatic logic signed [9:0] interpolate(
    input logic signed [7:0] low,
    input logic signed [7:0] high,
    input logic [1:0]        tone
  );
    logic signed [9:0] a;
    logic signed [9:0] b;
    logic signed [9:0] first;
    logic signed [9:0] second;
    logic signed [9:0] third;
    a = 10'(low);
    b = 10'(high);
    case (tone)
      2'd0: begin
        first = a <<< 2;
        second = '0;
        third = '0;
      end
      2'd1: begin
        first = a <<< 1;
        second = a;
        third = b;
      end
      2'd2: begin
        first = a <<< 1;
        second = b <<< 1;
        third = '0;
      end
      default: begin
        first = a;
        second = b <<< 1;
        third = b;
      end
    endcase
    return first + second + third;
  endfunction

  function automatic logic signed [22:0] scale(
    input logic signed [22:0] value,
    input logic [3:0]         exponent
  );
    logic signed [22:0] step1;
    logic signed [22:0] step2;
    logic signed [22:0] step4;
    // conditional operators keep a zero product zero under an unknown exponent
    step1 = exponent[0] ? value >>> 1 : value;
    step2 = exponent[1] ? step1 >>> 2 : step1;
    step4 = exponent[2] ? step2 >>> 4 : step2;
    return exponent[3] ? step4 >>> 8 : step4;
  endfunction

  function automatic logic [11:0] saturate(input logic [16:0] value);
    if (value[16:11] == {6{value[11]}}) begin
      return value[11:0];
    end else if (value[16]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // group registers
  // they and the anchor's held half below change only at a start and at the fetch's third phase, so they share a clock
  // gated by those
  logic [GROUP_BITS-1:0] group;
  logic                  direction;
  logic                  enable;
  logic                  hold_load;
  logic                  group_clk;

  clock_gate u_group_gate (
    .clk(clk),
    .enable(start || hold_load),
    .test_enable(scan_en),
    .gclk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      direction <= 1'b0;
      enable <= 1'b0;
    end else if (start) begin
      group <= start_group;
      direction <= start_dir;
      enable <= start_enable;
    end
  end

  // fetch counter
  logic          fetching;
  logic [VW-1:0] fetch_victim;
  logic [2:0]    fetch_slot;
  logic [1:0]    fetch_phase;
  logic          fetch_last;
  logic          fetching_next;
  logic [VW-1:0] fetch_victim_next;
  logic [2:0]    fetch_slot_next;
  logic [1:0]    fetch_phase_next;

  assign fetch_last = fetch_victim == VW'(V - 1) && fetch_slot == 3'd6 && fetch_phase == 2'd3;

  always_comb begin
    fetching_next = fetching && !fetch_last;
    fetch_victim_next = fetch_victim;
    fetch_slot_next = fetch_slot;
    fetch_phase_next = fetch_phase;
    if (fetching) begin
      fetch_phase_next = fetch_phase + 2'd1;
      if (fetch_phase == 2'd3) begin
        if (fetch_slot == 3'd6) begin
          fetch_slot_next = 3'd0;
          fetch_victim_next = VW'((fetch_victim + 1) % V);
        end else begin
          fetch_slot_next = fetch_slot + 3'd1;
        end
      end
    end
    if (start) begin
      fetching_next = 1'b1;
      fetch_victim_next = '0;
      fetch_slot_next = '0;
      fetch_phase_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_slot <= '0;
      fetch_phase <= '0;
    end else begin
      fetching <= fetching_next;
      fetch_slot <= fetch_slot_next;
      fetch_phase <= fetch_phase_next;
    end
  end

  // read addresses
  logic [GROUP_BITS-1:0] group_next;
  logic [2:0]            own_next;
  logic [2:0]            disturber_next;
  logic                  exponent_read_next;
  logic [PAIR_BITS-1:0]  read_pair;
  logic [V-1:0][2:0]     read_disturber;

  assign group_next = start ? start_group : group;
  assign own_next = 3'(V * LANE) + 3'(fetch_victim_next);
  assign disturber_next = fetch_slot_next < own_next ? fetch_slot_next : fetch_slot_next + 3'd1;
  assign exponent_read_next = fetch_victim_next == '0 && fetch_slot_next == 3'd0 && fetch_phase_next == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      for (int bank = 0; bank < V; bank++) begin
        rd_en[bank] <= fetching_next && (exponent_read_next || (!fetch_phase_next[1] && fetch_victim_next == VW'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    case (fetch_phase_next)
      2'd0: read_pair <= group_next[GROUP_BITS-1:1];
      2'd1: read_pair <= PAIR_BITS'((group_next + GROUP_BITS'(1)) >> 1);
      default: read_pair <= '0;
    endcase
    for (int bank = 0; bank < V; bank++) begin
      read_disturber[bank] <= exponent_read_next ? 3'(V * LANE + bank) : disturber_next;
    end
  end

  for (genvar bank = 0; bank < V; bank++) begin : g_address
    assign rd_addr[bank] = {direction, read_disturber[bank], read_pair};
  end

  // anchor fetch
  // Words A and B are the same word for an even group, so its upper anchor
  // is taken from word B.
  logic [31:0] fetch_word;
  logic [15:0] hold;
  logic        anchor_load;
  logic        anchor_clk;
  logic [31:0] anchor;

  assign fetch_word = rd_data[fetch_victim];
  assign anchor_load = fetching && fetch_phase == 2'd3;
  assign hold_load = fetching && fetch_phase == 2'd2;

  always_ff @(posedge group_clk) begin
    if (hold_load) begin
      hold <= group[0] ? fetch_word[31:16] : fetch_word[15:0];
    end
  end

  clock_gate u_anchor_gate (
    .clk(clk),
    .enable(anchor_load),
    .test_enable(scan_en),
    .gclk(anchor_clk)
  );

  always_ff @(posedge anchor_clk) begin
    if (enable) begin
      anchor <= {group[0] ? fetch_word[15:0] : fetch_word[31:16], hold};
    end else begin
      anchor <= '0;
    end
  end

  // block exponents in disturber slot order
  logic                   exponent_load;
  logic                   exponent_clk;
  logic [V-1:0][6:0][3:0] exponent;

  assign exponent_load = fetching && fetch_victim == '0 && fetch_slot == 3'd1 && fetch_phase == 2'd0;

  clock_gate u_exponent_gate (
    .clk(clk),
    .enable(exponent_load),
    .test_enable(scan_en),
    .gclk(exponent_clk)
  );

  for (genvar bank = 0; bank < V; bank++) begin : g_exponent
    for (genvar slot = 0; slot < 7; slot++) begin : g_slot
      localparam int DISTURBER = slot < V * LANE + bank ? slot : slot + 1;

      always_ff @(posedge exponent_clk) begin
        exponent[bank][slot] <= rd_data[bank][4*DISTURBER +: 4];
      end
    end
  end

  // step control
  logic          interp_valid;
  logic [1:0]    interp_tone;
  logic [VW-1:0] interp_victim;
  logic [2:0]    interp_slot;
  logic          multiply_valid;
  logic [VW-1:0] multiply_victim;
  logic [2:0]    multiply_slot;
  logic          multiply_last;
  logic          scale_valid;
  logic          scale_first;
  logic          scale_last;
  logic [VW-1:0] scale_victim;
  logic          accumulate_valid;
  logic          accumulate_first;
  logic          accumulate_last;
  logic [VW-1:0] accumulate_victim;
  logic          round_valid;
  logic [VW-1:0] round_victim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
      interp_tone <= '0;
      interp_slot <= '0;
    end else if (anchor_load) begin
      interp_valid <= 1'b1;
      interp_tone <= '0;
      interp_slot <= fetch_slot;
    end else if (interp_valid) begin
      interp_valid <= interp_tone != 2'd3;
      interp_tone <= interp_tone + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_slot <= '0;
      multiply_last <= 1'b0;
      scale_valid <= 1'b0;
      scale_first <= 1'b0;
      scale_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      multiply_valid <= interp_valid;
      multiply_slot <= interp_slot;
      multiply_last <= interp_slot == 3'd6 && interp_tone == 2'd3;
      scale_valid <= multiply_valid;
      scale_first <= multiply_slot == 3'd0;
      scale_last <= multiply_last;
      accumulate_valid <= scale_valid;
      accumulate_first <= scale_first;
      accumulate_last <= scale_last;
      round_valid <= accumulate_valid && accumulate_last;
    end
  end

  // victim of each step
  if (V > 1) begin : g_victim
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_victim <= '0;
        interp_victim <= '0;
        multiply_victim <= '0;
        scale_victim <= '0;
        accumulate_victim <= '0;
        round_victim <= '0;
      end else begin
        fetch_victim <= fetch_victim_next;
        if (anchor_load) begin
          interp_victim <= fetch_victim;
        end
        multiply_victim <= interp_victim;
        scale_victim <= multiply_victim;
        accumulate_victim <= scale_victim;
        round_victim <= accumulate_victim;
      end
    end
  end else begin : g_one_victim
    assign fetch_victim = '0;
    assign interp_victim = '0;
    assign multiply_victim = '0;
    assign scale_victim = '0;
    assign accumulate_victim = '0;
    assign round_victim = '0;
  end

  // sample inputs
  logic [23:0] dist_pipe [4];
  logic [23:0] own_sample;

  always_ff @(posedge clk) begin
    dist_pipe[0] <= dist_sample;
    dist_pipe[1] <= dist_pipe[0];
    dist_pipe[2] <= dist_pipe[1];
    dist_pipe[3] <= dist_pipe[2];
    own_sample <= vict_sample;
  end

  // interpolation
  logic signed [9:0] mantissa_i;
  logic signed [9:0] mantissa_q;

  always_ff @(posedge clk) begin
    mantissa_i <= interpolate(anchor[15:8], anchor[31:24], interp_tone);
    mantissa_q <= interpolate(anchor[7:0], anchor[23:16], interp_tone);
  end

  // products
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_qq;
  logic signed [21:0] product_iq;
  logic signed [21:0] product_qi;
  logic [3:0]         shift;

  logic [6:0][3:0] victim_exponent;
  logic [3:0]      exponent_slot;

  assign victim_exponent = exponent[multiply_victim];

  always_comb begin
    case (multiply_slot)
      3'd0: exponent_slot = victim_exponent[0];
      3'd1: exponent_slot = victim_exponent[1];
      3'd2: exponent_slot = victim_exponent[2];
      3'd3: exponent_slot = victim_exponent[3];
      3'd4: exponent_slot = victim_exponent[4];
      3'd5: exponent_slot = victim_exponent[5];
      default: exponent_slot = victim_exponent[6];
    endcase
  end

  assign sample_i = dist_pipe[3][23:12];
  assign sample_q = dist_pipe[3][11:0];

  always_ff @(posedge clk) begin
    product_ii <= sample_i * mantissa_i;
    product_qq <= sample_q * mantissa_q;
    product_iq <= sample_i * mantissa_q;
    product_qi <= sample_q * mantissa_i;
    shift <= exponent_slot;
  end

  // sum, difference and exponent shift
  logic signed [22:0] scaled_i;
  logic signed [22:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_i <= scale(23'(product_ii) - 23'(product_qq), shift);
    scaled_q <= scale(23'(product_iq) + 23'(product_qi), shift);
  end

  // accumulators
  // The four tones circulate through a chain that moves once a step. The
  // first pair of a victim loads 2^9 x + 2^8 + p, which folds the rounding
  // constant in, so the result is the accumulator shifted right by 9.
  logic               chain_clk;
  logic signed [25:0] chain_i [4];
  logic signed [25:0] chain_q [4];
  logic signed [20:0] own_i;
  logic signed [20:0] own_q;
  logic signed [25:0] base_i;
  logic signed [25:0] base_q;

  assign own_i = {own_sample[23:12], 9'h100};
  assign own_q = {own_sample[11:0], 9'h100};
  assign base_i = accumulate_first ? 26'(own_i) : chain_i[3];
  assign base_q = accumulate_first ? 26'(own_q) : chain_q[3];

  clock_gate u_chain_gate (
    .clk(clk),
    .enable(accumulate_valid),
    .test_enable(scan_en),
    .gclk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_i[0] <= base_i + 26'(scaled_i);
    chain_q[0] <= base_q + 26'(scaled_q);
    for (int position = 1; position < 4; position++) begin
      chain_i[position] <= chain_i[position-1];
      chain_q[position] <= chain_q[position-1];
    end
  end

  // rounded and saturated results
  logic [95:0] rounded;

  always_comb begin
    for (int tone = 0; tone < 4; tone++) begin
      rounded[24*tone +: 24] = {saturate(chain_i[3-tone][25:9]), saturate(chain_q[3-tone][25:9])};
    end
  end

  for (genvar victim = 0; victim < V; victim++) begin : g_result
    logic result_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(round_valid && round_victim == VW'(victim)),
      .test_enable(scan_en),
      .gclk(result_clk)
    );

    logic [95:0] result_data;

    always_ff @(posedge result_clk) begin
      result_data <= rounded;
    end

    assign result[victim] = result_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int victim = 0; victim < V; victim++) begin
        done[victim] <= round_valid && round_victim == VW'(victim);
      end
    end
  end

  // schedule invariants
  // they start after the first reset, because the registers that they read are unknown before it, whatever
  // level the reset pin shows
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || rst_n === 1'b0;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !start || !fetching || fetch_last);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !anchor_load || !interp_valid || interp_tone == 2'd3);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !exponent_load || !multiply_valid || (multiply_last && multiply_victim == VW'(V - 1)));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !accumulate_valid || scale_valid || (accumulate_last && accumulate_victim == VW'(V - 1)));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !round_valid || !accumulate_valid || accumulate_first);
`endif

endmodule
