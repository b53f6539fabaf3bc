{
  "top": "qtr",
  "files": [
    "rtl/qtr_sync.sv",
    "rtl/qtr_reset_sync.sv",
    "rtl/qtr_reset_stage.sv",
    "rtl/qtr_clock_gate.sv",
    "rtl/qtr_sram_256x32.sv",
    "rtl/qtr_sram_256x16.sv",
    "rtl/qtr_clkrst.sv",
    "rtl/qtr_regs.sv",
    "rtl/qtr_ring_node.sv",
    "rtl/qtr_align.sv",
    "rtl/qtr_combiner.sv",
    "rtl/qtr_corr_slice.sv",
    "rtl/qtr_correlator.sv",
    "rtl/qtr_integrator.sv",
    "rtl/qtr_report.sv",
    "rtl/qtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "sys_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "qtr_tb",
    "files": [
      "tb/qtr_tb_model.sv",
      "tb/qtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_case.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rx_stop +seed=1",
      "+test=rx_stop +seed=2",
      "+test=ring_stop +seed=3",
      "+test=idle +seed=4",
      "+test=cfg_stopped +seed=5",
      "+test=reset +seed=6",
      "+test=backpressure +seed=7",
      "+test=extremes +seed=11",
      "+test=model",
      "+test=campaign +seed=9 +stops=11",
      "+test=lost_flag +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qtr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
