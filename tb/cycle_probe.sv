// the sign-off bench stays at the ports, so the cycle model's view inside the slice is bound in by this file alone
module vpc_cycle_probe;

  longint compared = 0;

  // the core domain's view of its neighbours, and the events that the cycle model predicts
  always @(negedge vpc_slice_tb.ports.core_clk) begin
    if (vpc_slice_tb.bench != null) begin
      vpc_slice_tb.bench.core_step(vpc_slice_tb.dut.core_reset_n, vpc_slice_tb.dut.fifo_valid,
                                   vpc_slice_tb.dut.fifo_ready, vpc_slice_tb.dut.fifo_data,
                                   vpc_slice_tb.dut.u_issue_sequencer.strobe,
                                   vpc_slice_tb.dut.u_issue_sequencer.strobe_symbol,
                                   vpc_slice_tb.dut.u_issue_sequencer.strobe_upstream,
                                   vpc_slice_tb.dut.u_egress_buffer.read_binary_sync, vpc_slice_tb.dut.issue,
                                   vpc_slice_tb.dut.u_corner_turn.beat_late, vpc_slice_tb.dut.u_corner_turn.beat_window,
                                   vpc_slice_tb.dut.u_corner_turn.beat_discard,
                                   vpc_slice_tb.dut.u_corner_turn.flush_discard,
                                   vpc_slice_tb.dut.u_corner_turn.staging_drop,
                                   vpc_slice_tb.dut.u_egress_buffer.write_line, vpc_slice_tb.dut.u_egress_buffer.line,
                                   vpc_slice_tb.dut.u_egress_buffer.write_status);
      compared += vpc_slice_tb.dut.core_reset_n === 1'b1;
    end
  end

  // a lane's result for a victim changes only at the edge that raises its done flag, so it stays visible until the
  // next group's result (spec, Lane schedule)
  for (genvar lane = 0; lane < vpc_model::LANES; lane++) begin : g_lane
    for (genvar victim = 0; victim < vpc_model::VICTIMS; victim++) begin : g_victim
      logic [95:0] held;

      always @(negedge vpc_slice_tb.ports.core_clk) begin
        if (vpc_slice_tb.bench != null && vpc_slice_tb.dut.core_reset_n === 1'b1
            && vpc_slice_tb.dut.lane_result[lane][victim] !== held
            && vpc_slice_tb.dut.lane_done[lane][victim] !== 1'b1 && !$isunknown(held)) begin
          vpc_slice_tb.bench.fail($sformatf("result of lane %0d, victim %0d changed at core cycle %0d without its done flag",
                                            lane, victim, vpc_slice_tb.bench.core_cycle));
        end
        held = vpc_slice_tb.dut.lane_result[lane][victim];
      end
    end
  end

  final begin
    $display("CYCLE MODEL compared %0d core cycles", compared);
  end

endmodule

bind vpc_slice_tb vpc_cycle_probe u_cycle_probe ();
