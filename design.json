{
  "top": "pwc",
  "files": [
    "rtl/pwc_sync.sv",
    "rtl/pwc_reset_sync.sv",
    "rtl/pwc_clock_gate.sv",
    "rtl/pwc_late_select.sv",
    "rtl/pwc_sram_data.sv",
    "rtl/pwc_sram_tag.sv",
    "rtl/pwc_sram_dep.sv",
    "rtl/pwc_hash.sv",
    "rtl/pwc_ahb_regs.sv",
    "rtl/pwc_cfg_sync.sv",
    "rtl/pwc_entry_match.sv",
    "rtl/pwc_select.sv",
    "rtl/pwc_fill_stage.sv",
    "rtl/pwc_tracker.sv",
    "rtl/pwc_array_pipe.sv",
    "rtl/pwc_snoop.sv",
    "rtl/pwc_dep.sv",
    "rtl/pwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pwc_tb",
    "files": [
      "tb/pwc_bench_pkg.sv",
      "tb/pwc_ref.sv",
      "tb/pwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_use",
      "+test=few_lines",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_fabric +hclk_period_ns=1.176",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pwc_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pwc_func.sdc",
      "constraints/pwc_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
