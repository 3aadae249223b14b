{
  "top": "sac_slice",
  "files": [
    "rtl/sac_slice.v",
    "rtl/sac_slice_tag.v",
    "rtl/sac_slice_data.v",
    "rtl/sac_slice_rmw.v",
    "rtl/sac_slice_wb.v",
    "rtl/sac_slice_ctl.v",
    "rtl/sac_sram_256x128.v",
    "rtl/sac_sram_64x28.v"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sac_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/sac_top.v",
      "rtl/sac_intake*.v",
      "rtl/sac_park*.v",
      "rtl/sac_axi.v",
      "rtl/sac_fill.v",
      "rtl/sac_merge.v",
      "rtl/sac_regs.v",
      "rtl/sac_tap.v",
      "rtl/sac_mbist.v",
      "rtl/sac_sram_256x64.v",
      "rtl/sac_sram_64x256.v",
      "rtl/sac_clock_gate.v",
      "rtl/sac_clock_mux.v",
      "rtl/sac_sync.v",
      "rtl/sac_reset_sync.v",
      "model/sac_model.sv",
      "tb/sac_tb*.sv"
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.tcl",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
