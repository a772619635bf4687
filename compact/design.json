{
  "top": "dsib",
  "files": [
    "build/compact/src/rtl/dsib_pkg.sv",
    "build/compact/src/rtl/axi_regs.sv",
    "build/compact/src/rtl/bank_arbiter.sv",
    "build/compact/src/rtl/bank_ctrl.sv",
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/crc16.sv",
    "build/compact/src/rtl/dcs_decoder.sv",
    "build/compact/src/rtl/event_counters.sv",
    "build/compact/src/rtl/header_ecc.sv",
    "build/compact/src/rtl/link_rx.sv",
    "build/compact/src/rtl/merge_unit.sv",
    "build/compact/src/rtl/packet_parser.sv",
    "build/compact/src/rtl/reset_sync.sv",
    "build/compact/src/rtl/scan_out.sv",
    "build/compact/src/rtl/sram_2048x64.sv",
    "build/compact/src/rtl/tear_guard.sv",
    "build/compact/src/rtl/window_gen.sv",
    "build/compact/src/rtl/word_packer.sv",
    "build/compact/src/rtl/write_queue.sv",
    "build/compact/src/rtl/mbist_ctrl.sv",
    "build/compact/src/rtl/mbist_bank.sv",
    "build/compact/src/rtl/dsib.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "axi_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsib_tb",
    "files": [
      "build/compact/src/tb/models/sg13g2_slgcp_1.v",
      "build/compact/src/tb/dsib_tb_pkg.sv",
      "build/compact/src/tb/dsib_tb.sv"
    ],
    "inc": [
      "build/compact/src/tb"
    ],
    "data": [
      "tests/cases/model_frame/link_a.hex",
      "tests/cases/model_frame/link_b.hex",
      "tests/cases/model_frame/expected.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +period_ns=10.0",
      "+test=directed_links +period_ns=10.0",
      "+test=directed_banks +period_ns=10.0",
      "+test=resets +period_ns=10.0",
      "+test=model_case +period_ns=10.0",
      "+test=random +seed=1 +period_ns=10.0",
      "+test=random +seed=2 +period_ns=10.0",
      "+test=scan_guard +period_ns=10.0",
      "+test=counter_clear +period_ns=10.0",
      "+test=workload +guard=3 +period_ns=10.0",
      "+test=guard_rows +period_ns=10.0",
      "+test=guard_config +period_ns=10.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsib_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
