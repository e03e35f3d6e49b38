{
  "top": "pvc_top",
  "files": [
    "build/eco/saturated_relocate/source/rtl/pvc_pkg.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_sync.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_rst_sync.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_clk_gate.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_sram_256x128.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_compare.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_lane.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_bank.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_fill_sink.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_verdict.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_slot_table.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_rec_out.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_part.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_fill_dist.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_merge_node.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_rec_merge.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_act_queue.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_apb.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_regs.sv",
    "build/eco/saturated_relocate/source/rtl/pvc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pvc_tb",
    "files": [
      "build/eco/saturated_relocate/source/tb/pvc_tb_pkg.sv",
      "build/eco/saturated_relocate/source/tb/pvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/saturated_relocate/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=latency",
      "+test=random",
      "+test=hazards",
      "+test=resets",
      "+test=gated",
      "+test=actstall",
      "+test=apb",
      "+test=vectors",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/saturated_relocate/source/model/pvc.py",
  "macros": [
    "fakeram_256x128",
    "pvc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pvc_top/setup.tcl",
    "sdc": [
      "constraints/pvc_top/func.sdc"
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
