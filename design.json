{
  "top": "esw",
  "files": [
    "rtl/esw_pkg.sv",
    "rtl/esw_aon_bridge.sv",
    "rtl/esw_async_fifo.sv",
    "rtl/esw_axi_slave.sv",
    "rtl/esw_buffer.sv",
    "rtl/esw_clock_gate.sv",
    "rtl/esw_clock_mux.sv",
    "rtl/esw_counters.sv",
    "rtl/esw_egress.sv",
    "rtl/esw_free_engine.sv",
    "rtl/esw_free_list.sv",
    "rtl/esw_host_port.sv",
    "rtl/esw_ingress.sv",
    "rtl/esw_lookup.sv",
    "rtl/esw_lookup_aging.sv",
    "rtl/esw_lookup_hash.sv",
    "rtl/esw_queue_manager.sv",
    "rtl/esw_queue_status.sv",
    "rtl/esw_read_arbiter.sv",
    "rtl/esw_registers.sv",
    "rtl/esw_reset_sync.sv",
    "rtl/esw_rmii_rx.sv",
    "rtl/esw_rmii_tx.sv",
    "rtl/esw_round_robin.sv",
    "rtl/esw_sleep_supervisor.sv",
    "rtl/esw_sleep_wake.sv",
    "rtl/esw_sram_256x32.sv",
    "rtl/esw_sram_512x32.sv",
    "rtl/esw_sync.sv",
    "rtl/esw_wake_filter.sv",
    "rtl/esw_wake_pulse.sv",
    "rtl/esw_write_arbiter.sv",
    "rtl/esw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axi_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "rmii_ref",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "aon_clk",
      "period_ns": 1000.0,
      "target_ns": 1000.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rmii_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aon_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esw_tb",
    "files": [
      "tb/esw_model_pkg.sv",
      "tb/esw_rmii_phy.sv",
      "tb/esw_host_bfm.sv",
      "tb/esw_axi_master.sv",
      "tb/esw_phy_sideband.sv",
      "tb/esw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forward +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=1",
      "+test=reset_rmii +seed=1",
      "+test=reset_aon +seed=1",
      "+test=sleep +seed=1",
      "+test=stress +seed=1",
      "+test=broadcast +seed=1",
      "+test=host_frames +seed=1",
      "+test=registers +seed=1",
      "+test=test_mode +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/esw_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/esw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}