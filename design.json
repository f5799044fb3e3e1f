{
  "top": "tess_expander",
  "files": [
    "rtl/tess_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/batch_index_buffer.sv",
    "rtl/batch_index_packer.sv",
    "rtl/batch_skid.sv",
    "rtl/batch_vertex_packer.sv",
    "rtl/batch_window.sv",
    "rtl/batcher.sv",
    "rtl/clock_gate.sv",
    "rtl/connectivity.sv",
    "rtl/connectivity_slot.sv",
    "rtl/core_regs.sv",
    "rtl/factor_decode.sv",
    "rtl/factor_unit.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/patch_input.sv",
    "rtl/patch_store.sv",
    "rtl/point_dealer.sv",
    "rtl/point_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_sequencer.sv",
    "rtl/row_planner.sv",
    "rtl/segment_count.sv",
    "rtl/short_steps.sv",
    "rtl/sram_index.sv",
    "rtl/sram_patch.sv",
    "rtl/sram_reuse.sv",
    "rtl/step_divider.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear.sv",
    "rtl/tess_expander.sv",
    "rtl/vertex_merge.sv",
    "rtl/walk_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tess_tb",
    "files": [
      "tb/tb_batch_checker.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_tap_master.sv",
      "tb/tess_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=window",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=edge",
      "+test=apb",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=resets +seed=1",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tess_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
