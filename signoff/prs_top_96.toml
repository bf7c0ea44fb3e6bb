include = "signoff/prs_top_96.limits.toml"
design = "designs/prs_top_96.json"
patience = 4

[files]
synth = "build/prs_top_96/synth.v"
def = "build/prs_top_96/final.def"
gds = "build/prs_top_96/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "prs_slice"
lef = "build/prs_top_96/slice/prs_slice.lef"
gds = "build/prs_slice_96/final.gds"
lib = { slow = "build/prs_top_96/slice/prs_slice_SS.lib", typical = "build/prs_top_96/slice/prs_slice_TT.lib", fast = "build/prs_top_96/slice/prs_slice_FF.lib" }
report = "build/signoff/prs_slice_96/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched in the layout flow"

# Register-port handshake (Bagpipe-PRS specification, Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q*"]
reason = "the request level crosses to core_clk through the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.access_acknowledge*"]
reason = "the acknowledge level returns to rp_clk through the two-flop synchronizer u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_write*", "u_regport.access_address*"]
reason = "write, address and write data load only at the edge that raises request_q and have no reset, so they hold until the next accepted request, also while an access abandoned by rp_rst_n can still start on the core side, and the core side reads them only once u_request_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data_q*"]
reason = "the read data loads only at the edge that raises access_acknowledge and holds until the request falls, rp_rdata loads it only once u_acknowledge_sync has passed the acknowledge, and the core side clears it in reset only after the rp_clk side has stopped taking it"

# Resets (Bagpipe-PRS specification, Reset)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rp_rst_n"]
reason = "each reset is asserted asynchronously and released through prs_reset_sync in every domain that it clears; rp_rst_n clears both halves of the register-port handshake, whose core_clk side is released only after the rp_clk side (Bagpipe-PRS specification, Reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rp_reset_sync.reset_q*"]
reason = "the rp_clk side's synchronized reset reaches the core_clk side of the handshake as a level through the first two stages of u_handshake_reset_sync, which rp_rst_n also clears"

# Register-port bits that no register takes (Bagpipe-PRS interface, Registers)
[[allow]]
what = "unread_input"
names = ["rp_addr[0]", "rp_addr[1]", "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]",
    "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]",
    "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]",
    "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]",
    "rp_wdata[30]", "rp_wdata[31]"]
reason = "addresses are byte addresses of 32-bit registers, so bits 1 and 0 are ignored, and no register takes write data above bit 3"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while core_clk is low, hands each chain from the top's flip-flops into a slice"

