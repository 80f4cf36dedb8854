#!/bin/sh
# Deliberate bug: the forward buffer's skid gates take scan_en as 0, so the skid entry is not clocked while a pattern shifts through it.
set -e
sed -i '/u_skid_gate (/,/);/ s/\.scan_en   (scan_en),/.scan_en   (1'"'"'b0),/' rtl/allier_tile_fwd_buffer.sv
grep -A3 "u_skid_gate (" rtl/allier_tile_fwd_buffer.sv | grep -q "\.scan_en   (1'b0),"
grep -A3 "u_out_gate (" rtl/allier_tile_fwd_buffer.sv | grep -q "\.scan_en   (scan_en),"
