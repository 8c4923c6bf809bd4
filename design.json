{
  "top": "mipgen",
  "files": [
    "rtl/mipgen_srgb_decode.v",
    "rtl/mipgen_srgb_threshold.v",
    "rtl/mipgen_sram_psum.v",
    "rtl/mipgen_sram_stage.v",
    "rtl/mipgen_clock_gate.v",
    "rtl/mipgen_sync.v",
    "rtl/mipgen_reset_sync.v",
    "rtl/mipgen_tile_in.v",
    "rtl/mipgen_decode_lane.v",
    "rtl/mipgen_unpack.v",
    "rtl/mipgen_lane_sum.v",
    "rtl/mipgen_reduce.v",
    "rtl/mipgen_normalize.v",
    "rtl/mipgen_encode_lane.v",
    "rtl/mipgen_level_queue.v",
    "rtl/mipgen_encode.v",
    "rtl/mipgen_crosstile.v",
    "rtl/mipgen_stage_write.v",
    "rtl/mipgen_drain.v",
    "rtl/mipgen_mip_out.v",
    "rtl/mipgen_apb_regs.v",
    "rtl/mipgen_cfg_core.v",
    "rtl/mipgen.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mipgen_tb",
    "files": [
      "model/mipgen_model_pkg.sv",
      "model/fakeram_256x64.v",
      "model/fakeram7_64x256.v",
      "tb/mipgen_tb_pkg.sv",
      "tb/mipgen_tb.sv"
    ],
    "inc": ["tb"],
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
      "+test=encode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mipgen_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/mipgen_func.sdc"]
  },
  "goal": {"figure": "tile_cycles_x_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
