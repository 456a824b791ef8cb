{
  "top": "txdfe_tile",
  "files": [
    "rtl/txdfe_pkg.sv",
    "rtl/txdfe_interp_pkg.sv",
    "rtl/txdfe_clock_gate.sv",
    "rtl/txdfe_booth_recode.sv",
    "rtl/txdfe_csa_tree.sv",
    "rtl/txdfe_product_sum.sv",
    "rtl/txdfe_notch.sv",
    "rtl/txdfe_nco_table.sv",
    "rtl/txdfe_nco.sv",
    "rtl/txdfe_mixer.sv",
    "rtl/txdfe_interp.sv",
    "rtl/txdfe_stream.sv",
    "rtl/txdfe_rate_fifo.sv",
    "rtl/txdfe_tile_config.sv",
    "rtl/txdfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/txdfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/txdfe_tile/config.mk",
    "sdc": [
      "flow/sdc/txdfe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
