{
  "top": "ifu",
  "files": [
    "rtl/ifu_pkg.sv",
    "rtl/ifu_predecode.sv",
    "rtl/ifu_header_select.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_sync.sv",
    "rtl/ifu_reset_sync.sv",
    "rtl/ifu_sram_256x128.sv",
    "rtl/ifu_sram_256x64.sv",
    "rtl/ifu_sram_256x32.sv",
    "rtl/ifu_sram_64x256.sv",
    "rtl/ifu_regfile_128x64.sv",
    "rtl/ifu_fetch_addr.sv",
    "rtl/ifu_icache.sv",
    "rtl/ifu_fill.sv",
    "rtl/ifu_btb.sv",
    "rtl/ifu_bimodal.sv",
    "rtl/ifu_return_stack.sv",
    "rtl/ifu_loop_buffer.sv",
    "rtl/ifu_ibuf.sv",
    "rtl/ifu_aligner.sv",
    "rtl/ifu_expand.sv",
    "rtl/ifu_dispatch.sv",
    "rtl/ifu_load_return.sv",
    "rtl/ifu_ahb_regs.sv",
    "rtl/ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "model/ifu_model.sv",
      "tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=virus",
      "+test=redirect",
      "+test=miss",
      "+test=ahb",
      "+test=stall",
      "+test=reset",
      "+test=invalidate",
      "+test=illegal",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/ifu_spec.rst",
  "model": "model/ifu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ifu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_cache_ep_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A framework for verification of Program Control Unit of VLIW processors"
    ]
  }
}
