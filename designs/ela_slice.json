{
  "top": "ela_slice",
  "files": [
    "rtl/ela_pkg.sv",
    "rtl/ela_sync.sv",
    "rtl/ela_reset_sync.sv",
    "rtl/ela_clock_gate.sv",
    "rtl/ela_sram_512x64.sv",
    "rtl/ela_slice_crossbar.sv",
    "rtl/ela_slice_comparator.sv",
    "rtl/ela_slice_encoder.sv",
    "rtl/ela_slice_compactor.sv",
    "rtl/ela_slice_packer.sv",
    "rtl/ela_slice_line_store.sv",
    "rtl/ela_slice_ring_node.sv",
    "rtl/ela_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ela_tb",
    "files": [
      "rtl/ela_sram_256x48.sv",
      "rtl/ela_link_reset.sv",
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
      "rtl/ela_top.sv",
      "tb/ela_model_pkg.sv",
      "tb/ela_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ela_slice/setup.tcl",
    "sdc": [
      "constraints/ela_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}