{
  "top": "bratsk_psu",
  "files": [
    "rtl/bratsk_psu.v",
    "rtl/bank_interface.v",
    "rtl/channel_input.v",
    "rtl/clock_gate.v",
    "rtl/core_population_count.v",
    "rtl/decode_core.v",
    "rtl/engine_ports.v",
    "rtl/interleave_table.v",
    "rtl/metric_unit.v",
    "rtl/output_port.v",
    "rtl/parity_registers.v",
    "rtl/pointer_crossbar.v",
    "rtl/pointer_table.v",
    "rtl/rank_compare.v",
    "rtl/rank_counter.v",
    "rtl/regfile_128x64.v",
    "rtl/reset_synchronizer.v",
    "rtl/selection_unit.v",
    "rtl/sequencer.v",
    "rtl/sram_256x128.v",
    "rtl/survivor_record.v",
    "rtl/synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    },
    {
      "port": "dmp_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dmp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bratsk_psu_tb",
    "files": [
      "tb/bratsk_psu_tb_pkg.sv",
      "tb/engine_model.sv",
      "tb/demapper_driver.sv",
      "tb/output_monitor.sv",
      "tb/bratsk_psu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +idle_clock_limit=64",
      "+test=lists +idle_clock_limit=64",
      "+test=lengths +seed=3 +idle_clock_limit=64",
      "+test=crc6pc +stall=30 +idle_clock_limit=64",
      "+test=ksmall +seed=5 +idle_clock_limit=64",
      "+test=failing +seed=2 +stall=50 +idle_clock_limit=64",
      "+test=permutation +idle_clock_limit=64",
      "+test=backpressure +idle_clock_limit=64",
      "+test=malformed +seed=7 +stall=20 +idle_clock_limit=64",
      "+test=resets +test_mode +idle_clock_limit=64",
      "+test=list_one +idle_clock_limit=64",
      "+test=final_path +idle_clock_limit=64"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/polar_list_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
