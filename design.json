{
  "top": "rbm",
  "files": [
    "rtl/rbm_pkg.sv",
    "rtl/rbm_icg.sv",
    "rtl/rbm_sync.sv",
    "rtl/rbm_rst_sync.sv",
    "rtl/mem/rbm_desc_ram.sv",
    "rtl/mem/rbm_link_ram.sv",
    "rtl/mem/rbm_table_ram.sv",
    "rtl/rbm_xbar.sv",
    "rtl/rbm_table.sv",
    "rtl/rbm_alloc.sv",
    "rtl/rbm_enqueue.sv",
    "rtl/rbm_ack.sv",
    "rtl/rbm_free.sv",
    "rtl/rbm_cplq.sv",
    "rtl/rbm_retx.sv",
    "rtl/rbm_relink_slot.sv",
    "rtl/rbm_relink.sv",
    "rtl/rbm_regs_ahb.sv",
    "rtl/rbm_regs_core.sv",
    "rtl/rbm_regs.sv",
    "rtl/rbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbm_tb",
    "files": [
      "model/rbm_model.sv",
      "tb/rbm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=boundary",
      "+test=races",
      "+test=retx",
      "+test=relink",
      "+test=ahb",
      "+test=mixed",
      "+test=fill",
      "+test=resets",
      "+test=waits",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbm_model.sv",
  "macros": [
    "rtl/mem/fakeram_256x64.sv",
    "rtl/mem/fakeram7_256x32.sv",
    "rtl/mem/fakeregfile_128x64.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
