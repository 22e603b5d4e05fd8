{
  "top": "andijan_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/andijan_lsu.sv",
    "rtl/lsu_agen.sv",
    "rtl/lsu_ahb.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_ram_clock_gate.sv",
    "rtl/lsu_csr.sv",
    "rtl/lsu_data.sv",
    "rtl/lsu_gather_buf.sv",
    "rtl/lsu_issue.sv",
    "rtl/lsu_l2_port.sv",
    "rtl/lsu_lcb.sv",
    "rtl/lsu_load_align.sv",
    "rtl/lsu_miss.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_resp.sv",
    "rtl/lsu_sram_128x64.sv",
    "rtl/lsu_sram_256x64.sv",
    "rtl/lsu_store_align.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_tags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "l2_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "andijan_lsu_tb",
    "files": [
      "model/lsu_ref_pkg.sv",
      "tb/lsu_l2_model.sv",
      "tb/andijan_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=gather",
      "+test=l2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=random +seeds=1-3",
      "+test=victim_error,crossing_error",
      "+test=reset_overlap",
      "+test=fabric_reset_csr",
      "+test=release_1_2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_gbps",
    "claimed": 14.4
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Split line buffer and packing buffer for SIMD processors"
    ]
  }
}
