kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.4

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 14300
