{
  "top": "nnt_slice",
  "files": [
    "rtl/nnt_reset_sync.sv",
    "rtl/nnt_reset_edge.sv",
    "rtl/nnt_sync.sv",
    "rtl/nnt_clock_gate.sv",
    "rtl/nnt_sram_512x64.sv",
    "rtl/nnt_sram_256x16.sv",
    "rtl/nnt_async_fifo.sv",
    "rtl/nnt_ahb_slave.sv",
    "rtl/nnt_ahb_bridge.sv",
    "rtl/nnt_regs.sv",
    "rtl/nnt_bist.sv",
    "rtl/nnt_preproc.sv",
    "rtl/nnt_input.sv",
    "rtl/nnt_mem_port.sv",
    "rtl/nnt_weight_bank.sv",
    "rtl/nnt_lane.sv",
    "rtl/nnt_act_store.sv",
    "rtl/nnt_softmax.sv",
    "rtl/nnt_head.sv",
    "rtl/nnt_output.sv",
    "rtl/nnt_sequencer.sv",
    "rtl/nnt_engine.sv",
    "rtl/nnt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.86,
      "target_ns": 7.86
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nnt_slice_tb",
    "files": [
      "tb/nnt_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=phases+drops+traffic_cuts+reset_cuts",
      "+test=disable+resets+release_alone",
      "+test=edge+release_core_first",
      "+test=memory+release_ahb_first",
      "+test=bist+bist_reset+bist_level+bist_cut",
      "+test=bist_fault +sram_fault=group[0],group[1],group[2],group[3],group[4],group[5],group[6],group[7],table[0],table[1],recip +sram_fault_bit=13 +sram_fault_value=1,0 +sram_fault_cycles=600:1500,1600:2500",
      "+test=random+reset_cuts +reset_seed=2",
      "+test=shifts_a+reset_cuts +reset_seed=3",
      "+test=shifts_b"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nnt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
