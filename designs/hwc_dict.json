{
  "top": "hwc",
  "files": [
    "rtl/hwc_pkg.sv",
    "rtl/hwc.sv",
    "rtl/hwc_ahb_regs.sv",
    "rtl/hwc_append.sv",
    "rtl/hwc_clock_gate.sv",
    "rtl/hwc_cmd.sv",
    "rtl/hwc_csr_cdc.sv",
    "rtl/hwc_csr_file.sv",
    "rtl/hwc_ctx_table.sv",
    "rtl/hwc_dedupe.sv",
    "rtl/hwc_evict_order.sv",
    "rtl/hwc_lane.sv",
    "rtl/hwc_miss.sv",
    "rtl/hwc_reset_sync.sv",
    "rtl/hwc_slot_dir.sv",
    "rtl/hwc_spill_fill.sv",
    "rtl/hwc_sram_256x128.sv",
    "rtl/hwc_sram_256x64.sv",
    "rtl/hwc_sram_64x256.sv",
    "rtl/hwc_stage_fifo.sv",
    "rtl/hwc_sync.sv",
    "rtl/hwc_tail_bank.sv",
    "rtl/hwc_xbar.sv"
  ],
  "inc": [],
  "defines": {
    "HWC_DICT_SHARING": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "sync": false
    }
  ],
  "bench": {
    "top": "hwc_tb",
    "files": [
      "tb/hwc_model.sv",
      "tb/hwc_axi_mem.sv",
      "tb/hwc_ahb_master.sv",
      "tb/hwc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "HWC_DICT_SHARING": "1"
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=miss_storm",
      "+test=append_read",
      "+test=spill_order",
      "+test=commands",
      "+test=axi_error",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=registers",
      "+test=wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hwc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/hwc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
