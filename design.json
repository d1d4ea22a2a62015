{
  "top": "dibr",
  "files": [
    "rtl/dibr_pkg.sv",
    "rtl/axi_clock.sv",
    "rtl/axi_slave.sv",
    "rtl/broadcast.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset.sv",
    "rtl/core_status.sv",
    "rtl/credit_counter.sv",
    "rtl/depth_filter.sv",
    "rtl/dibr.sv",
    "rtl/engine_bitmap.sv",
    "rtl/engine_disparity.sv",
    "rtl/engine_disparity_clamp.sv",
    "rtl/engine_fill.sv",
    "rtl/engine_gap_table.sv",
    "rtl/engine_input_fifo.sv",
    "rtl/engine_issue.sv",
    "rtl/engine_line_queue.sv",
    "rtl/engine_output.sv",
    "rtl/engine_read.sv",
    "rtl/engine_warp.sv",
    "rtl/engine_write.sv",
    "rtl/fabric_stage.sv",
    "rtl/register_file.sv",
    "rtl/source_input.sv",
    "rtl/sram_color.sv",
    "rtl/sram_depth.sv",
    "rtl/sync_cell.sv",
    "rtl/view_aligner.sv",
    "rtl/view_engine.sv",
    "rtl/view_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dibr_tb",
    "files": [
      "model/dibr_model.sv",
      "tb/dibr_bench_pkg.sv",
      "tb/dibr_tb_checks.sv",
      "tb/dibr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=random_start",
      "+test=aclken",
      "+test=backpressure",
      "+test=fill",
      "+test=ties",
      "+test=gap_overflow",
      "+test=markers",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dibr_model.sv",
  "macros": [
    "view_engine",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dibr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
