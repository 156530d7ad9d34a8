{
  "top": "mlsd",
  "files": [
    "rtl/common/mlsd_multiplier.sv",
    "rtl/common/mlsd_sram_2p.sv",
    "rtl/common/mlsd_clock_gate.sv",
    "rtl/common/mlsd_synchronizer.sv",
    "rtl/common/mlsd_reset_synchronizer.sv",
    "rtl/common/mlsd_sram_1p.sv",
    "rtl/partition/mlsd_partition_pkg.sv",
    "rtl/partition/mlsd_partition_schedule.sv",
    "rtl/partition/mlsd_partition_reciprocal.sv",
    "rtl/partition/mlsd_partition_lane.sv",
    "rtl/partition/mlsd_partition_compare_select.sv",
    "rtl/partition/mlsd_partition_observation_queue.sv",
    "rtl/partition/mlsd_partition_output_queue.sv",
    "rtl/partition/mlsd_partition_readback.sv",
    "rtl/partition/mlsd_partition_sequencer.sv",
    "rtl/partition/mlsd_partition_traceback.sv",
    "rtl/partition/mlsd_partition.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 28.571,
      "target_ns": 28.571
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=frame +seed=2",
      "+test=readback +seed=3",
      "+test=backpressure +seed=4",
      "+test=channels +seed=5",
      "+test=reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=registers +seed=8",
      "+test=reset +seed=9",
      "+test=metrics +seed=11",
      "+test=reset_slow_reg +seed=12 +reg_period_ns=175",
      "+test=restart_gap +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mlsd_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
