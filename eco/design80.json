{
  "top": "bmd",
  "files": [
    "build/bmd80_eco/src/rtl/bmd_pkg.sv",
    "build/bmd80_eco/src/rtl/bmd_sync.sv",
    "build/bmd80_eco/src/rtl/bmd_reset_sync.sv",
    "build/bmd80_eco/src/rtl/bmd_clock_gate.sv",
    "build/bmd80_eco/src/rtl/bmd_sram.sv",
    "build/bmd80_eco/src/rtl/bmd_in_buffer.sv",
    "build/bmd80_eco/src/rtl/bmd_parser.sv",
    "build/bmd80_eco/src/rtl/bmd_sched.sv",
    "build/bmd80_eco/src/rtl/bmd_dict.sv",
    "build/bmd80_eco/src/rtl/bmd_lane.sv",
    "build/bmd80_eco/src/rtl/bmd_run_queue.sv",
    "build/bmd80_eco/src/rtl/bmd_run_decoder.sv",
    "build/bmd80_eco/src/rtl/bmd_row_group.sv",
    "build/bmd80_eco/src/rtl/bmd_row.sv",
    "build/bmd80_eco/src/rtl/bmd_out.sv",
    "build/bmd80_eco/src/rtl/bmd_status.sv",
    "build/bmd80_eco/src/rtl/bmd_ring.sv",
    "build/bmd80_eco/src/rtl/bmd_config.sv",
    "build/bmd80_eco/src/rtl/bmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmd_tb",
    "files": [
      "build/bmd80_eco/src/tb/bmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tokens",
      "+test=errors",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=ring",
      "+test=review",
      "+test=reserved",
      "+test=table",
      "+test=pairs",
      "+test=pair_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bmd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bmd80_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
