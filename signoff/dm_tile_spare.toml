# Release 1.4 base: the power-recovered 1.0 GHz tile with spare-cell islands (make spare-tile-final), built apart in build/tile_spare
include = "signoff/dm_tile_spare.limits.toml"
design = "designs/dm_tile_spare.json"

[files]
synth = "build/tile_spare/synth/dm_tile.v"
def = "build/tile_spare/final.def"
gds = "build/tile_spare/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dm_tile.sdc"]
vars = { DM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dm_tile.sdc"]
vars = { DM_MODE = "shift" }

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

[[allow]]
what = "latch"
names = ["*u_lockup*"]
reason = "a lockup latch ends each scan chain on its launching clock"

# the bars on the bench's mutants, as the 1.0 GHz tile meets them: 30 of 30 and 20 of 20
[[goal]]
figure = "mutants_percent"
min = 100

[[goal]]
figure = "control_mutants_percent"
min = 100
