{
  "top": "vpu",
  "files": [
    "build/eco/sweep_done/src/rtl/common/vpu_pkg.sv",
    "build/eco/sweep_done/src/rtl/common/vpu_clock_gate.sv",
    "build/eco/sweep_done/src/rtl/common/vpu_reset_sync.sv",
    "build/eco/sweep_done/src/rtl/common/vpu_rf_ecc_decode.sv",
    "build/eco/sweep_done/src/rtl/common/vpu_sram_256x48.sv",
    "build/eco/sweep_done/src/rtl/common/vpu_sram_64x64.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane_pkg.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane_alu.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane_bank.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane_mac.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane_residue.sv",
    "build/eco/sweep_done/src/rtl/lane/vpu_lane_write_buffer.sv",
    "build/eco/sweep_done/src/rtl/top/vpu.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_csr.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_csr_event.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_csr_perf.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_csr_pulse.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_csr_revision.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_csr_slave.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_decoder.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_dispatch.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_events.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_issue_queue.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_lsu.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_lsu_load_buffer.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_lsu_read.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_lsu_write.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_mem_ecc_check.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_mem_ecc_generate.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_scalar_return.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_scheduler.sv",
    "build/eco/sweep_done/src/rtl/top/vpu_scrubber.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "build/eco/sweep_done/src/model/vpu_ref_pkg.sv",
      "build/eco/sweep_done/src/tb/vpu_asm_pkg.sv",
      "build/eco/sweep_done/src/tb/vpu_axi_memory.sv",
      "build/eco/sweep_done/src/tb/vpu_csr_driver.sv",
      "build/eco/sweep_done/src/tb/vpu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=memory",
      "+test=chain",
      "+test=corners",
      "+test=faults",
      "+test=ecc",
      "+test=hardfault",
      "+test=resets",
      "+test=order",
      "+test=operand",
      "+test=ce_limit +then=sweep_done"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/sweep_done/src/model/vpu_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "vpu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpu.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
