{
  "top": "adm_top",
  "files": [
    "models/fakeregfile_64x64.v",
    "models/fakeram_256x64.v",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/counter_bank_set.sv",
    "rtl/release_coalescer.sv",
    "rtl/release_queue.sv",
    "rtl/slice_owner.sv",
    "rtl/threshold_table.sv",
    "rtl/slice_ingress.sv",
    "rtl/decision_pipe.sv",
    "rtl/pool_port.sv",
    "rtl/slice_config.sv",
    "rtl/adm_slice.sv",
    "rtl/adm_xbar.sv",
    "rtl/pool_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_handshake.sv",
    "rtl/async_fifo.sv",
    "rtl/mgmt_rx.sv",
    "rtl/mgmt_tx.sv",
    "rtl/cfg_master.sv",
    "rtl/adm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adm_tb",
    "files": [
      "tb/adm_model.sv",
      "tb/adm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=incast",
      "+test=headroom",
      "+test=config",
      "+test=release",
      "+test=bound",
      "+test=reset",
      "+test=cases",
      "+test=owners",
      "+test=slices",
      "+test=mgmt",
      "+test=directed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/adm_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "adm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adm_top/config.mk",
    "sdc": [
      "constraints/adm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a 5 Gbps ATM Switching Network, chapter on buffer sharing",
      "A Glance at Datacom Switches, Part 3, section 3.1",
      "High-Performance Ethernet Switch Hardware and IMA Key Techniques, chapter 2"
    ]
  }
}
