{
  "top": "nsu_top",
  "files": [
    "rtl/nsu_pkg.sv",
    "rtl/nsu_sram_256x32_2p.sv",
    "rtl/nsu_clock_gate.sv",
    "rtl/nsu_normalizer.sv",
    "rtl/nsu_mac.sv",
    "rtl/nsu_writeback.sv",
    "rtl/nsu_voltage_scaler.sv",
    "rtl/nsu_lane.sv",
    "rtl/nsu_partition_control.sv",
    "rtl/nsu_partition.sv",
    "rtl/nsu_sram_64x64.sv",
    "rtl/nsu_synchronizer.sv",
    "rtl/nsu_reset_synchronizer.sv",
    "rtl/nsu_reset_register.sv",
    "rtl/nsu_csr.sv",
    "rtl/nsu_descriptor_store.sv",
    "rtl/nsu_injection_buffer.sv",
    "rtl/nsu_reciprocal.sv",
    "rtl/nsu_correction.sv",
    "rtl/nsu_broadcast.sv",
    "rtl/nsu_return_merge.sv",
    "rtl/nsu_column_store.sv",
    "rtl/nsu_voltage_output.sv",
    "rtl/nsu_step_control.sv",
    "rtl/nsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_csr",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nsu_tb",
    "files": [
      "tb/nsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=events",
      "+test=load_first",
      "+test=singular",
      "+test=saturate",
      "+test=overrun",
      "+test=precision",
      "+test=abort",
      "+test=csr",
      "+test=reset_main",
      "+test=reset_csr +seed=3",
      "+test=strobes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nsu_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "nsu_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "gaida-nsu requirements",
      "Project Spring '00: Matrix Multiply Revisited"
    ]
  }
}