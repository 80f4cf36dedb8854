include = "signoff/allier_top.limits.toml"
design = "designs/allier_top.json"
patience = 6                      # 41,000 cells after the tree and repair, 21 SRAMs, four hardened tiles and a 5.5 mm2 die for the decks
related_clocks = [["clk", "cfg_clk"]]

# A trial of a metal-only change on a copy of the routed top, made by make eco-trial. The
# release's goals and planted fault are left out, since the trial changes no function.
[files]
synth = "build/top/synth.v"
def = "build/eco_trial/6_final.def"
gds = "build/eco_trial/6_final.gds"

# FROZEN
# The start is the copy of the release's final DEF that the trial began from. Cells, pins,
# outline, ports, logic and the clock tree stay. The new wires and the redone fill lie on
# Metal1 to Metal4 with Via1 to Via3, so every layer from Via4 up is held too.
[frozen]
start = "build/eco_trial/start/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# DECKS
# The main rules alone, as at a release over 10,000 cells: the extra rules run on one core
# and took over an hour on dies of this size. The density rules are judged here, over the
# L outline that prBoundary marks, with the tiles' fill in place.
[decks]
extra_rules = false
density = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/allier_top_func.sdc"]
vars = { GRADE = "137" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/allier_top_scan_shift.sdc"]
vars = { GRADE = "137" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "allier_tile"
lef = "build/tile/views/allier_tile.lef"
gds = "build/tile/views/allier_tile.gds"
lib = { slow = "build/tile/views/allier_tile_slow_1p08V_125C.lib", typical = "build/tile/views/allier_tile_typ_1p20V_25C.lib", fast = "build/tile/views/allier_tile_fast_1p32V_m40C.lib" }

# PORTS IN THE OTHER MODE
# The locked budgets hold the scan ports in shift and the functional ports in func. In the
# other mode each keeps a budget too, counted from the registers' mean clock arrival: the scan
# ports a quarter of the period, as in shift, and the functional ports their functional
# budgets against the shift clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.825]
output_ns = [0.0, 1.825]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["m_axis_det_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["scan_shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN ENABLE
# Shift times the enable from its port to every SCE pin, with the scan ports' quarter of the
# period.
[[timing.port]]
name = ["scan_en"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the register map (Allier-IIE interface, Register map) ignores the byte-address bits, the protection bits and the write strobes: every access is a whole 32-bit register"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["m_axis_det_tdata[15]", "m_axis_det_tdata[25]"]
reason = "windows start at even columns and rows, so the lowest bits of x0 (bit 25) and y0 (bit 15) of a detection word are always 0 (Allier-IIE interface, Detection output), and release 1.2 ties them off"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the core's flops are swapped for scan flops after the floorplan and stitched into chains 4 to 7 after global placement; the RTL ties scan_out[7:4] low and leaves scan_in[7:4] open"

# RESETS
# Scan shift holds both resets inactive by case analysis, and sign-off does not search a mode
# that only shifts, so the resets' crossing is listed for func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset reaches only the first stage of the two-flop synchroniser of its own clock (allier_reset_sync)"
