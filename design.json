{
  "top": "palmas_toe",
  "files": [
    "rtl/palmas_pkg.sv",
    "rtl/reasm_pkg.sv",
    "rtl/cfg_regs.sv",
    "rtl/csum_unit.sv",
    "rtl/csum_unit_compress.sv",
    "rtl/ctx_engine.sv",
    "rtl/ctx_engine_fifo.sv",
    "rtl/egress.sv",
    "rtl/egress_align.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress_lines.sv",
    "rtl/egress_order.sv",
    "rtl/egress_port.sv",
    "rtl/fbus_stage.sv",
    "rtl/flow_cmd.sv",
    "rtl/flow_hash.sv",
    "rtl/flow_lookup.sv",
    "rtl/flow_request.sv",
    "rtl/hdr_extract.sv",
    "rtl/palmas_clock_gate.sv",
    "rtl/palmas_reset_port.sv",
    "rtl/palmas_reset_sync.sv",
    "rtl/palmas_sram_256x128.sv",
    "rtl/palmas_sram_256x64.sv",
    "rtl/palmas_toe.sv",
    "rtl/reasm.sv",
    "rtl/reasm_check.sv",
    "rtl/reasm_commit.sv",
    "rtl/reasm_context.sv",
    "rtl/reasm_deliver.sv",
    "rtl/reasm_pages.sv",
    "rtl/reasm_read.sv",
    "rtl/reasm_ring.sv",
    "rtl/reasm_timeout.sv",
    "rtl/reasm_write.sv",
    "rtl/rx_fcs.sv",
    "rtl/rx_ingress.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=long",
      "+test=mixed",
      "+test=errors",
      "+test=fragments",
      "+test=reasm_limits",
      "+test=commands",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_fab",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/palmas_model.py",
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
