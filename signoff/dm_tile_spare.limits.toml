# dm_tile with spare cells for metal-only ECOs: every limit of the power-recovered 1.0 GHz tile of release 1.3,
# its power goal included (standard-cell power at full load on the tile bench's vectors run)
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5

# outline frozen at RTL freeze: 111.672 x 57.240 um
[[goal]]
figure = "die_area_um2"
max = 6392.2

[power]
workload = "test=vectors"

# the goal of release 1.3: 90% of release 1.1's 13.1783 mW at TT on the vectors run
[[goal]]
figure = "power_mw"
max = 11.86
