{
  "top": "itq_slice",
  "files": [
    "rtl/itq_slice.sv",
    "rtl/itq_bin_queue*.sv",
    "rtl/itq_desc_fetcher*.sv",
    "rtl/itq_transform*.sv",
    "rtl/itq_hit_*.sv",
    "rtl/itq_fma*.sv",
    "rtl/itq_fifo.sv",
    "rtl/itq_skid_buffer.sv",
    "rtl/itq_sram_1r1w.sv",
    "rtl/itq_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.149, "target_ns": 1.149}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "itq_tb",
    "instance": "dut.slices[0].slice",
    "files": [
      "rtl/itq_top*.sv",
      "rtl/itq_directory*.sv",
      "rtl/itq_result_router.sv",
      "rtl/itq_desc_arbiter.sv",
      "rtl/itq_merge.sv",
      "rtl/itq_relay.sv",
      "rtl/itq_register_block.sv",
      "rtl/itq_ring_node.sv",
      "rtl/itq_handshake_sync.sv",
      "rtl/itq_core_registers.sv",
      "rtl/itq_reset_sync.sv",
      "rtl/itq_sync_bit.sv",
      "tb/itq_tb_fp_pkg.sv",
      "tb/itq_tb_memory.sv",
      "tb/itq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=basic",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +station=93",
      "+test=workload",
      "+test=latency",
      "+test=hitstall",
      "+test=smallbatch",
      "+test=reopen",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring"
    ]
  },
  "spec": ["doc/interface.rst", "doc/plan.rst"],
  "model": "model/itq_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/itq_slice/config.mk",
    "sdc": ["constraints/itq_slice_func.sdc"]
  },
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
