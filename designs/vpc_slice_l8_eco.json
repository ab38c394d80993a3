{
  "top": "vpc_slice",
  "files": [
    "build/vpc_slice_l8_eco/rtl/clock_gate.sv",
    "build/vpc_slice_l8_eco/rtl/sync_bits.sv",
    "build/vpc_slice_l8_eco/rtl/reset_sync.sv",
    "build/vpc_slice_l8_eco/rtl/sram_ct.sv",
    "build/vpc_slice_l8_eco/rtl/sram_bank.sv",
    "build/vpc_slice_l8_eco/rtl/sample_regfile.sv",
    "build/vpc_slice_l8_eco/rtl/mac_lane.sv",
    "build/vpc_slice_l8_eco/rtl/ingress_fifo.sv",
    "build/vpc_slice_l8_eco/rtl/ingress_parser.sv",
    "build/vpc_slice_l8_eco/rtl/corner_turn.sv",
    "build/vpc_slice_l8_eco/rtl/issue_sequencer.sv",
    "build/vpc_slice_l8_eco/rtl/egress_buffer.sv",
    "build/vpc_slice_l8_eco/rtl/vpc_slice.sv"
  ],
  "inc": [],
  "defines": [
    "VPC_LANES=8"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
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
      "+test=workload +revision=eco",
      "+test=latency +revision=eco",
      "+test=random +seed=1 +phases=4 +revision=eco",
      "+test=random +seed=3 +link_phase_ns=1.9 +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_link +revision=eco",
      "+test=reset_min +revision=eco",
      "+test=reset_min +seed=2 +link_phase_ns=8.3 +revision=eco",
      "+test=skew +revision=eco",
      "+test=strobes +revision=eco",
      "+test=counters +revision=eco",
      "+test=egress_hold +revision=eco"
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
      "constraints/func.sdc"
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
