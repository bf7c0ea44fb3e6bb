kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.6

# Outline of the 900 MHz grade: the 96-register derivative's ceiling, so that the grade keeps that outline at 46% utilization
[[goal]]
figure = "die_area_um2"
max = 6500
