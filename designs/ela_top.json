{
  "top": "ela_top",
  "files": [
    "rtl/ela_pkg.sv",
    "rtl/ela_sync.sv",
    "rtl/ela_reset_sync.sv",
    "rtl/ela_link_reset.sv",
    "rtl/ela_clock_gate.sv",
    "rtl/ela_sram_512x64.sv",
    "rtl/ela_slice_crossbar.sv",
    "rtl/ela_slice_comparator.sv",
    "rtl/ela_slice_encoder.sv",
    "rtl/ela_slice_compactor.sv",
    "rtl/ela_slice_packer.sv",
    "rtl/ela_slice_line_store.sv",
    "rtl/ela_slice_ring_node.sv",
    "rtl/ela_slice.sv",
    "rtl/ela_sram_256x48.sv",
    "rtl/ela_async_fifo.sv",
    "rtl/ela_packet_decoder.sv",
    "rtl/ela_response_formatter.sv",
    "rtl/ela_debug_port.sv",
    "rtl/ela_command_unit.sv",
    "rtl/ela_ring_master.sv",
    "rtl/ela_readout.sv",
    "rtl/ela_top_regs.sv",
    "rtl/ela_sequencer.sv",
    "rtl/ela_segment_ctrl.sv",
    "rtl/ela_timestamp.sv",
    "rtl/ela_trigger_log.sv",
    "rtl/ela_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "dbg_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dbg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ela_tb",
    "files": [
      "tb/ela_model_pkg.sv",
      "tb/ela_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=keyframe",
      "+test=marker",
      "+test=segments",
      "+test=ring",
      "+test=resets",
      "+test=readout_gate",
      "+test=overflow",
      "+test=log",
      "+test=errors",
      "+test=sequencer",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ela_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "ela_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ela_top/setup.tcl",
    "sdc": [
      "constraints/ela_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}