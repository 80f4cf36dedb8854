include = ["signoff/allier_top_150.limits.toml", "signoff/allier_top.common.toml"]

# RELEASE 2.0 GOALS
# Derived in run 038: predictions plus margins for layout spread, within 3% of release 1.7 at
# each level. Power at this grade is release 1.7's power times 7.30 / 6.666 with the sizing
# that the grade needs. Setup, fast-corner hold, skew and IR drop keep release 1.7's goals.
[[goal]]
figure = "cell_area_um2"
max = 892600

[[goal]]
figure = "power_mw"
max = 68.55

[[goal]]
figure = "hold_slack_ns"
min = 0.085

[[goal]]
figure = "setup_slack_ns"
min = 0.150

[[goal]]
figure = "clock_skew_ns"
max = 0.250

[[goal]]
figure = "ir_drop_pct"
max = 0.120

# POWER
# The bench runs clk at the grade's period, and cfg_clk at half its rate as ever.
[power]
workload = "test=workload +period_ns=6.666"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/allier_top_func.sdc"]
vars = { GRADE = "150" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/allier_top_scan_shift.sdc"]
vars = { GRADE = "150" }

# TILE
[[macro]]
name = "allier_tile"
lef = "build/tile/views/allier_tile.lef"
gds = "build/tile/views/allier_tile.gds"
lib = { slow = "build/tile/views/allier_tile_slow_1p08V_125C.lib", typical = "build/tile/views/allier_tile_typ_1p20V_25C.lib", fast = "build/tile/views/allier_tile_fast_1p32V_m40C.lib" }
report = "build/signoff/allier_tile_150/report.json"

# SCAN PORTS IN FUNC
# A quarter of the period, as in shift, counted from the registers' mean clock arrival.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.6665]
output_ns = [0.0, 1.6665]
driver = "sg13g2_buf_4"
load_ff = 10.0

