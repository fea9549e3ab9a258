{
  "top": "gifhorn",
  "files": [
    "rtl/gifhorn_pkg.sv",
    "rtl/gifhorn_clock_gate.sv",
    "rtl/gifhorn_reset_synchronizer.sv",
    "rtl/gifhorn_sine_table.sv",
    "rtl/gifhorn_reference.sv",
    "rtl/gifhorn_complex_multiplier.sv",
    "rtl/gifhorn_lane.sv",
    "rtl/gifhorn_sequencer.sv",
    "rtl/gifhorn_tracker.sv",
    "rtl/gifhorn_crossbar.sv",
    "rtl/gifhorn_ring_writer.sv",
    "rtl/gifhorn_ring_memory.sv",
    "rtl/gifhorn_bank_memory.sv",
    "rtl/gifhorn_bist_control.sv",
    "rtl/gifhorn_report_arbiter.sv",
    "rtl/gifhorn_partition.sv",
    "rtl/gifhorn_synchronizer.sv",
    "rtl/gifhorn_steering.sv",
    "rtl/gifhorn_config_decoder.sv",
    "rtl/gifhorn_report_merger.sv",
    "rtl/gifhorn_queue_memory.sv",
    "rtl/gifhorn_report_queue.sv",
    "rtl/gifhorn_mbist_controller.sv",
    "rtl/gifhorn_tap.sv",
    "rtl/gifhorn_tap_crossing.sv",
    "rtl/gifhorn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gifhorn_tb",
    "files": [
      "tb/gifhorn_tap_driver.sv",
      "tb/gifhorn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=resets",
      "+test=config",
      "+test=backpressure",
      "+test=preamble_sf5",
      "+test=preamble_sf9",
      "+test=preamble_all",
      "+test=collide",
      "+test=contexts",
      "+test=toggles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gifhorn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "gifhorn_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gifhorn.settings.tcl",
    "sdc": [
      "flow/sdc/gifhorn.sdc",
      "flow/sdc/gifhorn_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
