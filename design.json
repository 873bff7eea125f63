{
  "top": "lrm_top",
  "files": [
    "rtl/lrm_pkg.sv",
    "rtl/lrm_reset.sv",
    "rtl/lrm_clock_gate.sv",
    "rtl/lrm_sram.sv",
    "rtl/lrm_ctrl.sv",
    "rtl/lrm_hash.sv",
    "rtl/lrm_hist.sv",
    "rtl/lrm_index.sv",
    "rtl/lrm_verify.sv",
    "rtl/lrm_resolve.sv",
    "rtl/lrm_axi.sv",
    "rtl/lrm_bist.sv",
    "rtl/lrm_top.sv"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lrm_tb",
    "files": ["tb/lrm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrm_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lrm_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
