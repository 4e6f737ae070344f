{
  "top": "vpu",
  "files": [
    "rtl/common/vpu_pkg.sv",
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_reset_sync.sv",
    "rtl/common/vpu_rf_ecc_decode.sv",
    "rtl/common/vpu_sram_256x48.sv",
    "rtl/common/vpu_sram_64x64.sv",
    "rtl/lane/vpu_lane_pkg.sv",
    "rtl/lane/vpu_lane.sv",
    "rtl/lane/vpu_lane_alu.sv",
    "rtl/lane/vpu_lane_bank.sv",
    "rtl/lane/vpu_lane_mac.sv",
    "rtl/lane/vpu_lane_residue.sv",
    "rtl/lane/vpu_lane_write_buffer.sv",
    "rtl/top/vpu.sv",
    "rtl/top/vpu_csr.sv",
    "rtl/top/vpu_csr_event.sv",
    "rtl/top/vpu_csr_perf.sv",
    "rtl/top/vpu_csr_pulse.sv",
    "rtl/top/vpu_csr_revision.sv",
    "rtl/top/vpu_csr_slave.sv",
    "rtl/top/vpu_decoder.sv",
    "rtl/top/vpu_dispatch.sv",
    "rtl/top/vpu_events.sv",
    "rtl/top/vpu_issue_queue.sv",
    "rtl/top/vpu_lsu.sv",
    "rtl/top/vpu_lsu_load_buffer.sv",
    "rtl/top/vpu_lsu_read.sv",
    "rtl/top/vpu_lsu_write.sv",
    "rtl/top/vpu_mem_ecc_check.sv",
    "rtl/top/vpu_mem_ecc_generate.sv",
    "rtl/top/vpu_scalar_return.sv",
    "rtl/top/vpu_scheduler.sv",
    "rtl/top/vpu_scrubber.sv"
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
      "model/vpu_ref_pkg.sv",
      "tb/vpu_asm_pkg.sv",
      "tb/vpu_axi_memory.sv",
      "tb/vpu_csr_driver.sv",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=memory +then=streams",
      "+test=chain +then=streamed_sweeps",
      "+test=corners +then=stalled_sweeps",
      "+test=faults",
      "+test=ecc +then=scrub_rewind",
      "+test=hardfault",
      "+test=resets",
      "+test=order +then=ecc_counts",
      "+test=operand +then=replay_rounds",
      "+test=ce_limit +then=sweep_done"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_ref_pkg.sv",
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
