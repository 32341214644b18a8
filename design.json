{
  "top": "hrn_top",
  "files": [
    "rtl/hrn_pkg.sv",
    "rtl/hrn_clock_gate.sv",
    "rtl/hrn_clock_mux.sv",
    "rtl/hrn_reset_sync.sv",
    "rtl/hrn_seg_decoder.sv",
    "rtl/hrn_prefix_residue.sv",
    "rtl/hrn_byte_shifter.sv",
    "rtl/hrn_merger.sv",
    "rtl/hrn_ctrl.sv",
    "rtl/hrn_tile.sv",
    "rtl/hrn_ingress_stage.sv",
    "rtl/hrn_cfg_extractor.sv",
    "rtl/hrn_egress_stage.sv",
    "rtl/hrn_cfg_responder.sv",
    "rtl/hrn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hrn_tb",
    "files": [
      "tb/hrn_model.sv",
      "tb/hrn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=virus +order=ipv6_first",
      "+test=line_rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=limits",
      "+test=directed",
      "+test=packing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hrn_model.sv",
  "macros": [
    "hrn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hrn_top.func.sdc",
      "constraints/hrn_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
