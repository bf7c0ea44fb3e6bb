kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["rn_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["gr_*", "al_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["cm_*", "fl_*"]
modes = ["func"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_updates_per_cycle"
min = 24

# Outline of the 900 MHz grade: the 96-register derivative's ceiling, so that the grade keeps the L of that size
[[goal]]
figure = "die_area_um2"
max = 112400
