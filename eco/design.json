{
  "top": "shiraz_wdb",
  "files": [
    "build/eco/src/rtl/wdb_ahb_regs.sv",
    "build/eco/src/rtl/wdb_cdc.sv",
    "build/eco/src/rtl/wdb_channel.sv",
    "build/eco/src/rtl/wdb_clock_gate.sv",
    "build/eco/src/rtl/wdb_clock_invert.sv",
    "build/eco/src/rtl/wdb_commit.sv",
    "build/eco/src/rtl/wdb_counters.sv",
    "build/eco/src/rtl/wdb_fill.sv",
    "build/eco/src/rtl/wdb_ingress.sv",
    "build/eco/src/rtl/wdb_lane.sv",
    "build/eco/src/rtl/wdb_release.sv",
    "build/eco/src/rtl/wdb_reset_sync.sv",
    "build/eco/src/rtl/wdb_slot_table.sv",
    "build/eco/src/rtl/wdb_sram_data.sv",
    "build/eco/src/rtl/wdb_sram_mask.sv",
    "build/eco/src/rtl/wdb_steer.sv",
    "build/eco/src/rtl/wdb_sync.sv",
    "build/eco/src/rtl/shiraz_wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shiraz_wdb_tb",
    "files": [
      "build/eco/src/tb/wdb_ref_model.sv",
      "build/eco/src/tb/shiraz_wdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=collisions",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=resets +seed=2",
      "+test=backpressure +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/wdb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shiraz_wdb.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
