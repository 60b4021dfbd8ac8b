{
  "top": "dpam_chain",
  "files": ["rtl/dpam_chain*.v", "rtl/dpam_clock_gate.v", "rtl/dpam_sram_256x32.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpam_tb",
    "files": ["rtl/dpam_top*.v", "rtl/dpam_sync.v", "rtl/dpam_sram_256x128.v", "tb/dpam_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_chain0",
    "plusargs": ["+test=workload", "+test=vectors", "+test=edges", "+test=copy", "+test=stop", "+test=capture",
                 "+test=clk_reset", "+test=axi_reset", "+test=registers", "+test=random +seed=1",
                 "+test=decimate", "+test=decimate_stop"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpam_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/dpam_chain/setup.tcl", "sdc": ["constraints/dpam_chain.func.sdc"]},
  "goal": {"figure": "bench_chain_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
