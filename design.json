{
  "top": "genet_fmt",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_mux.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_table.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_fifo.sv",
    "rtl/unpacker.sv",
    "rtl/crc32c.sv",
    "rtl/packer_control.sv",
    "rtl/rotator.sv",
    "rtl/buffer_banks.sv",
    "rtl/table_stage.sv",
    "rtl/egress_port.sv",
    "rtl/ring_port.sv",
    "rtl/registers.sv",
    "rtl/memory_bist.sv",
    "rtl/genet_core.sv",
    "rtl/genet_fmt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "ingress_clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ingress_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "genet_tb",
    "files": ["tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=idle",
      "+test=quarter",
      "+test=sweep",
      "+test=spans",
      "+test=flush",
      "+test=resets",
      "+test=bist",
      "+test=ring",
      "+test=vectors",
      "+test=rates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/genet_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "egress_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
