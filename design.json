{
  "top": "dsib",
  "files": [
    "rtl/dsib_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/crc16.sv",
    "rtl/dcs_decoder.sv",
    "rtl/event_counters.sv",
    "rtl/header_ecc.sv",
    "rtl/link_rx.sv",
    "rtl/merge_unit.sv",
    "rtl/packet_parser.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out.sv",
    "rtl/sram_2048x64.sv",
    "rtl/tear_guard.sv",
    "rtl/window_gen.sv",
    "rtl/word_packer.sv",
    "rtl/write_queue.sv",
    "rtl/dsib.sv"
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
      "tb/models/sg13g2_slgcp_1.v",
      "tb/dsib_tb_pkg.sv",
      "tb/dsib_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_frame/link_a.hex",
      "tests/cases/model_frame/link_b.hex",
      "tests/cases/model_frame/expected.hex"
    ],
    "seconds": 20,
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
      "+test=review +period_ns=10.0",
      "+test=reset_lengths +seed=3 +period_ns=10.0",
      "+test=reset_lengths +seed=4 +axi_phase=1 +period_ns=10.0"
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
