{
  "top": "qcab_port",
  "files": [
    "rtl/common/qcab_clk_gate.v",
    "rtl/common/qcab_reset_sync.v",
    "rtl/common/qcab_sync.v",
    "rtl/port/port_complete.v",
    "rtl/port/port_credit.v",
    "rtl/port/port_link_rx.v",
    "rtl/port/port_link_tx.v",
    "rtl/port/port_merge.v",
    "rtl/port/port_pack.v",
    "rtl/port/port_request.v",
    "rtl/port/port_slot_fifo.v",
    "rtl/port/port_unpack.v",
    "rtl/port/qcab_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qcab_tb",
    "files": [
      "rtl/common/qcab_clk_mux.v",
      "rtl/sram/qcab_sram_clk_gate.v",
      "rtl/sram/qcab_sram_sp256x128.v",
      "rtl/sram/qcab_sram_tp128x64.v",
      "rtl/top/qcab_top.v",
      "rtl/top/top_clkrst.v",
      "rtl/top/top_credit_return.v",
      "rtl/top/top_csr.v",
      "rtl/top/top_mbb.v",
      "rtl/top/top_order.v",
      "rtl/top/top_req_arb.v",
      "rtl/top/top_rob.v",
      "rtl/top/top_rr_arbiter.v",
      "model/qcab_ref_pkg.sv",
      "tb/qcab_tb_pkg.sv",
      "tb/qcab_tb_axi.sv",
      "tb/qcab_tb_link.sv",
      "tb/qcab_tb_mesh.sv",
      "tb/qcab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_cclk",
      "+test=reset_lclk",
      "+test=reset_pclk",
      "+test=order",
      "+test=even_tags",
      "+test=contexts",
      "+test=unexpected",
      "+test=csr",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qcab_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qcab_port.sdc"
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
