{
  "top": "shiraz_wdb",
  "files": [
    "rtl/wdb_ahb_regs.sv",
    "rtl/wdb_cdc.sv",
    "rtl/wdb_channel.sv",
    "rtl/wdb_clock_gate.sv",
    "rtl/wdb_clock_invert.sv",
    "rtl/wdb_commit.sv",
    "rtl/wdb_counters.sv",
    "rtl/wdb_fill.sv",
    "rtl/wdb_ingress.sv",
    "rtl/wdb_lane.sv",
    "rtl/wdb_release.sv",
    "rtl/wdb_reset_sync.sv",
    "rtl/wdb_slot_table.sv",
    "rtl/wdb_sram_data.sv",
    "rtl/wdb_sram_mask.sv",
    "rtl/wdb_steer.sv",
    "rtl/wdb_sync.sv",
    "rtl/shiraz_wdb.sv"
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
      "tb/wdb_ref_model.sv",
      "tb/shiraz_wdb_tb.sv"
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
  "model": "tb/wdb_ref_model.sv",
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
