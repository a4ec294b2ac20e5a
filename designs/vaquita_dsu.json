{
  "top": "vaquita_dsu",
  "files": [
    "rtl/dsu_pkg.sv",
    "rtl/dsu_tile_pkg.sv",
    "rtl/dsu_clock_gate.sv",
    "rtl/dsu_credits.sv",
    "rtl/dsu_digit_select.sv",
    "rtl/dsu_engine.sv",
    "rtl/dsu_opfile.sv",
    "rtl/dsu_prenorm.sv",
    "rtl/dsu_regs.sv",
    "rtl/dsu_reorder.sv",
    "rtl/dsu_req_queue.sv",
    "rtl/dsu_reset_sync.sv",
    "rtl/dsu_return_arb.sv",
    "rtl/dsu_rounder.sv",
    "rtl/dsu_scheduler.sv",
    "rtl/dsu_settings_cdc.sv",
    "rtl/dsu_sram_128x64.sv",
    "rtl/dsu_sync.sv",
    "rtl/dsu_tile.sv",
    "rtl/dsu_tile_ctrl.sv",
    "rtl/dsu_tile_pick.sv",
    "rtl/vaquita_dsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "dsu_tb",
    "files": [
      "model/dsu_ref_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/dsu_tb_pkg.sv",
      "tb/dsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=latency +seed=7",
      "+test=workload +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "dsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/vaquita_dsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_b64_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
