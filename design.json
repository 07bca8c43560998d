{
  "top": "pibc",
  "files": [
    "rtl/pibc_pkg.sv",
    "rtl/stream_fifo.sv",
    "rtl/stream_reg.sv",
    "rtl/input_slice.sv",
    "rtl/tx_walk.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/hs_send.sv",
    "rtl/hs_receive.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/desc_in.sv",
    "rtl/resid_in.sv",
    "rtl/block_seq.sv",
    "rtl/pal_build.sv",
    "rtl/idx_write.sv",
    "rtl/idx_read.sv",
    "rtl/bv_check.sv",
    "rtl/ref_fetch.sv",
    "rtl/ref_align.sv",
    "rtl/recon.sv",
    "rtl/wb_stage.sv",
    "rtl/axi_port.sv",
    "rtl/apb_regs.sv",
    "rtl/pibc.sv"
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
      "tb/pibc_axi_slave.sv",
      "tb/pibc_clock_rule.sv",
      "tb/pibc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=palette",
      "+test=copy",
      "+test=pass",
      "+test=axi_error",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=workload",
      "+test=small",
      "+test=staging",
      "+test=stress",
      "+test=overhang",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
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
