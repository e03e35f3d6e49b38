{
  "top": "pvc_part",
  "files": [
    "rtl/pvc_pkg.sv",
    "rtl/pvc_sync.sv",
    "rtl/pvc_rst_sync.sv",
    "rtl/pvc_clk_gate.sv",
    "rtl/pvc_sram_256x128.sv",
    "rtl/pvc_compare.sv",
    "rtl/pvc_lane.sv",
    "rtl/pvc_bank.sv",
    "rtl/pvc_fill_sink.sv",
    "rtl/pvc_verdict.sv",
    "rtl/pvc_slot_table.sv",
    "rtl/pvc_rec_out.sv",
    "rtl/pvc_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pvc_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/pvc_fill_dist.sv",
      "rtl/pvc_merge_node.sv",
      "rtl/pvc_rec_merge.sv",
      "rtl/pvc_act_queue.sv",
      "rtl/pvc_apb.sv",
      "rtl/pvc_regs.sv",
      "rtl/pvc_top.sv",
      "tb/pvc_tb_pkg.sv",
      "tb/pvc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/pvc.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/pvc_part/setup.tcl", "sdc": ["constraints/pvc_part/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
