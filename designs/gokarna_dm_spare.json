{
  "top": "gokarna_dm",
  "files": [
    "build/top_spare/src/rtl/dm_pkg.sv",
    "build/top_spare/src/rtl/dm_chan_pkg.sv",
    "build/top_spare/src/rtl/dm_clkgate.sv",
    "build/top_spare/src/rtl/dm_lockup.sv",
    "build/top_spare/src/rtl/dm_sync.sv",
    "build/top_spare/src/rtl/dm_step.sv",
    "build/top_spare/src/rtl/dm_tile.sv",
    "build/top_spare/src/rtl/dm_select.sv",
    "build/top_spare/src/rtl/dm_libram.sv",
    "build/top_spare/src/rtl/dm_ahb.sv",
    "build/top_spare/src/rtl/dm_fabric_link.sv",
    "build/top_spare/src/rtl/dm_feeder.sv",
    "build/top_spare/src/rtl/gokarna_dm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gokarna_dm_tb",
    "files": [
      "build/top_spare/src/tb/gokarna_dm_ref_pkg.sv",
      "build/top_spare/src/tb/gokarna_dm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/library.hex",
      "tests/cases/tile_vectors.hex"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=swap",
      "+test=sets",
      "+test=enables",
      "+test=creset",
      "+test=creset_sweep",
      "+test=freset",
      "+test=powerup",
      "+test=ahb",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "dm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/floorplan.tcl",
    "sdc": [
      "sdc/gokarna_dm.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