# Feed points at the bumps on the M9 straps, one VDD and one VSS bump in each 50 um square, each a
# 16 um pad over two straps of its net that meets each at five points (Bagpipe-PRS specification,
# Physical plan)
[power]
# 32 bumps of each supply, written by flow/prs_top/bumps.tcl
sources.VDD = [
    ["M9", 30.140, 17.000],
    ["M9", 30.140, 21.000],
    ["M9", 30.140, 25.000],
    ["M9", 30.140, 29.000],
    ["M9", 30.140, 33.000],
    ["M9", 19.340, 17.000],
    ["M9", 19.340, 21.000],
    ["M9", 19.340, 25.000],
    ["M9", 19.340, 29.000],
    ["M9", 19.340, 33.000],
    ["M9", 73.340, 17.000],
    ["M9", 73.340, 21.000],
    ["M9", 73.340, 25.000],
    ["M9", 73.340, 29.000],
    ["M9", 73.340, 33.000],
    ["M9", 84.140, 17.000],
    ["M9", 84.140, 21.000],
    ["M9", 84.140, 25.000],
    ["M9", 84.140, 29.000],
    ["M9", 84.140, 33.000],
    ["M9", 127.340, 17.000],
    ["M9", 127.340, 21.000],
    ["M9", 127.340, 25.000],
    ["M9", 127.340, 29.000],
    ["M9", 127.340, 33.000],
    ["M9", 116.540, 17.000],
    ["M9", 116.540, 21.000],
    ["M9", 116.540, 25.000],
    ["M9", 116.540, 29.000],
    ["M9", 116.540, 33.000],
    ["M9", 170.540, 17.000],
    ["M9", 170.540, 21.000],
    ["M9", 170.540, 25.000],
    ["M9", 170.540, 29.000],
    ["M9", 170.540, 33.000],
    ["M9", 181.340, 17.000],
    ["M9", 181.340, 21.000],
    ["M9", 181.340, 25.000],
    ["M9", 181.340, 29.000],
    ["M9", 181.340, 33.000],
    ["M9", 224.540, 17.000],
    ["M9", 224.540, 21.000],
    ["M9", 224.540, 25.000],
    ["M9", 224.540, 29.000],
    ["M9", 224.540, 33.000],
    ["M9", 235.340, 17.000],
    ["M9", 235.340, 21.000],
    ["M9", 235.340, 25.000],
    ["M9", 235.340, 29.000],
    ["M9", 235.340, 33.000],
    ["M9", 278.540, 17.000],
    ["M9", 278.540, 21.000],
    ["M9", 278.540, 25.000],
    ["M9", 278.540, 29.000],
    ["M9", 278.540, 33.000],
    ["M9", 267.740, 17.000],
    ["M9", 267.740, 21.000],
    ["M9", 267.740, 25.000],
    ["M9", 267.740, 29.000],
    ["M9", 267.740, 33.000],
    ["M9", 321.740, 17.000],
    ["M9", 321.740, 21.000],
    ["M9", 321.740, 25.000],
    ["M9", 321.740, 29.000],
    ["M9", 321.740, 33.000],
    ["M9", 332.540, 17.000],
    ["M9", 332.540, 21.000],
    ["M9", 332.540, 25.000],
    ["M9", 332.540, 29.000],
    ["M9", 332.540, 33.000],
    ["M9", 375.740, 17.000],
    ["M9", 375.740, 21.000],
    ["M9", 375.740, 25.000],
    ["M9", 375.740, 29.000],
    ["M9", 375.740, 33.000],
    ["M9", 364.940, 17.000],
    ["M9", 364.940, 21.000],
    ["M9", 364.940, 25.000],
    ["M9", 364.940, 29.000],
    ["M9", 364.940, 33.000],
    ["M9", 30.140, 67.000],
    ["M9", 30.140, 71.000],
    ["M9", 30.140, 75.000],
    ["M9", 30.140, 79.000],
    ["M9", 30.140, 83.000],
    ["M9", 19.340, 67.000],
    ["M9", 19.340, 71.000],
    ["M9", 19.340, 75.000],
    ["M9", 19.340, 79.000],
    ["M9", 19.340, 83.000],
    ["M9", 73.340, 67.000],
    ["M9", 73.340, 71.000],
    ["M9", 73.340, 75.000],
    ["M9", 73.340, 79.000],
    ["M9", 73.340, 83.000],
    ["M9", 84.140, 67.000],
    ["M9", 84.140, 71.000],
    ["M9", 84.140, 75.000],
    ["M9", 84.140, 79.000],
    ["M9", 84.140, 83.000],
    ["M9", 127.340, 67.000],
    ["M9", 127.340, 71.000],
    ["M9", 127.340, 75.000],
    ["M9", 127.340, 79.000],
    ["M9", 127.340, 83.000],
    ["M9", 116.540, 67.000],
    ["M9", 116.540, 71.000],
    ["M9", 116.540, 75.000],
    ["M9", 116.540, 79.000],
    ["M9", 116.540, 83.000],
    ["M9", 170.540, 67.000],
    ["M9", 170.540, 71.000],
    ["M9", 170.540, 75.000],
    ["M9", 170.540, 79.000],
    ["M9", 170.540, 83.000],
    ["M9", 181.340, 67.000],
    ["M9", 181.340, 71.000],
    ["M9", 181.340, 75.000],
    ["M9", 181.340, 79.000],
    ["M9", 181.340, 83.000],
    ["M9", 224.540, 67.000],
    ["M9", 224.540, 71.000],
    ["M9", 224.540, 75.000],
    ["M9", 224.540, 79.000],
    ["M9", 224.540, 83.000],
    ["M9", 235.340, 67.000],
    ["M9", 235.340, 71.000],
    ["M9", 235.340, 75.000],
    ["M9", 235.340, 79.000],
    ["M9", 235.340, 83.000],
    ["M9", 278.540, 67.000],
    ["M9", 278.540, 71.000],
    ["M9", 278.540, 75.000],
    ["M9", 278.540, 79.000],
    ["M9", 278.540, 83.000],
    ["M9", 267.740, 67.000],
    ["M9", 267.740, 71.000],
    ["M9", 267.740, 75.000],
    ["M9", 267.740, 79.000],
    ["M9", 267.740, 83.000],
    ["M9", 321.740, 67.000],
    ["M9", 321.740, 71.000],
    ["M9", 321.740, 75.000],
    ["M9", 321.740, 79.000],
    ["M9", 321.740, 83.000],
    ["M9", 332.540, 67.000],
    ["M9", 332.540, 71.000],
    ["M9", 332.540, 75.000],
    ["M9", 332.540, 79.000],
    ["M9", 332.540, 83.000],
    ["M9", 375.740, 67.000],
    ["M9", 375.740, 71.000],
    ["M9", 375.740, 75.000],
    ["M9", 375.740, 79.000],
    ["M9", 375.740, 83.000],
    ["M9", 364.940, 67.000],
    ["M9", 364.940, 71.000],
    ["M9", 364.940, 75.000],
    ["M9", 364.940, 79.000],
    ["M9", 364.940, 83.000],
    ["M9", 30.140, 117.000],
    ["M9", 30.140, 121.000],
    ["M9", 30.140, 125.000],
    ["M9", 30.140, 129.000],
    ["M9", 30.140, 133.000],
    ["M9", 19.340, 117.000],
    ["M9", 19.340, 121.000],
    ["M9", 19.340, 125.000],
    ["M9", 19.340, 129.000],
    ["M9", 19.340, 133.000],
    ["M9", 73.340, 117.000],
    ["M9", 73.340, 121.000],
    ["M9", 73.340, 125.000],
    ["M9", 73.340, 129.000],
    ["M9", 73.340, 133.000],
    ["M9", 84.140, 117.000],
    ["M9", 84.140, 121.000],
    ["M9", 84.140, 125.000],
    ["M9", 84.140, 129.000],
    ["M9", 84.140, 133.000],
    ["M9", 127.340, 117.000],
    ["M9", 127.340, 121.000],
    ["M9", 127.340, 125.000],
    ["M9", 127.340, 129.000],
    ["M9", 127.340, 133.000],
    ["M9", 116.540, 117.000],
    ["M9", 116.540, 121.000],
    ["M9", 116.540, 125.000],
    ["M9", 116.540, 129.000],
    ["M9", 116.540, 133.000],
    ["M9", 170.540, 117.000],
    ["M9", 170.540, 121.000],
    ["M9", 170.540, 125.000],
    ["M9", 170.540, 129.000],
    ["M9", 170.540, 133.000],
    ["M9", 181.340, 117.000],
    ["M9", 181.340, 121.000],
    ["M9", 181.340, 125.000],
    ["M9", 181.340, 129.000],
    ["M9", 181.340, 133.000],
    ["M9", 224.540, 117.000],
    ["M9", 224.540, 121.000],
    ["M9", 224.540, 125.000],
    ["M9", 224.540, 129.000],
    ["M9", 224.540, 131.840],
    ["M9", 235.340, 117.000],
    ["M9", 235.340, 121.000],
    ["M9", 235.340, 125.000],
    ["M9", 235.340, 129.000],
    ["M9", 235.340, 131.840],
    ["M9", 278.540, 117.000],
    ["M9", 278.540, 121.000],
    ["M9", 278.540, 125.000],
    ["M9", 278.540, 129.000],
    ["M9", 278.540, 131.840],
    ["M9", 267.740, 117.000],
    ["M9", 267.740, 121.000],
    ["M9", 267.740, 125.000],
    ["M9", 267.740, 129.000],
    ["M9", 267.740, 131.840],
    ["M9", 321.740, 117.000],
    ["M9", 321.740, 121.000],
    ["M9", 321.740, 125.000],
    ["M9", 321.740, 129.000],
    ["M9", 321.740, 131.840],
    ["M9", 332.540, 117.000],
    ["M9", 332.540, 121.000],
    ["M9", 332.540, 125.000],
    ["M9", 332.540, 129.000],
    ["M9", 332.540, 131.840],
    ["M9", 375.740, 117.000],
    ["M9", 375.740, 121.000],
    ["M9", 375.740, 125.000],
    ["M9", 375.740, 129.000],
    ["M9", 375.740, 131.840],
    ["M9", 364.940, 117.000],
    ["M9", 364.940, 121.000],
    ["M9", 364.940, 125.000],
    ["M9", 364.940, 129.000],
    ["M9", 364.940, 131.840],
    ["M9", 30.140, 167.000],
    ["M9", 30.140, 171.000],
    ["M9", 30.140, 175.000],
    ["M9", 30.140, 179.000],
    ["M9", 30.140, 183.000],
    ["M9", 19.340, 167.000],
    ["M9", 19.340, 171.000],
    ["M9", 19.340, 175.000],
    ["M9", 19.340, 179.000],
    ["M9", 19.340, 183.000],
    ["M9", 73.340, 167.000],
    ["M9", 73.340, 171.000],
    ["M9", 73.340, 175.000],
    ["M9", 73.340, 179.000],
    ["M9", 73.340, 183.000],
    ["M9", 84.140, 167.000],
    ["M9", 84.140, 171.000],
    ["M9", 84.140, 175.000],
    ["M9", 84.140, 179.000],
    ["M9", 84.140, 183.000],
    ["M9", 127.340, 167.000],
    ["M9", 127.340, 171.000],
    ["M9", 127.340, 175.000],
    ["M9", 127.340, 179.000],
    ["M9", 127.340, 183.000],
    ["M9", 116.540, 167.000],
    ["M9", 116.540, 171.000],
    ["M9", 116.540, 175.000],
    ["M9", 116.540, 179.000],
    ["M9", 116.540, 183.000],
    ["M9", 170.540, 167.000],
    ["M9", 170.540, 171.000],
    ["M9", 170.540, 175.000],
    ["M9", 170.540, 179.000],
    ["M9", 170.540, 183.000],
    ["M9", 181.340, 167.000],
    ["M9", 181.340, 171.000],
    ["M9", 181.340, 175.000],
    ["M9", 181.340, 179.000],
    ["M9", 181.340, 183.000],
    ["M9", 30.140, 217.000],
    ["M9", 30.140, 221.000],
    ["M9", 30.140, 225.000],
    ["M9", 30.140, 229.000],
    ["M9", 30.140, 233.000],
    ["M9", 19.340, 217.000],
    ["M9", 19.340, 221.000],
    ["M9", 19.340, 225.000],
    ["M9", 19.340, 229.000],
    ["M9", 19.340, 233.000],
    ["M9", 73.340, 217.000],
    ["M9", 73.340, 221.000],
    ["M9", 73.340, 225.000],
    ["M9", 73.340, 229.000],
    ["M9", 73.340, 233.000],
    ["M9", 84.140, 217.000],
    ["M9", 84.140, 221.000],
    ["M9", 84.140, 225.000],
    ["M9", 84.140, 229.000],
    ["M9", 84.140, 233.000],
    ["M9", 127.340, 217.000],
    ["M9", 127.340, 221.000],
    ["M9", 127.340, 225.000],
    ["M9", 127.340, 229.000],
    ["M9", 127.340, 233.000],
    ["M9", 116.540, 217.000],
    ["M9", 116.540, 221.000],
    ["M9", 116.540, 225.000],
    ["M9", 116.540, 229.000],
    ["M9", 116.540, 233.000],
    ["M9", 170.540, 217.000],
    ["M9", 170.540, 221.000],
    ["M9", 170.540, 225.000],
    ["M9", 170.540, 229.000],
    ["M9", 170.540, 233.000],
    ["M9", 181.340, 217.000],
    ["M9", 181.340, 221.000],
    ["M9", 181.340, 225.000],
    ["M9", 181.340, 229.000],
    ["M9", 181.340, 233.000],
]
sources.VSS = [
    ["M9", 27.540, 17.000],
    ["M9", 27.540, 21.000],
    ["M9", 27.540, 25.000],
    ["M9", 27.540, 29.000],
    ["M9", 27.540, 33.000],
    ["M9", 16.740, 17.000],
    ["M9", 16.740, 21.000],
    ["M9", 16.740, 25.000],
    ["M9", 16.740, 29.000],
    ["M9", 16.740, 33.000],
    ["M9", 70.740, 17.000],
    ["M9", 70.740, 21.000],
    ["M9", 70.740, 25.000],
    ["M9", 70.740, 29.000],
    ["M9", 70.740, 33.000],
    ["M9", 81.540, 17.000],
    ["M9", 81.540, 21.000],
    ["M9", 81.540, 25.000],
    ["M9", 81.540, 29.000],
    ["M9", 81.540, 33.000],
    ["M9", 124.740, 17.000],
    ["M9", 124.740, 21.000],
    ["M9", 124.740, 25.000],
    ["M9", 124.740, 29.000],
    ["M9", 124.740, 33.000],
    ["M9", 135.540, 17.000],
    ["M9", 135.540, 21.000],
    ["M9", 135.540, 25.000],
    ["M9", 135.540, 29.000],
    ["M9", 135.540, 33.000],
    ["M9", 178.740, 17.000],
    ["M9", 178.740, 21.000],
    ["M9", 178.740, 25.000],
    ["M9", 178.740, 29.000],
    ["M9", 178.740, 33.000],
    ["M9", 167.940, 17.000],
    ["M9", 167.940, 21.000],
    ["M9", 167.940, 25.000],
    ["M9", 167.940, 29.000],
    ["M9", 167.940, 33.000],
    ["M9", 221.940, 17.000],
    ["M9", 221.940, 21.000],
    ["M9", 221.940, 25.000],
    ["M9", 221.940, 29.000],
    ["M9", 221.940, 33.000],
    ["M9", 232.740, 17.000],
    ["M9", 232.740, 21.000],
    ["M9", 232.740, 25.000],
    ["M9", 232.740, 29.000],
    ["M9", 232.740, 33.000],
    ["M9", 275.940, 17.000],
    ["M9", 275.940, 21.000],
    ["M9", 275.940, 25.000],
    ["M9", 275.940, 29.000],
    ["M9", 275.940, 33.000],
    ["M9", 265.140, 17.000],
    ["M9", 265.140, 21.000],
    ["M9", 265.140, 25.000],
    ["M9", 265.140, 29.000],
    ["M9", 265.140, 33.000],
    ["M9", 329.940, 17.000],
    ["M9", 329.940, 21.000],
    ["M9", 329.940, 25.000],
    ["M9", 329.940, 29.000],
    ["M9", 329.940, 33.000],
    ["M9", 319.140, 17.000],
    ["M9", 319.140, 21.000],
    ["M9", 319.140, 25.000],
    ["M9", 319.140, 29.000],
    ["M9", 319.140, 33.000],
    ["M9", 373.140, 17.000],
    ["M9", 373.140, 21.000],
    ["M9", 373.140, 25.000],
    ["M9", 373.140, 29.000],
    ["M9", 373.140, 33.000],
    ["M9", 383.940, 17.000],
    ["M9", 383.940, 21.000],
    ["M9", 383.940, 25.000],
    ["M9", 383.940, 29.000],
    ["M9", 383.940, 33.000],
    ["M9", 27.540, 67.000],
    ["M9", 27.540, 71.000],
    ["M9", 27.540, 75.000],
    ["M9", 27.540, 79.000],
    ["M9", 27.540, 83.000],
    ["M9", 16.740, 67.000],
    ["M9", 16.740, 71.000],
    ["M9", 16.740, 75.000],
    ["M9", 16.740, 79.000],
    ["M9", 16.740, 83.000],
    ["M9", 70.740, 67.000],
    ["M9", 70.740, 71.000],
    ["M9", 70.740, 75.000],
    ["M9", 70.740, 79.000],
    ["M9", 70.740, 83.000],
    ["M9", 81.540, 67.000],
    ["M9", 81.540, 71.000],
    ["M9", 81.540, 75.000],
    ["M9", 81.540, 79.000],
    ["M9", 81.540, 83.000],
    ["M9", 124.740, 67.000],
    ["M9", 124.740, 71.000],
    ["M9", 124.740, 75.000],
    ["M9", 124.740, 79.000],
    ["M9", 124.740, 83.000],
    ["M9", 135.540, 67.000],
    ["M9", 135.540, 71.000],
    ["M9", 135.540, 75.000],
    ["M9", 135.540, 79.000],
    ["M9", 135.540, 83.000],
    ["M9", 178.740, 67.000],
    ["M9", 178.740, 71.000],
    ["M9", 178.740, 75.000],
    ["M9", 178.740, 79.000],
    ["M9", 178.740, 83.000],
    ["M9", 167.940, 67.000],
    ["M9", 167.940, 71.000],
    ["M9", 167.940, 75.000],
    ["M9", 167.940, 79.000],
    ["M9", 167.940, 83.000],
    ["M9", 221.940, 67.000],
    ["M9", 221.940, 71.000],
    ["M9", 221.940, 75.000],
    ["M9", 221.940, 79.000],
    ["M9", 221.940, 83.000],
    ["M9", 232.740, 67.000],
    ["M9", 232.740, 71.000],
    ["M9", 232.740, 75.000],
    ["M9", 232.740, 79.000],
    ["M9", 232.740, 83.000],
    ["M9", 275.940, 67.000],
    ["M9", 275.940, 71.000],
    ["M9", 275.940, 75.000],
    ["M9", 275.940, 79.000],
    ["M9", 275.940, 83.000],
    ["M9", 265.140, 67.000],
    ["M9", 265.140, 71.000],
    ["M9", 265.140, 75.000],
    ["M9", 265.140, 79.000],
    ["M9", 265.140, 83.000],
    ["M9", 329.940, 67.000],
    ["M9", 329.940, 71.000],
    ["M9", 329.940, 75.000],
    ["M9", 329.940, 79.000],
    ["M9", 329.940, 83.000],
    ["M9", 319.140, 67.000],
    ["M9", 319.140, 71.000],
    ["M9", 319.140, 75.000],
    ["M9", 319.140, 79.000],
    ["M9", 319.140, 83.000],
    ["M9", 373.140, 67.000],
    ["M9", 373.140, 71.000],
    ["M9", 373.140, 75.000],
    ["M9", 373.140, 79.000],
    ["M9", 373.140, 83.000],
    ["M9", 383.940, 67.000],
    ["M9", 383.940, 71.000],
    ["M9", 383.940, 75.000],
    ["M9", 383.940, 79.000],
    ["M9", 383.940, 83.000],
    ["M9", 27.540, 117.000],
    ["M9", 27.540, 121.000],
    ["M9", 27.540, 125.000],
    ["M9", 27.540, 129.000],
    ["M9", 27.540, 133.000],
    ["M9", 16.740, 117.000],
    ["M9", 16.740, 121.000],
    ["M9", 16.740, 125.000],
    ["M9", 16.740, 129.000],
    ["M9", 16.740, 133.000],
    ["M9", 70.740, 117.000],
    ["M9", 70.740, 121.000],
    ["M9", 70.740, 125.000],
    ["M9", 70.740, 129.000],
    ["M9", 70.740, 133.000],
    ["M9", 81.540, 117.000],
    ["M9", 81.540, 121.000],
    ["M9", 81.540, 125.000],
    ["M9", 81.540, 129.000],
    ["M9", 81.540, 133.000],
    ["M9", 124.740, 117.000],
    ["M9", 124.740, 121.000],
    ["M9", 124.740, 125.000],
    ["M9", 124.740, 129.000],
    ["M9", 124.740, 133.000],
    ["M9", 135.540, 117.000],
    ["M9", 135.540, 121.000],
    ["M9", 135.540, 125.000],
    ["M9", 135.540, 129.000],
    ["M9", 135.540, 133.000],
    ["M9", 178.740, 117.000],
    ["M9", 178.740, 121.000],
    ["M9", 178.740, 125.000],
    ["M9", 178.740, 129.000],
    ["M9", 178.740, 133.000],
    ["M9", 167.940, 117.000],
    ["M9", 167.940, 121.000],
    ["M9", 167.940, 125.000],
    ["M9", 167.940, 129.000],
    ["M9", 167.940, 133.000],
    ["M9", 221.940, 117.000],
    ["M9", 221.940, 121.000],
    ["M9", 221.940, 125.000],
    ["M9", 221.940, 129.000],
    ["M9", 221.940, 131.840],
    ["M9", 232.740, 117.000],
    ["M9", 232.740, 121.000],
    ["M9", 232.740, 125.000],
    ["M9", 232.740, 129.000],
    ["M9", 232.740, 131.840],
    ["M9", 275.940, 117.000],
    ["M9", 275.940, 121.000],
    ["M9", 275.940, 125.000],
    ["M9", 275.940, 129.000],
    ["M9", 275.940, 131.840],
    ["M9", 265.140, 117.000],
    ["M9", 265.140, 121.000],
    ["M9", 265.140, 125.000],
    ["M9", 265.140, 129.000],
    ["M9", 265.140, 131.840],
    ["M9", 329.940, 117.000],
    ["M9", 329.940, 121.000],
    ["M9", 329.940, 125.000],
    ["M9", 329.940, 129.000],
    ["M9", 329.940, 131.840],
    ["M9", 319.140, 117.000],
    ["M9", 319.140, 121.000],
    ["M9", 319.140, 125.000],
    ["M9", 319.140, 129.000],
    ["M9", 319.140, 131.840],
    ["M9", 373.140, 117.000],
    ["M9", 373.140, 121.000],
    ["M9", 373.140, 125.000],
    ["M9", 373.140, 129.000],
    ["M9", 373.140, 131.840],
    ["M9", 383.940, 117.000],
    ["M9", 383.940, 121.000],
    ["M9", 383.940, 125.000],
    ["M9", 383.940, 129.000],
    ["M9", 383.940, 131.840],
    ["M9", 27.540, 167.000],
    ["M9", 27.540, 171.000],
    ["M9", 27.540, 175.000],
    ["M9", 27.540, 179.000],
    ["M9", 27.540, 183.000],
    ["M9", 16.740, 167.000],
    ["M9", 16.740, 171.000],
    ["M9", 16.740, 175.000],
    ["M9", 16.740, 179.000],
    ["M9", 16.740, 183.000],
    ["M9", 70.740, 167.000],
    ["M9", 70.740, 171.000],
    ["M9", 70.740, 175.000],
    ["M9", 70.740, 179.000],
    ["M9", 70.740, 183.000],
    ["M9", 81.540, 167.000],
    ["M9", 81.540, 171.000],
    ["M9", 81.540, 175.000],
    ["M9", 81.540, 179.000],
    ["M9", 81.540, 183.000],
    ["M9", 124.740, 167.000],
    ["M9", 124.740, 171.000],
    ["M9", 124.740, 175.000],
    ["M9", 124.740, 179.000],
    ["M9", 124.740, 183.000],
    ["M9", 135.540, 167.000],
    ["M9", 135.540, 171.000],
    ["M9", 135.540, 175.000],
    ["M9", 135.540, 179.000],
    ["M9", 135.540, 183.000],
    ["M9", 178.740, 167.000],
    ["M9", 178.740, 171.000],
    ["M9", 178.740, 175.000],
    ["M9", 178.740, 179.000],
    ["M9", 178.740, 183.000],
    ["M9", 167.940, 167.000],
    ["M9", 167.940, 171.000],
    ["M9", 167.940, 175.000],
    ["M9", 167.940, 179.000],
    ["M9", 167.940, 183.000],
    ["M9", 27.540, 217.000],
    ["M9", 27.540, 221.000],
    ["M9", 27.540, 225.000],
    ["M9", 27.540, 229.000],
    ["M9", 27.540, 233.000],
    ["M9", 16.740, 217.000],
    ["M9", 16.740, 221.000],
    ["M9", 16.740, 225.000],
    ["M9", 16.740, 229.000],
    ["M9", 16.740, 233.000],
    ["M9", 70.740, 217.000],
    ["M9", 70.740, 221.000],
    ["M9", 70.740, 225.000],
    ["M9", 70.740, 229.000],
    ["M9", 70.740, 233.000],
    ["M9", 81.540, 217.000],
    ["M9", 81.540, 221.000],
    ["M9", 81.540, 225.000],
    ["M9", 81.540, 229.000],
    ["M9", 81.540, 233.000],
    ["M9", 124.740, 217.000],
    ["M9", 124.740, 221.000],
    ["M9", 124.740, 225.000],
    ["M9", 124.740, 229.000],
    ["M9", 124.740, 233.000],
    ["M9", 135.540, 217.000],
    ["M9", 135.540, 221.000],
    ["M9", 135.540, 225.000],
    ["M9", 135.540, 229.000],
    ["M9", 135.540, 233.000],
    ["M9", 178.740, 217.000],
    ["M9", 178.740, 221.000],
    ["M9", 178.740, 225.000],
    ["M9", 178.740, 229.000],
    ["M9", 178.740, 233.000],
    ["M9", 167.940, 217.000],
    ["M9", 167.940, 221.000],
    ["M9", 167.940, 225.000],
    ["M9", 167.940, 229.000],
    ["M9", 167.940, 233.000],
]

# Pin order for chip integration, committed with its generator (flow/handoff/pin_order.tcl)
[[rebuilt]]
committed = "handoff/base/prs_top_96_pins.csv"
built = "build/handoff/base/prs_top_96/prs_top_96_pins.csv"
