{
  "top": "fbc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.2, "target_ns": 12.2},
    {"port": "apb_pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fbc_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fbc_func.sdc"]},
  "goal": {"figure": "bench_sustained_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
