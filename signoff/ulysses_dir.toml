# Ulysses-DIR top level with four hardened slices
include = "signoff/ulysses_dir.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ulysses_dir/synth.v"
def = "build/ulysses_dir/final/final.def"
gds = "build/ulysses_dir/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulysses_dir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulysses_dir_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "ulysses_slice"
lef = "build/ulysses_slice/views/ulysses_slice.lef"
gds = "build/ulysses_slice/final/final.gds"
lib = { slow = "build/ulysses_slice/views/ulysses_slice_SS.lib", fast = "build/ulysses_slice/views/ulysses_slice_FF.lib", typical = "build/ulysses_slice/views/ulysses_slice_TT.lib" }

# drivers and loads of the neighbours, every port and both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the main reset pin, asynchronous, budgeted like the router port it sits with
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]

# test ports: the tester's budget, 40% of the clock that times each chain
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift at 10 ns: the tester takes 45% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and caught by reset_sync in their own domain"

# The control port's request and acknowledge cross in two-flop synchronizers,
# and what they carry is held by the handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request_q*", "u_config_bridge.done_q*"]
reason = "the four-phase request from cfg_clk and its acknowledge from clk, each through a sync_cell in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.hold_write_q*", "u_config_bridge.hold_addr_q*", "u_config_bridge.hold_wdata_q*", "u_config_bridge.result_q*"]
reason = "address, write data and read result are held by the four-phase handshake while the synchronized request or acknowledge is high"

