{
  "top": "fmu_top",
  "files": [
    "build/eco/src/rtl/fmu_pkg.sv",
    "build/eco/src/rtl/fmu_sync.sv",
    "build/eco/src/rtl/fmu_reset_sync.sv",
    "build/eco/src/rtl/fmu_clock_gate.sv",
    "build/eco/src/rtl/fmu_clock_mux.sv",
    "build/eco/src/rtl/fmu_reg_fifo.sv",
    "build/eco/src/rtl/fmu_sram_2p.sv",
    "build/eco/src/rtl/fmu_sram_1p.sv",
    "build/eco/src/rtl/fmu_mbist_collar.sv",
    "build/eco/src/rtl/fmu_mbist_ctrl.sv",
    "build/eco/src/rtl/fmu_ring_snapshot.sv",
    "build/eco/src/rtl/fmu_ring.sv",
    "build/eco/src/rtl/fmu_part_first.sv",
    "build/eco/src/rtl/fmu_part_sorter.sv",
    "build/eco/src/rtl/fmu_part_queue.sv",
    "build/eco/src/rtl/fmu_part_ingest.sv",
    "build/eco/src/rtl/fmu_part_bucketer.sv",
    "build/eco/src/rtl/fmu_part_spill.sv",
    "build/eco/src/rtl/fmu_part_link.sv",
    "build/eco/src/rtl/fmu_part_drain.sv",
    "build/eco/src/rtl/fmu_part_head.sv",
    "build/eco/src/rtl/fmu_part_merge.sv",
    "build/eco/src/rtl/fmu_part_stream.sv",
    "build/eco/src/rtl/fmu_part.sv",
    "build/eco/src/rtl/fmu_spill_link.sv",
    "build/eco/src/rtl/fmu_spill_bank.sv",
    "build/eco/src/rtl/fmu_spill_alloc.sv",
    "build/eco/src/rtl/fmu_ll_builder.sv",
    "build/eco/src/rtl/fmu_ll_buffer.sv",
    "build/eco/src/rtl/fmu_ll_lane.sv",
    "build/eco/src/rtl/fmu_ll_output.sv",
    "build/eco/src/rtl/fmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
    "top": "fmu_tb",
    "files": [
      "build/eco/src/model/fmu_model_pkg.sv",
      "build/eco/src/tb/fmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=hotbank",
      "+test=spill_end",
      "+test=passes",
      "+test=foreign",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=idle",
      "+test=mbist +sram_fault=u_part0.u_table0:A:3:1,u_part0.u_table1:100:31:0,u_part1.u_table0:B:7:1,u_part1.u_table1:511:16:0,u_part2.u_table0:64:9:1,u_part2.u_table1:A:22:0,u_part3.u_table0:1:30:1,u_part3.u_table1:B:4:0,u_spill0:17:63:1,u_spill1:A:37:0,u_llbuf0:A:12:1,u_llbuf1:B:27:0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/fmu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "fmu_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmu_top/config.mk",
    "sdc": [
      "constraints/fmu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ll_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
