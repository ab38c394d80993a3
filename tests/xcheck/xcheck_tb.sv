`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 12.121;
  localparam real LINK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 4 * CORE_PERIOD;
  localparam int  CORE_CYCLES = 2400;
  localparam int  POWERUP_CYCLES = 20;
  localparam int  LANES = `VPC_LANES;
  localparam int  GROUPS = 6 * LANES;
  // the group field takes a sixth bit at eight lanes, and the symbol field moves down by one
  localparam int  GROUP_BITS = LANES > 4 ? 6 : 5;
  localparam int  GROUP_LOW = 123 - GROUP_BITS;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = 'x;
  logic         out_ready = 1'b0;
  logic         frame_strobe = 1'b0;
  logic         frame_upstream = 1'bx;
  logic [1:0]   frame_symbol = 'x;
  logic [15:0]  scan_in = 'x;
  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire  [15:0]  scan_out;

  vpc_slice dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .frame_strobe(frame_strobe),
    .frame_upstream(frame_upstream),
    .frame_symbol(frame_symbol),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // quiet SRAM models
  defparam dut.g_bank[0].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[1].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[2].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[3].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[4].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[5].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[6].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[7].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_corner_turn.u_sram.u_macro.VERBOSE = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #3.3;
    forever #(LINK_PERIOD / 2) link_clk = !link_clk;
  end

  // control outputs
  bit checking = 1'b0;
  int unknown = 0;
  int link_edges = 0;
  int core_edges = 0;
  int accepted = 0;
  int delivered = 0;
  int valid_cycles = 0;
  int unknown_data = 0;

  function automatic void judge(string where);
    if ($isunknown({in_ready, out_valid, scan_out})) begin
      unknown++;
      if (unknown <= 20) begin
        $display("ERROR at %.3f ns (%s): in_ready %b, out_valid %b, scan_out %b", $realtime, where, in_ready, out_valid,
          scan_out);
      end
    end
  endfunction

  always @(posedge link_clk) begin
    if (checking) begin
      judge("link_clk edge");
      link_edges++;
      valid_cycles += out_valid === 1'b1;
      delivered += out_valid === 1'b1 && out_ready === 1'b1;
      unknown_data += out_valid === 1'b1 && out_ready === 1'b1 && $isunknown(out_data);
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      judge("core_clk edge");
      core_edges++;
    end
  end

  // an output that passes through X between edges is caught too
  always @(in_ready, out_valid, scan_out) begin
    if (checking) begin
      judge("output change");
    end
  end

  // egress acceptance, defined in every cycle
  always @(posedge link_clk) begin
    out_ready <= $urandom_range(3) != 0;
  end

  // ingress beats, with every field that the interface leaves open driven to X
  task automatic send(logic [127:0] beat);
    @(negedge link_clk);
    in_valid = 1'b1;
    in_data = beat;
    do @(posedge link_clk); while (in_ready !== 1'b1);
    accepted++;
    #1;
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  function automatic logic [127:0] sample_beat(int line, int group, int symbol);
    logic [127:0] beat = 'x;
    beat[127:126] = 2'd0;
    beat[125:123] = 3'(line);
    beat[122:GROUP_LOW] = GROUP_BITS'(group);
    beat[GROUP_LOW-1:GROUP_LOW-2] = 2'(symbol);
    for (int tone = 0; tone < 4; tone++) begin
      beat[24 * tone +: 24] = 24'($urandom);
    end
    return beat;
  endfunction

  function automatic logic [127:0] config_beat(int register, logic [31:0] data);
    logic [127:0] beat = 'x;
    beat[127:126] = 2'd2;
    beat[125:122] = 4'(register);
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic logic [127:0] status_beat();
    logic [127:0] beat = 'x;
    beat[127:126] = 2'd3;
    return beat;
  endfunction

  task automatic strobe(int symbol, bit upstream);
    @(negedge core_clk);
    frame_strobe = 1'b1;
    frame_upstream = upstream;
    frame_symbol = 2'(symbol);
    @(negedge core_clk);
    frame_strobe = 1'b0;
    frame_upstream = 1'bx;
    frame_symbol = 'x;
  endtask

  task automatic traffic(int symbol, int groups);
    for (int group = 0; group < groups; group++) begin
      for (int line = 0; line < 8; line++) begin
        send(sample_beat(line, group, symbol));
      end
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (in_ready !== 1'b1) begin
      @(posedge link_clk);
      if (++waited > 200) begin
        $fatal(1, "in_ready did not rise within 200 link cycles of reset");
      end
    end
  endtask

  task automatic pulse_reset(bit core, bit link);
    @(negedge core_clk);
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  initial begin
    // with +powerup_high both reset pins stand high from time 0, as on a board before the reset is driven, and the
    // outputs are judged only once the resets have been asserted
    if ($test$plusargs("powerup_high")) begin
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
      repeat (POWERUP_CYCLES) @(posedge core_clk);
      $display("%0d core cycles with both reset pins high from time 0", POWERUP_CYCLES);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
    end

    // both resets at the minimum length, with every register unknown
    #1;
    checking = 1'b1;
    #(RESET_LENGTH - 1);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_ready();

    // groups over unwritten coefficients, a status request, a bad beat and a configuration write
    fork
      strobe(0, 1'b0);
      begin
        traffic(0, 4);
        send(status_beat());
        send(sample_beat(3, GROUPS + 6, 0));
        send(config_beat(0, 32'h1));
        traffic(0, 2);
      end
    join

    // each reset alone in mid-traffic
    // the sender keeps offering its beat through the reset, and the stream resumes after it
    fork
      traffic(1, 6);
      begin
        strobe(1, 1'b1);
        repeat (40) @(posedge core_clk);
        pulse_reset(1'b1, 1'b0);
      end
    join
    wait_ready();
    fork
      traffic(2, 6);
      begin
        strobe(2, 1'b0);
        repeat (40) @(posedge core_clk);
        pulse_reset(1'b0, 1'b1);
      end
    join
    wait_ready();

    // traffic after the resets
    fork
      strobe(3, 1'b1);
      traffic(3, 3);
    join
    send(status_beat());

    while (core_edges < CORE_CYCLES) @(posedge core_clk);
    $display("%0d core and %0d link edges checked, %0d beats accepted, out_valid high in %0d cycles", core_edges,
      link_edges, accepted, valid_cycles);
    $display("%0d beats delivered, %0d of them with unknown data bits", delivered, unknown_data);
    if (unknown) begin
      $display("XCHECK FAIL: a control output was unknown %0d times", unknown);
      $fatal(1, "control output unknown");
    end
    if (!delivered) begin
      $display("XCHECK FAIL: no egress beat was delivered, so out_valid was never exercised");
      $fatal(1, "no egress traffic");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(CORE_CYCLES * CORE_PERIOD * 3);
    $fatal(1, "watchdog: the run did not finish");
  end

endmodule
