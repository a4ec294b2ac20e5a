{
  "top": "dsu_tile",
  "files": [
    "build/vaquita_dsu/top_src/rtl/dsu_pkg.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_tile_pkg.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_clock_gate.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_digit_select.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_engine.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_opfile.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_prenorm.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_rounder.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_tile.sv",
    "build/vaquita_dsu/top_src/rtl/dsu_tile_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsu_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "build/vaquita_dsu/top_src/rtl/dsu_credits.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_regs.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_reorder.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_req_queue.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_reset_sync.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_return_arb.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_scheduler.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_settings_cdc.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_sram_128x64.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_sync.sv",
      "build/vaquita_dsu/top_src/rtl/dsu_tile_pick.sv",
      "build/vaquita_dsu/top_src/rtl/vaquita_dsu.sv",
      "build/vaquita_dsu/top_src/model/dsu_ref_pkg.sv",
      "build/vaquita_dsu/top_src/tb/models/fakeregfile_128x64.sv",
      "build/vaquita_dsu/top_src/tb/dsu_tb_pkg.sv",
      "build/vaquita_dsu/top_src/tb/dsu_tb.sv"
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
      "+test=tile_busy +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/vaquita_dsu/top_src/model/dsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/dsu_tile.sdc"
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
