include = ["signoff/allier_tile.limits.toml", "signoff/allier_tile.common.toml"]

# RELEASE 2.0 GOALS
# Derived in run 038: predictions plus margins for layout spread, within 3% of release 1.7 at
# each level. Power at this grade is release 1.7's power with the sizing that the grade needs.
# Setup, fast-corner hold, skew and IR drop keep release 1.7's goals.
[[goal]]
figure = "cell_area_um2"
max = 290700

[[goal]]
figure = "power_mw"
max = 8.739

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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/allier_tile_func.sdc"]
vars = { GRADE = "137" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/allier_tile_scan_shift.sdc"]
vars = { GRADE = "137" }

# PORTS IN FUNC
# The period less the setup uncertainty and the tile's own allowance: 3.70 ns on a chain or
# scan input, 2.30 ns on an output, 1.50 ns on a corner port and 3.50 ns for the reset. The
# early input bound carries 0.15 ns between the tiles' clock arrivals, 0.05 ns of hold
# uncertainty and the variation on the unshared clock path, 0.09 ns at the fast corner, where
# this bound is checked, and 0.20 ns at the slow one, whose -0.40 ns the constraints keep there.
[[timing.port]]
name = ["fwd_in_*", "fwd_out_*", "ret_in_*", "ret_out_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.29, 3.380]
output_ns = [0.0, 4.780]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_ns = [0.0, 5.580]
output_ns = [0.0, 5.580]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 3.580]
driver = "sg13g2_buf_4"
against = "mean"
