{
  "top": "nsu_top",
  "files": [
    "build/eco/src/rtl/nsu_pkg.sv",
    "build/eco/src/rtl/nsu_sram_256x32_2p.sv",
    "build/eco/src/rtl/nsu_clock_gate.sv",
    "build/eco/src/rtl/nsu_normalizer.sv",
    "build/eco/src/rtl/nsu_mac.sv",
    "build/eco/src/rtl/nsu_writeback.sv",
    "build/eco/src/rtl/nsu_voltage_scaler.sv",
    "build/eco/src/rtl/nsu_lane.sv",
    "build/eco/src/rtl/nsu_partition_control.sv",
    "build/eco/src/rtl/nsu_partition.sv",
    "build/eco/src/rtl/nsu_sram_64x64.sv",
    "build/eco/src/rtl/nsu_synchronizer.sv",
    "build/eco/src/rtl/nsu_reset_synchronizer.sv",
    "build/eco/src/rtl/nsu_reset_register.sv",
    "build/eco/src/rtl/nsu_csr.sv",
    "build/eco/src/rtl/nsu_descriptor_store.sv",
    "build/eco/src/rtl/nsu_injection_buffer.sv",
    "build/eco/src/rtl/nsu_reciprocal.sv",
    "build/eco/src/rtl/nsu_correction.sv",
    "build/eco/src/rtl/nsu_broadcast.sv",
    "build/eco/src/rtl/nsu_return_merge.sv",
    "build/eco/src/rtl/nsu_column_store.sv",
    "build/eco/src/rtl/nsu_voltage_output.sv",
    "build/eco/src/rtl/nsu_step_control.sv",
    "build/eco/src/rtl/nsu_top.sv"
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
      "build/eco/src/tb/nsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=events",
      "+test=load_first",
      "+test=singular",
      "+test=saturate",
      "+test=overrun",
      "+test=rounding",
      "+test=abort",
      "+test=csr",
      "+test=reset_main",
      "+test=reset_csr +seed=3",
      "+test=strobes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/nsu_model.py",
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
