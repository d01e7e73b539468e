{
  "top": "ipp_port",
  "files": [
    "rtl/ipp_pkg.sv",
    "rtl/ipp_packet_pkg.sv",
    "rtl/buffer_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/ipp_counters.sv",
    "rtl/ipp_credit_return.sv",
    "rtl/ipp_egress.sv",
    "rtl/ipp_gap_compare.sv",
    "rtl/ipp_ingress.sv",
    "rtl/ipp_input_buffer.sv",
    "rtl/ipp_lookup.sv",
    "rtl/ipp_node_bank.sv",
    "rtl/ipp_port.sv",
    "rtl/ipp_result_table.sv",
    "rtl/ipp_rewrite.sv",
    "rtl/ipp_root.sv",
    "rtl/ipp_update_port.sv",
    "rtl/ipp_vcrc.sv",
    "rtl/ipp_vl_queues.sv",
    "rtl/node_ram.sv",
    "rtl/result_ram.sv",
    "rtl/assertion_enable.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "shiyan_ipp_tb",
    "files": [
      "rtl/ipp_axi_slave.sv",
      "rtl/ipp_chain_driver.sv",
      "rtl/ipp_node_compare.sv",
      "rtl/ipp_node_insert.sv",
      "rtl/ipp_update_engine.sv",
      "rtl/master_node_ram.sv",
      "rtl/master_result_ram.sv",
      "rtl/reset_mux.sv",
      "rtl/assertion_enable.sv",
      "rtl/reset_sync.sv",
      "rtl/shiyan_ipp.sv",
      "tb/ipp_ref_pkg.sv",
      "tb/shiyan_ipp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
