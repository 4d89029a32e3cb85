{
  "top": "doa_top",
  "files": [
    "build/eco3/src/rtl/doa_pkg.sv",
    "build/eco3/src/rtl/engine/doa_engine_pkg.sv",
    "build/eco3/src/rtl/common/clock_gate.sv",
    "build/eco3/src/rtl/common/regfile_128x64.sv",
    "build/eco3/src/rtl/common/sram_128x64.sv",
    "build/eco3/src/rtl/common/sram_256x32.sv",
    "build/eco3/src/rtl/common/sram_256x34.sv",
    "build/eco3/src/rtl/common/sync_2ff.sv",
    "build/eco3/src/rtl/engine/doa_complex_multiplier.sv",
    "build/eco3/src/rtl/engine/doa_engine.sv",
    "build/eco3/src/rtl/engine/doa_lane.sv",
    "build/eco3/src/rtl/engine/doa_level.sv",
    "build/eco3/src/rtl/engine/doa_load.sv",
    "build/eco3/src/rtl/engine/doa_loop_control.sv",
    "build/eco3/src/rtl/engine/doa_magnitude.sv",
    "build/eco3/src/rtl/engine/doa_matched_filter.sv",
    "build/eco3/src/rtl/engine/doa_peak_search.sv",
    "build/eco3/src/rtl/engine/doa_stage_control.sv",
    "build/eco3/src/rtl/engine/doa_target_buffer.sv",
    "build/eco3/src/rtl/engine/doa_twiddle_rom.sv",
    "build/eco3/src/rtl/top/doa_clamp.sv",
    "build/eco3/src/rtl/top/doa_config.sv",
    "build/eco3/src/rtl/top/doa_dispatch.sv",
    "build/eco3/src/rtl/top/doa_ingress.sv",
    "build/eco3/src/rtl/top/doa_merge.sv",
    "build/eco3/src/rtl/top/doa_power.sv",
    "build/eco3/src/rtl/top/doa_station.sv",
    "build/eco3/src/rtl/top/doa_top.sv"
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
      "build/eco3/src/tb/doa_tb_pkg.sv",
      "build/eco3/src/tb/doa_tb_source.sv",
      "build/eco3/src/tb/doa_tb_sink.sv",
      "build/eco3/src/tb/doa_tb_protocol.sv",
      "build/eco3/src/tb/doa_tb_power.sv",
      "build/eco3/src/tb/doa_tb_probes.sv",
      "build/eco3/src/tb/doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config +cases=tests/cases,tests/cases/range +results=tests/cases/peak_results",
      "+test=table",
      "+test=malformed",
      "+test=early +cases=tests/cases,tests/cases/peak +results=tests/cases/peak_results",
      "+test=standby +cases=tests/cases,tests/cases/range",
      "+test=reset +cases=tests/cases,tests/cases/range",
      "+test=backpressure",
      "+test=fault",
      "+test=sequence +cases=tests/cases,tests/cases/wake",
      "+test=pacing",
      "+test=cutoff"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/doa_model.py",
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
