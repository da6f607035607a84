{
  "top": "dm_tile",
  "files": [
    "rtl/dm_pkg.sv",
    "rtl/dm_clkgate.sv",
    "rtl/dm_lockup.sv",
    "rtl/dm_step.sv",
    "rtl/dm_tile.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dm_tile_tb",
    "files": [
      "tb/dm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_vectors.hex"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=vectors",
      "+test=gaps",
      "+test=commit",
      "+test=disable",
      "+test=reset",
      "+test=quarter",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/floorplan.tcl",
    "sdc": [
      "sdc/dm_tile.sdc"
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
