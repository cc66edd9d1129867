{
  "top": "rbm",
  "files": [
    "build/eco/rtl/rbm_pkg.sv",
    "build/eco/rtl/rbm_icg.sv",
    "build/eco/rtl/rbm_sync.sv",
    "build/eco/rtl/rbm_rst_sync.sv",
    "build/eco/rtl/mem/rbm_desc_ram.sv",
    "build/eco/rtl/mem/rbm_link_ram.sv",
    "build/eco/rtl/mem/rbm_table_ram.sv",
    "build/eco/rtl/rbm_xbar.sv",
    "build/eco/rtl/rbm_table.sv",
    "build/eco/rtl/rbm_alloc.sv",
    "build/eco/rtl/rbm_enqueue.sv",
    "build/eco/rtl/rbm_ack.sv",
    "build/eco/rtl/rbm_free.sv",
    "build/eco/rtl/rbm_cplq.sv",
    "build/eco/rtl/rbm_retx.sv",
    "build/eco/rtl/rbm_relink_slot.sv",
    "build/eco/rtl/rbm_relink.sv",
    "build/eco/rtl/rbm_regs_ahb.sv",
    "build/eco/rtl/rbm_regs_core.sv",
    "build/eco/rtl/rbm_regs.sv",
    "build/eco/rtl/rbm.sv"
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
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=ahb",
      "+test=mixed",
      "+test=fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbm_model.sv",
  "macros": [
    "build/eco/rtl/mem/fakeram_256x64.sv",
    "build/eco/rtl/mem/fakeram7_256x32.sv",
    "build/eco/rtl/mem/fakeregfile_128x64.sv"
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
