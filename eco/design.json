{
  "top": "hakodate_clu",
  "files": [
    "build/eco/src/rtl/clu_pkg.sv",
    "build/eco/src/rtl/pad_input.sv",
    "build/eco/src/rtl/pad_output.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/sram_1p_64x64.sv",
    "build/eco/src/rtl/link_rx.sv",
    "build/eco/src/rtl/link_fifo.sv",
    "build/eco/src/rtl/time_sorter.sv",
    "build/eco/src/rtl/cluster_bank.sv",
    "build/eco/src/rtl/cluster_engine.sv",
    "build/eco/src/rtl/table_manager.sv",
    "build/eco/src/rtl/centroid_unit.sv",
    "build/eco/src/rtl/out_queue.sv",
    "build/eco/src/rtl/link_tx.sv",
    "build/eco/src/rtl/spi_target.sv",
    "build/eco/src/rtl/csr_block.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/clu_core.sv",
    "build/eco/src/rtl/hakodate_clu.sv"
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
      "build/eco/src/model/clu_ref_pkg.sv",
      "build/eco/src/tb/clu_traffic_pkg.sv",
      "build/eco/src/tb/clu_score_pkg.sv",
      "build/eco/src/tb/spi_master.sv",
      "build/eco/src/tb/link_driver.sv",
      "build/eco/src/tb/tx_monitor.sv",
      "build/eco/src/tb/hakodate_clu_tb.sv"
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
      "+test=bist",
      "+test=test_mode",
      "+test=reset_rst +verilator+rand+reset+2 +verilator+seed+1",
      "+test=jump_margin"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/clu_ref_pkg.sv",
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
