{
  "top": "btm_top",
  "files": [
    "rtl/btm_pkg.sv",
    "rtl/btm_clock_gate.sv",
    "rtl/btm_ring_sram.sv",
    "rtl/btm_mbist.sv",
    "rtl/btm_rsqrt_rom.sv",
    "rtl/btm_pair_pipe.sv",
    "rtl/btm_best_select.sv",
    "rtl/btm_result_queue.sv",
    "rtl/btm_cand_fetch.sv",
    "rtl/btm_engine.sv",
    "rtl/btm_sync.sv",
    "rtl/btm_reset_sync.sv",
    "rtl/btm_beam_writer.sv",
    "rtl/btm_extrap.sv",
    "rtl/btm_dispatch.sv",
    "rtl/btm_merge.sv",
    "rtl/btm_regs.sv",
    "rtl/btm_reg_port.sv",
    "rtl/btm_bist_seq.sv",
    "rtl/btm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btm_tb",
    "files": [
      "tb/btm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=windows+long_windows",
      "+test=stall_alias+gap_limit",
      "+test=long_wait",
      "+test=regs +ram_fault=09",
      "+test=bist",
      "+test=resets+reg_core_reset",
      "+test=resets+reg_core_reset +seed=2 +verilator+rand+reset+2",
      "+test=regs +seed=3 +ram_fault=90",
      "+test=bist_fault +ram_fault=96",
      "+test=bist_fault +ram_fault=69"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "btm_engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/btm_top/setup.mk",
    "sdc": [
      "constraints/btm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "track_interval_scaled",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
