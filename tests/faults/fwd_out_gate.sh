#!/bin/sh
# Deliberate bug: the forward buffer's out entry is clocked on out_ready alone, so an empty entry never takes the next beat.
set -e
sed -i 's/\.enable    (advance),/.enable    (out_ready),/' rtl/allier_tile_fwd_buffer.sv
grep -q "\.enable    (out_ready)," rtl/allier_tile_fwd_buffer.sv
