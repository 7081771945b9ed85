{
  "top": "shad_rroi",
  "files": [
    "rtl/shad_rroi_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bilinear_lane.sv",
    "rtl/bin_accumulator.sv",
    "rtl/box_decoder.sv",
    "rtl/cfg_port.sv",
    "rtl/clock_gate.sv",
    "rtl/crop_output.sv",
    "rtl/crop_scheduler.sv",
    "rtl/decoder_exp_table.sv",
    "rtl/decoder_sine_table.sv",
    "rtl/feature_tile.sv",
    "rtl/grid_generator.sv",
    "rtl/iou_booth_tree.sv",
    "rtl/iou_carry_save.sv",
    "rtl/iou_tables.sv",
    "rtl/iou_unit.sv",
    "rtl/kept_list.sv",
    "rtl/nms_scheduler.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sampler.sv",
    "rtl/shad_rroi.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "shad_rroi_tb",
    "files": [
      "tb/shad_rroi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=mixed +backpressure +seed=1",
      "+test=small +backpressure +seed=2",
      "+test=registers",
      "+test=reset_core +seed=3",
      "+test=reset_core +backpressure +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_cfg +backpressure +seed=6",
      "+test=sweep_core +seed=7",
      "+test=sweep_cfg +seed=8",
      "+test=sweep_both +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/shad_rroi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/shad_rroi_func.sdc"
    ]
  },
  "goal": {
    "figure": "crop_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}