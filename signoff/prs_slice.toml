include = "signoff/prs_slice.limits.toml"
design = "designs/prs_slice.json"

[files]
synth = "build/prs_slice/synth.v"
def = "build/prs_slice/final.def"
gds = "build/prs_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The offer hold loop: every offer flag out early, the group flag back late. These stand ahead of the
# req_* and rsp_* entries because the first entry that names a port sets its budget.
[[timing.port]]
name = ["req_group_valid"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["rsp_offer_valid"]
modes = ["func"]
output_ns = [0.0, 0.94]

# Slice port budgets, from the grant-path split (Bagpipe-PRS specification, Grant path budget)
[[timing.port]]
name = ["req_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["rsp_grant_ok*"]
modes = ["func"]
output_ns = [0.0, 0.36]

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

# Pin order for chip integration, committed with its generator (flow/handoff/pin_order.tcl)
[[rebuilt]]
committed = "handoff/base/prs_slice_pins.csv"
built = "build/handoff/base/prs_slice/prs_slice_pins.csv"
