{
  "top": "shiyan_ipp",
  "files": [
    "rtl/ipp_pkg.sv",
    "rtl/ipp_packet_pkg.sv",
    "rtl/buffer_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/ipp_axi_slave.sv",
    "rtl/ipp_chain_driver.sv",
    "rtl/ipp_counters.sv",
    "rtl/ipp_credit_return.sv",
    "rtl/ipp_egress.sv",
    "rtl/ipp_gap_compare.sv",
    "rtl/ipp_ingress.sv",
    "rtl/ipp_input_buffer.sv",
    "rtl/ipp_lookup.sv",
    "rtl/ipp_node_bank.sv",
    "rtl/ipp_node_compare.sv",
    "rtl/ipp_node_insert.sv",
    "rtl/ipp_port.sv",
    "rtl/ipp_result_table.sv",
    "rtl/ipp_rewrite.sv",
    "rtl/ipp_root.sv",
    "rtl/ipp_update_engine.sv",
    "rtl/ipp_update_port.sv",
    "rtl/ipp_vcrc.sv",
    "rtl/ipp_vl_queues.sv",
    "rtl/master_node_ram.sv",
    "rtl/master_result_ram.sv",
    "rtl/node_ram.sv",
    "rtl/reset_mux.sv",
    "rtl/assertion_enable.sv",
    "rtl/reset_sync.sv",
    "rtl/result_ram.sv",
    "rtl/shiyan_ipp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiyan_ipp_tb",
    "files": [
      "tb/ipp_ref_pkg.sv",
      "tb/shiyan_ipp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=credits",
      "+test=drops",
      "+test=inserts",
      "+test=fill +seed=2",
      "+test=counters",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=model_cases",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ipp_ref_pkg.sv",
  "macros": [
    "ipp_port",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
