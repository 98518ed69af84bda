{
  "top": "dcs_partition",
  "files": [
    "rtl/dcs_pkg.sv",
    "rtl/dcs_clock_gate.sv",
    "rtl/dcs_sram_2p_128x64.sv",
    "rtl/dcs_forward_window.sv",
    "rtl/dcs_state_table.sv",
    "rtl/dcs_read_port.sv",
    "rtl/dcs_commit_engine.sv",
    "rtl/dcs_bucket_queue.sv",
    "rtl/dcs_reorder_ring.sv",
    "rtl/dcs_bucket_stats.sv",
    "rtl/dcs_bucket.sv",
    "rtl/dcs_part_ingress.sv",
    "rtl/dcs_part_regs.sv",
    "rtl/dcs_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "havelock_dcs_tb",
    "instance": "dut.u_part_nw",
    "files": [
      "rtl/dcs_reset_sync.sv",
      "rtl/dcs_clock_divider.sv",
      "rtl/dcs_ingress.sv",
      "rtl/dcs_horizon.sv",
      "rtl/dcs_read_return.sv",
      "rtl/dcs_commit_track.sv",
      "rtl/dcs_axi_slave.sv",
      "rtl/dcs_regs.sv",
      "rtl/havelock_dcs.sv",
      "tb/dcs_ref_model.sv",
      "tb/havelock_dcs_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hotkey", "+test=errors", "+test=directed", "+test=axi", "+test=reset_core", "+test=reset_axi", "+test=reset_first", "+test=reset_min", "+test=reset_xfer", "+test=phase", "+test=test_mode"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcs_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dcs_partition/config.mk", "sdc": ["constraints/dcs_partition.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
