# dm_tile, 1200 MHz speed grade: the compute clock at 0.833 ns; every other limit as at 1.0 GHz, outline unchanged
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
