{
  "top": "bme",
  "files": [
    "rtl/bme_clock_gate.sv",
    "rtl/bme_reset_sync.sv",
    "rtl/bme_sram_64x256.sv",
    "rtl/bme_sram_256x128.sv",
    "rtl/bme_cmd_port.sv",
    "rtl/bme_ref_loader.sv",
    "rtl/bme_ctu_loader.sv",
    "rtl/bme_window_banks.sv",
    "rtl/bme_ctu_buffer.sv",
    "rtl/bme_shuffle.sv",
    "rtl/bme_lane.sv",
    "rtl/bme_lane_array.sv",
    "rtl/bme_sequencer.sv",
    "rtl/bme_select.sv",
    "rtl/bme_result_port.sv",
    "rtl/bme.sv"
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
      "tb/bme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/bme_model.py",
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
