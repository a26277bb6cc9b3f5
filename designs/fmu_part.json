{
  "top": "fmu_part",
  "files": [
    "rtl/fmu_pkg.sv",
    "rtl/fmu_sync.sv",
    "rtl/fmu_reset_sync.sv",
    "rtl/fmu_clock_gate.sv",
    "rtl/fmu_sram_2p.sv",
    "rtl/fmu_mbist_collar.sv",
    "rtl/fmu_part_first.sv",
    "rtl/fmu_part_sorter.sv",
    "rtl/fmu_part_queue.sv",
    "rtl/fmu_part_ingest.sv",
    "rtl/fmu_part_bucketer.sv",
    "rtl/fmu_part_spill.sv",
    "rtl/fmu_part_link.sv",
    "rtl/fmu_part_drain.sv",
    "rtl/fmu_part_head.sv",
    "rtl/fmu_part_merge.sv",
    "rtl/fmu_part_stream.sv",
    "rtl/fmu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fmu_tb",
    "files": [
      "rtl/fmu_clock_mux.sv",
      "rtl/fmu_reg_fifo.sv",
      "rtl/fmu_sram_1p.sv",
      "rtl/fmu_mbist_ctrl.sv",
      "rtl/fmu_ring_snapshot.sv",
      "rtl/fmu_ring.sv",
      "rtl/fmu_spill_link.sv",
      "rtl/fmu_spill_bank.sv",
      "rtl/fmu_spill_alloc.sv",
      "rtl/fmu_ll_builder.sv",
      "rtl/fmu_ll_buffer.sv",
      "rtl/fmu_ll_lane.sv",
      "rtl/fmu_ll_output.sv",
      "rtl/fmu_top.sv",
      "model/fmu_model_pkg.sv",
      "tb/fmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
  "model": "model/fmu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmu_part/config.mk",
    "sdc": [
      "constraints/fmu_part.sdc"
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