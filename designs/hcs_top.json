{
  "top": "hcs_top",
  "files": [
    "rtl/hcs_pkg.sv",
    "rtl/hcs_clock_gate.sv",
    "rtl/hcs_sram.sv",
    "rtl/hcs_bank_queue.sv",
    "rtl/hcs_bank_arbiter.sv",
    "rtl/hcs_bank_merge.sv",
    "rtl/hcs_bank_read.sv",
    "rtl/hcs_bank_freemap.sv",
    "rtl/hcs_bank.sv",
    "rtl/hcs_sync.sv",
    "rtl/hcs_reset_stretch.sv",
    "rtl/hcs_core_arbiter.sv",
    "rtl/hcs_core_side_queue.sv",
    "rtl/hcs_port_front.sv",
    "rtl/hcs_allocator.sv",
    "rtl/hcs_transmit_handler.sv",
    "rtl/hcs_core_ports.sv",
    "rtl/hcs_xbar_rr_pick.sv",
    "rtl/hcs_xbar_buffer.sv",
    "rtl/hcs_xbar_port.sv",
    "rtl/hcs_resp_xbar.sv",
    "rtl/hcs_ingress_buffer.sv",
    "rtl/hcs_ingress_prefetch.sv",
    "rtl/hcs_thread_table.sv",
    "rtl/hcs_ingress.sv",
    "rtl/hcs_egress_queue.sv",
    "rtl/hcs_egress_walker.sv",
    "rtl/hcs_egress_gather.sv",
    "rtl/hcs_egress_staging.sv",
    "rtl/hcs_egress_packer.sv",
    "rtl/hcs_egress.sv",
    "rtl/hcs_regs.sv",
    "rtl/hcs_apb_bridge.sv",
    "rtl/hcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hcs_tb",
    "files": [
      "model/hcs_ref_model.sv",
      "tb/hcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=long",
      "+test=directed",
      "+test=errors",
      "+test=resets",
      "+test=apb",
      "+test=stress",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hcs_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "hcs_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hcs_top/config.mk",
    "sdc": [
      "constraints/hcs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_acc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}