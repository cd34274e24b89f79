{
  "top": "hakodate_clu",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/link_rx.sv",
    "rtl/link_fifo.sv",
    "rtl/time_sorter.sv",
    "rtl/cluster_bank.sv",
    "rtl/cluster_engine.sv",
    "rtl/table_manager.sv",
    "rtl/centroid_unit.sv",
    "rtl/out_queue.sv",
    "rtl/link_tx.sv",
    "rtl/spi_target.sv",
    "rtl/csr_block.sv",
    "rtl/mbist.sv",
    "rtl/clu_core.sv",
    "rtl/hakodate_clu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hakodate_clu_tb",
    "files": [
      "model/clu_ref_pkg.sv",
      "tb/clu_traffic_pkg.sv",
      "tb/clu_score_pkg.sv",
      "tb/spi_master.sv",
      "tb/link_driver.sv",
      "tb/tx_monitor.sv",
      "tb/hakodate_clu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=sorter",
      "+test=cluster",
      "+test=queue_full",
      "+test=reset_soft",
      "+test=reset_rst",
      "+test=spi",
      "+test=bist,test_mode",
      "+test=reset_rst +verilator+rand+reset+2 +verilator+seed+1",
      "+test=jump_margin",
      "+test=full_bank"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
