{
  "top": "pibc",
  "files": [
    "build/eco/src/rtl/pibc_pkg.sv",
    "build/eco/src/rtl/stream_fifo.sv",
    "build/eco/src/rtl/stream_reg.sv",
    "build/eco/src/rtl/input_slice.sv",
    "build/eco/src/rtl/tx_walk.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/hs_send.sv",
    "build/eco/src/rtl/hs_receive.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/sram_1r1w_128x64.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/desc_in.sv",
    "build/eco/src/rtl/resid_in.sv",
    "build/eco/src/rtl/block_seq.sv",
    "build/eco/src/rtl/pal_build.sv",
    "build/eco/src/rtl/idx_write.sv",
    "build/eco/src/rtl/idx_read.sv",
    "build/eco/src/rtl/bv_check.sv",
    "build/eco/src/rtl/ref_fetch.sv",
    "build/eco/src/rtl/ref_align.sv",
    "build/eco/src/rtl/recon.sv",
    "build/eco/src/rtl/wb_stage.sv",
    "build/eco/src/rtl/axi_port.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/pibc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    }
  ],
  "bench": {
    "top": "pibc_tb",
    "files": [
      "build/eco/src/tb/pibc_axi_slave.sv",
      "build/eco/src/tb/pibc_clock_rule.sv",
      "build/eco/src/tb/pibc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=palette +cases=build/eco/src/tests/cases",
      "+test=copy +cases=build/eco/src/tests/cases",
      "+test=pass +cases=build/eco/src/tests/cases",
      "+test=axi_error +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_apb +cases=build/eco/src/tests/cases",
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=small +cases=build/eco/src/tests/cases",
      "+test=staging +cases=build/eco/src/tests/cases",
      "+test=stress +cases=build/eco/src/tests/cases",
      "+test=overhang +cases=build/eco/src/tests/cases",
      "+test=reset_traffic +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/gen_cases.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "superblock_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
