{
  "top": "keflavik_txd",
  "files": [
    "build/eco/src/rtl/txd_apb.v",
    "build/eco/src/rtl/txd_bank.v",
    "build/eco/src/rtl/txd_block_mode.v",
    "build/eco/src/rtl/txd_clock_gate.v",
    "build/eco/src/rtl/txd_counters.v",
    "build/eco/src/rtl/txd_intake.v",
    "build/eco/src/rtl/txd_lane.v",
    "build/eco/src/rtl/txd_lane_grid_scale.v",
    "build/eco/src/rtl/txd_lane_log_half.v",
    "build/eco/src/rtl/txd_lane_unorm_half.v",
    "build/eco/src/rtl/txd_lookup.v",
    "build/eco/src/rtl/txd_output.v",
    "build/eco/src/rtl/txd_reset_sync.v",
    "build/eco/src/rtl/txd_sram_64x256.v",
    "build/eco/src/rtl/txd_sram_64x28.v",
    "build/eco/src/rtl/txd_sync.v",
    "build/eco/src/rtl/txd_unpack.v",
    "build/eco/src/rtl/txd_unpack_colour_unquant.v",
    "build/eco/src/rtl/txd_unpack_colours.v",
    "build/eco/src/rtl/txd_unpack_endpoints.v",
    "build/eco/src/rtl/txd_unpack_quint.v",
    "build/eco/src/rtl/txd_unpack_trit.v",
    "build/eco/src/rtl/txd_unpack_weight_unquant.v",
    "build/eco/src/rtl/txd_unpack_weights.v",
    "build/eco/src/rtl/keflavik_txd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keflavik_txd_tb",
    "files": [
      "build/eco/src/tb/keflavik_txd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=seams",
      "+test=special",
      "+test=dr7",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=unusual",
      "+test=core_reset +test_mode",
      "+test=reset_profile",
      "+test=bypass"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/astc.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/keflavik_txd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_texels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
