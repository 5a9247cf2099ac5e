{
  "top": "htb_top",
  "files": [
    "rtl/htb_pkg.sv",
    "rtl/htb_admit_queue.sv",
    "rtl/htb_age_table.sv",
    "rtl/htb_ahb_slave.sv",
    "rtl/htb_bucket_prepare.sv",
    "rtl/htb_bucket_test.sv",
    "rtl/htb_cfg_bridge_clk.sv",
    "rtl/htb_cfg_bridge_hclk.sv",
    "rtl/htb_cfg_master.sv",
    "rtl/htb_cfg_slave.sv",
    "rtl/htb_clock_gate.sv",
    "rtl/htb_history_refill.sv",
    "rtl/htb_ingress.sv",
    "rtl/htb_order_fifo.sv",
    "rtl/htb_policer.sv",
    "rtl/htb_port.sv",
    "rtl/htb_refill.sv",
    "rtl/htb_reorder.sv",
    "rtl/htb_req_xbar.sv",
    "rtl/htb_reset_sync.sv",
    "rtl/htb_reset_tree.sv",
    "rtl/htb_rsp_buffer.sv",
    "rtl/htb_rsp_xbar.sv",
    "rtl/htb_scheduler.sv",
    "rtl/htb_secded_dec.sv",
    "rtl/htb_secded_enc.sv",
    "rtl/htb_spine.sv",
    "rtl/htb_sram_1r1w.sv",
    "rtl/htb_sync.sv",
    "rtl/htb_top.sv",
    "rtl/htb_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htb_tb",
    "files": [
      "tb/htb_tb_pkg.sv",
      "tb/htb_tb_hosts.sv",
      "tb/htb_tb_engines.sv",
      "tb/htb_tb_ahb.sv",
      "tb/htb_tb_scoreboard.sv",
      "tb/htb_tb_calendar.sv",
      "tb/htb_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stress +seed=2",
      "+test=hazard",
      "+test=limits",
      "+test=ecc",
      "+test=full,full_window",
      "+test=calendar",
      "+test=crossbar,same_arrival",
      "+test=reset",
      "+test=hreset,status_hreset",
      "+test=ahb,stray_burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/htb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "htb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/htb_top/config.mk",
    "sdc": [
      "constraints/htb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_policed_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
