{
  "top": "palmas_toe",
  "files": [
    "build/metal/source/rtl/palmas_pkg.sv",
    "build/metal/source/rtl/reasm_pkg.sv",
    "build/metal/source/rtl/cfg_regs.sv",
    "build/metal/source/rtl/csum_unit.sv",
    "build/metal/source/rtl/csum_unit_compress.sv",
    "build/metal/source/rtl/ctx_engine.sv",
    "build/metal/source/rtl/ctx_engine_fifo.sv",
    "build/metal/source/rtl/egress.sv",
    "build/metal/source/rtl/egress_align.sv",
    "build/metal/source/rtl/egress_fifo.sv",
    "build/metal/source/rtl/egress_lines.sv",
    "build/metal/source/rtl/egress_order.sv",
    "build/metal/source/rtl/egress_port.sv",
    "build/metal/source/rtl/fbus_stage.sv",
    "build/metal/source/rtl/flow_cmd.sv",
    "build/metal/source/rtl/flow_hash.sv",
    "build/metal/source/rtl/flow_lookup.sv",
    "build/metal/source/rtl/flow_request.sv",
    "build/metal/source/rtl/hdr_extract.sv",
    "build/metal/source/rtl/palmas_clock_gate.sv",
    "build/metal/source/rtl/palmas_reset_port.sv",
    "build/metal/source/rtl/palmas_reset_sync.sv",
    "build/metal/source/rtl/palmas_sram_256x128.sv",
    "build/metal/source/rtl/palmas_sram_256x64.sv",
    "build/metal/source/rtl/palmas_toe.sv",
    "build/metal/source/rtl/reasm.sv",
    "build/metal/source/rtl/reasm_check.sv",
    "build/metal/source/rtl/reasm_commit.sv",
    "build/metal/source/rtl/reasm_context.sv",
    "build/metal/source/rtl/reasm_deliver.sv",
    "build/metal/source/rtl/reasm_pages.sv",
    "build/metal/source/rtl/reasm_read.sv",
    "build/metal/source/rtl/reasm_ring.sv",
    "build/metal/source/rtl/reasm_timeout.sv",
    "build/metal/source/rtl/reasm_write.sv",
    "build/metal/source/rtl/rx_fcs.sv",
    "build/metal/source/rtl/rx_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.739,
      "target_ns": 1.739
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palmas_toe_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/palmas_toe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sustained",
      "tests/cases/long",
      "tests/cases/mixed_no_credit",
      "tests/cases/errors",
      "tests/cases/fragments_no_credit",
      "tests/cases/reasm_limits",
      "tests/cases/commands_no_credit",
      "tests/cases/backpressure",
      "tests/cases/reset_core",
      "tests/cases/reset_cfg",
      "tests/cases/reset_fab",
      "tests/cases/random"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=long",
      "+test=mixed_no_credit",
      "+test=errors",
      "+test=fragments_no_credit",
      "+test=reasm_limits",
      "+test=commands_no_credit",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_fab",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/source/model/palmas_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/palmas_toe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
