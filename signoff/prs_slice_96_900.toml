include = "signoff/prs_slice_96_900.limits.toml"
design = "designs/prs_slice_96_900.json"

[files]
synth = "build/prs_slice_96_900/synth.v"
def = "build/prs_slice_96_900/final.def"
gds = "build/prs_slice_96_900/final.gds"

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

# Pin order for chip integration, committed with its generator (flow/handoff/pin_order.tcl)
[[rebuilt]]
committed = "handoff/base/prs_slice_96_900_pins.csv"
built = "build/handoff/base/prs_slice_96_900/prs_slice_96_900_pins.csv"
