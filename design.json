{
  "top": "conwy_bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_bimodal.sv",
    "rtl/bpu_btb.sv",
    "rtl/bpu_cfg_port.sv",
    "rtl/bpu_cfg_regs.sv",
    "rtl/bpu_ckpt.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_east_out.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_l0.sv",
    "rtl/bpu_main.sv",
    "rtl/bpu_ras.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_sram_1p.sv",
    "rtl/bpu_sram_2clk.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_tage_table.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_west_in.sv",
    "rtl/conwy_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "clk_cfg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conwy_bpu_tb",
    "files": [
      "model/bpu_model.sv",
      "tb/conwy_bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=redirects",
      "+test=overrides +seed=10",
      "+test=corner +seed=182",
      "+test=ras,ras_unwritten +seed=16",
      "+test=unmatched +seed=194",
      "+test=btb_burst",
      "+test=backpressure,epoch_wrap",
      "+test=registers +seed=16",
      "+test=reset_core,cfg_ack_reset",
      "+test=reset_cfg",
      "+test=sustained"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/conwy_bpu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
