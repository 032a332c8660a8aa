{
  "top": "keflavik_txd",
  "files": [
    "rtl/txd_apb.v",
    "rtl/txd_bank.v",
    "rtl/txd_block_mode.v",
    "rtl/txd_clock_gate.v",
    "rtl/txd_counters.v",
    "rtl/txd_intake.v",
    "rtl/txd_lane.v",
    "rtl/txd_lane_grid_scale.v",
    "rtl/txd_lane_log_half.v",
    "rtl/txd_lane_unorm_half.v",
    "rtl/txd_lookup.v",
    "rtl/txd_output.v",
    "rtl/txd_reset_sync.v",
    "rtl/txd_sram_64x256.v",
    "rtl/txd_sram_64x28.v",
    "rtl/txd_sync.v",
    "rtl/txd_unpack.v",
    "rtl/txd_unpack_colour_unquant.v",
    "rtl/txd_unpack_colours.v",
    "rtl/txd_unpack_endpoints.v",
    "rtl/txd_unpack_quint.v",
    "rtl/txd_unpack_trit.v",
    "rtl/txd_unpack_weight_unquant.v",
    "rtl/txd_unpack_weights.v",
    "rtl/keflavik_txd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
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
      "tb/keflavik_txd_tb.sv"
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
