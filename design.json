{
  "top": "archerfish_dir",
  "files": [
    "rtl/archerfish_pkg.sv",
    "rtl/action_pkg.sv",
    "rtl/transient_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/transient_table.sv",
    "rtl/state_decoder.sv",
    "rtl/dir_update.sv",
    "rtl/dir_pipeline.sv",
    "rtl/packet_gen.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_arbiter.sv",
    "rtl/egress_port.sv",
    "rtl/rlc_data.sv",
    "rtl/cfg_axi.sv",
    "rtl/cfg_regs.sv",
    "rtl/archerfish_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0714,
      "target_ns": 1.0714
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.1428,
      "target_ns": 2.1428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "archerfish_dir_tb",
    "files": [
      "tb/archerfish_tb_if.sv",
      "tb/archerfish_tb_pkg.sv",
      "tb/archerfish_dir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=collide +seed=13",
      "+test=directed +seed=1",
      "+test=pressure +seed=14",
      "+test=core_reset +seed=15",
      "+test=cfg_reset +seed=16",
      "+test=stall +seed=17",
      "+test=hazards +seed=18",
      "+test=core_reset +seed=9",
      "+test=core_reset +seed=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/archerfish_ref.svh",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/archerfish_dir.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hierarchical Directory Controllers in the NUMAchine Multiprocessor"
    ]
  }
}
