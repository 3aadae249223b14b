{
  "top": "sac_top",
  "files": [
    "build/eco1/source/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sac_tb",
    "files": [
      "model/sac_model.sv",
      "build/eco1/source/tb/sac_tb*.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=hot",
      "+test=evict",
      "+test=race",
      "+test=slverr",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=regs +sram_fault=u_slice0,u_lane3 +sram_fault_addr=200",
      "+test=bistfault +sram_fault=u_slice0,u_lane1 +sram_fault_addr=200 +sram_fault2=u_slice0,u_lane2 +sram_fault2_addr=201",
      "+test=directed +sram_fault=u_fill +sram_fault_addr=63 +sram_upset=u_slice0,u_tag0 +sram_glitch=u_slice0,u_tag1 +sram_upset_addr=20 +sram_upset_bit=14 +sram_upset_write=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sac_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_64x256",
    "sac_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Survey on Security and Privacy of Emerging Non-Volatile Memory, section 2.1",
      "Non-Volatile Memory Renaming for Safe Batteryless Computing, section 2.2"
    ]
  }
}
