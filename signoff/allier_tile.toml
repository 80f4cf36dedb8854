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

# RELEASE 1.7 GOALS
# Derived in run 034: the predicted saving on the forward inputs is smaller than the layout
# spread, so area and power stay at release 1.6's figures. The rest are release 1.6's.
[[goal]]
figure = "cell_area_um2"
max = 289246

[[goal]]
figure = "power_mw"
max = 8.724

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
# the tiles' clock arrivals, 0.05 ns of hold uncertainty and the variation on the unshared
# clock path, 0.09 ns at the fast corner, where this bound is checked, and 0.20 ns at the slow
# one, whose -0.40 ns the constraints keep there.
[[timing.port]]
name = ["fwd_in_*", "fwd_out_*", "ret_in_*", "ret_out_*"]
modes = ["func"]
input_ns = [-0.29, 3.38]
output_ns = [0.0, 4.78]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["fwd_in_*", "fwd_out_*", "ret_in_*", "ret_out_*"]
modes = ["scan_shift"]
input_ns = [-0.29, 36.08]
output_ns = [0.0, 37.48]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# SCAN CHAIN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.29, 3.38]
output_ns = [0.0, 4.78]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [-0.29, 36.08]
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
