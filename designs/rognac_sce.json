{
  "top": "rognac_sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_core_wr.sv",
    "rtl/sce_linebuf.sv",
    "rtl/sce_permtab.sv",
    "rtl/sce_xbar.sv",
    "rtl/sce_wbank.sv",
    "rtl/sce_booth_pp.sv",
    "rtl/sce_csa_tree.sv",
    "rtl/sce_prefix_add32.sv",
    "rtl/sce_mac_col.sv",
    "rtl/sce_seq.sv",
    "rtl/sce_core_res.sv",
    "rtl/sce_core.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_clock_div2.sv",
    "rtl/sce_noc_rx.sv",
    "rtl/sce_distrib.sv",
    "rtl/sce_result_buffer.sv",
    "rtl/sce_requant_lane.sv",
    "rtl/sce_out_packer.sv",
    "rtl/sce_collect.sv",
    "rtl/sce_noc_tx.sv",
    "rtl/sce_axil_regs.sv",
    "rtl/rognac_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rognac_sce_tb",
    "files": [
      "tb/sce_model_pkg.sv",
      "tb/sce_noc_router.sv",
      "tb/sce_axi_master.sv",
      "tb/rognac_sce_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=linebuf",
      "+test=ordering",
      "+test=dbuf",
      "+test=pointwise",
      "+test=credits",
      "+test=resets,reset_hold",
      "+test=parity",
      "+test=requant",
      "+test=stride2",
      "+test=registers,w1c,axi_reset,axi_edges",
      "+test=stream"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sce_model_pkg.sv",
  "macros": [
    "sce_core",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rognac_sce/config.mk",
    "sdc": [
      "constraints/rognac_sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
