{
  "top": "doa_top",
  "files": [
    "rtl/doa_pkg.sv",
    "rtl/engine/doa_engine_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/engine/doa_complex_multiplier.sv",
    "rtl/engine/doa_engine.sv",
    "rtl/engine/doa_lane.sv",
    "rtl/engine/doa_level.sv",
    "rtl/engine/doa_load.sv",
    "rtl/engine/doa_loop_control.sv",
    "rtl/engine/doa_magnitude.sv",
    "rtl/engine/doa_matched_filter.sv",
    "rtl/engine/doa_peak_search.sv",
    "rtl/engine/doa_stage_control.sv",
    "rtl/engine/doa_target_buffer.sv",
    "rtl/engine/doa_twiddle_rom.sv",
    "build/compact/wake/src/rtl/top/doa_clamp.sv",
    "rtl/top/doa_config.sv",
    "rtl/top/doa_dispatch.sv",
    "rtl/top/doa_ingress.sv",
    "rtl/top/doa_merge.sv",
    "build/compact/wake/src/rtl/top/doa_power.sv",
    "rtl/top/doa_station.sv",
    "rtl/top/doa_top.sv"
  ],
  "inc": [],
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": [
        "sim/models/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeram7_256x34",
      "model": [
        "sim/models/fakeram7_256x34.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "sim/models/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "doa_engine",
      "model": []
    }
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "doa_tb",
    "files": [
      "build/compact/wake/src/tb/doa_tb_pkg.sv",
      "build/compact/wake/src/tb/doa_tb_source.sv",
      "build/compact/wake/src/tb/doa_tb_sink.sv",
      "build/compact/wake/src/tb/doa_tb_protocol.sv",
      "build/compact/wake/src/tb/doa_tb_power.sv",
      "build/compact/wake/src/tb/doa_tb_probes.sv",
      "build/compact/wake/src/tb/doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=table",
      "+test=malformed",
      "+test=early",
      "+test=standby",
      "+test=reset",
      "+test=backpressure",
      "+test=fault",
      "+test=sequence",
      "+test=pacing",
      "+test=cutoff"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doa_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "constraints/doa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Versat, a minimal Coarse-Grain Reconfigurable Array"
    ]
  }
}
