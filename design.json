{
  "top": "riftia_doa",
  "files": [
    "rtl/riftia_angle_unit.sv",
    "rtl/riftia_bank_array.sv",
    "rtl/riftia_clock_gate.sv",
    "rtl/riftia_cmul.sv",
    "rtl/riftia_column_bound.sv",
    "rtl/riftia_config_crossing.sv",
    "rtl/riftia_cordic.sv",
    "rtl/riftia_covariance_control.sv",
    "rtl/riftia_doa.sv",
    "rtl/riftia_engine.sv",
    "rtl/riftia_event_crossing.sv",
    "rtl/riftia_givens.sv",
    "rtl/riftia_input_queue.sv",
    "rtl/riftia_lane.sv",
    "rtl/riftia_lane_control.sv",
    "rtl/riftia_loader.sv",
    "rtl/riftia_normalizer.sv",
    "rtl/riftia_pairing_control.sv",
    "rtl/riftia_r2_main_rom.sv",
    "rtl/riftia_r2_sub_rom.sv",
    "rtl/riftia_r2_sub_summary.sv",
    "rtl/riftia_reduction_tree.sv",
    "rtl/riftia_result_queue.sv",
    "rtl/riftia_rf128x64.sv",
    "rtl/riftia_rf32x46.sv",
    "rtl/riftia_ring_slice.sv",
    "rtl/riftia_rotation_unit.sv",
    "rtl/riftia_rsqrt.sv",
    "rtl/riftia_rsqrt_table.sv",
    "rtl/riftia_scalar_file.sv",
    "rtl/riftia_scalar_multiplier.sv",
    "rtl/riftia_scalar_pipe.sv",
    "rtl/riftia_sequencer.sv",
    "rtl/riftia_sync2.sv",
    "rtl/riftia_va_file.sv",
    "rtl/riftia_vector_file.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "riftia_tb",
    "files": [
      "tb/riftia_tb_pkg.sv",
      "tb/riftia_detection_driver.sv",
      "tb/riftia_result_monitor.sv",
      "tb/riftia_ring_bfm.sv",
      "tb/riftia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=compute_reset",
      "+test=ring_reset,ring_reset_overlap",
      "+test=registers",
      "+test=compute_reset_overlap,framing",
      "+test=sources",
      "+test=no_source",
      "+test=saturation,householder",
      "+test=sweep_limit,sweep_next",
      "+test=overlap,zero_four",
      "+test=hold,single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/r2/engine_r2.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "detection_cycles_over_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Development of Parallel Architectures for Sensor Array Processing"
    ]
  }
}
