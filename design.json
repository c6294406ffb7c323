{
  "top": "ishizuchi_ct",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_test_mux.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_select.sv",
    "rtl/input_stage.sv",
    "rtl/config_regs.sv",
    "rtl/state_ram.sv",
    "rtl/lane_state_update.sv",
    "rtl/requantizer.sv",
    "rtl/lane.sv",
    "rtl/bank_ram.sv",
    "rtl/corner_turn.sv",
    "rtl/packetizer.sv",
    "rtl/async_fifo.sv",
    "rtl/link_out.sv",
    "rtl/ishizuchi_ct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_800",
      "period_ns": 9.375,
      "target_ns": 9.375
    },
    {
      "port": "clk_640",
      "period_ns": 11.71875,
      "target_ns": 11.71875
    },
    {
      "port": "link_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ishizuchi_ct_tb",
    "files": [
      "tb/ishizuchi_ct_bench_pkg.sv",
      "tb/ishizuchi_ct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=smallest_map +seed=2",
      "+test=config_changes +seed=3",
      "+test=overflow +seed=4",
      "+test=tags +seed=5",
      "+test=core_reset +seed=6",
      "+test=link_reset +seed=7",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=mode_b +seed=9",
      "+test=vectors +cases=two_group_frames,one_group_back_to_back,commit_and_drops",
      "+test=core_reset,cut_packets +seed=11",
      "+test=link_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ishizuchi_ct_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
