{
  "top": "schedar_hje",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/hje_sync.sv",
    "rtl/hje_clock_gate.sv",
    "rtl/hje_revision.sv",
    "rtl/hje_tag_ram.sv",
    "rtl/hje_key_ram.sv",
    "rtl/hje_fifo.sv",
    "rtl/hje_hash.sv",
    "rtl/hje_ingress.sv",
    "rtl/hje_tag_compare.sv",
    "rtl/hje_tag_xbar.sv",
    "rtl/hje_bank_sequencer.sv",
    "rtl/hje_sequencer.sv",
    "rtl/hje_key_xbar.sv",
    "rtl/hje_key_verify.sv",
    "rtl/hje_egress.sv",
    "rtl/hje_regs.sv",
    "rtl/schedar_hje.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "schedar_hje_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/hje_tb_pkg.sv",
      "tb/schedar_hje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/join_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=review",
      "+test=ahb",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3",
      "+test=build",
      "+test=workload",
      "+test=core_reset",
      "+test=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hje_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/schedar_hje_func.sdc"
    ]
  },
  "goal": {
    "figure": "probes_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
