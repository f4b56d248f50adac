{
  "top": "yushan_dds",
  "files": [
    "rtl/yushan_pkg.sv",
    "rtl/yushan_coef_pkg.sv",
    "rtl/yushan_clock_gate.sv",
    "rtl/yushan_lane_tone.sv",
    "rtl/yushan_lane.sv",
    "rtl/yushan_tile.sv",
    "rtl/yushan_sync.sv",
    "rtl/yushan_reset_sync.sv",
    "rtl/sram_segment_queue.sv",
    "rtl/sram_efficiency_table.sv",
    "rtl/sram_tone_mirror.sv",
    "rtl/yushan_queue.sv",
    "rtl/yushan_sched_marks.sv",
    "rtl/yushan_sched_table.sv",
    "rtl/yushan_sched_sequencer.sv",
    "rtl/yushan_sched_inject.sv",
    "rtl/yushan_refresh.sv",
    "rtl/yushan_scheduler.sv",
    "rtl/yushan_clear_sync.sv",
    "rtl/yushan_reg_port.sv",
    "rtl/yushan_reg_file.sv",
    "rtl/yushan_output_stage.sv",
    "rtl/yushan_dds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yushan_tb",
    "files": [
      "tb/yushan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 73,
    "plusargs": [
      "+test=workload",
      "+test=start",
      "+test=refresh_race",
      "+test=tones",
      "+test=sync",
      "+test=late",
      "+test=registers",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=queue_race",
      "+test=marks",
      "+test=reset_phases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/yushan_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "yushan_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yushan_dds_g16_func.sdc",
      "constraints/yushan_dds_g16_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones",
    "claimed": 120
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
