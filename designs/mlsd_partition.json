{
  "top": "mlsd_partition",
  "files": [
    "rtl/common/mlsd_multiplier.sv",
    "rtl/common/mlsd_sram_2p.sv",
    "rtl/common/mlsd_clock_gate.sv",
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
    "rtl/partition/mlsd_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "rtl/common/mlsd_synchronizer.sv",
      "rtl/common/mlsd_reset_synchronizer.sv",
      "rtl/common/mlsd_sram_1p.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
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
      "+test=registers +seed=10",
      "+test=metrics +seed=11",
      "+test=restart_gap +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlsd_partition_func.sdc"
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
