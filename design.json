{
  "top": "hoarfrost_me",
  "files": [
    "rtl/hoarfrost_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sad_array.sv",
    "rtl/window_banks.sv",
    "rtl/window_fetch.sv",
    "rtl/block_input.sv",
    "rtl/candidate_seq.sv",
    "rtl/decision.sv",
    "rtl/ring_regs.sv",
    "rtl/hoarfrost_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoarfrost_me_tb",
    "files": [
      "tb/hoarfrost_tb_pkg.sv",
      "tb/fabric_slave.sv",
      "tb/capture_driver.sv",
      "tb/ring_agent.sv",
      "tb/record_checker.sv",
      "tb/hoarfrost_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +latency=64 +rgap=15 +workload +seed=1",
      "+case=frames +rec_stall=50 +cap_gap=20 +arstall=30 +rgap=30 +latency=24 +seed=3",
      "+case=edges +latency=120 +rgap=50 +rec_stall=60 +rpause=20 +seed=12",
      "+case=limits +latency=2 +seed=5",
      "+case=errors +allow_high_reads +rec_stall=20 +seed=6",
      "+case=core_reset +rec_stall=30 +seed=7",
      "+case=ring_reset +seed=9",
      "+case=overlays +cap_gap=10 +arstall=20 +seed=11",
      "+case=still_scroll +rgap=20 +arstall=20 +rpause=20 +seed=4",
      "+case=shape_burst +rec_stall=20 +cap_gap=20 +rgap=40 +seed=8",
      "+case=hold_group +arstall=20 +rec_stall=40 +cap_gap=10 +seed=10",
      "+case=vote_swap +latency=24 +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hoarfrost_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive Computationally Scalable Motion Estimation for the Hardware H.264/AVC Encoder"
    ]
  }
}
