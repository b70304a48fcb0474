{
  "top": "sukhona_zgw",
  "files": ["rtl/zgw_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "can_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "can_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {"top": "sukhona_zgw_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "plusargs": []},
  "spec": "doc/interface.rst",
  "model": "model/zgw_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/sukhona_zgw_func.sdc"]},
  "goal": {"figure": "bench_verify_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
