`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int SRAMS = 9;
  localparam real PERIOD = 50.0;

  logic              core_clk = 1'b0;
  logic              link_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              link_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               in_ready;
  wire               out_valid;
  wire  [127:0]      out_data;

  vpc_slice dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .frame_strobe(1'b0),
    .frame_upstream(1'b0),
    .frame_symbol(2'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // quiet SRAM models
  // the macros read every cycle in shift mode, and the models would print each read
  defparam dut.\g_bank[0].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[1].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[2].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[3].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[4].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[5].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[6].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[7].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_corner_turn.u_sram.u_macro .VERBOSE = 0;

  int   length [CHAINS];
  bit   on_link [CHAINS];
  int   shifts [CHAINS];
  int   compared [CHAINS];
  int   held [CHAINS];
  logic [CHAINS-1:0] last;
  bit   driven [CHAINS][$];
  string reset_values [CHAINS];
  int   reset_checked [CHAINS];
  int   fill = -1;
  int   errors = 0;

  // a distinct pseudo-random sequence for each chain
  function automatic bit pattern(int chain, int step);
    logic [31:0] value;
    value = (chain + 1) * 32'h9e37_79b9 ^ (step + 1) * 32'h85eb_ca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    return value[9];
  endfunction

  function automatic void report(int chain, string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR chain %0d at %.1f ns: %s", chain, $realtime, message);
    end
  endfunction

  // one shift cycle, data driven and outputs judged while both clocks are low
  task automatic cycle(bit core, bit link);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain + CHAINS, int'($time / PERIOD));
      if ((on_link[chain] && link) || (!on_link[chain] && core)) begin
        scan_in[chain] = fill < 0 ? pattern(chain, shifts[chain]) : 1'(fill);
      end
    end
    #(PERIOD * 0.4);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((on_link[chain] && link) || (!on_link[chain] && core)) begin
        if (shifts[chain] >= length[chain]) begin
          if (scan_out[chain] !== driven[chain][shifts[chain] - length[chain]]) begin
            report(chain, $sformatf("shift %0d shows %b, expected bit %0d of its pattern, %b", shifts[chain],
              scan_out[chain], shifts[chain] - length[chain], driven[chain][shifts[chain] - length[chain]]));
          end
          compared[chain]++;
        end
        driven[chain].push_back(scan_in[chain]);
        shifts[chain]++;
      end else begin
        if (scan_out[chain] !== last[chain]) begin
          report(chain, $sformatf("changed from %b to %b while its own clock was idle", last[chain], scan_out[chain]));
        end
        held[chain]++;
      end
    end

    #(PERIOD * 0.1);
    core_clk = core;
    link_clk = link;
    #(PERIOD * 0.5);
    core_clk = 1'b0;
    link_clk = 1'b0;
    last = scan_out;
  endtask

  task automatic phase(string name, bit core, bit link, int cycles);
    $display("phase %s: %0d cycles, core_clk %s, link_clk %s", name, cycles, core ? "running" : "idle",
      link ? "running" : "idle");
    repeat (cycles) cycle(core, link);
  endtask

  // a reset pin pulsed with both clocks idle, shorter than one core cycle
  // in scan_mode the pin reaches every flop's reset directly, so each flop with a reset value takes it at once
  task automatic reset_pulse(string pin);
    $display("reset pulse on %s with both clocks idle", pin);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= length[chain]; position++) begin
        byte value = reset_values[chain][position - 1];
        if (value != "h") begin
          driven[chain][shifts[chain] - position] = value == "1";
          reset_checked[chain]++;
        end
      end
    end
    #(PERIOD * 0.2);
    if (pin == "core_rst_n") begin
      core_rst_n = 1'b0;
    end else begin
      link_rst_n = 1'b0;
    end
    #(PERIOD * 0.2);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #(PERIOD * 0.1);
    last = scan_out;
  endtask

  initial begin
    int longest_link;
    int longest_core;
    int longest;
    int resets;

    // chains as traced in the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("link_%0d=%%d", chain), value)) begin
        $fatal(1, "no length or clock given for chain %0d", chain);
      end
      on_link[chain] = value != 0;
      if (!$value$plusargs($sformatf("reset_%0d=%%s", chain), reset_values[chain])) begin
        $fatal(1, "no reset values given for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      if (reset_values[chain].len() != length[chain]) begin
        $fatal(1, "chain %0d has length %0d and %0d reset values", chain, length[chain], reset_values[chain].len());
      end
      if (on_link[chain]) begin
        longest_link = length[chain] > longest_link ? length[chain] : longest_link;
      end else begin
        longest_core = length[chain] > longest_core ? length[chain] : longest_core;
      end
      last[chain] = scan_out[chain];
    end
    if (!longest_link || !longest_core) begin
      $fatal(1, "both clocks must have chains");
    end

    // fill each clock's chains alone, then shift each alone and both together
    #(PERIOD);
    phase("link fill", 1'b0, 1'b1, longest_link + MARGIN);
    phase("core fill", 1'b1, 1'b0, longest_core + MARGIN);
    phase("link alone", 1'b0, 1'b1, 2 * MARGIN);
    phase("both clocks", 1'b1, 1'b1, 2 * MARGIN);

    // reset through each pin in test mode, from chains of ones and then of zeros
    longest = longest_core > longest_link ? longest_core : longest_link;
    fill = 1;
    phase("ones fill", 1'b1, 1'b1, longest + MARGIN);
    reset_pulse("core_rst_n");
    fill = -1;
    phase("unload after reset", 1'b1, 1'b1, longest + MARGIN);
    fill = 0;
    phase("zeros fill", 1'b1, 1'b1, longest + MARGIN);
    reset_pulse("link_rst_n");
    fill = -1;
    phase("unload after reset", 1'b1, 1'b1, longest + MARGIN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %s length %3d: %4d bits compared, %4d idle cycles held, %3d reset values", chain,
        on_link[chain] ? "link_clk" : "core_clk", length[chain], compared[chain], held[chain], reset_checked[chain]);
      if (compared[chain] < 2 * MARGIN || held[chain] < MARGIN) begin
        report(chain, "too few bits compared or held");
      end
    end
    foreach (reset_checked[chain]) begin
      resets += reset_checked[chain];
    end
    if (!resets) begin
      report(0, "no flop has a reset value");
    end
    if (errors) begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
