{
  "top": "bme",
  "files": [
    "build/rev1_2/src/rtl/bme_clock_gate.sv",
    "build/rev1_2/src/rtl/bme_reset_sync.sv",
    "build/rev1_2/src/rtl/bme_sram_64x256.sv",
    "build/rev1_2/src/rtl/bme_sram_256x128.sv",
    "build/rev1_2/src/rtl/bme_cmd_port.sv",
    "build/rev1_2/src/rtl/bme_ref_loader.sv",
    "build/rev1_2/src/rtl/bme_ctu_loader.sv",
    "build/rev1_2/src/rtl/bme_window_banks.sv",
    "build/rev1_2/src/rtl/bme_ctu_buffer.sv",
    "build/rev1_2/src/rtl/bme_shuffle.sv",
    "build/rev1_2/src/rtl/bme_lane.sv",
    "build/rev1_2/src/rtl/bme_lane_array.sv",
    "build/rev1_2/src/rtl/bme_sequencer.sv",
    "build/rev1_2/src/rtl/bme_select.sv",
    "build/rev1_2/src/rtl/bme_result_port.sv",
    "build/rev1_2/src/rtl/bme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bme_tb",
    "files": [
      "build/rev1_2/src/tb/bme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rev1_2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=single",
      "+test=reuse",
      "+test=reset",
      "+test=resetsweep",
      "+test=resready",
      "+test=fillwait",
      "+test=config",
      "+test=commands",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rev1_2/src/model/bme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic Power Reduction of FPGA-based Reconfigurable Computers using Precomputation"
    ]
  }
}
