{
  "top": "bratsk_psu",
  "files": [
    "rtl/bratsk_psu.v",
    "rtl/regfile_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.16257, "target_ns": 1.16257},
    {"port": "dmp_clk", "period_ns": 2.0345, "target_ns": 2.0345}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "dmp_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bratsk_psu_tb",
    "files": ["tb/bratsk_psu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/polar_list_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_codeword_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
