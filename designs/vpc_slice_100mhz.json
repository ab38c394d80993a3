{
  "top": "vpc_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_ct.sv",
    "rtl/sram_bank.sv",
    "rtl/sample_regfile.sv",
    "rtl/mac_lane.sv",
    "rtl/ingress_fifo.sv",
    "rtl/ingress_parser.sv",
    "rtl/corner_turn.sv",
    "rtl/issue_sequencer.sv",
    "rtl/egress_buffer.sv",
    "rtl/vpc_slice.sv"
  ],
  "inc": [],
  "defines": [
    "VPC_LANES=4"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpc_slice_tb",
    "files": [
      "model/vpc_model.sv",
      "tb/vpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +link_period_ns=10.07",
      "+test=latency +link_period_ns=10.07",
      "+test=random +seed=1 +phases=4 +link_period_ns=9.93",
      "+test=random +seed=3 +link_phase_ns=1.9 +link_period_ns=10.07",
      "+test=reset_core +link_period_ns=9.93",
      "+test=reset_link +link_period_ns=10.07",
      "+test=reset_min +link_period_ns=9.93",
      "+test=reset_min +seed=2 +link_phase_ns=8.3 +link_period_ns=10.07",
      "+test=skew +link_period_ns=9.93",
      "+test=strobes +link_period_ns=10.07",
      "+test=counters +link_period_ns=9.93",
      "+test=egress_hold +link_period_ns=9.93"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vpc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_100mhz.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
