{
  "top": "mpic_top",
  "files": [
    "rtl/mpic_apb_regs.v",
    "rtl/mpic_block_timer.v",
    "rtl/mpic_clock_gate.v",
    "rtl/mpic_delay_line.v",
    "rtl/mpic_flip_count.v",
    "rtl/mpic_lane_back.v",
    "rtl/mpic_lane_front.v",
    "rtl/mpic_part.v",
    "rtl/mpic_phase_loop.v",
    "rtl/mpic_phase_sum.v",
    "rtl/mpic_point_acc.v",
    "rtl/mpic_point_sums.v",
    "rtl/mpic_reset_sync.v",
    "rtl/mpic_reset_tree.v",
    "rtl/mpic_sincos.v",
    "rtl/mpic_sram_2p.v",
    "rtl/mpic_status.v",
    "rtl/mpic_sym_in.v",
    "rtl/mpic_sym_out.v",
    "rtl/mpic_sync.v",
    "rtl/mpic_table_copy.v",
    "rtl/mpic_table_est.v",
    "rtl/mpic_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpic_tb",
    "files": [
      "tb/mpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=rare",
      "+test=offsets_min",
      "+test=offsets_max",
      "+test=half",
      "+test=concentrate",
      "+test=phase_step",
      "+test=sym_reset",
      "+test=apb_reset",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=tracking +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpic_model.py",
  "macros": [
    "fakeregfile_128x64",
    "mpic_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mpic_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
