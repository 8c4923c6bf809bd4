{
  "top": "mipgen",
  "files": [
    "build/eco1/src/rtl/mipgen_srgb_decode.v",
    "build/eco1/src/rtl/mipgen_srgb_threshold.v",
    "build/eco1/src/rtl/mipgen_sram_psum.v",
    "build/eco1/src/rtl/mipgen_sram_stage.v",
    "build/eco1/src/rtl/mipgen_clock_gate.v",
    "build/eco1/src/rtl/mipgen_sync.v",
    "build/eco1/src/rtl/mipgen_reset_sync.v",
    "build/eco1/src/rtl/mipgen_tile_in.v",
    "build/eco1/src/rtl/mipgen_decode_lane.v",
    "build/eco1/src/rtl/mipgen_unpack.v",
    "build/eco1/src/rtl/mipgen_lane_sum.v",
    "build/eco1/src/rtl/mipgen_reduce.v",
    "build/eco1/src/rtl/mipgen_normalize.v",
    "build/eco1/src/rtl/mipgen_encode_lane.v",
    "build/eco1/src/rtl/mipgen_level_queue.v",
    "build/eco1/src/rtl/mipgen_encode.v",
    "build/eco1/src/rtl/mipgen_crosstile.v",
    "build/eco1/src/rtl/mipgen_stage_write.v",
    "build/eco1/src/rtl/mipgen_drain.v",
    "build/eco1/src/rtl/mipgen_mip_out.v",
    "build/eco1/src/rtl/mipgen_apb_regs.v",
    "build/eco1/src/rtl/mipgen_cfg_core.v",
    "build/eco1/src/rtl/mipgen.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "mipgen_tb",
    "files": [
      "build/eco1/src/model/mipgen_model_pkg.sv",
      "build/eco1/src/model/fakeram_256x64.v",
      "build/eco1/src/model/fakeram7_64x256.v",
      "build/eco1/src/tb/mipgen_tb_pkg.sv",
      "build/eco1/src/tb/mipgen_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_surface",
      "+test=nonsquare",
      "+test=formats",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commits",
      "+test=errors",
      "+test=encode",
      "+test=gamma",
      "+test=gamma_surface"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/mipgen_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mipgen_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
