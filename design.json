{
  "top": "spf_former",
  "files": [
    "rtl/spf_pkg.sv",
    "rtl/spf_apb_slave.sv",
    "rtl/spf_arbiter.sv",
    "rtl/spf_bridge.sv",
    "rtl/spf_clock_gate.sv",
    "rtl/spf_egress.sv",
    "rtl/spf_former.sv",
    "rtl/spf_free_map.sv",
    "rtl/spf_head_sets.sv",
    "rtl/spf_ingress.sv",
    "rtl/spf_lane.sv",
    "rtl/spf_lane_min_tree.sv",
    "rtl/spf_loader.sv",
    "rtl/spf_pair_gen.sv",
    "rtl/spf_pair_prefix_count.sv",
    "rtl/spf_queue.sv",
    "rtl/spf_ranker.sv",
    "rtl/spf_regs.sv",
    "rtl/spf_reset_sync.sv",
    "rtl/spf_reset_stage.sv",
    "rtl/spf_sequencer.sv",
    "rtl/spf_sram_256x32.sv",
    "rtl/spf_sram_512x32.sv",
    "rtl/spf_store.sv",
    "rtl/spf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spf_former_tb",
    "files": [
      "tb/spf_model_pkg.sv",
      "tb/spf_former_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=queue",
      "+test=tags",
      "+test=registers",
      "+test=scoring",
      "+test=vectors +cases=score_ties,score_lists,full_slice,extremes,empty_slice,lost_marker,overflow,s5,extras_32,half_full_slice",
      "+test=reset_core +start=core +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset_apb +start=apb +verilator+rand+reset+2 +verilator+seed+22",
      "+test=reset_both +start=both +verilator+rand+reset+2 +verilator+seed+23",
      "+test=random +seed=2 +rounds=8",
      "+test=reset_sweep +start=both +seed=4 +verilator+rand+reset+2 +verilator+seed+24"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spf_former_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
