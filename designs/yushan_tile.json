{
  "top": "yushan_tile",
  "files": ["rtl/yushan_pkg.sv", "rtl/yushan_coef_pkg.sv", "rtl/yushan_tile.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.666667, "target_ns": 0.666667}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "yushan_tb", "files": ["rtl/yushan_dds.sv", "tb/yushan_tb.sv"], "inc": [], "data": ["tests/cases/*"], "seconds": 40,
            "instance": "dut.u_tile_0", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/yushan_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/yushan_tile_func.sdc", "constraints/yushan_tile_shift.sdc"]},
  "goal": {"figure": "bench_tones", "claimed": 96},
  "lineage": {"kind": "own", "documents": []}
}
