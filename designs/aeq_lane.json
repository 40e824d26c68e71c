{
  "top": "aeq_lane",
  "files": [
    "rtl/aeq_pkg.sv",
    "rtl/common/*.sv",
    "rtl/ring/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aeq_tb",
    "files": [
      "rtl/clocking/*.sv",
      "rtl/rls/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_lane_0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tap_loop",
      "+test=matrix_loop",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_nodes",
      "+test=capture",
      "+test=snapshot_restore",
      "+test=valid_gap",
      "+test=acquire_rotated",
      "+test=limits",
      "+test=lock_control"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/aeq_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/aeq_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Yi et al., Experimental Investigation on Low-Complexity Adaptive Equalizer Including RSOP Tracking and Phase Recovery for 112 Gb/s PDM-QPSK Transmission System, IEEE Photonics Journal 13(2), 2021, Section 2"
    ]
  }
}