# Power comes from the top's workload run. The strip is fed by two rows of
# bumps (y = 20 and 60 um) on a 40 um pitch, the rails alternating along
# each row and from row to row, each bump centred on an M9 strap of its net.
# A bump's 16 um pad covers that strap for 16 um, so each bump is five
# points on it. One row on the same pitch read 3.8%, and feeding every M9
# strap would show a drop that no package gives.
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [
    ["M9", 5.500, 12.000], ["M9", 5.500, 16.000], ["M9", 5.500, 20.000], ["M9", 5.500, 24.000], ["M9", 5.500, 28.000],
    ["M9", 45.500, 12.000], ["M9", 45.500, 16.000], ["M9", 45.500, 20.000], ["M9", 45.500, 24.000], ["M9", 45.500, 28.000],
    ["M9", 85.500, 12.000], ["M9", 85.500, 16.000], ["M9", 85.500, 20.000], ["M9", 85.500, 24.000], ["M9", 85.500, 28.000],
    ["M9", 125.500, 12.000], ["M9", 125.500, 16.000], ["M9", 125.500, 20.000], ["M9", 125.500, 24.000], ["M9", 125.500, 28.000],
    ["M9", 165.500, 12.000], ["M9", 165.500, 16.000], ["M9", 165.500, 20.000], ["M9", 165.500, 24.000], ["M9", 165.500, 28.000],
    ["M9", 205.500, 12.000], ["M9", 205.500, 16.000], ["M9", 205.500, 20.000], ["M9", 205.500, 24.000], ["M9", 205.500, 28.000],
    ["M9", 245.500, 12.000], ["M9", 245.500, 16.000], ["M9", 245.500, 20.000], ["M9", 245.500, 24.000], ["M9", 245.500, 28.000],
    ["M9", 285.500, 12.000], ["M9", 285.500, 16.000], ["M9", 285.500, 20.000], ["M9", 285.500, 24.000], ["M9", 285.500, 28.000],
    ["M9", 325.500, 12.000], ["M9", 325.500, 16.000], ["M9", 325.500, 20.000], ["M9", 325.500, 24.000], ["M9", 325.500, 28.000],
    ["M9", 365.500, 12.000], ["M9", 365.500, 16.000], ["M9", 365.500, 20.000], ["M9", 365.500, 24.000], ["M9", 365.500, 28.000],
    ["M9", 405.500, 12.000], ["M9", 405.500, 16.000], ["M9", 405.500, 20.000], ["M9", 405.500, 24.000], ["M9", 405.500, 28.000],
    ["M9", 445.500, 12.000], ["M9", 445.500, 16.000], ["M9", 445.500, 20.000], ["M9", 445.500, 24.000], ["M9", 445.500, 28.000],
    ["M9", 25.500, 52.000], ["M9", 25.500, 56.000], ["M9", 25.500, 60.000], ["M9", 25.500, 64.000], ["M9", 25.500, 68.000],
    ["M9", 65.500, 52.000], ["M9", 65.500, 56.000], ["M9", 65.500, 60.000], ["M9", 65.500, 64.000], ["M9", 65.500, 68.000],
    ["M9", 105.500, 52.000], ["M9", 105.500, 56.000], ["M9", 105.500, 60.000], ["M9", 105.500, 64.000], ["M9", 105.500, 68.000],
    ["M9", 145.500, 52.000], ["M9", 145.500, 56.000], ["M9", 145.500, 60.000], ["M9", 145.500, 64.000], ["M9", 145.500, 68.000],
    ["M9", 185.500, 52.000], ["M9", 185.500, 56.000], ["M9", 185.500, 60.000], ["M9", 185.500, 64.000], ["M9", 185.500, 68.000],
    ["M9", 225.500, 52.000], ["M9", 225.500, 56.000], ["M9", 225.500, 60.000], ["M9", 225.500, 64.000], ["M9", 225.500, 68.000],
    ["M9", 265.500, 52.000], ["M9", 265.500, 56.000], ["M9", 265.500, 60.000], ["M9", 265.500, 64.000], ["M9", 265.500, 68.000],
    ["M9", 305.500, 52.000], ["M9", 305.500, 56.000], ["M9", 305.500, 60.000], ["M9", 305.500, 64.000], ["M9", 305.500, 68.000],
    ["M9", 345.500, 52.000], ["M9", 345.500, 56.000], ["M9", 345.500, 60.000], ["M9", 345.500, 64.000], ["M9", 345.500, 68.000],
    ["M9", 385.500, 52.000], ["M9", 385.500, 56.000], ["M9", 385.500, 60.000], ["M9", 385.500, 64.000], ["M9", 385.500, 68.000],
    ["M9", 425.500, 52.000], ["M9", 425.500, 56.000], ["M9", 425.500, 60.000], ["M9", 425.500, 64.000], ["M9", 425.500, 68.000]
]
sources.VSS = [
    ["M9", 22.500, 12.000], ["M9", 22.500, 16.000], ["M9", 22.500, 20.000], ["M9", 22.500, 24.000], ["M9", 22.500, 28.000],
    ["M9", 62.500, 12.000], ["M9", 62.500, 16.000], ["M9", 62.500, 20.000], ["M9", 62.500, 24.000], ["M9", 62.500, 28.000],
    ["M9", 102.500, 12.000], ["M9", 102.500, 16.000], ["M9", 102.500, 20.000], ["M9", 102.500, 24.000], ["M9", 102.500, 28.000],
    ["M9", 142.500, 12.000], ["M9", 142.500, 16.000], ["M9", 142.500, 20.000], ["M9", 142.500, 24.000], ["M9", 142.500, 28.000],
    ["M9", 182.500, 12.000], ["M9", 182.500, 16.000], ["M9", 182.500, 20.000], ["M9", 182.500, 24.000], ["M9", 182.500, 28.000],
    ["M9", 222.500, 12.000], ["M9", 222.500, 16.000], ["M9", 222.500, 20.000], ["M9", 222.500, 24.000], ["M9", 222.500, 28.000],
    ["M9", 262.500, 12.000], ["M9", 262.500, 16.000], ["M9", 262.500, 20.000], ["M9", 262.500, 24.000], ["M9", 262.500, 28.000],
    ["M9", 302.500, 12.000], ["M9", 302.500, 16.000], ["M9", 302.500, 20.000], ["M9", 302.500, 24.000], ["M9", 302.500, 28.000],
    ["M9", 342.500, 12.000], ["M9", 342.500, 16.000], ["M9", 342.500, 20.000], ["M9", 342.500, 24.000], ["M9", 342.500, 28.000],
    ["M9", 382.500, 12.000], ["M9", 382.500, 16.000], ["M9", 382.500, 20.000], ["M9", 382.500, 24.000], ["M9", 382.500, 28.000],
    ["M9", 422.500, 12.000], ["M9", 422.500, 16.000], ["M9", 422.500, 20.000], ["M9", 422.500, 24.000], ["M9", 422.500, 28.000],
    ["M9", 2.500, 52.000], ["M9", 2.500, 56.000], ["M9", 2.500, 60.000], ["M9", 2.500, 64.000], ["M9", 2.500, 68.000],
    ["M9", 42.500, 52.000], ["M9", 42.500, 56.000], ["M9", 42.500, 60.000], ["M9", 42.500, 64.000], ["M9", 42.500, 68.000],
    ["M9", 82.500, 52.000], ["M9", 82.500, 56.000], ["M9", 82.500, 60.000], ["M9", 82.500, 64.000], ["M9", 82.500, 68.000],
    ["M9", 122.500, 52.000], ["M9", 122.500, 56.000], ["M9", 122.500, 60.000], ["M9", 122.500, 64.000], ["M9", 122.500, 68.000],
    ["M9", 162.500, 52.000], ["M9", 162.500, 56.000], ["M9", 162.500, 60.000], ["M9", 162.500, 64.000], ["M9", 162.500, 68.000],
    ["M9", 202.500, 52.000], ["M9", 202.500, 56.000], ["M9", 202.500, 60.000], ["M9", 202.500, 64.000], ["M9", 202.500, 68.000],
    ["M9", 242.500, 52.000], ["M9", 242.500, 56.000], ["M9", 242.500, 60.000], ["M9", 242.500, 64.000], ["M9", 242.500, 68.000],
    ["M9", 282.500, 52.000], ["M9", 282.500, 56.000], ["M9", 282.500, 60.000], ["M9", 282.500, 64.000], ["M9", 282.500, 68.000],
    ["M9", 322.500, 52.000], ["M9", 322.500, 56.000], ["M9", 322.500, 60.000], ["M9", 322.500, 64.000], ["M9", 322.500, 68.000],
    ["M9", 362.500, 52.000], ["M9", 362.500, 56.000], ["M9", 362.500, 60.000], ["M9", 362.500, 64.000], ["M9", 362.500, 68.000],
    ["M9", 402.500, 52.000], ["M9", 402.500, 56.000], ["M9", 402.500, 60.000], ["M9", 402.500, 64.000], ["M9", 402.500, 68.000],
    ["M9", 442.500, 52.000], ["M9", 442.500, 56.000], ["M9", 442.500, 60.000], ["M9", 442.500, 64.000], ["M9", 442.500, 68.000]
]

