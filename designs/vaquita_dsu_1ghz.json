{
  "top": "vaquita_dsu",
  "files": [
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_pkg.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_tile_pkg.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_clock_gate.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_credits.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_digit_select.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_engine.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_opfile.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_prenorm.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_regs.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_reorder.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_req_queue.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_reset_sync.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_return_arb.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_rounder.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_scheduler.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_settings_cdc.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_sram_128x64.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_sync.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_tile.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_tile_ctrl.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/dsu_tile_pick.sv",
    "build/1ghz/vaquita_dsu/top_src/rtl/vaquita_dsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/1ghz/vaquita_dsu/top_src/model/dsu_ref_pkg.sv",
      "build/1ghz/vaquita_dsu/top_src/tb/models/fakeregfile_128x64.sv",
      "build/1ghz/vaquita_dsu/top_src/tb/dsu_tb_pkg.sv",
      "build/1ghz/vaquita_dsu/top_src/tb/dsu_tb.sv"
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
      "+test=workload +seed=8",
      "+test=tile_busy +seed=9",
      "+test=tile_busy +seed=10",
      "+test=single_issue +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/1ghz/vaquita_dsu/top_src/model/dsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "dsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings_1ghz.tcl",
    "sdc": [
      "constraints/vaquita_dsu_1ghz.sdc"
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
