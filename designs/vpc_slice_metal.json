{
  "top": "vpc_slice",
  "files": [
    "build/vpc_slice_metal/rtl/clock_gate.sv",
    "build/vpc_slice_metal/rtl/sync_bits.sv",
    "build/vpc_slice_metal/rtl/reset_sync.sv",
    "build/vpc_slice_metal/rtl/sram_ct.sv",
    "build/vpc_slice_metal/rtl/sram_bank.sv",
    "build/vpc_slice_metal/rtl/sample_regfile.sv",
    "build/vpc_slice_metal/rtl/mac_lane.sv",
    "build/vpc_slice_metal/rtl/ingress_fifo.sv",
    "build/vpc_slice_metal/rtl/ingress_parser.sv",
    "build/vpc_slice_metal/rtl/corner_turn.sv",
    "build/vpc_slice_metal/rtl/issue_sequencer.sv",
    "build/vpc_slice_metal/rtl/egress_buffer.sv",
    "build/vpc_slice_metal/rtl/vpc_slice.sv"
  ],
  "inc": [],
  "defines": [
    "VPC_LANES=4"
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
      "build/vpc_slice_metal/model/vpc_model.sv",
      "build/vpc_slice_metal/tb/vpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=metal",
      "+test=latency +revision=metal",
      "+test=random +seed=1 +phases=4 +revision=metal",
      "+test=random +seed=3 +link_phase_ns=1.9 +revision=metal",
      "+test=reset_core +revision=metal",
      "+test=reset_link +revision=metal",
      "+test=reset_min +revision=metal",
      "+test=skew +revision=metal",
      "+test=strobes +revision=metal",
      "+test=counters +revision=metal",
      "+test=egress_hold +revision=metal",
      "+test=restart +revision=metal"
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
