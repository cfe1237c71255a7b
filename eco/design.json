{
  "top": "bratsk_psu",
  "files": [
    "build/eco/rtl/bratsk_psu.v",
    "build/eco/rtl/bank_interface.v",
    "build/eco/rtl/channel_input.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/core_population_count.v",
    "build/eco/rtl/decode_core.v",
    "build/eco/rtl/engine_ports.v",
    "build/eco/rtl/interleave_table.v",
    "build/eco/rtl/metric_unit.v",
    "build/eco/rtl/output_port.v",
    "build/eco/rtl/parity_registers.v",
    "build/eco/rtl/pointer_crossbar.v",
    "build/eco/rtl/pointer_table.v",
    "build/eco/rtl/rank_compare.v",
    "build/eco/rtl/rank_counter.v",
    "build/eco/rtl/regfile_128x64.v",
    "build/eco/rtl/reset_synchronizer.v",
    "build/eco/rtl/selection_unit.v",
    "build/eco/rtl/sequencer.v",
    "build/eco/rtl/sram_256x128.v",
    "build/eco/rtl/survivor_record.v",
    "build/eco/rtl/synchronizer.v"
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
      "build/eco/tb/bratsk_psu_tb_pkg.sv",
      "build/eco/tb/engine_model.sv",
      "build/eco/tb/demapper_driver.sv",
      "build/eco/tb/output_monitor.sv",
      "build/eco/tb/bratsk_psu_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
      "+test=halving +idle_clock_limit=64",
      "+test=final_path +idle_clock_limit=64"
    ]
  },
  "spec": "doc/revision.rst",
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
