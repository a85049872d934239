{
  "top": "mop_top",
  "files": [
    "build/eco1/source/rtl/mop_pkg.sv",
    "build/eco1/source/rtl/mop_alloc.sv",
    "build/eco1/source/rtl/mop_apb.sv",
    "build/eco1/source/rtl/mop_assembler.sv",
    "build/eco1/source/rtl/mop_bist.sv",
    "build/eco1/source/rtl/mop_bist_seq.sv",
    "build/eco1/source/rtl/mop_clock_gate.sv",
    "build/eco1/source/rtl/mop_clock_mux.sv",
    "build/eco1/source/rtl/mop_drain.sv",
    "build/eco1/source/rtl/mop_input.sv",
    "build/eco1/source/rtl/mop_pack.sv",
    "build/eco1/source/rtl/mop_pair_select.sv",
    "build/eco1/source/rtl/mop_part.sv",
    "build/eco1/source/rtl/mop_part_input.sv",
    "build/eco1/source/rtl/mop_prefix.sv",
    "build/eco1/source/rtl/mop_rebase.sv",
    "build/eco1/source/rtl/mop_regs.sv",
    "build/eco1/source/rtl/mop_reset.sv",
    "build/eco1/source/rtl/mop_ring.sv",
    "build/eco1/source/rtl/mop_ring_read.sv",
    "build/eco1/source/rtl/mop_ring_write.sv",
    "build/eco1/source/rtl/mop_rotate.sv",
    "build/eco1/source/rtl/mop_sram.sv",
    "build/eco1/source/rtl/mop_staging.sv",
    "build/eco1/source/rtl/mop_sync.sv",
    "build/eco1/source/rtl/mop_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mop_tb",
    "files": [
      "build/eco1/source/tb/mop_model.sv",
      "build/eco1/source/tb/mop_stimulus.sv",
      "build/eco1/source/tb/mop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=ring_full",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=bist",
      "+test=apb",
      "+test=random +seed=3 +malformed",
      "+test=bist_fault +disturb_macro=u_part0.u_staging.g_macro[0].u_sram.u_macro +disturb_aggressor=244 +disturb_victim=251 +disturb_bit=77 +stuck_macro=u_part2.u_staging.g_macro[2].u_sram.u_macro +stuck_addr=247 +stuck_bit=5 +stuck_value=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/source/tb/mop_model.sv",
  "macros": [
    "fakeram_256x128",
    "mop_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mop_top/config.mk",
    "sdc": [
      "constraints/mop_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}