# The response header's line offset (bits 5:0) and its top bits (95:70) are
# zero by the message format.
[[allow]]
what = "constant_output"
names = [
    "rsp_hdr[0]", "rsp_hdr[1]", "rsp_hdr[2]", "rsp_hdr[3]", "rsp_hdr[4]", "rsp_hdr[5]", "rsp_hdr[70]", "rsp_hdr[71]",
    "rsp_hdr[72]", "rsp_hdr[73]", "rsp_hdr[74]", "rsp_hdr[75]", "rsp_hdr[76]", "rsp_hdr[77]", "rsp_hdr[78]", "rsp_hdr[79]",
    "rsp_hdr[80]", "rsp_hdr[81]", "rsp_hdr[82]", "rsp_hdr[83]", "rsp_hdr[84]", "rsp_hdr[85]", "rsp_hdr[86]", "rsp_hdr[87]",
    "rsp_hdr[88]", "rsp_hdr[89]", "rsp_hdr[90]", "rsp_hdr[91]", "rsp_hdr[92]", "rsp_hdr[93]", "rsp_hdr[94]", "rsp_hdr[95]"
]
reason = "rsp_hdr[5:0] is the line address's byte offset and rsp_hdr[95:70] is reserved, both zero in every response"

# The request's byte offset and bits 95:59 carry nothing that the directory
# reads, and the control registers are at most 7 bits wide.
[[allow]]
what = "unread_input"
names = [
    "req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[59]", "req_data[60]",
    "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]",
    "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]",
    "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]",
    "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]",
    "req_data[93]", "req_data[94]", "req_data[95]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
    "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
    "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
    "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "req_data[5:0] is the byte offset within the line and req_data[95:59] is ignored by the request format; no control register is wider than cfg_wdata[6:0]"
