kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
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

# Outline of the 96-register derivative: 46% utilization gives about 6,200 um2, and the ceiling leaves 5% for its derivation
[[goal]]
figure = "die_area_um2"
max = 6500
