{
  "top": "tessellator_backend",
  "files": [
    "rtl/back_pipeline_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/back_pipeline.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_controller.sv",
    "rtl/bist_crossing.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_level.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/collar_mux.sv",
    "rtl/edge_row_buffer.sv",
    "rtl/edge_setup_unit.sv",
    "rtl/evaluator.sv",
    "rtl/front_pipeline.sv",
    "rtl/issue_cycles.sv",
    "rtl/metal_revision.sv",
    "rtl/offset_crossing.sv",
    "rtl/output_stage.sv",
    "rtl/patch_input.sv",
    "rtl/patch_table_ram.sv",
    "rtl/pipeline_register.sv",
    "rtl/point_input.sv",
    "rtl/regfile_pair.sv",
    "rtl/reset_sync.sv",
    "rtl/reuse_cache.sv",
    "rtl/reuse_valid_bits.sv",
    "rtl/snapper.sv",
    "rtl/sync_cell.sv",
    "rtl/tessellator_backend.sv",
    "rtl/triangle_assembly.sv",
    "rtl/triangle_merge.sv",
    "rtl/vertex_queue.sv",
    "rtl/vertex_window.sv",
    "rtl/weighted_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_reset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tessellator_backend_tb",
    "files": [
      "tb/tessellator_backend_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=crack",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_phase",
      "+test=bist",
      "+test=reuse",
      "+test=patch_order",
      "+test=apb",
      "+test=edges",
      "+test=bist_fail +macro_fault=[1].memory.high_half +macro_fault_writes=640"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tessellator.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}