# Ulysses-DIR top level, release 1.6.1: release 1.6 with the repairs of the
# data buffer's drain and the control bridge (specification, "Top-level
# repairs (release 1.6.1)"), laid out again with the grade's flow and
# release 1.4's spare stage, with the release 1.6 slice in all four places.
# RTL and bench are release 1.2's with the patches of releases 1.5, 1.6 and
# 1.6.1.
include = ["signoff/ulysses_dir_1100.limits.toml"]
name = "ulysses_dir_r161"
design = "build/repair/src/design.json"

patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ulysses_dir_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulysses_dir_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# drivers and loads of the neighbours, every port and both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the main reset pin, asynchronous, budgeted like the router port it sits with
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 40.05]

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
# M9 straps stand every 5 um, so a bump's 16 um pad lands on three straps
# of its net (two at the west edge) and covers each for 16 um. A bump is
# therefore five points on each of those straps. One row on the same pitch
# read 3.8%, and feeding every M9 strap would show a drop that no package
# gives.
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [
    ["M9", 5.500, 12.000], ["M9", 5.500, 16.000], ["M9", 5.500, 20.000], ["M9", 5.500, 24.000], ["M9", 5.500, 28.000],
    ["M9", 10.500, 12.000], ["M9", 10.500, 16.000], ["M9", 10.500, 20.000], ["M9", 10.500, 24.000], ["M9", 10.500, 28.000],
    ["M9", 40.500, 12.000], ["M9", 40.500, 16.000], ["M9", 40.500, 20.000], ["M9", 40.500, 24.000], ["M9", 40.500, 28.000],
    ["M9", 45.500, 12.000], ["M9", 45.500, 16.000], ["M9", 45.500, 20.000], ["M9", 45.500, 24.000], ["M9", 45.500, 28.000],
    ["M9", 50.500, 12.000], ["M9", 50.500, 16.000], ["M9", 50.500, 20.000], ["M9", 50.500, 24.000], ["M9", 50.500, 28.000],
    ["M9", 80.500, 12.000], ["M9", 80.500, 16.000], ["M9", 80.500, 20.000], ["M9", 80.500, 24.000], ["M9", 80.500, 28.000],
    ["M9", 85.500, 12.000], ["M9", 85.500, 16.000], ["M9", 85.500, 20.000], ["M9", 85.500, 24.000], ["M9", 85.500, 28.000],
    ["M9", 90.500, 12.000], ["M9", 90.500, 16.000], ["M9", 90.500, 20.000], ["M9", 90.500, 24.000], ["M9", 90.500, 28.000],
    ["M9", 120.500, 12.000], ["M9", 120.500, 16.000], ["M9", 120.500, 20.000], ["M9", 120.500, 24.000], ["M9", 120.500, 28.000],
    ["M9", 125.500, 12.000], ["M9", 125.500, 16.000], ["M9", 125.500, 20.000], ["M9", 125.500, 24.000], ["M9", 125.500, 28.000],
    ["M9", 130.500, 12.000], ["M9", 130.500, 16.000], ["M9", 130.500, 20.000], ["M9", 130.500, 24.000], ["M9", 130.500, 28.000],
    ["M9", 160.500, 12.000], ["M9", 160.500, 16.000], ["M9", 160.500, 20.000], ["M9", 160.500, 24.000], ["M9", 160.500, 28.000],
    ["M9", 165.500, 12.000], ["M9", 165.500, 16.000], ["M9", 165.500, 20.000], ["M9", 165.500, 24.000], ["M9", 165.500, 28.000],
    ["M9", 170.500, 12.000], ["M9", 170.500, 16.000], ["M9", 170.500, 20.000], ["M9", 170.500, 24.000], ["M9", 170.500, 28.000],
    ["M9", 200.500, 12.000], ["M9", 200.500, 16.000], ["M9", 200.500, 20.000], ["M9", 200.500, 24.000], ["M9", 200.500, 28.000],
    ["M9", 205.500, 12.000], ["M9", 205.500, 16.000], ["M9", 205.500, 20.000], ["M9", 205.500, 24.000], ["M9", 205.500, 28.000],
    ["M9", 210.500, 12.000], ["M9", 210.500, 16.000], ["M9", 210.500, 20.000], ["M9", 210.500, 24.000], ["M9", 210.500, 28.000],
    ["M9", 240.500, 12.000], ["M9", 240.500, 16.000], ["M9", 240.500, 20.000], ["M9", 240.500, 24.000], ["M9", 240.500, 28.000],
    ["M9", 245.500, 12.000], ["M9", 245.500, 16.000], ["M9", 245.500, 20.000], ["M9", 245.500, 24.000], ["M9", 245.500, 28.000],
    ["M9", 250.500, 12.000], ["M9", 250.500, 16.000], ["M9", 250.500, 20.000], ["M9", 250.500, 24.000], ["M9", 250.500, 28.000],
    ["M9", 280.500, 12.000], ["M9", 280.500, 16.000], ["M9", 280.500, 20.000], ["M9", 280.500, 24.000], ["M9", 280.500, 28.000],
    ["M9", 285.500, 12.000], ["M9", 285.500, 16.000], ["M9", 285.500, 20.000], ["M9", 285.500, 24.000], ["M9", 285.500, 28.000],
    ["M9", 290.500, 12.000], ["M9", 290.500, 16.000], ["M9", 290.500, 20.000], ["M9", 290.500, 24.000], ["M9", 290.500, 28.000],
    ["M9", 320.500, 12.000], ["M9", 320.500, 16.000], ["M9", 320.500, 20.000], ["M9", 320.500, 24.000], ["M9", 320.500, 28.000],
    ["M9", 325.500, 12.000], ["M9", 325.500, 16.000], ["M9", 325.500, 20.000], ["M9", 325.500, 24.000], ["M9", 325.500, 28.000],
    ["M9", 330.500, 12.000], ["M9", 330.500, 16.000], ["M9", 330.500, 20.000], ["M9", 330.500, 24.000], ["M9", 330.500, 28.000],
    ["M9", 360.500, 12.000], ["M9", 360.500, 16.000], ["M9", 360.500, 20.000], ["M9", 360.500, 24.000], ["M9", 360.500, 28.000],
    ["M9", 365.500, 12.000], ["M9", 365.500, 16.000], ["M9", 365.500, 20.000], ["M9", 365.500, 24.000], ["M9", 365.500, 28.000],
    ["M9", 370.500, 12.000], ["M9", 370.500, 16.000], ["M9", 370.500, 20.000], ["M9", 370.500, 24.000], ["M9", 370.500, 28.000],
    ["M9", 400.500, 12.000], ["M9", 400.500, 16.000], ["M9", 400.500, 20.000], ["M9", 400.500, 24.000], ["M9", 400.500, 28.000],
    ["M9", 405.500, 12.000], ["M9", 405.500, 16.000], ["M9", 405.500, 20.000], ["M9", 405.500, 24.000], ["M9", 405.500, 28.000],
    ["M9", 410.500, 12.000], ["M9", 410.500, 16.000], ["M9", 410.500, 20.000], ["M9", 410.500, 24.000], ["M9", 410.500, 28.000],
    ["M9", 440.500, 12.000], ["M9", 440.500, 16.000], ["M9", 440.500, 20.000], ["M9", 440.500, 24.000], ["M9", 440.500, 28.000],
    ["M9", 445.500, 12.000], ["M9", 445.500, 16.000], ["M9", 445.500, 20.000], ["M9", 445.500, 24.000], ["M9", 445.500, 28.000],
    ["M9", 450.500, 12.000], ["M9", 450.500, 16.000], ["M9", 450.500, 20.000], ["M9", 450.500, 24.000], ["M9", 450.500, 28.000],
    ["M9", 20.500, 52.000], ["M9", 20.500, 56.000], ["M9", 20.500, 60.000], ["M9", 20.500, 64.000], ["M9", 20.500, 68.000],
    ["M9", 25.500, 52.000], ["M9", 25.500, 56.000], ["M9", 25.500, 60.000], ["M9", 25.500, 64.000], ["M9", 25.500, 68.000],
    ["M9", 30.500, 52.000], ["M9", 30.500, 56.000], ["M9", 30.500, 60.000], ["M9", 30.500, 64.000], ["M9", 30.500, 68.000],
    ["M9", 60.500, 52.000], ["M9", 60.500, 56.000], ["M9", 60.500, 60.000], ["M9", 60.500, 64.000], ["M9", 60.500, 68.000],
    ["M9", 65.500, 52.000], ["M9", 65.500, 56.000], ["M9", 65.500, 60.000], ["M9", 65.500, 64.000], ["M9", 65.500, 68.000],
    ["M9", 70.500, 52.000], ["M9", 70.500, 56.000], ["M9", 70.500, 60.000], ["M9", 70.500, 64.000], ["M9", 70.500, 68.000],
    ["M9", 100.500, 52.000], ["M9", 100.500, 56.000], ["M9", 100.500, 60.000], ["M9", 100.500, 64.000], ["M9", 100.500, 68.000],
    ["M9", 105.500, 52.000], ["M9", 105.500, 56.000], ["M9", 105.500, 60.000], ["M9", 105.500, 64.000], ["M9", 105.500, 68.000],
    ["M9", 110.500, 52.000], ["M9", 110.500, 56.000], ["M9", 110.500, 60.000], ["M9", 110.500, 64.000], ["M9", 110.500, 68.000],
    ["M9", 140.500, 52.000], ["M9", 140.500, 56.000], ["M9", 140.500, 60.000], ["M9", 140.500, 64.000], ["M9", 140.500, 68.000],
    ["M9", 145.500, 52.000], ["M9", 145.500, 56.000], ["M9", 145.500, 60.000], ["M9", 145.500, 64.000], ["M9", 145.500, 68.000],
    ["M9", 150.500, 52.000], ["M9", 150.500, 56.000], ["M9", 150.500, 60.000], ["M9", 150.500, 64.000], ["M9", 150.500, 68.000],
    ["M9", 180.500, 52.000], ["M9", 180.500, 56.000], ["M9", 180.500, 60.000], ["M9", 180.500, 64.000], ["M9", 180.500, 68.000],
    ["M9", 185.500, 52.000], ["M9", 185.500, 56.000], ["M9", 185.500, 60.000], ["M9", 185.500, 64.000], ["M9", 185.500, 68.000],
    ["M9", 190.500, 52.000], ["M9", 190.500, 56.000], ["M9", 190.500, 60.000], ["M9", 190.500, 64.000], ["M9", 190.500, 68.000],
    ["M9", 220.500, 52.000], ["M9", 220.500, 56.000], ["M9", 220.500, 60.000], ["M9", 220.500, 64.000], ["M9", 220.500, 68.000],
    ["M9", 225.500, 52.000], ["M9", 225.500, 56.000], ["M9", 225.500, 60.000], ["M9", 225.500, 64.000], ["M9", 225.500, 68.000],
    ["M9", 230.500, 52.000], ["M9", 230.500, 56.000], ["M9", 230.500, 60.000], ["M9", 230.500, 64.000], ["M9", 230.500, 68.000],
    ["M9", 260.500, 52.000], ["M9", 260.500, 56.000], ["M9", 260.500, 60.000], ["M9", 260.500, 64.000], ["M9", 260.500, 68.000],
    ["M9", 265.500, 52.000], ["M9", 265.500, 56.000], ["M9", 265.500, 60.000], ["M9", 265.500, 64.000], ["M9", 265.500, 68.000],
    ["M9", 270.500, 52.000], ["M9", 270.500, 56.000], ["M9", 270.500, 60.000], ["M9", 270.500, 64.000], ["M9", 270.500, 68.000],
    ["M9", 300.500, 52.000], ["M9", 300.500, 56.000], ["M9", 300.500, 60.000], ["M9", 300.500, 64.000], ["M9", 300.500, 68.000],
    ["M9", 305.500, 52.000], ["M9", 305.500, 56.000], ["M9", 305.500, 60.000], ["M9", 305.500, 64.000], ["M9", 305.500, 68.000],
    ["M9", 310.500, 52.000], ["M9", 310.500, 56.000], ["M9", 310.500, 60.000], ["M9", 310.500, 64.000], ["M9", 310.500, 68.000],
    ["M9", 340.500, 52.000], ["M9", 340.500, 56.000], ["M9", 340.500, 60.000], ["M9", 340.500, 64.000], ["M9", 340.500, 68.000],
    ["M9", 345.500, 52.000], ["M9", 345.500, 56.000], ["M9", 345.500, 60.000], ["M9", 345.500, 64.000], ["M9", 345.500, 68.000],
    ["M9", 350.500, 52.000], ["M9", 350.500, 56.000], ["M9", 350.500, 60.000], ["M9", 350.500, 64.000], ["M9", 350.500, 68.000],
    ["M9", 380.500, 52.000], ["M9", 380.500, 56.000], ["M9", 380.500, 60.000], ["M9", 380.500, 64.000], ["M9", 380.500, 68.000],
    ["M9", 385.500, 52.000], ["M9", 385.500, 56.000], ["M9", 385.500, 60.000], ["M9", 385.500, 64.000], ["M9", 385.500, 68.000],
    ["M9", 390.500, 52.000], ["M9", 390.500, 56.000], ["M9", 390.500, 60.000], ["M9", 390.500, 64.000], ["M9", 390.500, 68.000],
    ["M9", 420.500, 52.000], ["M9", 420.500, 56.000], ["M9", 420.500, 60.000], ["M9", 420.500, 64.000], ["M9", 420.500, 68.000],
    ["M9", 425.500, 52.000], ["M9", 425.500, 56.000], ["M9", 425.500, 60.000], ["M9", 425.500, 64.000], ["M9", 425.500, 68.000],
    ["M9", 430.500, 52.000], ["M9", 430.500, 56.000], ["M9", 430.500, 60.000], ["M9", 430.500, 64.000], ["M9", 430.500, 68.000]
]
sources.VSS = [
    ["M9", 18.000, 12.000], ["M9", 18.000, 16.000], ["M9", 18.000, 20.000], ["M9", 18.000, 24.000], ["M9", 18.000, 28.000],
    ["M9", 23.000, 12.000], ["M9", 23.000, 16.000], ["M9", 23.000, 20.000], ["M9", 23.000, 24.000], ["M9", 23.000, 28.000],
    ["M9", 28.000, 12.000], ["M9", 28.000, 16.000], ["M9", 28.000, 20.000], ["M9", 28.000, 24.000], ["M9", 28.000, 28.000],
    ["M9", 58.000, 12.000], ["M9", 58.000, 16.000], ["M9", 58.000, 20.000], ["M9", 58.000, 24.000], ["M9", 58.000, 28.000],
    ["M9", 63.000, 12.000], ["M9", 63.000, 16.000], ["M9", 63.000, 20.000], ["M9", 63.000, 24.000], ["M9", 63.000, 28.000],
    ["M9", 68.000, 12.000], ["M9", 68.000, 16.000], ["M9", 68.000, 20.000], ["M9", 68.000, 24.000], ["M9", 68.000, 28.000],
    ["M9", 98.000, 12.000], ["M9", 98.000, 16.000], ["M9", 98.000, 20.000], ["M9", 98.000, 24.000], ["M9", 98.000, 28.000],
    ["M9", 103.000, 12.000], ["M9", 103.000, 16.000], ["M9", 103.000, 20.000], ["M9", 103.000, 24.000], ["M9", 103.000, 28.000],
    ["M9", 108.000, 12.000], ["M9", 108.000, 16.000], ["M9", 108.000, 20.000], ["M9", 108.000, 24.000], ["M9", 108.000, 28.000],
    ["M9", 138.000, 12.000], ["M9", 138.000, 16.000], ["M9", 138.000, 20.000], ["M9", 138.000, 24.000], ["M9", 138.000, 28.000],
    ["M9", 143.000, 12.000], ["M9", 143.000, 16.000], ["M9", 143.000, 20.000], ["M9", 143.000, 24.000], ["M9", 143.000, 28.000],
    ["M9", 148.000, 12.000], ["M9", 148.000, 16.000], ["M9", 148.000, 20.000], ["M9", 148.000, 24.000], ["M9", 148.000, 28.000],
    ["M9", 178.000, 12.000], ["M9", 178.000, 16.000], ["M9", 178.000, 20.000], ["M9", 178.000, 24.000], ["M9", 178.000, 28.000],
    ["M9", 183.000, 12.000], ["M9", 183.000, 16.000], ["M9", 183.000, 20.000], ["M9", 183.000, 24.000], ["M9", 183.000, 28.000],
    ["M9", 188.000, 12.000], ["M9", 188.000, 16.000], ["M9", 188.000, 20.000], ["M9", 188.000, 24.000], ["M9", 188.000, 28.000],
    ["M9", 218.000, 12.000], ["M9", 218.000, 16.000], ["M9", 218.000, 20.000], ["M9", 218.000, 24.000], ["M9", 218.000, 28.000],
    ["M9", 223.000, 12.000], ["M9", 223.000, 16.000], ["M9", 223.000, 20.000], ["M9", 223.000, 24.000], ["M9", 223.000, 28.000],
    ["M9", 228.000, 12.000], ["M9", 228.000, 16.000], ["M9", 228.000, 20.000], ["M9", 228.000, 24.000], ["M9", 228.000, 28.000],
    ["M9", 258.000, 12.000], ["M9", 258.000, 16.000], ["M9", 258.000, 20.000], ["M9", 258.000, 24.000], ["M9", 258.000, 28.000],
    ["M9", 263.000, 12.000], ["M9", 263.000, 16.000], ["M9", 263.000, 20.000], ["M9", 263.000, 24.000], ["M9", 263.000, 28.000],
    ["M9", 268.000, 12.000], ["M9", 268.000, 16.000], ["M9", 268.000, 20.000], ["M9", 268.000, 24.000], ["M9", 268.000, 28.000],
    ["M9", 298.000, 12.000], ["M9", 298.000, 16.000], ["M9", 298.000, 20.000], ["M9", 298.000, 24.000], ["M9", 298.000, 28.000],
    ["M9", 303.000, 12.000], ["M9", 303.000, 16.000], ["M9", 303.000, 20.000], ["M9", 303.000, 24.000], ["M9", 303.000, 28.000],
    ["M9", 308.000, 12.000], ["M9", 308.000, 16.000], ["M9", 308.000, 20.000], ["M9", 308.000, 24.000], ["M9", 308.000, 28.000],
    ["M9", 338.000, 12.000], ["M9", 338.000, 16.000], ["M9", 338.000, 20.000], ["M9", 338.000, 24.000], ["M9", 338.000, 28.000],
    ["M9", 343.000, 12.000], ["M9", 343.000, 16.000], ["M9", 343.000, 20.000], ["M9", 343.000, 24.000], ["M9", 343.000, 28.000],
    ["M9", 348.000, 12.000], ["M9", 348.000, 16.000], ["M9", 348.000, 20.000], ["M9", 348.000, 24.000], ["M9", 348.000, 28.000],
    ["M9", 378.000, 12.000], ["M9", 378.000, 16.000], ["M9", 378.000, 20.000], ["M9", 378.000, 24.000], ["M9", 378.000, 28.000],
    ["M9", 383.000, 12.000], ["M9", 383.000, 16.000], ["M9", 383.000, 20.000], ["M9", 383.000, 24.000], ["M9", 383.000, 28.000],
    ["M9", 388.000, 12.000], ["M9", 388.000, 16.000], ["M9", 388.000, 20.000], ["M9", 388.000, 24.000], ["M9", 388.000, 28.000],
    ["M9", 418.000, 12.000], ["M9", 418.000, 16.000], ["M9", 418.000, 20.000], ["M9", 418.000, 24.000], ["M9", 418.000, 28.000],
    ["M9", 423.000, 12.000], ["M9", 423.000, 16.000], ["M9", 423.000, 20.000], ["M9", 423.000, 24.000], ["M9", 423.000, 28.000],
    ["M9", 428.000, 12.000], ["M9", 428.000, 16.000], ["M9", 428.000, 20.000], ["M9", 428.000, 24.000], ["M9", 428.000, 28.000],
    ["M9", 3.000, 52.000], ["M9", 3.000, 56.000], ["M9", 3.000, 60.000], ["M9", 3.000, 64.000], ["M9", 3.000, 68.000],
    ["M9", 8.000, 52.000], ["M9", 8.000, 56.000], ["M9", 8.000, 60.000], ["M9", 8.000, 64.000], ["M9", 8.000, 68.000],
    ["M9", 38.000, 52.000], ["M9", 38.000, 56.000], ["M9", 38.000, 60.000], ["M9", 38.000, 64.000], ["M9", 38.000, 68.000],
    ["M9", 43.000, 52.000], ["M9", 43.000, 56.000], ["M9", 43.000, 60.000], ["M9", 43.000, 64.000], ["M9", 43.000, 68.000],
    ["M9", 48.000, 52.000], ["M9", 48.000, 56.000], ["M9", 48.000, 60.000], ["M9", 48.000, 64.000], ["M9", 48.000, 68.000],
    ["M9", 78.000, 52.000], ["M9", 78.000, 56.000], ["M9", 78.000, 60.000], ["M9", 78.000, 64.000], ["M9", 78.000, 68.000],
    ["M9", 83.000, 52.000], ["M9", 83.000, 56.000], ["M9", 83.000, 60.000], ["M9", 83.000, 64.000], ["M9", 83.000, 68.000],
    ["M9", 88.000, 52.000], ["M9", 88.000, 56.000], ["M9", 88.000, 60.000], ["M9", 88.000, 64.000], ["M9", 88.000, 68.000],
    ["M9", 118.000, 52.000], ["M9", 118.000, 56.000], ["M9", 118.000, 60.000], ["M9", 118.000, 64.000], ["M9", 118.000, 68.000],
    ["M9", 123.000, 52.000], ["M9", 123.000, 56.000], ["M9", 123.000, 60.000], ["M9", 123.000, 64.000], ["M9", 123.000, 68.000],
    ["M9", 128.000, 52.000], ["M9", 128.000, 56.000], ["M9", 128.000, 60.000], ["M9", 128.000, 64.000], ["M9", 128.000, 68.000],
    ["M9", 158.000, 52.000], ["M9", 158.000, 56.000], ["M9", 158.000, 60.000], ["M9", 158.000, 64.000], ["M9", 158.000, 68.000],
    ["M9", 163.000, 52.000], ["M9", 163.000, 56.000], ["M9", 163.000, 60.000], ["M9", 163.000, 64.000], ["M9", 163.000, 68.000],
    ["M9", 168.000, 52.000], ["M9", 168.000, 56.000], ["M9", 168.000, 60.000], ["M9", 168.000, 64.000], ["M9", 168.000, 68.000],
    ["M9", 198.000, 52.000], ["M9", 198.000, 56.000], ["M9", 198.000, 60.000], ["M9", 198.000, 64.000], ["M9", 198.000, 68.000],
    ["M9", 203.000, 52.000], ["M9", 203.000, 56.000], ["M9", 203.000, 60.000], ["M9", 203.000, 64.000], ["M9", 203.000, 68.000],
    ["M9", 208.000, 52.000], ["M9", 208.000, 56.000], ["M9", 208.000, 60.000], ["M9", 208.000, 64.000], ["M9", 208.000, 68.000],
    ["M9", 238.000, 52.000], ["M9", 238.000, 56.000], ["M9", 238.000, 60.000], ["M9", 238.000, 64.000], ["M9", 238.000, 68.000],
    ["M9", 243.000, 52.000], ["M9", 243.000, 56.000], ["M9", 243.000, 60.000], ["M9", 243.000, 64.000], ["M9", 243.000, 68.000],
    ["M9", 248.000, 52.000], ["M9", 248.000, 56.000], ["M9", 248.000, 60.000], ["M9", 248.000, 64.000], ["M9", 248.000, 68.000],
    ["M9", 278.000, 52.000], ["M9", 278.000, 56.000], ["M9", 278.000, 60.000], ["M9", 278.000, 64.000], ["M9", 278.000, 68.000],
    ["M9", 283.000, 52.000], ["M9", 283.000, 56.000], ["M9", 283.000, 60.000], ["M9", 283.000, 64.000], ["M9", 283.000, 68.000],
    ["M9", 288.000, 52.000], ["M9", 288.000, 56.000], ["M9", 288.000, 60.000], ["M9", 288.000, 64.000], ["M9", 288.000, 68.000],
    ["M9", 318.000, 52.000], ["M9", 318.000, 56.000], ["M9", 318.000, 60.000], ["M9", 318.000, 64.000], ["M9", 318.000, 68.000],
    ["M9", 323.000, 52.000], ["M9", 323.000, 56.000], ["M9", 323.000, 60.000], ["M9", 323.000, 64.000], ["M9", 323.000, 68.000],
    ["M9", 328.000, 52.000], ["M9", 328.000, 56.000], ["M9", 328.000, 60.000], ["M9", 328.000, 64.000], ["M9", 328.000, 68.000],
    ["M9", 358.000, 52.000], ["M9", 358.000, 56.000], ["M9", 358.000, 60.000], ["M9", 358.000, 64.000], ["M9", 358.000, 68.000],
    ["M9", 363.000, 52.000], ["M9", 363.000, 56.000], ["M9", 363.000, 60.000], ["M9", 363.000, 64.000], ["M9", 363.000, 68.000],
    ["M9", 368.000, 52.000], ["M9", 368.000, 56.000], ["M9", 368.000, 60.000], ["M9", 368.000, 64.000], ["M9", 368.000, 68.000],
    ["M9", 398.000, 52.000], ["M9", 398.000, 56.000], ["M9", 398.000, 60.000], ["M9", 398.000, 64.000], ["M9", 398.000, 68.000],
    ["M9", 403.000, 52.000], ["M9", 403.000, 56.000], ["M9", 403.000, 60.000], ["M9", 403.000, 64.000], ["M9", 403.000, 68.000],
    ["M9", 408.000, 52.000], ["M9", 408.000, 56.000], ["M9", 408.000, 60.000], ["M9", 408.000, 64.000], ["M9", 408.000, 68.000],
    ["M9", 438.000, 52.000], ["M9", 438.000, 56.000], ["M9", 438.000, 60.000], ["M9", 438.000, 64.000], ["M9", 438.000, 68.000],
    ["M9", 443.000, 52.000], ["M9", 443.000, 56.000], ["M9", 443.000, 60.000], ["M9", 443.000, 64.000], ["M9", 443.000, 68.000],
    ["M9", 448.000, 52.000], ["M9", 448.000, 56.000], ["M9", 448.000, 60.000], ["M9", 448.000, 64.000], ["M9", 448.000, 68.000]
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

[files]
synth = "build/grade_1100/top_r161/ulysses_dir/synth.v"
def = "build/grade_1100/ulysses_dir_r161/final/final.def"
gds = "build/grade_1100/ulysses_dir_r161/final/final.gds"

# the release 1.6 slice
[[macro]]
name = "ulysses_slice"
lef = "build/grade_1100/ulysses_slice_r16/views/ulysses_slice.lef"
gds = "build/grade_1100/ulysses_slice_r16/final/final.gds"
lib = { slow = "build/grade_1100/ulysses_slice_r16/views/ulysses_slice_SS.lib", fast = "build/grade_1100/ulysses_slice_r16/views/ulysses_slice_FF.lib", typical = "build/grade_1100/ulysses_slice_r16/views/ulysses_slice_TT.lib" }

# Release 1.6.1 drops into release 1.6's place on the chip: its ports, pins,
# pin order and outline are those of the release 1.6 top.
[frozen]
start = "build/grade_1100/ulysses_dir_r16/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6.1 is a new layout of the repaired top on release 1.6's ports, pins, pin order and outline, so that a chip can take either release"

# The block's power at the workload may be no more than release 1.2's
# (115.16 mW at 0.9 GHz), now at 909 ps.
[[goal]]
figure = "power_mw"
max = 115.16

# release 1.5's ageing window, at the top's ports
[[goal]]
figure = "age_window_min_ns"
value = "bench_age_window_min_cycles * 0.909"
min = 2275

[[goal]]
figure = "age_window_min_ns_all_runs"
value = "bench_min_age_window_min_cycles * 0.909"
min = 2275

# Lines per 1,000 cycles in the drain runs of release 1.6.1, held to one
# line per two cycles (specification, "Top-level repairs (release 1.6.1)")
[[goal]]
figure = "bench_lines_per_kcycle_dram40_41"
min = 500

[[goal]]
figure = "bench_lines_per_kcycle_dram40_44"
min = 500

[[goal]]
figure = "bench_lines_per_kcycle_dram100"
min = 500

[[goal]]
figure = "bench_lines_per_kcycle_paced40_41"
min = 500

[[goal]]
figure = "bench_lines_per_kcycle_paced40_44"
min = 500

[[goal]]
figure = "bench_lines_per_kcycle_paced100"
min = 500
