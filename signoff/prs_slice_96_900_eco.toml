include = "signoff/prs_slice_96_900.limits.toml"
design = "designs/prs_slice_96_900_eco.json"

# The gate-level bench of the synthesized ECO netlist compiles as one 12 MB C++ file, which took 58 of the
# 60 minutes that the default patience allows on an idle machine and timed out under load.
patience = 5

[files]
synth = "build/prs_slice_96_900_eco/synth.v"
def = "build/prs_slice_96_900_eco/final.def"
gds = "build/prs_slice_96_900_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_slice_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_slice_900_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The offer hold loop: every offer flag out early, the group flag back late. These stand ahead of the
# req_* and rsp_* entries because the first entry that names a port sets its budget.
[[timing.port]]
name = ["req_group_valid"]
modes = ["func"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = ["rsp_offer_valid"]
modes = ["func"]
output_ns = [0.0, 0.90]

# Slice port budgets, from the grant-path split at 1,111 ps (Bagpipe-PRS specification, 900 MHz grade).
# The commit lanes arrive later than the other requests, so their entry stands first.
[[timing.port]]
name = ["req_commit_valid*", "req_commit_index*"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["req_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["rsp_grant_ok*"]
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.60]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched in the layout flow"

# What the ECO keeps from the routed base slice, and the ECO's own targets (Bagpipe-PRS requirements, ECO)
[frozen]
start = "build/prs_slice_96_900/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the change must go in through the metal layers alone if it is approved after the base masks are made, so it takes spare cells of the base and leaves every cell, filler and tap where it was, its retired cells tied off; the clock tree keeps its cells, places and sinks"

# The change takes spares, so no cell is added, removed or moved; the ECO report counts the spares
# taken against the ECO's limit of 150 gates and a few flops.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Pin order for chip integration, committed with its generator (flow/handoff/pin_order.tcl)
[[rebuilt]]
committed = "handoff/eco/prs_slice_96_900_pins.csv"
built = "build/handoff/eco/prs_slice_96_900/prs_slice_96_900_pins.csv"
