{
  "top": "prach",
  "files": [
    "rtl/prach.sv",
    "rtl/prach_admission.sv",
    "rtl/prach_cic.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_combiner.sv",
    "rtl/prach_core.sv",
    "rtl/prach_core_control.sv",
    "rtl/prach_core_handshake.sv",
    "rtl/prach_correlator.sv",
    "rtl/prach_energy.sv",
    "rtl/prach_energy_buffer.sv",
    "rtl/prach_fir.sv",
    "rtl/prach_front_end.sv",
    "rtl/prach_lane.sv",
    "rtl/prach_mixer.sv",
    "rtl/prach_nco.sv",
    "rtl/prach_nco_table.sv",
    "rtl/prach_peak.sv",
    "rtl/prach_registers.sv",
    "rtl/prach_replica_store.sv",
    "rtl/prach_report.sv",
    "rtl/prach_reset_hold.sv",
    "rtl/prach_reset_sync.sv",
    "rtl/prach_sample.sv",
    "rtl/prach_sample_control.sv",
    "rtl/prach_sample_fifo.sv",
    "rtl/prach_sequencer.sv",
    "rtl/prach_sram_256x34.sv",
    "rtl/prach_sram_256x64.sv",
    "rtl/prach_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sample_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "model/prach_model.sv",
      "model/prach_model_core.sv",
      "model/prach_model_fifo.sv",
      "model/prach_model_front_end.sv",
      "model/prach_model_regs.sv",
      "model/prach_model_reset_sync.sv",
      "model/prach_model_sample.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=group_sizes",
      "+test=refused_config",
      "+test=silence",
      "+test=multi_preamble",
      "+test=enable_toggle",
      "+test=reset_sample",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=overrun",
      "+test=sample_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}