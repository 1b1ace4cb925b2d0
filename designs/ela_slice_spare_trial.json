{
  "top": "ela_slice",
  "files": [
    "build/ela_slice_spare_trial/rtl/ela_pkg.sv",
    "build/ela_slice_spare_trial/rtl/ela_sync.sv",
    "build/ela_slice_spare_trial/rtl/ela_reset_sync.sv",
    "build/ela_slice_spare_trial/rtl/ela_clock_gate.sv",
    "build/ela_slice_spare_trial/rtl/ela_sram_512x64.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_crossbar.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_comparator.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_encoder.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_compactor.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_packer.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_line_store.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice_ring_node.sv",
    "build/ela_slice_spare_trial/rtl/ela_slice.sv"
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
      "build/ela_slice_spare_trial/rtl/ela_sram_256x48.sv",
      "build/ela_slice_spare_trial/rtl/ela_async_fifo.sv",
      "build/ela_slice_spare_trial/rtl/ela_packet_decoder.sv",
      "build/ela_slice_spare_trial/rtl/ela_response_formatter.sv",
      "build/ela_slice_spare_trial/rtl/ela_debug_port.sv",
      "build/ela_slice_spare_trial/rtl/ela_command_unit.sv",
      "build/ela_slice_spare_trial/rtl/ela_ring_master.sv",
      "build/ela_slice_spare_trial/rtl/ela_readout.sv",
      "build/ela_slice_spare_trial/rtl/ela_top_regs.sv",
      "build/ela_slice_spare_trial/rtl/ela_sequencer.sv",
      "build/ela_slice_spare_trial/rtl/ela_segment_ctrl.sv",
      "build/ela_slice_spare_trial/rtl/ela_timestamp.sv",
      "build/ela_slice_spare_trial/rtl/ela_trigger_log.sv",
      "build/ela_slice_spare_trial/rtl/ela_top.sv",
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
