{
  "top": "mauve_rmw",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/mauve_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mauve_rmw_func.sdc"]},
  "goal": {"figure": "cycles_per_tile", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
