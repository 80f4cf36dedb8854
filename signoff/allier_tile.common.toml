design = "designs/allier_tile.json"

[files]
synth = "build/tile/synth/allier_tile.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# PORTS IN SHIFT
# The flops behind the chain and corner ports shift, so those ports keep their functional
# allowances at the shift period.
[[timing.port]]
name = ["fwd_in_*", "fwd_out_*", "ret_in_*", "ret_out_*", "scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [-0.29, 36.08]
output_ns = [0.0, 37.48]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["cp_*"]
modes = ["scan_shift"]
input_ns = [0.0, 38.28]
output_ns = [0.0, 38.28]
driver = "sg13g2_buf_4"
load_ff = 20.0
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
