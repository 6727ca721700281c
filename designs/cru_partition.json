{
  "top": "cru_partition",
  "files": [
    "rtl/cru_pkg.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_sram_sp512x32.sv",
    "rtl/cru_sram_tp512x32.sv",
    "rtl/cru_input_fifo.sv",
    "rtl/cru_merge.sv",
    "rtl/cru_calibration.sv",
    "rtl/cru_partition_config.sv",
    "rtl/cru_hit_path.sv",
    "rtl/cru_cluster_table.sv",
    "rtl/cru_binning.sv",
    "rtl/cru_histogram_bank.sv",
    "rtl/cru_histogram.sv",
    "rtl/cru_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cru_tb",
    "files": [
      "rtl/cru_sync.sv",
      "rtl/cru_reset_sync.sv",
      "rtl/cru_async_fifo.sv",
      "rtl/cru_hit_register.sv",
      "rtl/cru_frame_control.sv",
      "rtl/cru_command_decoder.sv",
      "rtl/cru_config.sv",
      "rtl/cru_readout_sequencer.sv",
      "rtl/cru_link_framer.sv",
      "rtl/cru.sv",
      "model/cru_model_pkg.sv",
      "tb/cru_traffic_pkg.sv",
      "tb/cru_probe_pkg.sv",
      "tb/cru_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_partition_1",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+2",
      "+test=config +verilator+rand+reset+2",
      "+test=cluster +verilator+rand+reset+2",
      "+test=boundary +verilator+rand+reset+2",
      "+test=readout +verilator+rand+reset+2",
      "+test=malformed +verilator+rand+reset+2",
      "+test=overrun +verilator+rand+reset+2",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_link +verilator+rand+reset+2",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=window7 +verilator+rand+reset+2",
      "+test=stamps +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cru_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/cru_partition.sdc"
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
