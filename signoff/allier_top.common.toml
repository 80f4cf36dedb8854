design = "designs/allier_top.json"
patience = 6                      # 41,000 cells after the tree and repair, 21 SRAMs, four hardened tiles and a 5.5 mm2 die for the decks
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/top/synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

# PLANTED FAULTS
# The count's saturation needs more transfers than the design's bench runs give, so the long
# run catches a count that wraps.
[[fault]]
name = "no_saturation"
build = "sh tests/faults/no_saturation.sh"
command = "make --no-print-directory bench-saturation"
says = "DETECTIONS 000000d3"

# Only a saturated count sets STATUS.det_overflow, so the same run must catch each fault of the
# flag. A flag that never sets and a missing read term look alike at the ports, since the
# flag's only output is the read.
[[fault]]
name = "flag_never_sets"
build = "sh tests/faults/flag_never_sets.sh"
command = "make --no-print-directory bench-saturation"
says = "overflow set by a lost transfer: STATUS"

[[fault]]
name = "clear_wins"
build = "sh tests/faults/clear_wins.sh"
command = "make --no-print-directory bench-saturation"
says = "a W1C at the edge that registers a lost transfer clears det_overflow"

[[fault]]
name = "no_read_term"
build = "sh tests/faults/no_read_term.sh"
command = "make --no-print-directory bench-saturation"
says = "overflow set by a lost transfer: STATUS"

# The order of grants does not reach the ports, and sign-off's bench may not look inside the
# design, so the bank monitors catch a mask that loads on the wrong cycles. Every grant is
# judged against round robin there.
[[fault]]
name = "arbiter_mask_load"
build = "sh tests/faults/arbiter_mask_load.sh"
command = "make --no-print-directory bench-monitors"
says = "round robin from port"

# DECKS
# The main rules alone, as at a release over 10,000 cells: the extra rules run on one core
# and took over an hour on dies of this size. The density rules are judged here, over the
# L outline that prBoundary marks, with the tiles' fill in place.
[decks]
extra_rules = false
density = true

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORTS IN THE OTHER MODE
# The locked budgets hold the scan ports in shift and the functional ports in func. In the
# other mode each keeps a budget too, counted from the registers' mean clock arrival: the scan
# ports a quarter of the period, as in shift, and the functional ports their functional
# budgets against the shift clock.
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
reason = "each reset reaches only the first stage of the two-flop synchroniser of its own clock (allier_sync)"
