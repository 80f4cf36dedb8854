include = "signoff/allier_tile.limits.toml"
design = "designs/allier_tile.json"

[files]
synth = "build/tile/synth/allier_tile.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/allier_tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/allier_tile_scan_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# RELEASE 1.6 GOALS
# Derived in run 028 from the breakdown of release 1.4's tile with the forward buffer's
# multiplexers, gates and hold cells counted. The rest are release 1.4's.
[[goal]]
figure = "cell_area_um2"
max = 294300

[[goal]]
figure = "power_mw"
max = 9.007

[[goal]]
figure = "hold_slack_ns"
min = 0.029

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "clock_skew_ns"
max = 0.170

[[goal]]
figure = "ir_drop_pct"
max = 0.060

# FORWARD AND RETURN CHAIN
# Registered on entry and driven from flops. The early input bound carries 0.15 ns between
# the tiles' clock arrivals, 0.05 ns of hold uncertainty and 0.2 ns of variation on the
# unshared clock path.
[[timing.port]]
name = ["fwd_in_*", "fwd_out_*", "ret_in_*", "ret_out_*"]
modes = ["func"]
input_ns = [-0.40, 3.38]
output_ns = [0.0, 4.78]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["fwd_in_*", "fwd_out_*", "ret_in_*", "ret_out_*"]
modes = ["scan_shift"]
input_ns = [-0.40, 36.08]
output_ns = [0.0, 37.48]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# SCAN CHAIN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.40, 3.38]
output_ns = [0.0, 4.78]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [-0.40, 36.08]
output_ns = [0.0, 37.48]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# CORNER PORTS
# About 2 mm to the hub, in one cycle without a register of their own.
[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_ns = [0.0, 5.58]
output_ns = [0.0, 5.58]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.port]]
name = ["cp_*"]
modes = ["scan_shift"]
input_ns = [0.0, 38.28]
output_ns = [0.0, 38.28]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

# RESET AND SCAN ENABLE
[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 3.58]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = ["rst_n"]
modes = ["scan_shift"]
input_ns = [0.0, 36.28]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = ["scan_en"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
against = "mean"

# CLOCK
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"
