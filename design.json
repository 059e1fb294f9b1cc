{
  "top": "bigfork_ilf",
  "files": [
    "rtl/ilf_pkg.sv",
    "rtl/bigfork_ilf.sv",
    "rtl/clock_gate.sv",
    "rtl/ilf_bist.sv",
    "rtl/ilf_bs.sv",
    "rtl/ilf_deblock.sv",
    "rtl/ilf_edge.sv",
    "rtl/ilf_edge_chroma_lane.sv",
    "rtl/ilf_edge_luma_lane.sv",
    "rtl/ilf_fifo.sv",
    "rtl/ilf_input.sv",
    "rtl/ilf_linebuf.sv",
    "rtl/ilf_offset.sv",
    "rtl/ilf_output.sv",
    "rtl/ilf_regs.sv",
    "rtl/ilf_reset.sv",
    "rtl/ilf_sao.sv",
    "rtl/ilf_sao_lane.sv",
    "rtl/ilf_sequencer.sv",
    "rtl/ilf_side.sv",
    "rtl/ilf_window.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_collar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bigfork_ilf_tb",
    "files": [
      "tb/models/bist_fault_pkg.sv",
      "tb/bigfork_ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_refused",
      "+test=reset",
      "+test=regs",
      "+test=stress +seed=3",
      "+test=wide +seed=4",
      "+test=grading +seed=5",
      "+test=sao_rows +seed=6",
      "+test=ctu_edges +seed=7",
      "+test=stray +seed=8",
      "+test=corners +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ilf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_unit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AVS3 video standard (T/AI 109.2), deblocking filter and sample adaptive offset clauses"
    ]
  }
}
